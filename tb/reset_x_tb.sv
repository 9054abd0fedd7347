// Four-state check that no control output is unknown after the resets
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real FAB_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // Minimum reset lengths of the specification, in cycles of each domain
  localparam int CORE_RESET_CYCLES = 40;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  // A reset pin acts through its three-flop synchronizer
  localparam int SYNC_CYCLES = 3;

  // prim_ready may take 400 clk_core cycles after a core or fab reset
  localparam int RECOVERY_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_apb_n = 1'b1;

  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [63:0]  prim_data = '0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = 2'b00;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  // The fab and APB clocks start a little late so that no two domains share
  // their edges.
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial #0.13 forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  initial #0.37 forever #(APB_PERIOD / 2) pclk = ~pclk;
  initial forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Withheld reset, for the run that must fail
  string withheld;

  initial begin
    if (!$value$plusargs("withhold=%s", withheld)) withheld = "";
    if (!(withheld inside {"", "core", "fab", "apb"})) begin
      $fatal(1, "RESET-X: +withhold takes core, fab or apb, not %s", withheld);
    end
  end

  // Resets at their minimum lengths
  // Each pin falls and rises on a falling edge of its own clock, away from
  // the rising edges that the checks follow.
  bit core_checked = 1'b0;
  bit fab_checked = 1'b0;
  bit apb_checked = 1'b0;

  task automatic reset_core();
    @(negedge clk_core);
    if (withheld != "core") rst_core_n = 1'b0;
    repeat (SYNC_CYCLES) @(negedge clk_core);
    core_checked = 1'b1;
    repeat (CORE_RESET_CYCLES - SYNC_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_fab();
    @(negedge clk_fab);
    if (withheld != "fab") rst_fab_n = 1'b0;
    repeat (SYNC_CYCLES) @(negedge clk_fab);
    fab_checked = 1'b1;
    repeat (FAB_RESET_CYCLES - SYNC_CYCLES) @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  task automatic reset_apb();
    @(negedge pclk);
    if (withheld != "apb") rst_apb_n = 1'b0;
    repeat (SYNC_CYCLES) @(negedge pclk);
    apb_checked = 1'b1;
    repeat (APB_RESET_CYCLES - SYNC_CYCLES) @(negedge pclk);
    rst_apb_n = 1'b1;
  endtask

  // Checks
  // Every output of a domain is sampled a quarter period after each rising
  // edge of its clock, from the cycle after its synchronizer has acted. Valids,
  // readies, responses, the interrupt, scan_out and the constant AXI fields
  // must always be known. Addresses and data must be known while their valid
  // is high, and apb_prdata late in the access phase of a read.
  int errors = 0;
  int samples = 0;
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  initial $timeformat(-9, 3, " ns", 12);

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        errors++;
        if (!unknown_count.exists(name)) begin
          unknown_count[name] = 0;
          first_unknown[name] = $realtime;
        end
        unknown_count[name]++;
        last_unknown[name] = $realtime;
        if (errors <= 20) begin
          $display("RESET-X: %s[%0d] is %b at %t", name, bit_index, value[bit_index], $realtime);
        end
        return;
      end
    end
  endtask

  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4);
    if (core_checked) begin
      expect_known("prim_ready", prim_ready, 1);
    end
  end

  always @(posedge clk_fab) begin
    #(FAB_PERIOD / 4);
    if (fab_checked) begin
      expect_known("axi_awvalid", axi_awvalid, 1);
      expect_known("axi_wvalid", axi_wvalid, 1);
      expect_known("axi_bready", axi_bready, 1);
      expect_known("axi_awsize", axi_awsize, 3);
      expect_known("axi_awburst", axi_awburst, 2);
      expect_known("axi_awlen[7:4]", axi_awlen[7:4], 4);
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awaddr", axi_awaddr, 40);
        expect_known("axi_awlen", axi_awlen, 8);
        expect_known("axi_awcache", axi_awcache, 4);
        expect_known("axi_awprot", axi_awprot, 3);
      end
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wdata", axi_wdata, 128);
        expect_known("axi_wstrb", axi_wstrb, 16);
        expect_known("axi_wlast", axi_wlast, 1);
      end
    end
  end

  always @(posedge pclk) begin
    #(APB_PERIOD / 4);
    if (apb_checked) begin
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
      expect_known("apb_irq", apb_irq, 1);
      expect_known("scan_out", scan_out, 16);
    end
  end

  // APB transfer without wait states
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(APB_PERIOD / 4);
    if (!write) expect_known("apb_prdata", apb_prdata, 32);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_traffic();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h010, 32'h1234_5000);
    apb_access(1'b0, 12'h010, '0);
    apb_access(1'b0, 12'hFFC, '0);
  endtask

  // Sequence
  // All three resets from power-up, then each alone while the others run.
  initial begin
    fork
      reset_core();
      reset_fab();
      reset_apb();
    join
    repeat (RECOVERY_CYCLES) @(negedge clk_core);
    apb_traffic();

    reset_core();
    repeat (RECOVERY_CYCLES) @(negedge clk_core);
    apb_traffic();

    reset_fab();
    repeat (RECOVERY_CYCLES) @(negedge clk_core);
    apb_traffic();

    reset_apb();
    repeat (8) @(negedge pclk);
    apb_traffic();
    repeat (RECOVERY_CYCLES) @(negedge clk_core);

    foreach (unknown_count[name]) begin
      $display("RESET-X: %s unknown in %0d samples from %t to %t", name, unknown_count[name],
               first_unknown[name], last_unknown[name]);
    end
    if (errors != 0) begin
      $error("RESET-X FAIL: %0d of %0d samples hold X or Z", errors, samples);
    end else begin
      $display("RESET-X PASS: %0d samples, every checked output known", samples);
    end
    $finish;
  end

endmodule
