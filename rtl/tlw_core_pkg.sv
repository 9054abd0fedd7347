// Types and helpers of the clk_core pipeline
package tlw_core_pkg;

  // Bin tail as the combine buffer holds it
  typedef struct packed {
    logic [23:0] line;
    logic [4:0] fill;
    logic [4:0] written;
    logic [31:0] last;
  } tail_t;

  // Half-line write on its way to the FIFO. Bytes from fill up to 27 are
  // padding and bytes 28 to 31 the link when close is set; bytes 0 to 3 come
  // from extra when stamp is set, because a line that holds only its opening
  // stamp has not been written to the line store yet.
  typedef struct packed {
    logic [5:0] entry;
    logic half;
    logic [3:0] first;
    logic [3:0] last;
    logic [23:0] line;
    logic close;
    logic [4:0] fill;
    logic stamp;
    logic [31:0] extra;
    logic read;
  } writeout_t;

  localparam int LINE_LINK_BYTE = 28;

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
