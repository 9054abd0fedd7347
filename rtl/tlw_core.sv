// clk_core pipeline of the tile list writer.
// Primitives pass S0 (input buffer), S1 (level and bin), S2 (combine match),
// S3 (tail read and delta), S4 (append decision) and S5 (line store and tail
// update). Line records, state lines and the bin table dump share the write
// side of the FIFO. Every cell reserves two write-out slots before it leaves
// S1 and writes its state record there, and prim_ready admits a word only when
// the unreserved slots and the free state log places cover it, so nothing
// behind S1 ever waits. Records wait in the queue and the log for FIFO space.
module tlw_core
  import tlw_pkg::*;
  import tlw_core_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        prim_valid,
  input  logic [63:0] prim_data,
  output logic        prim_ready,

  input  logic [39:12] cfg_heap_base,
  input  logic [24:0] cfg_heap_lines,
  input  logic [39:7] cfg_bintab_base,
  input  logic [39:5] cfg_statelog_base,
  input  logic [23:0] cfg_statelog_lines,
  input  logic [3:0]  cfg_axi_cache,
  input  logic [2:0]  cfg_axi_prot,

  output logic        ev_pass_done,
  output logic        ev_pass_dropped,
  output logic        ev_heap_overflow,
  output logic        ev_statelog_overflow,
  output logic        ev_parity,
  output logic        ev_marker,
  output logic        ev_box,
  output logic        ev_sequence,

  output logic        st_pass_open,
  output logic        st_pass_begin,
  output logic        st_pass_end_busy,
  output logic        st_discarding,
  output logic [31:0] cnt_prims,
  output logic [31:0] cnt_lines,
  output logic [31:0] cnt_states,

  output logic [1:0]  fifo_push_count,
  output logic [63:0] fifo_push_data0,
  output logic [63:0] fifo_push_data1,
  output logic        fifo_push_commit,
  input  logic [7:0]  fifo_free,
  input  logic        fifo_ready,
  input  logic        writes_idle
);

  localparam int ENTRIES = COMBINE_ENTRIES;
  localparam int SLOT_WIDTH = $clog2(WRITEOUT_DEPTH) + 1;
  localparam logic signed [6:0] CELL_SLOTS = 7'(CELL_RESERVE_SLOTS);

  // Pass state and sampled configuration
  logic pass_open_q;
  logic discarding_q;
  logic drop;
  logic pass_begin;
  logic pass_end;
  logic flush_done;

  logic [39:12] heap_base_q;
  logic [24:0] heap_lines_q;
  logic [39:7] bintab_base_q;
  logic [39:5] statelog_base_q;
  logic [23:0] statelog_lines_q;
  logic [3:0] axi_cache_q;
  logic [2:0] axi_prot_q;

  assign drop = pass_open_q & ~fifo_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open_q <= 1'b0;
      discarding_q <= 1'b1;
    end else if (drop) begin
      pass_open_q <= 1'b0;
      discarding_q <= 1'b1;
    end else if (pass_begin) begin
      pass_open_q <= 1'b1;
      discarding_q <= 1'b0;
    end else if (flush_done) begin
      pass_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      heap_base_q <= cfg_heap_base;
      heap_lines_q <= cfg_heap_lines;
      bintab_base_q <= cfg_bintab_base;
      statelog_base_q <= cfg_statelog_base;
      statelog_lines_q <= cfg_statelog_lines;
      axi_cache_q <= cfg_axi_cache;
      axi_prot_q <= cfg_axi_prot;
    end
  end

  // Handshake cycle of each word, carried for the latency assertion only
  logic [5:0] cycle_q;
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 6'd1;
    end
  end

  // Write-out slots: in use or on their way in, and reserved by cells still
  // in S2 to S5
  logic [SLOT_WIDTH-1:0] slots_occupied;
  logic [SLOT_WIDTH-1:0] slots_reserved_q;
  logic signed [6:0] slot_avail;
  assign slot_avail = 7'(WRITEOUT_DEPTH) - $signed(7'(slots_occupied))
                    - $signed(7'(slots_reserved_q));

  // S0
  logic sweeping;
  logic flush_busy;
  logic admit_enable;
  logic head_valid;
  logic [63:0] head_data;
  logic [5:0] head_tag;
  logic head_take;
  logic cell_move;

  assign admit_enable = fifo_ready & ~sweeping & ~flush_busy;

  tlw_prim_in u_prim_in (
    .clk          (clk),
    .rst          (rst),
    .rst_pin_n    (rst_pin_n),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_ready   (prim_ready),
    .admit_enable (admit_enable),
    .log_room     (log_room),
    .slot_avail   (slot_avail),
    .cell_reserve (cell_move),
    .cycle_tag    (cycle_q),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .head_take    (head_take)
  );

  // S1
  logic cell_ready;
  logic [10:0] cell_bin;
  logic [31:0] cell_stamp;
  logic cell_single;
  logic [5:0] cell_tag;
  logic log_ready;
  logic log_write;
  logic [31:0] log_stamp;
  logic [9:0] log_state;
  logic prim_binned;
  logic s1_marker;
  logic s1_box;
  logic s1_sequence;

  tlw_level_select u_level_select (
    .clk           (clk),
    .rst           (rst),
    .kill          (drop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag),
    .head_take     (head_take),
    .pass_open     (pass_open_q),
    .discarding    (discarding_q),
    .begin_hold    (sweeping | flush_busy | ~fifo_ready),
    .cell_ready    (cell_ready),
    .cell_room     (slot_avail >= CELL_SLOTS),
    .log_ready     (log_ready),
    .cell_move     (cell_move),
    .cell_bin      (cell_bin),
    .cell_stamp    (cell_stamp),
    .cell_single   (cell_single),
    .cell_tag      (cell_tag),
    .log_write     (log_write),
    .log_stamp     (log_stamp),
    .log_state     (log_state),
    .pass_begin    (pass_begin),
    .pass_end      (pass_end),
    .prim_binned   (prim_binned),
    .ev_marker     (s1_marker),
    .ev_box        (s1_box),
    .ev_sequence   (s1_sequence)
  );

  // S2
  logic s3_load;
  logic [5:0] s3_entry;
  logic [ENTRIES-1:0] s3_select;
  logic s3_from_table;
  logic [63:0] s3_table_word;
  logic [10:0] s3_bin;
  logic [31:0] s3_stamp;
  logic s3_single;
  logic [5:0] s3_tag;
  logic lookup_enable;
  logic [10:0] lookup_bin;
  logic [63:0] lookup_word;
  logic writeback_enable;
  logic [10:0] writeback_bin;
  logic [63:0] writeback_word;
  logic [5:0] evict_index;
  tail_t evict_tail;
  logic evict_valid;
  logic [5:0] evict_entry;
  writeout_t evict_request;
  logic evict_ready;
  logic flush_evict;
  logic [5:0] flush_index;
  logic flush_evict_done;
  logic flush_clear;
  logic s2_busy;

  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic [5:0] s3_entry_q;
  logic [5:0] s4_entry;
  logic [5:0] s5_entry;
  logic [5:0] busy_entry [3];
  assign busy_entry[0] = s3_entry_q;
  assign busy_entry[1] = s4_entry;
  assign busy_entry[2] = s5_entry;

  tlw_combine_match #(
    .ENTRIES (ENTRIES)
  ) u_combine_match (
    .clk              (clk),
    .rst              (rst),
    .kill             (drop),
    .scan_en          (scan_en),
    .cell_move        (cell_move),
    .cell_bin         (cell_bin),
    .cell_stamp       (cell_stamp),
    .cell_single      (cell_single),
    .cell_tag         (cell_tag),
    .cell_ready       (cell_ready),
    .s3_load          (s3_load),
    .s3_entry         (s3_entry),
    .s3_select        (s3_select),
    .s3_from_table    (s3_from_table),
    .s3_table_word    (s3_table_word),
    .s3_bin           (s3_bin),
    .s3_stamp         (s3_stamp),
    .s3_single        (s3_single),
    .s3_tag           (s3_tag),
    .lookup_enable    (lookup_enable),
    .lookup_bin       (lookup_bin),
    .lookup_word      (lookup_word),
    .writeback_enable (writeback_enable),
    .writeback_bin    (writeback_bin),
    .writeback_word   (writeback_word),
    .evict_index      (evict_index),
    .evict_tail       (evict_tail),
    .evict_valid      (evict_valid),
    .evict_entry      (evict_entry),
    .evict_request    (evict_request),
    .evict_ready      (evict_ready),
    .flush_evict      (flush_evict),
    .flush_index      (flush_index),
    .flush_evict_done (flush_evict_done),
    .flush_clear      (flush_clear),
    .busy_valid       ({s5_valid, s4_valid, s3_valid}),
    .busy_entry       (busy_entry),
    .s2_busy          (s2_busy)
  );

  // Tails
  logic s5_commit;
  tail_t s5_tail;
  logic [ENTRIES-1:0] read_select;
  tail_t read_tail;

  tlw_combine_tails #(
    .ENTRIES (ENTRIES)
  ) u_combine_tails (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (s5_commit),
    .write_entry  (s5_entry),
    .write_tail   (s5_tail),
    .read_select  (read_select),
    .read_tail    (read_tail),
    .evict_index  (evict_index),
    .evict_tail   (evict_tail)
  );

  // S3
  logic [10:0] s3_bin_q;
  logic [31:0] s3_stamp_q;
  logic s3_single_q;
  logic [5:0] s3_tag_q;
  tail_t s3_tail;
  logic s3_tail_valid;
  logic s3_forward;
  logic s3_missed;
  logic [2:0] s3_size;
  logic s3_force_close;
  logic [31:0] s3_entry_bytes;
  logic s3_parity;
  logic [31:0] s4_stamp;

  tlw_combine_read #(
    .ENTRIES (ENTRIES)
  ) u_combine_read (
    .clk           (clk),
    .rst           (rst),
    .kill          (drop),
    .s3_load       (s3_load),
    .s3_entry      (s3_entry),
    .s3_select     (s3_select),
    .s3_from_table (s3_from_table),
    .s3_table_word (s3_table_word),
    .s3_bin        (s3_bin),
    .s3_stamp      (s3_stamp),
    .s3_single     (s3_single),
    .s3_tag        (s3_tag),
    .read_select   (read_select),
    .read_tail     (read_tail),
    .s4_valid      (s4_valid),
    .s4_entry      (s4_entry),
    .s4_stamp      (s4_stamp),
    .s5_valid      (s5_valid),
    .s5_entry      (s5_entry),
    .s5_tail       (s5_tail),
    .valid         (s3_valid),
    .entry         (s3_entry_q),
    .bin           (s3_bin_q),
    .stamp         (s3_stamp_q),
    .single        (s3_single_q),
    .tag           (s3_tag_q),
    .tail          (s3_tail),
    .tail_valid    (s3_tail_valid),
    .forward       (s3_forward),
    .missed        (s3_missed),
    .size          (s3_size),
    .force_close   (s3_force_close),
    .entry_bytes   (s3_entry_bytes),
    .ev_parity     (s3_parity)
  );

  // S4 and S5
  logic [23:0] alloc_line;
  logic alloc_take;
  logic s5_write;
  logic [4:0] s5_offset;
  logic [2:0] s5_size;
  logic [31:0] s5_bytes;
  logic s5_stamp_write;
  logic [31:0] s5_prev_last;
  logic s5_crossing;
  logic s5_request_valid;
  writeout_t s5_request;
  logic s5_single;
  logic [5:0] s5_tag;

  tlw_entry_encode u_entry_encode (
    .clk              (clk),
    .rst              (rst),
    .kill             (drop),
    .s3_valid         (s3_valid),
    .s3_entry         (s3_entry_q),
    .s3_bin           (s3_bin_q),
    .s3_stamp         (s3_stamp_q),
    .s3_single        (s3_single_q),
    .s3_tag           (s3_tag_q),
    .s3_tail          (s3_tail),
    .s3_tail_valid    (s3_tail_valid),
    .s3_forward       (s3_forward),
    .s3_missed        (s3_missed),
    .s3_size          (s3_size),
    .s3_force_close   (s3_force_close),
    .s3_entry_bytes   (s3_entry_bytes),
    .alloc_line       (alloc_line),
    .alloc_take       (alloc_take),
    .s4_valid         (s4_valid),
    .s4_entry         (s4_entry),
    .s4_stamp         (s4_stamp),
    .s5_valid         (s5_valid),
    .s5_entry         (s5_entry),
    .s5_tail          (s5_tail),
    .s5_write         (s5_write),
    .s5_offset        (s5_offset),
    .s5_size          (s5_size),
    .s5_bytes         (s5_bytes),
    .s5_stamp_write   (s5_stamp_write),
    .s5_prev_last     (s5_prev_last),
    .s5_crossing      (s5_crossing),
    .s5_request_valid (s5_request_valid),
    .s5_request       (s5_request),
    .s5_single        (s5_single),
    .s5_tag           (s5_tag)
  );

  assign s5_commit = s5_valid;

  tlw_heap_alloc u_heap_alloc (
    .clk        (clk),
    .rst        (rst),
    .pass_begin (pass_begin),
    .take       (alloc_take),
    .line       (alloc_line),
    .count      (cnt_lines)
  );

  // Line store and write-out
  logic store_read_enable;
  logic [5:0] store_read_entry;
  logic [1:0] store_read_word;
  logic store_read_next;
  logic [63:0] store_read_data [2];

  tlw_line_store u_line_store (
    .clk               (clk),
    .rst               (rst),
    .write_enable      (s5_commit & s5_write),
    .write_entry       (s5_entry),
    .write_offset      (s5_offset),
    .write_size        (s5_size),
    .write_bytes       (s5_bytes),
    .write_stamp       (s5_stamp_write),
    .write_stamp_value (s5_prev_last),
    .write_skip_first  (s5_crossing),
    .read_enable       (store_read_enable),
    .read_entry        (store_read_entry),
    .read_word         (store_read_word),
    .read_next         (store_read_next),
    .read_data         (store_read_data)
  );

  logic line_enable;
  logic line_valid;
  logic line_started;
  logic [1:0] line_count;
  logic [63:0] line_data [2];
  logic line_commit;
  logic heap_overflow;
  logic line_idle;

  tlw_line_writeout u_line_writeout (
    .clk              (clk),
    .rst              (rst),
    .kill             (drop),
    .scan_en          (scan_en),
    .s5_request_valid (s5_commit & s5_request_valid),
    .s5_entry         (s5_entry),
    .s5_request       (s5_request),
    .s5_crossing      (s5_crossing),
    .s5_bytes         (s5_bytes),
    .evict_valid      (evict_valid),
    .evict_entry      (evict_entry),
    .evict_request    (evict_request),
    .occupied         (slots_occupied),
    .read_enable      (store_read_enable),
    .read_entry       (store_read_entry),
    .read_word        (store_read_word),
    .read_next        (store_read_next),
    .read_data        (store_read_data),
    .heap_base        (heap_base_q),
    .heap_lines       (heap_lines_q),
    .axi_cache        (axi_cache_q),
    .axi_prot         (axi_prot_q),
    .stream_enable    (line_enable),
    .stream_follow    (~log_valid),
    .stream_valid     (line_valid),
    .stream_started   (line_started),
    .stream_count     (line_count),
    .stream_data      (line_data),
    .stream_commit    (line_commit),
    .ev_heap_overflow (heap_overflow),
    .idle             (line_idle)
  );

  // State log
  logic log_flush;
  logic log_idle;
  logic log_valid;
  logic [63:0] log_word [5];
  logic log_pop;
  logic [2:0] log_room;
  logic log_overflow;

  tlw_state_log u_state_log (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .kill            (drop),
    .pass_begin      (pass_begin),
    .write           (log_write),
    .stamp           (log_stamp),
    .state           (log_state),
    .ready           (log_ready),
    .flush           (log_flush),
    .flush_idle      (log_idle),
    .base            (statelog_base_q),
    .lines           (statelog_lines_q),
    .axi_cache       (axi_cache_q),
    .axi_prot        (axi_prot_q),
    .record_valid    (log_valid),
    .record_word     (log_word),
    .record_pop      (log_pop),
    .room            (log_room),
    .ev_overflow     (log_overflow),
    .count           (cnt_states)
  );

  // Tail tables
  logic sweep_enable;
  logic [7:0] sweep_address;
  logic dump_enable;
  logic [5:0] dump_burst;
  logic [4:0] dump_index;
  logic [63:0] dump_word [2];

  tlw_tail_tables u_tail_tables (
    .clk              (clk),
    .lookup_enable    (lookup_enable),
    .lookup_bin       (lookup_bin),
    .lookup_word      (lookup_word),
    .writeback_enable (writeback_enable),
    .writeback_bin    (writeback_bin),
    .writeback_word   (writeback_word),
    .sweep_enable     (sweep_enable),
    .sweep_address    (sweep_address),
    .dump_enable      (dump_enable),
    .dump_burst       (dump_burst),
    .dump_index       (dump_index),
    .dump_word        (dump_word)
  );

  // Pass end, dump and sweep
  logic push_busy;
  logic writes_busy;
  logic dump_active;
  logic [1:0] dump_push_count;
  logic [63:0] dump_push_data [2];
  logic dump_push_commit;
  logic dump_parity;

  assign writes_busy = ~line_idle | log_valid | push_busy;

  tlw_flush #(
    .ENTRIES (ENTRIES)
  ) u_flush (
    .clk              (clk),
    .rst              (rst),
    .drop             (drop),
    .pass_end         (pass_end),
    .pipeline_busy    (s2_busy | s3_valid | s4_valid | s5_valid),
    .writes_busy      (writes_busy),
    .writes_idle      (writes_idle),
    .sweeping         (sweeping),
    .busy             (flush_busy),
    .ev_pass_done     (flush_done),
    .flush_evict      (flush_evict),
    .flush_index      (flush_index),
    .flush_evict_done (flush_evict_done),
    .flush_clear      (flush_clear),
    .log_flush        (log_flush),
    .log_idle         (log_idle),
    .sweep_enable     (sweep_enable),
    .sweep_address    (sweep_address),
    .dump_enable      (dump_enable),
    .dump_burst       (dump_burst),
    .dump_index       (dump_index),
    .dump_word        (dump_word),
    .bintab_base      (bintab_base_q),
    .axi_cache        (axi_cache_q),
    .axi_prot         (axi_prot_q),
    .fifo_free        (fifo_free),
    .dump_active      (dump_active),
    .dump_push_count  (dump_push_count),
    .dump_push_data   (dump_push_data),
    .dump_push_commit (dump_push_commit),
    .ev_parity        (dump_parity)
  );

  // FIFO push, two words a cycle. Line records stream back to back. A state
  // line that waits goes out at the next record boundary, ahead of any further
  // line record. A line record that waits for it holds only its reserved slot.
  logic log_owner_q;
  logic log_start;
  logic log_active;
  logic [2:0] log_index_q;
  logic [2:0] log_index;
  logic [2:0] log_remaining;
  logic log_done;
  logic [63:0] log_pick [8];

  assign log_start = ~log_owner_q & fifo_ready & ~dump_active & log_valid & ~line_started
                   & fifo_free >= 8'd5;
  assign log_active = log_owner_q | log_start;
  assign log_index = log_owner_q ? log_index_q : 3'd0;
  assign log_remaining = 3'd5 - log_index;
  assign log_done = log_owner_q & log_remaining <= 3'd2;
  assign log_pop = log_done;
  assign push_busy = log_owner_q | line_started;

  // The line stream pushes only while the FIFO has room for the rest of a
  // record and a whole following one
  assign line_enable = fifo_ready & ~dump_active & ~log_active & fifo_free >= 8'd6;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      log_pick[i] = log_word[i];
    end
    log_pick[5] = '0;
    log_pick[6] = '0;
    log_pick[7] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      log_owner_q <= 1'b0;
      log_index_q <= '0;
    end else begin
      log_owner_q <= log_active & ~log_done;
      log_index_q <= log_index + 3'd2;
    end
  end

  always_comb begin
    if (dump_active) begin
      fifo_push_count = dump_push_count;
      fifo_push_data0 = dump_push_data[0];
      fifo_push_data1 = dump_push_data[1];
      fifo_push_commit = dump_push_commit;
    end else if (log_active) begin
      fifo_push_count = log_remaining >= 3'd2 ? 2'd2 : 2'd1;
      fifo_push_data0 = log_pick[log_index];
      fifo_push_data1 = log_pick[log_index + 3'd1];
      fifo_push_commit = log_done;
    end else begin
      fifo_push_count = line_count;
      fifo_push_data0 = line_data[0];
      fifo_push_data1 = line_data[1];
      fifo_push_commit = line_commit;
    end
  end

  // Accounting of write-out slots. A cell hands back one slot as it leaves
  // S2, where a dirty victim starts to count as occupied, and the other as it
  // leaves S5, where its own request does. The pass-end flush reserves
  // nothing and waits for a free slot instead.
  logic [SLOT_WIDTH-1:0] slots_returned;
  assign slots_returned = SLOT_WIDTH'(s3_load) + SLOT_WIDTH'(s5_commit);
  assign evict_ready = slot_avail > 7'sd0;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      slots_reserved_q <= '0;
    end else begin
      slots_reserved_q <= slots_reserved_q + (cell_move ? SLOT_WIDTH'(CELL_RESERVE_SLOTS) : '0)
                        - slots_returned;
    end
  end

  // Events, status and counters
  logic [31:0] prims_q;

  always_ff @(posedge clk) begin
    if (rst || pass_begin) begin
      prims_q <= '0;
    end else if (prim_binned) begin
      prims_q <= prims_q + 32'd1;
    end
  end

  assign cnt_prims = prims_q;
  assign st_pass_open = pass_open_q;
  assign st_pass_begin = pass_begin;
  assign st_pass_end_busy = flush_busy;
  assign st_discarding = discarding_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_pass_done <= 1'b0;
      ev_pass_dropped <= 1'b0;
      ev_heap_overflow <= 1'b0;
      ev_statelog_overflow <= 1'b0;
      ev_parity <= 1'b0;
      ev_marker <= 1'b0;
      ev_box <= 1'b0;
      ev_sequence <= 1'b0;
    end else begin
      ev_pass_done <= flush_done;
      ev_pass_dropped <= drop;
      ev_heap_overflow <= heap_overflow;
      ev_statelog_overflow <= log_overflow;
      ev_parity <= s3_parity | dump_parity;
      ev_marker <= s1_marker;
      ev_box <= s1_box;
      ev_sequence <= s1_sequence;
    end
  end

  // Assertions start at the first reset, because flops power up at random
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // A single-cell word updates its tail within eight cycles of its handshake
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    s5_commit && s5_single |-> 6'(cycle_q - s5_tag) <= 6'd8)
    else $error("tail update %0d cycles after the handshake", 6'(cycle_q - s5_tag));

  // No push exceeds the free space
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    8'(fifo_push_count) <= fifo_free)
    else $error("push of %0d words with %0d free", fifo_push_count, fifo_free);

  // Reserved and occupied slots never exceed the queue
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    slot_avail >= 7'sd0)
    else $error("reserved and occupied write-out slots exceed the queue");

  // A dropped pass leaves nothing to write
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    drop |=> line_idle && slots_reserved_q == '0 && !log_valid)
    else $error("records of a dropped pass remain");

  // Outside the dump, no more than a record and the next header wait for
  // their commit
  logic [2:0] uncommitted_q;
  logic [3:0] uncommitted;
  assign uncommitted = {1'b0, uncommitted_q} + 4'(fifo_push_count);

  always_ff @(posedge clk) begin
    if (rst || drop || fifo_push_commit || dump_active) begin
      uncommitted_q <= '0;
    end else begin
      uncommitted_q <= 3'(uncommitted);
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !dump_active && !fifo_push_commit |-> uncommitted <= 4'd4)
    else $error("%0d pushed words wait for their commit", uncommitted);

endmodule
