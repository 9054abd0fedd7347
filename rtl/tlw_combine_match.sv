// S2: tag match of the combine buffer, pseudo-LRU and the miss sequence.
// Every tag is compared in the cycle a cell arrives, which is also the cycle
// its table word is read. A miss takes one more cycle, in which the victim's
// tail is written back to its table, its unwritten bytes are queued for the
// FIFO and the new tag is installed. Nothing behind S2 waits, so a cell
// spends at most two cycles here. Every cell that passes touches the
// pseudo-LRU tree, so the last five entries touched (six with 64 entries) are
// never the victim, and no entry with a word in S3 to S5 is evicted.
module tlw_combine_match
  import tlw_pkg::*;
  import tlw_core_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 kill,
  input  logic                 scan_en,

  input  logic                 cell_move,
  input  logic [10:0]          cell_bin,
  input  logic [31:0]          cell_stamp,
  input  logic                 cell_single,
  input  logic [5:0]           cell_tag,
  output logic                 cell_ready,

  output logic                 s3_load,
  output logic [5:0]           s3_entry,
  output logic [ENTRIES-1:0]   s3_select,
  output logic                 s3_from_table,
  output logic [63:0]          s3_table_word,
  output logic [10:0]          s3_bin,
  output logic [31:0]          s3_stamp,
  output logic                 s3_single,
  output logic [5:0]           s3_tag,

  output logic                 lookup_enable,
  output logic [10:0]          lookup_bin,
  input  logic [63:0]          lookup_word,

  output logic                 writeback_enable,
  output logic [10:0]          writeback_bin,
  output logic [63:0]          writeback_word,

  output logic [5:0]           evict_index,
  input  tail_t                evict_tail,
  output logic                 evict_valid,
  output logic [5:0]           evict_entry,
  output writeout_t            evict_request,
  input  logic                 evict_ready,

  input  logic                 flush_evict,
  input  logic [5:0]           flush_index,
  output logic                 flush_evict_done,
  input  logic                 flush_clear,

  input  logic [2:0]           busy_valid,
  input  logic [5:0]           busy_entry [3],
  output logic                 s2_busy
);

  localparam int LEVELS = $clog2(ENTRIES);

  typedef enum logic [1:0] {
    S2_EMPTY,
    S2_LOOKUP,
    S2_EVICT
  } s2_state_t;

  s2_state_t state_q;
  logic evict_first_q;
  logic [10:0] bin_q;
  logic [31:0] stamp_q;
  logic single_q;
  logic [5:0] tag_q;
  logic [63:0] fill_word_q;

  logic tag_valid_q [ENTRIES];
  logic [10:0] tag_bin_q [ENTRIES];
  logic [ENTRIES-1:1] plru_q;

  // Tag match
  logic [ENTRIES-1:0] hit_vector;
  logic hit;
  logic [LEVELS-1:0] hit_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit_vector[i] = tag_valid_q[i] && tag_bin_q[i] == bin_q;
    end
  end

  assign hit = |hit_vector;

  always_comb begin
    hit_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (hit_vector[i]) begin
        hit_index = hit_index | LEVELS'(i);
      end
    end
  end

  // Pseudo-LRU victim
  logic [LEVELS-1:0] plru_victim;

  always_comb begin
    int node;
    node = 1;
    for (int level = 0; level < LEVELS; level++) begin
      node = 2 * node + int'(plru_q[node]);
    end
    plru_victim = LEVELS'(node - ENTRIES);
  end

  // Eviction of the victim, or of an entry during the pass-end sequence.
  // The entry's tag and tail are registered a cycle ahead of the eviction,
  // which is safe because neither can change in between: the victim has no
  // word in S3 to S5, and the pass-end sequence runs on a drained pipeline.
  logic [LEVELS-1:0] evict_slot_q;
  logic evict_tag_valid_q;
  logic [10:0] evict_bin_q;
  tail_t evict_tail_q;
  logic flush_loaded_q;
  logic miss_load;
  logic flush_load;
  logic evict_dirty;
  logic evict_ok;
  logic evict_fire;
  logic miss_done;

  assign miss_load = state_q == S2_LOOKUP && !hit;
  assign flush_load = flush_evict & ~flush_loaded_q;
  assign evict_index = 6'(flush_evict ? flush_index[LEVELS-1:0] : plru_victim);

  always_ff @(posedge clk) begin
    if (miss_load || flush_load) begin
      evict_slot_q <= evict_index[LEVELS-1:0];
      evict_tag_valid_q <= tag_valid_q[evict_index[LEVELS-1:0]];
      evict_bin_q <= tag_bin_q[evict_index[LEVELS-1:0]];
      evict_tail_q <= evict_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill || flush_evict_done) begin
      flush_loaded_q <= 1'b0;
    end else if (flush_load) begin
      flush_loaded_q <= 1'b1;
    end
  end

  assign evict_dirty = evict_tail_q.written < evict_tail_q.fill;
  // A miss never waits for write-out room, because its cell reserved a slot
  // in S1. Only the pass-end flush, which reserves nothing, waits for a free
  // slot.
  assign evict_ok = ~flush_evict | ~(evict_tag_valid_q & evict_dirty) | evict_ready;
  assign miss_done = state_q == S2_EVICT && evict_ok;
  assign flush_evict_done = flush_evict & flush_loaded_q & evict_ok;
  assign evict_fire = miss_done | flush_evict_done;

  assign writeback_enable = evict_fire & evict_tag_valid_q;
  assign writeback_bin = evict_bin_q;
  assign writeback_word = table_word(evict_tail_q.line, evict_tail_q.fill, evict_tail_q.last);

  logic [4:0] evict_end;
  assign evict_end = evict_tail_q.fill - 5'd1;

  always_comb begin
    evict_request.first = evict_tail_q.written;
    evict_request.last = evict_end;
    evict_request.line = evict_tail_q.line;
    evict_request.close = 1'b0;
    evict_request.fill = evict_tail_q.fill;
    evict_request.stamp = evict_tail_q.fill == 5'd4;
    evict_request.opening = evict_tail_q.last;
    evict_request.link = '0;
    evict_request.read = store_reads(evict_tail_q.written, evict_tail_q.fill);
  end

  assign evict_valid = evict_fire & evict_tag_valid_q & evict_dirty;
  assign evict_entry = 6'(evict_slot_q);

  // Transfer to S3
  logic hit_move;
  assign hit_move = state_q == S2_LOOKUP && hit;
  assign s3_load = hit_move || miss_done;
  assign cell_ready = state_q == S2_EMPTY || s3_load;
  assign s2_busy = state_q != S2_EMPTY;

  assign s3_entry = 6'(state_q == S2_LOOKUP ? hit_index : evict_slot_q);
  assign s3_from_table = state_q != S2_LOOKUP;
  assign s3_table_word = state_q == S2_EVICT && evict_first_q ? lookup_word : fill_word_q;
  assign s3_bin = bin_q;
  assign s3_stamp = stamp_q;
  assign s3_single = single_q;
  assign s3_tag = tag_q;

  always_comb begin
    if (state_q == S2_LOOKUP) begin
      s3_select = hit_vector;
    end else begin
      s3_select = '0;
      s3_select[evict_slot_q] = 1'b1;
    end
  end

  // Every cell reads its table word while its tags are compared
  assign lookup_enable = state_q == S2_LOOKUP;
  assign lookup_bin = bin_q;

  // Stage state
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      state_q <= S2_EMPTY;
    end else begin
      case (state_q)
        S2_LOOKUP: begin
          if (!hit) begin
            state_q <= S2_EVICT;
          end else begin
            state_q <= cell_move ? S2_LOOKUP : S2_EMPTY;
          end
        end
        S2_EVICT: begin
          if (evict_ok) begin
            state_q <= cell_move ? S2_LOOKUP : S2_EMPTY;
          end
        end
        default: begin
          if (cell_move) begin
            state_q <= S2_LOOKUP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cell_move) begin
      bin_q <= cell_bin;
      stamp_q <= cell_stamp;
      single_q <= cell_single;
      tag_q <= cell_tag;
    end
  end

  // The table word is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    evict_first_q <= state_q == S2_LOOKUP && !hit;
    if (evict_first_q) begin
      fill_word_q <= lookup_word;
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst || kill || flush_clear) begin
        tag_valid_q[i] <= 1'b0;
      end else if (miss_done && evict_slot_q == LEVELS'(i)) begin
        tag_valid_q[i] <= 1'b1;
      end
    end
  end

  // The bins of four entries share a clock gate, which opens for a fill of
  // any of them
  for (genvar group = 0; group < ENTRIES / 4; group++) begin : g_tag_group
    logic gated_clk;

    tlw_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_done && evict_slot_q[LEVELS-1:2] == (LEVELS - 2)'(group)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar member = 0; member < 4; member++) begin : g_member
      logic [10:0] stored_q;

      always_ff @(posedge gated_clk) begin
        if (miss_done && evict_slot_q == LEVELS'(4 * group + member)) begin
          stored_q <= bin_q;
        end
      end

      assign tag_bin_q[4 * group + member] = stored_q;
    end
  end

  // Pseudo-LRU touch: every node on the path points away from the entry
  logic touch;
  logic [LEVELS-1:0] touch_index;
  assign touch = hit_move | miss_done;
  assign touch_index = hit_move ? hit_index : evict_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      plru_q <= '0;
    end else if (touch) begin
      for (int level = 0; level < LEVELS; level++) begin
        plru_q[(ENTRIES + int'(touch_index)) >> (LEVELS - level)] <=
          ~touch_index[LEVELS - 1 - level];
      end
    end
  end

  // Assertions start at the first reset, because flops power up at random
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // The victim never has a word in S3 to S5
  for (genvar stage = 0; stage < 3; stage++) begin : g_victim_free
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      state_q == S2_EVICT |-> !(busy_valid[stage] && busy_entry[stage] == 6'(evict_slot_q)))
      else $error("victim entry %0d has a word in S%0d", evict_slot_q, stage + 3);
  end

  // A victim's unwritten bytes lie in one word, or within four bytes across
  // one word boundary
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    evict_valid |-> unwritten_fits(evict_tail_q.written, evict_tail_q.fill))
    else $error("unwritten bytes of entry %0d span too far", evict_slot_q);

  // The pseudo-LRU tree needs a power of two
  assert property (@(posedge clk) ENTRIES == 2 ** LEVELS && ENTRIES >= 32 && ENTRIES <= 64)
    else $error("COMBINE_ENTRIES must be 32 or 64");

endmodule
