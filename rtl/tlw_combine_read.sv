// S3: tail read, forwarding and the stamp delta.
// The tail comes from the entry's flops, from the table word of a miss, or
// from S5 when S5 holds the same entry. When S4 holds the same entry, its
// stamp becomes the last stamp here and S4 takes the rest of the tail from S5
// in the next cycle. The delta and its width class leave this stage
// registered, so only the fill update loops in S4.
module tlw_combine_read
  import tlw_core_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               kill,

  input  logic               s3_load,
  input  logic [5:0]         s3_entry,
  input  logic [ENTRIES-1:0] s3_select,
  input  logic               s3_from_table,
  input  logic [63:0]        s3_table_word,
  input  logic [10:0]        s3_bin,
  input  logic [31:0]        s3_stamp,
  input  logic               s3_single,
  input  logic [5:0]         s3_tag,

  output logic [ENTRIES-1:0] read_select,
  input  tail_t              read_tail,

  input  logic               s4_valid,
  input  logic [5:0]         s4_entry,
  input  logic [31:0]        s4_stamp,
  input  logic               s5_valid,
  input  logic [5:0]         s5_entry,
  input  tail_t              s5_tail,

  output logic               valid,
  output logic [5:0]         entry,
  output logic [10:0]        bin,
  output logic [31:0]        stamp,
  output logic               single,
  output logic [5:0]         tag,
  output tail_t              tail,
  output logic               tail_valid,
  output logic               forward,
  output logic               missed,
  output logic [2:0]         size,
  output logic               force_close,
  output logic [31:0]        entry_bytes,

  output logic               ev_parity
);

  logic valid_q;
  logic from_table_q;
  logic missed_q;
  logic [63:0] table_word_q;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= s3_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_load) begin
      entry <= s3_entry;
      read_select <= s3_select;
      from_table_q <= s3_from_table;
      missed_q <= s3_from_table;
      table_word_q <= s3_table_word;
      bin <= s3_bin;
      stamp <= s3_stamp;
      single <= s3_single;
      tag <= s3_tag;
    end
  end

  assign valid = valid_q;

  // Table word of a miss
  logic parity_ok;
  tail_t table_tail;
  assign parity_ok = ~^table_word_q[62:0];
  assign table_tail.line = table_word_q[60:37];
  assign table_tail.fill = table_word_q[36:32];
  assign table_tail.written = table_word_q[36:32];
  assign table_tail.last = table_word_q[31:0];

  assign ev_parity = valid_q & from_table_q & ~parity_ok;

  // Forwarding
  logic from_s5;
  assign forward = s4_valid && s4_entry == entry && !from_table_q;
  assign from_s5 = s5_valid && s5_entry == entry && !from_table_q;

  tail_t current;
  always_comb begin
    if (from_table_q) begin
      current = table_tail;
    end else if (from_s5) begin
      current = s5_tail;
    end else begin
      current = read_tail;
    end
  end

  assign tail_valid = from_table_q ? table_word_q[63] & parity_ok : 1'b1;

  // A copy for S4, so that the table select of this stage keeps its load
  assign missed = missed_q;

  always_comb begin
    tail = current;
    if (forward) begin
      tail.last = s4_stamp;
    end
  end

  // Delta and width class
  logic [31:0] delta;
  logic tile;
  assign delta = stamp - tail.last;
  assign tile = ~bin[10];
  assign force_close = delta == 32'd0 || delta[31:30] != 2'b00;

  always_comb begin
    if (tile && delta[29:7] == '0) begin
      size = 3'd1;
      entry_bytes = {24'h0, 1'b0, delta[6:0]};
    end else if (delta[29:14] == '0) begin
      size = 3'd2;
      entry_bytes = {16'h0, delta[7:0], 2'b10, delta[13:8]};
    end else begin
      size = 3'd4;
      entry_bytes = {delta[7:0], delta[15:8], delta[23:16], 2'b11, delta[29:24]};
    end
  end

endmodule
