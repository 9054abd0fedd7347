// S4 and the S5 register: the append decision and the new tail.
// S4 decides between opening the bin's first line, appending the entry at the
// fill offset and closing the line for a newly allocated one. When the word
// ahead is for the same entry, the fill, line and written-out offset come from
// the S5 register, which is the only one-cycle loop of the pipeline. The
// half-line writes that the decision calls for, and the bytes to write, are
// registered into S5 with the new tail.
module tlw_entry_encode
  import tlw_pkg::*;
  import tlw_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        kill,
  input  logic        freeze,

  input  logic        s3_valid,
  input  logic [5:0]  s3_entry,
  input  logic [10:0] s3_bin,
  input  logic [31:0] s3_stamp,
  input  logic [3:0]  s3_used,
  input  logic        s3_single,
  input  logic [5:0]  s3_tag,
  input  tail_t       s3_tail,
  input  logic        s3_tail_valid,
  input  logic        s3_forward,
  input  logic [2:0]  s3_size,
  input  logic        s3_force_close,
  input  logic [31:0] s3_entry_bytes,

  input  logic [23:0] alloc_line,
  output logic        alloc_take,

  output logic        s4_valid,
  output logic [5:0]  s4_entry,
  output logic [31:0] s4_stamp,

  output logic        s5_valid,
  output logic [5:0]  s5_entry,
  output tail_t       s5_tail,
  output logic        s5_write,
  output logic [4:0]  s5_offset,
  output logic [2:0]  s5_size,
  output logic [31:0] s5_bytes,
  output logic        s5_stamp_write,
  output logic [31:0] s5_prev_last,
  output logic        s5_touch_lower,
  output logic        s5_touch_upper,
  output logic [1:0]  s5_request_count,
  output writeout_t   s5_request [2],
  output logic [3:0]  s5_request_words,
  output logic [3:0]  s5_used,
  output logic        s5_single,
  output logic [5:0]  s5_tag
);

  // S4 register
  logic valid_q;
  logic [10:0] bin_q;
  logic [3:0] used_q;
  logic single_q;
  logic [5:0] tag_q;
  tail_t tail_q;
  logic tail_valid_q;
  logic forward_q;
  logic [2:0] size_q;
  logic force_close_q;
  logic [31:0] bytes_q;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      valid_q <= 1'b0;
    end else if (!freeze) begin
      valid_q <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s3_valid) begin
      s4_entry <= s3_entry;
      bin_q <= s3_bin;
      s4_stamp <= s3_stamp;
      used_q <= s3_used;
      single_q <= s3_single;
      tag_q <= s3_tag;
      tail_q <= s3_tail;
      tail_valid_q <= s3_tail_valid;
      forward_q <= s3_forward;
      size_q <= s3_size;
      force_close_q <= s3_force_close;
      bytes_q <= s3_entry_bytes;
    end
  end

  assign s4_valid = valid_q;

  // Current tail, from S5 when the word ahead is for the same entry
  logic [23:0] line;
  logic [4:0] fill;
  logic [4:0] written;
  logic present;
  assign line = forward_q ? s5_tail.line : tail_q.line;
  assign fill = forward_q ? s5_tail.fill : tail_q.fill;
  assign written = forward_q ? s5_tail.written : tail_q.written;
  assign present = forward_q | tail_valid_q;

  // Append decision
  logic [5:0] sum;
  logic fits;
  logic close;
  logic append;
  logic crossing;
  assign sum = {1'b0, fill} + {3'b000, size_q};
  assign fits = sum <= 6'd28;
  assign close = present & (force_close_q | ~fits);
  assign append = present & ~close;
  assign crossing = append & ~fill[4] & sum[4];

  assign alloc_take = valid_q & ~freeze & close;

  tail_t next_tail;
  always_comb begin
    next_tail.last = s4_stamp;
    if (!present) begin
      next_tail.line = {13'h0, bin_q};
      next_tail.fill = 5'd4;
      next_tail.written = 5'd0;
    end else if (close) begin
      next_tail.line = alloc_line;
      next_tail.fill = 5'd4;
      next_tail.written = 5'd0;
    end else begin
      next_tail.line = line;
      next_tail.fill = sum[4:0];
      next_tail.written = crossing ? 5'd16 : written;
    end
  end

  // Half-line writes: the lower half at a crossing of byte 16, and both
  // halves of a closed line that still hold unwritten bytes
  writeout_t lower;
  writeout_t upper;
  logic lower_needed;
  assign lower_needed = crossing | (close & ~written[4]);

  always_comb begin
    lower.entry = s4_entry;
    lower.half = 1'b0;
    lower.first = written[3:0];
    lower.last = 4'd15;
    lower.line = line;
    lower.close = close;
    lower.fill = fill;
    lower.stamp = close && fill == 5'd4;
    lower.extra = tail_q.last;
    lower.read = crossing || (fill > 5'd4 && written < fill);

    upper.entry = s4_entry;
    upper.half = 1'b1;
    upper.first = written[4] ? written[3:0] : 4'd0;
    upper.last = 4'd15;
    upper.line = line;
    upper.close = 1'b1;
    upper.fill = fill;
    upper.stamp = 1'b0;
    upper.extra = {8'h0, alloc_line};
    upper.read = fill > 5'd16 && written < fill;
  end

  writeout_t request [2];
  logic [1:0] request_count;
  logic [3:0] request_words;

  always_comb begin
    request[0] = lower_needed ? lower : upper;
    request[1] = upper;
    request_count = {1'b0, lower_needed} + {1'b0, close};
    request_words = 4'd0;
    if (lower_needed) begin
      request_words = request_words + {2'b00, writeout_words(lower.first[3], lower.last[3])};
    end
    if (close) begin
      request_words = request_words + {2'b00, writeout_words(upper.first[3], upper.last[3])};
    end
  end

  // S5 register
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      s5_valid <= 1'b0;
    end else if (!freeze) begin
      s5_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && valid_q) begin
      s5_entry <= s4_entry;
      s5_tail <= next_tail;
      s5_write <= append;
      s5_offset <= fill;
      s5_size <= size_q;
      s5_bytes <= bytes_q;
      s5_stamp_write <= append && fill == 5'd4;
      s5_prev_last <= tail_q.last;
      s5_touch_lower <= append & ~fill[4];
      s5_touch_upper <= append & (sum > 6'd16);
      s5_request_count <= request_count;
      s5_request <= request;
      s5_request_words <= request_words;
      s5_used <= used_q;
      s5_single <= single_q;
      s5_tag <= tag_q;
    end
  end

endmodule
