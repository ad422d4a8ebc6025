// Reset X-check testbench
`timescale 1ns/10ps

module reset_xcheck_tb;

  reg clk_dsp = 1'b0;
  reg clk_evt = 1'b0;
  reg clk_apb = 1'b0;
  reg clocks_on = 1'b0;
  reg rst_dsp_n = 1'b0;
  reg rst_evt_n = 1'b0;
  reg rst_apb_n = 1'b0;

  reg [15:0] apb_paddr = 16'd0;
  reg        apb_psel = 1'b0;
  reg        apb_penable = 1'b0;
  reg        apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'd0;

  wire        drive_valid;
  wire [15:0] drive_i;
  wire [15:0] drive_q;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  test_so;

  llrf dut (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (rst_dsp_n),
    .clk_evt      (clk_evt),
    .rst_evt_n    (rst_evt_n),
    .clk_apb      (clk_apb),
    .rst_apb_n    (rst_apb_n),
    .scan_clk     (1'b0),
    .probe_valid  (1'b1),
    .probe_cav1_i (16'h1234),
    .probe_cav1_q (16'hEDCB),
    .probe_cav2_i (16'h0F0F),
    .probe_cav2_q (16'hF0F1),
    .probe_kly_i  (16'h2222),
    .probe_kly_q  (16'hDDDE),
    .drive_valid  (drive_valid),
    .drive_i      (drive_i),
    .drive_q      (drive_q),
    .evt_strobe   (1'b0),
    .evt_code     (16'd0),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (4'hF),
    .apb_pprot    (3'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .test_se      (1'b0),
    .test_si      (8'd0),
    .test_so      (test_so)
  );

  // Clocks start once the power-up reset is asserted
  always #4.1665 if (clocks_on) clk_dsp = ~clk_dsp;
  always #4.0 if (clocks_on) clk_evt = ~clk_evt;
  always #10.0 if (clocks_on) clk_apb = ~clk_apb;

  // Watch the outputs every nanosecond from the first reset on
  // The drive buses are judged while rst_dsp_n is asserted and while
  // drive_valid is high, since they carry no data otherwise.
  integer errors = 0;
  integer samples = 0;
  reg watching = 1'b0;

  task report_x(input [8*16-1:0] name);
    begin
      errors = errors + 1;
      if (errors <= 10) $display("reset-xcheck: %0.1f ns: %0s is unknown", $realtime, name);
    end
  endtask

  always #1.0 if (watching) begin
    samples = samples + 1;
    if (^drive_valid === 1'bx) report_x("drive_valid");
    if (^apb_pready === 1'bx) report_x("apb_pready");
    if (^apb_pslverr === 1'bx) report_x("apb_pslverr");
    if (^test_so === 1'bx) report_x("test_so");
    if (^apb_prdata === 1'bx) report_x("apb_prdata");
    if ((!rst_dsp_n || drive_valid === 1'b1) && ^{drive_i, drive_q} === 1'bx) report_x("drive_i/drive_q");
  end

  // One APB transfer, waiting at most 200 cycles for pready
  task apb_access(input write, input [15:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge clk_apb);
      #1.0;
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge clk_apb);
      #1.0;
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(posedge clk_apb);
      while (apb_pready !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk_apb);
      end
      if (apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("reset-xcheck: %0.1f ns: APB access to %h hangs", $realtime, address);
      end
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // Exercise the port and the crossings
  // Wait out the reset synchronizers first, since no port takes a transfer
  // while the logic behind it is in reset.
  task traffic;
    begin
      repeat (4) @(posedge clk_apb);
      apb_access(1'b0, 16'h0000, 32'd0);
      apb_access(1'b0, 16'h0100, 32'd0);
      apb_access(1'b1, 16'h0010, 32'h0100_0200);
      apb_access(1'b1, 16'h0004, 32'h0000_0001);
      apb_access(1'b1, 16'h0008, 32'h0000_0001);
      apb_access(1'b0, 16'h0114, 32'd0);
      repeat (100) @(posedge clk_dsp);
    end
  endtask

  initial begin
    // Power up with every flop unknown, all resets asserted
    $display("reset-xcheck: power-up reset, clocks stopped for 40 ns");
    #1.0;
    watching = 1'b1;
    #40.0;
    clocks_on = 1'b1;
    repeat (8) @(posedge clk_apb);
    #3.0 rst_evt_n = 1'b1;
    #5.0 rst_apb_n = 1'b1;
    #7.0 rst_dsp_n = 1'b1;
    traffic;

    // Reset each domain alone in mid-traffic
    $display("reset-xcheck: rst_dsp_n alone, %0d unknown samples so far", errors);
    $fflush;
    #2.3 rst_dsp_n = 1'b0;
    repeat (10) @(posedge clk_dsp);
    #1.7 rst_dsp_n = 1'b1;
    traffic;

    $display("reset-xcheck: rst_evt_n alone, %0d unknown samples so far", errors);
    $fflush;
    #3.1 rst_evt_n = 1'b0;
    repeat (10) @(posedge clk_evt);
    #2.9 rst_evt_n = 1'b1;
    traffic;

    $display("reset-xcheck: rst_apb_n alone, %0d unknown samples so far", errors);
    $fflush;
    #4.3 rst_apb_n = 1'b0;
    repeat (10) @(posedge clk_apb);
    #6.1 rst_apb_n = 1'b1;
    traffic;

    $display("reset-xcheck: %0d samples of the outputs", samples);
    if (errors) begin
      $display("RESET FAIL: %0d unknown samples", errors);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
