diff -ru a/rtl/common/status_snapshot.v b/rtl/common/status_snapshot.v
--- a/rtl/common/status_snapshot.v
+++ b/rtl/common/status_snapshot.v
@@ -18,7 +18,8 @@
     input  wire                    core_clock,
     input  wire                    core_reset_n,
     input  wire                    core_pair_reset_n,
-    input  wire [STATUS_WIDTH-1:0] status
+    input  wire [STATUS_WIDTH-1:0] status,
+    output wire                    captured
 );
 
     reg                    wanted;
@@ -95,4 +96,6 @@
         end
     end
 
+    assign captured = capture;
+
 endmodule
diff -ru a/rtl/top/block_realigner.v b/rtl/top/block_realigner.v
--- a/rtl/top/block_realigner.v
+++ b/rtl/top/block_realigner.v
@@ -26,7 +26,8 @@
     output wire [3:0]   status_locked,
     output wire [1:0]   status_state,
     output reg  [15:0]  status_dropped_blocks,
-    output wire [31:0]  status_overflows
+    output wire [31:0]  status_overflows,
+    output wire         status_window_expired
 );
 
     localparam [1:0] STATE_WAIT   = 2'd0;
@@ -77,6 +78,8 @@
     wire [3:0] overflow;
     wire [3:0] channel_ready;
     wire [3:0] read_bank;
+    wire [3:0] started;
+    wire [3:0] expiring;
     wire [3:0] new_start = rx_valid_q & rx_start_q;
 
     // A start arriving in the matching cycle holds the match back one cycle,
@@ -115,6 +118,7 @@
             reg  [7:0] base;
             reg  [6:0] age;
             reg        start_pending;
+            reg        started_since_lock;
             reg  [7:0] overflow_count;
 
             wire read_in_flight = sram_read_enable[2 * c] | sram_read_enable[2 * c + 1];
@@ -171,6 +175,20 @@
                 end
             end
 
+            // A start that ages out with no match, drop or new start
+            assign expiring[c] = start_pending & (age == START_WINDOW) & !new_start[c];
+
+            // Block start delivered since the channel locked
+            always @(posedge clock) begin
+                if (!reset_n) begin
+                    started_since_lock <= 1'b0;
+                end else begin
+                    started_since_lock <= rx_locked_q[c] & (started_since_lock | new_start[c]);
+                end
+            end
+
+            assign started[c] = started_since_lock;
+
             always @(posedge clock) begin
                 if (!reset_n) begin
                     base <= 8'd0;
@@ -292,6 +310,11 @@
     assign status_locked = rx_locked_q;
     assign status_state  = state;
 
+    // Only WAIT counts an expiry, since READ and FILL read on without a new
+    // match and every block start there ages out. A channel counts once it
+    // has delivered a start since it locked, so a normal start-up does not.
+    assign status_window_expired = waiting & all_locked & (&started) & !match & !drop & (|expiring);
+
     // -----------------------------------------------------------------------
     // Read pipeline
     // -----------------------------------------------------------------------
diff -ru a/rtl/top/dawlish_top.v b/rtl/top/dawlish_top.v
--- a/rtl/top/dawlish_top.v
+++ b/rtl/top/dawlish_top.v
@@ -225,6 +225,7 @@
     wire [1:0]   status_realign_state;
     wire [15:0]  status_dropped_blocks;
     wire [31:0]  status_overflows;
+    wire         status_window_expired;
 
     block_realigner u_block_realigner (
         .clock                 (core_clock),
@@ -246,7 +247,8 @@
         .status_locked         (status_locked),
         .status_state          (status_realign_state),
         .status_dropped_blocks (status_dropped_blocks),
-        .status_overflows      (status_overflows)
+        .status_overflows      (status_overflows),
+        .status_window_expired (status_window_expired)
     );
 
     sram_128x64 u_sram0 (
@@ -412,7 +414,8 @@
         .status_locked         (status_locked),
         .status_realign_state  (status_realign_state),
         .status_dropped_blocks (status_dropped_blocks),
-        .status_overflows      (status_overflows)
+        .status_overflows      (status_overflows),
+        .status_window_expired (status_window_expired)
     );
 
     // -----------------------------------------------------------------------
diff -ru a/rtl/top/top_registers.v b/rtl/top/top_registers.v
--- a/rtl/top/top_registers.v
+++ b/rtl/top/top_registers.v
@@ -17,7 +17,8 @@
     input  wire [3:0]  status_locked,
     input  wire [1:0]  status_realign_state,
     input  wire [15:0] status_dropped_blocks,
-    input  wire [31:0] status_overflows
+    input  wire [31:0] status_overflows,
+    input  wire        status_window_expired
 );
 
     // -----------------------------------------------------------------------
@@ -67,13 +68,26 @@
     // Status snapshot
     // -----------------------------------------------------------------------
 
-    localparam STATUS_WIDTH = 54;
+    localparam STATUS_WIDTH = 55;
 
     wire                    snapshot_busy;
     wire                    snapshot_valid;
+    wire                    snapshot_captured;
     wire [STATUS_WIDTH-1:0] held_status;
 
-    wire [STATUS_WIDTH-1:0] status_word = {status_overflows, status_dropped_blocks, status_realign_state, status_locked};
+    // An expiry stays until a snapshot captures it. One in the capture
+    // cycle itself stays for the next snapshot.
+    reg window_expired;
+
+    always @(posedge core_clock) begin
+        if (!core_reset_n) begin
+            window_expired <= 1'b0;
+        end else begin
+            window_expired <= status_window_expired | (window_expired & !snapshot_captured);
+        end
+    end
+
+    wire [STATUS_WIDTH-1:0] status_word = {window_expired, status_overflows, status_dropped_blocks, status_realign_state, status_locked};
 
     status_snapshot #(
         .STATUS_WIDTH (STATUS_WIDTH)
@@ -90,13 +104,15 @@
         .core_clock        (core_clock),
         .core_reset_n      (core_reset_n),
         .core_pair_reset_n (core_pair_reset_n),
-        .status            (status_word)
+        .status            (status_word),
+        .captured          (snapshot_captured)
     );
 
     wire [3:0]  held_locked         = held_status[3:0];
     wire [1:0]  held_realign_state  = held_status[5:4];
     wire [15:0] held_dropped_blocks = held_status[21:6];
     wire [31:0] held_overflows      = held_status[53:22];
+    wire        held_window_expired = held_status[54];
 
     // -----------------------------------------------------------------------
     // Read data
@@ -105,7 +121,7 @@
     always @(*) begin
         case (access_address)
             ADDRESS_SNAPSHOT:  access_read_data = {30'd0, snapshot_valid, snapshot_busy};
-            ADDRESS_REALIGN:   access_read_data = {held_dropped_blocks, 10'd0, held_realign_state, held_locked};
+            ADDRESS_REALIGN:   access_read_data = {held_dropped_blocks, 9'd0, held_window_expired, held_realign_state, held_locked};
             ADDRESS_OVERFLOWS: access_read_data = held_overflows;
             default:           access_read_data = 32'd0;
         endcase
