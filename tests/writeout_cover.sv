// Cover counts of the line write-out's rarer cases, bound into the core
module tlw_writeout_cover
  import tlw_core_pkg::*;
(
  input logic       clk,
  input logic       rst,

  input logic       s4_valid,
  input logic       s4_missed,
  input logic       s4_crossing,
  input logic       s4_catch_up,
  input logic       s4_close,
  input logic       s4_behind,
  input logic [4:0] s4_fill,
  input logic [4:0] s4_written,

  input logic       evict_valid,
  input logic       flush_evict,
  input tail_t      victim,
  input logic       miss_done,

  input logic       store_read_enable,
  input logic       store_read_next,
  input logic [5:0] store_read_entry,
  input logic       store_write_enable,
  input logic [5:0] store_write_entry
);

  longint deferred = 0;
  longint catch_up = 0;
  longint close_behind [3] = '{0, 0, 0};
  longint evict_across [3] = '{0, 0, 0};
  longint flush_across [3] = '{0, 0, 0};
  longint reused_after_two = 0;
  longint largest_cell = 0;

  function automatic int boundary(input logic [4:0] written, input logic [4:0] fill);
    logic [4:0] last_byte;
    last_byte = fill - 5'd1;
    if (written < fill && written[4:3] != last_byte[4:3])
      return int'(last_byte[4:3]);
    return 0;
  endfunction

  // A victim across byte 16, followed three cycles later in S5 by its own
  // cell's close from below byte 16
  logic [2:0] across_half_q;
  logic [5:0] read_entry_q;
  logic two_words_q;
  logic s5_close_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      across_half_q <= '0;
      two_words_q <= 1'b0;
    end else begin
      across_half_q <= {across_half_q[1:0],
                        miss_done && evict_valid && boundary(victim.written, victim.fill) == 2};
      two_words_q <= store_read_enable && store_read_next;
    end
    read_entry_q <= store_read_entry;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (s4_valid && s4_crossing && s4_missed)
        deferred++;
      if (s4_valid && s4_catch_up)
        catch_up++;
      if (s4_valid && s4_close && s4_behind)
        close_behind[s4_fill[4:3] - 2'd1]++;
      if (evict_valid && boundary(victim.written, victim.fill) != 0) begin
        if (flush_evict)
          flush_across[boundary(victim.written, victim.fill) - 1]++;
        else
          evict_across[boundary(victim.written, victim.fill) - 1]++;
      end
      if (two_words_q && store_write_enable && store_write_entry == read_entry_q)
        reused_after_two++;
      if (across_half_q[1] && s4_valid && s4_close && s4_missed && s4_written < 5'd16)
        largest_cell++;
    end
  end

  final begin
    $display("COVER deferred_crossing %0d", deferred);
    $display("COVER catch_up %0d", catch_up);
    $display("COVER close_behind_8 %0d close_behind_16 %0d close_behind_24 %0d",
             close_behind[0], close_behind[1], close_behind[2]);
    $display("COVER evict_across_8 %0d evict_across_16 %0d evict_across_24 %0d",
             evict_across[0], evict_across[1], evict_across[2]);
    $display("COVER flush_across_8 %0d flush_across_16 %0d flush_across_24 %0d",
             flush_across[0], flush_across[1], flush_across[2]);
    $display("COVER entry_written_after_two_word_read %0d", reused_after_two);
    $display("COVER victim_across_16_and_close_below_16 %0d", largest_cell);
  end

endmodule

bind tlw_core tlw_writeout_cover u_writeout_cover (
  .clk                (clk),
  .rst                (rst),
  .s4_valid           (u_entry_encode.valid_q),
  .s4_missed          (u_entry_encode.missed_q),
  .s4_crossing        (u_entry_encode.crossing),
  .s4_catch_up        (u_entry_encode.catch_up),
  .s4_close           (u_entry_encode.close),
  .s4_behind          (u_entry_encode.behind),
  .s4_fill            (u_entry_encode.fill),
  .s4_written         (u_entry_encode.written),
  .evict_valid        (evict_valid),
  .flush_evict        (flush_evict),
  .victim             (u_combine_match.evict_tail_q),
  .miss_done          (u_combine_match.miss_done),
  .store_read_enable  (store_read_enable),
  .store_read_next    (store_read_next),
  .store_read_entry   (store_read_entry),
  .store_write_enable (s5_commit & s5_write),
  .store_write_entry  (s5_entry)
);
