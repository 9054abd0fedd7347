// Bump allocator of list lines, restarted at every pass begin and stopped at
// the last line number so that numbers never wrap
module tlw_heap_alloc
  import tlw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_begin,
  input  logic        take,
  output logic [23:0] line,
  output logic [31:0] count
);

  logic [23:0] next_q;
  logic [23:0] count_q;

  always_ff @(posedge clk) begin
    if (rst || pass_begin) begin
      next_q <= 24'(FIRST_FREE_LINE);
      count_q <= '0;
    end else if (take && next_q != 24'hff_ffff) begin
      next_q <= next_q + 24'd1;
      count_q <= count_q + 24'd1;
    end
  end

  assign line = next_q;
  assign count = {8'h0, count_q};

endmodule
