`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MaxCycles = 8192;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [MaxCycles];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // both clocks from one source at the shift rate, functional inputs held still
  always #25 clk = ~clk;

  rsc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .spk_valid   (1'b0),
    .spk_ready   (),
    .spk_header  (1'b0),
    .spk_data    (64'd0),
    .pix_valid   (),
    .pix_ready   (1'b0),
    .pix_data    (),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles are required");
    end
    if (cycles > MaxCycles) begin
      $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", cycles, MaxCycles);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // scan_in changes on the falling edge, scan_out is read on the next falling edge
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $finish;
  end

endmodule
