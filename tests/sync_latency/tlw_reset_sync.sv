// Simulation model of tlw_reset_sync with random latency
module tlw_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic entry;
  logic first_stage;
  logic second_stage;

  tlw_sync_late u_late (
    .clk      (clk),
    .async_in (rst_pin_n),
    .entry    (entry)
  );

  always_ff @(posedge clk) begin
    first_stage <= entry;
    second_stage <= first_stage;
    rst <= ~second_stage;
  end

endmodule
