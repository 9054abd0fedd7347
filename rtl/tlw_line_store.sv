// Open lines of the combine entries, words 0 and 2 in one macro and 1 and 3
// in the other, so an entry that straddles a word boundary writes both in the
// same cycle. A read takes one word, or two neighbours from both macros, and a
// read of one word leaves the other macro free to write.
module tlw_line_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_enable,
  input  logic [5:0]   write_entry,
  input  logic [4:0]   write_offset,
  input  logic [2:0]   write_size,
  input  logic [31:0]  write_bytes,
  input  logic         write_stamp,
  input  logic [31:0]  write_stamp_value,
  input  logic         write_skip_first,

  input  logic         read_enable,
  input  logic [5:0]   read_entry,
  input  logic [1:0]   read_word,
  input  logic         read_next,
  output logic [63:0]  read_data [2]
);

  logic [4:0] end_byte;
  assign end_byte = write_offset + 5'(write_size) - 5'd1;

  // Entry bytes repeated so that byte j of any word is byte j - offset
  logic [31:0] rotated;
  logic [63:0] lanes;
  assign rotated = (write_bytes << {write_offset[1:0], 3'b000})
                 | (write_bytes >> {~write_offset[1:0] + 2'd1, 3'b000});
  assign lanes = write_offset[1:0] == 2'd0 ? {2{write_bytes}} : {2{rotated}};

  logic [1:0] word_index [2];
  logic word_write [2];
  logic [63:0] word_data [2];
  logic [63:0] word_mask [2];

  // A crossing append skips the word that it completes. Its write-out reads
  // that word in the same cycle and takes these bytes from the append instead,
  // so a word is never read and written on one edge.
  for (genvar macro = 0; macro < 2; macro++) begin : g_word
    always_comb begin
      if (write_offset[3] == 1'(macro)) begin
        word_index[macro] = write_offset[4:3];
        word_write[macro] = write_enable;
      end else begin
        word_index[macro] = end_byte[4:3];
        word_write[macro] = write_enable && end_byte[3] == 1'(macro);
      end
      if (write_skip_first && word_index[macro] == write_offset[4:3]) begin
        word_write[macro] = 1'b0;
      end

      word_data[macro] = lanes;
      word_mask[macro] = '0;
      for (int j = 0; j < 8; j++) begin
        if (5'({word_index[macro], 3'(j)}) >= write_offset
            && 5'({word_index[macro], 3'(j)}) <= end_byte) begin
          word_mask[macro][8*j +: 8] = 8'hff;
        end
      end

      if (macro == 0 && write_stamp) begin
        word_data[macro][31:0] = write_stamp_value;
        word_mask[macro][31:0] = 32'hffff_ffff;
      end
    end
  end

  // Reads: the word asked for from its macro, and the word after it from the
  // other macro when read_next is set
  logic word_read [2];
  logic [1:0] read_index [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_read
    assign word_read[macro] = read_enable & (read_word[0] == 1'(macro) | read_next);
    assign read_index[macro] = read_word[0] == 1'(macro) ? read_word : read_word + 2'd1;
  end

  tlw_regfile_128x64 u_line_even (
    .wclk  (clk),
    .wen   (word_write[0]),
    .waddr ({write_entry, word_index[0][1]}),
    .wdata (word_data[0]),
    .wmask (word_mask[0]),
    .rclk  (clk),
    .ren   (word_read[0]),
    .raddr ({read_entry, read_index[0][1]}),
    .rdata (read_data[0])
  );

  tlw_regfile_128x64 u_line_odd (
    .wclk  (clk),
    .wen   (word_write[1]),
    .waddr ({write_entry, word_index[1][1]}),
    .wdata (word_data[1]),
    .wmask (word_mask[1]),
    .rclk  (clk),
    .ren   (word_read[1]),
    .raddr ({read_entry, read_index[1][1]}),
    .rdata (read_data[1])
  );

  // Assertions start at the first reset, because flops power up at random
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // No word is read and written on one edge
  for (genvar macro = 0; macro < 2; macro++) begin : g_no_collision
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      !(word_read[macro] && word_write[macro]
        && {write_entry, word_index[macro][1]} == {read_entry, read_index[macro][1]}))
      else $error("line store word of entry %0d read and written on one edge", read_entry);
  end

  // Word 3 has no word after it
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    read_enable && read_next |-> read_word != 2'd3)
    else $error("line store read past word 3 of entry %0d", read_entry);

endmodule
