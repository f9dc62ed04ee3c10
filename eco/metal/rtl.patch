diff -ruN -x __pycache__ a/rtl/rsc.sv b/rtl/rsc.sv
--- a/rtl/rsc.sv
+++ b/rtl/rsc.sv
@@ -99,6 +99,7 @@
   logic [9:0] lead_azimuth;
   logic       drop_event;
   logic       short_event;
+  logic       header_refused;
   logic [1:0] records_accepted;
 
   rsc_regs u_regs (
@@ -125,6 +126,7 @@
     .status_lead_azimuth  (lead_azimuth),
     .spoke_error          (drop_event),
     .short_spoke          (short_event),
+    .header_refused       (header_refused),
     .records_accepted     (records_accepted)
   );
 
@@ -158,6 +160,7 @@
     .release_bank       (release_bank),
     .drop_event         (drop_event),
     .short_event        (short_event),
+    .header_refused     (header_refused),
     .spoke_done         (spoke_done),
     .spoke_done_azimuth (),
     .spoke_done_bank    ()
diff -ruN -x __pycache__ a/rtl/rsc_pkg.sv b/rtl/rsc_pkg.sv
--- a/rtl/rsc_pkg.sv
+++ b/rtl/rsc_pkg.sv
@@ -40,6 +40,8 @@
     logic [9:0]  az_k4;
     logic [16:0] inv_d;
     logic [2:0]  bank_k7;
+    // the banks that hold spokes k-7 to k, which are spokes 0 to k before spoke 7
+    logic [7:0]  window_banks;
   } context_t;
 
   typedef struct packed {
diff -ruN -x __pycache__ a/rtl/rsc_regs.sv b/rtl/rsc_regs.sv
--- a/rtl/rsc_regs.sv
+++ b/rtl/rsc_regs.sv
@@ -22,6 +22,7 @@
   input  logic [9:0]  status_lead_azimuth,
   input  logic        spoke_error,
   input  logic        short_spoke,
+  input  logic        header_refused,
   input  logic [1:0]  records_accepted
 );
 
@@ -54,6 +55,7 @@
   logic        spoke_errors_clear;
   logic        short_spokes_clear;
   logic        counter_clear;
+  logic        header_held;
   logic        busy;
   logic [15:0] spoke_errors;
   logic [15:0] short_spokes;
@@ -118,6 +120,7 @@
         read_value[2] = status_scale_pending;
         read_value[3] = status_lead_valid;
         read_value[4] = threshold_pending;
+        read_value[5] = header_held;
         read_value[25:16] = status_lead_azimuth;
         write_error = 1'b1;
       end
@@ -150,9 +153,9 @@
   assign ctrl_load          = write & (request_address == ADDRESS_CTRL);
   assign scale_load         = write & (request_address == ADDRESS_SCALE) & scale_in_range;
   assign threshold_load     = write & (request_address == ADDRESS_THRESHOLD);
-  assign spoke_errors_clear = write & (request_address == ADDRESS_SPOKE_ERRORS);
-  assign short_spokes_clear = write & (request_address == ADDRESS_SHORT_SPOKES);
   assign counter_clear      = write & (request_address == ADDRESS_COUNTER_CLEAR);
