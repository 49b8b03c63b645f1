--- a/rtl/mlsd_ahb_slave.sv
+++ b/rtl/mlsd_ahb_slave.sv
@@ -3,6 +3,7 @@
 // read data are registered, so reads and OKAY writes take no wait state. Reads and the table-forming check
 // use the register values as they will be after a write still in its data phase, so every transfer sees
 // the effect of the ones before it. A fault gets the two-cycle ERROR response and has no effect.
+// Reads of 8 and 16 bits return the whole register, so the master finds its bytes in their usual lanes.
 module mlsd_ahb_slave (
   input  logic            hclk,
   input  logic            hresetn,
@@ -34,9 +35,11 @@
   input  logic [2:0]      rel_shift_next
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D4C_0101;
 
   logic        transfer;
+  logic [9:0]  word;
+  logic        size_ok;
   logic        select_ctrl;
   logic        select_status;
   logic        select_id;
@@ -53,22 +56,33 @@
 
   // address decode, with no transfer taken while in reset
   assign transfer = hresetn && hsel && htrans[1] && hready;
-  assign select_ctrl = haddr == 12'h000;
-  assign select_status = haddr == 12'h004;
-  assign select_id = haddr == 12'h008;
+  assign word = haddr[11:2];
+  assign select_ctrl = word == 10'h000;
+  assign select_status = word == 10'h001;
+  assign select_id = word == 10'h002;
   always_comb begin
     for (int i = 0; i < 8; i++) begin
-      select_level[i] = haddr == 12'h010 + 12'(4 * i);
+      select_level[i] = word == 10'h004 + 10'(i);
     end
   end
-  assign select_tap = haddr == 12'h030;
-  assign select_scale = haddr == 12'h034;
+  assign select_tap = word == 10'h00C;
+  assign select_scale = word == 10'h00D;
   assign table_forming = (|select_level) || select_tap || select_scale;
   assign mapped = select_ctrl || select_status || select_id || table_forming;
 
+  // size and alignment
+  always_comb begin
+    case (hsize)
+      3'b000: size_ok = !hwrite;
+      3'b001: size_ok = !hwrite && !haddr[0];
+      3'b010: size_ok = haddr[1:0] == 2'b00;
+      default: size_ok = 1'b0;
+    endcase
+  end
+
   // error rules
   always_comb begin
-    fault = !mapped || hsize != 3'b010;
+    fault = !mapped || !size_ok;
     if (hwrite && (select_status || select_id)) begin
       fault = 1'b1;
     end
