module rsc_stream_trace;

  timeunit 1ns;
  timeprecision 1ps;

  rsc_tb bench ();

  string path;
  int file = 0;
  longint beats = 0;
  longint beats_since_check = 0;
  longint sink_beats_seen = 0;
  longint sink_step;
  int miscounts = 0;

  initial begin
    if (!$value$plusargs("stream=%s", path))
      $fatal(1, "rsc_stream_trace: no +stream=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "rsc_stream_trace: %s cannot be written", path);
  end

  // accepted beats, taken at the edge and on the condition of the bench's pixel sink
  // Each line is flushed at once, so that a run that the bench stops still leaves its stream.
  always @(posedge bench.clk)
    if (bench.rst_n === 1'b1 && bench.pix_valid === 1'b1 && bench.pix_ready === 1'b1) begin
      $fdisplay(file, "%h", bench.pix_data);
      $fflush(file);
      beats++;
      beats_since_check++;
    end

  // The sink's own beat count must move by exactly the beats written since the last falling
  // edge. The bench clears that count between tests, when the stream has drained.
  always @(negedge bench.clk) begin
    sink_step = bench.sink.beats >= sink_beats_seen ? bench.sink.beats - sink_beats_seen : bench.sink.beats;
    if (sink_step != beats_since_check) begin
      miscounts++;
      $display("stream trace: %0d beats written where the sink took %0d, before %0.3f ns", beats_since_check,
               sink_step, $realtime);
    end
    sink_beats_seen = bench.sink.beats;
    beats_since_check = 0;
  end

  final begin
    if (file != 0)
      $fclose(file);
    $display("STREAM TRACE %0d beats, %0d miscounts", beats, miscounts);
  end

endmodule
