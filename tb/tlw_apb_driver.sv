// APB requester for register access
module tlw_apb_driver (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned timeout_cycles = 200;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // wait_states counts the access cycles with pready low, and timed_out is
  // set when pready never came
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                          output bit [31:0] read_data, output bit error, output int wait_states,
                          output bit timed_out);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;

    @(posedge pclk);
    penable <= 1'b1;

    wait_states = 0;
    timed_out = 1'b0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      wait_states++;
      if (wait_states >= timeout_cycles) begin
        timed_out = 1'b1;
        break;
      end
    end

    read_data = prdata;
    error = pslverr === 1'b1;
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      error = 1'b1;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // The first phases of a transfer that the caller cuts short with stop()
  task automatic start(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                       input bit access);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;
    if (access) begin
      @(posedge pclk);
      penable <= 1'b1;
    end
  endtask

  function void stop();
    psel = 1'b0;
    penable = 1'b0;
  endfunction

endmodule
