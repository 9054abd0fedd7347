// Jwaneng-TLW, hierarchical tile list writer
module jwaneng_tlw #(
  parameter int COMBINE_ENTRIES = 64
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_apb_n,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [63:0]  prim_data,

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
  input  logic [1:0]   axi_bresp,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Root clocks, scan_clk in test mode
  logic core_clock;
  logic fab_clock;
  logic apb_clock;

  tlw_clock_mux u_clk_core_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  tlw_clock_mux u_clk_fab_mux (
    .clk_func (clk_fab),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (fab_clock)
  );

  tlw_clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (apb_clock)
  );

  // Domain resets
  logic core_reset;
  logic fab_reset;
  logic apb_reset;

  tlw_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_pin_n (rst_core_n),
    .rst       (core_reset)
  );

  tlw_reset_sync u_fab_reset_sync (
    .clk       (fab_clock),
    .rst_pin_n (rst_fab_n),
    .rst       (fab_reset)
  );

  tlw_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_pin_n (rst_apb_n),
    .rst       (apb_reset)
  );

  // Configuration in clk_core
  logic [39:12] cfg_heap_base;
  logic [24:0]  cfg_heap_lines;
  logic [39:7]  cfg_bintab_base;
  logic [39:5]  cfg_statelog_base;
  logic [23:0]  cfg_statelog_lines;
  logic [3:0]   cfg_axi_cache;
  logic [2:0]   cfg_axi_prot;

  // Events, status and counters from clk_core
  logic        ev_pass_done;
  logic        ev_pass_dropped;
  logic        ev_heap_overflow;
  logic        ev_statelog_overflow;
  logic        ev_parity;
  logic        ev_marker;
  logic        ev_box;
  logic        ev_sequence;
  logic        st_pass_open;
  logic        st_pass_begin;
  logic        st_pass_end_busy;
  logic        st_discarding;
  logic [31:0] cnt_prims;
  logic [31:0] cnt_lines;
  logic [31:0] cnt_states;

  // FIFO write side
  logic [1:0]  fifo_push_count;
  logic [63:0] fifo_push_data0;
  logic [63:0] fifo_push_data1;
  logic        fifo_push_commit;
  logic [7:0]  fifo_free;
  logic        fifo_ready;
  logic        writes_idle;

  tlw_core #(
    .COMBINE_ENTRIES (COMBINE_ENTRIES)
  ) u_core (
    .clk                  (core_clock),
    .rst                  (core_reset),
    .rst_pin_n            (rst_core_n),
    .scan_en              (scan_en),
    .prim_valid           (prim_valid),
    .prim_data            (prim_data),
    .prim_ready           (prim_ready),
    .cfg_heap_base        (cfg_heap_base),
    .cfg_heap_lines       (cfg_heap_lines),
    .cfg_bintab_base      (cfg_bintab_base),
    .cfg_statelog_base    (cfg_statelog_base),
    .cfg_statelog_lines   (cfg_statelog_lines),
    .cfg_axi_cache        (cfg_axi_cache),
    .cfg_axi_prot         (cfg_axi_prot),
    .ev_pass_done         (ev_pass_done),
    .ev_pass_dropped      (ev_pass_dropped),
    .ev_heap_overflow     (ev_heap_overflow),
    .ev_statelog_overflow (ev_statelog_overflow),
    .ev_parity            (ev_parity),
    .ev_marker            (ev_marker),
    .ev_box               (ev_box),
    .ev_sequence          (ev_sequence),
    .st_pass_open         (st_pass_open),
    .st_pass_begin        (st_pass_begin),
    .st_pass_end_busy     (st_pass_end_busy),
    .st_discarding        (st_discarding),
    .cnt_prims            (cnt_prims),
    .cnt_lines            (cnt_lines),
    .cnt_states           (cnt_states),
    .fifo_push_count      (fifo_push_count),
    .fifo_push_data0      (fifo_push_data0),
    .fifo_push_data1      (fifo_push_data1),
    .fifo_push_commit     (fifo_push_commit),
    .fifo_free            (fifo_free),
    .fifo_ready           (fifo_ready),
    .writes_idle          (writes_idle)
  );

  // Write FIFO between clk_core and clk_fab
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic [63:0] read_word2;
  logic [3:0]  read_count;
  logic [8:0]  read_span;
  logic        read_run;
  logic [1:0]  read_take;
  logic [5:0]  record_remaining;
  logic [5:0]  retired_words;
  logic        master_idle;

  tlw_fifo u_fifo (
    .core_clk         (core_clock),
    .core_rst         (core_reset),
    .push_count       (fifo_push_count),
    .push_data0       (fifo_push_data0),
    .push_data1       (fifo_push_data1),
    .push_commit      (fifo_push_commit),
    .free_words       (fifo_free),
    .ready            (fifo_ready),
    .writes_idle      (writes_idle),
    .fab_clk          (fab_clock),
    .fab_rst          (fab_reset),
    .read_word0       (read_word0),
    .read_word1       (read_word1),
    .read_word2       (read_word2),
    .read_count       (read_count),
    .read_span        (read_span),
    .read_run         (read_run),
    .read_take        (read_take),
    .record_remaining (record_remaining),
    .retired_words    (retired_words),
    .master_idle      (master_idle),
    .scan_en          (scan_en)
  );

  // AXI4 write master
  logic ev_axi_error;

  tlw_axi_master u_axi (
    .clk              (fab_clock),
    .rst              (fab_reset),
    .rst_pin_n        (rst_fab_n),
    .word0            (read_word0),
    .word1            (read_word1),
    .word2            (read_word2),
    .word_count       (read_count),
    .word_span        (read_span),
    .run              (read_run),
    .take             (read_take),
    .record_remaining (record_remaining),
    .retired_words    (retired_words),
    .idle             (master_idle),
    .ev_axi_error     (ev_axi_error),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp)
  );

  // APB registers and the crossings to and from them
  tlw_apb_regs u_apb (
    .clk                  (apb_clock),
    .rst                  (apb_reset),
    .rst_pin_n            (rst_apb_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .core_clk             (core_clock),
    .core_rst             (core_reset),
    .cfg_heap_base        (cfg_heap_base),
    .cfg_heap_lines       (cfg_heap_lines),
    .cfg_bintab_base      (cfg_bintab_base),
    .cfg_statelog_base    (cfg_statelog_base),
    .cfg_statelog_lines   (cfg_statelog_lines),
    .cfg_axi_cache        (cfg_axi_cache),
    .cfg_axi_prot         (cfg_axi_prot),
    .ev_pass_done         (ev_pass_done),
    .ev_pass_dropped      (ev_pass_dropped),
    .ev_heap_overflow     (ev_heap_overflow),
    .ev_statelog_overflow (ev_statelog_overflow),
    .ev_parity            (ev_parity),
    .ev_marker            (ev_marker),
    .ev_box               (ev_box),
    .ev_sequence          (ev_sequence),
    .st_pass_open         (st_pass_open),
    .st_pass_begin        (st_pass_begin),
    .st_pass_end_busy     (st_pass_end_busy),
    .st_discarding        (st_discarding),
    .cnt_prims            (cnt_prims),
    .cnt_lines            (cnt_lines),
    .cnt_states           (cnt_states),
    .fab_clk              (fab_clock),
    .fab_rst              (fab_reset),
    .ev_axi_error         (ev_axi_error)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
