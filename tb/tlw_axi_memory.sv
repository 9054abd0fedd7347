// AXI4 write responder with a byte memory and protocol checks
module tlw_axi_memory
  import tlw_tb_pkg::*;
  import tlw_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);
  timeunit 1ns;
  timeprecision 1ps;

  tlw_ref_model model;
  tlw_random random;

  // Set once the first reset has acted
  bit active;

  // Back-pressure and responses
  int unsigned aw_ready_percent;
  int unsigned w_ready_percent;
  bit hold_ready_low;
  int unsigned w_ready_period;
  int w_beats_left;
  int unsigned b_delay_min;
  int unsigned b_delay_max;
  int unsigned error_percent;
  bit hold_responses;
  int unsigned response_gap;

  // Statistics
  int unsigned aw_count;
  int unsigned w_count;
  int unsigned b_count;
  realtime last_b_time;
  longint last_b_cycle;
  int unsigned error_count;
  int unsigned bursts_by_length[3];
  int outstanding;
  int max_outstanding;
  longint cycle;

  // Memory bytes with the pass that last wrote each and how often it did
  typedef struct packed {
    bit [7:0]  value;
    bit [15:0] pass;
    bit [7:0]  count;
  } stored_byte_t;

  stored_byte_t memory[bit [39:0]];
  bit touched[bit [39:0]];

  // Bytes that a later pass overwrote before their own pass was checked
  stored_byte_t earlier[bit [39:0]][$];

  // Each burst carries the pass that was open when its address was taken
  typedef struct {
    bit [39:0] address;
    int        beats;
    int        pass;
  } burst_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  strobe;
    bit         last;
  } beat_t;

  typedef struct {
    longint   due;
    bit [1:0] response;
    int       pass;
  } response_t;

  burst_t aw_queue[$];
  beat_t w_queue[$];
  response_t b_queue[$];
  int beat_index;

  // Values seen at the previous edge, for the hold checks
  bit aw_waiting;
  bit w_waiting;
  bit [39:0] held_awaddr;
  bit [7:0] held_awlen;
  bit [2:0] held_awsize;
  bit [1:0] held_awburst;
  bit [3:0] held_awcache;
  bit [2:0] held_awprot;
  bit [127:0] held_wdata;
  bit [15:0] held_wstrb;
  bit held_wlast;

  initial begin
    random = new(64'h5A5A_0001);
    active = 1'b0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    hold_ready_low = 1'b0;
    w_ready_period = 0;
    w_beats_left = -1;
    b_delay_min = 0;
    b_delay_max = 0;
    error_percent = 0;
    hold_responses = 1'b0;
    response_gap = 0;
    last_b_cycle = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    error_count = 0;
    outstanding = 0;
    max_outstanding = 0;
    cycle = 0;
    beat_index = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    foreach (bursts_by_length[i])
      bursts_by_length[i] = 0;
  end

  function void seed(bit [63:0] value);
    random = new(value);
  endfunction

  // W is either ready at random or for one cycle in every w_ready_period.
  // A budget of beats (w_beats_left 0 or more) holds wready low once spent,
  // so that the FIFO's read position can be set exactly from the ports.
  function bit next_wready();
    if (hold_ready_low || w_beats_left == 0)
      return 1'b0;
    if (w_ready_period != 0)
      return cycle % w_ready_period == 0;
    return random.chance(w_ready_percent);
  endfunction

  function void clear_channels();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    beat_index = 0;
    outstanding = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endfunction

  function bit contiguous(bit [15:0] strobe);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int i = 0; i < 16; i++)
      if (strobe[i]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0)
      return 1'b0;
    for (int i = first; i <= last; i++)
      if (!strobe[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function void take_address();
    burst_t burst;
    aw_count++;
    if (awaddr[3:0] != 4'h0)
      tlw_log::error($sformatf("awaddr %h is not 16-byte aligned", awaddr));
    if (awsize != 3'b100)
      tlw_log::error($sformatf("awsize %0d, expected 4", awsize));
    if (awburst != 2'b01)
      tlw_log::error($sformatf("awburst %0d, expected INCR", awburst));
    if (awlen != 8'd0 && awlen != 8'd1 && awlen != 8'd15)
      tlw_log::error($sformatf("awlen %0d is none of 0, 1 and 15", awlen));
    if ({1'b0, awaddr[11:0]} + 13'(16 * (int'(awlen) + 1)) > 13'h1000)
      tlw_log::error($sformatf("burst at %h with awlen %0d crosses a 4 KB boundary", awaddr, awlen));
    if (awcache != model.pass_config.cache || awprot != model.pass_config.prot)
      tlw_log::error($sformatf("awcache %h awprot %h, the pass sampled %h and %h",
                               awcache, awprot, model.pass_config.cache, model.pass_config.prot));
    case (awlen)
      8'd0: bursts_by_length[0]++;
      8'd1: bursts_by_length[1]++;
      default: bursts_by_length[2]++;
    endcase
    burst.address = awaddr;
    burst.beats = int'(awlen) + 1;
    burst.pass = model.pass_index;
    aw_queue.push_back(burst);
    outstanding++;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    if (outstanding > 16)
      tlw_log::error($sformatf("%0d bursts outstanding", outstanding));
  endfunction

  function void take_beat();
    beat_t beat;
    w_count++;
    if (w_beats_left > 0)
      w_beats_left--;
    beat.data = wdata;
    beat.strobe = wstrb;
    beat.last = wlast;
    w_queue.push_back(beat);
  endfunction

  function void commit(bit [39:0] address, beat_t beat);
    stored_byte_t stored;
    int epoch;
    epoch = model.pass_index;
    for (int i = 0; i < 16; i++) begin
      if (!beat.strobe[i])
        continue;
      if (memory.exists(address + 40'(i))) begin
        stored = memory[address + 40'(i)];
        if (int'(stored.pass) == epoch && stored.count != 0) begin
          stored.count = stored.count + 8'd1;
        end else begin
          if (touched.exists(address + 40'(i)))
            earlier[address + 40'(i)].push_back(stored);
          stored.pass = 16'(epoch);
          stored.count = 8'd1;
        end
      end else begin
        stored.pass = 16'(epoch);
        stored.count = 8'd1;
      end
      stored.value = beat.data[8*i +: 8];
      memory[address + 40'(i)] = stored;
      touched[address + 40'(i)] = 1'b1;
    end
  endfunction

  function void match_bursts();
    burst_t burst;
    beat_t beat;
    response_t response;
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      burst = aw_queue[0];
      beat = w_queue.pop_front();
      if (beat.last != (beat_index == burst.beats - 1))
        tlw_log::error($sformatf("wlast %0d on beat %0d of a %0d-beat burst at %h",
                                 beat.last, beat_index, burst.beats, burst.address));
      if (burst.beats == 1 && !contiguous(beat.strobe))
        tlw_log::error($sformatf("half-line write at %h has strobes %h", burst.address, beat.strobe));
      if (burst.beats == 16 && beat.strobe != 16'hFFFF)
        tlw_log::error($sformatf("bin table beat at %h has strobes %h", burst.address, beat.strobe));
      commit(burst.address + 40'(16 * beat_index), beat);
      beat_index++;
      if (beat_index == burst.beats) begin
        void'(aw_queue.pop_front());
        beat_index = 0;
        response.due = cycle + longint'(random.range(b_delay_min, b_delay_max));
        response.response = 2'b00;
        response.pass = burst.pass;
        if (error_percent != 0 && random.chance(error_percent))
          response.response = random.chance(50) ? 2'b10 : 2'b11;
        b_queue.push_back(response);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (active && (awvalid !== 1'b0 || wvalid !== 1'b0))
        tlw_log::error("AXI valid high while rst_fab_n is low");
      clear_channels();
      awready <= !hold_ready_low && random.chance(aw_ready_percent);
      wready <= next_wready();
      bvalid <= 1'b0;
    end else if (active) begin
      if ($isunknown({awvalid, wvalid}))
        tlw_log::error("AXI valid unknown out of reset");

      // Valid held until accepted, payload stable
      if (aw_waiting) begin
        if (awvalid !== 1'b1)
          tlw_log::error("awvalid fell before awready");
        else if (awaddr != held_awaddr || awlen != held_awlen || awsize != held_awsize
                 || awburst != held_awburst || awcache != held_awcache || awprot != held_awprot)
          tlw_log::error("AW payload changed while awvalid waited");
      end
      if (w_waiting) begin
        if (wvalid !== 1'b1)
          tlw_log::error("wvalid fell before wready");
        else if (wdata != held_wdata || wstrb != held_wstrb || wlast != held_wlast)
          tlw_log::error("W payload changed while wvalid waited");
      end

      // Handshakes
      if (awvalid === 1'b1 && awready)
        take_address();
      if (wvalid === 1'b1 && wready)
        take_beat();
      if (bvalid) begin
        if (bready === 1'b1) begin
          b_count++;
          last_b_time = $realtime;
          last_b_cycle = cycle;
          outstanding--;
          if (bresp != 2'b00) begin
            error_count++;
            model.events[EV_AXI_ERROR] = 1'b1;
          end
          void'(b_queue.pop_front());
        end else begin
          tlw_log::error("bready low while bvalid waits");
        end
      end
      match_bursts();

      aw_waiting = awvalid === 1'b1 && !awready;
      w_waiting = wvalid === 1'b1 && !wready;
      held_awaddr = awaddr;
      held_awlen = awlen;
      held_awsize = awsize;
      held_awburst = awburst;
      held_awcache = awcache;
      held_awprot = awprot;
      held_wdata = wdata;
      held_wstrb = wstrb;
      held_wlast = wlast;

      // Next cycle's ready and response
      awready <= !hold_ready_low && random.chance(aw_ready_percent);
      wready <= next_wready();
      if (!bvalid || bready === 1'b1) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle && !hold_responses
            && cycle >= last_b_cycle + response_gap) begin
          bvalid <= 1'b1;
          bresp <= b_queue[0].response;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  // What a pass left in one byte, if anything
  function bit written_in(bit [39:0] address, int pass, output stored_byte_t found);
    if (memory.exists(address) && int'(memory[address].pass) == pass) begin
      found = memory[address];
      return 1'b1;
    end
    if (earlier.exists(address))
      for (int i = 0; i < earlier[address].size(); i++)
        if (int'(earlier[address][i].pass) == pass) begin
          found = earlier[address][i];
          return 1'b1;
        end
    return 1'b0;
  endfunction

  // Expected image of one pass against what memory got
  function int check_pass(tlw_pass_result result);
    int missing;
    int wrong;
    int repeated;
    int stray;
    int reported;
    stored_byte_t stored;
    stored_byte_t versions[$];
    tlw_expected_t entry;
    bit found;
    bit [39:0] done[$];

    missing = 0;
    wrong = 0;
    repeated = 0;
    stray = 0;
    reported = 0;

    foreach (result.image[address]) begin
      entry = result.image[address];
      if (!written_in(address, result.pass_index, stored)) begin
        missing++;
        if (reported++ < 8)
          tlw_log::error($sformatf("pass %0d: byte %h never written, expected %h",
                                   result.pass_index, address, entry.values[0]));
        continue;
      end
      found = 1'b0;
      for (int i = 0; i < int'(entry.writers); i++)
        if (stored.value == entry.values[i])
          found = 1'b1;
      if (int'(stored.count) != int'(entry.writers)) begin
        repeated++;
        if (reported++ < 8)
          tlw_log::error($sformatf("pass %0d: byte %h written %0d times, expected %0d",
                                   result.pass_index, address, stored.count, entry.writers));
      end else if (!found) begin
        wrong++;
        if (reported++ < 8)
          tlw_log::error($sformatf("pass %0d: byte %h is %h, expected %h",
                                   result.pass_index, address, stored.value, entry.values[0]));
      end
    end

    // Every version of a byte up to this pass is settled here
    foreach (touched[address]) begin
      versions.delete();
      if (earlier.exists(address))
        versions = earlier[address];
      versions.push_back(memory[address]);
      foreach (versions[i]) begin
        stored = versions[i];
        if (int'(stored.pass) == result.pass_index) begin
          if (!result.image.exists(address)) begin
            stray++;
            if (reported++ < 8)
              tlw_log::error($sformatf("pass %0d: byte %h written (%h) where nothing is expected",
                                       result.pass_index, address, stored.value));
          end
        end else if (int'(stored.pass) < result.pass_index) begin
          if (!model.dropped.exists(int'(stored.pass))) begin
            stray++;
            if (reported++ < 8)
              tlw_log::error($sformatf("byte %h written (%h) in pass %0d, which had been checked",
                                       address, stored.value, stored.pass));
          end
        end
      end
      if (earlier.exists(address)) begin
        for (int i = earlier[address].size() - 1; i >= 0; i--)
          if (int'(earlier[address][i].pass) <= result.pass_index)
            earlier[address].delete(i);
        if (earlier[address].size() == 0)
          earlier.delete(address);
      end
      if (int'(memory[address].pass) <= result.pass_index && !earlier.exists(address))
        done.push_back(address);
    end
    foreach (done[i])
      touched.delete(done[i]);

    if (missing + wrong + repeated + stray != 0)
      tlw_log::error($sformatf("pass %0d image: %0d bytes expected, %0d missing, %0d wrong, %0d repeated, %0d stray",
                               result.pass_index, result.image.size(), missing, wrong, repeated, stray));
    return missing + wrong + repeated + stray;
  endfunction

  // Bytes left from passes that no check will see
  function int unchecked_bytes();
    int count;
    count = 0;
    foreach (touched[address])
      if (!model.dropped.exists(int'(memory[address].pass)))
        count++;
    return count;
  endfunction

  function bit [7:0] peek(bit [39:0] address);
    if (!memory.exists(address))
      return 8'h00;
    return memory[address].value;
  endfunction

  // Bursts of the pass given, or of earlier ones, that have had no response
  function int unanswered(int pass);
    int count;
    count = 0;
    foreach (aw_queue[i])
      if (aw_queue[i].pass <= pass)
        count++;
    foreach (b_queue[i])
      if (b_queue[i].pass <= pass)
        count++;
    return count;
  endfunction

  function bit quiet();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && !bvalid;
  endfunction

endmodule
