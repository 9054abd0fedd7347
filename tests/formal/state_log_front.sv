// S0, S1 and the state log with the core's pass state, the rest of the core
// free, and the signals that state_log_check.sv judges
module state_log_front
  import tlw_pkg::*;
  import tlw_core_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_pin_n,
  input  logic              prim_valid,
  input  logic [63:0]       prim_data,
  input  logic              fifo_ready,
  input  logic              sweeping,
  input  logic              flush_answered,
  input  logic              flush_log,
  input  logic signed [6:0] slot_avail,
  input  logic              cell_ready,
  input  logic              record_pop,
  input  logic [39:5]       base,
  input  logic [23:0]       lines,

  output logic              started,
  output logic              would_write,
  output logic              log_ready,
  output logic [2:0]        waiting,
  output logic [2:0]        log_room,
  output logic              ending,
  output logic [1:0]        s0_count,
  output logic              s0_ready,
  output logic              line_waiting,
  output logic [1:0]        line_records,
  output logic              pointers_apart,
  output logic              head_plain,
  output logic              head_walker,
  output logic              walking,
  output logic              pass_open
);

  localparam logic signed [6:0] CELL_SLOTS = 7'(CELL_RESERVE_SLOTS);

  // Pass state as in the core. The pass end sequence runs from the cycle
  // after the end word until its last writes are answered.
  logic pass_open_q;
  logic discarding_q;
  logic ending_q;
  logic drop;
  logic pass_begin;
  logic pass_end;
  logic flush_done;
  logic log_flush;

  assign drop = pass_open_q & ~fifo_ready;
  assign flush_done = ending_q & flush_answered;
  assign log_flush = ending_q & flush_log;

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
    if (rst || drop) begin
      ending_q <= 1'b0;
    end else if (pass_end) begin
      ending_q <= 1'b1;
    end else if (flush_done) begin
      ending_q <= 1'b0;
    end
  end

  // S0
  logic prim_ready;
  logic head_valid;
  logic [63:0] head_data;
  logic [5:0] head_tag;
  logic head_take;
  logic cell_move;

  tlw_prim_in u_prim_in (
    .clk          (clk),
    .rst          (rst),
    .rst_pin_n    (rst_pin_n),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_ready   (prim_ready),
    .admit_enable (fifo_ready & ~sweeping & ~ending_q),
    .log_room     (log_room),
    .slot_avail   (slot_avail),
    .cell_reserve (cell_move),
    .cycle_tag    (6'd0),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .head_take    (head_take)
  );

  // S1
  logic log_write;
  logic [31:0] log_stamp;
  logic [9:0] log_state;
  logic [10:0] cell_bin;
  logic [31:0] cell_stamp;
  logic cell_single;
  logic [5:0] cell_tag;
  logic prim_binned;
  logic ev_marker;
  logic ev_box;
  logic ev_sequence;

  tlw_level_select u_level_select (
    .clk         (clk),
    .rst         (rst),
    .kill        (drop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_tag    (head_tag),
    .head_take   (head_take),
    .pass_open   (pass_open_q),
    .discarding  (discarding_q),
    .begin_hold  (sweeping | ending_q | ~fifo_ready),
    .cell_ready  (cell_ready),
    .cell_room   (slot_avail >= CELL_SLOTS),
    .log_ready   (log_ready),
    .cell_move   (cell_move),
    .cell_bin    (cell_bin),
    .cell_stamp  (cell_stamp),
    .cell_single (cell_single),
    .cell_tag    (cell_tag),
    .log_write   (log_write),
    .log_stamp   (log_stamp),
    .log_state   (log_state),
    .pass_begin  (pass_begin),
    .pass_end    (pass_end),
    .prim_binned (prim_binned),
    .ev_marker   (ev_marker),
    .ev_box      (ev_box),
    .ev_sequence (ev_sequence)
  );

  // State log
  logic log_idle;
  logic record_valid;
  logic [63:0] record_word [5];
  logic ev_overflow;
  logic [31:0] count;

  tlw_state_log u_state_log (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .kill         (drop),
    .pass_begin   (pass_begin),
    .write        (log_write),
    .stamp        (log_stamp),
    .state        (log_state),
    .ready        (log_ready),
    .flush        (log_flush),
    .flush_idle   (log_idle),
    .base         (base),
    .lines        (lines),
    .axi_cache    (4'd0),
    .axi_prot     (3'd0),
    .record_valid (record_valid),
    .record_word  (record_word),
    .record_pop   (record_pop),
    .room         (log_room),
    .ev_overflow  (ev_overflow),
    .count        (count)
  );

  // Checks start at the first reset
  logic started_q;
  initial started_q = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      started_q <= 1'b1;
  end

  // The mutant's term matters only in a cycle where S1 would move a cell
  // with a record. The words in S0 that may still write one, and the word
  // that prim_ready admits, are what the log's room must cover.
  assign started = started_q & ~rst;
  assign would_write = u_level_select.binnable & cell_ready & (slot_avail >= CELL_SLOTS)
                     & u_level_select.log_needed;
  assign waiting = {1'b0, u_prim_in.count_q} + {2'b00, u_prim_in.ready_q}
                 - ((u_prim_in.count_q != 2'd0 && u_level_select.walking_q) ? 3'd1 : 3'd0);
  assign ending = ending_q;
  assign s0_count = u_prim_in.count_q;
  assign s0_ready = u_prim_in.ready_q;
  assign line_waiting = record_valid;
  assign line_records = u_state_log.index_q[1:0];
  assign pointers_apart = u_prim_in.write_q != u_prim_in.read_q;
  assign head_plain = head_data[63:62] == MARK_PRIM || head_data[63:62] == MARK_RESERVED;
  assign head_walker = u_prim_in.head_walker;
  assign walking = u_level_select.walking_q;
  assign pass_open = pass_open_q;

endmodule
