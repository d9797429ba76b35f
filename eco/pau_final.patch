# ---------------------------------------------------------------------------
# pau_final.patch  Atomic-min mode of the final revision
# ---------------------------------------------------------------------------
#
# Applied by make final-rtl to a copy of rtl/ (patch -p2 inside the copy).
# It adds CONFIG.MIN_MODE, ID.REVISION = 1, the min-mode merge and the
# unsigned compare in the bank loop.

diff -ru a/rtl/pau.v b/rtl/pau.v
--- a/rtl/pau.v
+++ b/rtl/pau.v
@@ -55,6 +55,7 @@
 
     wire         accept_enable;
     wire [18:0]  vertex_base;
+    wire         min_mode;
     wire [63:0]  entry_valid_copy;
     wire [255:0] entry_bank_copy;
     wire [127:0] entry_row;
@@ -196,6 +197,7 @@
                 .clk           (clk),
                 .core_reset    (core_reset),
                 .scan_en       (scan_en),
+                .min_mode      (min_mode),
                 .in_valid      (bank_valid[bank]),
                 .in_row        (bank_row[8*bank +: 8]),
                 .in_half       (bank_half[bank]),
@@ -303,6 +305,7 @@
         .cmd_drain      (cmd_drain),
         .cmd_apply      (cmd_apply),
         .vertex_base    (vertex_base),
+        .min_mode       (min_mode),
         .kept_count     (kept_count),
         .window_miss    (window_miss),
         .parent_ones    (parent_ones),
diff -ru a/rtl/pau_bank.v b/rtl/pau_bank.v
--- a/rtl/pau_bank.v
+++ b/rtl/pau_bank.v
@@ -10,6 +10,7 @@
     input  wire        clk,
     input  wire        core_reset,
     input  wire        scan_en,
+    input  wire        min_mode,
 
     // Requests, sent against MERGE_DEPTH + 2 credits
     input  wire        in_valid,
@@ -81,6 +82,8 @@
     wire [MERGE_DEPTH-1:0]        entry_free;
     wire [MERGE_DEPTH-1:0]        entry_pick;
     wire [MERGE_DEPTH-1:0]        entry_load;
+    wire [MERGE_DEPTH-1:0]        entry_lower;
+    wire [MERGE_DEPTH-1:0]        entry_improve;
 
     reg  [7:0]                    issue_row;
     reg                           issue_half;
@@ -209,7 +212,8 @@
     // -----------------------------------------------------------------------
 
     // An entry that issues its read in this cycle is left out of the match,
