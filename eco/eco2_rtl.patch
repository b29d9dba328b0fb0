--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -48,10 +48,14 @@
   localparam logic [9:0] DROPS     = 10'h003;
   localparam logic [9:0] DISCARDS  = 10'h004;
   localparam logic [9:0] QUEUE     = 10'h005;
+  localparam logic [9:0] REVISION  = 10'h006;
   localparam logic [5:0] RECIPE    = 6'h04;
 
+  // Metal revision in bits 7:0, base-layer revision in bits 15:8
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0301;
+
   function automatic logic mapped(logic [9:0] index);
-    return index <= QUEUE || index[9:4] == RECIPE;
+    return index <= REVISION || index[9:4] == RECIPE;
   endfunction
 
   // Write channel: both readies for one cycle, then the response
@@ -158,6 +162,7 @@
         DROPS:     read_value = drops;
         DISCARDS:  read_value = {16'd0, discards};
         QUEUE:     read_value = {22'd0, queue_level};
+        REVISION:  read_value = REVISION_VALUE;
         default:   read_value = '0;
       endcase
     end
