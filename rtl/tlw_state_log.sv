// State log: records collected four to a line, each line a two-beat record
module tlw_state_log
  import tlw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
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

  output logic        queued,
  output logic        ev_overflow,
  output logic [31:0] count
);

  logic [31:0] index_q;
  logic [41:0] record_q [3];
  logic flushed_q;

  logic allowed;
  logic line_full;
  logic partial;
  logic partial_move;
  assign allowed = index_q[31:26] == '0 && index_q[25:2] < lines;
  assign line_full = write & allowed & index_q[1:0] == 2'd3;
  assign partial = index_q[1:0] != 2'd0 && allowed && !flushed_q;
  assign partial_move = flush & partial & ~record_valid;

  // The line on its way leaves in the cycle of its last push, so the next line
  // can take its place on the same edge
  assign ready = ~record_valid | record_pop | index_q[1:0] != 2'd3;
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

  // Line on its way to the FIFO
  logic [41:0] send_q [4];
  logic [63:0] header_q;
  logic [35:0] address;
  assign address = {base, 1'b0} + {11'h000, index_q[25:2], 1'b0};

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      record_valid <= 1'b0;
    end else if (line_full || partial_move) begin
      record_valid <= 1'b1;
    end else if (record_pop) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_full || partial_move) begin
      send_q[0] <= record_q[0];
      send_q[1] <= record_q[1];
      send_q[2] <= record_q[2];
      send_q[3] <= {state, stamp};
      header_q <= {6'h00, axi_prot, axi_cache, 1'b0,
                   line_full ? 2'd3 : index_q[1:0] - 2'd1, 3'b111, 5'd0,
                   4'd1, address};
    end
  end

  assign queued = line_full | partial_move;

  assign record_word[0] = header_q;

  for (genvar i = 0; i < 4; i++) begin : g_word
    assign record_word[i + 1] = {22'h0, send_q[i]};
  end

endmodule
