// Reset synchronizer: asynchronous pin in, synchronous active-high reset out
module tlw_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // The kit has no scan flop with an asynchronous reset, so the pin is
  // sampled like any other asynchronous input and the domain sees its reset
  // three cycles after the pin falls.
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
    rst <= ~second_stage;
  end

endmodule
