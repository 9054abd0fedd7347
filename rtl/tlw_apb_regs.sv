// APB registers and the crossings of configuration, events, status and
// counters. Transfers have no wait states: read data and the error flag are
// registered in the setup phase, and writes take effect in the access phase.
// Configuration, status and counters are sent again and again as held buses,
// so a reset of either side is followed by a fresh copy, while events arrive
// as pulses and collect in EVENTS. At a clk_core reset we raise PASS_DROPPED
// when the core's count of pass begins, which the reset freezes, differs from
// its count of pass closures in the last event bundle that EVENTS took.
module tlw_apb_regs
  import tlw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pin_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         core_clk,
  input  logic         core_rst,
  output logic [39:12] cfg_heap_base,
  output logic [24:0]  cfg_heap_lines,
  output logic [39:7]  cfg_bintab_base,
  output logic [39:5]  cfg_statelog_base,
  output logic [23:0]  cfg_statelog_lines,
  output logic [3:0]   cfg_axi_cache,
  output logic [2:0]   cfg_axi_prot,
  input  logic         ev_pass_done,
  input  logic         ev_pass_dropped,
  input  logic         ev_heap_overflow,
  input  logic         ev_statelog_overflow,
  input  logic         ev_parity,
  input  logic         ev_marker,
  input  logic         ev_box,
  input  logic         ev_sequence,
  input  logic         st_pass_open,
  input  logic         st_pass_begin,
  input  logic         st_pass_end_busy,
  input  logic         st_discarding,
  input  logic [31:0]  cnt_prims,
  input  logic [31:0]  cnt_lines,
  input  logic [31:0]  cnt_states,

  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic         ev_axi_error
);

  // Register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_HEAP_BASE_LO     = 12'h010;
  localparam logic [11:0] ADDR_HEAP_BASE_HI     = 12'h014;
  localparam logic [11:0] ADDR_HEAP_LINES       = 12'h018;
  localparam logic [11:0] ADDR_BINTAB_BASE_LO   = 12'h020;
  localparam logic [11:0] ADDR_BINTAB_BASE_HI   = 12'h024;
  localparam logic [11:0] ADDR_STATELOG_BASE_LO = 12'h028;
  localparam logic [11:0] ADDR_STATELOG_BASE_HI = 12'h02C;
  localparam logic [11:0] ADDR_STATELOG_LINES   = 12'h030;
  localparam logic [11:0] ADDR_AXI_ATTR         = 12'h034;
  localparam logic [11:0] ADDR_EVENTS           = 12'h040;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h044;
  localparam logic [11:0] ADDR_STATUS           = 12'h048;
  localparam logic [11:0] ADDR_PRIM_COUNT       = 12'h050;
  localparam logic [11:0] ADDR_LINE_COUNT       = 12'h054;
  localparam logic [11:0] ADDR_STATE_COUNT      = 12'h058;

  localparam logic [31:0] BLOCK_ID = 32'h544C_5702;

  // Crossing widths
  localparam int CONFIG_WIDTH = 150;
  localparam int STATUS_WIDTH = 99;
  localparam int CORE_EVENTS = 8;

  // STATUS reads discarding until the core has sent its own status
  localparam logic [STATUS_WIDTH-1:0] STATUS_RESET = {3'b100, 96'd0};

  // Register state
  logic [39:12]           heap_base;
  logic [23:0]            heap_lines;
  logic [39:8]            bintab_base;
  logic [39:5]            statelog_base;
  logic [23:0]            statelog_lines;
  logic [3:0]             axi_cache;
  logic [2:0]             axi_prot;
  logic [EVENT_COUNT-1:0] events;
  logic [EVENT_COUNT-1:0] irq_enable;

  // Copies of core status and counters
  logic        pass_open;
  logic        pass_end_busy;
  logic        discarding;
  logic [31:0] prim_count;
  logic [31:0] line_count;
  logic [31:0] state_count;

  // Address decode
  logic mapped;
  logic read_only;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    case (apb_paddr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_PRIM_COUNT,
      ADDR_LINE_COUNT,
      ADDR_STATE_COUNT: read_only = 1'b1;
      ADDR_HEAP_BASE_LO,
      ADDR_HEAP_BASE_HI,
      ADDR_HEAP_LINES,
      ADDR_BINTAB_BASE_LO,
      ADDR_BINTAB_BASE_HI,
      ADDR_STATELOG_BASE_LO,
      ADDR_STATELOG_BASE_HI,
      ADDR_STATELOG_LINES,
      ADDR_AXI_ATTR,
      ADDR_EVENTS,
      ADDR_IRQ_ENABLE: read_only = 1'b0;
      default: mapped = 1'b0;
    endcase
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (apb_paddr)
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_HEAP_BASE_LO:     read_value[31:12] = heap_base[31:12];
      ADDR_HEAP_BASE_HI:     read_value[7:0] = heap_base[39:32];
      ADDR_HEAP_LINES:       read_value[23:0] = heap_lines;
      ADDR_BINTAB_BASE_LO:   read_value[31:8] = bintab_base[31:8];
      ADDR_BINTAB_BASE_HI:   read_value[7:0] = bintab_base[39:32];
      ADDR_STATELOG_BASE_LO: read_value[31:5] = statelog_base[31:5];
      ADDR_STATELOG_BASE_HI: read_value[7:0] = statelog_base[39:32];
      ADDR_STATELOG_LINES:   read_value[23:0] = statelog_lines;
      ADDR_AXI_ATTR:         read_value[6:0] = {axi_prot, axi_cache};
      ADDR_EVENTS:           read_value[EVENT_COUNT-1:0] = events;
      ADDR_IRQ_ENABLE:       read_value[EVENT_COUNT-1:0] = irq_enable;
      ADDR_STATUS:           read_value[2:0] = {discarding, pass_end_busy, pass_open};
      ADDR_PRIM_COUNT:       read_value = prim_count;
      ADDR_LINE_COUNT:       read_value = line_count;
      ADDR_STATE_COUNT:      read_value = state_count;
      default:               read_value = '0;
    endcase
  end

  // Transfer phases
  logic pready_q;
  logic access;
  logic write;
  logic read_only_write;

  assign access = apb_psel && apb_penable && pready_q;
  assign write = access && apb_pwrite && mapped && !read_only;

  // A write to a read-only register is ignored without an error and
  // raises RO_WRITE, so a driver can save and restore the whole map
  assign read_only_write = access && apb_pwrite && read_only;

  // Response registers, loaded until the access phase completes
  always_ff @(posedge clk) begin
    if (rst) begin
      pready_q <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (apb_psel && !access) begin
        apb_prdata <= apb_pwrite ? '0 : read_value;
        apb_pslverr <= !mapped;
      end
    end
  end

  // pready falls with the reset pin, three cycles before the reset acts
  assign apb_pready = pready_q && rst_pin_n;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      heap_base <= '0;
      heap_lines <= 24'hFF_FFFF;
      bintab_base <= '0;
      statelog_base <= '0;
      statelog_lines <= 24'h01_0000;
      axi_cache <= 4'h3;
      axi_prot <= 3'h0;
      irq_enable <= '0;
    end else if (write) begin
      case (apb_paddr)
        ADDR_HEAP_BASE_LO:     heap_base[31:12] <= apb_pwdata[31:12];
        ADDR_HEAP_BASE_HI:     heap_base[39:32] <= apb_pwdata[7:0];
        ADDR_HEAP_LINES:       heap_lines <= apb_pwdata[23:0];
        ADDR_BINTAB_BASE_LO:   bintab_base[31:8] <= apb_pwdata[31:8];
        ADDR_BINTAB_BASE_HI:   bintab_base[39:32] <= apb_pwdata[7:0];
        ADDR_STATELOG_BASE_LO: statelog_base[31:5] <= apb_pwdata[31:5];
        ADDR_STATELOG_BASE_HI: statelog_base[39:32] <= apb_pwdata[7:0];
        ADDR_STATELOG_LINES:   statelog_lines <= apb_pwdata[23:0];
        ADDR_AXI_ATTR:         {axi_prot, axi_cache} <= apb_pwdata[6:0];
        ADDR_IRQ_ENABLE:       irq_enable <= apb_pwdata[EVENT_COUNT-1:0];
        default: ;
      endcase
    end
  end

  // Configuration to clk_core
  logic [CONFIG_WIDTH-1:0] config_send;
  logic [CONFIG_WIDTH-1:0] config_core;

  assign config_send = {axi_prot, axi_cache, statelog_lines, statelog_base,
                        bintab_base, heap_lines, heap_base};

  tlw_bus_sync #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_sync (
    .send_clk     (clk),
    .send_rst     (rst),
    .send_valid   (1'b1),
    .send_data    (config_send),
    .send_ready   (),
    .recv_clk     (core_clk),
    .recv_rst     (core_rst),
    .recv_valid   (),
    .recv_data    (config_core),
    .recv_pending (),
    .recv_kept    ()
  );

  assign {cfg_axi_prot, cfg_axi_cache, cfg_statelog_lines, cfg_statelog_base,
          cfg_bintab_base[39:8], cfg_heap_lines[23:0], cfg_heap_base} = config_core;

  // Bins are dumped from a 256-byte boundary, and HEAP_LINES has 24 bits
  assign cfg_bintab_base[7] = 1'b0;
  assign cfg_heap_lines[24] = 1'b0;

  // Status and counters from clk_core
  logic [STATUS_WIDTH-1:0] status_core;

  assign status_core = {st_discarding, st_pass_end_busy, st_pass_open,
                        cnt_states, cnt_lines, cnt_prims};

  tlw_bus_sync #(
    .WIDTH        (STATUS_WIDTH),
    .GUARD_CYCLES (32),
    .RESET_DATA   (1'b1),
    .RESET_VALUE  (STATUS_RESET)
  ) u_status_sync (
    .send_clk     (core_clk),
    .send_rst     (core_rst),
    .send_valid   (1'b1),
    .send_data    (status_core),
    .send_ready   (),
    .recv_clk     (clk),
    .recv_rst     (rst),
    .recv_valid   (),
    .recv_data    ({discarding, pass_end_busy, pass_open,
                    state_count, line_count, prim_count}),
    .recv_pending (),
    .recv_kept    ()
  );

  // Events from clk_core and clk_fab
  // EVENTS holds a taken event from the next cycle, and the reset synchronizer
  // shows the pin of that cycle three cycles later. The acknowledge waits
  // until then, so an event that the reset clears from EVENTS is sent again.
  localparam int EVENT_CONFIRM_CYCLES = 4;

  // Pass begins and closures, counted in clk_core. Both counts hold through
  // a clk_core reset and for RESTART_CYCLES after it, so that the pclk side
  // can read the begin count, and then restart. No pass can begin or close in
  // that time, since the table sweep holds the next pass begin. Four bits are
  // enough, since a pass end takes far longer than the two round trips of the
  // event crossing that can separate the last bundle taken from the reset.
  localparam int PASS_COUNT_WIDTH = 4;
  localparam int RESTART_CYCLES = 32;

  logic [5:0]                  restart_count;
  logic                        restart;
  logic [PASS_COUNT_WIDTH-1:0] begin_count;
  logic [PASS_COUNT_WIDTH-1:0] begin_count_next;
  logic [PASS_COUNT_WIDTH-1:0] begin_gray;
  logic [PASS_COUNT_WIDTH-1:0] closure_count;
  logic                        pass_closed;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      restart_count <= 6'(RESTART_CYCLES);
    end else if (restart_count != '0) begin
      restart_count <= restart_count - 1'b1;
    end
  end

  assign restart = restart_count == 6'd1;
  assign pass_closed = ev_pass_done || ev_pass_dropped;
  assign begin_count_next = (restart ? '0 : begin_count) + PASS_COUNT_WIDTH'(st_pass_begin);

  // A closure counts in the cycle in which its event joins the pending ones
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      begin_count <= begin_count_next;
      begin_gray <= begin_count_next ^ (begin_count_next >> 1);
      closure_count <= (restart ? '0 : closure_count) + PASS_COUNT_WIDTH'(pass_closed);
    end
  end

  logic [CORE_EVENTS-1:0]      core_events;
  logic [CORE_EVENTS-1:0]      core_events_taken;
  logic                        core_bundle_pending;
  logic                        core_bundle_kept;
  logic [PASS_COUNT_WIDTH-1:0] core_bundle_closures;
  logic                        fab_error_taken;

  assign core_events = {ev_sequence, ev_box, ev_marker, ev_parity,
                        ev_statelog_overflow, ev_heap_overflow,
                        ev_pass_dropped, ev_pass_done};

  tlw_event_sync #(
    .WIDTH          (CORE_EVENTS),
    .TAG_WIDTH      (PASS_COUNT_WIDTH),
    .GUARD_CYCLES   (80),
    .CONFIRM_CYCLES (EVENT_CONFIRM_CYCLES)
  ) u_core_event_sync (
    .send_clk     (core_clk),
    .send_rst     (core_rst),
    .events       (core_events),
    .send_tag     (closure_count),
    .recv_clk     (clk),
    .recv_rst     (rst),
    .recv_events  (core_events_taken),
    .recv_pending (core_bundle_pending),
    .recv_kept    (core_bundle_kept),
    .recv_tag     (core_bundle_closures)
  );

  tlw_event_sync #(
    .WIDTH          (1),
    .GUARD_CYCLES   (64),
    .CONFIRM_CYCLES (EVENT_CONFIRM_CYCLES)
  ) u_fab_event_sync (
    .send_clk     (fab_clk),
    .send_rst     (fab_rst),
    .events       (ev_axi_error),
    .send_tag     (1'b0),
    .recv_clk     (clk),
    .recv_rst     (rst),
    .recv_events  (fab_error_taken),
    .recv_pending (),
    .recv_kept    (),
    .recv_tag     ()
  );

  // A clk_core reset drops a pass that it finds open and a closure that EVENTS
  // has not taken
  logic                        core_reset_seen;
  logic [2:0]                  core_reset_delayed;
  logic [PASS_COUNT_WIDTH-1:0] begin_gray_synced;
  logic [PASS_COUNT_WIDTH-1:0] closures_taken;
  logic [PASS_COUNT_WIDTH-1:0] closures_seen;
  logic                        core_reset_drop;

  tlw_sync_bit u_core_reset_seen_sync (
    .clk      (clk),
    .async_in (core_rst),
    .sync_out (core_reset_seen)
  );

  tlw_sync_bit #(
    .WIDTH (PASS_COUNT_WIDTH)
  ) u_begin_count_sync (
    .clk      (clk),
    .async_in (begin_gray),
    .sync_out (begin_gray_synced)
  );

  // The decision waits two cycles after the reset is seen, for the frozen
  // begin count to settle and for a bundle that the reset cut short to be
  // taken. The closure count is taken over only once EVENTS keeps its bundle,
  // since a pclk reset in the meantime has the bundle sent again or, after a
  // clk_core reset, lost. The kept count must survive a pclk reset alone, so
  // neither these flops nor the count have a reset of their own. The count
  // restarts when the end of the clk_core reset has been seen, before the
  // sender's guard lets the next bundle go.
  assign closures_seen = core_bundle_pending ? core_bundle_closures : closures_taken;

  always_ff @(posedge clk) begin
    core_reset_delayed <= {core_reset_delayed[1:0], core_reset_seen};
    if (core_reset_delayed[2] && !core_reset_delayed[1]) begin
      closures_taken <= '0;
    end else if (core_bundle_kept) begin
      closures_taken <= core_bundle_closures;
    end
  end

  assign core_reset_drop = core_reset_delayed[1] && !core_reset_delayed[2]
                           && begin_gray_synced != (closures_seen ^ (closures_seen >> 1));

  // EVENTS and the interrupt
  logic [EVENT_COUNT-1:0] events_raised;
  logic [EVENT_COUNT-1:0] events_cleared;
  logic [EVENT_COUNT-1:0] events_next;
  logic [EVENT_COUNT-1:0] irq_enable_next;

  always_comb begin
    events_raised = '0;
    events_raised[EV_PASS_DONE] = core_events_taken[0];
    events_raised[EV_PASS_DROPPED] = core_events_taken[1] || core_reset_drop;
    events_raised[EV_HEAP_OVERFLOW] = core_events_taken[2];
    events_raised[EV_STATELOG_OVERFLOW] = core_events_taken[3];
    events_raised[EV_AXI_ERROR] = fab_error_taken;
    events_raised[EV_PARITY] = core_events_taken[4];
    events_raised[EV_MARKER] = core_events_taken[5];
    events_raised[EV_BOX] = core_events_taken[6];
    events_raised[EV_SEQUENCE] = core_events_taken[7];
    events_raised[EV_RO_WRITE] = read_only_write;
  end

  assign events_cleared = (write && apb_paddr == ADDR_EVENTS) ? apb_pwdata[EVENT_COUNT-1:0] : '0;
  assign events_next = (events & ~events_cleared) | events_raised;
  assign irq_enable_next = (write && apb_paddr == ADDR_IRQ_ENABLE) ? apb_pwdata[EVENT_COUNT-1:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      apb_irq <= 1'b0;
    end else begin
      events <= events_next;
      apb_irq <= |(events_next & irq_enable_next);
    end
  end

endmodule
