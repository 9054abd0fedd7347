// Simulation model behind the kit's two-port register files
module tlw_model_regfile #(
  parameter int WORDS = 64,
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    wclk,
  input  logic                    wen_in,
  input  logic [ADDRESS_BITS-1:0] waddr_in,
  input  logic [63:0]             wdata_in,
  input  logic [63:0]             wmask_in,
  input  logic                    rclk,
  input  logic                    ren_in,
  input  logic [ADDRESS_BITS-1:0] raddr_in,
  output logic [63:0]             rdata_out
);

  logic [63:0] memory [WORDS];

  // Start from random contents so that a missing clear shows up in simulation
  initial begin
    for (int index = 0; index < WORDS; index++) begin
      memory[index] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // Write port, one mask bit for each data bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port. A read of a word written on the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
