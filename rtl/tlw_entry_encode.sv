// S4 and the S5 register: the append decision and the new tail.
// S4 decides between opening the bin's first line, appending the entry at the
// fill offset and closing the line for a newly allocated one. When the word
// ahead is for the same entry, the fill, line and written-out offset come from
// the S5 register, which is the only one-cycle loop of the pipeline. The
// line write that the decision calls for, and the bytes to append, are
// registered into S5 with the new tail, and S5 never waits. A cell that missed
// leaves the word its append completes unwritten, so that it goes out with the
// bin's eviction.
module tlw_entry_encode
  import tlw_pkg::*;
  import tlw_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        kill,

  input  logic        s3_valid,
  input  logic [5:0]  s3_entry,
  input  logic [10:0] s3_bin,
  input  logic [31:0] s3_stamp,
  input  logic        s3_single,
  input  logic [5:0]  s3_tag,
  input  tail_t       s3_tail,
  input  logic        s3_tail_valid,
  input  logic        s3_forward,
  input  logic        s3_missed,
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
  output logic        s5_crossing,
  output logic        s5_request_valid,
  output writeout_t   s5_request,
  output logic        s5_single,
  output logic [5:0]  s5_tag
);

  // S4 register
  logic valid_q;
  logic [10:0] bin_q;
  logic single_q;
  logic [5:0] tag_q;
  tail_t tail_q;
  logic tail_valid_q;
  logic forward_q;
  logic missed_q;
  logic [2:0] size_q;
  logic force_close_q;
  logic [31:0] bytes_q;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_entry <= s3_entry;
      bin_q <= s3_bin;
      s4_stamp <= s3_stamp;
      single_q <= s3_single;
      tag_q <= s3_tag;
      tail_q <= s3_tail;
      tail_valid_q <= s3_tail_valid;
      forward_q <= s3_forward;
      missed_q <= s3_missed;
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

  // Append decision. A line is behind when its unwritten bytes start in the
  // word before the fill's word, which only a deferred crossing leaves.
  logic [5:0] sum;
  logic fits;
  logic close;
  logic append;
  logic crossing;
  logic crossing_write;
  logic behind;
  logic catch_up;
  assign sum = {1'b0, fill} + {3'b000, size_q};
  assign fits = sum <= 6'd28;
  assign close = present & (force_close_q | ~fits);
  assign append = present & ~close;
  assign crossing = append & (fill[4:3] != sum[4:3]);
  assign crossing_write = crossing & ~missed_q;
  assign behind = written < {fill[4:3], 3'b000};
  assign catch_up = append & behind;

  assign alloc_take = valid_q & close;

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
      if (crossing_write) begin
        next_tail.written = {sum[4:3], 3'b000};
      end else if (catch_up) begin
        next_tail.written = {fill[4:3], 3'b000};
      end else begin
        next_tail.written = written;
      end
    end
  end

  // Line write: the rest of the word that a hit completes, the part of a
  // behind line before the fill's word, or the rest of a closed line. A
  // close pads the line and adds the link, in a second record when it starts
  // below byte 16. The bytes below the fill lie in the written-out offset's
  // window, the eight bytes from 4 * written[4:2].
  writeout_t request;
  logic request_valid;
  logic [4:0] store_end;
  assign request_valid = crossing_write | catch_up | close;
  assign store_end = catch_up ? {fill[4:3], 3'b000} : fill;

  always_comb begin
    request.first = written;
    if (close) begin
      request.last = 5'd31;
    end else if (catch_up) begin
      request.last = store_end - 5'd1;
    end else begin
      request.last = {fill[4:3], 3'b111};
    end
    request.line = line;
    request.close = close;
    request.fill = fill;
    request.stamp = fill == 5'd4;
    request.opening = tail_q.last;
    request.link = alloc_line;
    request.read = store_reads(written, store_end);
  end

  // S5 register
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      s5_entry <= s4_entry;
      s5_tail <= next_tail;
      s5_write <= append;
      s5_offset <= fill;
      s5_size <= size_q;
      s5_bytes <= bytes_q;
      s5_stamp_write <= append && fill == 5'd4;
      s5_prev_last <= tail_q.last;
      s5_crossing <= crossing_write;
      s5_request_valid <= request_valid;
      s5_request <= request;
      s5_single <= single_q;
      s5_tag <= tag_q;
    end
  end

  // Assertions start at the first reset, because flops power up at random
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // The unwritten bytes of a tail lie in one word, or within four bytes
  // across one word boundary
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    s5_valid |-> unwritten_fits(s5_tail.written, s5_tail.fill))
    else $error("unwritten bytes %0d to %0d of entry %0d span too far", s5_tail.written,
                s5_tail.fill, s5_entry);

  // An append to a behind line never reaches the next word boundary
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    valid_q && catch_up |-> !crossing && !missed_q)
    else $error("append to a behind line of entry %0d crosses a word", s4_entry);

endmodule
