diff -ruN a/tb/rsc_tb.sv b/tb/rsc_tb.sv
--- a/tb/rsc_tb.sv
+++ b/tb/rsc_tb.sv
@@ -11,9 +11,13 @@
   localparam int TRIAL_CYCLES = 24;
 
   // run settings, from plusargs
+  // A run may name several tests, separated by commas, which run in turn, each from both resets.
+  string tests [$];
   string test = "workload";
+  string case_override = "";
   string case_name = "";
-  string case_folder = "tests/cases";
+  // the patched copy of the cases, where the release 1.1 sources are built
+  string case_folder = "build/rsc_threshold/source/tests/cases";
   int seed = 1;
   real period_ns = 12.5;
   real pclk_period_ns = 40.0;
@@ -94,8 +98,8 @@
   );
 
   // vectors
-  logic [67:0] spoke_lines [SPOKE_LINES];
-  logic [31:0] case_info [5];
+  logic [71:0] spoke_lines [SPOKE_LINES];
+  logic [31:0] case_info [6];
   logic [31:0] pass_cycles [PACED_LINES];
   int line = 0;
 
@@ -108,9 +112,22 @@
   bit beat_pending = 0;
   int trials_cut = 0;
   int trials_refused = 0;
+  realtime clk_edge_time = 0;
+  realtime beat_time = 0;
 
-  always @(posedge clk)
+  // search for the activation cycle, in clk cycles from an access's request to the last beat
+  localparam int PROBE_REACH = 24;
+  bit probe_armed = 0;
+  int probes = 0;
+  int probe_low = -PROBE_REACH;
+  int probe_high = PROBE_REACH;
+  bit probe_low_seen = 0;
+  bit probe_high_seen = 0;
+
+  always @(posedge clk) begin
     cycles++;
+    clk_edge_time = $realtime;
+  end
 
   // Ports are judged only from the second edge inside a reset on, because the
   // first edge may come before the reset has acted on a random start state.
@@ -157,29 +174,21 @@
 
   // settings
   task automatic read_settings();
-    void'($value$plusargs("test=%s", test));
-    case_name = test;
-    void'($value$plusargs("case=%s", case_name));
+    string list = test;
+    int start = 0;
+
+    void'($value$plusargs("test=%s", list));
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        tests.push_back(list.substr(start, index - 1));
+        start = index + 1;
+      end
+    void'($value$plusargs("case=%s", case_override));
     void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($urandom(seed));
 
-    case (test)
-      "workload", "rotation": begin
-        gap_percent = 0;
-        ready_percent = 100;
-      end
-      "backpressure": begin
-        gap_percent = 30;
-        sink.ready_bursts = 1;
-      end
-      default: ;
-    endcase
-    void'($value$plusargs("gap_percent=%d", gap_percent));
-    void'($value$plusargs("ready_percent=%d", ready_percent));
-    sink.ready_percent = ready_percent;
-
     // pclk runs 0.02% slow, so its edges drift through every phase of clk
     pclk_period_ns = 40.008;
     apb.skew = pclk_period_ns / 4;
@@ -224,6 +233,7 @@
   always @(posedge clk)
     if (spk_valid === 1'b1 && spk_ready === 1'b1) begin
       beats_taken++;
+      beat_time = $realtime;
       spk_valid <= 0;
       spk_header <= 1'($urandom);
       spk_data <= {$urandom, $urandom};
@@ -265,7 +275,7 @@
 
     for (int index = 0; index < SPOKE_LINES; index++)
       spoke_lines[index] = '1;
-    for (int index = 0; index < 5; index++)
+    for (int index = 0; index < 6; index++)
       case_info[index] = '1;
     for (int index = 0; index < PACED_LINES; index++)
       pass_cycles[index] = 0;
@@ -274,7 +284,7 @@
     $readmemh({stem, ".spokes.hex"}, spoke_lines);
     $readmemh({stem, ".records.hex"}, sink.expected);
     $readmemh({stem, ".info.hex"}, case_info);
