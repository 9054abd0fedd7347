// Fault injector bound into every single-port SRAM model of the tail tables
module tlw_tail_fault
  import tlw_tb_pkg::*;
(
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  string here;
  initial here = $sformatf("%m");

  function automatic bit named(string part);
    for (int i = 0; i + part.len() <= here.len(); i++)
      if (here.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Between the edges, so that the model's own read and write of the edge
  // have settled
  always @(negedge clk) begin
    if (tlw_table_fault::served != tlw_table_fault::requests && named(tlw_table_fault::table_name)) begin
      tlw_table_fault::stored = u_memory.memory[tlw_table_fault::address];
      u_memory.memory[tlw_table_fault::address] = tlw_table_fault::stored ^ tlw_table_fault::mask;
      tlw_table_fault::served = tlw_table_fault::requests;
    end
  end

endmodule

bind tlw_model_sram tlw_tail_fault u_fault (.clk(clk));
