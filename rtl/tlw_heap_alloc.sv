// Bump allocator of list lines, restarted at every pass begin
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

  always_ff @(posedge clk) begin
    if (rst || pass_begin) begin
      next_q <= 24'(FIRST_FREE_LINE);
    end else if (take) begin
      next_q <= next_q + 24'd1;
    end
  end

  assign line = next_q;
  assign count = {8'h0, next_q - 24'(FIRST_FREE_LINE)};

endmodule
