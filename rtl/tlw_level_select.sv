// S1: marker decode, level and bin of each primitive, and the 4x4 walk.
// A primitive goes to the finest grid one of whose cells holds its box, and a
// box that no 4x4 cell holds is sent to every 4x4 cell it touches, one cell a
// cycle in row order. Each cell reserves two write-out slots as it leaves,
// and a walk that finds too few waits here.
module tlw_level_select
  import tlw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        kill,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [5:0]  head_tag,
  output logic        head_take,

  input  logic        pass_open,
  input  logic        discarding,
  input  logic        begin_hold,
  input  logic        cell_ready,
  input  logic        cell_room,
  input  logic        log_ready,

  output logic        cell_move,
  output logic [10:0] cell_bin,
  output logic [31:0] cell_stamp,
  output logic        cell_single,
  output logic [5:0]  cell_tag,

  output logic        log_write,
  output logic [31:0] log_stamp,
  output logic [9:0]  log_state,

  output logic        pass_begin,
  output logic        pass_end,
  output logic        prim_binned,
  output logic        ev_marker,
  output logic        ev_box,
  output logic        ev_sequence
);

  logic [1:0] marker;
  logic [31:0] stamp;
  logic [4:0] x0;
  logic [4:0] y0;
  logic [4:0] x1;
  logic [4:0] y1;
  logic [9:0] state;
  assign stamp = head_data[31:0];
  assign x0 = head_data[36:32];
  assign y0 = head_data[41:37];
  assign x1 = head_data[46:42];
  assign y1 = head_data[51:47];
  assign state = head_data[61:52];
  assign marker = head_data[63:62];

  // Word class
  logic is_prim;
  logic is_begin;
  logic is_end;
  logic is_reserved;
  logic box_bad;
  logic binnable;
  assign is_prim = head_valid && marker == MARK_PRIM;
  assign is_begin = head_valid && marker == MARK_BEGIN;
  assign is_end = head_valid && marker == MARK_END;
  assign is_reserved = head_valid && marker == MARK_RESERVED;
  assign box_bad = x0 > x1 || y0 > y1;
  assign binnable = is_prim & pass_open & ~box_bad;

  // Level
  logic tile_level;
  logic level_2x2;
  logic level_4x4;
  assign tile_level = x0 == x1 && y0 == y1;
  assign level_2x2 = x0[4:1] == x1[4:1] && y0[4:1] == y1[4:1];
  assign level_4x4 = x0[4:2] == x1[4:2] && y0[4:2] == y1[4:2];

  // Walk state
  logic walking_q;
  logic [2:0] walk_x_q;
  logic [2:0] walk_y_q;
  logic [2:0] cell_x;
  logic [2:0] cell_y;
  logic last_cell;
  assign cell_x = walking_q ? walk_x_q : x0[4:2];
  assign cell_y = walking_q ? walk_y_q : y0[4:2];
  assign last_cell = level_4x4 || (cell_x == x1[4:2] && cell_y == y1[4:2]);

  always_comb begin
    if (tile_level) begin
      cell_bin = {1'b0, y0, x0};
    end else if (level_2x2) begin
      cell_bin = {3'b100, y0[4:1], x0[4:1]};
    end else begin
      cell_bin = {5'b10100, cell_y, cell_x};
    end
  end

  // State records
  logic first_prim_q;
  logic [9:0] last_state_q;
  logic log_needed;
  assign log_needed = ~walking_q & (first_prim_q | state != last_state_q);

  assign cell_move = binnable & cell_ready & cell_room & (~log_needed | log_ready);
  assign cell_stamp = stamp;
  assign cell_single = level_4x4;
  assign cell_tag = head_tag;

  assign log_write = cell_move & log_needed;
  assign log_stamp = stamp;
  assign log_state = state;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      walking_q <= 1'b0;
    end else if (cell_move) begin
      walking_q <= ~last_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_move) begin
      if (cell_x == x1[4:2]) begin
        walk_x_q <= x0[4:2];
        walk_y_q <= cell_y + 3'd1;
      end else begin
        walk_x_q <= cell_x + 3'd1;
        walk_y_q <= cell_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      first_prim_q <= 1'b1;
    end else if (log_write) begin
      first_prim_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (log_write) begin
      last_state_q <= state;
    end
  end

  // Words that leave in one cycle
  logic begin_take;
  assign begin_take = is_begin & (pass_open | ~begin_hold);
  assign pass_begin = begin_take & ~pass_open;
  assign pass_end = is_end & pass_open;
  assign prim_binned = cell_move & ~walking_q;

  assign head_take = (cell_move & last_cell)
                   | (is_prim & ~binnable)
                   | begin_take | is_end | is_reserved;

  assign ev_marker = is_reserved;
  assign ev_box = is_prim & pass_open & box_bad;
  assign ev_sequence = ((is_prim | is_end) & ~pass_open & ~discarding)
                     | (is_begin & pass_open);

  // Assertions start at the first reset, because flops power up at random
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // Admission kept two slots and a log place for every single-cell word
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    binnable && level_4x4 |-> cell_room && (!log_needed || log_ready))
    else $error("single-cell word waits in S1 for a slot or a state log place");

endmodule
