diff -ru a/rtl/rsc.sv b/rtl/rsc.sv
--- a/rtl/rsc.sv	2026-12-26 00:14:50.664991739 +0000
+++ b/rtl/rsc.sv	2026-12-26 00:14:50.754291606 +0000
@@ -92,6 +92,9 @@
   logic       walking;
   logic       pipeline_busy;
   logic       scale_pending;
+  logic [7:0] threshold;
+  logic       threshold_pending;
+  logic       threshold_activate;
   logic       lead_valid;
   logic [9:0] lead_azimuth;
   logic       drop_event;
@@ -112,6 +115,9 @@
     .enable               (enable),
     .scale                (register_scale),
     .scale_write          (scale_write),
+    .threshold            (threshold),
+    .threshold_pending    (threshold_pending),
+    .threshold_activate   (threshold_activate),
     .status_walking       (walking),
     .status_pipeline      (pipeline_busy),
     .status_scale_pending (scale_pending),
@@ -185,6 +191,8 @@
     .scale_write          (scale_write),
     .scale_value          (register_scale),
     .scale                (scale),
+    .threshold_pending    (threshold_pending),
+    .threshold_activate   (threshold_activate),
     .pipeline_empty       (~pipeline_busy),
     .job_valid            (job_valid),
     .job_ready            (job_ready),
@@ -386,6 +394,8 @@
     .interp_value     (interp_value),
     .hold_emit        (hold_emit),
     .hold_peak        (hold_peak),
+    .threshold        (threshold),
+    .threshold_activate (threshold_activate),
     .credits_returned (credits_returned),
     .context_done     (context_done),
     .context_done_tag (context_done_tag),
diff -ru a/rtl/rsc_output.sv b/rtl/rsc_output.sv
--- a/rtl/rsc_output.sv	2026-12-26 00:14:50.665142111 +0000
+++ b/rtl/rsc_output.sv	2026-12-26 00:14:50.753877417 +0000
@@ -18,6 +18,8 @@
   input  logic            [7:0] interp_value,
   input  logic                  hold_emit,
   input  logic            [7:0] hold_peak,
+  input  logic            [7:0] threshold,
+  input  logic                  threshold_activate,
   output logic            [1:0] credits_returned,
   output logic                  context_done,
   output logic            [1:0] context_done_tag,
@@ -279,9 +281,25 @@
     pending <= head;
   end
 
+  // video threshold on both amplitudes of a beat
+  logic [7:0] threshold_active;
+  logic [7:0] lower_amplitude;
+  logic [7:0] upper_amplitude;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold_active <= '0;
+    end else if (threshold_activate) begin
+      threshold_active <= threshold;
+    end
+  end
+
+  assign lower_amplitude = (pending[7:0] < threshold_active) ? 8'd0 : pending[7:0];
+  assign upper_amplitude = (head[7:0] < threshold_active) ? 8'd0 : head[7:0];
+
   always_ff @(posedge beat_clk) begin
-    pix_data[31:0] <= {2'b10, pending};
-    pix_data[63:32] <= send_pair ? {2'b10, head} : 32'd0;
+    pix_data[31:0] <= {2'b10, pending[RECORD_BITS-1:8], lower_amplitude};
+    pix_data[63:32] <= send_pair ? {2'b10, head[RECORD_BITS-1:8], upper_amplitude} : 32'd0;
   end
 
   // credits, status and counter events
diff -ru a/rtl/rsc_regs.sv b/rtl/rsc_regs.sv
--- a/rtl/rsc_regs.sv	2026-12-26 00:14:50.665197625 +0000
+++ b/rtl/rsc_regs.sv	2026-12-26 00:14:50.753510218 +0000
@@ -12,6 +12,9 @@
   output logic        enable,
   output logic [9:0]  scale,
   output logic        scale_write,
+  output logic [7:0]  threshold,
+  output logic        threshold_pending,
+  input  logic        threshold_activate,
   input  logic        status_walking,
   input  logic        status_pipeline,
   input  logic        status_scale_pending,
@@ -31,6 +34,7 @@
   localparam logic [11:0] ADDRESS_BUSY_CYCLES   = 12'h018;
   localparam logic [11:0] ADDRESS_PIXEL_COUNT   = 12'h01C;
   localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h020;
+  localparam logic [11:0] ADDRESS_THRESHOLD     = 12'h024;
 
   localparam logic [31:0] IDENTIFICATION = 32'h5253_4301;
   localparam logic [9:0]  SCALE_DEFAULT  = 10'd256;
@@ -46,6 +50,7 @@
   logic        write_error;
   logic        ctrl_load;
   logic        scale_load;
+  logic        threshold_load;
   logic        spoke_errors_clear;
   logic        short_spokes_clear;
   logic        counter_clear;
@@ -106,6 +111,7 @@
         read_value[1] = status_pipeline;
         read_value[2] = status_scale_pending;
         read_value[3] = status_lead_valid;
+        read_value[4] = threshold_pending;
         read_value[25:16] = status_lead_azimuth;
         write_error = 1'b1;
       end
@@ -125,6 +131,9 @@
       end
       ADDRESS_COUNTER_CLEAR: begin
       end
+      ADDRESS_THRESHOLD: begin
+        read_value[7:0] = threshold;
+      end
       default: begin
         read_error = 1'b1;
         write_error = 1'b1;
@@ -134,6 +143,7 @@
 
   assign ctrl_load          = write & (request_address == ADDRESS_CTRL);
   assign scale_load         = write & (request_address == ADDRESS_SCALE) & scale_in_range;
+  assign threshold_load     = write & (request_address == ADDRESS_THRESHOLD);
   assign spoke_errors_clear = write & (request_address == ADDRESS_SPOKE_ERRORS);
   assign short_spokes_clear = write & (request_address == ADDRESS_SHORT_SPOKES);
   assign counter_clear      = write & (request_address == ADDRESS_COUNTER_CLEAR);
@@ -193,6 +203,25 @@
     end
   end
 
+  // video threshold, taken up with the range scale
+  // These registers have no clock gate of their own, so that they could be added to the routed
+  // block without a new gate. A write in the cycle of an activation stays pending.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold <= '0;
+    end else if (threshold_load) begin
+      threshold <= request_data[7:0];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold_pending <= 1'b0;
+    end else begin
+      threshold_pending <= threshold_load | (threshold_pending & ~threshold_activate);
+    end
+  end
+
   // error counts, saturating; an event in the cycle of a clear is counted after it
   rsc_clock_gate spoke_errors_gate (
     .clk       (clk),
diff -ru a/rtl/rsc_sequencer.sv b/rtl/rsc_sequencer.sv
--- a/rtl/rsc_sequencer.sv	2026-12-26 00:14:50.665226221 +0000
+++ b/rtl/rsc_sequencer.sv	2026-12-26 00:14:50.753700555 +0000
@@ -9,6 +9,8 @@
   input  logic                       scale_write,
   input  logic [9:0]                 scale_value,
   output logic [9:0]                 scale,
+  input  logic                       threshold_pending,
+  output logic                       threshold_activate,
   input  logic                       pipeline_empty,
 
   output logic                       job_valid,
@@ -103,7 +105,8 @@
   logic       drained;
   logic       drain_done;
 
-  assign drain_done = state == DRAIN && (!scale_pending || (drained && walker_idle && pipeline_empty));
+  assign drain_done = state == DRAIN && (!(scale_pending || threshold_pending) || (drained && walker_idle && pipeline_empty));
+  assign threshold_activate = drain_done && threshold_pending;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
