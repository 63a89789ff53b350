--- a/rtl/table_ctrl.sv
+++ b/rtl/table_ctrl.sv
@@ -17,6 +17,7 @@
   input  logic        idle,
   output logic        host_busy,
   output logic        load_lock,
+  output logic        mute,
   output logic [1:0]  code_k,
   input  logic        event_underrun,
   input  logic        event_tx_ignored,
@@ -104,7 +105,7 @@
   // Read the core registers
   always_comb begin
     case (register_select)
-      2'd0:    register_data = {31'd0, load_lock};
+      2'd0:    register_data = {30'd0, mute, load_lock};
       2'd1:    register_data = {30'd0, code_k};
       2'd2:    register_data = {30'd0, events};
       default: register_data = {28'd0, state_bits};
@@ -225,10 +226,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       load_lock <= 1'b0;
+      mute <= 1'b0;
       code_k <= 2'd0;
     end else begin
       if (register_write & select_ctrl) begin
         load_lock <= write_word[0];
+        mute <= write_word[1];
       end
       if (register_write & select_code) begin
         code_k <= write_word[1:0];
--- a/rtl/out_stage.sv
+++ b/rtl/out_stage.sv
@@ -6,6 +6,7 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   beat_valid,
+  input  logic                   mute,
   input  logic [7:0]             beat_index,
   input  logic [LANES-1:0][15:0] delay,
   output logic                   dly_valid,
@@ -13,14 +14,18 @@
   output logic [63:0]            dly_delay
 );
 
+  logic beat_taken;
   logic beat_ready;
 
+  // Take no beat while the bus is muted
+  assign beat_taken = beat_valid & ~mute;
+
   if (LANES == 4) begin : g_direct
-    assign beat_ready = beat_valid;
+    assign beat_ready = beat_taken;
 
     // Register the four delays of the beat
     always_ff @(posedge clk) begin
-      if (beat_valid) begin
+      if (beat_taken) begin
         dly_delay <= delay;
       end
     end
@@ -29,10 +34,10 @@
 
     // Hold the first read cycle of a beat and send it with the second. A read cycle whose index has bit 1 set
     // completes a beat.
-    assign beat_ready = beat_valid & beat_index[1];
+    assign beat_ready = beat_taken & beat_index[1];
 
     always_ff @(posedge clk) begin
-      if (beat_valid & ~beat_index[1]) begin
+      if (beat_taken & ~beat_index[1]) begin
         lower_pair <= delay;
       end
       if (beat_ready) begin
--- a/rtl/karst_dly.sv
+++ b/rtl/karst_dly.sv
@@ -63,6 +63,7 @@
   logic                   idle;
   logic                   host_busy;
   logic                   load_lock;
+  logic                   mute;
   logic [1:0]             code_k;
   logic                   event_underrun;
   logic                   event_tx_ignored;
@@ -202,6 +203,7 @@
     .idle             (idle),
     .host_busy        (host_busy),
     .load_lock        (load_lock),
+    .mute             (mute),
     .code_k           (code_k),
     .event_underrun   (event_underrun),
     .event_tx_ignored (event_tx_ignored),
@@ -386,6 +388,7 @@
     .clk        (lane_clk),
     .rst_n      (core_rst_n),
     .beat_valid (beat_valid),
+    .mute       (mute),
     .beat_index (beat_index),
     .delay      (delay),
     .dly_valid  (dly_valid),
