diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 07:23:57.653731327 +0000
+++ b/design.json	2026-12-23 05:52:57.408846364 +0000
@@ -17,6 +17,7 @@
     "rtl/dmr_classifier.sv",
     "rtl/dmr_shrink.sv",
     "rtl/dmr_recon.sv",
+    "rtl/dmr_moire.sv",
     "rtl/dmr_top.sv"
   ],
   "inc": [],
diff -ruN a/rtl/dmr_moire.sv b/rtl/dmr_moire.sv
--- a/rtl/dmr_moire.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dmr_moire.sv	2026-12-23 07:23:57.860681404 +0000
@@ -0,0 +1,56 @@
+// Moire sample count
+
+module dmr_moire (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        vout_valid,
+  input  logic        vout_eof,
+  input  logic [1:0]  vout_hit,
+  output logic [21:0] moire_count
+);
+
+  logic        take;
+  logic        count_enable;
+  logic        count_clk;
+  logic [21:0] next_count;
+  logic [21:0] running_count;
+
+  // Add the moire samples of the pair on the outputs
+  assign take = vout_valid & vout_eof;
+  assign next_count = running_count + 22'(vout_hit[0]) + 22'(vout_hit[1]);
+
+  // Gate the counters' clock
+  // The output gate runs in bypass frames too, so the counters get a gate of their own that opens for a hit,
+  // the take and the core reset.
+  assign count_enable = take | (vout_hit != 2'b00) | ~rst_n;
+
+  dmr_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  // Count the frame's moire samples
+  // Both counts reset on this clock's edge only, since MOIRE_COUNT feeds the axi_clk domain.
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      running_count <= '0;
+    end else if (take) begin
+      running_count <= '0;
+    end else if (vout_hit != 2'b00) begin
+      running_count <= next_count;
+    end
+  end
+
+  // Take the count with the frame's last output pair
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      moire_count <= '0;
+    end else if (take) begin
+      moire_count <= next_count;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dmr_recon.sv b/rtl/dmr_recon.sv
--- a/rtl/dmr_recon.sv	2026-12-23 07:23:57.650736830 +0000
+++ b/rtl/dmr_recon.sv	2026-12-23 05:59:06.026139994 +0000
@@ -30,6 +30,7 @@
   input  logic [1:0][17:0] sh_ll2,
   input  logic [1:0][2:0][13:0] sh_d1,
   input  logic [1:0][2:0][17:0] sh_d2,
+  input  logic [1:0] sh_hit,
 
   // Line-buffer taps
   input  logic ytap_valid,
@@ -41,7 +42,8 @@
   output logic [19:0] vout_data,
   output logic vout_sof,
   output logic vout_eol,
-  output logic vout_eof
+  output logic vout_eof,
+  output logic [1:0] vout_hit
 );
 
   localparam int LOOKAHEAD = CLS_WINDOW / 4;
@@ -65,6 +67,7 @@
   logic sum_valid;
   tag_t sum_tag;
   logic [1:0][9:0] sum_pixel;
+  logic [1:0] sum_hit;
 
   // Output flags of a pair
   typedef struct packed {
@@ -178,6 +181,7 @@
     if (sh_valid) begin
       sum_tag <= sh_tag;
       sum_pixel <= pixel;
+      sum_hit <= sh_hit;
     end
   end
 
@@ -259,6 +263,16 @@
     end
   end
 
+  // Mark the moire samples of the output pair
+  // A bypass frame treats no sample as moire, and its sum register holds the last filtered frame's values.
+  always_ff @(posedge clk_out or negedge rst_n) begin
+    if (!rst_n) begin
+      vout_hit <= 2'b00;
+    end else begin
+      vout_hit <= (out_pair && !bypass) ? sum_hit : 2'b00;
+    end
+  end
+
   always_ff @(posedge clk_out) begin
     if (out_pair) begin
       vout_data <= bypass ? timing_x3[TIMING_CYCLES-1] : sum_pixel;
diff -ruN a/rtl/dmr_regs.sv b/rtl/dmr_regs.sv
--- a/rtl/dmr_regs.sv	2026-12-23 07:23:57.650879717 +0000
+++ b/rtl/dmr_regs.sv	2026-12-23 05:52:57.405717455 +0000
@@ -43,7 +43,8 @@
   input  logic              core_ready,
   input  logic [6:0]        status,
   input  logic [15:0]       frame_count,
-  input  logic [11:0]       line_count
+  input  logic [11:0]       line_count,
+  input  logic [21:0]       moire_count
 );
 
   // Register offsets, as word indices
@@ -60,8 +61,9 @@
   localparam logic [5:0] FRAME_COUNT_INDEX = 6'h0A;
   localparam logic [5:0] LINE_COUNT_INDEX = 6'h0B;
   localparam logic [5:0] CONFIG_INDEX = 6'h0C;
+  localparam logic [5:0] MOIRE_COUNT_INDEX = 6'h0D;
 
-  localparam logic [31:0] BLOCK_ID = 32'h444D_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h444D_5202;
   localparam logic [4:0] WINDOW_SIZE = 5'(CLS_WINDOW);
 
   logic              port_open;
@@ -214,6 +216,7 @@
       FRAME_COUNT_INDEX: read_value[15:0] = frame_count;
       LINE_COUNT_INDEX: read_value[11:0] = line_count;
       CONFIG_INDEX: read_value[4:0] = WINDOW_SIZE;
+      MOIRE_COUNT_INDEX: read_value[21:0] = moire_count;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/dmr_shrink.sv b/rtl/dmr_shrink.sv
--- a/rtl/dmr_shrink.sv	2026-12-23 07:23:57.651079642 +0000
+++ b/rtl/dmr_shrink.sv	2026-12-23 05:58:55.846044476 +0000
@@ -18,7 +18,8 @@
   output tag_t sh_tag,
   output logic [1:0][17:0] sh_ll2,
   output logic [1:0][2:0][13:0] sh_d1,
-  output logic [1:0][2:0][17:0] sh_d2
+  output logic [1:0][2:0][17:0] sh_d2,
+  output logic [1:0] sh_hit
 );
 
   logic product_valid;
