--- a/tb/tlw_apb_driver.sv
+++ b/tb/tlw_apb_driver.sv
@@ -59,4 +59,24 @@
     penable <= 1'b0;
   endtask
 
+  // The first phases of a transfer that the caller cuts short with stop()
+  task automatic start(input bit write, input bit [11:0] address, input bit [31:0] write_data,
+                       input bit access);
+    @(posedge pclk);
+    psel <= 1'b1;
+    penable <= 1'b0;
+    pwrite <= write;
+    paddr <= address;
+    pwdata <= write_data;
+    if (access) begin
+      @(posedge pclk);
+      penable <= 1'b1;
+    end
+  endtask
+
+  function void stop();
+    psel = 1'b0;
+    penable = 1'b0;
+  endfunction
+
 endmodule
--- a/tb/tlw_ref_model.sv
+++ b/tb/tlw_ref_model.sv
@@ -22,7 +22,7 @@
   localparam bit [11:0] REG_LINE_COUNT = 12'h054;
   localparam bit [11:0] REG_STATE_COUNT = 12'h058;
 
-  localparam bit [31:0] ID_VALUE = 32'h544C_5701;
+  localparam bit [31:0] ID_VALUE = 32'h544C_5702;
 
   // EVENTS bits
   localparam int EV_PASS_DONE = 0;
@@ -34,7 +34,9 @@
   localparam int EV_MARKER = 6;
   localparam int EV_BOX = 7;
   localparam int EV_SEQUENCE = 8;
-  localparam int EVENT_BITS = 9;
+  localparam int EV_RO_WRITE = 9;
+  localparam int EVENT_BITS = 10;
+  localparam bit [31:0] EVENT_MASK = 32'h0000_03FF;
 
   // STATUS bits
   localparam int STATUS_PASS_OPEN = 0;
@@ -72,15 +74,19 @@
     endcase
   endfunction
 
-  function automatic bit is_mapped(bit [11:0] address);
+  function automatic bit is_read_only(bit [11:0] address);
     case (address)
-      REG_ID, REG_EVENTS, REG_STATUS, REG_PRIM_COUNT, REG_LINE_COUNT, REG_STATE_COUNT:
+      REG_ID, REG_STATUS, REG_PRIM_COUNT, REG_LINE_COUNT, REG_STATE_COUNT:
         return 1'b1;
       default:
-        return is_writable(address);
+        return 1'b0;
     endcase
   endfunction
 
+  function automatic bit is_mapped(bit [11:0] address);
+    return address == REG_EVENTS || is_read_only(address) || is_writable(address);
+  endfunction
+
   function automatic bit [31:0] register_mask(bit [11:0] address);
     case (address)
       REG_HEAP_BASE_LO: return 32'hFFFF_F000;
@@ -92,7 +98,7 @@
       REG_STATELOG_BASE_HI: return 32'h0000_00FF;
       REG_STATELOG_LINES: return 32'h00FF_FFFF;
       REG_AXI_ATTR: return 32'h0000_007F;
-      REG_IRQ_ENABLE: return 32'h0000_01FF;
+      REG_IRQ_ENABLE: return EVENT_MASK;
       default: return 32'h0;
     endcase
   endfunction
@@ -212,6 +218,8 @@
         events = events & ~value[EVENT_BITS-1:0];
         uncertain = uncertain & ~value[EVENT_BITS-1:0];
       end
+      else if (is_read_only(address))
+        events[EV_RO_WRITE] = 1'b1;
       else if (is_writable(address))
         registers[address] = value & register_mask(address);
     endfunction
@@ -280,8 +288,11 @@
       end
     endfunction
 
+    // RO_WRITE is raised in the pclk domain, so the reset always finds it
+    // taken and clears it
     function void reset_apb();
       reset_registers();
+      events[EV_RO_WRITE] = 1'b0;
     endfunction
 
     // Words taken at the primitive port, in order
@@ -510,6 +521,10 @@
       return result;
     endfunction
 
+    function bit irq();
+      return (events & registers[REG_IRQ_ENABLE][EVENT_BITS-1:0]) != 0;
+    endfunction
+
     function bit [31:0] status();
       bit [31:0] value;
       value = 32'h0;
