diff -ruN a/rtl/dmr_ctrl.sv b/rtl/dmr_ctrl.sv
--- a/rtl/dmr_ctrl.sv
+++ b/rtl/dmr_ctrl.sv
@@ -22,10 +22,11 @@
   input  logic              committed_hold,
   input  logic [1:0][2:0][11:0] committed_threshold,
   input  logic              commit_toggle,
-  input  logic [6:0]        clear_request,
+  input  logic [7:0]        clear_request,
   input  logic              register_reset,
   output logic              core_ready,
   output logic [6:0]        status,
+  output logic              commit_applied,
   output logic [15:0]       frame_count,
   output logic [11:0]       line_count,
 
@@ -57,6 +58,7 @@
   localparam int IDLE_DATA = 4;
   localparam int HBLANK_SHORT = 5;
   localparam int SHORT_FRAME = 6;
+  localparam int COMMIT_APPLIED = 7;
 
   // Timing constants
   localparam logic [8:0] LAST_PAIR = 9'(PAIRS - 1);
@@ -126,6 +128,10 @@
   logic              shadow_hold;
   logic [6:0]        clear_seen;
   logic [6:0]        clear_pulse;
+  logic              commit_mark;
+  logic              commit_pending;
+  logic              commit_fresh;
+  logic              applied_clear_seen;
   logic              open_next;
   logic              open_filtered_next;
   logic              shadow_load;
@@ -168,7 +174,7 @@
   // The line count and the measured period change only at a line's first or last pair, and the status and
   // the clear edges only on an event or a clear, so neither needs the clock in between.
   assign position_load = start | ((accept | issue) & (last_pair | (pair_now == '0)));
-  assign status_load = (event_flags != '0) | (clear_request != clear_seen);
+  assign status_load = (event_flags != '0) | (clear_request[6:0] != clear_seen);
 
   dmr_clock_gate u_gate_position (
     .clk         (clk),
@@ -457,7 +463,7 @@
 
   // Update the status, the counters and the ready flag
   // These feed the axi_clk domain, so they reset on this clock's edge only. An event wins over a clear.
-  assign clear_pulse = clear_request & ~clear_seen;
+  assign clear_pulse = clear_request[6:0] & ~clear_seen;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -472,11 +478,43 @@
       clear_seen <= '0;
       status <= '0;
     end else begin
-      clear_seen <= clear_request;
+      clear_seen <= clear_request[6:0];
       status <= (status & ~clear_pulse) | event_flags;
     end
   end
 
+  // Follow the commit flag with a copy that no reset clears
+  // A core reset clears commit_seen but not the flag, which would look like a commit in the cycle after it.
+  always_ff @(posedge clk) begin
+    commit_mark <= commit_toggle;
+  end
+
+  // Record a commit that the shadows have not loaded, and the clear request of COMMIT_APPLIED
+  // The toggle that a reset of the register port makes is no commit, so the record is dropped while that
+  // domain is in reset.
+  assign commit_fresh = (commit_pending | (commit_toggle ^ commit_mark)) & ~register_reset;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      commit_pending <= 1'b0;
+      applied_clear_seen <= 1'b0;
+    end else begin
+      commit_pending <= commit_fresh & ~shadow_load;
+      applied_clear_seen <= clear_request[COMMIT_APPLIED];
+    end
+  end
+
+  // Set COMMIT_APPLIED when a sof loads a committed bank
+  // The bit and its clear edge run on the free clock, so the status gate keeps its enable. The bit feeds
+  // the register port, so it resets on this clock's edge only.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      commit_applied <= 1'b0;
+    end else begin
+      commit_applied <= (commit_applied & ~(clear_request[COMMIT_APPLIED] & ~applied_clear_seen)) | (shadow_load & commit_fresh);
+    end
+  end
+
   always_ff @(posedge clk_count) begin
     if (!reset_n) begin
       frame_count <= '0;
diff -ruN a/rtl/dmr_regs.sv b/rtl/dmr_regs.sv
--- a/rtl/dmr_regs.sv
+++ b/rtl/dmr_regs.sv
@@ -37,12 +37,13 @@
   output logic              committed_hold,
   output logic [1:0][2:0][11:0] committed_threshold,
   output logic              commit_toggle,
-  output logic [6:0]        clear_request,
+  output logic [7:0]        clear_request,
   output logic              register_reset,
 
   // Core state
   input  logic              core_ready,
   input  logic [6:0]        status,
+  input  logic              commit_applied,
   input  logic [15:0]       frame_count,
   input  logic [11:0]       line_count,
   input  logic [21:0]       moire_count
@@ -64,7 +65,7 @@
   localparam logic [5:0] CONFIG_INDEX = 6'h0C;
   localparam logic [5:0] MOIRE_COUNT_INDEX = 6'h0D;
 
-  localparam logic [31:0] BLOCK_ID = 32'h444D_5202;
+  localparam logic [31:0] BLOCK_ID = 32'h444D_5203;
   localparam logic [4:0] WINDOW_SIZE = 5'(CLS_WINDOW);
 
   logic              port_open;
@@ -211,7 +212,7 @@
     if (!axi_reset_n) begin
       clear_request <= '0;
     end else if (write_now && write_index == STATUS_INDEX && write_strobe[0]) begin
-      clear_request <= write_data[6:0];
+      clear_request <= write_data[7:0];
     end else begin
       clear_request <= '0;
     end
@@ -230,7 +231,7 @@
     case (read_index)
       ID_INDEX: read_value = BLOCK_ID;
       CTRL_INDEX: read_value[1:0] = {live_hold, live_bypass};
-      STATUS_INDEX: read_value[6:0] = status;
+      STATUS_INDEX: read_value[7:0] = {commit_applied, status};
       T_LH1_INDEX: read_value[11:0] = live_threshold[0][0];
       T_HL1_INDEX: read_value[11:0] = live_threshold[0][1];
       T_HH1_INDEX: read_value[11:0] = live_threshold[0][2];
diff -ruN a/rtl/dmr_top.sv b/rtl/dmr_top.sv
--- a/rtl/dmr_top.sv
+++ b/rtl/dmr_top.sv
@@ -81,10 +81,11 @@
   logic committed_hold;
   logic [1:0][2:0][11:0] committed_threshold;
   logic commit_toggle;
-  logic [6:0] clear_request;
+  logic [7:0] clear_request;
   logic register_reset;
   logic core_ready;
   logic [6:0] status;
+  logic commit_applied;
   logic [15:0] frame_count;
   logic [11:0] line_count;
   logic [21:0] moire_count;
@@ -243,6 +244,7 @@
     .register_reset      (register_reset),
     .core_ready          (core_ready),
     .status              (status),
+    .commit_applied      (commit_applied),
     .frame_count         (frame_count),
     .line_count          (line_count),
     .moire_count         (moire_count)
@@ -266,6 +268,7 @@
     .register_reset      (register_reset),
     .core_ready          (core_ready),
     .status              (status),
+    .commit_applied      (commit_applied),
     .frame_count         (frame_count),
     .line_count          (line_count),
     .step_valid          (step_valid),
