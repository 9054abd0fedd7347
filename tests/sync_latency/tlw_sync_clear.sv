// Simulation model of tlw_sync_clear with random latency
module tlw_sync_clear #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] entry;
  logic [WIDTH-1:0] stages [STAGES];

  // The latency stage keeps sampling through the reset, so that an input
  // that stood still during it enters on time.
  tlw_sync_late #(
    .WIDTH (WIDTH)
  ) u_late (
    .clk      (clk),
    .async_in (async_in),
    .entry    (entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stages[stage] <= '0;
      end
    end else begin
      stages[0] <= entry;
      for (int stage = 1; stage < STAGES; stage++) begin
        stages[stage] <= stages[stage-1];
      end
    end
  end

  assign sync_out = stages[STAGES-1];

endmodule
