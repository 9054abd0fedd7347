// Simulation model of tlw_sync_bit with random latency
module tlw_sync_bit #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] entry;
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] later_stages [STAGES-1];

  tlw_sync_late #(
    .WIDTH (WIDTH)
  ) u_late (
    .clk      (clk),
    .async_in (async_in),
    .entry    (entry)
  );

  always_ff @(posedge clk) begin
    first_stage <= entry;
    later_stages[0] <= first_stage;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      later_stages[stage] <= later_stages[stage-1];
    end
  end

  assign sync_out = later_stages[STAGES-2];

endmodule
