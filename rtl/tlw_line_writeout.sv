// Half-line write-out: request queue, line store reads and record build.
// Requests from S5, from evictions and from the pass-end sequence enter an
// in-order queue, and a read pointer that runs ahead of the FIFO side copies
// each request's half from the line store into its slot, one a cycle. The
// oldest slot is merged with padding, link and opening stamp into a one-beat
// record, and two records are held so that a header can follow the last word
// of the record before in the same cycle. S5 waits while a queued request has
// still to read a half that S5 is about to write, or while the queue is full.
module tlw_line_writeout
  import tlw_pkg::*;
  import tlw_core_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         kill,

  input  logic         s5_valid,
  input  logic [5:0]   s5_entry,
  input  logic         s5_touch_lower,
  input  logic         s5_touch_upper,
  input  logic [1:0]   s5_request_count,
  input  writeout_t    s5_request [2],
  input  logic         s5_commit,
  output logic         s5_hold,

  input  logic         evict_valid,
  input  writeout_t    evict_request,
  output logic         evict_ready,

  output logic         read_enable,
  output logic [5:0]   read_entry,
  output logic         read_half,
  input  logic [127:0] read_data,

  input  logic [39:12] heap_base,
  input  logic [24:0]  heap_lines,
  input  logic [3:0]   axi_cache,
  input  logic [2:0]   axi_prot,

  input  logic         stream_enable,
  output logic         stream_valid,
  output logic         stream_started,
  output logic [1:0]   stream_count,
  output logic [63:0]  stream_data [2],
  output logic         stream_commit,

  output logic         ev_heap_overflow,
  output logic [1:0]   dropped_words,
  output logic         idle
);

  localparam int POINTER = $clog2(DEPTH);

  // Request queue
  writeout_t slot_q [DEPTH];
  logic [127:0] slot_data_q [DEPTH];
  logic [DEPTH-1:0] slot_valid_q;
  logic [DEPTH-1:0] slot_read_q;
  logic [POINTER-1:0] head_q;
  logic [POINTER-1:0] reader_q;
  logic [POINTER-1:0] tail_q;
  logic [POINTER:0] count_q;
  logic [POINTER:0] unread_q;
  logic [POINTER:0] free;
  assign free = (POINTER + 1)'(DEPTH) - count_q;

  logic [1:0] s5_pushes;
  logic [1:0] pushes;
  logic pop;
  logic read_step;
  assign s5_pushes = s5_commit ? s5_request_count : 2'd0;
  assign pushes = s5_pushes + {1'b0, evict_valid};

  // Room for an eviction beside whatever S5 may queue in the same cycle
  assign evict_ready = free > (POINTER + 1)'(s5_valid ? s5_request_count : 2'd0);

  // S5 must not write a half whose read is still to come
  logic hazard;
  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_valid_q[i] && !slot_read_q[i] && slot_q[i].entry == s5_entry
          && (slot_q[i].half ? s5_touch_upper : s5_touch_lower)) begin
        hazard = 1'b1;
      end
    end
  end

  assign s5_hold = s5_valid & (hazard | free < (POINTER + 1)'(s5_request_count));

  always_ff @(posedge clk) begin
    if (s5_pushes != 2'd0) begin
      slot_q[tail_q] <= s5_request[0];
    end
    if (s5_pushes == 2'd2) begin
      slot_q[tail_q + POINTER'(1)] <= s5_request[1];
    end
    if (evict_valid) begin
      slot_q[tail_q + POINTER'(s5_pushes)] <= evict_request;
    end
  end

  // A request that needs no store data counts as read and captured from the
  // start. Reads go one slot a cycle in queue order, and the data is taken in
  // the cycle after the read, since the macro output is valid only then.
  logic capture_q;
  logic [POINTER-1:0] capture_slot_q;
  logic [DEPTH-1:0] captured_q;

  assign read_step = unread_q != '0;
  assign read_enable = read_step & slot_q[reader_q].read;
  assign read_entry = slot_q[reader_q].entry;
  assign read_half = slot_q[reader_q].half;

  logic [DEPTH-1:0] enqueue;
  logic [DEPTH-1:0] enqueue_read;
  always_comb begin
    enqueue = '0;
    enqueue_read = '0;
    if (s5_pushes != 2'd0) begin
      enqueue[tail_q] = 1'b1;
      enqueue_read[tail_q] = s5_request[0].read;
    end
    if (s5_pushes == 2'd2) begin
      enqueue[tail_q + POINTER'(1)] = 1'b1;
      enqueue_read[tail_q + POINTER'(1)] = s5_request[1].read;
    end
    if (evict_valid) begin
      enqueue[tail_q + POINTER'(s5_pushes)] = 1'b1;
      enqueue_read[tail_q + POINTER'(s5_pushes)] = evict_request.read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      slot_valid_q <= '0;
      slot_read_q <= '0;
      captured_q <= '0;
      capture_q <= 1'b0;
      head_q <= '0;
      reader_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      unread_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (enqueue[i]) begin
          slot_valid_q[i] <= 1'b1;
          slot_read_q[i] <= ~enqueue_read[i];
          captured_q[i] <= ~enqueue_read[i];
        end else begin
          if (pop && head_q == POINTER'(i)) begin
            slot_valid_q[i] <= 1'b0;
          end
          if (read_step && reader_q == POINTER'(i)) begin
            slot_read_q[i] <= 1'b1;
          end
          if (capture_q && capture_slot_q == POINTER'(i)) begin
            captured_q[i] <= 1'b1;
          end
        end
      end
      capture_q <= read_enable;
      head_q <= head_q + POINTER'(pop);
      reader_q <= reader_q + POINTER'(read_step);
      tail_q <= tail_q + POINTER'(pushes);
      count_q <= count_q + (POINTER + 1)'(pushes) - (POINTER + 1)'(pop);
      unread_q <= unread_q + (POINTER + 1)'(pushes) - (POINTER + 1)'(read_step);
    end
  end

  always_ff @(posedge clk) begin
    capture_slot_q <= reader_q;
    for (int i = 0; i < DEPTH; i++) begin
      if (capture_q && capture_slot_q == POINTER'(i)) begin
        slot_data_q[i] <= read_data;
      end
    end
  end

  // The oldest slot moves to the build register once its data is in, and
  // from there into the record buffer as a finished record
  logic build_valid_q;
  logic pending_half;
  logic [3:0] pending_first;
  logic [3:0] pending_last;
  logic [23:0] pending_line;
  logic pending_close;
  logic [4:0] pending_fill;
  logic pending_stamp;
  logic [31:0] pending_extra;
  logic [127:0] pending_data;
  logic room;
  logic build_move;

  assign build_move = build_valid_q & room;
  assign pop = count_q != '0 && captured_q[head_q] && (!build_valid_q || build_move);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      build_valid_q <= 1'b0;
    end else if (pop) begin
      build_valid_q <= 1'b1;
    end else if (build_move) begin
      build_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pending_half <= slot_q[head_q].half;
      pending_first <= slot_q[head_q].first;
      pending_last <= slot_q[head_q].last;
      pending_line <= slot_q[head_q].line;
      pending_close <= slot_q[head_q].close;
      pending_fill <= slot_q[head_q].fill;
      pending_stamp <= slot_q[head_q].stamp;
      pending_extra <= slot_q[head_q].extra;
      pending_data <= slot_data_q[head_q];
    end
  end

  // Record build
  logic [7:0] data_byte [16];
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [4:0] position;
      position = {pending_half, 4'(k)};
      if (pending_close && position >= 5'(LINE_LINK_BYTE)) begin
        data_byte[k] = pending_extra[8 * (k % 4) +: 8];
      end else if (pending_close && position >= pending_fill) begin
        data_byte[k] = 8'h00;
      end else if (pending_stamp && position < 5'd4) begin
        data_byte[k] = pending_extra[8 * (k % 4) +: 8];
      end else begin
        data_byte[k] = pending_data[8 * k +: 8];
      end
    end
  end

  logic [63:0] low_word;
  logic [63:0] high_word;
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      low_word[8 * k +: 8] = data_byte[k];
      high_word[8 * k +: 8] = data_byte[8 + k];
    end
  end

  logic [35:0] address;
  logic [63:0] header;
  assign address = {heap_base, 8'h00} + {11'h000, pending_line, pending_half};
  assign header = {6'h00, axi_prot, axi_cache, 1'b0,
                   1'b0, pending_last, 1'b0, pending_first,
                   4'h0, address};

  logic overflow;
  assign overflow = {1'b0, pending_line} >= heap_lines;

  assign ev_heap_overflow = build_move & overflow;
  assign dropped_words = ev_heap_overflow ? writeout_words(pending_first[3], pending_last[3]) : 2'd0;

  // Record buffer and word stream
  logic [1:0] buffer_valid_q;
  logic [1:0] buffer_words_q [2];
  logic [63:0] buffer_word_q [2][3];
  logic [1:0] index_q;
  logic [1:0] remaining;
  logic done;
  logic follow;

  assign remaining = buffer_words_q[0] - index_q;
  assign stream_valid = buffer_valid_q[0];
  assign stream_started = index_q != 2'd0;
  assign done = stream_enable & buffer_valid_q[0] & remaining <= 2'd2;
  assign follow = stream_enable & buffer_valid_q[0] & remaining == 2'd1 & buffer_valid_q[1];

  logic [63:0] second;
  always_comb begin
    stream_count = 2'd0;
    stream_data[1] = buffer_word_q[1][0];
    case (index_q)
      2'd0: begin
        stream_data[0] = buffer_word_q[0][0];
        second = buffer_word_q[0][1];
      end
      2'd1: begin
        stream_data[0] = buffer_word_q[0][1];
        second = buffer_word_q[0][2];
      end
      default: begin
        stream_data[0] = buffer_word_q[0][2];
        second = buffer_word_q[0][2];
      end
    endcase
    stream_commit = 1'b0;
    if (stream_enable && buffer_valid_q[0]) begin
      if (remaining == 2'd1) begin
        stream_count = follow ? 2'd2 : 2'd1;
        stream_commit = ~follow;
      end else begin
        stream_count = 2'd2;
        stream_data[1] = second;
        stream_commit = remaining == 2'd2;
      end
    end
  end

  logic [1:0] held;
  assign held = {1'b0, buffer_valid_q[0]} + {1'b0, buffer_valid_q[1]} - {1'b0, done};
  assign room = held < 2'd2;

  logic [63:0] built_word [3];
  assign built_word[0] = header;
  assign built_word[1] = pending_first[3] ? high_word : low_word;
  assign built_word[2] = high_word;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      buffer_valid_q <= '0;
      index_q <= '0;
    end else begin
      if (done) begin
        buffer_valid_q <= {1'b0, buffer_valid_q[1]};
        index_q <= follow ? 2'd1 : 2'd0;
      end else if (stream_enable && buffer_valid_q[0]) begin
        index_q <= index_q + 2'd2;
      end
      if (build_move && !overflow) begin
        buffer_valid_q[held[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      buffer_words_q[0] <= buffer_words_q[1];
      buffer_word_q[0] <= buffer_word_q[1];
    end
    if (build_move && !overflow) begin
      buffer_words_q[held[0]] <= writeout_words(pending_first[3], pending_last[3]);
      buffer_word_q[held[0]] <= built_word;
    end
  end

  assign idle = count_q == '0 && !build_valid_q && buffer_valid_q == '0;

endmodule