-    // so a later request to its vertex takes an entry of its own.
+    // so a later request to its vertex takes an entry of its own. In min mode
+    // a matching request replaces a larger candidate and is dropped.
     assign entry_free = ~entry_valid;
     assign entry_pick = entry_free & (~entry_free + 1'b1);
     assign entry_load = entry_pick & {MERGE_DEPTH{head_enter}};
@@ -228,10 +232,18 @@
                                         (entry_row[8*index +: 8] == head_row) &
                                         (entry_half[index] == head_half);
 
+            assign entry_lower[index]   = head_parent < entry_parent[32*index +: 32];
+            assign entry_improve[index] = entry_match[index] & entry_lower[index] & min_mode;
+
             always @(posedge bank_clk) begin
                 if (entry_load[index]) begin
-                    entry_row[8*index +: 8]      <= head_row;
-                    entry_half[index]            <= head_half;
+                    entry_row[8*index +: 8] <= head_row;
+                    entry_half[index]       <= head_half;
+                end
+            end
+
+            always @(posedge bank_clk) begin
+                if (entry_load[index] | entry_improve[index]) begin
                     entry_parent[32*index +: 32] <= head_parent;
                 end
             end
@@ -354,7 +366,7 @@
     assign forward      = write_pending & read_follows;
     assign row_word     = forward ? write_data : read_data;
     assign stored_word  = read_half ? row_word[63:32] : row_word[31:0];
-    assign update_wins  = read_update & (&stored_word);
+    assign update_wins  = read_update & (min_mode ? (read_parent < stored_word) : (&stored_word));
     assign replace_low  = read_update & ~read_half;
     assign replace_high = read_update & read_half;
 
diff -ru a/rtl/pau_regs.v b/rtl/pau_regs.v
--- a/rtl/pau_regs.v
+++ b/rtl/pau_regs.v
@@ -29,6 +29,7 @@
 
     // Live configuration
     output reg  [18:0] vertex_base,
+    output reg         min_mode,
 
     // Events
     input  wire [3:0]  kept_count,
@@ -44,6 +45,7 @@
 
     localparam [2:0]  OFFSET_CTRL         = 3'd0;
     localparam [2:0]  OFFSET_STATUS       = 3'd1;
+    localparam [2:0]  OFFSET_CONFIG       = 3'd2;
     localparam [2:0]  OFFSET_VERTEX_BASE  = 3'd3;
     localparam [2:0]  OFFSET_UPDATE_COUNT = 3'd4;
     localparam [2:0]  OFFSET_WINNER_COUNT = 3'd5;
@@ -51,7 +53,7 @@
     localparam [2:0]  OFFSET_ID           = 3'd7;
 
     localparam [15:0] ID_BLOCK            = 16'h5041;
-    localparam [3:0]  ID_REVISION         = 4'd0;
+    localparam [3:0]  ID_REVISION         = 4'd1;
 
     // -----------------------------------------------------------------------
     // Core side of the handshake
@@ -81,6 +83,7 @@
     // -----------------------------------------------------------------------
 
     reg  [18:0] vertex_base_pending;
+    reg         min_mode_pending;
     reg         window_miss_sticky;
     reg         parent_ones_sticky;
     reg  [31:0] update_count;
@@ -112,6 +115,10 @@
             OFFSET_STATUS: begin
                 read_word = status_word;
             end
+            OFFSET_CONFIG: begin
+                read_word    = {31'd0, min_mode};
+                access_error = bridge_write & busy;
+            end
             OFFSET_VERTEX_BASE: begin
                 read_word    = {vertex_base, 13'd0};
                 access_error = bridge_write & busy;
@@ -132,9 +139,6 @@
                 read_word    = {ID_BLOCK, 12'd0, ID_REVISION};
                 access_error = bridge_write;
             end
-            default: begin
-                access_error = 1'b1;
-            end
         endcase
         if (~mapped | core_reset) begin
             access_error = 1'b1;
@@ -159,12 +163,14 @@
     wire write_accepted;
     wire write_ctrl;
     wire write_status;
+    wire write_config;
     wire write_vertex_base;
     wire count_clear;
 
     assign write_accepted    = perform & bridge_write & ~access_error;
     assign write_ctrl        = write_accepted & (offset == OFFSET_CTRL);
     assign write_status      = write_accepted & (offset == OFFSET_STATUS);
+    assign write_config      = write_accepted & (offset == OFFSET_CONFIG);
     assign write_vertex_base = write_accepted & (offset == OFFSET_VERTEX_BASE);
     assign count_clear       = write_ctrl & bridge_wdata[2];
 
@@ -177,21 +183,28 @@
         end else begin
             cmd_clear <= write_ctrl & bridge_wdata[0];
             cmd_drain <= write_ctrl & bridge_wdata[1];
-            cmd_apply <= write_vertex_base;
+            cmd_apply <= write_config | write_vertex_base;
         end
     end
 
-    // Vertex base, applied at the quiescent point
+    // Vertex base and mode, applied together at the quiescent point. A
+    // pending value equals the live one unless it has just been written.
     always @(posedge clk) begin
         if (core_reset) begin
             vertex_base_pending <= 19'd0;
             vertex_base         <= 19'd0;
+            min_mode_pending    <= 1'b0;
+            min_mode            <= 1'b0;
         end else begin
             if (write_vertex_base) begin
                 vertex_base_pending <= bridge_wdata[31:13];
             end
+            if (write_config) begin
+                min_mode_pending <= bridge_wdata[0];
+            end
             if (apply_now) begin
                 vertex_base <= vertex_base_pending;
+                min_mode    <= min_mode_pending;
             end
         end
     end
