// Directed runs on port detail that the design's bench leaves open
module tlw_port_detail_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tlw_tb_pkg::*;
  import tlw_ref_pkg::*;

  // Clocks and resets
  logic clk_core;
  logic clk_fab;
  logic pclk;
  logic scan_clk;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_apb_n;

  real core_ns = 0.889;
  real fab_ns = 1.0;
  real apb_ns = 10.0;
  real scan_ns = 10.0;
  bit clocks_enabled = 1'b0;

  logic        prim_valid;
  logic        prim_ready;
  logic [63:0] prim_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  jwaneng_tlw dut (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_fab_n   (rst_fab_n),
    .rst_apb_n   (rst_apb_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tlw_prim_driver u_prim (
    .clk   (clk_core),
    .valid (prim_valid),
    .data  (prim_data),
    .ready (prim_ready)
  );

  tlw_apb_driver u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Clocks
  function automatic int high_ps(real period);
    return $rtoi(period * 1000.0 + 0.5) / 2;
  endfunction

  function automatic int low_ps(real period);
    return $rtoi(period * 1000.0 + 0.5) - high_ps(period);
  endfunction

  initial begin
    clk_core = 1'b0;
    wait (clocks_enabled);
    #(0.137);
    forever begin
      #(real'(low_ps(core_ns)) / 1000.0) clk_core = 1'b1;
      #(real'(high_ps(core_ns)) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    wait (clocks_enabled);
    #(0.311);
    forever begin
      #(real'(low_ps(fab_ns)) / 1000.0) clk_fab = 1'b1;
      #(real'(high_ps(fab_ns)) / 1000.0) clk_fab = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_enabled);
    #(1.013);
    forever begin
      #(real'(low_ps(apb_ns)) / 1000.0) pclk = 1'b1;
      #(real'(high_ps(apb_ns)) / 1000.0) pclk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_enabled);
    #(2.71);
    forever begin
      #(real'(low_ps(scan_ns)) / 1000.0) scan_clk = 1'b1;
      #(real'(high_ps(scan_ns)) / 1000.0) scan_clk = 1'b0;
    end
  end

  longint core_cycle;
  longint fab_cycle;

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_fab)
    fab_cycle++;

  // clk_fab cycle at the last handshake of one chosen primitive word
  bit [63:0] watched_word;
  longint watched_taken;

  always @(posedge clk_core)
    if (prim_valid === 1'b1 && prim_ready === 1'b1 && prim_data == watched_word)
      watched_taken = fab_cycle;

  // Fabric: AW and W always ready, one OKAY for each burst once its address
  // and last beat are in
  typedef struct {
    longint     cycle;
    bit [39:0]  address;
    bit [7:0]   length;
  } burst_t;

  typedef struct {
    longint     cycle;
    bit [127:0] data;
    bit [15:0]  strobe;
    bit         last;
  } beat_t;

  burst_t bursts[$];
  beat_t beats[$];
  int unsigned last_beats;
  int unsigned answered;
  bit trace;

  assign axi_awready = rst_fab_n;
  assign axi_wready = rst_fab_n;
  assign axi_bresp = 2'b00;

  always @(posedge clk_fab) begin
    burst_t burst;
    beat_t beat;
    if (rst_fab_n !== 1'b1) begin
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_awvalid === 1'b1) begin
        burst.cycle = fab_cycle;
        burst.address = axi_awaddr;
        burst.length = axi_awlen;
        bursts.push_back(burst);
        if (trace)
          $display("TRACE %0d AW %h len %0d", fab_cycle, axi_awaddr, axi_awlen);
      end
      if (axi_wvalid === 1'b1) begin
        beat.cycle = fab_cycle;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        beats.push_back(beat);
        if (axi_wlast === 1'b1)
          last_beats++;
        if (trace)
          $display("TRACE %0d W %h strb %h last %b", fab_cycle, axi_wdata, axi_wstrb, axi_wlast);
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        answered++;
      axi_bvalid <= answered < last_beats && answered < bursts.size();
    end
  end

  // Bench state
  string test_name;
  realtime watchdog_ns;
  realtime config_changed_at;
  int unsigned errors;
  bit [39:0] heap_base;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    $display("SUMMARY test=%s bursts=%0d beats=%0d answered=%0d", test_name, bursts.size(),
             beats.size(), answered);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(500.0);
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        error($sformatf("watchdog: test %s still running", test_name));
        finish_bench();
      end
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit failed;
    int wait_states;
    bit timed_out;
    u_apb.transfer(1'b1, address, value, unused, failed, wait_states, timed_out);
    if (timed_out || failed)
      error($sformatf("APB write to %h failed", address));
    config_changed_at = $realtime;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    bit failed;
    int wait_states;
    bit timed_out;
    u_apb.transfer(1'b0, address, 32'h0, value, failed, wait_states, timed_out);
    if (timed_out || failed)
      error($sformatf("APB read of %h failed", address));
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    #(120.0);
    rst_fab_n = 1'b1;
    rst_apb_n = 1'b1;
    #(30.0);
    rst_core_n = 1'b1;
    wait_ready("the resets rose");
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (prim_ready !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        error($sformatf("prim_ready still low 2000 cycles after %s", what));
        finish_bench();
      end
    end
  endtask

  task automatic configure(bit [39:0] base);
    heap_base = base;
    apb_write(REG_HEAP_BASE_LO, base[31:0]);
    apb_write(REG_HEAP_BASE_HI, {24'h0, base[39:32]});
    apb_write(REG_HEAP_LINES, 32'd65536);
    apb_write(REG_BINTAB_BASE_LO, base[31:0] + 32'h40_0000);
    apb_write(REG_BINTAB_BASE_HI, {24'h0, base[39:32]});
    apb_write(REG_STATELOG_BASE_LO, base[31:0] + 32'h80_0000);
    apb_write(REG_STATELOG_BASE_HI, {24'h0, base[39:32]});
    apb_write(REG_STATELOG_LINES, 32'd4096);
    apb_write(REG_AXI_ATTR, 32'h03);
  endtask

  // Words
  bit [31:0] stamp;

  task automatic send_begin();
    while ($realtime - config_changed_at < 14.0 * apb_ns)
      @(posedge pclk);
    u_prim.push(marker_word(MARKER_BEGIN, 62'h0), 0);
  endtask

  task automatic send_end(int idle_before = 0);
    u_prim.push(marker_word(MARKER_END, 62'h0), idle_before);
  endtask

  task automatic send_tile(int x, int y, bit [31:0] step, int idle_before = 0);
    stamp = stamp + step;
    u_prim.push(primitive_word(stamp, 5'(x), 5'(y), 5'(x), 5'(y), 10'd1), idle_before);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (!u_prim.idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited == 20000) begin
        error("primitive words still waiting after 20000 cycles");
        finish_bench();
      end
    end
  endtask

  task automatic wait_pass_done();
    bit [31:0] events;
    realtime start;
    start = $realtime;
    forever begin
      repeat (4)
        @(posedge pclk);
      apb_read(REG_EVENTS, events);
      if (events[EV_PASS_DONE]) begin
        apb_write(REG_EVENTS, events);
        return;
      end
      if ($realtime - start > 20000.0) begin
        error($sformatf("no PASS_DONE within 20 us (EVENTS %h)", events));
        finish_bench();
      end
    end
  endtask

  // Beats of the line write that starts at a heap address
  function automatic int find_write(bit [39:0] address, output int first_beat);
    int beat;
    beat = 0;
    foreach (bursts[i]) begin
      if (bursts[i].address == address) begin
        first_beat = beat;
        return i;
      end
      beat += int'(bursts[i].length) + 1;
    end
    first_beat = -1;
    return -1;
  endfunction

  function automatic bit [39:0] line_address(int line);
    return heap_base + 40'(32 * line);
  endfunction

  //--------------------------------------------------------------------------
  // Tests

  // Lanes of a line write past its last byte carry what the entry's line
  // store held there. Line 0 of tile bin 0 fills every byte from 4 to 27 with
  // an entry whose delta is its own position. The bin's next line is closed
  // at fill 6, and the one after it is flushed at fill 6. Byte 6 of that
  // flush is unstrobed and must still hold line 0's entry.
  task automatic test_stale_lanes();
    int burst;
    int first_beat;
    bit [7:0] lane;
    configure(40'h10_2000_0000);
    stamp = 32'h0001_0000;
    send_begin();

    send_tile(0, 0, 1);
    for (int position = 4; position < 28; position++)
      send_tile(0, 0, 32'(position));

    send_tile(0, 0, 5);
    send_tile(0, 0, 32'h41);
    send_tile(0, 0, 32'h42);
    send_tile(0, 0, 0);
    send_tile(0, 0, 32'h51);
    send_tile(0, 0, 32'h52);
    send_end(20);
    wait_sent();
    wait_pass_done();
    if (trace)
      report_writes();

    burst = find_write(line_address(FIRST_ALLOCATED_LINE + 1), first_beat);
    if (burst < 0) begin
      error("no write of the line flushed at fill 6");
      return;
    end
    if (beats[first_beat].strobe != 16'h003f)
      error($sformatf("flushed line written with strobes %h, expected 003f", beats[first_beat].strobe));
    lane = beats[first_beat].data[6 * 8 +: 8];
    if (lane != 8'd6)
      error($sformatf("unstrobed byte 6 of the flushed line is %h, where line 0 left 06", lane));
  endtask

  // The two halves of a line closed below byte 16 are 3-word records, the
  // second pushed beside the last word of the first. Both are committed
  // together, a cycle after that push, and the clk_fab cycles from the
  // handshake of the closing primitive to the lower half's address follow
  // from it at each period.
  task automatic test_close_commit();
    int burst;
    int first_beat;
    int expected;
    longint latency;
    if (core_ns > 0.885 && core_ns < 0.893) begin
      expected = 19;
    end else if (core_ns > 0.796 && core_ns < 0.804) begin
      expected = 18;
    end else begin
      error($sformatf("no latency known for clk_core at %0.3f ns", core_ns));
      return;
    end
    configure(40'h10_2000_0000);
    stamp = 32'h0002_0000;
    send_begin();

    send_tile(3, 5, 1);
    send_tile(3, 5, 32'h21);
    send_tile(3, 5, 32'h22);
    watched_word = primitive_word(stamp, 5'd3, 5'd5, 5'd3, 5'd5, 10'd1);
    send_tile(3, 5, 0);
    send_end(20);
    wait_sent();
    wait_pass_done();
    if (trace)
      report_writes();

    burst = find_write(line_address(32 * 5 + 3), first_beat);
    if (burst < 0 || find_write(line_address(32 * 5 + 3) + 40'd16, first_beat) < 0) begin
      error("the closed line was not written in two halves");
      return;
    end
    latency = bursts[burst].cycle - watched_taken;
    $display("NOTE lower half address %0d clk_fab cycles after the closing primitive", latency);
    if (latency != expected)
      error($sformatf("lower half address %0d clk_fab cycles after the closing primitive, expected %0d",
                      latency, expected));
  endtask

  task automatic report_writes();
    int beat;
    beat = 0;
    foreach (bursts[i]) begin
      $display("WRITE %0d at %0d: %h len %0d", i, bursts[i].cycle, bursts[i].address, bursts[i].length);
      for (int j = 0; j <= int'(bursts[i].length) && beat < beats.size(); j++) begin
        $display("   beat %0d at %0d: %h strb %h", beat, beats[beat].cycle, beats[beat].data,
                 beats[beat].strobe);
        beat++;
      end
    end
  endtask

  initial begin
    real period;
    errors = 0;
    watchdog_ns = 30000.0;
    core_cycle = 0;
    fab_cycle = 0;
    last_beats = 0;
    answered = 0;
    config_changed_at = 0.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    axi_bvalid = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stale_lanes";
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period))
      core_ns = period;
    clocks_enabled = 1'b1;

    #(5.0);
    reset_all();
    case (test_name)
      "stale_lanes": test_stale_lanes();
      "close_commit": test_close_commit();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
