// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer MARGIN = 32;
  localparam integer MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 20.0;

  reg        scan_clk = 1'b0;
  reg  [7:0] test_si = 8'd0;
  wire [7:0] test_so;

  wire        drive_valid;
  wire [15:0] drive_i;
  wire [15:0] drive_q;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Functional clocks stopped low, resets inactive, shift selected
  llrf dut (
    .clk_dsp      (1'b0),
    .rst_dsp_n    (1'b1),
    .clk_evt      (1'b0),
    .rst_evt_n    (1'b1),
    .clk_apb      (1'b0),
    .rst_apb_n    (1'b1),
    .scan_clk     (scan_clk),
    .probe_valid  (1'b0),
    .probe_cav1_i (16'd0),
    .probe_cav1_q (16'd0),
    .probe_cav2_i (16'd0),
    .probe_cav2_q (16'd0),
    .probe_kly_i  (16'd0),
    .probe_kly_q  (16'd0),
    .drive_valid  (drive_valid),
    .drive_i      (drive_i),
    .drive_q      (drive_q),
    .evt_strobe   (1'b0),
    .evt_code     (16'd0),
    .apb_paddr    (16'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_pstrb    (4'd0),
    .apb_pprot    (3'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b1),
    .test_se      (1'b1),
    .test_si      (test_si),
    .test_so      (test_so)
  );

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg [15:0] lfsr [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:2*MAX_LENGTH+MARGIN];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer errors;
  integer cycles;
  integer chain;
  integer cycle;
  reg expected;
  reg [8*256-1:0] table_name;
  integer table_file;
  integer table_length;
  integer table_invert;

  initial begin
    errors = 0;
    cycles = 0;

    // Read the chain lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      invert[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $display("SCAN FAIL: cannot open %0s", table_name);
      $finish;
    end
    while ($fscanf(table_file, "%d %d %d\n", chain, table_length, table_invert) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = table_length;
        invert[chain] = table_invert;
      end
    end
    $fclose(table_file);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no valid length for chain %0d", chain);
        $finish;
      end
      if (2 * length[chain] + MARGIN > cycles) cycles = 2 * length[chain] + MARGIN;
    end

    // Make one pseudo-random pattern per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hACE1 ^ (chain * 16'h1357);
      for (cycle = 0; cycle <= 2 * MAX_LENGTH + MARGIN; cycle = cycle + 1) begin
        pattern[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      end
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift, driving on the falling edge and sampling before the rising one
    // Every chain loads its length plus the margin of pattern bits, and
    // each of them is checked as it leaves the chain.
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      #(HALF_PERIOD);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + MARGIN) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain] = checked[chain] + 1;
          if (test_so[chain] !== expected) begin
            errors = errors + 1;
            mismatches[chain] = mismatches[chain] + 1;
            if (errors <= 10) begin
              $display("scan: chain %0d cycle %0d test_so %b, expected %b", chain, cycle, test_so[chain], expected);
            end
          end
        end
        test_si[chain] = pattern[chain][cycle];
      end
      scan_clk = 1'b0;
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      if (cycle % 100 == 0) begin
        $display("scan: cycle %0d of %0d, %0d mismatches", cycle, cycles, errors);
        $fflush;
      end
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain], mismatches[chain]);
    end
    if (errors) begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
