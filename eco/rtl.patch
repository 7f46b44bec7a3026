diff --git a/rtl/fhtx.sv b/rtl/fhtx.sv
index ee29173..1169e23 100644
--- a/rtl/fhtx.sv
+++ b/rtl/fhtx.sv
@@ -164,8 +164,8 @@ module fhtx
   logic config_write;
   logic snapshot_write;
   logic snapshot_busy;
-  logic [79:0] host_counters;
-  logic [79:0] counters;
+  logic [95:0] host_counters;
+  logic [95:0] counters;
   logic host_linked;
   logic engine_linked;
   logic config_host_clear;
diff --git a/rtl/fhtx_regs.sv b/rtl/fhtx_regs.sv
index a7c8ead..b2d72e2 100644
--- a/rtl/fhtx_regs.sv
+++ b/rtl/fhtx_regs.sv
@@ -23,7 +23,7 @@ module fhtx_regs
   output logic        config_write,
   output logic        snapshot_write,
   input  logic        snapshot_busy,
-  input  logic [79:0] counters
+  input  logic [95:0] counters
 );
 
   localparam logic [2:0] PASS_LIMIT_MAX = 3'(max_passes(LANES));
@@ -138,7 +138,7 @@ module fhtx_regs
           hrdata[7:0] = mu_q[i];
         end
       end
-      for (int i = 0; i < 5; i++) begin
+      for (int i = 0; i < 6; i++) begin
         if (index_q == SYMBOLS + 10'(i)) begin
           hrdata[15:0] = counters[16*i +: 16];
         end
diff --git a/rtl/fhtx_sequencer.sv b/rtl/fhtx_sequencer.sv
index 2d88d80..78afb59 100644
--- a/rtl/fhtx_sequencer.sv
+++ b/rtl/fhtx_sequencer.sv
@@ -51,7 +51,7 @@ module fhtx_sequencer
   input  logic               writeback_idle,
   input  logic [5:0]         fifo_count,
   output logic               busy,
-  output logic [79:0]        counters
+  output logic [95:0]        counters
 );
 
   typedef enum logic [2:0] {
@@ -158,6 +158,7 @@ module fhtx_sequencer
   logic [15:0] late_grid_q;
   logic [15:0] overrun_q;
   logic [15:0] malformed_q;
+  logic [15:0] peaks_left_q;
 
   logic pass_sent;
   logic ending;
@@ -485,7 +486,24 @@ module fhtx_sequencer
     end
   end
 
-  assign counters = {malformed_q, overrun_q, late_grid_q, drops_q, symbols_q};
+  // Antenna-symbols committed at the pass limit with a peak still flagged. The decision is
+  // registered first and counted a cycle later, which keeps the count's carry off the decision's
+  // path (the counter is built from spare cells).
+  logic peaks_left_increment_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      peaks_left_increment_q <= 1'b0;
+      peaks_left_q <= '0;
+    end else begin
+      peaks_left_increment_q <= decide && (peak_flag_q || peak) && read_pass_q == pass_limit_q;
+      if (peaks_left_increment_q) begin
+        peaks_left_q <= peaks_left_q + 16'd1;
+      end
+    end
+  end
+
+  assign counters = {peaks_left_q, malformed_q, overrun_q, late_grid_q, drops_q, symbols_q};
 
   assign busy = running_q || (state_q != IDLE);
 
diff --git a/rtl/fhtx_snapshot.sv b/rtl/fhtx_snapshot.sv
index a0f4fc3..ae5d47e 100644
--- a/rtl/fhtx_snapshot.sv
+++ b/rtl/fhtx_snapshot.sv
@@ -8,12 +8,12 @@ module fhtx_snapshot (
   input  logic        host_linked,
   input  logic        snapshot_write,
   output logic        busy,
-  output logic [79:0] host_counters,
+  output logic [95:0] host_counters,
   output logic        host_clear,
   input  logic        clk,
   input  logic        rst,
   input  logic        engine_linked,
-  input  logic [79:0] counters,
+  input  logic [95:0] counters,
   output logic        engine_clear
 );
 
@@ -39,8 +39,8 @@ module fhtx_snapshot (
   logic sent_q;
   logic linked_q;
   logic answered;
-  logic [79:0] host_counters_q;
-  logic [79:0] held_q;
+  logic [95:0] host_counters_q;
+  logic [95:0] held_q;
 
   assign answered = host_linked && sent_q && (acknowledge_sync == request_q);
 