--- a/tb/tlw_tb.sv
+++ b/tb/tlw_tb.sv
@@ -148,6 +148,8 @@
   tlw_ref_model model;
   tlw_random rng;
   string test_name;
+  string tests[$];
+  realtime test_started_at;
   int unsigned seed;
   bit checks_on;
   bit trace;
@@ -372,7 +374,7 @@
   initial begin
     forever begin
       #(1000.0);
-      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
+      if (watchdog_ns > 0.0 && $realtime - test_started_at > watchdog_ns) begin
         tlw_log::error($sformatf("watchdog: test %s still running", test_name));
         finish_bench();
       end
@@ -513,13 +515,13 @@
   endtask
 
   // Events take up to 12 pclk cycles to arrive, so they are read after that
-  task automatic check_events(string what, bit [31:0] care = 32'h1FF);
+  task automatic check_events(string what, bit [31:0] care = EVENT_MASK);
     bit [31:0] value;
     apb_cycles(14);
     apb_read(REG_EVENTS, value);
-    care = care & ~{23'h0, model.uncertain};
-    if ((value & care) != ({23'h0, model.events} & care))
-      tlw_log::error($sformatf("%s: EVENTS %h, expected %h", what, value & care, {23'h0, model.events} & care));
+    care = care & ~32'(model.uncertain);
+    if ((value & care) != (32'(model.events) & care))
+      tlw_log::error($sformatf("%s: EVENTS %h, expected %h", what, value & care, 32'(model.events) & care));
   endtask
 
   task automatic clear_events();
@@ -787,14 +789,14 @@
 
     // Another pass already under way changes every bit but PASS_DONE
     quiet = !model.pass_open && !model.discarding && model.finished.size() == 0 && u_prim.idle();
-    care = quiet ? 32'h1FF : 32'h1;
+    care = quiet ? EVENT_MASK : 32'h1;
     apb_cycles(14);
     apb_read(REG_EVENTS, value);
-    care = care & ~{23'h0, model.uncertain};
-    if ((value & care) != ({23'h0, model.events} & care))
+    care = care & ~32'(model.uncertain);
+    if ((value & care) != (32'(model.events) & care))
       tlw_log::error($sformatf("%s: pass %0d EVENTS %h, expected %h", what, result.pass_index,
-                               value & care, {23'h0, model.events} & care));
-    apb_write(REG_EVENTS, value & (quiet ? 32'h1FF : 32'h1));
+                               value & care, 32'(model.events) & care));
+    apb_write(REG_EVENTS, value & (quiet ? EVENT_MASK : 32'h1));
 
     if (quiet) begin
       check_register(REG_PRIM_COUNT, result.prim_count, 32'hFFFF_FFFF, {what, " PRIM_COUNT"});
@@ -989,16 +991,21 @@
     check_dropped(what);
   endtask
 
-  // apb_pready must come back 4 pclk cycles after the reset
+  // A quarter cycle after a pclk edge
   task automatic apb_reset(realtime length);
+    @(posedge pclk);
+    #(apb_ns / 4.0);
+    apb_reset_now(length);
+  endtask
+
+  // apb_pready must come back 4 pclk cycles after the reset
+  task automatic apb_reset_now(realtime length);
     bit [31:0] value;
     bit error;
     int wait_states;
     bit timed_out;
     int edge_count;
     model.reset_apb();
-    @(posedge pclk);
-    #(apb_ns / 4.0);
     rst_apb_n = 1'b0;
     #(length);
     @(posedge pclk);
@@ -1497,17 +1504,18 @@
     end
     check_register_defaults("after writes to unmapped addresses");
 
-    // Read-only registers ignore writes
-    apb_write(REG_ID, 32'h0, 1'b1);
-    apb_write(REG_STATUS, 32'h7, 1'b1);
-    apb_write(REG_PRIM_COUNT, 32'hFFFF_FFFF, 1'b1);
-    apb_write(REG_LINE_COUNT, 32'hFFFF_FFFF, 1'b1);
-    apb_write(REG_STATE_COUNT, 32'hFFFF_FFFF, 1'b1);
+    // Read-only registers ignore writes and raise RO_WRITE
+    apb_write(REG_ID, 32'h0);
+    apb_write(REG_STATUS, 32'h7);
+    apb_write(REG_PRIM_COUNT, 32'hFFFF_FFFF);
+    apb_write(REG_LINE_COUNT, 32'hFFFF_FFFF);
+    apb_write(REG_STATE_COUNT, 32'hFFFF_FFFF);
     check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     check_register(REG_STATUS, model.status(), 32'hFFFF_FFFF, "STATUS after a write");
     check_register(REG_PRIM_COUNT, 32'h0, 32'hFFFF_FFFF, "PRIM_COUNT after a write");
     check_register(REG_LINE_COUNT, 32'h0, 32'hFFFF_FFFF, "LINE_COUNT after a write");
     check_register(REG_STATE_COUNT, 32'h0, 32'hFFFF_FFFF, "STATE_COUNT after a write");
+    check_events("writes to read-only registers");
 
     // Writable fields
     for (int i = 0; i < 'h60; i += 4) begin
@@ -1554,7 +1562,7 @@
     send_random(20, default_mix());
     send(marker_word(MARKER_RESERVED, 62'(rng.next())));
     wait_sent();
-    check_events("reserved marker", 32'h1FE);
+    check_events("reserved marker", EVENT_MASK & ~32'h1);
     apb_cycles(3);
     if (apb_irq !== 1'b0)
       tlw_log::error("apb_irq high with IRQ_ENABLE clear");
@@ -1566,7 +1574,7 @@
     // Writing 1 to a clear bit, and 0 to a set one, changes nothing
     apb_write(REG_EVENTS, 32'h1 << EV_BOX);
     apb_write(REG_EVENTS, 32'h0);
-    check_events("EVENTS after writes that clear nothing", 32'h1FE);
+    check_events("EVENTS after writes that clear nothing", EVENT_MASK & ~32'h1);
     apb_cycles(3);
     if (apb_irq !== 1'b1)
       tlw_log::error("apb_irq fell without a clear");
@@ -1574,7 +1582,7 @@
     apb_cycles(3);
     if (apb_irq !== 1'b0)
       tlw_log::error("apb_irq still high after MARKER was cleared");
-    check_events("EVENTS after the MARKER clear", 32'h1FE);
+    check_events("EVENTS after the MARKER clear", EVENT_MASK & ~32'h1);
 
     // Bad boxes, one axis at a time and both
     send_box(5'd9, 5'd2, 5'd8, 5'd2, 1);
@@ -1582,7 +1590,7 @@
     send_box(5'd31, 5'd31, 5'd0, 5'd0, 1);
     send_random(20, default_mix());
     wait_sent();
-    check_events("bad boxes", 32'h1FE);
+    check_events("bad boxes", EVENT_MASK & ~32'h1);
     apb_write(REG_IRQ_ENABLE, 32'h1 << EV_BOX);
     apb_cycles(3);
     if (apb_irq !== 1'b1)
@@ -1595,7 +1603,7 @@
     send_box(5'd7, 5'd1, 5'd6, 5'd1, 1);
     send_random(20, default_mix());
     send_end();
-    apb_write(REG_IRQ_ENABLE, 32'h1FF);
+    apb_write(REG_IRQ_ENABLE, EVENT_MASK);
     finish_pass("pass with discarded words", 1'b1);
     apb_cycles(3);
     if (apb_irq !== 1'b0)
@@ -2764,6 +2772,275 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Register map. Each case runs alone with +case=NAME, and every case in turn
+  // without it.
+
+  localparam string REGISTER_CASES[7] = '{"id", "irq_enable", "read_only", "unmapped", "clear",
+                                          "interrupt", "reset"};
+  localparam bit [31:0] RO_WRITE_BIT = 32'h1 << EV_RO_WRITE;
+
+  realtime irq_changed_at;
+
+  always @(posedge apb_irq or negedge apb_irq)
+    irq_changed_at = $realtime;
+
+  // EVENTS right after a transfer, for events raised over APB
+  task automatic check_events_now(string what);
+    bit [31:0] value;
+    apb_read(REG_EVENTS, value);
+    if (value != 32'(model.events))
+      tlw_log::error($sformatf("%s: EVENTS %h, expected %h", what, value, 32'(model.events)));
+  endtask
+
+  task automatic check_irq(string what);
+    if (apb_irq !== model.irq())
+      tlw_log::error($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, model.irq()));
+  endtask
+
+  // apb_irq is registered with EVENTS, so a write that changes it must do so
+  // at the clock edge that ends its access phase
+  task automatic irq_write(bit [11:0] address, bit [31:0] value, string what);
+    bit irq_before;
+    realtime ended;
+    irq_before = model.irq();
+    apb_write(address, value);
+    ended = $realtime;
+    #(apb_ns / 4.0);
+    if (apb_irq !== model.irq())
+      tlw_log::error($sformatf("%s: apb_irq %b after the write to %h, expected %b", what, apb_irq,
+                               address, model.irq()));
+    else if (model.irq() != irq_before && irq_changed_at != ended)
+      tlw_log::error($sformatf("%s: apb_irq changed at %0.3f ns, the access phase ended at %0.3f ns",
+                               what, irq_changed_at, ended));
+  endtask
+
+  task automatic case_id();
+    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "id");
+  endtask
+
+  task automatic case_irq_enable();
+    bit [31:0] values[6];
+    values = '{RO_WRITE_BIT, EVENT_MASK, 32'hFFFF_FFFF, 32'h0000_01FF, 32'hFFFF_FC00, 32'h0};
+    check_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "irq_enable, reset value");
+    foreach (values[i]) begin
+      apb_write(REG_IRQ_ENABLE, values[i]);
+      check_register(REG_IRQ_ENABLE, values[i] & EVENT_MASK, 32'hFFFF_FFFF,
+                     $sformatf("irq_enable, %h written", values[i]));
+    end
+
+    // Writing 1 to a clear EVENTS bit sets nothing
+    apb_write(REG_EVENTS, RO_WRITE_BIT);
+    check_events_now("irq_enable, EVENTS after RO_WRITE written");
+    apb_write(REG_IRQ_ENABLE, RO_WRITE_BIT);
+    apb_write(REG_STATE_COUNT, 32'h0);
+    check_events_now("irq_enable, EVENTS after a write to STATE_COUNT");
+    check_register(REG_IRQ_ENABLE, RO_WRITE_BIT, 32'hFFFF_FFFF, "irq_enable, after a write to STATE_COUNT");
+    apb_write(REG_EVENTS, RO_WRITE_BIT);
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  task automatic case_read_only();
+    bit [11:0] addresses[5];
+    bit [31:0] stored;
+    string what;
+    addresses = '{REG_ID, REG_STATUS, REG_PRIM_COUNT, REG_LINE_COUNT, REG_STATE_COUNT};
+
+    // Counters and STATUS away from their reset values
+    short_pass("read_only: pass for the counters", 40);
+
+    foreach (addresses[i]) begin
+      what = $sformatf("read_only %h", addresses[i]);
+      apb_read(addresses[i], stored);
+      check_events_now({what, ", after a read"});
+      apb_write(addresses[i], ~stored);
+      check_events_now({what, ", after a write"});
+      check_register(addresses[i], stored, 32'hFFFF_FFFF, {what, ", after a write"});
+      apb_write(addresses[i], stored);
+      check_events_now({what, ", after a second write"});
+      apb_write(REG_EVENTS, RO_WRITE_BIT);
+      check_events_now({what, ", after the clear"});
+    end
+  endtask
+
+  task automatic case_unmapped();
+    bit [11:0] addresses[6];
+    bit [31:0] value;
+    string what;
+    addresses = '{12'h004, 12'h04C, 12'hFFC, 12'h001, 12'h04A, 12'h057};
+    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, "unmapped, RO_WRITE enabled");
+
+    foreach (addresses[i]) begin
+      what = $sformatf("unmapped %h", addresses[i]);
+      apb_write(addresses[i], 32'hFFFF_FFFF, 1'b1);
+      apb_read(addresses[i], value, 1'b1);
+      if (value != 32'h0)
+        tlw_log::error($sformatf("%s: reads %h", what, value));
+      check_events_now(what);
+      check_irq(what);
+    end
+
+    // An aligned read-only address does raise it
+    irq_write(REG_ID, 32'h0, "unmapped, then ID");
+    check_events_now("unmapped, then ID");
+    irq_write(REG_EVENTS, RO_WRITE_BIT, "unmapped, clear");
+    irq_write(REG_IRQ_ENABLE, 32'h0, "unmapped, RO_WRITE disabled");
+  endtask
+
+  task automatic case_clear();
+    // Alone, with writes that clear other bits first
+    apb_write(REG_STATUS, 32'h0);
+    check_events_now("clear, RO_WRITE set");
+    apb_write(REG_EVENTS, 32'h0);
+    check_events_now("clear, 0 written");
+    apb_write(REG_EVENTS, EVENT_MASK & ~RO_WRITE_BIT);
+    check_events_now("clear, every other bit written");
+    apb_write(REG_EVENTS, RO_WRITE_BIT);
+    check_events_now("clear, RO_WRITE written");
+
+    // Beside MARKER and SEQUENCE. The pass ends the discarding state after
+    // the reset, in which a pass end outside a pass sets nothing.
+    short_pass("clear: pass before the events");
+    send_end();
+    send(marker_word(MARKER_RESERVED, 62'(rng.next())));
+    wait_sent();
+    check_events("clear, MARKER and SEQUENCE");
+    apb_write(REG_PRIM_COUNT, 32'h0);
+    check_events_now("clear, MARKER, SEQUENCE and RO_WRITE");
+    apb_write(REG_EVENTS, RO_WRITE_BIT);
+    check_events_now("clear, RO_WRITE alone written");
+    apb_write(REG_LINE_COUNT, 32'h0);
+    apb_write(REG_EVENTS, 32'h1 << EV_MARKER);
+    check_events_now("clear, MARKER alone written");
+    apb_write(REG_EVENTS, RO_WRITE_BIT | 32'h1 << EV_SEQUENCE);
+    check_events_now("clear, RO_WRITE and SEQUENCE written");
+    apb_write(REG_STATE_COUNT, 32'h0);
+    apb_write(REG_EVENTS, 32'hFFFF_FFFF);
+    check_events_now("clear, all ones written");
+  endtask
+
+  task automatic case_interrupt();
+    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, "interrupt, RO_WRITE enabled");
+    irq_write(REG_PRIM_COUNT, 32'hFFFF_FFFF, "interrupt, write to PRIM_COUNT");
+    irq_write(REG_EVENTS, RO_WRITE_BIT, "interrupt, clear");
+
+    // Masked, then enabled and disabled while it is set
+    irq_write(REG_IRQ_ENABLE, EVENT_MASK & ~RO_WRITE_BIT, "interrupt, every other event enabled");
+    irq_write(REG_STATUS, 32'hFFFF_FFFF, "interrupt, write to STATUS while masked");
+    apb_cycles(4);
+    check_irq("interrupt, masked");
+    check_events_now("interrupt, masked");
+    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, "interrupt, enabled while set");
+    irq_write(REG_IRQ_ENABLE, 32'h0, "interrupt, disabled while set");
+    check_events_now("interrupt, disabled");
+    irq_write(REG_EVENTS, RO_WRITE_BIT, "interrupt, clear while disabled");
+  endtask
+
+  // The requester shares rst_apb_n, so it drops the transfer when the pin
+  // falls, a quarter cycle into the setup or access phase
+  task automatic cut_read_only_write(bit [11:0] address, bit access, string what);
+    realtime fell;
+
+    irq_write(REG_IRQ_ENABLE, RO_WRITE_BIT, {what, ", RO_WRITE enabled"});
+    irq_write(address, 32'hFFFF_FFFF, {what, ", a whole write"});
+    irq_write(REG_EVENTS, RO_WRITE_BIT, {what, ", clear"});
+
+    u_apb.start(1'b1, address, 32'hFFFF_FFFF, access);
+    #(apb_ns / 4.0);
+    fell = $realtime;
+    u_apb.stop();
+    apb_reset_now(4.0 * apb_ns);
+    if (irq_changed_at > fell)
+      tlw_log::error($sformatf("%s: apb_irq changed at %0.3f ns, after rst_apb_n fell", what, irq_changed_at));
+    check_irq({what, ", after the reset"});
+    check_events_now({what, ", after the reset"});
+    check_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ", after the reset"});
+
+    // A whole write afterwards, with the enable back at its reset value
+    irq_write(address, 32'hFFFF_FFFF, {what, ", a whole write after the reset"});
+    check_events_now({what, ", a whole write after the reset"});
+    apb_write(REG_EVENTS, RO_WRITE_BIT);
+  endtask
+
+  task automatic case_reset();
+    cut_read_only_write(REG_LINE_COUNT, 1'b0, "reset in the setup phase");
+    cut_read_only_write(REG_STATE_COUNT, 1'b1, "reset in the access phase");
+  endtask
+
+  task automatic test_registers();
+    string only;
+    bit found;
+    watchdog_ns = 1.0e5;
+    found = 1'b0;
+    if (!$value$plusargs("case=%s", only))
+      only = "";
+    configure_region(region(0));
+    fabric(100, 4);
+    u_prim.gap_percent = 0;
+
+    foreach (REGISTER_CASES[i]) begin
+      if (only != "" && only != REGISTER_CASES[i])
+        continue;
+      found = 1'b1;
+      tlw_log::note($sformatf("registers case %s", REGISTER_CASES[i]));
+      clear_events();
+      case (REGISTER_CASES[i])
+        "id": case_id();
+        "irq_enable": case_irq_enable();
+        "read_only": case_read_only();
+        "unmapped": case_unmapped();
+        "clear": case_clear();
+        "interrupt": case_interrupt();
+        "reset": case_reset();
+        default: ;
+      endcase
+    end
+    if (!found)
+      tlw_log::error($sformatf("unknown case %s", only));
+  endtask
+
+  function automatic void split_tests(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "random": test_random();
+      "directed": test_directed();
+      "errors": test_errors();
+      "stall": test_stall();
+      "fifo_full": test_fifo_full();
+      "reset_core": test_reset_core();
+      "reset_fab": test_reset_fab();
+      "reset_apb": test_reset_apb();
+      "reset_min": test_reset_min();
+      "clock_ratio": test_clock_ratio();
+      "reset_handshake": test_reset_handshake();
+      "parity": test_parity();
+      "registers": test_registers();
+      default: tlw_log::error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Nothing may be left over
+  task automatic check_leftovers();
+    wait_sent();
+    fab_cycles(200);
+    if (model.finished.size() != 0)
+      tlw_log::error($sformatf("%0d ended passes never reported PASS_DONE", model.finished.size()));
+    if (u_memory.unchecked_bytes() != 0)
+      tlw_log::error($sformatf("%0d bytes written that no pass check covered", u_memory.unchecked_bytes()));
+    if (!u_memory.quiet())
+      tlw_log::error("AXI traffic still open at the end");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run
 
   initial begin
@@ -2785,6 +3062,7 @@
     end_accept_cycle = 0;
     last_accept_cycle = 0;
     config_changed_at = 0.0;
+    test_started_at = 0.0;
     stamp = 32'h0;
     state_id = 10'h0;
     rst_core_n = 1'b1;
@@ -2813,36 +3091,25 @@
     watchdog_ns = 2.0e5;
     clocks_enabled = 1'b1;
 
+    // A run may name several tests, separated by commas, with the three
+    // resets between them
+    split_tests(test_name);
+
     // The resets fall at a random time, from a random start
     #(real'(rng.range(3000, 20000)) / 1000.0);
-    reset_all(test_name == "reset_min");
+    reset_all(tests[0] == "reset_min");
 
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "directed": test_directed();
-      "errors": test_errors();
-      "stall": test_stall();
-      "fifo_full": test_fifo_full();
-      "reset_core": test_reset_core();
-      "reset_fab": test_reset_fab();
-      "reset_apb": test_reset_apb();
-      "reset_min": test_reset_min();
-      "clock_ratio": test_clock_ratio();
-      "reset_handshake": test_reset_handshake();
-      "parity": test_parity();
-      default: tlw_log::error($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        check_leftovers();
+        #(real'(rng.range(3000, 20000)) / 1000.0);
+        reset_all(1'b0);
+        test_started_at = $realtime;
+      end
+      run_test(tests[i]);
+    end
 
-    // Nothing may be left over
-    wait_sent();
-    fab_cycles(200);
-    if (model.finished.size() != 0)
-      tlw_log::error($sformatf("%0d ended passes never reported PASS_DONE", model.finished.size()));
-    if (u_memory.unchecked_bytes() != 0)
-      tlw_log::error($sformatf("%0d bytes written that no pass check covered", u_memory.unchecked_bytes()));
-    if (!u_memory.quiet())
-      tlw_log::error("AXI traffic still open at the end");
+    check_leftovers();
     finish_bench();
   end
 
