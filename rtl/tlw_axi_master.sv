// AXI4 write master fed by the FIFO's read-ahead queue, one burst a record.
// A one-beat record leaves the queue in one cycle, address and data together.
// A two-beat record loads its address with its first beat once the whole
// record is visible, and a straddling one, which carries only words 1 and 2,
// leaves the queue at once and sends its second beat from a held word. A
// 16-beat record loads its address once the whole record is visible and then
// one beat a cycle. The ready inputs load the output registers directly
// and bready stays high, so responses are counted a cycle after they arrive.
// Each response retires its burst's words in the FIFO.
module tlw_axi_master
  import tlw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pin_n,

  input  logic [63:0]  word0,
  input  logic [63:0]  word1,
  input  logic [63:0]  word2,
  input  logic [3:0]   word_count,
  input  logic [8:0]   word_span,
  input  logic         run,
  output logic [1:0]   take,
  output logic [5:0]   record_remaining,
  output logic [5:0]   retired_words,
  output logic         idle,
  output logic         ev_axi_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam int MAX_OUTSTANDING = 16;

  function automatic logic [15:0] byte_strobes(input logic [4:0] beat_base, input logic [4:0] first,
                                               input logic [4:0] last);
    logic [15:0] strobes;
    for (int lane = 0; lane < 16; lane++) begin
      strobes[lane] = beat_base + 5'(lane) >= first && beat_base + 5'(lane) <= last;
    end
    return strobes;
  endfunction

  // Header at the head of the queue
  logic [35:0] header_address;
  logic [3:0]  header_beats;
  logic [4:0]  header_first;
  logic [4:0]  header_last;
  logic        header_all;
  logic [3:0]  header_cache;
  logic [2:0]  header_prot;
  logic        header_straddle;
  logic        one_beat;
  logic        straddle;
  logic        two_words;
  logic [5:0]  data_words;
  logic [6:0]  record_words;

  assign header_address = word0[HDR_ADDR_MSB:HDR_ADDR_LSB];
  assign header_beats = word0[HDR_BEATS_MSB:HDR_BEATS_LSB];
  assign header_first = word0[HDR_FIRST_MSB:HDR_FIRST_LSB];
  assign header_last = word0[HDR_LAST_MSB:HDR_LAST_LSB];
  assign header_all = word0[HDR_ALL_BYTES];
  assign header_cache = word0[HDR_CACHE_MSB:HDR_CACHE_LSB];
  assign header_prot = word0[HDR_PROT_MSB:HDR_PROT_LSB];
  assign header_straddle = word0[HDR_STRADDLE];

  // A one-beat record carries only the words that hold a strobed byte, and a
  // straddling two-beat record only words 1 and 2
  assign one_beat = header_beats == 4'd0;
  assign straddle = header_beats == 4'd1 && header_straddle;
  assign two_words = header_first < 5'd8 && header_last >= 5'd8;

  assign data_words = one_beat || straddle ? (two_words || straddle ? 6'd2 : 6'd1)
                                           : (6'(header_beats) + 6'd1) << 1;
  assign record_words = 7'(data_words) + 7'd1;

  // Record in progress
  logic       in_record;
  logic [3:0] beat_index;
  logic [3:0] record_beats;
  logic [4:0] record_first;
  logic [4:0] record_last;
  logic       record_all;
  logic [4:0] outstanding;
  logic       axi_awvalid_q;
  logic       axi_wvalid_q;
  logic       second_q;
  logic [63:0] second_word_q;

  assign record_remaining = in_record ? (6'(record_beats) - 6'(beat_index) + 6'd1) << 1 : 6'd0;

  // What can move this cycle; the ready inputs come in last
  logic aw_free;
  logic w_free;
  logic may_start;
  logic start_one;
  logic start_two;
  logic start_straddle;
  logic start_pair;
  logic start_long;
  logic next_beat;
  logic second_beat;
  logic aw_load;
  logic w_load;

  assign aw_free = !axi_awvalid_q || axi_awready;
  assign w_free = !axi_wvalid_q || axi_wready;
  assign may_start = !in_record && !second_q && run && word_count != 4'd0
                   && outstanding < 5'(MAX_OUTSTANDING);
  assign start_one = may_start && one_beat && 7'(word_count) >= record_words && aw_free && w_free;
  assign start_two = may_start && header_beats == 4'd1 && word_count >= 4'd3
                   && (straddle || 9'(record_words) <= word_span) && aw_free && w_free;
  assign start_straddle = start_two && straddle;
  assign start_pair = start_two && !straddle;
  assign start_long = may_start && header_beats > 4'd1 && 9'(record_words) <= word_span && aw_free;
  assign next_beat = in_record && word_count >= 4'd2 && w_free;
  assign second_beat = second_q && w_free;
  assign aw_load = start_one || start_two || start_long;
  assign w_load = start_one || start_two || next_beat || second_beat;

  always_comb begin
    take = 2'd0;
    if (start_one || start_straddle) begin
      take = 2'(record_words);
    end else if (start_pair) begin
      take = 2'd3;
    end else if (start_long) begin
      take = 2'd1;
    end else if (next_beat) begin
      take = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_record <= 1'b0;
    end else if (start_long || start_pair) begin
      in_record <= 1'b1;
    end else if (next_beat && beat_index == record_beats) begin
      in_record <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_long || start_two) begin
      beat_index <= start_pair ? 4'd1 : 4'd0;
      record_beats <= header_beats;
      record_first <= header_first;
      record_last <= header_last;
      record_all <= header_all;
    end else if (next_beat) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  // Second beat of a straddling record, sent from the held word
  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else if (start_straddle) begin
      second_q <= 1'b1;
    end else if (second_beat) begin
      second_q <= 1'b0;
    end
  end

  // The held word loads whenever a straddling record waits at the head, so
  // that its enable stays off the path from the ready inputs. A record that
  // waits for a ready loads the same word again.
  always_ff @(posedge clk) begin
    if (may_start && straddle && word_count >= 4'd3) begin
      second_word_q <= word2;
    end
  end

  // Write address channel
  logic [35:0] awaddr_q;
  logic [3:0]  awlen_q;
  logic [3:0]  awcache_q;
  logic [2:0]  awprot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid_q <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid_q <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      awaddr_q <= header_address;
      awlen_q <= header_beats;
      awcache_q <= header_cache;
      awprot_q <= header_prot;
    end
  end

  // The valid outputs fall with the reset pin, three cycles before the reset acts
  assign axi_awvalid = axi_awvalid_q && rst_pin_n;
  assign axi_awaddr = {awaddr_q, 4'b0000};
  assign axi_awlen = {4'b0000, awlen_q};
  assign axi_awsize = 3'b100;
  assign axi_awburst = 2'b01;
  assign axi_awcache = awcache_q;
  assign axi_awprot = awprot_q;

  // Write data channel
  logic [127:0] wdata_q;
  logic [15:0]  wstrb_q;
  logic         wlast_q;
  logic [63:0]  single_high;
  logic [4:0]  beat_base;

  assign single_high = two_words ? word2 : word1;
  assign beat_base = {beat_index[0], 4'b0000};

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
    end else if (w_load) begin
      axi_wvalid_q <= 1'b1;
      wlast_q <= start_one || second_beat || (next_beat && beat_index == record_beats);
    end else if (axi_wready) begin
      axi_wvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_one) begin
      wdata_q <= {single_high, word1};
      wstrb_q <= byte_strobes(5'd0, header_first, header_last);
    end else if (start_pair) begin
      wdata_q <= {word2, word1};
      wstrb_q <= byte_strobes(5'd0, header_first, header_last);
    end else if (start_straddle) begin
      wdata_q <= {word1, word1};
      wstrb_q <= byte_strobes(5'd0, header_first, header_last);
    end else if (second_beat) begin
      wdata_q <= {second_word_q, second_word_q};
      wstrb_q <= byte_strobes(5'd16, record_first, record_last);
    end else if (next_beat) begin
      wdata_q <= {word1, word0};
      wstrb_q <= record_all ? '1 : byte_strobes(beat_base, record_first, record_last);
    end
  end

  assign axi_wvalid = axi_wvalid_q && rst_pin_n;
  assign axi_wdata = wdata_q;
  assign axi_wstrb = wstrb_q;
  assign axi_wlast = wlast_q;

  // Responses, registered at the pins
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       response;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      bvalid_q <= axi_bvalid && axi_bready;
    end
    bresp_q <= axi_bresp;
  end

  // A response with nothing outstanding belongs to a burst from before a reset
  assign response = bvalid_q && outstanding != 5'd0;
  assign ev_axi_error = response && bresp_q != 2'b00;

  // Record sizes of the bursts waiting for a response, so that the FIFO can
  // retire their words in order
  logic [5:0] burst_words [MAX_OUTSTANDING];
  logic [3:0] burst_head;
  logic [3:0] burst_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_head <= '0;
      burst_tail <= '0;
    end else begin
      if (aw_load) begin
        burst_tail <= burst_tail + 4'd1;
      end
      if (response) begin
        burst_head <= burst_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      burst_words[burst_tail] <= 6'(record_words);
    end
  end

  assign retired_words = response ? burst_words[burst_head] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(aw_load) - 5'(response);
    end
  end

  assign idle = outstanding == 5'd0 && !axi_awvalid_q && !axi_wvalid_q && !in_record
              && !second_q;

  // Protocol checks on the AXI outputs, armed by three cycles of reset
  logic [2:0] reset_cycles;
  logic       checked;
  logic [3:0] check_lengths [32];
  logic [4:0] check_loaded;
  logic [4:0] check_finished;
  logic [4:0] check_beats;
  logic [5:0] check_outstanding;

  initial begin
    reset_cycles = '0;
    checked = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_cycles <= {reset_cycles[1:0], rst};
    if (reset_cycles == 3'b111) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_loaded <= '0;
      check_finished <= '0;
      check_beats <= '0;
      check_outstanding <= '0;
    end else begin
      if (aw_load) begin
        check_lengths[check_loaded] <= header_beats;
        check_loaded <= check_loaded + 5'd1;
      end
      if (axi_wvalid && axi_wready) begin
        check_beats <= axi_wlast ? 5'd0 : check_beats + 5'd1;
        if (axi_wlast) begin
          check_finished <= check_finished + 5'd1;
        end
      end
      if (axi_awvalid && axi_awready && !(axi_bvalid && axi_bready)) begin
        check_outstanding <= check_outstanding + 6'd1;
      end else if (!(axi_awvalid && axi_awready) && axi_bvalid && axi_bready
                   && check_outstanding != 6'd0) begin
        check_outstanding <= check_outstanding - 6'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !rst_pin_n || !checked)
                   axi_awvalid && !axi_awready |=> axi_awvalid
                   && $stable({axi_awaddr, axi_awlen, axi_awcache, axi_awprot}))
    else $error("AW changed before it was accepted");

  assert property (@(posedge clk) disable iff (rst || !rst_pin_n || !checked)
                   axi_wvalid && !axi_wready |=> axi_wvalid
                   && $stable({axi_wdata, axi_wstrb, axi_wlast}))
    else $error("W changed before it was accepted");

  assert property (@(posedge clk) disable iff (rst || !rst_pin_n || !checked)
                   axi_wvalid && axi_wready |->
                   axi_wlast == (check_beats == 5'(check_lengths[check_finished])))
    else $error("wlast does not match the burst length");

  assert property (@(posedge clk) disable iff (rst || !rst_pin_n || !checked)
                   check_outstanding <= 6'(MAX_OUTSTANDING))
    else $error("more than 16 bursts outstanding");

  // A straddling record's bytes lie in words 1 and 2
  assert property (@(posedge clk) disable iff (rst || !rst_pin_n || !checked)
                   start_straddle |-> header_first[4:3] == 2'd1 && header_last[4:3] == 2'd2)
    else $error("straddling record from byte %0d to %0d", header_first, header_last);

endmodule
