// Types and helpers of the clk_core pipeline
package tlw_core_pkg;

  // Bin tail as the combine buffer holds it
  typedef struct packed {
    logic [23:0] line;
    logic [4:0] fill;
    logic [4:0] written;
    logic [31:0] last;
  } tail_t;

  // Line write on its way to the FIFO. Its line bytes lie in the one word that
  // holds its first strobed byte. A close pads the line from fill up to byte 27
  // and puts the link in bytes 28 to 31. A line that holds only its opening
  // stamp has not been written to the line store yet, so the stamp travels with
  // the request. A close below fill 16 also writes the upper half, which then
  // holds only padding and the link, as a second record of the same request
  // (pair).
  typedef struct packed {
    logic half;
    logic [3:0] first;
    logic [3:0] last;
    logic [23:0] line;
    logic close;
    logic pair;
    logic [4:0] fill;
    logic stamp;
    logic [31:0] opening;
    logic [23:0] link;
    logic read;
  } writeout_t;

  localparam int LINE_LINK_BYTE = 28;

  // Write-out queue slots, and the slots that each cell reserves in S1: one
  // for its victim and one for its own close or crossing
  localparam int WRITEOUT_DEPTH = 24;
  localparam int CELL_RESERVE_SLOTS = 2;

  // Words of a one-beat record: header, then the data words holding a strobed byte
  function automatic logic [1:0] writeout_words(input logic first_high, input logic last_high);
    return 2'd1 + {1'b0, ~first_high} + {1'b0, last_high};
  endfunction

  // Table word of a valid tail, with parity over bits 61:0
  function automatic logic [63:0] table_word(input logic [23:0] line, input logic [4:0] fill,
                                            input logic [31:0] last);
    logic [61:0] body;
    body = {1'b0, line, fill, last};
    return {1'b1, ^body, body};
  endfunction

  // Table (tile banks 0 to 3, then 2x2 and 4x4) and word address of a bin
  function automatic logic [10:0] bin_place(input logic [10:0] bin);
    if (!bin[10]) begin
      return {1'b0, bin[5], bin[0], bin[9:6], bin[4:1]};
    end
    if (!bin[8]) begin
      return {3'd4, bin[7:0]};
    end
    return {3'd5, 2'b00, bin[5:0]};
  endfunction

endpackage
