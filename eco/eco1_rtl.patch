--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -179,8 +179,10 @@
     end
   end
 
-  always_ff @(posedge axi_clk) begin
-    if (read_go) begin
+  always_ff @(posedge axi_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      s_axi_rdata <= '0;
+    end else if (read_go) begin
       s_axi_rdata <= read_value;
     end
   end
--- a/rtl/top/record_queue.sv
+++ b/rtl/top/record_queue.sv
@@ -228,8 +228,10 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (out_free && next_valid) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rec_tdata <= '0;
+    end else if (out_free && next_valid) begin
       rec_tdata <= next_record;
     end
   end
