// Line write-out: request queue, line store reads and record build.
// Each request reads the words that hold its unwritten bytes, one or two
// neighbours in the two macros, in the cycle it enters the queue. The eight
// bytes from 4 * first[4:2], merged with padding, link, opening stamp or the
// bytes of a crossing append, land in its slot in the next cycle, each byte in
// the lane of its place in a word. S5 requests enter in their S5 cycle. An
// eviction enters two cycles after its miss, when S5 is empty behind the
// miss, so each macro is read once a cycle and no word is overwritten before
// it is read. The oldest slot then becomes one or two one-beat records, or
// one two-beat record of words 1 and 2 for an eviction across byte 16. These
// wait for FIFO space, and two records are held so that a header can follow
// the last word of the record before in the same cycle.
module tlw_line_writeout
  import tlw_pkg::*;
  import tlw_core_pkg::*;
#(
  parameter int DEPTH = WRITEOUT_DEPTH
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         kill,
  input  logic         scan_en,

  input  logic         s5_request_valid,
  input  logic [5:0]   s5_entry,
  input  writeout_t    s5_request,
  input  logic         s5_crossing,
  input  logic [31:0]  s5_bytes,

  input  logic         evict_valid,
  input  logic [5:0]   evict_entry,
  input  writeout_t    evict_request,
  output logic [$clog2(DEPTH):0] occupied,

  output logic         read_enable,
  output logic [5:0]   read_entry,
  output logic [1:0]   read_word,
  output logic         read_next,
  input  logic [63:0]  read_data [2],

  input  logic [39:12] heap_base,
  input  logic [24:0]  heap_lines,
  input  logic [3:0]   axi_cache,
  input  logic [2:0]   axi_prot,

  input  logic         stream_enable,
  input  logic         stream_follow,
  output logic         stream_valid,
  output logic         stream_started,
  output logic [1:0]   stream_count,
  output logic [63:0]  stream_data [2],
  output logic         stream_commit,

  output logic         ev_heap_overflow,
  output logic         idle
);

  localparam int POINTER = $clog2(DEPTH);

  // Evictions wait two cycles for the bubble that their miss leaves in S5
  logic delay_valid_q [2];
  logic [5:0] delay_entry_q [2];
  writeout_t delay_request_q [2];

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      delay_valid_q[0] <= 1'b0;
      delay_valid_q[1] <= 1'b0;
    end else begin
      delay_valid_q[0] <= evict_valid;
      delay_valid_q[1] <= delay_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    delay_entry_q[0] <= evict_entry;
    delay_request_q[0] <= evict_request;
    delay_entry_q[1] <= delay_entry_q[0];
    delay_request_q[1] <= delay_request_q[0];
  end

  // Request of this cycle
  logic enter;
  logic [5:0] enter_entry;
  writeout_t enter_request;
  logic enter_crossing;

  assign enter = s5_request_valid | delay_valid_q[1];
  assign enter_entry = s5_request_valid ? s5_entry : delay_entry_q[1];
  assign enter_request = s5_request_valid ? s5_request : delay_request_q[1];
  assign enter_crossing = s5_request_valid & s5_crossing;

  assign read_enable = enter & enter_request.read[0];
  assign read_entry = enter_entry;
  assign read_word = enter_request.first[4:3];
  assign read_next = enter_request.read[1];

  // Request queue
  logic [4:0] slot_first_q [DEPTH];
  logic [4:0] slot_last_q [DEPTH];
  logic [23:0] slot_line_q [DEPTH];
  logic [23:0] slot_link_q [DEPTH];
  logic [63:0] slot_data_q [DEPTH];
  logic [DEPTH-1:0] captured_q;
  logic [POINTER-1:0] head_q;
  logic [POINTER-1:0] tail_q;
  logic [POINTER:0] count_q;
  logic take;
  logic pop;

  // Each slot's request fields have a clock gate of their own, so a slot
  // clocks only in the cycle that it is entered
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot_request
    logic gated_clk;

    tlw_clock_gate u_gate (
      .clk         (clk),
      .enable      (enter && tail_q == POINTER'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [4:0] first_q;
    logic [4:0] last_q;
    logic [23:0] line_q;
    logic [23:0] link_q;

    always_ff @(posedge gated_clk) begin
      first_q <= enter_request.first;
      last_q <= enter_request.last;
      line_q <= enter_request.line;
      link_q <= enter_request.link;
    end

    assign slot_first_q[slot] = first_q;
    assign slot_last_q[slot] = last_q;
    assign slot_line_q[slot] = line_q;
    assign slot_link_q[slot] = link_q;
  end

  // Capture, one cycle after the read since the macro output is valid only then
  logic capture_q;
  logic [POINTER-1:0] capture_slot_q;
  logic [1:0] capture_read_q;
  logic [4:0] capture_first_q;
  logic capture_close_q;
  logic [4:0] capture_fill_q;
  logic capture_stamp_q;
  logic [31:0] capture_opening_q;
  logic [23:0] capture_link_q;
  logic capture_crossing_q;
  logic [31:0] capture_bytes_q;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      capture_slot_q <= tail_q;
      for (int macro = 0; macro < 2; macro++) begin
        capture_read_q[macro] <= read_enable && (read_word[0] == 1'(macro) || read_next);
      end
      capture_first_q <= enter_request.first;
      capture_close_q <= enter_request.close;
      capture_fill_q <= enter_request.fill;
      capture_stamp_q <= enter_request.stamp;
      capture_opening_q <= enter_request.opening;
      capture_link_q <= enter_request.link;
      capture_crossing_q <= enter_crossing;
      capture_bytes_q <= s5_bytes;
    end
  end

  // Lane k holds the byte at k of the first's word, or with first[2] set
  // and k below 4, of the word after it. A crossing entry starts at the fill,
  // and its byte k - fill (mod 4) lands at k.
  logic [63:0] capture_link_word;
  assign capture_link_word = {8'h00, capture_link_q, 32'h0};

  logic [63:0] merged;
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] word;
      logic [5:0] position;
      logic macro;
      logic [1:0] lane;
      word = {1'b0, capture_first_q[4:3]} + ((capture_first_q[2] && k < 4) ? 3'd1 : 3'd0);
      position = {word, 3'(k)};
      macro = word[0];
      lane = 2'(k) - capture_fill_q[1:0];
      if (capture_close_q && position >= 6'(LINE_LINK_BYTE)) begin
        merged[8 * k +: 8] = word == 3'd3 ? capture_link_word[8 * k +: 8] : 8'h00;
      end else if (capture_close_q && position >= {1'b0, capture_fill_q}) begin
        merged[8 * k +: 8] = 8'h00;
      end else if (capture_stamp_q && position < 6'd4) begin
        merged[8 * k +: 8] = capture_opening_q[8 * (k % 4) +: 8];
      end else if (capture_crossing_q && position >= {1'b0, capture_fill_q}) begin
        merged[8 * k +: 8] = capture_bytes_q[8 * lane +: 8];
      end else if (capture_read_q[macro]) begin
        merged[8 * k +: 8] = read_data[macro][8 * k +: 8];
      end else begin
        merged[8 * k +: 8] = 8'h00;
      end
    end
  end

  // Each slot's data has a clock gate of its own as well
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot_data
    logic gated_clk;

    tlw_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_q && capture_slot_q == POINTER'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [63:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= merged;
    end

    assign slot_data_q[slot] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      captured_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (capture_q && capture_slot_q == POINTER'(i)) begin
          captured_q[i] <= 1'b1;
        end else if (pop && head_q == POINTER'(i)) begin
          captured_q[i] <= 1'b0;
        end
      end
      if (pop) begin
        head_q <= head_q == POINTER'(DEPTH - 1) ? '0 : head_q + POINTER'(1);
      end
      if (enter) begin
        tail_q <= tail_q == POINTER'(DEPTH - 1) ? '0 : tail_q + POINTER'(1);
      end
      count_q <= count_q + (POINTER + 1)'(enter) - (POINTER + 1)'(pop);
    end
  end

  assign occupied = count_q + (POINTER + 1)'(delay_valid_q[0]) + (POINTER + 1)'(delay_valid_q[1]);

  // The oldest slot moves to the build register once its data is in, and
  // leaves the queue. A close from below byte 16 stays there for two records,
  // first the lower half, then the upper one. Other bytes that reach both
  // halves are at most four, in words 1 and 2, and leave as one straddling
  // two-beat record.
  logic build_valid_q;
  logic second_q;
  logic [4:0] pending_first;
  logic [4:0] pending_last;
  logic [23:0] pending_line;
  logic [63:0] pending_window;
  logic [23:0] pending_link;
  logic straddle;
  logic pair;
  logic more;
  logic room;
  logic build_move;

  assign straddle = !pending_first[4] && pending_last[4] && pending_last != 5'd31;
  assign pair = !pending_first[4] && pending_last == 5'd31;
  assign more = pair & ~second_q;
  assign build_move = build_valid_q & room;
  assign take = count_q != '0 && captured_q[head_q] && (!build_valid_q || (build_move && !more));
  assign pop = take;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      build_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      if (take) begin
        build_valid_q <= 1'b1;
      end else if (build_move && !more) begin
        build_valid_q <= 1'b0;
      end
      if (take) begin
        second_q <= 1'b0;
      end else if (build_move && more) begin
        second_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_first <= slot_first_q[head_q];
      pending_last <= slot_last_q[head_q];
      pending_line <= slot_line_q[head_q];
      pending_link <= slot_link_q[head_q];
      pending_window <= slot_data_q[head_q];
    end
  end

  // Bytes of this record
  logic [4:0] record_first;
  logic [4:0] record_last;
  logic record_half;
  assign record_first = second_q ? 5'd16 : pending_first;
  assign record_last = more ? 5'd15 : pending_last;
  assign record_half = record_first[4];

  // Data words of the record, from the window where it holds them, and
  // padding or the link past it
  logic [63:0] link_word;
  assign link_word = {8'h00, pending_link, 32'h0};

  logic [63:0] data_word [2];
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [2:0] word;
      word = {1'b0, record_first[4:3]} + 3'(i);
      for (int k = 0; k < 8; k++) begin
        if (word == {1'b0, pending_first[4:3]}
            || (word == {1'b0, pending_first[4:3]} + 3'd1 && pending_first[2] && k < 4)) begin
          data_word[i][8 * k +: 8] = pending_window[8 * k +: 8];
        end else if (word == 3'd3) begin
          data_word[i][8 * k +: 8] = link_word[8 * k +: 8];
        end else begin
          data_word[i][8 * k +: 8] = 8'h00;
        end
      end
    end
  end

  // Record build
  logic [35:0] address;
  logic [63:0] header;
  assign address = {heap_base, 8'h00} + {11'h000, pending_line, record_half};
  assign header = {5'h00, straddle, axi_prot, axi_cache, 1'b0,
                   straddle, record_last[3:0], 1'b0, record_first[3:0],
                   3'h0, straddle, address};

  logic overflow;
  assign overflow = {1'b0, pending_line} >= heap_lines;

  assign ev_heap_overflow = build_move & overflow;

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

  // Only a 3-word record follows, so that the next cycle commits both. The
  // FIFO commits every word pushed so far, and 2-word records that each
  // followed the last would never be committed.
  assign follow = stream_enable & stream_follow & buffer_valid_q[0] & remaining == 2'd1
                & buffer_valid_q[1] & buffer_words_q[1] == 2'd3;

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
  assign built_word[1] = data_word[0];
  assign built_word[2] = data_word[1];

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
      buffer_words_q[held[0]] <= straddle ? 2'd3
                                          : writeout_words(record_first[3], record_last[3]);
      buffer_word_q[held[0]] <= built_word;
    end
  end

  assign idle = occupied == '0 && !build_valid_q && buffer_valid_q == '0;

  // Assertions start at the first reset, because flops power up at random
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // One request a cycle: an eviction enters only in the bubble behind its miss
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(s5_request_valid && delay_valid_q[1]))
    else $error("eviction of entry %0d meets an S5 request", delay_entry_q[1]);

  // No request finds the queue full
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    enter |-> count_q < (POINTER + 1)'(DEPTH) || pop)
    else $error("write-out queue full");

  // Only bytes in words 1 and 2 leave as a straddling record
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    build_valid_q && straddle |-> pending_first[4:3] == 2'd1 && pending_last[4:3] == 2'd2)
    else $error("straddling record of line %0d from byte %0d to %0d", pending_line, pending_first,
                pending_last);

  // The line bytes of a request lie in its window, and it reads the word
  // after the first's word only when its bytes below the fill reach into it
  logic [5:0] enter_end;
  logic [5:0] enter_base;
  logic [5:0] enter_stored;
  assign enter_end = enter_request.close ? {1'b0, enter_request.fill}
                                         : {1'b0, enter_request.last} + 6'd1;
  assign enter_base = {1'b0, enter_request.first[4:2], 2'b00};
  assign enter_stored = {1'b0, enter_request.fill} - 6'd1;

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    enter && {1'b0, enter_request.first} < enter_end |-> enter_end - enter_base <= 6'd8)
    else $error("line write of entry %0d from byte %0d to %0d leaves its window", enter_entry,
                enter_request.first, enter_end);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    enter && enter_request.read[1] |-> enter_stored[4:3] == enter_request.first[4:3] + 2'd1)
    else $error("line write of entry %0d reads a second word with fill %0d", enter_entry,
                enter_request.fill);

endmodule
