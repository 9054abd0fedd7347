// Types and helpers of the clk_core pipeline
package tlw_core_pkg;

  // Bin tail as the combine buffer holds it
  typedef struct packed {
    logic [23:0] line;
    logic [4:0] fill;
    logic [4:0] written;
    logic [31:0] last;
  } tail_t;

  // Line write on its way to the FIFO: bytes first to last of the line. Its
  // line bytes below the fill come from the line store, from the words of
  // first and, when they cross into it, the word after. A close pads the
  // line from fill up to byte 27 and puts the link in bytes 28 to 31. A line
  // that holds only its opening stamp has not been written to the line store
  // yet, so the stamp travels with the request. A request whose bytes reach
  // both halves becomes two records from one slot.
  typedef struct packed {
    logic [4:0] first;
    logic [4:0] last;
    logic [23:0] line;
    logic close;
    logic [4:0] fill;
    logic stamp;
    logic [31:0] opening;
    logic [23:0] link;
    logic [1:0] read;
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

  // Line-store words holding the unwritten bytes below end: the word of the
  // written-out offset, and the word after it when the bytes cross into it
  function automatic logic [1:0] store_reads(input logic [4:0] written,
                                             input logic [4:0] end_byte);
    logic [4:0] last_byte;
    last_byte = end_byte - 5'd1;
    return {end_byte > 5'd4 && written < end_byte && written[4:3] != last_byte[4:3],
            end_byte > 5'd4 && written < end_byte};
  endfunction

  // The unwritten bytes of a line lie in one word, or within four bytes
  // across one word boundary
  function automatic logic unwritten_fits(input logic [4:0] written, input logic [4:0] fill);
    logic [4:0] last_byte;
    logic [1:0] next_word;
    last_byte = fill - 5'd1;
    next_word = written[4:3] + 2'd1;
    return written >= fill || written[4:3] == last_byte[4:3]
        || (next_word == last_byte[4:3] && fill - written <= 5'd4);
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
