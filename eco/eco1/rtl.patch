--- a/rtl/tlw_apb_regs.sv
+++ b/rtl/tlw_apb_regs.sv
@@ -68,7 +68,7 @@
   localparam logic [11:0] ADDR_LINE_COUNT       = 12'h054;
   localparam logic [11:0] ADDR_STATE_COUNT      = 12'h058;
 
-  localparam logic [31:0] BLOCK_ID = 32'h544C_5701;
+  localparam logic [31:0] BLOCK_ID = 32'h544C_5702;
 
   // Crossing widths
   localparam int CONFIG_WIDTH = 150;
@@ -155,10 +155,15 @@
   logic pready_q;
   logic access;
   logic write;
+  logic read_only_write;
 
   assign access = apb_psel && apb_penable && pready_q;
   assign write = access && apb_pwrite && mapped && !read_only;
 
+  // A write to a read-only register is ignored without an error and
+  // raises RO_WRITE, so a driver can save and restore the whole map
+  assign read_only_write = access && apb_pwrite && read_only;
+
   // Response registers, loaded until the access phase completes
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -169,7 +174,7 @@
       pready_q <= 1'b1;
       if (apb_psel && !access) begin
         apb_prdata <= apb_pwrite ? '0 : read_value;
-        apb_pslverr <= !mapped || (apb_pwrite && read_only);
+        apb_pslverr <= !mapped;
       end
     end
   end
@@ -328,6 +333,7 @@
     events_raised[EV_MARKER] = core_events_taken[5];
     events_raised[EV_BOX] = core_events_taken[6];
     events_raised[EV_SEQUENCE] = core_events_taken[7];
+    events_raised[EV_RO_WRITE] = read_only_write;
   end
 
   assign events_cleared = (write && apb_paddr == ADDR_EVENTS) ? apb_pwdata[EVENT_COUNT-1:0] : '0;
--- a/rtl/tlw_pkg.sv
+++ b/rtl/tlw_pkg.sv
@@ -38,7 +38,8 @@
   localparam int EV_MARKER = 6;
   localparam int EV_BOX = 7;
   localparam int EV_SEQUENCE = 8;
-  localparam int EVENT_COUNT = 9;
+  localparam int EV_RO_WRITE = 9;
+  localparam int EVENT_COUNT = 10;
 
   // Primitive word markers
   localparam logic [1:0] MARK_PRIM = 2'd0;
