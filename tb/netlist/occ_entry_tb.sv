// Capture bench for a netlist: test mode entry, then shift and at-speed capture through both OCCs, several times.
`timescale 1ns/10fs

module occ_capture_tb;

  // FUNCTIONAL CLOCKS
  // Each runs while clocks_run is 1 and stops low at the end of a whole period. A restart keeps the
  // first offsets, so the captures meet the clocks in the same phases after either start.
  logic clocks_run = 1'b0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial forever begin
    wait (clocks_run);
    #0.21;
    while (clocks_run) begin
      #0.44445 core_clk = 1'b1;
      #0.44445 core_clk = 1'b0;
    end
  end

  initial forever begin
    wait (clocks_run);
    #0.37;
    while (clocks_run) begin
      #0.5 link_clk = 1'b1;
      #0.5 link_clk = 1'b0;
    end
  end

  initial forever begin
    wait (clocks_run);
    #1.13;
    while (clocks_run) begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_out;
  logic         s_axis_tready;
  logic [511:0] tx_data;
  logic [15:0]  tx_start;
  logic [15:0]  tx_end;
  logic         tx_valid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  trg dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .apb_clk       (apb_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .link_rst_n    (1'b1),
    .apb_rst_n     (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (32'h0),
    .scan_out      (scan_out),
    .s_axis_tdata  (256'h0),
    .s_axis_tkeep  (32'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .tx_data       (tx_data),
    .tx_start      (tx_start),
    .tx_end        (tx_end),
    .tx_valid      (tx_valid),
    .tx_ready      (1'b1),
    .rx_data       (64'h0),
    .rx_valid      (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // CLOCK ROOTS AND LEAVES
  // The probe module is written for each netlist and names its root cells, one register a domain, and the
  // input and clock pins of the first register of OCC A's start synchronizer.
  occ_probes probes ();

  integer log;

  always @(probes.core_root) $fdisplay(log, "%.5f core_root %b", $realtime, probes.core_root);
  always @(probes.link_root) $fdisplay(log, "%.5f link_root %b", $realtime, probes.link_root);
  always @(probes.apb_root) $fdisplay(log, "%.5f apb_root %b", $realtime, probes.apb_root);
  always @(probes.core_leaf) $fdisplay(log, "%.5f core_leaf %b", $realtime, probes.core_leaf);
  always @(probes.link_leaf) $fdisplay(log, "%.5f link_leaf %b", $realtime, probes.link_leaf);
  always @(probes.apb_leaf) $fdisplay(log, "%.5f apb_leaf %b", $realtime, probes.apb_leaf);
  always @(probes.core_sync_d) $fdisplay(log, "%.5f core_sync_d %b", $realtime, probes.core_sync_d);
  always @(probes.core_sync_clk) $fdisplay(log, "%.5f core_sync_clk %b", $realtime, probes.core_sync_clk);
  always @(posedge core_clk) $fdisplay(log, "%.5f core_clk 1", $realtime);
  always @(posedge link_clk) $fdisplay(log, "%.5f link_clk 1", $realtime);
  always @(posedge apb_clk) $fdisplay(log, "%.5f apb_clk 1", $realtime);
  always @(scan_clk) $fdisplay(log, "%.5f scan_clk %b", $realtime, scan_clk);

  // TESTER SEQUENCE
  // scan_en changes only while scan_clk is low, and the APB pulse comes apb_wait cycles after scan_en falls.
  task automatic scan_cycle();
    #5.0 scan_clk = 1'b1;
    #5.0 scan_clk = 1'b0;
  endtask

  // The test pins are logged where they are driven, so that the log holds their levels at time 0 too.
  task automatic drive_test_mode(input logic level);
    test_mode = level;
    $fdisplay(log, "%.5f test_mode %b", $realtime, test_mode);
  endtask

  task automatic drive_scan_en(input logic level);
    scan_en = level;
    $fdisplay(log, "%.5f scan_en %b", $realtime, scan_en);
  endtask

  string  path;
  string  start;
  integer captures;
  integer apb_wait;

  initial begin
    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "no +log=FILE");
    end
    if (!$value$plusargs("captures=%d", captures)) begin
      captures = 4;
    end
    if (!$value$plusargs("apb_wait=%d", apb_wait)) begin
      apb_wait = 3;
    end
    log = $fopen(path, "w");
    $fdisplay(log, "%.5f start %0d %0d", $realtime, captures, apb_wait);
    $fdisplay(log, "%.5f scan_clk %b", $realtime, scan_clk);

    // TEST MODE ENTRY
    // The OCC flops clear only on functional edges with test_mode low, so the clocks run first in
    // mission mode. Then test_mode and scan_en rise a scan_clk period apart with every clock stopped.
    // Two other entries are kept as inputs that must fail: test_mode and scan_en high from time 0 with
    // the clocks running, and test_mode raised before the clocks have ever run.
    if (!$value$plusargs("start=%s", start)) begin
      start = "stopped";
    end
    if (start == "running") begin
      drive_test_mode(1'b1);
      drive_scan_en(1'b1);
      clocks_run = 1'b1;
    end else if (start == "uncleared") begin
      drive_test_mode(1'b0);
      drive_scan_en(1'b0);
      #10.0 drive_test_mode(1'b1);
      #10.0 drive_scan_en(1'b1);
      #10.0 clocks_run = 1'b1;
    end else if (start == "stopped") begin
      drive_test_mode(1'b0);
      drive_scan_en(1'b0);
      clocks_run = 1'b1;
      #10.0 clocks_run = 1'b0;
      #20.0 drive_test_mode(1'b1);
      #10.0 drive_scan_en(1'b1);
      #10.0 clocks_run = 1'b1;
    end else begin
      $fatal(1, "no start named %s", start);
    end

    // SHIFT AND CAPTURE
    // Each shift is one cycle longer than the last, so the capture meets the clocks in a new phase.
    for (int capture = 0; capture < captures; capture++) begin
      repeat (8 + capture) scan_cycle();
      #2.5 drive_scan_en(1'b0);
      #2.5;
      repeat (apb_wait - 1) #10.0;
      scan_cycle();
      #2.5 drive_scan_en(1'b1);
      #2.5;
    end
    repeat (4) scan_cycle();

    $fdisplay(log, "%.5f end", $realtime);
    $fclose(log);
    $finish;
  end

endmodule
