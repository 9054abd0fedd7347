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
--- a/tb/tlw_tb.sv
+++ b/tb/tlw_tb.sv
@@ -513,13 +513,13 @@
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
@@ -787,14 +787,14 @@
 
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
@@ -1497,17 +1497,18 @@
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
@@ -1554,7 +1555,7 @@
     send_random(20, default_mix());
     send(marker_word(MARKER_RESERVED, 62'(rng.next())));
     wait_sent();
-    check_events("reserved marker", 32'h1FE);
+    check_events("reserved marker", EVENT_MASK & ~32'h1);
     apb_cycles(3);
     if (apb_irq !== 1'b0)
       tlw_log::error("apb_irq high with IRQ_ENABLE clear");
@@ -1566,7 +1567,7 @@
     // Writing 1 to a clear bit, and 0 to a set one, changes nothing
     apb_write(REG_EVENTS, 32'h1 << EV_BOX);
     apb_write(REG_EVENTS, 32'h0);
-    check_events("EVENTS after writes that clear nothing", 32'h1FE);
+    check_events("EVENTS after writes that clear nothing", EVENT_MASK & ~32'h1);
     apb_cycles(3);
     if (apb_irq !== 1'b1)
       tlw_log::error("apb_irq fell without a clear");
@@ -1574,7 +1575,7 @@
     apb_cycles(3);
     if (apb_irq !== 1'b0)
       tlw_log::error("apb_irq still high after MARKER was cleared");
-    check_events("EVENTS after the MARKER clear", 32'h1FE);
+    check_events("EVENTS after the MARKER clear", EVENT_MASK & ~32'h1);
 
     // Bad boxes, one axis at a time and both
     send_box(5'd9, 5'd2, 5'd8, 5'd2, 1);
@@ -1582,7 +1583,7 @@
     send_box(5'd31, 5'd31, 5'd0, 5'd0, 1);
     send_random(20, default_mix());
     wait_sent();
-    check_events("bad boxes", 32'h1FE);
+    check_events("bad boxes", EVENT_MASK & ~32'h1);
     apb_write(REG_IRQ_ENABLE, 32'h1 << EV_BOX);
     apb_cycles(3);
     if (apb_irq !== 1'b1)
@@ -1595,7 +1596,7 @@
     send_box(5'd7, 5'd1, 5'd6, 5'd1, 1);
     send_random(20, default_mix());
     send_end();
-    apb_write(REG_IRQ_ENABLE, 32'h1FF);
+    apb_write(REG_IRQ_ENABLE, EVENT_MASK);
     finish_pass("pass with discarded words", 1'b1);
     apb_cycles(3);
     if (apb_irq !== 1'b0)
