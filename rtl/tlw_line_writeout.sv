// Half-line write-out: request queue, line store read and record build.
// Requests from S5, from evictions and from the pass-end sequence wait in an
// in-order queue. The head is read from the line store, merged with padding,
// link and opening stamp, and held as a one-beat record until the FIFO takes
// it. S5 waits while a queued request still has to read a half that S5 is
// about to write, and while the queue lacks room for its requests.
module tlw_line_writeout
  import tlw_pkg::*;
  import tlw_core_pkg::*;
#(
  parameter int DEPTH = 8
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

  output logic         record_valid,
  output logic [1:0]   record_words,
  output logic [63:0]  record_word [3],
  input  logic         record_pop,

  output logic         ev_heap_overflow,
  output logic [1:0]   dropped_words,
  output logic         idle
);

  localparam int POINTER = $clog2(DEPTH);

  // Request queue
  writeout_t slot_q [DEPTH];
  logic [DEPTH-1:0] slot_valid_q;
  logic [POINTER-1:0] head_q;
  logic [POINTER-1:0] tail_q;
  logic [POINTER:0] count_q;
  logic [POINTER:0] free;
  assign free = (POINTER + 1)'(DEPTH) - count_q;

  logic [1:0] s5_pushes;
  logic [1:0] pushes;
  logic pop;
  assign s5_pushes = s5_commit ? s5_request_count : 2'd0;
  assign pushes = s5_pushes + {1'b0, evict_valid};

  // Room for S5's requests and an eviction in the same cycle
  assign evict_ready = free >= (POINTER + 1)'(3);

  // S5 must not write a half whose read is still to come
  logic hazard;
  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_valid_q[i] && slot_q[i].read && slot_q[i].entry == s5_entry
          && (slot_q[i].half ? s5_touch_upper : s5_touch_lower)) begin
        hazard = 1'b1;
      end
    end
  end

  writeout_t pending_q;
  logic pending_valid_q;
  logic pending_hazard;
  assign pending_hazard = pending_valid_q && pending_q.read && pending_q.entry == s5_entry
                       && (pending_q.half ? s5_touch_upper : s5_touch_lower);

  assign s5_hold = s5_valid & (hazard | pending_hazard | free < (POINTER + 1)'(s5_request_count));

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

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      slot_valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        slot_valid_q[head_q] <= 1'b0;
      end
      if (s5_pushes != 2'd0) begin
        slot_valid_q[tail_q] <= 1'b1;
      end
      if (s5_pushes == 2'd2) begin
        slot_valid_q[tail_q + POINTER'(1)] <= 1'b1;
      end
      if (evict_valid) begin
        slot_valid_q[tail_q + POINTER'(s5_pushes)] <= 1'b1;
      end
      head_q <= head_q + POINTER'(pop);
      tail_q <= tail_q + POINTER'(pushes);
      count_q <= count_q + (POINTER + 1)'(pushes) - (POINTER + 1)'(pop);
    end
  end

  // Read stage. While a request waits here it reads its half every cycle,
  // since the macro output is valid only in the cycle after a read.
  logic output_free;
  logic pending_move;
  assign output_free = ~record_valid | record_pop;
  assign pending_move = pending_valid_q & output_free;
  assign pop = count_q != '0 && (!pending_valid_q || pending_move);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      pending_valid_q <= 1'b0;
    end else if (pop) begin
      pending_valid_q <= 1'b1;
    end else if (pending_move) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pending_q <= slot_q[head_q];
    end
  end

  assign read_enable = pop | pending_valid_q;
  assign read_entry = pop ? slot_q[head_q].entry : pending_q.entry;
  assign read_half = pop ? slot_q[head_q].half : pending_q.half;

  // Record build
  logic [7:0] data_byte [16];
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [4:0] position;
      position = {pending_q.half, 4'(k)};
      if (pending_q.close && position >= 5'(LINE_LINK_BYTE)) begin
        data_byte[k] = pending_q.extra[8 * (k % 4) +: 8];
      end else if (pending_q.close && position >= pending_q.fill) begin
        data_byte[k] = 8'h00;
      end else if (pending_q.stamp && position < 5'd4) begin
        data_byte[k] = pending_q.extra[8 * k +: 8];
      end else begin
        data_byte[k] = read_data[8 * k +: 8];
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
  assign address = {heap_base, 8'h00} + {11'h000, pending_q.line, pending_q.half};
  assign header = {6'h00, axi_prot, axi_cache, 1'b0,
                   1'b0, pending_q.last, 1'b0, pending_q.first,
                   4'h0, address};

  logic overflow;
  assign overflow = {1'b0, pending_q.line} >= heap_lines;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      record_valid <= 1'b0;
    end else if (pending_move && !overflow) begin
      record_valid <= 1'b1;
    end else if (record_pop) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_move) begin
      record_words <= writeout_words(pending_q.first[3], pending_q.last[3]);
      record_word[0] <= header;
      record_word[1] <= pending_q.first[3] ? high_word : low_word;
      record_word[2] <= high_word;
    end
  end

  assign ev_heap_overflow = pending_move & overflow;
  assign dropped_words = ev_heap_overflow ? writeout_words(pending_q.first[3], pending_q.last[3]) : 2'd0;

  assign idle = count_q == '0 && !pending_valid_q && !record_valid;

endmodule
