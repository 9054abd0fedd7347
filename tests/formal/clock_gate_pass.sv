// Clock gate for the state log proof: the clock passes on every edge. The
// proof reads the log's places and ready, never the line behind the head that
// the real gate clocks, so the gate's enable plays no part in it.
module tlw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
