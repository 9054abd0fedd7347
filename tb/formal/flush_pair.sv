// Two copies of the pass end sequence and the core's pass state, fed the same
// inputs except the FIFO's free count and idle flag, which may differ only in
// a cycle in which fifo_ready is low and was low in the cycle before
module flush_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_ready,
  input  logic        begin_word,
  input  logic        end_word,
  input  logic        pipeline_busy,
  input  logic        writes_busy,
  input  logic        flush_evict_done,
  input  logic        log_idle,
  input  logic [63:0] dump_word0,
  input  logic [63:0] dump_word1,
  input  logic [39:7] bintab_base,
  input  logic [3:0]  axi_cache,
  input  logic [2:0]  axi_prot,
  input  logic [7:0]  fifo_free_a,
  input  logic [7:0]  fifo_free_b,
  input  logic        writes_idle_a,
  input  logic        writes_idle_b
);

  logic ready_q;
  logic [2:0] reset_age;

  initial reset_age = '0;

  always_ff @(posedge clk) begin
    ready_q <= fifo_ready;
    if (rst)
      reset_age <= 3'd1;
    else if (reset_age != 3'd0 && reset_age != 3'd4)
      reset_age <= reset_age + 3'd1;
  end

  // What the FIFO proof gives
  always @* begin
    if (fifo_ready || ready_q) begin
      assume (fifo_free_a == fifo_free_b);
      assume (writes_idle_a == writes_idle_b);
    end
  end

  logic [63:0] dump_word [2];
  assign dump_word[0] = dump_word0;
  assign dump_word[1] = dump_word1;

  // Pass state as in tlw_core, pass begin and end as tlw_level_select gives them
  logic pass_open_q [2];
  logic drop [2];
  logic pass_begin [2];
  logic pass_end [2];
  logic sweeping [2];
  logic busy [2];
  logic done [2];
  logic flush_evict [2];
  logic [5:0] flush_index [2];
  logic flush_clear [2];
  logic log_flush [2];
  logic sweep_enable [2];
  logic [7:0] sweep_address [2];
  logic dump_enable [2];
  logic [5:0] dump_burst [2];
  logic [4:0] dump_index [2];
  logic dump_active [2];
  logic [1:0] push_count [2];
  logic [63:0] push_data [2][2];
  logic push_commit [2];
  logic parity [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign drop[copy] = pass_open_q[copy] & ~fifo_ready;
    assign pass_begin[copy] = begin_word & ~pass_open_q[copy]
                              & ~(sweeping[copy] | busy[copy] | ~fifo_ready);
    assign pass_end[copy] = end_word & pass_open_q[copy];

    always_ff @(posedge clk) begin
      if (rst)
        pass_open_q[copy] <= 1'b0;
      else if (drop[copy])
        pass_open_q[copy] <= 1'b0;
      else if (pass_begin[copy])
        pass_open_q[copy] <= 1'b1;
      else if (done[copy])
        pass_open_q[copy] <= 1'b0;
    end

    tlw_flush u_flush (
      .clk              (clk),
      .rst              (rst),
      .drop             (drop[copy]),
      .pass_end         (pass_end[copy]),
      .pipeline_busy    (pipeline_busy),
      .writes_busy      (writes_busy),
      .writes_idle      (copy == 0 ? writes_idle_a : writes_idle_b),
      .sweeping         (sweeping[copy]),
      .busy             (busy[copy]),
      .ev_pass_done     (done[copy]),
      .flush_evict      (flush_evict[copy]),
      .flush_index      (flush_index[copy]),
      .flush_evict_done (flush_evict_done),
      .flush_clear      (flush_clear[copy]),
      .log_flush        (log_flush[copy]),
      .log_idle         (log_idle),
      .sweep_enable     (sweep_enable[copy]),
      .sweep_address    (sweep_address[copy]),
      .dump_enable      (dump_enable[copy]),
      .dump_burst       (dump_burst[copy]),
      .dump_index       (dump_index[copy]),
      .dump_word        (dump_word),
      .bintab_base      (bintab_base),
      .axi_cache        (axi_cache),
      .axi_prot         (axi_prot),
      .fifo_free        (copy == 0 ? fifo_free_a : fifo_free_b),
      .dump_active      (dump_active[copy]),
      .dump_push_count  (push_count[copy]),
      .dump_push_data   (push_data[copy]),
      .dump_push_commit (push_commit[copy]),
      .ev_parity        (parity[copy])
    );
  end

  // From the fourth cycle after a reset, both copies agree on everything the
  // core passes on: pass state, drops, PASS_DONE, table accesses and pushes
  always @* begin
    if (reset_age == 3'd4 && !rst) begin
      assert (pass_open_q[0] == pass_open_q[1]);
      assert (done[0] == done[1]);
      assert (sweeping[0] == sweeping[1] && busy[0] == busy[1]);
      assert (flush_evict[0] == flush_evict[1] && flush_index[0] == flush_index[1]);
      assert (flush_clear[0] == flush_clear[1] && log_flush[0] == log_flush[1]);
      assert (sweep_enable[0] == sweep_enable[1] && sweep_address[0] == sweep_address[1]);
      assert (dump_enable[0] == dump_enable[1] && dump_burst[0] == dump_burst[1]);
      assert (dump_index[0] == dump_index[1] && dump_active[0] == dump_active[1]);
      assert (push_count[0] == push_count[1] && push_commit[0] == push_commit[1]);
      assert (parity[0] == parity[1]);
      assert (g_copy[0].u_flush.state_q == g_copy[1].u_flush.state_q);
      assert (g_copy[0].u_flush.step_q == g_copy[1].u_flush.step_q);
      assert (g_copy[0].u_flush.burst_q == g_copy[1].u_flush.burst_q);
      assert (g_copy[0].u_flush.entries_q == g_copy[1].u_flush.entries_q);
      assert (g_copy[0].u_flush.arrive_q == g_copy[1].u_flush.arrive_q);
      assert (g_copy[0].u_flush.push_q == g_copy[1].u_flush.push_q);
      assert (g_copy[0].u_flush.last_arrive_q == g_copy[1].u_flush.last_arrive_q);
      assert (g_copy[0].u_flush.last_push_q == g_copy[1].u_flush.last_push_q);
      assert (g_copy[0].u_flush.arrive_pair_q == g_copy[1].u_flush.arrive_pair_q);
      assert (g_copy[0].u_flush.pair_q == g_copy[1].u_flush.pair_q);
      // Busy sequence states only with a pass open
      assert (!busy[0] || pass_open_q[0]);
    end
    cover (reset_age == 3'd4 && !fifo_ready && !ready_q && fifo_free_a != fifo_free_b
           && writes_idle_a != writes_idle_b);
  end

endmodule
