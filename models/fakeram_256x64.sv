// Simulation model of the kit's single-port SRAM fakeram_256x64
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Start from random contents so that a missing clear shows up in simulation
  initial begin
    for (int index = 0; index < 256; index++) begin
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
