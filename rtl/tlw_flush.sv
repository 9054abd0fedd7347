// Pass end, table dump and table sweep.
// At pass end the sequence waits for the pipeline to drain, writes every
// combine entry back to its table with its unwritten bytes, invalidates the
// tags, sends the partial state line, dumps the six tables to the bin table as
// 16-beat records, sweeps them to zero and waits until every write has been
// answered. The same sweep runs after every reset and every dropped pass.
module tlw_flush
  import tlw_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop,

  input  logic         pass_end,
  input  logic         pipeline_busy,
  input  logic         writes_busy,
  input  logic         writes_idle,

  output logic         sweeping,
  output logic         busy,
  output logic         ev_pass_done,

  output logic         flush_evict,
  output logic [5:0]   flush_index,
  input  logic         flush_evict_done,
  output logic         flush_clear,

  output logic         log_flush,
  input  logic         log_idle,

  output logic         sweep_enable,
  output logic [7:0]   sweep_address,
  output logic         dump_enable,
  output logic [5:0]   dump_burst,
  output logic [4:0]   dump_index,
  input  logic [63:0]  dump_word [2],

  input  logic [39:7]  bintab_base,
  input  logic [3:0]   axi_cache,
  input  logic [2:0]   axi_prot,
  input  logic [7:0]   fifo_free,

  output logic         dump_active,
  output logic [1:0]   dump_push_count,
  output logic [63:0]  dump_push_data [2],
  output logic         dump_push_commit,
  output logic         ev_parity
);

  typedef enum logic [2:0] {
    FLUSH_SWEEP,
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_ENTRIES,
    FLUSH_LOG,
    FLUSH_DUMP,
    FLUSH_CLEAR,
    FLUSH_ANSWERS
  } flush_state_t;

  localparam int BURSTS = BIN_COUNT / 32;

  flush_state_t state_q;
  logic entries_q;
  logic [7:0] step_q;
  logic [5:0] burst_q;

  // Dump of one burst: the header, then one read a cycle whose data is
  // registered before it is pushed
  logic dump_header;
  logic dump_reading;
  logic dump_last_read;
  logic dump_tile;
  logic [5:0] reads;
  logic space;
  assign dump_tile = ~burst_q[5];
  assign reads = dump_tile ? 6'd16 : 6'd32;
  assign space = fifo_free >= 8'd33;
  logic arrive_q;
  logic push_q;
  assign dump_header = state_q == FLUSH_DUMP && step_q == 8'd0 && space && burst_q != 6'(BURSTS)
                    && !arrive_q && !push_q;
  assign dump_reading = state_q == FLUSH_DUMP && step_q != 8'd0 && step_q <= 8'(reads);
  assign dump_last_read = dump_reading && step_q == 8'(reads);

  logic last_arrive_q;
  logic last_push_q;
  logic arrive_pair_q;
  logic pair_q;
  logic [63:0] data_q [2];

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      arrive_q <= 1'b0;
      push_q <= 1'b0;
      last_arrive_q <= 1'b0;
      last_push_q <= 1'b0;
    end else begin
      arrive_q <= dump_reading;
      push_q <= arrive_q;
      last_arrive_q <= dump_last_read;
      last_push_q <= last_arrive_q;
    end
  end

  // A tail with bad parity goes out as an empty bin
  logic [1:0] parity_bad;
  assign parity_bad[0] = ^dump_word[0][62:0];
  assign parity_bad[1] = ^dump_word[1][62:0] & arrive_pair_q;
  assign ev_parity = arrive_q & |parity_bad;

  always_ff @(posedge clk) begin
    if (arrive_q) begin
      data_q[0] <= parity_bad[0] ? 64'h0 : dump_word[0];
      data_q[1] <= parity_bad[1] ? 64'h0 : dump_word[1];
    end
    arrive_pair_q <= dump_tile;
    pair_q <= arrive_pair_q;
  end

  logic [63:0] header_q;
  always_ff @(posedge clk) begin
    header_q <= {6'h00, axi_prot, axi_cache, 1'b1, 10'h000, 4'hf,
                 {bintab_base, 3'b000} + {26'h0, burst_q, 4'h0}};
  end

  always_comb begin
    dump_push_count = 2'd0;
    dump_push_data[0] = header_q;
    dump_push_data[1] = '0;
    dump_push_commit = 1'b0;
    if (push_q) begin
      dump_push_count = pair_q ? 2'd2 : 2'd1;
      dump_push_data[0] = data_q[0];
      dump_push_data[1] = data_q[1];
      dump_push_commit = last_push_q;
    end else if (dump_header) begin
      dump_push_count = 2'd1;
    end
  end

  assign dump_active = state_q == FLUSH_DUMP;
  assign dump_enable = dump_reading;
  assign dump_burst = burst_q;
  assign dump_index = 5'(step_q - 8'd1);

  // Sequence
  assign sweeping = state_q == FLUSH_SWEEP;
  assign busy = state_q != FLUSH_SWEEP && state_q != FLUSH_IDLE;
  assign sweep_enable = state_q == FLUSH_SWEEP || state_q == FLUSH_CLEAR;
  assign sweep_address = step_q;
  assign flush_index = 6'(step_q);
  assign flush_evict = entries_q;
  assign log_flush = state_q == FLUSH_LOG;
  assign flush_clear = entries_q && flush_evict_done
                    && step_q == 8'(ENTRIES - 1);
  assign ev_pass_done = state_q == FLUSH_ANSWERS && writes_idle && !writes_busy;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      state_q <= FLUSH_SWEEP;
      entries_q <= 1'b0;
      step_q <= '0;
    end else begin
      case (state_q)
        FLUSH_SWEEP: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'hff) begin
            state_q <= FLUSH_IDLE;
          end
        end
        FLUSH_IDLE: begin
          if (pass_end) begin
            state_q <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (!pipeline_busy) begin
            state_q <= FLUSH_ENTRIES;
            entries_q <= 1'b1;
            step_q <= '0;
          end
        end
        FLUSH_ENTRIES: begin
          if (flush_evict_done) begin
            step_q <= step_q + 8'd1;
            if (step_q == 8'(ENTRIES - 1)) begin
              state_q <= FLUSH_LOG;
              entries_q <= 1'b0;
            end
          end
        end
        FLUSH_LOG: begin
          step_q <= '0;
          if (log_idle && !writes_busy) begin
            state_q <= FLUSH_DUMP;
          end
        end
        FLUSH_DUMP: begin
          if (dump_header) begin
            step_q <= 8'd1;
          end else if (dump_last_read) begin
            step_q <= '0;
          end else if (dump_reading) begin
            step_q <= step_q + 8'd1;
          end
          if (step_q == 8'd0 && burst_q == 6'(BURSTS) && !push_q && !arrive_q) begin
            state_q <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'hff) begin
            state_q <= FLUSH_ANSWERS;
          end
        end
        default: begin
          if (ev_pass_done) begin
            state_q <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // Hold burst_q at 0 outside the dump, because the header register follows
  // it a cycle late and FLUSH_LOG can last a single cycle.
  always_ff @(posedge clk) begin
    if (state_q != FLUSH_DUMP) begin
      burst_q <= '0;
    end else if (dump_last_read) begin
      burst_q <= burst_q + 6'd1;
    end
  end

endmodule
