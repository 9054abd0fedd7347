// Scan shift through every chain of the stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        prim_ready;
  logic        axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic [3:0]  axi_awcache;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic        axi_wlast;
  logic        axi_bready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Shift mode: every root mux on scan_clk, every SI selected
  jwaneng_tlw dut (
    .clk_core    (1'b0),
    .clk_fab     (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_fab_n   (1'b1),
    .rst_apb_n   (1'b1),
    .prim_valid  (1'b0),
    .prim_ready  (prim_ready),
    .prim_data   (64'd0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bresp   (2'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  int lengths [CHAINS];
  int longest;
  logic stimulus [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Chain lengths from the stitch report
  task automatic read_chains(input string path);
    int file;
    int found;
    int chain;
    int length;
    string line;
    string domain;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open the chain report %s", path);
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", chain, domain, length) != 3) continue;
      if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "scan: unusable line in %s: %s", path, line);
      end
      lengths[chain] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan: %s lists %0d chains, expected %0d", path, found, CHAINS);
    end
  endtask

  initial begin
    string chains_path;
    int failed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    read_chains(chains_path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) longest = lengths[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int cycle = 0; cycle < MAX_LENGTH + PATTERN_BITS; cycle++) begin
        stimulus[chain][cycle] = $urandom_range(1, 0);
      end
    end

    // Shift
    // Inputs change and outputs are sampled on the falling edge. After
    // rising edge k, scan_out of a chain of L flops shows the bit shifted in
    // before edge k - L + 1, inverted once for every SDFH on the way.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic expected;

        offset = cycle - lengths[chain];
        if (offset >= 0 && offset < PATTERN_BITS) begin
          expected = stimulus[chain][offset] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // Results
    failed = 0;
    $display("chain length inverted compared mismatches first_mismatch_cycle");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6d %8d %8d %10d %20d", chain, lengths[chain], lengths[chain][0],
               compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift their pattern", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits each, longest %0d", CHAINS, PATTERN_BITS, longest);
    end
    $finish;
  end

endmodule
