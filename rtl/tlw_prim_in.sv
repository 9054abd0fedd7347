// S0: primitive port registers, two-entry skid buffer and prim_ready.
// prim_ready is a flop whose next value is decoded from the word at the pins
// and from the pipeline, so the word at the pins is counted before it is taken.
// A word is admitted only while at most one other waits here, while the
// write-out slots that nobody has reserved and the free places of the state
// log cover every waiting word, and while no walker, pass begin or pass end is
// waiting.
module tlw_prim_in
  import tlw_pkg::*;
  import tlw_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_pin_n,

  input  logic               prim_valid,
  input  logic [63:0]        prim_data,
  output logic               prim_ready,

  input  logic               admit_enable,
  input  logic [2:0]         log_room,
  input  logic signed [6:0]  slot_avail,
  input  logic               cell_reserve,
  input  logic [5:0]         cycle_tag,

  output logic               head_valid,
  output logic [63:0]        head_data,
  output logic [5:0]         head_tag,
  input  logic               head_take
);

  logic [63:0] word_q [2];
  logic [5:0] tag_q [2];
  logic [1:0] count_q;
  logic write_q;
  logic read_q;
  logic ready_q;

  logic accept;
  assign accept = prim_valid & ready_q;

  // Buffer
  always_ff @(posedge clk) begin
    if (accept) begin
      word_q[write_q] <= prim_data;
      tag_q[write_q] <= cycle_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_q + {1'b0, accept} - {1'b0, head_take};
      if (accept) begin
        write_q <= ~write_q;
      end
      if (head_take) begin
        read_q <= ~read_q;
      end
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data = word_q[read_q];
  assign head_tag = tag_q[read_q];

  // Words that hold prim_ready low while they wait: walkers, whose box
  // spans more than one 4x4 cell, pass begins and pass ends
  function automatic logic is_walker(input logic [1:0] marker, input logic [2:0] x0,
                                     input logic [2:0] y0, input logic [2:0] x1,
                                     input logic [2:0] y1);
    return marker == MARK_PRIM && (x0 != x1 || y0 != y1);
  endfunction

  logic [1:0] other_marker;
  logic [2:0] other_cells [4];
  assign other_marker = word_q[~read_q][63:62];
  assign other_cells[0] = word_q[~read_q][36:34];
  assign other_cells[1] = word_q[~read_q][41:39];
  assign other_cells[2] = word_q[~read_q][46:44];
  assign other_cells[3] = word_q[~read_q][51:49];

  logic head_walker;
  logic other_walker;
  logic any_end;
  logic walker_stays;
  assign head_walker = count_q != 2'd0
                    && is_walker(head_data[63:62], head_data[36:34], head_data[41:39],
                                 head_data[46:44], head_data[51:49]);
  assign other_walker = count_q == 2'd2
                     && is_walker(other_marker, other_cells[0], other_cells[1],
                                  other_cells[2], other_cells[3]);
  assign any_end = (count_q != 2'd0 && head_data[63:62] == MARK_END)
                || (count_q == 2'd2 && other_marker == MARK_END);
  assign walker_stays = (head_walker & ~head_take) | other_walker;

  // A pass begin can wait in S1 through a FIFO handshake that starts after
  // it was taken, so a word behind it would miss the eight-cycle tail update
  logic begin_waits;
  assign begin_waits = (count_q != 2'd0 && head_data[63:62] == MARK_BEGIN && !head_take)
                    || (count_q == 2'd2 && other_marker == MARK_BEGIN);

  logic pin_blocks;
  assign pin_blocks = prim_data[63:62] == MARK_END
                   || prim_data[63:62] == MARK_BEGIN
                   || is_walker(prim_data[63:62], prim_data[36:34], prim_data[41:39],
                                prim_data[46:44], prim_data[51:49]);

  // Headroom after this cycle's cell, which may also write a state record
  logic signed [3:0] log_headroom;
  logic signed [6:0] slot_headroom;
  logic room_one;
  logic room_two;
  localparam logic signed [6:0] CELL_SLOTS = 7'(CELL_RESERVE_SLOTS);
  assign log_headroom = $signed({1'b0, log_room}) - (cell_reserve ? 4'sd1 : 4'sd0);
  assign slot_headroom = slot_avail - (cell_reserve ? CELL_SLOTS : 7'sd0);
  assign room_one = log_headroom >= 4'sd1 && slot_headroom >= CELL_SLOTS;
  assign room_two = log_headroom >= 4'sd2 && slot_headroom >= 2 * CELL_SLOTS;

  // Occupancy after this cycle without the word at the pins
  logic [1:0] remaining;
  assign remaining = count_q - {1'b0, head_take};

  logic ready_if_idle;
  logic ready_if_taken;
  assign ready_if_idle = admit_enable & ~walker_stays & ~any_end & ~begin_waits
                       & (remaining == 2'd0 ? room_one : remaining == 2'd1 && room_two);
  assign ready_if_taken = admit_enable & ~walker_stays & ~any_end & ~begin_waits & ~pin_blocks
                        & remaining == 2'd0 & room_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept ? ready_if_taken : ready_if_idle;
    end
  end

  // Low from the reset pin's falling edge, ahead of the synchronizer
  assign prim_ready = ready_q & rst_pin_n;

endmodule
