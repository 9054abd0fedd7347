// Random numbers and primitive words for the testbench
package tlw_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Failures from every part of the bench
  class tlw_log;
    static int unsigned errors = 0;
    static int unsigned printed = 0;

    static function void error(string message);
      errors++;
      if (printed < 40) begin
        printed++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    static function void note(string message);
      $display("NOTE at %0.3f ns: %s", $realtime, message);
    endfunction
  endclass

  // Requests to the tail table fault injector of the parity run
  class tlw_table_fault;
    static int unsigned requests = 0;
    static int unsigned served = 0;
    static string table_name;
    static int address;
    static bit [63:0] mask;
    static bit [63:0] stored;
  endclass

  // Markers
  localparam bit [1:0] MARKER_PRIMITIVE = 2'd0;
  localparam bit [1:0] MARKER_BEGIN = 2'd1;
  localparam bit [1:0] MARKER_END = 2'd2;
  localparam bit [1:0] MARKER_RESERVED = 2'd3;

  // The generator is our own xorshift, so a seed gives the same stimulus in
  // every simulator and a reseeded $urandom does not change the test.
  class tlw_random;
    local bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      bit [32:0] span;
      span = {1'b0, high} - {1'b0, low} + 33'd1;
      if (span[32])
        return next();
      return low + int'(next() % span[31:0]);
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  function automatic bit [63:0] primitive_word(bit [31:0] stamp, bit [4:0] x0, bit [4:0] y0,
                                               bit [4:0] x1, bit [4:0] y1, bit [9:0] state);
    return {MARKER_PRIMITIVE, state, y1, x1, y0, x0, stamp};
  endfunction

  // Pass markers carry junk in the bits that are not read
  function automatic bit [63:0] marker_word(bit [1:0] marker, bit [61:0] junk);
    return {marker, junk};
  endfunction

  // Box that covers the cell of bin b, so it lands in exactly that bin
  function automatic void bin_box(int b, output bit [4:0] x0, output bit [4:0] y0,
                                  output bit [4:0] x1, output bit [4:0] y1);
    int index;
    if (b < 1024) begin
      x0 = 5'(b % 32);
      y0 = 5'(b / 32);
      x1 = x0;
      y1 = y0;
    end else if (b < 1280) begin
      index = b - 1024;
      x0 = 5'(2 * (index % 16));
      y0 = 5'(2 * (index / 16));
      x1 = x0 + 5'd1;
      y1 = y0 + 5'd1;
    end else begin
      index = b - 1280;
      x0 = 5'(4 * (index % 8));
      y0 = 5'(4 * (index / 8));
      x1 = x0 + 5'd3;
      y1 = y0 + 5'd3;
    end
  endfunction

endpackage
