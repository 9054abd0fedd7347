// State log: records are collected four to a line, and each full line goes out
// as a two-beat record. Two full lines can wait for the FIFO, the head that the
// push reads and one behind it, so a new state on every primitive keeps
// prim_ready high while the head is pushed.
module tlw_state_log
  import tlw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        kill,
  input  logic        pass_begin,

  input  logic        write,
  input  logic [31:0] stamp,
  input  logic [9:0]  state,
  output logic        ready,

  input  logic        flush,
  output logic        flush_idle,

  input  logic [39:5] base,
  input  logic [23:0] lines,
  input  logic [3:0]  axi_cache,
  input  logic [2:0]  axi_prot,

  output logic        record_valid,
  output logic [63:0] record_word [5],
  input  logic        record_pop,

  output logic [2:0]  room,
  output logic        ev_overflow,
  output logic [31:0] count
);

  logic [31:0] index_q;
  logic [41:0] record_q [3];
  logic flushed_q;
  logic behind_valid;

  logic allowed;
  logic line_full;
  logic partial;
  logic partial_move;
  assign allowed = index_q[31:26] == '0 && index_q[25:2] < lines;
  assign line_full = write & allowed & index_q[1:0] == 2'd3;
  assign partial = index_q[1:0] != 2'd0 && allowed && !flushed_q;
  assign partial_move = flush & partial & ~record_valid;

  // The line at the head leaves in the cycle of its last push, so a full line
  // behind it and the next line can both move up on the same edge
  assign ready = ~behind_valid | record_pop | index_q[1:0] != 2'd3;
  assign ev_overflow = write && index_q[1:0] == 2'd0 && index_q[31:26] == '0
                    && index_q[25:2] == lines;
  assign flush_idle = ~record_valid & ~partial;
  assign count = index_q;

  always_ff @(posedge clk) begin
    if (rst || pass_begin) begin
      index_q <= '0;
    end else if (write) begin
      index_q <= index_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_begin) begin
      flushed_q <= 1'b0;
    end else if (partial_move) begin
      flushed_q <= 1'b1;
    end
  end

  // Line being filled
  always_ff @(posedge clk) begin
    if (write && allowed && index_q[1:0] != 2'd3) begin
      record_q[index_q[1:0]] <= {state, stamp};
    end
  end

  // Lines on their way to the FIFO: the head, which the push reads, and one
  // full line behind it
  logic [41:0] send_q [4];
  logic [63:0] header_q;
  logic [41:0] behind_q [4];
  logic [35:0] address;
  logic load;
  logic head_from_behind;
  logic head_from_new;
  logic behind_from_new;
  assign address = {base, 1'b0} + {11'h000, index_q[25:2], 1'b0};
  assign load = line_full | partial_move;
  assign head_from_behind = behind_valid & record_pop;
  assign head_from_new = load & (~record_valid | (record_pop & ~behind_valid));
  assign behind_from_new = load & record_valid & (behind_valid | ~record_pop);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      record_valid <= 1'b0;
      behind_valid <= 1'b0;
    end else begin
      record_valid <= load | behind_valid | (record_valid & ~record_pop);
      behind_valid <= behind_from_new | (behind_valid & ~record_pop);
    end
  end

  // The line behind is always full and follows the head in the log, so its
  // header is the head's with the address one line on
  always_ff @(posedge clk) begin
    if (head_from_behind) begin
      send_q[0] <= behind_q[0];
      send_q[1] <= behind_q[1];
      send_q[2] <= behind_q[2];
      send_q[3] <= behind_q[3];
      header_q[35:0] <= header_q[35:0] + 36'd2;
    end else if (head_from_new) begin
      send_q[0] <= record_q[0];
      send_q[1] <= record_q[1];
      send_q[2] <= record_q[2];
      send_q[3] <= {state, stamp};
      header_q <= {6'h00, axi_prot, axi_cache, 1'b0,
                   line_full ? 2'd3 : index_q[1:0] - 2'd1, 3'b111, 5'd0,
                   4'd1, address};
    end
  end

  // The line behind loads only while two lines wait, so each of its records
  // takes a clock gate of its own rather than a clock on every cycle. One
  // gate for all 168 flops drove 17 gate buffers, whose edges reached 99 ps.
  logic [41:0] behind_next [4];
  assign behind_next[0] = record_q[0];
  assign behind_next[1] = record_q[1];
  assign behind_next[2] = record_q[2];
  assign behind_next[3] = {state, stamp};

  for (genvar slot = 0; slot < 4; slot++) begin : g_behind
    logic gated_clk;
    logic [41:0] data_q;

    tlw_clock_gate u_gate (
      .clk         (clk),
      .enable      (behind_from_new),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= behind_next[slot];
    end

    assign behind_q[slot] = data_q;
  end

  // Records the log takes before a line must leave: the open places of the
  // line being filled, and with a place free behind the head also the record
  // that completes it and three of the next line. With no line waiting the
  // log takes four more, which admission never needs.
  assign room = behind_valid ? 3'd3 - {1'b0, index_q[1:0]} : 3'd7 - {1'b0, index_q[1:0]};

  assign record_word[0] = header_q;

  for (genvar i = 0; i < 4; i++) begin : g_word
    assign record_word[i + 1] = {22'h0, send_q[i]};
  end

endmodule
