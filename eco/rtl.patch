--- a/rtl/top/block_realigner.v
+++ b/rtl/top/block_realigner.v
@@ -32,7 +32,7 @@
     localparam [1:0] STATE_WAIT   = 2'd0;
     localparam [1:0] STATE_READ   = 2'd1;
     localparam [1:0] STATE_FILL   = 2'd2;
-    localparam [6:0] START_WINDOW = 7'd96;
+    localparam [6:0] START_WINDOW = 7'd120;
 
     reg  [1:0] state;
     reg  [7:0] word_index;