-    if (spoke_lines[0] === '1 || case_info[3] === '1 || sink.expected[0] === '1)
+    if (spoke_lines[0] === '1 || case_info[5] === '1 || sink.expected[0] === '1)
       stop($sformatf("the case files %s.* are missing or empty", stem));
     if (case_info[4] !== '1 && case_info[4] != 0) begin
       $readmemh({stem, ".cycles.hex"}, pass_cycles);
@@ -295,15 +305,24 @@
     for (int index = 0; spoke_lines[index][67] !== 1'b1; index++)
       spokes += spoke_lines[index][64];
     limit = 3 * (records + 300 * spokes) + 150_000;
-    $display("vectors: %0d records in %0d segments, scale %0d at the start, %0d dropped beats and %0d short spokes",
-             records, breaks + 1, case_info[0], case_info[1], case_info[2]);
+    $display("vectors: %0d records in %0d segments, scale %0d and threshold %0d at the start, %0d dropped beats and %0d short spokes",
+             records, breaks + 1, case_info[0], case_info[5], case_info[1], case_info[2]);
   endtask
 
-  task automatic configure(input logic [31:0] scale);
+  task automatic configure(input logic [31:0] scale, input logic [31:0] threshold = 0);
+    logic [31:0] status;
+
     apb.wait_core("the power-on reset");
     apb.check_write(ADDR_CTRL, 1, APB_OKAY, "CTRL");
     if (scale != SCALE_DEFAULT)
       apb.check_write(ADDR_SCALE, scale, APB_OKAY, "SCALE");
+    if (threshold != 0) begin
+      apb.check_write(ADDR_THRESHOLD, threshold, APB_OKAY, "THRESHOLD");
+      apb.check_read(ADDR_THRESHOLD, threshold, "THRESHOLD");
+      apb.read_okay(ADDR_STATUS, status, "STATUS");
+      if (status[4] !== 1'b1)
+        fail($sformatf("STATUS reads %h after a THRESHOLD write before the first spoke, with no change pending", status));
+    end
     if (test == "workload") begin
       apb.check_write(ADDR_COUNTER_CLEAR, 1, APB_OKAY, "COUNTER_CLEAR");
       sink.clear_count();
@@ -344,6 +363,180 @@
     drive_point();
   endtask
 
+  // A set-threshold line writes data[31:0], of which THRESHOLD keeps bits 7:0, and data bit 63
+  // writes at once as for the scale. Data bit 60 applies presetn alone with the value pending, and
+  // bit 61 arms a probe of the activation of the next spoke.
+  task automatic set_threshold(input logic [63:0] command);
+    logic [31:0] status;
+
+    if (!command[63])
+      wait_idle("before a threshold change");
+    apb.check_write(ADDR_THRESHOLD, command[31:0], APB_OKAY, "THRESHOLD");
+    apb.check_read(ADDR_THRESHOLD, 32'(command[7:0]), "THRESHOLD");
+    apb.read_okay(ADDR_STATUS, status, "STATUS");
+    if (status[4] !== 1'b1)
+      fail($sformatf("STATUS reads %h after a THRESHOLD write, with no change pending", status));
+    if (command[60])
+      apb_reset_pending(command[7:0]);
+    traffic_writes += command[63];
+    probe_armed = command[61];
+    drive_point();
+  endtask
+
+  // The threshold_change case plays its spokes twice, the second time after a core reset and with
+  // writes during the traffic. Each write costs a drain of about N + 36 cycles, N being 13 to 18.
+  int traffic_writes = 0;
+  logic [31:0] busy_plain;
+
+  task automatic measure_plain();
+    while (sink.expected[sink.position] != SEGMENT_BREAK)
+      @(posedge clk);
+    wait_idle("before the core reset");
+    apb.read_okay(ADDR_BUSY_CYCLES, busy_plain, "BUSY_CYCLES");
+    traffic_writes = 0;
+  endtask
+
+  task automatic check_drains(input logic [31:0] busy);
+    int each = traffic_writes == 0 ? 0 : (int'(busy) - int'(busy_plain)) / traffic_writes;
+
+    $display("threshold_change: %0d busy cycles with %0d writes during traffic, %0d without, %0d cycles a write", busy,
+             traffic_writes, busy_plain, each);
+    if (traffic_writes == 0 || each < 13 + 36 - 10 || each > 18 + 36 + 10)
+      fail($sformatf("%0d writes during traffic cost %0d busy cycles, not a drain of about N + 36 cycles each",
+                     traffic_writes, int'(busy) - int'(busy_plain)));
+  endtask
+
+  // presetn alone for its minimum length, and a read in the first cycle after it, which must wait
+  // for the bridge and then find the value still pending
+  task automatic apb_reset_pending(input logic [7:0] value);
+    logic [31:0] data;
+    apb_status_e status;
+
+    apb.claim();
+    @(posedge pclk);
+    #(0.3 * pclk_period_ns);
+    presetn = 0;
+    resets++;
+    #(2 * pclk_period_ns + 0.013);
+    presetn = 1;
+    apb.transfer(0, ADDR_THRESHOLD, 0, status, data);
+    apb.free();
+    if (status != APB_OKAY)
+      fail($sformatf("the first read of THRESHOLD after presetn rose ended with %s", status.name()));
+    else if (data !== 32'(value))
+      fail($sformatf("the first read of THRESHOLD after presetn rose gave %h, expected the pending %h", data, value));
+    apb.read_okay(ADDR_STATUS, data, "STATUS");
+    if (data[4] !== 1'b1)
+      fail($sformatf("STATUS reads %h after presetn alone, which must leave the threshold change pending", data));
+  endtask
+
+  // activation cycle
+  // The last beat of a spoke that completes with the core idle and a value pending is taken a
+  // chosen number of clk cycles after the request of an access rises. A STATUS read shows the
+  // pending bit when it is served no later than the activation, so probes over that offset find
+  // the one at which an access is served in the activation cycle itself. Requests rise half a clk
+  // cycle away from clk edges, which keeps the crossing's delay the same for every access.
+  // spk_ready may take its time to rise for a waiting beat, so each probe measures the edge that
+  // took its beat and the next one offers its beat that much earlier.
+  localparam int PROBE_LEAD = 8;
+  int beat_lead = 1;
+
+  task automatic timed_last_beat(input logic [63:0] beat, input int offset, input bit write, input logic [31:0] value,
+                                 output logic [31:0] data, output int taken);
+    realtime request_at;
+    realtime beat_at;
+    real phase;
+    int late;
+    apb_status_e status;
+
+    apb.claim();
+    forever begin
+      @(posedge pclk);
+      request_at = $realtime + (PROBE_LEAD + 2) * pclk_period_ns;
+      phase = (request_at - clk_edge_time) / period_ns;
+      phase = phase - $floor(phase);
+      if (phase > 0.25 && phase < 0.75)
+        break;
+    end
+    beat_at = request_at + (1.0 - phase + offset) * period_ns;
+    fork
+      begin
+        repeat (PROBE_LEAD)
+          @(posedge pclk);
+        apb.transfer(write, write ? ADDR_THRESHOLD : ADDR_STATUS, value, status, data);
+      end
+      begin
+        #(beat_at - (beat_lead - 0.25) * period_ns - $realtime);
+        present(0, beat);
+        while (beats_taken < shown)
+          @(posedge clk);
+      end
+    join
+    apb.free();
+    if (status != APB_OKAY)
+      fail($sformatf("a timed access to %s ended with %s", write ? "THRESHOLD" : "STATUS", status.name()));
+    if (apb.request_time - request_at > 0.001 || request_at - apb.request_time > 0.001)
+      stop($sformatf("a timed access raised its request at %0.3f ns, planned %0.3f", apb.request_time, request_at));
+    late = int'((beat_time - beat_at) / period_ns);
+    if (beat_time - beat_at - late * period_ns > 0.001 || beat_at + late * period_ns - beat_time > 0.001)
+      stop($sformatf("the last beat was taken at %0.3f ns, off the clk edges after %0.3f", beat_time, beat_at));
+    taken = offset + late;
+    beat_lead += late;
+    drive_point();
+  endtask
+
+  task automatic probe_activation(input logic [63:0] beat);
+    int offset = probe_low + (probe_high - probe_low) / 2;
+    int taken;
+    logic [31:0] status;
+
+    if (probe_high - probe_low == 1)
+      offset = probes % 2 ? probe_high : probe_low;
+    timed_last_beat(beat, offset, 0, 0, status, taken);
+    probe_armed = 0;
+    probes++;
+    $display("probe %0d: last beat %0d cycles after the request, STATUS %h", probes, taken, status);
+    if (status[4] === 1'b1) begin
+      if (taken <= probe_low && probe_low_seen)
+        fail($sformatf("a STATUS read %0d cycles ahead of the last beat showed the change pending, one %0d cycles ahead did not",
+                       taken, probe_low));
+      else if (taken <= probe_high) begin
+        probe_high = taken;
+        probe_high_seen = 1;
+      end
+    end else begin
+      if (taken >= probe_high && probe_high_seen)
+        fail($sformatf("a STATUS read %0d cycles ahead of the last beat showed no change pending, one %0d cycles ahead did",
+                       taken, probe_high));
+      else if (taken >= probe_low) begin
+        probe_low = taken;
+        probe_low_seen = 1;
+      end
+    end
+  endtask
+
+  // The write is served in the activation cycle, so the value written before it becomes active
+  // and this one stays pending for the next spoke.
+  task automatic write_in_activation(input logic [63:0] beat, input logic [31:0] value);
+    logic [31:0] status;
+    logic [31:0] unused;
+    int taken;
+
+    if (probe_high - probe_low != 1 || !probe_low_seen || !probe_high_seen)
+      stop($sformatf("the probes did not find the activation cycle within %0d cycles (%0d to %0d)", PROBE_REACH,
+                     probe_low, probe_high));
+    timed_last_beat(beat, probe_high, 1, value, unused, taken);
+    if (taken != probe_high)
+      stop($sformatf("the last beat was taken %0d cycles after the write's request, planned %0d", taken, probe_high));
+    $display("THRESHOLD written with the last beat %0d cycles after the request, in the activation cycle", probe_high);
+    wait_idle("after a write in the activation cycle");
+    apb.read_okay(ADDR_STATUS, status, "STATUS");
+    if (status[4] !== 1'b1)
+      fail($sformatf("STATUS reads %h after a THRESHOLD write served in the activation cycle, which must stay pending",
+                     status));
+    apb.check_read(ADDR_THRESHOLD, 32'(value[7:0]), "THRESHOLD after a write in the activation cycle");
+  endtask
+
   // While block_idle is set, every clock gate must hold its clock and no SRAM
   // port may be selected, which the watches of rsc_tb_watch.sv judge. A gate
   // stuck open changes no record, so only this window shows it. Called once
@@ -367,16 +560,19 @@
     apb.check_read(ADDR_SHORT_SPOKES, 0, {"SHORT_SPOKES after ", after});
     apb.check_read(ADDR_BUSY_CYCLES, 0, {"BUSY_CYCLES after ", after});
     apb.check_read(ADDR_PIXEL_COUNT, 0, {"PIXEL_COUNT after ", after});
+    apb.check_read(ADDR_THRESHOLD, 0, {"THRESHOLD after ", after});
   endtask
 
   // the first access after rst_n rises may still meet the core in reset
   task automatic access_after_core_reset(input logic [31:0] ctrl);
     logic [31:0] data;
     apb_status_e status;
+    bit threshold = test == "threshold_reset_core";
 
-    apb.read(ADDR_CTRL, data, status);
-    if (status == APB_OKAY && data !== ctrl)
-      fail($sformatf("the first read of CTRL after rst_n rose gave %h, expected %h", data, ctrl));
+    apb.read(threshold ? ADDR_THRESHOLD : ADDR_CTRL, data, status);
+    if (status == APB_OKAY && data !== (threshold ? 0 : ctrl))
+      fail($sformatf("the first read of %s after rst_n rose gave %h, expected %h", threshold ? "THRESHOLD" : "CTRL", data,
+                     threshold ? 0 : ctrl));
     else if (status != APB_OKAY && status != APB_SLAVE_ERROR)
       fail($sformatf("the first access after rst_n rose ended with %s", status.name()));
   endtask
@@ -461,12 +657,15 @@
   endtask
 
   task automatic core_reset_command();
-    logic [67:0] next = spoke_lines[line + 1];
+    logic [71:0] next = spoke_lines[line + 1];
     bit both = test == "reset_both";
     apb_status_e status;
     logic [31:0] data;
     bit background_done = 0;
 
+    if (test == "threshold_change")
+      measure_plain();
+
     // with both resets, an access is in flight at a random point
     if (both) begin
       fork
@@ -480,21 +679,21 @@
       both_resets(1, 1);
       wait (background_done);
     end else begin
-      core_reset(1, 1, next[67:65] == 3'b000, next[64:0]);
+      core_reset(1, 1, next[71:65] == 0, next[64:0]);
     end
 
     apb.wait_core(both ? "both resets" : "the core reset");
     if (both)
       check_registers();
     else
-      check_defaults("the core reset", int'(next[67:64] == 4'b0000));
+      check_defaults("the core reset", int'(next[71:64] == 0));
     apb.check_write(ADDR_CTRL, 1, APB_OKAY, "CTRL");
     drive_point();
   endtask
 
   // full register check, from the defaults
   task automatic check_registers();
-    logic [11:0] undefined [10] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h104, 12'h408, 12'h800, 12'hFFC, 12'h005, 12'h00A};
+    logic [11:0] undefined [10] = '{12'h030, 12'h028, 12'h03C, 12'h100, 12'h104, 12'h408, 12'h800, 12'hFFC, 12'h005, 12'h00A};
 
     apb.check_read(ADDR_ID, ID_VALUE, "ID");
     check_defaults("both resets");
@@ -519,13 +718,23 @@
     apb.check_write(ADDR_SCALE, SCALE_DEFAULT, APB_OKAY, "SCALE");
     apb.check_read(ADDR_SCALE, SCALE_DEFAULT, "SCALE");
 
+    // threshold, pending until the next spoke, bits 31:8 reading 0
+    // The last write leaves 0 pending, so that the stream after the check keeps threshold 0.
+    apb.check_write(ADDR_THRESHOLD, '1, APB_OKAY, "THRESHOLD");
+    apb.check_read(ADDR_THRESHOLD, 32'hFF, "THRESHOLD");
+    apb.check_read(ADDR_STATUS, 32'h14, "STATUS with scale and threshold changes pending");
+    apb.check_write(ADDR_THRESHOLD, 32'h1234_5601, APB_OKAY, "THRESHOLD");
+    apb.check_read(ADDR_THRESHOLD, 32'h01, "THRESHOLD");
+    apb.check_write(ADDR_THRESHOLD, 32'hFFFF_FF00, APB_OKAY, "THRESHOLD");
+    apb.check_read(ADDR_THRESHOLD, 0, "THRESHOLD");
+
     // read-only registers refuse writes
     apb.check_write(ADDR_ID, 0, APB_SLAVE_ERROR, "ID");
     apb.check_write(ADDR_STATUS, '1, APB_SLAVE_ERROR, "STATUS");
     apb.check_write(ADDR_BUSY_CYCLES, 1234, APB_SLAVE_ERROR, "BUSY_CYCLES");
     apb.check_write(ADDR_PIXEL_COUNT, 1234, APB_SLAVE_ERROR, "PIXEL_COUNT");
     apb.check_read(ADDR_ID, ID_VALUE, "ID after a refused write");
-    apb.check_read(ADDR_STATUS, 32'h4, "STATUS after a refused write");
+    apb.check_read(ADDR_STATUS, 32'h14, "STATUS after a refused write");
     apb.check_read(ADDR_BUSY_CYCLES, 0, "BUSY_CYCLES after a refused write");
     apb.check_read(ADDR_PIXEL_COUNT, 0, "PIXEL_COUNT after a refused write");
 
@@ -549,6 +758,7 @@
     apb.check_read(ADDR_SCALE, SCALE_DEFAULT, "SCALE after writes to undefined addresses");
     apb.check_read(ADDR_SPOKE_ERRORS, 0, "SPOKE_ERRORS after writes to undefined addresses");
     apb.check_read(ADDR_SHORT_SPOKES, 0, "SHORT_SPOKES after writes to undefined addresses");
+    apb.check_read(ADDR_THRESHOLD, 0, "THRESHOLD after writes to undefined addresses");
   endtask
 
   // lone passes
@@ -626,14 +836,16 @@
   endtask
 
   task automatic play_stream();
-    logic [3:0] flags;
+    logic [7:0] flags;
     logic [63:0] data;
+    logic [71:0] next;
     bit taken;
 
     drive_point();
     for (line = 0; line < SPOKE_LINES; line++) begin
-      flags = spoke_lines[line][67:64];
+      flags = spoke_lines[line][71:64];
       data = spoke_lines[line][63:0];
+      next = line + 1 < SPOKE_LINES ? spoke_lines[line + 1] : '1;
       taken = 0;
       if (pacing && flags[0] && spoke_beats < 128) begin
         send_beat(1, data);
@@ -654,6 +866,14 @@
         core_reset_command();
       else if (flags[1])
         set_scale(data);
+      else if (flags[4])
+        set_threshold(data);
+      else if (!taken && flags == 0 && next[71:64] == 8'h10 && next[62]) begin
+        // a set-threshold line with data bit 62 is served in the activation of this last beat's spoke
+        write_in_activation(data, next[31:0]);
+        line++;
+      end else if (!taken && flags == 0 && probe_armed && spoke_beats == 127)
+        probe_activation(data);
       else if (!taken)
         send_beat(flags[0], data);
       if (flags == 0) begin
@@ -671,15 +891,15 @@
     int delay_cycles = trial % TRIAL_CYCLES;
     real fraction = (trial / TRIAL_CYCLES) % 2 ? 0.7 : 0.2;
     int kind = trial % 3;
-    logic [31:0] old_values [9];
-    logic [31:0] new_values [9];
+    logic [31:0] old_values [10];
+    logic [31:0] new_values [10];
     logic [31:0] data;
     logic [31:0] unused;
     apb_status_e status;
     apb_status_e target_status;
     logic [31:0] target_data;
 
-    for (int index = 0; index < 9; index++)
+    for (int index = 0; index < 10; index++)
       apb.read_okay(12'(4 * index), old_values[index], "a register before the presetn trial");
 
     apb.claim();
@@ -735,11 +955,12 @@
       fail($sformatf("the first access after presetn rose ended with %s", status.name()));
 
     apb.wait_core("presetn");
-    for (int index = 0; index < 9; index++)
+    for (int index = 0; index < 10; index++)
       apb.read_okay(12'(4 * index), new_values[index], "a register after the presetn trial");
-    if (new_values[0] !== ID_VALUE || new_values[2] !== old_values[2] || new_values[8] !== 0)
-      fail($sformatf("presetn trial %0d changed ID, SCALE or COUNTER_CLEAR: %h %h %h", trial, new_values[0], new_values[2],
-                     new_values[8]));
+    if (new_values[0] !== ID_VALUE || new_values[2] !== old_values[2] || new_values[8] !== 0 ||
+        new_values[9] !== old_values[9])
+      fail($sformatf("presetn trial %0d changed ID, SCALE, COUNTER_CLEAR or THRESHOLD: %h %h %h %h", trial, new_values[0],
+                     new_values[2], new_values[8], new_values[9]));
     if (new_values[1] !== 1 && !(kind == 1 && new_values[1] === 0))
       fail($sformatf("presetn trial %0d left CTRL at %h", trial, new_values[1]));
     for (int index = 4; index < 8; index++)
@@ -770,6 +991,7 @@
     for (int trial = 0; trial < TRIAL_CYCLES; trial++) begin
       apb.check_write(ADDR_CTRL, 1, APB_OKAY, "CTRL");
       apb.check_write(ADDR_SCALE, 320, APB_OKAY, "SCALE");
+      apb.check_write(ADDR_THRESHOLD, 77 + trial, APB_OKAY, "THRESHOLD");
       reading = trial % 2 == 0;
       fork
         if (reading)
@@ -817,7 +1039,7 @@
       fail($sformatf("PIXEL_COUNT reads %0d, the bench took %0d records", pixels, sink.records_since_clear));
     if (busy < pixels)
       fail($sformatf("BUSY_CYCLES reads %0d, fewer than the %0d records", busy, pixels));
-    if (value[2:0] != 3'b000)
+    if (value[2:0] != 3'b000 || value[4] !== 1'b0)
       fail($sformatf("STATUS reads %h at the end of the stream", value));
 
     if (test == "workload") begin
@@ -833,6 +1055,8 @@
       $display("FIGURE traffic_start_ns %0.1f", traffic_start);
       $display("FIGURE traffic_end_ns %0.1f", traffic_end);
     end
+    if (test == "threshold_change")
+      check_drains(busy);
 
     // counters clear on a write
     apb.check_write(ADDR_SPOKE_ERRORS, 0, APB_OKAY, "SPOKE_ERRORS");
@@ -851,12 +1075,53 @@
       $display("%0d lone passes checked against their cycle counts", passes_checked);
   endtask
 
+  // +case names the case of the first test of a run
+  task automatic choose_test(input int number);
+    test = tests[number];
+    case_name = number == 0 && case_override != "" ? case_override : test;
+    gap_percent = 5;
+    ready_percent = 90;
+    sink.ready_bursts = 0;
+    case (test)
+      "workload", "rotation", "threshold_change": begin
+        gap_percent = 0;
+        ready_percent = 100;
+      end
+      "backpressure": begin
+        gap_percent = 30;
+        sink.ready_bursts = 1;
+      end
+      default: ;
+    endcase
+    void'($value$plusargs("gap_percent=%d", gap_percent));
+    void'($value$plusargs("ready_percent=%d", ready_percent));
+    sink.ready_percent = ready_percent;
+    line = 0;
+    spokes_sent = 0;
+    pacing = 0;
+    passes_checked = 0;
+    spoke_beats = 0;
+    probe_armed = 0;
+    probes = 0;
+    probe_low = -PROBE_REACH;
+    probe_high = PROBE_REACH;
+    probe_low_seen = 0;
+    probe_high_seen = 0;
+    beat_lead = 1;
+    traffic_writes = 0;
+    sink.records = 0;
+    sink.beats = 0;
+    sink.lone_records = 0;
+    if (number > 0)
+      $display("test %s", test);
+  endtask
+
   task automatic run_case();
     longint limit;
 
     load_case(limit);
     watchdog(limit);
-    configure(case_info[0]);
+    configure(case_info[0], case_info[5]);
     if (test == "reset_apb")
       fork
         play_stream();
@@ -919,32 +1184,39 @@
     sink.check_tally();
   endtask
 
+  longint deadline = 0;
+  longint allowed = 0;
+
+  always @(posedge clk)
+    if (deadline != 0 && cycles >= deadline)
+      stop($sformatf("watchdog time-out after %0d clk cycles of test %s", allowed, test));
+
   task automatic watchdog(input longint limit);
-    fork
-      begin
-        repeat (limit)
-          @(posedge clk);
-        stop($sformatf("watchdog time-out after %0d clk cycles", limit));
-      end
-    join_none
+    allowed = limit;
+    deadline = cycles + limit;
   endtask
 
   initial begin
     read_settings();
     start_clocks();
-    power_on_reset();
-    case (test)
-      "rotation": begin
-        watchdog(8_000_000);
-        run_rotation();
-      end
-      "workload", "backpressure", "spoke_errors", "azimuth", "late_spoke", "ramp_scales", "near_zone", "rim",
-      "scale_change", "reset_core", "reset_apb", "reset_both", "hold_jumps", "pass_burst": begin
-        run_case();
-      end
-      default:
-        stop($sformatf("unknown test %s", test));
-    endcase
+    foreach (tests[number]) begin
+      choose_test(number);
+      power_on_reset();
+      case (test)
+        "rotation": begin
+          watchdog(8_000_000);
+          run_rotation();
+        end
+        "workload", "backpressure", "spoke_errors", "azimuth", "late_spoke", "ramp_scales", "near_zone", "rim",
+        "scale_change", "reset_core", "reset_apb", "reset_both", "hold_jumps", "pass_burst", "threshold_change",
+        "threshold_values", "threshold_scale", "threshold_cycle", "threshold_reset_core", "threshold_reset_apb": begin
+          run_case();
+        end
+        default:
+          stop($sformatf("unknown test %s", test));
+      endcase
+      deadline = 0;
+    end
     $display("FIGURE cycles %0d", cycles);
     verdict();
   end
diff -ruN a/tb/rsc_tb_pkg.sv b/tb/rsc_tb_pkg.sv
--- a/tb/rsc_tb_pkg.sv
+++ b/tb/rsc_tb_pkg.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] ADDR_BUSY_CYCLES = 12'h018;
   localparam logic [11:0] ADDR_PIXEL_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h020;
+  localparam logic [11:0] ADDR_THRESHOLD = 12'h024;
 
   localparam logic [31:0] ID_VALUE = 32'h5253_4301;
   localparam logic [31:0] SCALE_DEFAULT = 32'd256;