@@ -34,6 +35,8 @@
   logic [1:0][2:0][18:0] reduced2;
   logic [1:0][2:0][13:0] shrunk1;
   logic [1:0][2:0][17:0] shrunk2;
+  logic [1:0] lane_hit;
+  logic [1:0] product_hit;
 
   // Count the stages
   always_ff @(posedge clk or negedge rst_n) begin
@@ -56,10 +59,18 @@
     end
   end
 
+  // Mark the lanes whose largest score is at least 128
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      lane_hit[lane] = cls_score[lane][0][7] | cls_score[lane][1][7] | cls_score[lane][2][7];
+    end
+  end
+
   // Register the amounts and the details
   always_ff @(posedge clk) begin
     if (cls_valid) begin
       product_tag <= cls_tag;
+      product_hit <= lane_hit;
       product_ll2 <= al_ll2;
       product_d1 <= al_d1;
       product_d2 <= al_d2;
@@ -99,6 +110,7 @@
   always_ff @(posedge clk) begin
     if (product_valid) begin
       sh_tag <= product_tag;
+      sh_hit <= product_hit;
       sh_ll2 <= product_ll2;
       sh_d1 <= shrunk1;
       sh_d2 <= shrunk2;
diff -ruN a/rtl/dmr_top.sv b/rtl/dmr_top.sv
--- a/rtl/dmr_top.sv	2026-12-23 07:23:57.651231967 +0000
+++ b/rtl/dmr_top.sv	2026-12-23 07:23:57.861252213 +0000
@@ -87,6 +87,7 @@
   logic [6:0] status;
   logic [15:0] frame_count;
   logic [11:0] line_count;
+  logic [21:0] moire_count;
   logic bypass;
   logic filter_en;
   logic [1:0][2:0][11:0] threshold;
@@ -140,6 +141,8 @@
   logic [1:0][17:0] sh_ll2;
   logic [1:0][2:0][13:0] sh_d1;
   logic [1:0][2:0][17:0] sh_d2;
+  logic [1:0] sh_hit;
+  logic [1:0] vout_hit;
 
   // Synchronize the resets
   dmr_reset_sync u_rst_sync (
@@ -240,7 +243,8 @@
     .core_ready          (core_ready),
     .status              (status),
     .frame_count         (frame_count),
-    .line_count          (line_count)
+    .line_count          (line_count),
+    .moire_count         (moire_count)
   );
 
   // Control the frames
@@ -361,7 +365,8 @@
     .sh_tag    (sh_tag),
     .sh_ll2    (sh_ll2),
     .sh_d1     (sh_d1),
-    .sh_d2     (sh_d2)
+    .sh_d2     (sh_d2),
+    .sh_hit    (sh_hit)
   );
 
   // Reconstruct and send the output
@@ -387,6 +392,7 @@
     .sh_ll2     (sh_ll2),
     .sh_d1      (sh_d1),
     .sh_d2      (sh_d2),
+    .sh_hit     (sh_hit),
     .ytap_valid (ytap_valid),
     .ytap_tag   (ytap_tag),
     .ytap_x3    (ytap_x3),
@@ -394,7 +400,19 @@
     .vout_data  (vout_data),
     .vout_sof   (vout_sof),
     .vout_eol   (vout_eol),
-    .vout_eof   (vout_eof)
+    .vout_eof   (vout_eof),
+    .vout_hit   (vout_hit)
+  );
+
+  // Count the moire samples of each frame
+  dmr_moire u_moire (
+    .clk         (clk_out),
+    .rst_n       (core_reset_n),
+    .scan_en     (scan_en),
+    .vout_valid  (vout_valid),
+    .vout_eof    (vout_eof),
+    .vout_hit    (vout_hit),
+    .moire_count (moire_count)
   );
 
   // Tie off the scan outputs until the scan stage rewires them
