`timescale 1ns / 1ps

module rsc_xcheck_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        spk_valid = 1'b0;
  wire         spk_ready;
  logic        spk_header = 1'b0;
  logic [63:0] spk_data = '0;
  wire         pix_valid;
  logic        pix_ready = 1'b0;
  wire  [63:0] pix_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  rsc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spk_valid   (spk_valid),
    .spk_ready   (spk_ready),
    .spk_header  (spk_header),
    .spk_data    (spk_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int errors = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int records = 0;
  int unknown_records = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 10)
      $display("xcheck: %0.1f ns: %s", $realtime, message);
  endtask

  // Each output is judged from the second edge of its clock inside the first
  // reset on, once that reset has acted on the unknown start state.
  bit core_judged = 0;
  bit apb_judged = 0;

  always @(posedge clk) begin
    if (core_judged) begin
      clk_checks++;
      if ($isunknown({spk_ready, pix_valid, scan_out}))
        report($sformatf("spk_ready %b, pix_valid %b, scan_out %b", spk_ready, pix_valid, scan_out));
    end
    if (!rst_n)
      core_judged = 1;
  end

  always @(posedge pclk) begin
    if (apb_judged) begin
      pclk_checks++;
      if ($isunknown({apb_pready, apb_pslverr}))
        report($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    end
    if (!presetn)
      apb_judged = 1;
  end

  // pixel sink, ready two cycles in three
  int ready_phase = 0;

  always @(posedge clk) begin
    if (pix_valid === 1'b1 && pix_ready) begin
      records += 1 + (pix_data[63:32] != 32'd0);
      if ($isunknown(pix_data)) begin
        unknown_records++;
        report($sformatf("pix_data %h holds unknown bits in an accepted beat", pix_data));
      end
    end
    ready_phase = (ready_phase + 1) % 3;
    pix_ready <= ready_phase != 0;
  end

  // apb master: setup a quarter cycle after the edge, response read at the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1)
      report($sformatf("no apb_pready for the access to %h", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;

    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      report($sformatf("write of %h to %h ended with apb_pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] data;
    logic        error;

    apb_access(1'b0, address, 0, data, error);
    if (error === 1'b0 && $isunknown(data))
      report($sformatf("read of %h gave %h", address, data));
  endtask

  // the registers answer once the bridge sees the core out of reset
  task automatic wait_registers();
    logic [31:0] data;
    logic        error;

    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(1'b0, 12'h000, 0, data, error);
      if (error === 1'b0)
        return;
    end
    report("the registers never answered after the reset");
  endtask

  // spoke source, a quarter cycle after the edge
  task automatic send_beat(input bit header, input logic [63:0] data);
    @(posedge clk);
    #(CLK_PERIOD / 4);
    spk_valid = 1'b1;
    spk_header = header;
    spk_data = data;
    do
      @(posedge clk);
    while (spk_ready !== 1'b1);
    #(CLK_PERIOD / 4);
    spk_valid = 1'b0;
  endtask

  task automatic send_spoke(input int azimuth);
    logic [63:0] data;

    send_beat(1'b1, 64'(azimuth));
    for (int beat = 0; beat < 128; beat++) begin
      for (int lane = 0; lane < 8; lane++)
        data[8*lane +: 8] = 8'(40 + (8 * beat + lane) * 7 + azimuth * 13);
      send_beat(1'b0, data);
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b0;
    #(5 * PCLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic drain();
    logic [31:0] data;
    logic        error;

    for (int poll = 0; poll < 2000; poll++) begin
      apb_access(1'b0, 12'h00C, 0, data, error);
      if (error === 1'b0 && data[1:0] === 2'b00)
        return;
    end
    report("STATUS never showed the core idle");
  endtask

  initial begin
    // both resets from the unknown start, presetn released first; a known
    // spk_ready before any reset means the simulator is not in four states
    #0.5;
    if (!$isunknown(spk_ready))
      report("spk_ready is known before any reset, so the start state is not unknown");
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(3 * PCLK_PERIOD);
    presetn = 1'b1;
    #(2 * PCLK_PERIOD);
    rst_n = 1'b1;

    wait_registers();
    apb_write(12'h004, 1);
    apb_read(12'h00C);

    // four spokes open the first wedge, the fifth walks it
    for (int azimuth = 100; azimuth < 105; azimuth++)
      send_spoke(azimuth);
    fork
      apb_read(12'h018);
      apb_read(12'h01C);
    join
    drain();

    // core reset in mid-spoke, then a spoke at azimuth 5
    fork
      send_spoke(105);
      begin
        #(60 * CLK_PERIOD);
        core_reset();
      end
    join_any
    disable fork;
    spk_valid = 1'b0;
    wait_registers();
    apb_write(12'h004, 1);
    for (int azimuth = 5; azimuth < 9; azimuth++)
      send_spoke(azimuth);

    // an apb reset alone, then accesses of every register
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    presetn = 1'b0;
    #(3 * PCLK_PERIOD);
    presetn = 1'b1;
    wait_registers();
    for (int offset = 0; offset <= 12'h024; offset += 4)
      apb_read(12'(offset));
    apb_write(12'h008, 128);
    send_spoke(9);
    drain();
    repeat (100)
      @(posedge clk);

    $display("xcheck: %0d clk and %0d pclk cycles checked, %0d records, %0d with unknown bits", clk_checks,
             pclk_checks, records, unknown_records);
    if (errors != 0 || clk_checks == 0 || pclk_checks == 0 || records == 0)
      $error("XCHECK FAIL: %0d unknown or missing values", errors);
    else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #5ms;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
