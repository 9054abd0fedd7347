// Simulation model behind the kit's single-port SRAMs
module tlw_model_sram #(
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [63:0]             wd_in,
  output logic [63:0]             rd_out
);

  logic [63:0] memory [WORDS];

  // Start from random contents so that a missing clear shows up in simulation
  initial begin
    for (int index = 0; index < WORDS; index++) begin
      memory[index] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // A write replaces the whole word. Read data is the old word on a write cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
