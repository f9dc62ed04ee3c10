diff -ruN -x __pycache__ a/rtl/rsc.sv b/rtl/rsc.sv
--- a/rtl/rsc.sv
+++ b/rtl/rsc.sv
@@ -100,6 +100,7 @@
   logic       drop_event;
   logic       short_event;
   logic [1:0] records_accepted;
+  logic       output_stalled;
 
   rsc_regs u_regs (
     .clk                  (clk),
@@ -122,6 +123,7 @@
     .status_pipeline      (pipeline_busy),
     .status_scale_pending (scale_pending),
     .status_lead_valid    (lead_valid),
+    .status_stalled       (output_stalled),
     .status_lead_azimuth  (lead_azimuth),
     .spoke_error          (drop_event),
     .short_spoke          (short_event),
@@ -403,6 +405,7 @@
     .pix_ready        (pix_ready),
     .pix_data         (pix_data),
     .pipeline_busy    (pipeline_busy),
+    .output_stalled   (output_stalled),
     .records_accepted (records_accepted)
   );
 
diff -ruN -x __pycache__ a/rtl/rsc_output.sv b/rtl/rsc_output.sv
--- a/rtl/rsc_output.sv
+++ b/rtl/rsc_output.sv
@@ -27,6 +27,7 @@
   input  logic                  pix_ready,
   output logic           [63:0] pix_data,
   output logic                  pipeline_busy,
+  output logic                  output_stalled,
   output logic            [1:0] records_accepted
 );
 
@@ -343,4 +344,13 @@
 
   assign pipeline_busy = (in_flight != '0) || (count != '0) || pending_valid || pix_valid;
 
+  // a beat offered and refused since the last core reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_stalled <= 1'b0;
+    end else begin
+      output_stalled <= output_stalled | (pix_valid & ~pix_ready);
+    end
+  end
+
 endmodule
diff -ruN -x __pycache__ a/rtl/rsc_regs.sv b/rtl/rsc_regs.sv
--- a/rtl/rsc_regs.sv
+++ b/rtl/rsc_regs.sv
@@ -19,6 +19,7 @@
   input  logic        status_pipeline,
   input  logic        status_scale_pending,
   input  logic        status_lead_valid,
+  input  logic        status_stalled,
   input  logic [9:0]  status_lead_azimuth,
   input  logic        spoke_error,
   input  logic        short_spoke,
@@ -118,6 +119,7 @@
         read_value[2] = status_scale_pending;
         read_value[3] = status_lead_valid;
         read_value[4] = threshold_pending;
+        read_value[5] = status_stalled;
         read_value[25:16] = status_lead_azimuth;
         write_error = 1'b1;
       end
diff -ruN -x __pycache__ a/rtl/rsc_revision.sv b/rtl/rsc_revision.sv
--- a/rtl/rsc_revision.sv
+++ b/rtl/rsc_revision.sv
@@ -2,7 +2,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
 
   // Each bit is a module of its own that synthesis keeps, so that it leaves as a tie cell of its
   // own feeding a gate of the read path. A metal-only change then moves one connection between