+  assign spoke_errors_clear = write & (request_address == ADDRESS_SPOKE_ERRORS) | counter_clear;
+  assign short_spokes_clear = write & (request_address == ADDRESS_SHORT_SPOKES) | counter_clear;
 
   // response word, not on the core reset so that an answer in flight survives it
   rsc_clock_gate response_gate (
@@ -263,6 +266,15 @@
     end
   end
 
+  // header held flag, sticky until a counter clear; a refusal in the cycle of a clear is kept
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_held <= 1'b0;
+    end else begin
+      header_held <= header_refused | (header_held & ~counter_clear);
+    end
+  end
+
   // throughput counters; a cycle is busy while STATUS shows a walk or a filled pipeline
   assign busy = status_walking | status_pipeline;
 
diff -ruN -x __pycache__ a/rtl/rsc_revision.sv b/rtl/rsc_revision.sv
--- a/rtl/rsc_revision.sv
+++ b/rtl/rsc_revision.sv
@@ -2,7 +2,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h03;
 
   // Each bit is a module of its own that synthesis keeps, so that it leaves as a tie cell of its
   // own feeding a gate of the read path. A metal-only change then moves one connection between
diff -ruN -x __pycache__ a/rtl/rsc_sequencer.sv b/rtl/rsc_sequencer.sv
--- a/rtl/rsc_sequencer.sv
+++ b/rtl/rsc_sequencer.sv
@@ -282,8 +282,9 @@
     if (emit_piece) begin
       last_job         = last_piece;
       emit_release_row = plan_release_row;
-      // Before spoke 7 the bank after spoke k is outside the window but may
-      // already hold spoke k+1, so the walk holds it off and frees nothing.
+      // Before spoke 7 the window is spokes 0 to k in banks 0 to k, and banks
+      // k+1 to 7 may already hold later spokes, so the walk frees nothing and
+      // its context's window banks hold them off for the whole walk.
       if (!plan_release) emit_release = RELEASE_HOLD;
       else if (last_piece) emit_release = plan_piece_release;
       else emit_release = RELEASE_NONE;
@@ -450,6 +451,8 @@
       stored.az_k4      <= az_k4;
       stored.inv_d      <= inverse_distance;
       stored.bank_k7    <= spoke_bank + 3'd1;
+      // banks 0 to k before spoke 7, since spoke k then lies in bank k, and all eight after
+      stored.window_banks <= plan_release ? 8'hff : 8'((9'd2 << spoke_bank) - 9'd1);
     end
 
     assign context_table[t] = stored;
diff -ruN -x __pycache__ a/rtl/rsc_spoke_writer.sv b/rtl/rsc_spoke_writer.sv
--- a/rtl/rsc_spoke_writer.sv
+++ b/rtl/rsc_spoke_writer.sv
@@ -22,6 +22,7 @@
 
   output logic            drop_event,
   output logic            short_event,
+  output logic            header_refused,
   output logic            spoke_done,
   output logic [9:0]      spoke_done_azimuth,
   output logic [2:0]      spoke_done_bank
@@ -224,6 +225,16 @@
     end
   end
 
+  // A header offered between spokes while enabled is refused when its bank is still being
+  // walked, so the converter has fallen behind the radar. One waiting for CTRL.enable is not.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_refused <= 1'b0;
+    end else begin
+      header_refused <= spk_valid & spk_header & ~writing & enable & busy[bank];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (finish_2) begin
       spoke_done_azimuth <= bank_azimuth[finish_bank_2];
diff -ruN -x __pycache__ a/rtl/rsc_window.sv b/rtl/rsc_window.sv
--- a/rtl/rsc_window.sv
+++ b/rtl/rsc_window.sv
@@ -144,6 +144,7 @@
   logic  [2:0] lower_bank;
   logic  [2:0] upper_bank;
   logic  [2:0] released_bank;
+  logic  [7:0] window_banks;
   logic  [7:0] below_low;
   logic  [7:0] below_high;
   logic  [7:0] spoke_mask;
@@ -156,6 +157,7 @@
   assign lower_bank = contexts[pixel_1.ctx].bank_k4;
   assign upper_bank = contexts[pixel_1.ctx].bank_k3;
   assign released_bank = contexts[pixel_1.ctx].bank_k7;
+  assign window_banks = contexts[pixel_1.ctx].window_banks;
 
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
@@ -165,7 +167,10 @@
         spoke_mask[bank] = spoke_bank == 3'(bank);
         read_select[bank] = spoke_bank == 3'(bank);
       end else begin
-        spoke_mask[bank] = bank_valid[bank] & holds_bank_1[bank] & ~(pixel_1.released & (released_bank == 3'(bank)));
+        // a walk's sample holds the bank's azimuth, the bank holds one of spokes k-7 to k, and
+        // its rows have not released spoke k-7
+        spoke_mask[bank] = bank_valid[bank] & holds_bank_1[bank] & window_banks[bank] &
+                           ~(pixel_1.released & (released_bank == 3'(bank)));
         read_select[bank] = spoke_mask[bank] | (lower_bank == 3'(bank)) | (upper_bank == 3'(bank));
       end
       for (int k = 0; k < 4; k++) begin
