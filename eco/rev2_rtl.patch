--- a/rtl/ctrl_regs.v
+++ b/rtl/ctrl_regs.v
@@ -43,7 +43,7 @@
     output reg  [3:0]  cfg_keep_ratio
 );
 
-    localparam [31:0] ID_VALUE = 32'h5044_4301;
+    localparam [31:0] ID_VALUE = 32'h5044_4302;
 
     localparam [9:0] ADDR_ID = 10'd0;
     localparam [9:0] ADDR_CTRL = 10'd1;
@@ -139,7 +139,7 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            cfg_constrain_en <= 1'b1;
+            cfg_constrain_en <= 1'b0;
             cfg_cols <= MAX_COLS;
             cfg_rows <= MAX_ROWS;
             cfg_enter_mag <= 16'h1000;
