// Self-checking top-level testbench of jwaneng_tlw
module tlw_tb;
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
  real fast_core_ns = 0.889;
  real fab_ns = 1.0;
  real apb_ns = 10.0;
  real scan_ns = 10.0;
  bit clocks_enabled = 1'b0;

  // Primitive stream
  logic        prim_valid;
  logic        prim_ready;
  logic [63:0] prim_data;

  // AXI4 write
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

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Test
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

  tlw_axi_memory u_memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp)
  );

  // Bench state
  tlw_ref_model model;
  tlw_random rng;
  string test_name;
  string tests[$];
  realtime test_started_at;
  int unsigned seed;
  bit checks_on;
  bit trace;
  bit finishing;
  realtime watchdog_ns;
  realtime config_changed_at;

  bit [31:0] stamp;
  bit [9:0] state_id;
  int unsigned passes_checked;

  longint core_cycle;
  longint fab_cycle;
  longint apb_cycle;

  // Handshake records
  bit record_accepts;
  longint accept_cycles[$];
  longint last_accept_cycle;
  longint end_accept_cycle;
  realtime last_marker_time;
  longint last_aw_cycle;
  bit [7:0] last_aw_len;
  int unsigned aw_handshakes;
  int unsigned w_handshakes;
  longint ready_low_cycles;
  int walker_hold;

  // Clock generation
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

  always @(posedge clk_fab)
    fab_cycle++;

  always @(posedge pclk)
    apb_cycle++;

  // Scan inputs toggle, and must do nothing, while test_mode is low
  always @(posedge scan_clk)
    scan_in <= 16'(rng.next());

  // 4x4 cells of a primitive's box, 1 unless it is a walker
  function automatic int walker_cells(bit [63:0] word);
    if (word[63:62] != MARKER_PRIMITIVE || word[36:32] > word[46:42] || word[41:37] > word[51:47])
      return 1;
    return (int'(word[46:44]) - int'(word[36:34]) + 1) * (int'(word[51:49]) - int'(word[41:39]) + 1);
  endfunction

  // Primitive monitor
  bit begin_taken;

  always @(posedge clk_core) begin
    core_cycle++;

    // A walker bins one cell a cycle and holds prim_ready low until its last
    // cell is binned, so ready stays low for at least its cell count less one
    if (walker_hold > 0) begin
      if (checks_on && rst_core_n === 1'b1 && prim_ready === 1'b1)
        tlw_log::error($sformatf("prim_ready high %0d cycles before a walker can have binned its last cell",
                                 walker_hold));
      walker_hold--;
    end

    // No word is taken behind a pass begin until the begin has left the
    // input, so prim_ready is low in the cycle after a begin is taken
    if (begin_taken && checks_on && prim_ready === 1'b1)
      tlw_log::error("prim_ready high in the cycle after a pass begin was taken");
    begin_taken = prim_valid === 1'b1 && prim_ready === 1'b1 && prim_data[63:62] == MARKER_BEGIN;

    if (checks_on && rst_core_n === 1'b1 && $isunknown(prim_ready))
      tlw_log::error("prim_ready unknown out of reset");
    if (rst_core_n !== 1'b1 && prim_ready !== 1'b0 && checks_on)
      tlw_log::error("prim_ready not low while rst_core_n is low");
    if (rst_core_n === 1'b1 && prim_ready === 1'b0)
      ready_low_cycles++;
    if (prim_valid === 1'b1 && prim_ready === 1'b1 && rst_core_n === 1'b1) begin
      if (prim_data[63:62] == MARKER_BEGIN && (!model.pass_open || model.discarding)
          && $realtime - config_changed_at < 13.0 * apb_ns)
        tlw_log::error("bench: pass begin taken too soon after a configuration write");
      if (prim_data[63:62] == MARKER_END)
        end_accept_cycle = core_cycle;
      if (prim_data[63:62] == MARKER_BEGIN || prim_data[63:62] == MARKER_END)
        last_marker_time = $realtime;
      if (trace)
        $display("TRACE %0.3f ns cycle %0d word %h", $realtime, core_cycle, prim_data);
      if (model.pass_open && !model.discarding)
        walker_hold = walker_cells(prim_data) - 1;
      model.accept(prim_data);
      last_accept_cycle = core_cycle;
      if (record_accepts)
        accept_cycles.push_back(core_cycle);
    end
  end

  // AXI handshakes seen by the bench
  always @(posedge clk_fab) begin
    if (rst_fab_n === 1'b1 && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      if (trace)
        $display("TRACE %0.3f ns AW %h len %0d", $realtime, axi_awaddr, axi_awlen);
      aw_handshakes++;
      last_aw_cycle = core_cycle;
      last_aw_len = axi_awlen;
      if (model.fab_dropped)
        tlw_log::error($sformatf("burst at %h after rst_fab_n dropped the pass, before the next pass begin",
                                 axi_awaddr));
    end
    if (rst_fab_n === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1)
      w_handshakes++;
  end

  // axi_bready takes the level of rst_fab_n on the 4th or 5th clk_fab edge
  // after each of its edges, the 5th where the synchronizer's first flop
  // takes the edge a cycle late, and keeps its old level before. A pin edge
  // that falls on a clock edge is counted from the next one. The flops start
  // at random, so the check waits for five edges after the first fall.
  realtime fab_pin_changed;
  bit fab_pin_fell;
  bit [4:0] fab_pin_seen;
  int fab_pin_samples;

  always @(rst_fab_n) begin
    fab_pin_changed = $realtime;
    if (rst_fab_n === 1'b0)
      fab_pin_fell = 1'b1;
  end

  always @(posedge clk_fab) begin
    bit level;
    if (fab_pin_samples >= 5) begin
      if (fab_pin_seen[4] == fab_pin_seen[3] && axi_bready !== fab_pin_seen[3])
        tlw_log::error($sformatf("axi_bready %b, but rst_fab_n was %b 4 and 5 clk_fab edges ago",
                                 axi_bready, fab_pin_seen[3]));
      else if ($isunknown(axi_bready))
        tlw_log::error("axi_bready unknown after a reset");
    end
    level = $realtime == fab_pin_changed ? !rst_fab_n : rst_fab_n;
    fab_pin_seen = {fab_pin_seen[3:0], level};
    if (fab_pin_fell)
      fab_pin_samples++;
  end

  // Outputs forced low from the reset edge
  always @(negedge rst_core_n) begin
    #(0.001);
    if (prim_ready !== 1'b0)
      tlw_log::error("prim_ready not low just after rst_core_n fell");
  end

  always @(negedge rst_fab_n) begin
    #(0.001);
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
      tlw_log::error("AXI valid not low just after rst_fab_n fell");
  end

  always @(negedge rst_apb_n) begin
    #(0.001);
    if (apb_pready !== 1'b0)
      tlw_log::error("apb_pready not low just after rst_apb_n fell");
  end

  always @(posedge pclk) begin
    if (checks_on && rst_apb_n !== 1'b1 && apb_pready !== 1'b0)
      tlw_log::error("apb_pready not low while rst_apb_n is low");
    if (checks_on && test_mode === 1'b0 && scan_out !== 16'h0)
      tlw_log::error($sformatf("scan_out %h while test_mode is low", scan_out));
    if (checks_on && rst_apb_n === 1'b1 && $isunknown(apb_irq))
      tlw_log::error("apb_irq unknown out of reset");
  end

  // Stop early once the log is long enough to act on
  always @(posedge clk_fab)
    if (tlw_log::errors >= 25 && !finishing)
      finish_bench();

  // Each test sets its own limit, about four times its simulated time
  initial begin
    forever begin
      #(1000.0);
      if (watchdog_ns > 0.0 && $realtime - test_started_at > watchdog_ns) begin
        tlw_log::error($sformatf("watchdog: test %s still running", test_name));
        finish_bench();
      end
    end
  end

  task automatic finish_bench();
    finishing = 1'b1;
    $display("SUMMARY test=%s seed=%0d passes=%0d words=%0d bursts=%0d/%0d/%0d beats=%0d responses=%0d errors_sent=%0d max_outstanding=%0d",
             test_name, seed, passes_checked, model.words_accepted, u_memory.bursts_by_length[0],
             u_memory.bursts_by_length[1], u_memory.bursts_by_length[2], u_memory.w_count,
             u_memory.b_count, u_memory.error_count, u_memory.max_outstanding);
    if (tlw_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, tlw_log::errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Waiting

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic fab_cycles(int count);
    repeat (count)
      @(posedge clk_fab);
  endtask

  task automatic apb_cycles(int count);
    repeat (count)
      @(posedge pclk);
  endtask

  // Off the clock edges, so that a reset never meets an edge
  task automatic between_core_edges();
    @(posedge clk_core);
    #(core_ns / 4.0);
  endtask

  task automatic wait_sent(int limit = 60000);
    int waited;
    waited = 0;
    while (!u_prim.idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        tlw_log::error($sformatf("%0d words still waiting at the primitive port after %0d cycles",
                                 u_prim.items.size(), limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_accepted(int unsigned count, int limit = 60000);
    int waited;
    waited = 0;
    while (u_prim.accepted < count) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        tlw_log::error($sformatf("only %0d of %0d words taken", u_prim.accepted, count));
        finish_bench();
      end
    end
  endtask

  // Counts one clk_fab cycle of a wait on the AXI side and ends the run when
  // the wait has gone on too long
  task automatic fab_wait(ref int waited, input string what);
    @(posedge clk_fab);
    waited++;
    if (waited == 20000) begin
      tlw_log::error($sformatf("no %s within %0d clk_fab cycles", what, waited));
      finish_bench();
    end
  endtask

  task automatic wait_prim_ready(string what, int limit = 400);
    int waited;
    waited = 0;
    while (prim_ready !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        tlw_log::error($sformatf("prim_ready still low %0d clk_core cycles after %s", limit, what));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Registers

  task automatic apb_write(bit [11:0] address, bit [31:0] value, bit expect_error = 1'b0);
    bit [31:0] unused;
    bit error;
    int wait_states;
    bit timed_out;
    u_apb.transfer(1'b1, address, value, unused, error, wait_states, timed_out);
    if (timed_out)
      tlw_log::error($sformatf("APB write to %h: no apb_pready", address));
    else if (wait_states != 0)
      tlw_log::error($sformatf("APB write to %h took %0d wait states", address, wait_states));
    if (error != expect_error)
      tlw_log::error($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, expect_error));
    model.write_register(address, value);
    if (is_writable(address) && address != REG_IRQ_ENABLE)
      config_changed_at = $realtime;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value, input bit expect_error = 1'b0);
    bit error;
    int wait_states;
    bit timed_out;
    u_apb.transfer(1'b0, address, 32'h0, value, error, wait_states, timed_out);
    if (timed_out)
      tlw_log::error($sformatf("APB read of %h: no apb_pready", address));
    else if (wait_states != 0)
      tlw_log::error($sformatf("APB read of %h took %0d wait states", address, wait_states));
    if (error != expect_error)
      tlw_log::error($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    if ($isunknown(apb_prdata))
      tlw_log::error($sformatf("APB read of %h returned unknown bits", address));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      tlw_log::error($sformatf("%s: register %h reads %h, expected %h (mask %h)",
                               what, address, value, expected, mask));
  endtask

  // Events take up to 18 pclk cycles to arrive, so they are read after that
  task automatic check_events(string what, bit [31:0] care = EVENT_MASK);
    bit [31:0] value;
    apb_cycles(18);
    apb_read(REG_EVENTS, value);
    care = care & ~32'(model.uncertain);
    if ((value & care) != (32'(model.events) & care))
      tlw_log::error($sformatf("%s: EVENTS %h, expected %h", what, value & care, 32'(model.events) & care));
  endtask

  task automatic clear_events();
    bit [31:0] value;
    apb_read(REG_EVENTS, value);
    apb_write(REG_EVENTS, value);
    model.events = '0;
    model.uncertain = '0;
  endtask

  task automatic configure(bit [39:0] heap_base, bit [23:0] heap_lines, bit [39:0] bintab_base,
                           bit [39:0] statelog_base, bit [23:0] statelog_lines, bit [6:0] attr);
    apb_write(REG_HEAP_BASE_LO, heap_base[31:0]);
    apb_write(REG_HEAP_BASE_HI, {24'h0, heap_base[39:32]});
    apb_write(REG_HEAP_LINES, {8'h0, heap_lines});
    apb_write(REG_BINTAB_BASE_LO, bintab_base[31:0]);
    apb_write(REG_BINTAB_BASE_HI, {24'h0, bintab_base[39:32]});
    apb_write(REG_STATELOG_BASE_LO, statelog_base[31:0]);
    apb_write(REG_STATELOG_BASE_HI, {24'h0, statelog_base[39:32]});
    apb_write(REG_STATELOG_LINES, {8'h0, statelog_lines});
    apb_write(REG_AXI_ATTR, {25'h0, attr});
  endtask

  // Heap, bin table and state log in one 16 MB region
  task automatic configure_region(bit [39:0] base, bit [23:0] heap_lines = 24'd65536,
                                  bit [23:0] statelog_lines = 24'd4096, bit [6:0] attr = 7'h03);
    configure(base, heap_lines, base + 40'h40_0000, base + 40'h80_0000, statelog_lines, attr);
  endtask

  function automatic bit [39:0] region(int index);
    return {8'(8'h10 + index), 32'h0} + {8'h0, 4'(rng.next()), 28'h0};
  endfunction

  //--------------------------------------------------------------------------
  // Words

  task automatic send(bit [63:0] word, int idle_before = 0);
    u_prim.push(word, idle_before);
  endtask

  task automatic send_begin(int idle_before = 0);
    while ($realtime - config_changed_at < 14.0 * apb_ns)
      @(posedge pclk);
    send(marker_word(MARKER_BEGIN, 62'(rng.next()) << 17 ^ 62'(rng.next())), idle_before);
  endtask

  task automatic send_end(int idle_before = 0);
    send(marker_word(MARKER_END, 62'(rng.next()) << 21 ^ 62'(rng.next())), idle_before);
  endtask

  task automatic send_box(bit [4:0] x0, bit [4:0] y0, bit [4:0] x1, bit [4:0] y1,
                          bit [31:0] step = 1, int idle_before = 0);
    stamp = stamp + step;
    send(primitive_word(stamp, x0, y0, x1, y1, state_id), idle_before);
  endtask

  task automatic send_bin(int b, bit [31:0] step = 1, int idle_before = 0);
    bit [4:0] x0, y0, x1, y1;
    bin_box(b, x0, y0, x1, y1);
    send_box(x0, y0, x1, y1, step, idle_before);
  endtask

  // Stamp steps, mostly small, with every width class and the early closes
  function automatic bit [31:0] random_step();
    int unsigned pick;
    pick = rng.range(0, 99);
    if (pick < 62)
      return rng.range(1, 4);
    if (pick < 74)
      return rng.range(5, 127);
    if (pick < 84)
      return rng.range(128, 16383);
    if (pick < 92)
      return rng.range(16384, 1 << 22);
    if (pick < 95)
      return rng.range(32'h4000_0000, 32'h7FFF_FFFF);
    if (pick < 98)
      return 0;
    return rng.next();
  endfunction

  typedef struct {
    bit [4:0] x0;
    bit [4:0] y0;
    bit [4:0] x1;
    bit [4:0] y1;
  } box_t;

  typedef struct {
    int unsigned tile;
    int unsigned quad;
    int unsigned block;
    int unsigned walker;
    int unsigned full;
    int unsigned hit;
    int unsigned gap;
    int unsigned state;
    int unsigned hot_size;
  } mix_t;

  box_t hot[$];

  function automatic box_t swap_axes(box_t box);
    box_t swapped;
    swapped.x0 = box.y0;
    swapped.y0 = box.x0;
    swapped.x1 = box.y1;
    swapped.y1 = box.x1;
    return swapped;
  endfunction

  // Kinds are 0 tile, 1 2x2, 2 4x4, 3 walker and 4 full window
  function automatic box_t random_box(int kind);
    box_t box;
    bit [4:0] a, b;
    int cell_x, cell_y;
    case (kind)
      0: begin
        box.x0 = 5'(rng.range(0, 31));
        box.y0 = 5'(rng.range(0, 31));
        box.x1 = box.x0;
        box.y1 = box.y0;
      end
      1: begin
        cell_x = rng.range(0, 15);
        cell_y = rng.range(0, 15);
        box.x0 = 5'(2 * cell_x + int'(rng.range(0, 1)));
        box.x1 = 5'(2 * cell_x + 1);
        box.y0 = 5'(2 * cell_y + int'(rng.range(0, 1)));
        box.y1 = 5'(2 * cell_y + 1);
        if (box.x0 == box.x1 && box.y0 == box.y1)
          box.x0 = 5'(2 * cell_x);
      end
      2: begin
        cell_x = rng.range(0, 7);
        cell_y = rng.range(0, 7);
        box.x0 = 5'(4 * cell_x + int'(rng.range(0, 1)));
        box.x1 = 5'(4 * cell_x + 2 + int'(rng.range(0, 1)));
        a = 5'(4 * cell_y + int'(rng.range(0, 3)));
        b = 5'(4 * cell_y + int'(rng.range(0, 3)));
        box.y0 = a < b ? a : b;
        box.y1 = a < b ? b : a;
        if (rng.chance(50))
          box = swap_axes(box);
      end
      3: begin
        box.x0 = 5'(rng.range(0, 27));
        box.x1 = 5'(int'(box.x0) + int'(rng.range(1, 8)) > 31 ? 31 : int'(box.x0) + int'(rng.range(1, 8)));
        if (box.x0[4:2] == box.x1[4:2])
          box.x1 = {box.x0[4:2] + 3'd1, 2'd0};
        box.y0 = 5'(rng.range(0, 31));
        box.y1 = 5'(int'(box.y0) + int'(rng.range(0, 6)) > 31 ? 31 : int'(box.y0) + int'(rng.range(0, 6)));
        if (rng.chance(50))
          box = swap_axes(box);
      end
      default: begin
        box.x0 = 5'd0;
        box.y0 = 5'd0;
        box.x1 = 5'd31;
        box.y1 = 5'd31;
      end
    endcase
    return box;
  endfunction

  function automatic mix_t default_mix();
    mix_t mix;
    mix.tile = 50;
    mix.quad = 20;
    mix.block = 15;
    mix.walker = 12;
    mix.full = 3;
    mix.hit = 60;
    mix.gap = 10;
    mix.state = 8;
    mix.hot_size = 40;
    return mix;
  endfunction

  task automatic send_random(int count, mix_t mix);
    box_t box;
    int unsigned pick;
    int kind;
    int idle;
    for (int i = 0; i < count; i++) begin
      if (hot.size() > 0 && rng.chance(mix.hit)) begin
        box = hot[rng.range(0, hot.size() - 1)];
      end else begin
        pick = rng.range(0, mix.tile + mix.quad + mix.block + mix.walker + mix.full - 1);
        if (pick < mix.tile)
          kind = 0;
        else if (pick < mix.tile + mix.quad)
          kind = 1;
        else if (pick < mix.tile + mix.quad + mix.block)
          kind = 2;
        else if (pick < mix.tile + mix.quad + mix.block + mix.walker)
          kind = 3;
        else
          kind = 4;
        box = random_box(kind);
        hot.push_back(box);
        if (hot.size() > mix.hot_size)
          void'(hot.pop_front());
      end
      if (rng.chance(mix.state))
        state_id = 10'(rng.next());
      idle = rng.chance(mix.gap) ? int'(rng.range(1, 4)) : 0;
      send_box(box.x0, box.y0, box.x1, box.y1, random_step(), idle);
    end
  endtask

  //--------------------------------------------------------------------------
  // Passes

  // PASS_DONE, and apb_irq when it is the only enabled event, must not be
  // seen while a burst of the pass waits for its response
  function automatic void check_answered(string seen);
    int pass;
    int waiting;
    pass = model.finished[0].pass_index;
    waiting = u_memory.unanswered(pass);
    if (waiting != 0)
      tlw_log::error($sformatf("%s seen with %0d bursts of pass %0d unanswered", seen, waiting, pass));
  endfunction

  task automatic wait_pass_done(bit use_irq, realtime limit_ns, output bit [31:0] events);
    realtime start;
    start = $realtime;
    events = 32'h0;
    forever begin
      if (use_irq) begin
        while (apb_irq !== 1'b1 && $realtime - start < limit_ns)
          @(posedge pclk);
        if (apb_irq === 1'b1 && model.registers[REG_IRQ_ENABLE] == 32'h1 << EV_PASS_DONE)
          check_answered("apb_irq of PASS_DONE");
      end else begin
        apb_cycles(4);
      end
      apb_read(REG_EVENTS, events);
      if (events[EV_PASS_DONE]) begin
        check_answered("PASS_DONE");
        return;
      end
      if ($realtime - start >= limit_ns) begin
        tlw_log::error($sformatf("no PASS_DONE within %0.0f ns (EVENTS %h)", limit_ns, events));
        finish_bench();
      end
    end
  endtask

  // Memory, EVENTS, counters and STATUS after a pass
  task automatic check_pass_result(string what);
    tlw_pass_result result;
    bit [31:0] care;
    bit [31:0] value;
    bit quiet;

    result = model.pass_done();
    if (result == null) begin
      tlw_log::error($sformatf("%s: PASS_DONE with no pass ended", what));
      return;
    end
    void'(u_memory.check_pass(result));
    passes_checked++;

    // Another pass already under way changes every bit but PASS_DONE
    quiet = !model.pass_open && !model.discarding && model.finished.size() == 0 && u_prim.idle();
    care = quiet ? EVENT_MASK : 32'h1;
    apb_cycles(14);
    apb_read(REG_EVENTS, value);
    care = care & ~32'(model.uncertain);
    if ((value & care) != (32'(model.events) & care))
      tlw_log::error($sformatf("%s: pass %0d EVENTS %h, expected %h", what, result.pass_index,
                               value & care, 32'(model.events) & care));
    apb_write(REG_EVENTS, value & (quiet ? EVENT_MASK : 32'h1));

    if (quiet) begin
      check_register(REG_PRIM_COUNT, result.prim_count, 32'hFFFF_FFFF, {what, " PRIM_COUNT"});
      check_register(REG_LINE_COUNT, result.line_count, 32'hFFFF_FFFF, {what, " LINE_COUNT"});
      check_register(REG_STATE_COUNT, result.state_count, 32'hFFFF_FFFF, {what, " STATE_COUNT"});
      check_register(REG_STATUS, 32'h0, 32'h7, {what, " STATUS"});
    end
  endtask

  task automatic wait_pass_open(int limit = 60000);
    int waited;
    waited = 0;
    while (!model.pass_open) begin
      @(posedge clk_core);
      waited++;
      if (waited == limit) begin
        tlw_log::error("pass begin not taken");
        finish_bench();
      end
    end
  endtask

  // Several passes can be queued, and PASS_DONE is one sticky bit, so each
  // pass is checked as soon as its pass end word has been taken.
  task automatic finish_pass(string what, bit use_irq = 1'b0, realtime limit_ns = 100000.0);
    bit [31:0] events;
    int waited;
    waited = 0;
    while (model.finished.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited == 200000) begin
        tlw_log::error($sformatf("%s: pass end word not taken", what));
        finish_bench();
      end
    end
    wait_pass_done(use_irq, limit_ns, events);
    if (events[EV_PASS_DONE])
      check_pass_result(what);
  endtask

  // A pass with a few primitives to check that the block works again
  task automatic short_pass(string what, int count = 12);
    send_begin();
    for (int i = 0; i < count; i++)
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), random_step());
    send_end();
    finish_pass(what);
  endtask

  task automatic fabric(int unsigned ready_percent, int unsigned delay_max, int unsigned error_percent = 0);
    u_memory.aw_ready_percent = ready_percent;
    u_memory.w_ready_percent = ready_percent;
    u_memory.b_delay_min = 0;
    u_memory.b_delay_max = delay_max;
    u_memory.error_percent = error_percent;
    u_memory.hold_ready_low = 1'b0;
    u_memory.w_ready_period = 0;
    u_memory.hold_responses = 1'b0;
    u_memory.response_gap = 0;
  endtask

  //--------------------------------------------------------------------------
  // Resets

  function automatic realtime core_reset_minimum();
    return 40.0 * core_ns > 3.0 * apb_ns ? 40.0 * core_ns : 3.0 * apb_ns;
  endfunction

  // The pclk side may or may not count a pass begin or end that the core took
  // within 12 pclk cycles before the reset, so PASS_DROPPED is left open then.
  task automatic core_reset(realtime length, int ready_limit = 400);
    if ($realtime - last_marker_time < 12.5 * apb_ns)
      model.uncertain[EV_PASS_DROPPED] = 1'b1;
    model.reset_core();
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    wait_prim_ready("rst_core_n rose", ready_limit);
  endtask

  task automatic fab_reset(realtime length);
    if ($realtime - last_marker_time < 12.5 * apb_ns)
      model.uncertain[EV_PASS_DROPPED] = 1'b1;
    model.reset_fab();
    rst_fab_n = 1'b0;
    #(length);
    rst_fab_n = 1'b1;
    wait_prim_ready("rst_fab_n rose");
  endtask

  // Time from a rising rst_core_n or rst_fab_n to prim_ready, as the
  // interface bounds it. The sweep bound is in clk_core cycles. A clk_core
  // reset may also wait for the answers to every burst whose address was
  // presented before the pin rose, and then takes cycles of both clocks, and
  // a clk_fab reset takes cycles of both clocks after its pin rises. The bad
  // case of the clock_ratio run tightens the sweep bound with
  // +reset_ready_cycles.
  localparam int READY_SWEEP_CYCLES = 262;
  localparam int READY_ANSWER_CORE_CYCLES = 20;
  localparam int READY_ANSWER_FAB_CYCLES = 12;
  localparam int READY_FAB_RESET_CORE_CYCLES = 16;
  localparam int READY_FAB_RESET_FAB_CYCLES = 12;
  int reset_ready_cycles = READY_SWEEP_CYCLES;

  // One side reset at its minimum length, with a prompt fabric, in mid-pass
  // or just after the address of a bin table burst. The handshake and the
  // sweep that follow a dropped pass hold prim_ready low for more than 256
  // cycles, and the time counts to the end of that stretch, since a clk_fab
  // reset reaches prim_ready only after it has ended.
  task automatic time_reset_to_ready(bit fab_side, bit in_dump, mix_t mix);
    int unsigned target;
    realtime rise_time;
    longint rise_cycle;
    longint cycles;
    longint bound;
    int unsigned owed;
    int unsigned answered;
    int low_cycles;
    string what;
    if (fab_side)
      what = "rst_fab_n";
    else
      what = "rst_core_n";
    what = $sformatf("%s %s at clk_core %0.3f ns, clk_fab %0.3f ns", what,
                     in_dump ? "in the dump" : "in mid-pass", core_ns, fab_ns);
    fabric(100, 4);
    send_begin();
    if (in_dump) begin
      target = u_prim.accepted + 42;
      send_random(40, mix);
      send_end();
      wait_accepted(target);
      wait_dump_beats(0);
      #(fab_ns / 4.0);
    end else begin
      target = u_prim.accepted + 120;
      send_random(300, mix);
      send_end();
      wait_accepted(target);
      between_core_edges();
    end
    if ($realtime - last_marker_time < 12.5 * apb_ns)
      model.uncertain[EV_PASS_DROPPED] = 1'b1;
    if (fab_side) begin
      model.reset_fab();
      rst_fab_n = 1'b0;
      #(8.0 * fab_ns);
      rst_fab_n = 1'b1;
    end else begin
      model.reset_core();
      rst_core_n = 1'b0;
      #(core_reset_minimum());
      rst_core_n = 1'b1;
    end
    rise_time = $realtime;
    rise_cycle = core_cycle;
    owed = u_memory.outstanding + (axi_awvalid === 1'b1 ? 1 : 0);
    answered = u_memory.b_count;

    low_cycles = 0;
    while (!(prim_ready === 1'b1 && low_cycles > 200)) begin
      @(posedge clk_core);
      if (prim_ready !== 1'b1)
        low_cycles++;
      else if (low_cycles <= 200)
        low_cycles = 0;
      if (core_cycle - rise_cycle > 20000) begin
        tlw_log::error($sformatf("%s: prim_ready not back within 20,000 clk_core cycles", what));
        return;
      end
    end
    cycles = core_cycle - rise_cycle;

    if (fab_side) begin
      bound = READY_FAB_RESET_CORE_CYCLES + longint'($ceil(READY_FAB_RESET_FAB_CYCLES * fab_ns / core_ns));
    end else if (owed != 0 && u_memory.b_count >= answered + owed) begin
      bound = longint'($ceil((u_memory.last_b_time - rise_time) / core_ns)) + READY_ANSWER_CORE_CYCLES
            + longint'($ceil(READY_ANSWER_FAB_CYCLES * fab_ns / core_ns));
    end else begin
      bound = 0;
      if (owed != 0)
        tlw_log::error($sformatf("%s: prim_ready rose before the fabric answered %0d bursts", what, owed));
    end
    if (bound < reset_ready_cycles)
      bound = reset_ready_cycles;
    tlw_log::note($sformatf("%s: prim_ready rose %0d clk_core cycles after the reset, %0d bursts owed, bound %0d",
                            what, cycles, owed, bound));
    if (cycles > bound)
      tlw_log::error($sformatf("%s: prim_ready rose %0d clk_core cycles after the reset, bound %0d",
                               what, cycles, bound));
    check_dropped(what);
  endtask

  // A quarter cycle after a pclk edge
  task automatic apb_reset(realtime length);
    @(posedge pclk);
    #(apb_ns / 4.0);
    apb_reset_now(length);
  endtask

  // apb_pready must come back 4 pclk cycles after the reset
  task automatic apb_reset_now(realtime length);
    bit [31:0] value;
    bit error;
    int wait_states;
    bit timed_out;
    int edge_count;
    model.reset_apb();
    rst_apb_n = 1'b0;
    #(length);
    @(posedge pclk);
    #(apb_ns / 4.0);
    rst_apb_n = 1'b1;
    config_changed_at = $realtime;
    u_apb.transfer(1'b0, REG_ID, 32'h0, value, error, wait_states, timed_out);
    edge_count = 3 + wait_states;
    if (timed_out || edge_count < 4 || edge_count > 6)
      tlw_log::error($sformatf("apb_pready first seen %0d pclk edges after rst_apb_n rose", edge_count));
    if (!timed_out && (value != ID_VALUE || error))
      tlw_log::error($sformatf("ID reads %h after the pclk reset", value));
  endtask

  // All three together, from whatever state the design is in
  task automatic reset_all(bit minimum);
    realtime core_length, fab_length, apb_length;
    core_length = core_reset_minimum();
    fab_length = 8.0 * fab_ns;
    apb_length = 4.0 * apb_ns;
    if (!minimum) begin
      core_length = 3.0 * core_length;
      fab_length = 3.0 * fab_length;
      apb_length = 3.0 * apb_length;
    end
    u_memory.active = 1'b0;
    model.reset_all();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;

    // A word waits through the reset and is discarded after it
    u_prim.flush();
    send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
    fork
      begin
        #(core_length);
        rst_core_n = 1'b1;
      end
      begin
        #(fab_length);
        rst_fab_n = 1'b1;
      end
      begin
        #(apb_length);
        rst_apb_n = 1'b1;
      end
    join
    config_changed_at = $realtime;
    checks_on = 1'b1;
    fab_cycles(2);
    u_memory.active = 1'b1;
    wait_prim_ready("the resets rose");
    apb_cycles(6);
  endtask

  task automatic check_register_defaults(string what);
    bit [11:0] address;
    for (int i = 0; i < 'h60; i += 4) begin
      address = 12'(i);
      if (is_writable(address) || address == REG_ID)
        check_register(address, register_reset(address), 32'hFFFF_FFFF, what);
    end
  endtask

  // A pass long enough to be reset in its middle, well clear of its markers
  task automatic start_long_pass(mix_t mix);
    send_begin();
    send_random(600, mix);
    send_end();
    wait_pass_open();
    apb_cycles(13);
  endtask

  task automatic check_dropped(string what);
    wait_sent();
    check_events({what, ", after the dropped pass"});
    check_register(REG_STATUS, model.status(), 32'h7, {what, " STATUS"});
    clear_events();
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // Steady-state cycles per 1,000 accepted primitives with prim_valid held
  // high, on hits over 48 tile bins or on misses over 1,024 that each evict a
  // written-to victim
  task automatic measure_throughput(bit misses, string what, output longint cycles);
    int count;
    int rotation;
    int skip;
    send_begin();
    if (!misses)
      for (int b = 0; b < 48; b++)
        send_bin(b, 1);
    wait_sent();
    count = misses ? 2200 : 1200;
    rotation = misses ? 1024 : 48;
    skip = misses ? 1100 : 100;
    accept_cycles.delete();
    record_accepts = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 0)
        state_id = 10'(rng.next());
      send_bin(i % rotation, 1);
    end
    wait_sent();
    record_accepts = 1'b0;
    cycles = accept_cycles.size() > skip + 1000 ? accept_cycles[skip + 1000] - accept_cycles[skip] : -1;
    send_end();
    finish_pass(what);
  endtask

  // The heaviest miss stream: 512 tile bins in turn, so that each primitive
  // misses and evicts a written-to victim, with a state line every 16
  // primitives. Each line opens at fill 4, takes a 2-byte entry and then
  // 4-byte entries up to fill 26, and the next entry closes it, so a bin's
  // lines repeat every seven turns. Bin b is in step (turn + b) mod 7 of that
  // cycle, so that every seven primitives in a row carry one step each, and
  // it opens its first line in the turn that makes this so. Stamps are set
  // slot by slot, as if every bin took part from the first turn, which keeps
  // them rising. The figure is the mean over seven whole turns. With
  // +heavy_in_step every bin takes the same step in a turn instead, so that
  // the words completed in a turn come from every primitive of it.
  localparam int HEAVY_BINS = 512;
  localparam int HEAVY_STEPS = 7;
  localparam bit [31:0] HEAVY_SHORT_DELTA = 32'd16380;
  localparam bit [31:0] HEAVY_LONG_DELTA = 32'd16390;

  task automatic measure_heavy(string what, output longint cycles);
    bit [31:0] slot_stamp [HEAVY_BINS];
    bit [31:0] previous;
    bit [4:0] x0, y0, x1, y1;
    int first;
    int last;
    int sent;
    bit in_step;
    in_step = $test$plusargs("heavy_in_step");
    send_begin();
    accept_cycles.delete();
    record_accepts = 1'b1;
    sent = 0;
    previous = stamp;
    for (int turn = 0; turn <= 2 * HEAVY_STEPS; turn++) begin
      if (turn == HEAVY_STEPS)
        first = sent;
      if (turn == 2 * HEAVY_STEPS)
        last = sent;
      for (int b = 0; b < HEAVY_BINS; b++) begin
        int step;
        step = (turn + (in_step ? 0 : b)) % HEAVY_STEPS;
        if (turn == 0)
          slot_stamp[b] = previous + 32;
        else
          slot_stamp[b] += step == 1 ? HEAVY_SHORT_DELTA : HEAVY_LONG_DELTA;
        if (slot_stamp[b] - previous == 0 || slot_stamp[b] - previous > 32'd4096)
          tlw_log::error($sformatf("bench: heavy stream stamps out of order at bin %0d", b));
        previous = slot_stamp[b];

        // Bins join in their opening step
        if (turn >= HEAVY_STEPS || in_step || turn >= (HEAVY_STEPS - b % HEAVY_STEPS) % HEAVY_STEPS) begin
          if (sent % 4 == 0)
            state_id = 10'(rng.next());
          bin_box(b, x0, y0, x1, y1);
          stamp = slot_stamp[b];
          send(primitive_word(stamp, x0, y0, x1, y1, state_id));
          sent++;
        end
        if (turn == 2 * HEAVY_STEPS && b == 32)
          break;
      end
    end
    wait_sent();
    record_accepts = 1'b0;
    if (accept_cycles.size() > last)
      cycles = ((accept_cycles[last] - accept_cycles[first]) * 1000 + (last - first) / 2) / (last - first);
    else
      cycles = -1;
    send_end();
    finish_pass(what);
  endtask

  // The goals themselves are judged on the workload run's figures, so here a
  // later measurement is held to an earlier one of the same run
  task automatic measure_both(string what, output longint hit_cycles, output longint miss_cycles);
    fabric(100, 4);
    u_prim.gap_percent = 0;
    measure_throughput(1'b0, {what, ", hits"}, hit_cycles);
    measure_throughput(1'b1, {what, ", misses"}, miss_cycles);
    if (hit_cycles < 0 || miss_cycles < 0)
      tlw_log::error($sformatf("%s: too few primitives taken to measure throughput", what));
  endtask

  task automatic test_workload();
    longint hit_cycles;
    longint miss_cycles;
    longint heavy_cycles;
    mix_t mix;
    watchdog_ns = 2.0e5;
    configure_region(region(0));
    fabric(100, 4);
    u_prim.gap_percent = 0;

    measure_throughput(1'b0, "hit workload", hit_cycles);
    measure_throughput(1'b1, "miss workload", miss_cycles);
    measure_heavy("heaviest miss stream", heavy_cycles);
    if (hit_cycles < 0 || miss_cycles < 0 || heavy_cycles < 0)
      tlw_log::error("too few primitives taken to measure throughput");
    else begin
      $display("FIGURE hit_cycles_per_kprim %0d", hit_cycles);
      $display("FIGURE miss_cycles_per_kprim %0d", miss_cycles);
      $display("FIGURE miss_heavy_cycles_per_kprim %0d", heavy_cycles);
    end

    // Sustained pass with realistic traffic for the power estimate, and a
    // stretch with a new state on every primitive
    apb_write(REG_IRQ_ENABLE, 32'h1 << EV_PASS_DONE);
    fabric(90, 12);
    u_prim.gap_percent = 5;
    mix = default_mix();
    mix.walker = 6;
    mix.full = 1;
    mix.hit = 70;
    send_begin();
    send_random(1500, mix);
    mix.state = 100;
    send_random(500, mix);
    mix.state = 8;
    send_random(1500, mix);
    send_end();
    finish_pass("sustained workload", 1'b1);
  endtask

  task automatic test_random();
    mix_t mix;
    bit chained;
    bit next_chained;
    int passes;
    watchdog_ns = 3.0e5;
    passes = 6;
    chained = 1'b0;
    for (int p = 0; p < passes; p++) begin
      next_chained = (p == 1 || p == 3);
      if (!chained) begin
        configure_region(region(p), 24'(1344 + rng.range(1500, 6000)), 24'(rng.range(16, 1024)), 7'(rng.next()));
        send_begin();
      end
      wait_pass_open();

      // The next pass's configuration, written while this one runs
      if (next_chained)
        configure_region(region(p + 1), 24'(1344 + rng.range(1500, 6000)), 24'(rng.range(16, 1024)), 7'(rng.next()));

      fabric(rng.range(30, 100), rng.range(0, 30));
      u_prim.gap_percent = rng.range(0, 20);
      mix = default_mix();
      case (p % 4)
        1: begin
          mix.hit = 85;
          mix.hot_size = 24;
        end
        2: mix.hit = 15;
        3: begin
          mix.walker = 30;
          mix.full = 8;
        end
        default: ;
      endcase
      send_random(int'(rng.range(250, 500)), mix);

      // The front end sends pass end 8 cycles after its last primitive
      if (p % 2 == 1)
        send_end(7);
      else
        send_end();
      if (next_chained)
        send_begin();
      finish_pass($sformatf("random pass %0d", p));
      chained = next_chained;
    end
  endtask

  // Fills bin b up to the fill given with its smallest entries, then sends
  // the closing primitive and two hits right behind it.
  task automatic close_then_hit(int b, int fill, bit [31:0] closing_step);
    int current;
    bit coarse;
    coarse = b >= 1024;
    send_bin(b, 1);
    current = 4;
    while (current < fill) begin
      send_bin(b, 1);
      current += coarse ? 2 : 1;
    end
    send_bin(b, closing_step);
    send_bin(b, 1);
    send_bin(b, 1);
  endtask

  // A miss on a bin that was evicted at fill 4, with a delta of 2^30 and a
  // new state, while the fabric stalls behind a number of queued writes
  task automatic stalled_early_close(int queued, string what);
    send_begin();
    send_bin(1000, 1);
    for (int b = 0; b < 80; b++)
      send_bin(b, 1);
    wait_sent();
    u_memory.hold_ready_low = 1'b1;
    for (int i = 0; i < queued; i++)
      send_bin(100 + i, 1);
    state_id = state_id + 10'd1;
    send_bin(1000, 32'h4000_0000);
    repeat (3)
      send_bin(1000, 1);
    fab_cycles(300);
    fabric(20, 3);
    wait_sent();
    fabric(100, 4);
    send_end();
    finish_pass(what);
  endtask

  task automatic test_directed();
    bit [39:0] base;
    bit [39:0] address;
    bit [7:0] example[11];
    bit [63:0] entry;
    watchdog_ns = 2.0e5;
    base = region(0);
    configure_region(base);
    fabric(100, 3);
    u_prim.gap_percent = 0;

    // State 0 right after reset still gets a record
    state_id = 10'd0;
    send_begin();

    // The specification's example in tile bin 0
    send(primitive_word(32'd100, 5'd0, 5'd0, 5'd0, 5'd0, state_id));
    send(primitive_word(32'd101, 5'd0, 5'd0, 5'd0, 5'd0, state_id));
    send(primitive_word(32'd300, 5'd0, 5'd0, 5'd0, 5'd0, state_id));
    send(primitive_word(32'd70000, 5'd0, 5'd0, 5'd0, 5'd0, state_id));
    stamp = 32'd80000;

    // Fill 27, then a medium entry closes the line (first allocated line)
    close_then_hit(1, 27, 200);

    // Back-to-back hits where the first closes the line, every width class
    close_then_hit(2, 28, 1);
    close_then_hit(3, 27, 200);
    close_then_hit(4, 25, 20000);
    close_then_hit(5, 20, 32'h4000_0000);
    close_then_hit(6, 9, 0);
    close_then_hit(1030, 28, 1);
    close_then_hit(1031, 26, 20000);
    close_then_hit(1032, 12, 32'h4000_0000);
    close_then_hit(1290, 28, 1);
    close_then_hit(1291, 26, 20000);
    close_then_hit(1292, 16, 0);

    // Delta boundaries, at the tile and a coarse level
    state_id = 10'd3;
    send_bin(400, 1);
    send_bin(400, 127);
    send_bin(400, 128);
    send_bin(400, 16383);
    send_bin(400, 16384);
    send_bin(400, 32'h3FFF_FFFF);
    send_bin(400, 1);
    send_bin(400, 32'h4000_0000);
    send_bin(400, 0);
    send_bin(400, 0);
    send_bin(1100, 1);
    send_bin(1100, 1);
    send_bin(1100, 16383);
    send_bin(1100, 16384);
    send_bin(1100, 32'h3FFF_FFFF);
    send_bin(1100, 32'h4000_0000);

    // Stamps that wrap
    stamp = 32'hFFFF_FFF0;
    send_bin(401, 1);
    send_bin(401, 20);
    send_bin(401, 3);

    // Evictions at fill 5, 10, 16 and 17, then more entries and a close
    send_bin(100, 1);
    send_bin(100, 1);
    send_bin(101, 1);
    repeat (6)
      send_bin(101, 1);
    send_bin(102, 1);
    repeat (12)
      send_bin(102, 1);
    send_bin(103, 1);
    repeat (13)
      send_bin(103, 1);
    for (int b = 200; b < 320; b++)
      send_bin(b, 1);
    for (int b = 100; b < 104; b++) begin
      repeat (5)
        send_bin(b, 3);
      send_bin(b, 32'h4000_0000);
      send_bin(b, 2);
    end

    // The walker x 3 to 4, y 3 to 4 closes four full lines, which must open
    // new lines in row order
    for (int b = 1280; b < 1290; b++)
      if (b == 1280 || b == 1281 || b == 1288 || b == 1289) begin
        send_bin(b, 1);
        repeat (12)
          send_bin(b, 1);
      end
    send_box(5'd3, 5'd3, 5'd4, 5'd4, 1);
    send_box(5'd3, 5'd3, 5'd4, 5'd4, 1);

    // A full-window walker followed at once by hits
    for (int b = 700; b < 708; b++)
      send_bin(b, 1);
    send_box(5'd0, 5'd0, 5'd31, 5'd31, 5);
    for (int i = 0; i < 16; i++)
      send_bin(700 + i % 8, 1);

    // Short lines left open at pass end
    for (int b = 500; b < 507; b++) begin
      send_bin(b, 1);
      repeat (int'(b - 500) * 4)
        send_bin(b, 1);
    end

    state_id = 10'd44;
    send_bin(600, 1);
    send_end();
    finish_pass("line cases");

    // Typed-in bytes of the specification's example
    example = '{8'h64, 8'h00, 8'h00, 8'h00, 8'h01, 8'h80, 8'hC7, 8'hC0, 8'h01, 8'h10, 8'h44};
    foreach (example[i])
      if (u_memory.peek(base + 40'(i)) != example[i])
        tlw_log::error($sformatf("example line byte %0d is %h, expected %h",
                                 i, u_memory.peek(base + 40'(i)), example[i]));
    for (int i = 0; i < 8; i++)
      entry[8*i +: 8] = u_memory.peek(base + 40'h40_0000 + 40'(i));
    if (entry[63] != 1'b1 || entry[36:32] != 5'd11 || entry[60:37] != 24'd0 || entry[31:0] != 32'd70000
        || entry[62] != ^entry[61:0])
      tlw_log::error($sformatf("bin table entry of the example bin is %h", entry));
    address = base + 40'd32 + 40'd27;
    if (u_memory.peek(address) != 8'h00 || u_memory.peek(address + 1) != 8'h40 || u_memory.peek(address + 2) != 8'h05)
      tlw_log::error("line closed at fill 27 lacks its padding or its link to line 1,344");

    // The next pass starts in the state that this one ended in
    send_begin();
    send_bin(7, 1);
    send_bin(8, 1);
    send_end();
    finish_pass("state record at pass begin");
    if (u_memory.peek(base + 40'h80_0004) != 8'd44)
      tlw_log::error("no state record for the first primitive of the pass");

    // The 14-word miss with the fabric stalled, behind more or fewer writes
    for (int queued = 40; queued < 46; queued += 2)
      stalled_early_close(queued, $sformatf("early close on a miss behind %0d misses", queued));
  endtask

  task automatic test_errors();
    bit [31:0] value;
    bit [11:0] unmapped[$];
    bit [11:0] address;
    bit [31:0] pattern;
    bit [39:0] base;
    watchdog_ns = 3.0e5;

    // Reset values
    check_register_defaults("after reset");
    check_register(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after reset");
    check_register(REG_STATUS, model.status(), 32'hFFFF_FFFF, "STATUS after reset");
    check_register(REG_PRIM_COUNT, 32'h0, 32'hFFFF_FFFF, "PRIM_COUNT after reset");
    check_register(REG_LINE_COUNT, 32'h0, 32'hFFFF_FFFF, "LINE_COUNT after reset");
    check_register(REG_STATE_COUNT, 32'h0, 32'hFFFF_FFFF, "STATE_COUNT after reset");
    if (apb_irq !== 1'b0)
      tlw_log::error("apb_irq high after reset");

    // Unmapped addresses read 0 and answer with pslverr
    for (int i = 0; i < 'h80; i += 4)
      if (!is_mapped(12'(i)))
        unmapped.push_back(12'(i));
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h7FC);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      if (value != 32'h0)
        tlw_log::error($sformatf("unmapped %h reads %h", unmapped[i], value));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_register_defaults("after writes to unmapped addresses");

    // Read-only registers ignore writes and raise RO_WRITE
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'h7);
    apb_write(REG_PRIM_COUNT, 32'hFFFF_FFFF);
    apb_write(REG_LINE_COUNT, 32'hFFFF_FFFF);
    apb_write(REG_STATE_COUNT, 32'hFFFF_FFFF);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_register(REG_STATUS, model.status(), 32'hFFFF_FFFF, "STATUS after a write");
    check_register(REG_PRIM_COUNT, 32'h0, 32'hFFFF_FFFF, "PRIM_COUNT after a write");
    check_register(REG_LINE_COUNT, 32'h0, 32'hFFFF_FFFF, "LINE_COUNT after a write");
    check_register(REG_STATE_COUNT, 32'h0, 32'hFFFF_FFFF, "STATE_COUNT after a write");
    check_events("writes to read-only registers");

    // Writable fields
    for (int i = 0; i < 'h60; i += 4) begin
      address = 12'(i);
      if (!is_writable(address))
        continue;
      apb_write(address, 32'hFFFF_FFFF);
      check_register(address, register_mask(address), 32'hFFFF_FFFF, "all ones written");
      pattern = rng.next();
      apb_write(address, pattern);
      check_register(address, pattern & register_mask(address), 32'hFFFF_FFFF, "pattern written");
      apb_write(address, 32'h0);
      check_register(address, 32'h0, 32'hFFFF_FFFF, "zero written");
    end

    // Words before the first pass begin are discarded without an event
    send_bin(5, 1);
    send_end();
    wait_sent();
    check_events("words before the first pass");
    check_register(REG_STATUS, model.status(), 32'hFFFF_FFFF, "STATUS while discarding");

    base = region(0);
    configure_region(base);
    fabric(100, 4);
    u_prim.gap_percent = 0;

    // A pass for the counters before the error cases
    send_begin();
    send_random(150, default_mix());
    send_end();
    finish_pass("first pass");

    // Words outside a pass
    send_bin(5, 1);
    send_end();
    wait_sent();
    check_events("primitive and pass end outside a pass");
    clear_events();

    // Reserved marker, with its interrupt masked, then enabled
    apb_write(REG_IRQ_ENABLE, 32'h0);
    send_begin();
    send_random(20, default_mix());
    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
    wait_sent();
    check_events("reserved marker", EVENT_MASK & ~32'h1);
    apb_cycles(3);
    if (apb_irq !== 1'b0)
      tlw_log::error("apb_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h1 << EV_MARKER);
    apb_cycles(3);
    if (apb_irq !== 1'b1)
      tlw_log::error("apb_irq low with MARKER set and enabled");

    // Writing 1 to a clear bit, and 0 to a set one, changes nothing
    apb_write(REG_EVENTS, 32'h1 << EV_BOX);
    apb_write(REG_EVENTS, 32'h0);
    check_events("EVENTS after writes that clear nothing", EVENT_MASK & ~32'h1);
    apb_cycles(3);
    if (apb_irq !== 1'b1)
      tlw_log::error("apb_irq fell without a clear");
    apb_write(REG_EVENTS, 32'h1 << EV_MARKER);
    apb_cycles(3);
    if (apb_irq !== 1'b0)
      tlw_log::error("apb_irq still high after MARKER was cleared");
    check_events("EVENTS after the MARKER clear", EVENT_MASK & ~32'h1);

    // Bad boxes, one axis at a time and both
    send_box(5'd9, 5'd2, 5'd8, 5'd2, 1);
    send_box(5'd2, 5'd9, 5'd2, 5'd8, 1);
    send_box(5'd31, 5'd31, 5'd0, 5'd0, 1);
    send_random(20, default_mix());
    wait_sent();
    check_events("bad boxes", EVENT_MASK & ~32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h1 << EV_BOX);
    apb_cycles(3);
    if (apb_irq !== 1'b1)
      tlw_log::error("apb_irq low with BOX set and enabled");

    // Pass begin inside a pass, then two events in adjacent cycles
    send_begin();
    send_random(20, default_mix());
    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
    send_box(5'd7, 5'd1, 5'd6, 5'd1, 1);
    send_random(20, default_mix());
    send_end();
    apb_write(REG_IRQ_ENABLE, EVENT_MASK);
    finish_pass("pass with discarded words", 1'b1);
    apb_cycles(3);
    if (apb_irq !== 1'b0)
      tlw_log::error("apb_irq still high after EVENTS was cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // SLVERR and DECERR responses
    fabric(80, 10, 20);
    send_begin();
    send_random(250, default_mix());
    send_end();
    finish_pass("pass with error responses");
    if (u_memory.error_count == 0)
      tlw_log::error("bench: no error response was sent");
    fabric(100, 6);
    short_pass("pass after error responses");

    // Heap limit among the allocated lines
    configure_region(base, 24'd1400);
    send_begin();
    for (int i = 0; i < 30; i++)
      for (int b = 0; b < 20; b++)
        send_bin(40 * b, 20000 + i);
    send_end();
    finish_pass("heap limit at line 1,400");

    // Heap limit below the first lines
    configure_region(base, 24'd1000);
    send_begin();
    for (int i = 0; i < 10; i++)
      for (int b = 990; b < 1010; b++)
        send_bin(b, 20000);
    send_bin(1100, 1);
    send_bin(1300, 1);
    send_end();
    finish_pass("heap limit at line 1,000");

    // No allocated line fits, then no line at all
    configure_region(base, 24'd1344);
    send_begin();
    for (int i = 0; i < 12; i++)
      send_bin(1343, 20000);
    send_end();
    finish_pass("heap limit at line 1,344");
    configure_region(base, 24'd0);
    short_pass("heap of no lines");

    // State log of two lines, thirteen records
    configure_region(base, 24'd65536, 24'd2);
    send_begin();
    for (int i = 0; i < 13; i++) begin
      state_id = 10'(100 + i);
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
    end
    send_end();
    finish_pass("state log limit");

    // Exactly four records in one line
    configure_region(base, 24'd65536, 24'd1);
    send_begin();
    for (int i = 0; i < 4; i++) begin
      state_id = 10'(200 + i);
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
    end
    send_end();
    finish_pass("state log exactly full");

    // Passes back to back on one state ID and with small limits. The allocators
    // restart and the first primitive of each pass gets a record
    configure_region(region(1), 24'd1360, 24'd1);
    state_id = 10'd300;
    for (int p = 0; p < 3; p++) begin
      send_begin();
      for (int i = 0; i < 40; i++) begin
        if (i % 8 == 7)
          state_id = state_id + 10'd1;
        send_bin(10 + p, 30000);
      end
      send_end();
    end
    for (int p = 0; p < 3; p++)
      finish_pass($sformatf("back-to-back pass %0d", p));
  endtask

  // The fabric holds back every response from the first bin table burst on
  // until the bursts waiting for one have stopped growing, which must be nine
  // or more (over 256 FIFO words), and then answers one in every gap cycles
  task automatic held_dump_responses(int unsigned gap);
    int waiting;
    int settled;
    string what;
    what = $sformatf("bin table bursts answered one in %0d cycles after a hold", gap);
    fabric(100, 4);
    apb_write(REG_IRQ_ENABLE, 32'h1 << EV_PASS_DONE);
    send_begin();
    send_random(100, default_mix());
    send_end();
    wait_dump_beats(0);
    u_memory.hold_responses = 1'b1;
    waiting = 0;
    settled = 0;
    while (settled < 100) begin
      @(posedge clk_fab);
      settled = u_memory.b_queue.size() == waiting ? settled + 1 : 0;
      waiting = u_memory.b_queue.size();
    end
    tlw_log::note($sformatf("%s: %0d bursts waited for their response", what, waiting));
    if (waiting < 9)
      tlw_log::error($sformatf("bench: only %0d bursts waited for their response", waiting));
    u_memory.response_gap = gap;
    u_memory.hold_responses = 1'b0;
    finish_pass(what, 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    fabric(100, 4);
  endtask

  task automatic test_stall();
    mix_t mix;
    watchdog_ns = 3.0e5;
    configure_region(region(0));
    fabric(100, 4);
    u_prim.gap_percent = 0;

    // Full-window walkers and hits with awready and wready low for 2,000 cycles
    send_begin();
    wait_pass_open();
    for (int i = 0; i < 30; i++)
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
    wait_sent();
    u_memory.hold_ready_low = 1'b1;
    ready_low_cycles = 0;
    for (int i = 0; i < 24; i++) begin
      send_box(5'd0, 5'd0, 5'd31, 5'd31, random_step());
      send_bin(int'(rng.range(0, 63)), 1);
      send_bin(int'(rng.range(0, 63)), 1);
    end
    fab_cycles(2000);
    tlw_log::note($sformatf("prim_ready low for %0d cycles while the fabric stalled", ready_low_cycles));
    if (ready_low_cycles == 0)
      tlw_log::error("prim_ready never fell while the fabric stalled");
    u_memory.hold_ready_low = 1'b0;
    send_end();
    finish_pass("full-window walkers, fabric stalled");

    // Hits arriving while the FIFO is full
    send_begin();
    for (int b = 0; b < 40; b++)
      repeat (12)
        send_bin(b, 1);
    wait_sent();
    u_memory.hold_ready_low = 1'b1;
    for (int b = 0; b < 40; b++)
      send_bin(b, 1);
    for (int i = 0; i < 200; i++)
      send_bin(i % 40, 1);
    fab_cycles(600);
    fabric(15, 2);
    wait_sent();
    fabric(100, 4);
    send_end();
    finish_pass("hits while the FIFO is full");

    // The 14-word miss behind a range of queued writes
    for (int queued = 30; queued < 66; queued += 5)
      stalled_early_close(queued, $sformatf("early close on a miss behind %0d misses", queued));

    // Random traffic under heavy back-pressure and slow responses
    fabric(10, 40);
    mix = default_mix();
    mix.walker = 25;
    mix.full = 5;
    send_begin();
    send_random(200, mix);
    send_end();
    finish_pass("heavy back-pressure");
    fabric(100, 4);

    // The pass-end flush fills the FIFO with one-beat records behind a
    // stall, and the fabric then takes one beat in every 56 cycles. The free
    // count rises two words a beat and is read settled when each bin table
    // record checks its space, and a record pushed into too little space
    // lands before the word that it overwrites is read. The bins and one
    // three-word record move the stream's position from pass to pass.
    for (int setting = 0; setting < 12; setting++) begin
      send_begin();
      for (int b = 0; b < 64 + setting / 2; b++)
        send_bin(128 + b, 1);
      if (setting % 2 == 1)
        repeat (6)
          send_bin(900, 1);
      wait_sent();
      u_memory.hold_ready_low = 1'b1;
      send_end();
      fab_cycles(400);
      u_memory.aw_ready_percent = 100;
      u_memory.w_ready_period = 56;
      u_memory.hold_ready_low = 1'b0;
      fab_cycles(72 * 56);
      fabric(100, 4);
      finish_pass($sformatf("dump behind one-beat records taken a beat at a time, setting %0d", setting));
    end

    // Bin table bursts whose responses are held back
    held_dump_responses(50);
  endtask

  // A bin table record that finds exactly 32 words free, with the fab side
  // stopped at an issue position of 1 modulo 8. The stream after the resets
  // is counted in FIFO words: a pass with n one-hit bins writes n two-word
  // records, a five-word state line and 42 dump records of 33 words. The
  // first pass (1,403 words) leaves the second starting at 3 modulo 8. With
  // W held from the start, the second pass fills the FIFO behind its first
  // record and the read-ahead queue (issue position 10), and six beats then
  // move the issue position to 22 words into the pass, 96 behind the second
  // dump record. No beat is taken while that record waits.
  localparam int FULL_FIRST_BINS = 6;
  localparam int FULL_SECOND_BINS = 40;
  localparam int FULL_BEATS = 6;

  task automatic test_fifo_full();
    int unsigned beats;
    watchdog_ns = 1.0e5;
    configure_region(region(0));
    fabric(100, 4);
    u_prim.gap_percent = 0;

    // Stream offset
    send_begin();
    for (int b = 0; b < FULL_FIRST_BINS; b++)
      send_bin(128 + b, 1);
    send_end();
    finish_pass("stream offset");

    // Full FIFO behind a stalled W channel
    u_memory.w_beats_left = 0;
    send_begin();
    for (int b = 0; b < FULL_SECOND_BINS; b++)
      send_bin(128 + b, 1);
    beats = w_handshakes;
    send_end();
    fab_cycles(600);
    if (w_handshakes != beats)
      tlw_log::error($sformatf("bench: %0d beats taken with W held", w_handshakes - beats));
    beats = w_handshakes;
    u_memory.w_beats_left = FULL_BEATS;
    fab_cycles(300);
    if (w_handshakes - beats != FULL_BEATS)
      tlw_log::error($sformatf("bench: %0d beats taken during the budget of %0d", w_handshakes - beats,
                               FULL_BEATS));
    u_memory.w_beats_left = -1;
    finish_pass("bin table record with 32 words free");
  endtask

  task automatic test_reset_core();
    int waited;
    mix_t mix;
    int unsigned target;
    longint start_cycle;
    longint aw_offset;
    watchdog_ns = 4.0e5;
    mix = default_mix();
    configure_region(region(0));
    fabric(70, 10);
    u_prim.gap_percent = 5;

    // Mid-pass, with the words behind on offer through the reset
    target = u_prim.accepted + 250;
    send_begin();
    send_random(600, mix);
    send_end();
    wait_accepted(target);
    between_core_edges();
    core_reset(50.0 * core_ns);
    check_dropped("clk_core reset in mid-pass");
    if (model.words_discarded == 0)
      tlw_log::error("bench: no word of the dropped pass was left to discard");
    fab_cycles(3000);
    check_events("no PASS_DONE for the dropped pass");

    configure_region(region(1));
    send_begin();
    send_random(500, mix);
    send_end();
    finish_pass("pass after a clk_core reset");

    // With no pass open, where a reserved marker still counts while discarding
    between_core_edges();
    core_reset(core_reset_minimum());
    send_bin(3, 1);
    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
    send_bin(4, 1);
    send_end();
    check_dropped("clk_core reset with no pass open");
    short_pass("pass after the idle clk_core reset");

    // In the pass end sequence, with the next pass begin waiting at the port
    target = u_prim.accepted + 152;
    send_begin();
    send_random(150, mix);
    send_end();
    wait_accepted(target);
    apb_cycles(13);
    send_begin();
    between_core_edges();
    core_reset(core_reset_minimum());
    send_random(100, mix);
    send_end();
    finish_pass("pass after a reset in the pass end sequence");

    // Where a half-line write goes out, counted from the primitive that fills 16 bytes
    fabric(100, 3);
    u_prim.gap_percent = 0;
    send_begin();
    repeat (12)
      send_bin(77, 1);
    wait_sent();
    target = u_prim.accepted + 1;
    send_bin(77, 1);
    wait_accepted(target);
    start_cycle = last_accept_cycle;
    waited = 0;
    while (!(last_aw_len == 8'd0 && last_aw_cycle > start_cycle))
      fab_wait(waited, "half-line write");
    aw_offset = last_aw_cycle - start_cycle;
    send_end();
    finish_pass("timing of a half-line write");
    tlw_log::note($sformatf("half-line write issued %0d clk_core cycles after its primitive", aw_offset));

    // A reset in each cycle from that primitive to its write on the fabric
    for (longint offset = 0; offset <= aw_offset + 6; offset++) begin
      send_begin();
      repeat (12)
        send_bin(77, 1);
      wait_sent();
      apb_cycles(13);
      target = u_prim.accepted + 1;
      send_bin(77, 1);
      wait_accepted(target);
      start_cycle = last_accept_cycle;
      while (core_cycle < start_cycle + offset)
        @(posedge clk_core);
      send_begin();
      #(core_ns / 4.0);
      core_reset(core_reset_minimum());
      repeat (3)
        send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
      send_end();
      finish_pass($sformatf("clk_core reset %0d cycles after a half-line write", offset));
    end
  endtask

  // Waits for a bin table burst at least 13 pclk cycles after pass end, then
  // for some of its beats
  task automatic wait_dump_beats(int unsigned beats);
    int waited;
    realtime end_time;
    int unsigned seen;
    end_time = last_marker_time;
    waited = 0;
    while ($realtime - end_time < 13.0 * apb_ns)
      @(posedge clk_fab);
    seen = aw_handshakes;
    while (!(aw_handshakes > seen && last_aw_len == 8'd15))
      fab_wait(waited, "bin table burst");
    seen = w_handshakes + beats;
    while (w_handshakes < seen)
      fab_wait(waited, "bin table beat");
  endtask

  // State records due from the words taken and those still on offer
  function automatic int records_due();
    int count;
    bit [9:0] last;
    count = model.state_count;
    last = model.last_state;
    foreach (u_prim.items[i])
      if (u_prim.items[i].word[61:52] != last) begin
        count++;
        last = u_prim.items[i].word[61:52];
      end
    return count;
  endfunction

  // A minimum clk_fab reset that drops a pass behind a stalled fabric, with
  // the write-out queue full and a state line waiting in the log. Hits on 56
  // bins take 4-byte entries, and half of the bins start one entry ahead, so
  // that every second hit completes a line word. They run until prim_ready
  // has stayed low for 300 cycles. The fabric then takes one beat in every
  // 16 clk_core cycles, and the log's waiting line leaves first. Hits on bin
  // 60 with a new state each, of which only the first completes a word, close
  // the log's open line and one more, so that the second line waits while
  // the first takes the FIFO space. Last comes a miss on bin 700, opened
  // first so that the later bins push it out of the combine buffer, which
  // queues its victim and its own word. The reset falls in the cycle after
  // the miss is taken. The next pass begin is offered during the sweep and
  // taken in the first cycle of prim_ready. That pass runs on the same
  // region, so that a record of the dropped pass written after it began
  // shows over the new pass's lines and state log.
  task automatic full_queue_reset();
    string what;
    int sent;
    int low_cycles;
    int new_states;
    int waited;
    int unsigned target;
    longint rise_cycle;
    longint cycles;
    longint bound;
    what = $sformatf("clk_fab reset with the write-out queue full at clk_core %0.3f ns, clk_fab %0.3f ns",
                     core_ns, fab_ns);
    fabric(100, 4);
    u_prim.gap_percent = 0;
    send_begin();
    send_bin(700, 1);
    for (int b = 0; b < 64; b++)
      send_bin(b < 8 ? 56 + b : b - 8, 1);
    for (int b = 0; b < 28; b++)
      send_bin(b, 20000);
    wait_sent();
    while (!u_memory.quiet())
      @(posedge clk_fab);

    // Hits with the fabric stalled
    u_memory.hold_ready_low = 1'b1;
    sent = 0;
    low_cycles = 0;
    while (low_cycles < 300) begin
      if (u_prim.items.size() < 2) begin
        if (sent % 16 == 0)
          state_id = state_id + 10'd1;
        send_bin(sent % 2 * 28 + sent / 2 % 28, 300);
        sent++;
      end
      @(posedge clk_core);
      low_cycles = prim_ready === 1'b1 ? 0 : low_cycles + 1;
      if (sent == 2000) begin
        tlw_log::error($sformatf("%s: prim_ready never stayed low", what));
        return;
      end
    end

    // New states up to the miss, taken as the fabric moves a little
    new_states = 4 + (4 - records_due() % 4) % 4;
    for (int i = 0; i < new_states; i++) begin
      state_id = state_id + 10'd1;
      send_bin(60, i == 0 ? 300 : 1);
    end
    send_bin(700, 300);
    target = u_prim.accepted + u_prim.items.size();
    u_memory.w_ready_period = 16 * int'($ceil(core_ns / fab_ns));
    u_memory.hold_ready_low = 1'b0;
    waited = 0;
    while (u_prim.accepted < target) begin
      between_core_edges();
      if (++waited == 20000) begin
        tlw_log::error($sformatf("%s: the miss was not taken", what));
        return;
      end
    end
    u_memory.hold_ready_low = 1'b1;
    model.reset_fab();
    rst_fab_n = 1'b0;
    #(8.0 * fab_ns);
    rst_fab_n = 1'b1;
    rise_cycle = core_cycle;
    fabric(100, 4);

    // Pass begin waiting from the sweep on
    core_cycles(16);
    if (prim_ready !== 1'b0)
      tlw_log::error($sformatf("%s: prim_ready high 16 clk_core cycles after the reset", what));
    send_begin();
    while (prim_ready !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - rise_cycle > 20000) begin
        tlw_log::error($sformatf("%s: prim_ready not back within 20,000 clk_core cycles", what));
        return;
      end
    end
    if (prim_valid !== 1'b1 || prim_data[63:62] != MARKER_BEGIN)
      tlw_log::error($sformatf("bench: %s: pass begin not offered in the first cycle of prim_ready", what));
    cycles = core_cycle - rise_cycle;
    bound = READY_FAB_RESET_CORE_CYCLES + longint'($ceil(READY_FAB_RESET_FAB_CYCLES * fab_ns / core_ns));
    if (bound < reset_ready_cycles)
      bound = reset_ready_cycles;
    tlw_log::note($sformatf("%s: prim_ready rose %0d clk_core cycles after the reset, bound %0d",
                            what, cycles, bound));
    if (cycles > bound)
      tlw_log::error($sformatf("%s: prim_ready rose %0d clk_core cycles after the reset, bound %0d",
                               what, cycles, bound));
    check_dropped(what);

    for (int i = 0; i < 12; i++)
      send_bin(5 * i, random_step());
    send_bin(701, 1);
    send_end();
    finish_pass({"pass after a ", what});
  endtask

  task automatic test_reset_fab();
    mix_t mix;
    int unsigned target;
    longint clean_hits;
    longint clean_misses;
    longint hits;
    longint misses;
    watchdog_ns = 3.0e5;
    mix = default_mix();
    configure_region(region(0));
    measure_both("before any dropped pass", clean_hits, clean_misses);
    fabric(70, 10);
    u_prim.gap_percent = 5;

    // Mid-pass
    target = u_prim.accepted + 250;
    send_begin();
    send_random(600, mix);
    send_end();
    wait_accepted(target);
    between_core_edges();
    fab_reset(12.0 * fab_ns);
    check_dropped("clk_fab reset in mid-pass");
    fab_cycles(3000);
    check_events("no PASS_DONE for the dropped pass");

    configure_region(region(1));
    send_begin();
    send_random(400, mix);
    send_end();
    finish_pass("pass after a clk_fab reset");

    // Within a 16-beat bin table burst, after a number of its beats
    fabric(100, 4);
    for (int beats = 0; beats < 16; beats += 3) begin
      target = u_prim.accepted + 42;
      send_begin();
      send_random(40, mix);
      send_end();
      wait_accepted(target);
      wait_dump_beats(beats);
      send_begin();
      #(fab_ns / 4.0);
      fab_reset(8.0 * fab_ns);
      send_random(40, mix);
      send_end();
      finish_pass($sformatf("pass after a reset %0d beats into a bin table burst", beats));
    end

    // With no pass open nothing is dropped, so a primitive is a sequence error
    between_core_edges();
    fab_reset(8.0 * fab_ns);
    check_register(REG_STATUS, 32'h0, 32'h7, "STATUS after an idle clk_fab reset");
    send_bin(9, 1);
    wait_sent();
    check_events("primitive after an idle clk_fab reset");
    clear_events();
    short_pass("pass after the idle clk_fab reset");

    // Passes dropped while line records and state lines wait for the FIFO
    // must leave none of their space behind
    mix.hit = 20;
    mix.state = 100;
    for (int drop = 0; drop < 6; drop++) begin
      fabric(rng.range(20, 60), rng.range(0, 20));
      target = u_prim.accepted + rng.range(60, 200);
      send_begin();
      send_random(300, mix);
      send_end();
      wait_accepted(target);
      if (drop % 2 == 1)
        u_memory.hold_ready_low = 1'b1;
      core_cycles(int'(rng.range(0, 40)));
      #(core_ns / 4.0);
      fab_reset(8.0 * fab_ns);
      check_dropped($sformatf("clk_fab reset %0d under back-pressure", drop));
    end

    // With the write-out queue full, here and at both ends of the clock ratio
    full_queue_reset();
    core_ns = fast_core_ns;
    fab_ns = 7.9;
    full_queue_reset();
    core_ns = 6.7;
    fab_ns = 1.0;
    full_queue_reset();
    core_ns = fast_core_ns;
    fab_ns = 1.0;
    measure_both("after the dropped passes", hits, misses);
    if (hits > clean_hits + 10 || misses > clean_misses + 10)
      tlw_log::error($sformatf("cycles per 1,000 hits and misses %0d and %0d after the dropped passes, %0d and %0d before",
                               hits, misses, clean_hits, clean_misses));
  endtask

  task automatic test_reset_apb();
    mix_t mix;
    int unsigned target;
    watchdog_ns = 3.0e5;
    mix = default_mix();
    configure_region(region(0), 24'd20000, 24'd512, 7'h5A);
    fabric(40, 20);
    u_prim.gap_percent = 5;

    // Two configuration writes during the pass, then the reset
    target = u_prim.accepted + 150;
    send_begin();
    send_random(500, mix);
    wait_accepted(target);
    apb_write(REG_AXI_ATTR, 32'h21);
    apb_write(REG_HEAP_BASE_LO, 32'h7700_0000);
    apb_reset(4.0 * apb_ns);
    check_register_defaults("after the pclk reset");
    send_end();
    finish_pass("pass across a pclk reset");

    // The next pass runs on the defaults, with every table at address 0
    fabric(100, 4);
    short_pass("pass on the default configuration");

    // Two events in adjacent cycles
    configure_region(region(1));
    u_prim.gap_percent = 0;
    send_begin();
    send_random(30, mix);
    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
    send_box(5'd7, 5'd1, 5'd6, 5'd1, 1);
    send_random(30, mix);
    send_box(5'd1, 5'd7, 5'd1, 5'd6, 1);
    send_begin();
    send_random(30, mix);
    send_end();
    finish_pass("events in adjacent cycles");

    // An event still on its way survives a pclk reset
    send_begin();
    send_random(40, mix);
    target = u_prim.accepted + 42;
    send_box(5'd20, 5'd3, 5'd19, 5'd3, 1);
    wait_accepted(target);
    apb_reset(4.0 * apb_ns);
    send_random(40, mix);
    send_end();
    finish_pass("event across a pclk reset");
  endtask

  task automatic test_reset_min();
    int waited;
    mix_t mix;
    int unsigned target;
    longint start_cycle;
    longint aw_offset;
    watchdog_ns = 6.0e5;
    mix = default_mix();
    fabric(100, 3);
    u_prim.gap_percent = 0;

    // From the minimum power-up reset
    check_register_defaults("after the minimum reset");
    short_pass("first pass after power-up");
    configure_region(region(0));

    // Each reset alone at its minimum in mid-pass, with the next word on
    // offer in the first cycle after it
    start_long_pass(mix);
    between_core_edges();
    core_reset(core_reset_minimum());
    check_dropped("minimum clk_core reset");
    short_pass("pass after the minimum clk_core reset");

    start_long_pass(mix);
    @(posedge clk_fab);
    #(fab_ns / 4.0);
    fab_reset(8.0 * fab_ns);
    check_dropped("minimum clk_fab reset");
    short_pass("pass after the minimum clk_fab reset");

    send_begin();
    send_random(600, mix);
    wait_pass_open();
    apb_cycles(13);
    apb_reset(4.0 * apb_ns);
    send_end();
    finish_pass("pass across the minimum pclk reset");
    check_register_defaults("after the minimum pclk reset");

    // All three together at their minimum, in mid-pass
    configure_region(region(1));
    start_long_pass(mix);
    between_core_edges();
    reset_all(1'b1);
    check_register_defaults("after the minimum resets together");
    check_events("no event after the resets together");
    configure_region(region(2));
    short_pass("pass after the resets together");

    // Where the first bin table burst starts, counted from the pass end word
    target = u_prim.accepted + 5;
    send_begin();
    repeat (3)
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
    send_end();
    wait_accepted(target);
    waited = 0;
    while (!(last_aw_len == 8'd15 && last_aw_cycle > end_accept_cycle))
      fab_wait(waited, "bin table burst");
    aw_offset = last_aw_cycle - end_accept_cycle;
    finish_pass("timing of the first bin table burst");
    tlw_log::note($sformatf("first bin table burst issued %0d clk_core cycles after pass end", aw_offset));

    // A minimum clk_core reset in each cycle while that burst crosses to clk_fab
    for (longint offset = aw_offset > 37 ? aw_offset - 36 : 1; offset <= aw_offset + 18; offset++) begin
      target = u_prim.accepted + 5;
      send_begin();
      repeat (3)
        send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
      send_end();
      wait_accepted(target);
      start_cycle = end_accept_cycle;
      while (core_cycle < start_cycle + offset)
        @(posedge clk_core);
      send_begin();
      #(core_ns / 4.0);
      core_reset(core_reset_minimum());
      repeat (3)
        send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
      send_end();
      finish_pass($sformatf("clk_core reset %0d cycles after pass end", offset));
    end
  endtask

  // One reset at its minimum length, off the edges of its own clock
  // The core sees a falling rst_fab_n within 6 clk_fab plus 6 clk_core
  // cycles, and a pass begin taken before then may fall into the dropped
  // pass. A pulse lasts 8 clk_fab cycles, so 6 clk_core cycles after it rises
  // a begin is clear of that time.
  localparam int FAB_RESET_SEEN_CORE_CYCLES = 6;

  task automatic pulse_reset(bit fab_side);
    if ($realtime - last_marker_time < 12.5 * apb_ns)
      model.uncertain[EV_PASS_DROPPED] = 1'b1;
    if (fab_side) begin
      @(posedge clk_fab);
      #(fab_ns / 4.0);
      model.reset_fab();
      rst_fab_n = 1'b0;
      #(8.0 * fab_ns);
      rst_fab_n = 1'b1;
    end else begin
      between_core_edges();
      model.reset_core();
      rst_core_n = 1'b0;
      #(core_reset_minimum());
      rst_core_n = 1'b1;
    end
  endtask

  task automatic clock_edges(bit fab_side, int count);
    if (fab_side)
      fab_cycles(count);
    else
      core_cycles(count);
  endtask

  // A pass with a half-line record on its way, then two resets at their
  // minimum, the second falling a number of cycles of its own clock after the
  // first rises. The first falls as many clk_core cycles after the last word
  // as the second after the first, so the record meets it at each point of
  // its crossing. The next pass's words wait at the port through both resets
  // and are taken from the first cycle after the handshake.
  task automatic reset_twice(bit first_fab, bit second_fab, int delay, mix_t mix);
    repeat (13)
      send_bin(77, 1);
    send_random(4, mix);
    wait_sent();
    core_cycles(delay);
    pulse_reset(first_fab);
    clock_edges(second_fab, delay);
    pulse_reset(second_fab);
    if (second_fab)
      core_cycles(FAB_RESET_SEEN_CORE_CYCLES);
    send_begin();
    wait_prim_ready($sformatf("%s then %s, %0d cycles apart", first_fab ? "rst_fab_n" : "rst_core_n",
                              second_fab ? "rst_fab_n" : "rst_core_n", delay), 3000);
  endtask

  // Resets that meet the FIFO handshake of an earlier one, at a slow clk_fab
  // and at a slow clk_core
  // Pairs of resets, the second falling 0 to last_delay cycles after the
  // first, then a checked pass
  task automatic reset_sweep(bit first_fab, bit second_fab, int last_delay, string label, mix_t mix);
    for (int delay = 0; delay <= last_delay; delay++)
      reset_twice(first_fab, second_fab, delay, mix);
    send_random(20, mix);
    send_end();
    finish_pass($sformatf("%s at clk_core %0.3f ns, clk_fab %0.3f ns", label, core_ns, fab_ns), 1'b0, 1.5e6);
  endtask

  task automatic test_reset_handshake();
    mix_t mix;
    int unsigned target;
    real core_periods[2];
    real fab_periods[2];
    watchdog_ns = 1.5e6;
    core_periods = '{fast_core_ns, 6.7};
    fab_periods = '{7.9, 1.0};
    mix = default_mix();
    mix.walker = 5;
    mix.full = 0;
    foreach (core_periods[i]) begin
      core_ns = core_periods[i];
      fab_ns = fab_periods[i];
      core_cycles(4);
      fab_cycles(4);
      configure_region(region(i));
      fabric(100, 4);
      u_prim.gap_percent = 0;
      send_begin();

      // rst_core_n, then rst_fab_n falling in each clk_fab cycle of the
      // core's handshake and sweep
      reset_sweep(1'b0, 1'b1, 30, "after rst_core_n then rst_fab_n", mix);

      // Two rst_core_n, the second in each clk_core cycle after the first
      send_begin();
      reset_sweep(1'b0, 1'b0, 40, "after two rst_core_n", mix);

      // Two rst_fab_n, the second in each clk_fab cycle after the first
      send_begin();
      reset_sweep(1'b1, 1'b1, 30, "after two rst_fab_n", mix);

      // Both resets at once, rst_fab_n falling in each of the first 16
      // clk_fab cycles of the minimum rst_core_n
      send_begin();
      for (int delay = 0; delay <= 16 && delay * fab_ns < core_reset_minimum(); delay++) begin
        send_random(20, mix);
        wait_sent();
        between_core_edges();
        if ($realtime - last_marker_time < 12.5 * apb_ns)
          model.uncertain[EV_PASS_DROPPED] = 1'b1;
        model.reset_core();
        fork
          begin
            rst_core_n = 1'b0;
            #(core_reset_minimum());
            rst_core_n = 1'b1;
          end
          begin
            fab_cycles(delay);
            #(fab_ns / 4.0);
            rst_fab_n = 1'b0;
            #(8.0 * fab_ns);
            rst_fab_n = 1'b1;
          end
        join
        send_begin();
        wait_prim_ready($sformatf("rst_core_n and rst_fab_n %0d clk_fab cycles apart", delay), 3000);
      end
      send_random(20, mix);
      send_end();
      finish_pass($sformatf("after both resets at once at clk_core %0.3f ns, clk_fab %0.3f ns",
                            core_ns, fab_ns), 1'b0, 1.5e6);

      // Four rst_fab_n, each in the handshake of the one before
      send_begin();
      send_random(30, mix);
      wait_sent();
      for (int pulse = 0; pulse < 4; pulse++) begin
        pulse_reset(1'b1);
        fab_cycles(3 + 4 * pulse);
      end
      check_dropped($sformatf("four rst_fab_n at clk_core %0.3f ns, clk_fab %0.3f ns", core_ns, fab_ns));
      short_pass($sformatf("after four rst_fab_n at clk_core %0.3f ns, clk_fab %0.3f ns", core_ns, fab_ns));

      // rst_core_n while the fabric holds back the answer to a burst
      u_memory.b_delay_min = 300;
      u_memory.b_delay_max = 300;
      send_begin();
      send_random(30, mix);
      send_end();
      target = aw_handshakes + 3;
      while (aw_handshakes < target)
        @(posedge clk_fab);
      pulse_reset(1'b0);
      wait_prim_ready("rst_core_n with answers held back", 6000);
      fabric(100, 4);
      short_pass($sformatf("after answers held across rst_core_n at clk_core %0.3f ns, clk_fab %0.3f ns",
                           core_ns, fab_ns));

      // rst_core_n after the address of a bin table burst and of a state
      // line, with axi_wready low, a second one while the beats are held,
      // and then the beats released
      u_memory.w_ready_percent = 0;
      send_begin();
      send_end();
      wait_dump_beats(0);
      pulse_reset(1'b0);
      fab_cycles(40);
      pulse_reset(1'b0);
      fab_cycles(100);
      u_memory.w_ready_percent = 100;
      wait_prim_ready("two rst_core_n with a bin table burst held", 3000);
      short_pass($sformatf("after a held bin table burst at clk_core %0.3f ns, clk_fab %0.3f ns",
                           core_ns, fab_ns));
      u_memory.w_ready_percent = 0;
      send_begin();
      for (int record = 0; record < 4; record++) begin
        state_id = state_id + 10'd1;
        send_bin(300 + record, 1);
      end
      target = u_memory.bursts_by_length[1] + 1;
      while (u_memory.bursts_by_length[1] < target)
        @(posedge clk_fab);
      pulse_reset(1'b0);
      fab_cycles(100);
      u_memory.w_ready_percent = 100;
      wait_prim_ready("rst_core_n with a state line held", 3000);
      short_pass($sformatf("after a held state line at clk_core %0.3f ns, clk_fab %0.3f ns",
                           core_ns, fab_ns));
    end

    // Two rst_fab_n 2 to 10 clk_fab cycles apart in mid-pass at a slow clk_core
    core_ns = 6.7;
    fab_ns = 1.0;
    for (int gap = 2; gap <= 10; gap++) begin
      send_begin();
      send_random(30, mix);
      wait_sent();
      pulse_reset(1'b1);
      fab_cycles(gap);
      pulse_reset(1'b1);
      wait_prim_ready("two rst_fab_n in mid-pass", 3000);
      check_dropped($sformatf("two rst_fab_n %0d clk_fab cycles apart", gap));
    end
    short_pass("after pairs of rst_fab_n at a slow clk_core");
    core_ns = fast_core_ns;
    fab_ns = 1.0;
  endtask

  task automatic test_clock_ratio();
    mix_t mix;
    int unsigned target;
    real core_periods[4];
    real fab_periods[4];
    watchdog_ns = 6.0e5;
    core_periods = '{fast_core_ns, fast_core_ns, 3.1, 6.7};
    fab_periods = '{3.7, 7.9, 1.0, 1.0};
    mix = default_mix();
    mix.walker = 25;
    mix.full = 2;
    foreach (core_periods[i]) begin
      core_ns = core_periods[i];
      fab_ns = fab_periods[i];
      core_cycles(4);
      fab_cycles(4);
      configure_region(region(i));
      fabric(rng.range(50, 100), rng.range(0, 40));
      u_prim.gap_percent = rng.range(0, 15);
      send_begin();
      send_random(300, mix);
      send_end();
      finish_pass($sformatf("clk_core %0.3f ns, clk_fab %0.3f ns", core_ns, fab_ns), 1'b0, 1.5e6);

      // A core reset in mid-pass while the FIFO handshake crosses at this ratio
      if (i < 2) begin
        target = u_prim.accepted + 120;
        send_begin();
        send_random(300, mix);
        send_end();
        wait_accepted(target);
        between_core_edges();
        core_reset(core_reset_minimum(), 1000);
        check_dropped($sformatf("clk_core reset at clk_core %0.3f ns, clk_fab %0.3f ns", core_ns, fab_ns));
      end

      // Reset to ready at both ends of the range of clock ratios
      if (i == 1 || i == 3) begin
        for (int kind = 0; kind < 4; kind++)
          time_reset_to_ready(kind[0], kind[1], mix);
        fabric(rng.range(50, 100), rng.range(0, 40));
      end

      // The dump fills the FIFO behind a long stall and then refills it a
      // beat at a time, so every burst waits for exactly its own space
      target = u_prim.accepted + 42;
      send_begin();
      send_random(40, mix);
      send_end();
      wait_accepted(target);
      u_memory.hold_ready_low = 1'b1;
      fab_cycles(300);
      u_memory.aw_ready_percent = 100;
      u_memory.w_ready_percent = 20;
      u_memory.hold_ready_low = 1'b0;
      finish_pass($sformatf("dump refilled a beat at a time at clk_core %0.3f ns, clk_fab %0.3f ns",
                            core_ns, fab_ns), 1'b0, 1.5e6);
    end
    core_ns = fast_core_ns;
    fab_ns = 1.0;
  endtask

  //--------------------------------------------------------------------------
  // Tail table faults. The injector in tb/tlw_tail_fault.sv is bound into the
  // tables' SRAM models, so that the run needs no path into the design and
  // builds on the RTL as on a flattened netlist. Without it the run fails.

  // Table (tile banks 0 to 3, then 2x2 and 4x4) and word of bin b
  function automatic void tail_place(int b, output string table_name, output int address);
    bit [4:0] x;
    bit [4:0] y;
    bit [4:0] x1;
    bit [4:0] y1;
    bin_box(b, x, y, x1, y1);
    if (b < 1024) begin
      table_name = $sformatf("u_tail_tile%0d.", 2 * int'(y[0]) + int'(x[0]));
      address = int'({y[4:1], x[4:1]});
    end else if (b < 1280) begin
      table_name = "u_tail_2x2.";
      address = int'({y[4:1], x[4:1]});
    end else begin
      table_name = "u_tail_4x4.";
      address = int'({1'b0, y[4:2], x[4:2]});
    end
  endfunction

  // Hands the injector one word to change by the mask given, and takes back
  // the word that was stored
  task automatic change_stored_tail(int b, bit [63:0] mask, output bit [63:0] stored);
    int waited;
    tail_place(b, tlw_table_fault::table_name, tlw_table_fault::address);
    tlw_table_fault::mask = mask;
    tlw_table_fault::requests++;
    waited = 0;
    while (tlw_table_fault::served != tlw_table_fault::requests) begin
      @(posedge clk_core);
      waited++;
      if (waited == 100) begin
        tlw_log::error("no tail table fault injector answered (the parity run needs tb/tlw_tail_fault.sv)");
        finish_bench();
      end
    end
    stored = tlw_table_fault::stored;
  endtask

  // Bad cases of this run aim the flip at another bin of the same table, or
  // leave it out
  string parity_flip;

  function automatic int flip_target(int b);
    if (parity_flip != "elsewhere")
      return b;
    if (b < 1024)
      return b + 64;
    if (b < 1280)
      return b + 16;
    return b + 8;
  endfunction

  // Once the pipeline has drained, the bin's stored word must be the model's
  // tail, which shows that the tail stands in its table and not in the
  // combine buffer. One bit of it is flipped in the same step.
  task automatic corrupt_tail(int b, int position);
    int target;
    bit [63:0] word;
    wait_sent();
    core_cycles(16);
    target = flip_target(b);
    change_stored_tail(target, parity_flip == "none" ? 64'h0 : 64'h1 << position, word);
    if (word !== model.bin_entry(target))
      tlw_log::error($sformatf("bench: bin %0d stored %h, expected its tail %h in the table",
                               target, word, model.bin_entry(target)));
    model.lose_tail(b);
  endtask

  // Misses on 160 other tile bins push every earlier bin out of the combine buffer
  task automatic evict_all();
    for (int b = 512; b < 672; b++)
      send_bin(b, 1);
  endtask

  task automatic fill_bin(int b, int primitives, bit [31:0] step = 1);
    repeat (primitives)
      send_bin(b, step);
  endtask

  task automatic test_parity();
    bit [39:0] base;
    int lookup_bins[6];
    int lookup_bits[6];
    int dump_bins[3];
    int dump_bits[3];
    bit [31:0] opening[int];
    bit [7:0] value;
    watchdog_ns = 2.0e5;
    if (!$value$plusargs("parity_flip=%s", parity_flip))
      parity_flip = "every";
    base = region(0);
    configure_region(base);
    fabric(100, 3);
    u_prim.gap_percent = 0;

    // Tile banks 0 to 3, 2x2 and 4x4, at several fills and lines. Bin 66
    // stays at fill 10 in its first line, bin 67 has closed a line, bin 98
    // has written its lower half, bin 99 gets nothing before its fault, and
    // 4x4 bin 1290 is read by a walker whose other cell is sound.
    lookup_bins = '{66, 67, 98, 99, 1100, 1290};
    lookup_bits = '{0, 40, 62, 61, 33, 20};
    send_begin();
    fill_bin(66, 7);
    fill_bin(67, 25);
    fill_bin(67, 1, 32'h4000_0000);
    fill_bin(67, 3);
    fill_bin(98, 17);
    fill_bin(1100, 5);
    fill_bin(1290, 3);
    fill_bin(1291, 3);
    evict_all();
    foreach (lookup_bins[i])
      corrupt_tail(lookup_bins[i], lookup_bits[i]);
    check_events("faults injected, nothing read yet");

    // Each corrupted tail is read by a miss and taken as an empty bin, so
    // the list starts again at the bin's first line
    foreach (lookup_bins[i]) begin
      if (lookup_bins[i] == 1290)
        send_box(5'd8, 5'd4, 5'd12, 5'd6, 1);
      else
        send_bin(lookup_bins[i], 1);
      opening[lookup_bins[i]] = stamp;
      fill_bin(lookup_bins[i], 2);
      fill_bin(lookup_bins[i], 1, 200);
    end
    wait_sent();
    check_events("corrupted tails read by primitives");
    send_end();
    finish_pass("tails with bad parity read by primitives");
    foreach (lookup_bins[i])
      for (int k = 0; k < 4; k++) begin
        value = u_memory.peek(base + 40'(32 * lookup_bins[i] + k));
        if (value != opening[lookup_bins[i]][8*k +: 8])
          tlw_log::error($sformatf("line %0d byte %0d is %h, expected %h of the stamp that reopened it",
                                   lookup_bins[i], k, value, opening[lookup_bins[i]][8*k +: 8]));
      end

    // Faults that only the dump reads: the tile, 2x2 and 4x4 tables
    dump_bins = '{131, 1101, 1295};
    dump_bits = '{5, 45, 60};
    send_begin();
    fill_bin(131, 9);
    fill_bin(1101, 6);
    fill_bin(1295, 2);
    evict_all();
    foreach (dump_bins[i])
      corrupt_tail(dump_bins[i], dump_bits[i]);
    check_events("faults injected before pass end");
    send_end();
    finish_pass("tails with bad parity found by the dump");

    // The sweep after pass end leaves good words behind
    send_begin();
    foreach (lookup_bins[i])
      fill_bin(lookup_bins[i], 3);
    foreach (dump_bins[i])
      fill_bin(dump_bins[i], 3);
    send_random(200, default_mix());
    send_end();
    finish_pass("pass after the faults");
  endtask

  //--------------------------------------------------------------------------
  // Register map. Each case runs alone with +case=NAME, and every case in turn
  // without it.

  localparam string REGISTER_CASES[7] = '{"id", "irq_enable", "read_only", "unmapped", "clear",
                                          "interrupt", "reset"};
  localparam bit [31:0] RO_WRITE_BIT = 32'h1 << EV_RO_WRITE;

  realtime irq_changed_at;

  always @(posedge apb_irq or negedge apb_irq)
    irq_changed_at = $realtime;

  // EVENTS right after a transfer, for events raised over APB
  task automatic check_events_now(string what);
    bit [31:0] value;
    apb_read(REG_EVENTS, value);
    if (value != 32'(model.events))
      tlw_log::error($sformatf("%s: EVENTS %h, expected %h", what, value, 32'(model.events)));
  endtask

  task automatic check_irq(string what);
    if (apb_irq !== model.irq())
      tlw_log::error($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, model.irq()));
  endtask

  // apb_irq is registered with EVENTS, so a write that changes it must do so
  // at the clock edge that ends its access phase
  task automatic irq_write(bit [11:0] address, bit [31:0] value, string what);
    bit irq_before;
    realtime ended;
    irq_before = model.irq();
    apb_write(address, value);
    ended = $realtime;
    #(apb_ns / 4.0);
    if (apb_irq !== model.irq())
      tlw_log::error($sformatf("%s: apb_irq %b after the write to %h, expected %b", what, apb_irq,
                               address, model.irq()));
    else if (model.irq() != irq_before && irq_changed_at != ended)
      tlw_log::error($sformatf("%s: apb_irq changed at %0.3f ns, the access phase ended at %0.3f ns",
                               what, irq_changed_at, ended));
  endtask

  task automatic case_id();
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "id");
  endtask

  task automatic case_irq_enable();
    bit [31:0] values[6];
    values = '{RO_WRITE_BIT, EVENT_MASK, 32'hFFFF_FFFF, 32'h0000_01FF, 32'hFFFF_FC00, 32'h0};
    check_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "irq_enable, reset value");
    foreach (values[i]) begin
      apb_write(REG_IRQ_ENABLE, values[i]);
      check_register(REG_IRQ_ENABLE, values[i] & EVENT_MASK, 32'hFFFF_FFFF,
                     $sformatf("irq_enable, %h written", values[i]));
    end

    // Writing 1 to a clear EVENTS bit sets nothing
    apb_write(REG_EVENTS, RO_WRITE_BIT);
    check_events_now("irq_enable, EVENTS after RO_WRITE written");
    apb_write(REG_IRQ_ENABLE, RO_WRITE_BIT);
    apb_write(REG_STATE_COUNT, 32'h0);
    check_events_now("irq_enable, EVENTS after a write to STATE_COUNT");
    check_register(REG_IRQ_ENABLE, RO_WRITE_BIT, 32'hFFFF_FFFF, "irq_enable, after a write to STATE_COUNT");
    apb_write(REG_EVENTS, RO_WRITE_BIT);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic case_read_only();
    bit [11:0] addresses[5];
    bit [31:0] stored;
    string what;
    addresses = '{REG_ID, REG_STATUS, REG_PRIM_COUNT, REG_LINE_COUNT, REG_STATE_COUNT};

    // Counters and STATUS away from their reset values
    short_pass("read_only: pass for the counters", 40);

    foreach (addresses[i]) begin
      what = $sformatf("read_only %h", addresses[i]);
      apb_read(addresses[i], stored);
      check_events_now({what, ", after a read"});
      apb_write(addresses[i], ~stored);
      check_events_now({what, ", after a write"});
      check_register(addresses[i], stored, 32'hFFFF_FFFF, {what, ", after a write"});
      apb_write(addresses[i], stored);
      check_events_now({what, ", after a second write"});
      apb_write(REG_EVENTS, RO_WRITE_BIT);
      check_events_now({what, ", after the clear"});
    end
  endtask

  task automatic case_unmapped();
    bit [11:0] addresses[6];
    bit [31:0] value;
    string what;
    addresses = '{12'h004, 12'h04C, 12'hFFC, 12'h001, 12'h04A, 12'h057};
    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, "unmapped, RO_WRITE enabled");

    foreach (addresses[i]) begin
      what = $sformatf("unmapped %h", addresses[i]);
      apb_write(addresses[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(addresses[i], value, 1'b1);
      if (value != 32'h0)
        tlw_log::error($sformatf("%s: reads %h", what, value));
      check_events_now(what);
      check_irq(what);
    end

    // An aligned read-only address does raise it
    irq_write(REG_ID, 32'h0, "unmapped, then ID");
    check_events_now("unmapped, then ID");
    irq_write(REG_EVENTS, RO_WRITE_BIT, "unmapped, clear");
    irq_write(REG_IRQ_ENABLE, 32'h0, "unmapped, RO_WRITE disabled");
  endtask

  task automatic case_clear();
    // Alone, with writes that clear other bits first
    apb_write(REG_STATUS, 32'h0);
    check_events_now("clear, RO_WRITE set");
    apb_write(REG_EVENTS, 32'h0);
    check_events_now("clear, 0 written");
    apb_write(REG_EVENTS, EVENT_MASK & ~RO_WRITE_BIT);
    check_events_now("clear, every other bit written");
    apb_write(REG_EVENTS, RO_WRITE_BIT);
    check_events_now("clear, RO_WRITE written");

    // Beside MARKER and SEQUENCE. The pass ends the discarding state after
    // the reset, in which a pass end outside a pass sets nothing.
    short_pass("clear: pass before the events");
    send_end();
    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
    wait_sent();
    check_events("clear, MARKER and SEQUENCE");
    apb_write(REG_PRIM_COUNT, 32'h0);
    check_events_now("clear, MARKER, SEQUENCE and RO_WRITE");
    apb_write(REG_EVENTS, RO_WRITE_BIT);
    check_events_now("clear, RO_WRITE alone written");
    apb_write(REG_LINE_COUNT, 32'h0);
    apb_write(REG_EVENTS, 32'h1 << EV_MARKER);
    check_events_now("clear, MARKER alone written");
    apb_write(REG_EVENTS, RO_WRITE_BIT | 32'h1 << EV_SEQUENCE);
    check_events_now("clear, RO_WRITE and SEQUENCE written");
    apb_write(REG_STATE_COUNT, 32'h0);
    apb_write(REG_EVENTS, 32'hFFFF_FFFF);
    check_events_now("clear, all ones written");
  endtask

  task automatic case_interrupt();
    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, "interrupt, RO_WRITE enabled");
    irq_write(REG_PRIM_COUNT, 32'hFFFF_FFFF, "interrupt, write to PRIM_COUNT");
    irq_write(REG_EVENTS, RO_WRITE_BIT, "interrupt, clear");

    // Masked, then enabled and disabled while it is set
    irq_write(REG_IRQ_ENABLE, EVENT_MASK & ~RO_WRITE_BIT, "interrupt, every other event enabled");
    irq_write(REG_STATUS, 32'hFFFF_FFFF, "interrupt, write to STATUS while masked");
    apb_cycles(4);
    check_irq("interrupt, masked");
    check_events_now("interrupt, masked");
    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, "interrupt, enabled while set");
    irq_write(REG_IRQ_ENABLE, 32'h0, "interrupt, disabled while set");
    check_events_now("interrupt, disabled");
    irq_write(REG_EVENTS, RO_WRITE_BIT, "interrupt, clear while disabled");
  endtask

  // The requester shares rst_apb_n, so it drops the transfer when the pin
  // falls, a quarter cycle into the setup or access phase
  task automatic cut_read_only_write(bit [11:0] address, bit access, string what);
    realtime fell;

    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, {what, ", RO_WRITE enabled"});
    irq_write(address, 32'hFFFF_FFFF, {what, ", a whole write"});
    irq_write(REG_EVENTS, RO_WRITE_BIT, {what, ", clear"});

    u_apb.start(1'b1, address, 32'hFFFF_FFFF, access);
    #(apb_ns / 4.0);
    fell = $realtime;
    u_apb.stop();
    apb_reset_now(4.0 * apb_ns);
    if (irq_changed_at > fell)
      tlw_log::error($sformatf("%s: apb_irq changed at %0.3f ns, after rst_apb_n fell", what, irq_changed_at));
    check_irq({what, ", after the reset"});
    check_events_now({what, ", after the reset"});
    check_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ", after the reset"});

    // A whole write afterwards, with the enable back at its reset value
    irq_write(address, 32'hFFFF_FFFF, {what, ", a whole write after the reset"});
    check_events_now({what, ", a whole write after the reset"});
    apb_write(REG_EVENTS, RO_WRITE_BIT);
  endtask

  task automatic case_reset();
    cut_read_only_write(REG_LINE_COUNT, 1'b0, "reset in the setup phase");
    cut_read_only_write(REG_STATE_COUNT, 1'b1, "reset in the access phase");
  endtask

  task automatic test_registers();
    string only;
    bit found;
    watchdog_ns = 1.0e5;
    found = 1'b0;
    if (!$value$plusargs("case=%s", only))
      only = "";
    configure_region(region(0));
    fabric(100, 4);
    u_prim.gap_percent = 0;

    foreach (REGISTER_CASES[i]) begin
      if (only != "" && only != REGISTER_CASES[i])
        continue;
      found = 1'b1;
      tlw_log::note($sformatf("registers case %s", REGISTER_CASES[i]));
      clear_events();
      case (REGISTER_CASES[i])
        "id": case_id();
        "irq_enable": case_irq_enable();
        "read_only": case_read_only();
        "unmapped": case_unmapped();
        "clear": case_clear();
        "interrupt": case_interrupt();
        "reset": case_reset();
        default: ;
      endcase
    end
    if (!found)
      tlw_log::error($sformatf("unknown case %s", only));
  endtask

  //--------------------------------------------------------------------------
  // Events across a pclk reset

  realtime pclk_rose_at;

  always @(posedge pclk)
    pclk_rose_at = $realtime;

  // Kinds of event raised around a pclk reset
  localparam int RAISE_PASS_DONE = 0;
  localparam int RAISE_SEQUENCE = 1;
  localparam int RAISE_AXI_ERROR = 2;

  // Trigger to event, as last seen, so that a planned offset can put the
  // fall of the reset before an event that has not happened yet
  realtime raise_latency[3] = '{600.0, 2.0, 2.0};

  int unsigned raise_target;
  int unsigned raise_errors;

  // rst_apb_n for exactly its minimum of 4 pclk cycles, with the fall kept
  // clear of a pclk edge. apb_irq is a flop of EVENTS & IRQ_ENABLE, so its
  // level at the fall shows whether EVENTS already held the event.
  task automatic apb_reset_minimum(output bit held, output realtime fall_time);
    if ($realtime - pclk_rose_at < 0.05 || pclk_rose_at + apb_ns - $realtime < 0.05)
      #(0.1);
    held = apb_irq === 1'b1;
    fall_time = $realtime;
    model.reset_apb();
    rst_apb_n = 1'b0;
    #(4.0 * apb_ns);
    rst_apb_n = 1'b1;
    config_changed_at = $realtime;
  endtask

  task automatic raise_event(int kind);
    case (kind)
      RAISE_PASS_DONE: begin
        send_end();
        send(marker_word(MARKER_RESERVED, 62'(rng.next())));
        raise_target = u_prim.accepted + 2;
      end
      RAISE_SEQUENCE: begin
        send_bin(int'(rng.range(0, BIN_COUNT - 1)), 1);
        raise_target = u_prim.accepted + 1;
      end
      default: begin
        raise_errors = u_memory.error_count + 1;
        u_memory.hold_responses = 1'b0;
      end
    endcase
  endtask

  // PASS_DONE is raised in the cycle that takes the reserved word behind the
  // pass end, and AXI_ERROR at the error response
  task automatic wait_raised(int kind, output realtime raised_at);
    if (kind == RAISE_AXI_ERROR) begin
      wait (u_memory.error_count >= raise_errors);
      raised_at = u_memory.last_b_time;
    end else begin
      wait (u_prim.accepted >= raise_target);
      raised_at = $realtime;
    end
  endtask

  // One event raised at lead ns before the fall of a minimum rst_apb_n (after
  // it when lead is negative). EVENTS must hold it after the reset unless it
  // already held it at the fall, and nothing else. Only the first misses of
  // a sweep are logged one by one, so that every sweep is seen to its end.
  task automatic apb_reset_event(int kind, int watched, bit [31:0] unsure, realtime lead,
                                 inout realtime lead_low, inout realtime lead_high,
                                 inout int misses);
    bit [31:0] raised;
    bit [31:0] expected;
    bit [31:0] value;
    bit held;
    realtime triggered_at;
    realtime raised_at;
    realtime fall_time;
    realtime fall_delay;
    string what;

    clear_events();
    apb_write(REG_IRQ_ENABLE, 32'h1 << watched);
    apb_cycles(2);

    raised = 32'h1 << watched | unsure;
    triggered_at = $realtime;
    if (lead >= 0.0) begin
      raise_event(kind);
      wait_raised(kind, raised_at);
      #(lead);
      apb_reset_minimum(held, fall_time);
    end else begin
      fall_delay = raise_latency[kind] + lead;
      fork
        begin
          if (fall_delay < 0.0)
            #(-fall_delay);
          raise_event(kind);
          wait_raised(kind, raised_at);
        end
        begin
          if (fall_delay > 0.0)
            #(fall_delay);
          apb_reset_minimum(held, fall_time);
        end
      join
      if (fall_delay < 0.0)
        triggered_at = triggered_at - fall_delay;
    end
    raise_latency[kind] = raised_at - triggered_at;
    if (fall_time - raised_at < lead_low)
      lead_low = fall_time - raised_at;
    if (fall_time - raised_at > lead_high)
      lead_high = fall_time - raised_at;

    apb_cycles(40);
    apb_read(REG_EVENTS, value);
    expected = held ? 32'h0 : 32'h1 << watched;
    what = $sformatf("event bit %0d raised %0.1f ns before a pclk reset, apb_irq %0d at the fall",
                     watched, fall_time - raised_at, held);
    if ((value & ~unsure) != expected || (value & ~raised) != 32'h0) begin
      misses++;
      if (misses <= 3)
        tlw_log::error($sformatf("%s: EVENTS %h, expected %h (bits %h may be set)", what, value, expected,
                                 unsure));
    end
    model.events = value[EVENT_BITS-1:0];
  endtask

  function automatic void sweep_result(string what, int tries, int misses, realtime lead_low,
                                       realtime lead_high);
    tlw_log::note($sformatf("%s: %0d pclk resets from %0.1f to %0.1f ns after the event", what, tries,
                            lead_low, lead_high));
    if (misses != 0)
      tlw_log::error($sformatf("%s: EVENTS wrong after %0d of %0d pclk resets", what, misses, tries));
  endfunction

  // The leads are packed where an event reaches the receiver between the fall
  // of the pin and the synchronized reset. PASS_DONE tries cost a pass each,
  // so SEQUENCE, the cheapest, carries most of the sweep.
  task automatic test_reset_apb_events();
    localparam int PASS_TRIES = 6;
    localparam int SEQUENCE_TRIES = 12;
    localparam int ERROR_TRIES = 8;
    realtime lead;
    realtime lead_low;
    realtime lead_high;
    int misses;
    watchdog_ns = 3.0e5;
    fabric(100, 4);
    u_prim.gap_percent = 0;

    // PASS_DONE, with the MARKER of the word behind it watched every second try
    lead_low = 1.0e9;
    lead_high = -1.0e9;
    misses = 0;
    for (int i = 0; i < PASS_TRIES; i++) begin
      lead = 40.0 - 9.0 * i;
      configure_region(region(i % 4));
      send_begin();
      for (int p = 0; p < 8; p++)
        send_bin(int'(rng.range(0, BIN_COUNT - 1)), rng.range(1, 200));
      wait_sent();
      if (i % 2 == 0)
        apb_reset_event(RAISE_PASS_DONE, EV_PASS_DONE, 32'h1 << EV_MARKER, lead, lead_low, lead_high, misses);
      else
        apb_reset_event(RAISE_PASS_DONE, EV_MARKER, 32'h1 << EV_PASS_DONE, lead, lead_low, lead_high, misses);
      void'(u_memory.check_pass(model.pass_done()));
      passes_checked++;
    end
    sweep_result("PASS_DONE and MARKER", PASS_TRIES, misses, lead_low, lead_high);

    // SEQUENCE from a primitive with no pass open
    lead_low = 1.0e9;
    lead_high = -1.0e9;
    misses = 0;
    for (int i = 0; i < SEQUENCE_TRIES; i++)
      apb_reset_event(RAISE_SEQUENCE, EV_SEQUENCE, 32'h0, 45.0 - 4.5 * i, lead_low, lead_high, misses);
    sweep_result("SEQUENCE", SEQUENCE_TRIES, misses, lead_low, lead_high);

    // AXI_ERROR from the first of the held responses to a state line, in one pass
    lead_low = 1.0e9;
    lead_high = -1.0e9;
    misses = 0;
    configure_region(region(1));
    send_begin();
    for (int i = 0; i < ERROR_TRIES; i++) begin
      u_memory.hold_responses = 1'b1;
      for (int p = 0; p < 4; p++) begin
        state_id = state_id + 10'd1;
        send_bin(int'(rng.range(0, BIN_COUNT - 1)), rng.range(1, 200));
      end
      wait_sent();
      fab_cycles(60);
      if (u_memory.b_queue.size() == 0)
        tlw_log::error("bench: no burst waits for its response");
      else
        u_memory.b_queue[0].response = 2'b10;
      apb_reset_event(RAISE_AXI_ERROR, EV_AXI_ERROR, 32'h0, 44.0 - 7.0 * i, lead_low, lead_high, misses);
    end
    sweep_result("AXI_ERROR", ERROR_TRIES, misses, lead_low, lead_high);
    clear_events();
    send_end();
    finish_pass("pass with the error responses");
  endtask

  //--------------------------------------------------------------------------
  // A clk_core reset at either end of a pass

  // A minimum rst_core_n at a swept delay after the pass begin handshake, or
  // after the end of the pass end sequence, which the reserved word behind the
  // pass end marks. Either way the pass ends with exactly one of PASS_DONE and
  // PASS_DROPPED.
  task automatic core_reset_in_pass(bit after_end, realtime delay, inout int misses);
    tlw_pass_result result;
    bit [31:0] value;
    bit [31:0] unsure;
    int unsigned target;
    string what;
    string expected;

    clear_events();
    send_begin();
    target = u_prim.accepted + 1;
    for (int p = 0; p < 12; p++)
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), rng.range(1, 200));
    if (after_end) begin
      send_end();
      send(marker_word(MARKER_RESERVED, 62'(rng.next())));
      target = u_prim.accepted + 15;
    end
    wait (u_prim.accepted >= target);
    #(delay);

    // The pass end sequence has ended, so the model's pass is done unless
    // the reset retracts PASS_DONE before EVENTS has taken it
    result = null;
    if (after_end)
      result = model.pass_done();
    model.reset_core();
    rst_core_n = 1'b0;
    #(core_reset_minimum());
    rst_core_n = 1'b1;
    wait_prim_ready("rst_core_n rose");
    apb_cycles(20);
    core_cycles(100);
    wait_sent();

    apb_read(REG_EVENTS, value);
    what = "pass begin handshake";
    if (after_end)
      what = "end of the pass end sequence";
    what = $sformatf("rst_core_n %0.1f ns after the %s", delay, what);
    expected = "PASS_DROPPED";
    if (after_end)
      expected = "PASS_DONE or PASS_DROPPED";
    unsure = after_end ? 32'h1 << EV_MARKER : 32'h0;
    if (value[EV_PASS_DONE] == value[EV_PASS_DROPPED] || (!after_end && value[EV_PASS_DONE])
        || (value & ~unsure & ~32'h3) != 32'h0) begin
      misses++;
      if (misses <= 3)
        tlw_log::error($sformatf("%s: EVENTS %h, expected %s alone", what, value, expected));
    end
    check_register(REG_STATUS, 32'h4, 32'h7, {what, ", STATUS"});

    if (result != null) begin
      if (value[EV_PASS_DONE]) begin
        void'(u_memory.check_pass(result));
        passes_checked++;
      end else begin
        model.dropped[result.pass_index] = 1'b1;
      end
    end
    model.events = value[EVENT_BITS-1:0];
  endtask

  // rst_apb_n falls lead ns after PASS_DONE is raised, so that the receiver
  // takes the bundle in the cycles before the synchronized reset and the
  // reset cancels the take. rst_core_n then falls gap ns after rst_apb_n
  // rises, before the sender can deliver the bundle again, and withdraws it.
  // EVENTS must end with PASS_DROPPED, or PASS_DONE alone when the bundle got
  // through, and with neither when EVENTS held PASS_DONE at the fall.
  task automatic core_reset_after_cancelled_take(realtime lead, realtime gap, inout int misses,
                                                 inout int dropped);
    tlw_pass_result result;
    bit [31:0] value;
    bit held;
    bit bad;
    realtime fall_time;
    int unsigned target;
    string what;
    string expected;

    configure_region(region(1));
    apb_write(REG_IRQ_ENABLE, 32'h1 << EV_PASS_DONE);
    clear_events();
    send_begin();
    for (int p = 0; p < 12; p++)
      send_bin(int'(rng.range(0, BIN_COUNT - 1)), rng.range(1, 200));
    send_end();
    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
    target = u_prim.accepted + 15;
    wait (u_prim.accepted >= target);
    result = model.pass_done();

    #(lead);
    apb_reset_minimum(held, fall_time);
    #(gap);
    model.reset_core();
    rst_core_n = 1'b0;
    #(core_reset_minimum());
    rst_core_n = 1'b1;
    wait_prim_ready("rst_core_n rose");
    apb_cycles(20);
    core_cycles(100);

    apb_read(REG_EVENTS, value);
    what = $sformatf("rst_apb_n %0.1f ns after PASS_DONE, rst_core_n %0.1f ns after its rise, apb_irq %0d at the fall",
                     lead, gap, held);
    if (held) begin
      bad = value[EV_PASS_DONE] || value[EV_PASS_DROPPED];
      expected = "neither PASS_DONE nor PASS_DROPPED";
    end else begin
      bad = value[EV_PASS_DONE] == value[EV_PASS_DROPPED];
      expected = "PASS_DONE or PASS_DROPPED alone";
    end
    if (bad || (value & ~(32'h1 << EV_MARKER) & ~32'h3) != 32'h0) begin
      misses++;
      if (misses <= 3)
        tlw_log::error($sformatf("%s: EVENTS %h, expected %s", what, value, expected));
    end
    if (!held && value[EV_PASS_DROPPED])
      dropped++;

    if (held || value[EV_PASS_DONE]) begin
      void'(u_memory.check_pass(result));
      passes_checked++;
    end else begin
      model.dropped[result.pass_index] = 1'b1;
    end
    model.events = value[EVENT_BITS-1:0];
  endtask

  task automatic test_reset_core_pass();
    localparam int BEGIN_TRIES = 9;
    localparam int END_TRIES = 9;
    localparam int CANCEL_TRIES = 4;
    realtime cancel_lead[CANCEL_TRIES] = '{3.0, 9.0, 15.0, 21.0};
    realtime cancel_gap[CANCEL_TRIES] = '{1.0, 4.0, 1.0, 6.0};
    int misses;
    int dropped;
    watchdog_ns = 3.0e5;
    configure_region(region(0));
    apb_write(REG_IRQ_ENABLE, EVENT_MASK);
    fabric(100, 4);
    u_prim.gap_percent = 0;

    // Resets from 4 to 64 ns after the pass begin handshake
    misses = 0;
    for (int i = 0; i < BEGIN_TRIES; i++)
      core_reset_in_pass(1'b0, core_ns / 4.0 + 4.0 + 7.5 * i, misses);
    if (misses != 0)
      tlw_log::error($sformatf("pass begin: EVENTS wrong after %0d of %0d clk_core resets", misses,
                               BEGIN_TRIES));

    // Resets from 1 to 60 ns after the pass end sequence
    misses = 0;
    for (int i = 0; i < END_TRIES; i++)
      core_reset_in_pass(1'b1, core_ns / 4.0 + 1.0 + 7.4 * i, misses);
    if (misses != 0)
      tlw_log::error($sformatf("pass end: EVENTS wrong after %0d of %0d clk_core resets", misses, END_TRIES));

    // A cancelled take of PASS_DONE, then a clk_core reset
    misses = 0;
    dropped = 0;
    for (int i = 0; i < CANCEL_TRIES; i++)
      core_reset_after_cancelled_take(cancel_lead[i], cancel_gap[i], misses, dropped);
    tlw_log::note($sformatf("cancelled take: PASS_DROPPED after %0d of %0d tries", dropped, CANCEL_TRIES));
    if (misses != 0)
      tlw_log::error($sformatf("cancelled take: EVENTS wrong after %0d of %0d resets", misses, CANCEL_TRIES));
    if (dropped == 0)
      tlw_log::error("cancelled take: no try left PASS_DONE to the clk_core reset");

    configure_region(region(0));
    apb_write(REG_IRQ_ENABLE, EVENT_MASK);
    clear_events();
  endtask

  //--------------------------------------------------------------------------
  // Hits with a new state on every primitive

  // 3,000 primitives over four tile bins with prim_valid held high, each a
  // short entry and each with a new state, so that every primitive writes a
  // state record. The bins stay in the combine buffer, so the block must take
  // one a cycle.
  task automatic test_state_stream();
    localparam int COUNT = 3000;
    localparam int SKIP = 99;
    int stream_bins[4];
    bit [31:0] last[4];
    bit [4:0] x0, y0, x1, y1;
    int pick;
    longint cycles;
    watchdog_ns = 1.0e5;
    configure_region(region(0));
    fabric(100, 4);
    u_memory.b_delay_min = 1;
    u_prim.gap_percent = 0;

    foreach (stream_bins[i]) begin
      stream_bins[i] = int'(rng.range(0, 1023));
      for (int j = 0; j < i; j++)
        if (stream_bins[j] == stream_bins[i])
          stream_bins[i] = (stream_bins[i] + 1 + j) % 1024;
      last[i] = stamp + 32'(1000 * i);
    end

    send_begin();
    wait_sent();
    accept_cycles.delete();
    record_accepts = 1'b1;
    for (int i = 0; i < COUNT; i++) begin
      pick = int'(rng.range(0, 3));
      last[pick] = last[pick] + rng.range(1, 99);
      bin_box(stream_bins[pick], x0, y0, x1, y1);
      send(primitive_word(last[pick], x0, y0, x1, y1, 10'(i)));
    end
    wait_sent();
    record_accepts = 1'b0;
    foreach (last[i])
      if (last[i] - stamp < 32'h8000_0000)
        stamp = last[i];
    state_id = 10'(COUNT - 1);

    if (accept_cycles.size() != COUNT) begin
      tlw_log::error($sformatf("state stream: %0d of %0d primitives recorded", accept_cycles.size(), COUNT));
    end else begin
      cycles = ((accept_cycles[COUNT - 1] - accept_cycles[SKIP]) * 1000 + longint'(COUNT - 1 - SKIP) / 2)
               / longint'(COUNT - 1 - SKIP);
      tlw_log::note($sformatf("state stream at %0.3f ns: %0d clk_core cycles per 1,000 primitives",
                              core_ns, cycles));
      if (cycles > 1000)
        tlw_log::error($sformatf("state stream: %0d clk_core cycles per 1,000 primitives, bound 1,000",
                                 cycles));
    end
    send_end();
    finish_pass("state stream");

    // Fabric held off
    held_state_stream(stream_bins);
  endtask

  // The same four bins with a new state on every primitive, while the fabric
  // holds off AW and W, then W alone, then AW alone. Each hold lasts until
  // prim_ready has been low for HELD_LOW cycles, so the FIFO is full and
  // lines complete while the head of the state log waits, and the log keeps
  // a second full line behind it. Two of the bins start with stamp bit 17
  // set and two with it clear, so both values pass through the line behind.
  localparam int HELD_COUNT = 320;
  localparam int HELD_LOW = 100;

  task automatic held_state_stream(int stream_bins[4]);
    bit [31:0] last[4];
    bit [31:0] base;
    bit [4:0] x0, y0, x1, y1;
    int pick;
    int waited;
    base = (stamp + 32'h0004_0000) & ~32'h0003_FFFF;
    foreach (last[i])
      last[i] = base + 32'(i % 2) * 32'h0002_0000 + 32'(1000 * i);

    send_begin();
    wait_sent();
    for (int hold = 0; hold < 3; hold++) begin
      case (hold)
        0: u_memory.hold_ready_low = 1'b1;
        1: u_memory.w_beats_left = 0;
        default: u_memory.aw_ready_percent = 0;
      endcase
      ready_low_cycles = 0;
      for (int i = 0; i < HELD_COUNT; i++) begin
        pick = int'(rng.range(0, 3));
        last[pick] = last[pick] + rng.range(1, 99);
        bin_box(stream_bins[pick], x0, y0, x1, y1);
        send(primitive_word(last[pick], x0, y0, x1, y1, 10'(hold * HELD_COUNT + i)));
      end

      waited = 0;
      while (ready_low_cycles < HELD_LOW && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (ready_low_cycles < HELD_LOW)
        tlw_log::error($sformatf("held state stream %0d: prim_ready low for only %0d cycles", hold,
                                 ready_low_cycles));
      u_memory.w_beats_left = -1;
      fabric(100, 4);
      u_memory.b_delay_min = 1;
      wait_sent();
    end
    foreach (last[i])
      if (last[i] - stamp < 32'h8000_0000)
        stamp = last[i];
    state_id = 10'(3 * HELD_COUNT - 1);
    send_end();
    finish_pass("state stream, fabric held off");
  endtask

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "errors": test_errors();
      "stall": test_stall();
      "fifo_full": test_fifo_full();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "clock_ratio": test_clock_ratio();
      "reset_handshake": test_reset_handshake();
      "parity": test_parity();
      "registers": test_registers();
      "reset_apb_events": test_reset_apb_events();
      "reset_core_pass": test_reset_core_pass();
      "state_stream": test_state_stream();
      default: tlw_log::error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Nothing may be left over
  task automatic check_leftovers();
    wait_sent();
    fab_cycles(200);
    if (model.finished.size() != 0)
      tlw_log::error($sformatf("%0d ended passes never reported PASS_DONE", model.finished.size()));
    if (u_memory.unchecked_bytes() != 0)
      tlw_log::error($sformatf("%0d bytes written that no pass check covered", u_memory.unchecked_bytes()));
    if (!u_memory.quiet())
      tlw_log::error("AXI traffic still open at the end");
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    real period;
    checks_on = 1'b0;
    finishing = 1'b0;
    watchdog_ns = 0.0;
    passes_checked = 0;
    core_cycle = 0;
    fab_cycle = 0;
    apb_cycle = 0;
    record_accepts = 1'b0;
    ready_low_cycles = 0;
    walker_hold = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    last_aw_cycle = 0;
    last_aw_len = 8'h0;
    end_accept_cycle = 0;
    last_accept_cycle = 0;
    config_changed_at = 0.0;
    test_started_at = 0.0;
    stamp = 32'h0;
    state_id = 10'h0;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_apb_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period)) begin
      core_ns = period;
      fast_core_ns = period;
    end
    void'($value$plusargs("reset_ready_cycles=%d", reset_ready_cycles));
    rng = new({32'(seed), 32'h7D1A_0C05});
    model = new();
    u_memory.model = model;
    u_memory.seed({32'(seed), 32'h0B5E_55ED});
    stamp = rng.next();
    state_id = 10'(rng.next());
    watchdog_ns = 2.0e5;
    clocks_enabled = 1'b1;

    // A run may name several tests, separated by commas, with the three
    // resets between them
    split_tests(test_name);

    // The resets fall at a random time, from a random start
    #(real'(rng.range(3000, 20000)) / 1000.0);
    reset_all(tests[0] == "reset_min");

    foreach (tests[i]) begin
      if (i > 0) begin
        check_leftovers();
        #(real'(rng.range(3000, 20000)) / 1000.0);
        reset_all(1'b0);
        test_started_at = $realtime;
      end
      run_test(tests[i]);
    end

    check_leftovers();
    finish_bench();
  end

endmodule
