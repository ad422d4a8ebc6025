// Verona-LLRF register and loop rule testbench

`timescale 1ns/1ps

module llrf_rules_tb;

  localparam int HISTORY = 16384;
  localparam int TURN = 480;

  localparam logic [15:0] CODE_MARKER = 16'h0070;
  localparam logic [15:0] CODE_FAULT = 16'h00E0;

  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_COMMIT = 16'h0008;
  localparam logic [15:0] A_KP = 16'h0014;
  localparam logic [15:0] A_FF_GAIN = 16'h0030;
  localparam logic [15:0] A_FF_CONFIG = 16'h0034;
  localparam logic [15:0] A_POLAR_GAIN = 16'h0038;
  localparam logic [15:0] A_POLAR_CONFIG = 16'h003C;
  localparam logic [15:0] A_POLAR_AMP_LIMIT = 16'h0040;
  localparam logic [15:0] A_DRIVE_LIMIT = 16'h0048;
  localparam logic [15:0] A_TURN_LENGTH = 16'h004C;
  localparam logic [15:0] A_STATUS = 16'h0100;
  localparam logic [15:0] A_TURN_OFFSET = 16'h0104;
  localparam logic [15:0] A_CAPTURE_LAST = 16'h0108;
  localparam logic [15:0] A_POLAR_CORRECTION = 16'h010C;
  localparam logic [15:0] A_POLAR_STATE = 16'h0110;
  localparam logic [15:0] A_CAPTURE = 16'h4000;

  localparam logic [31:0] PI_ENABLE = 32'h001;
  localparam logic [31:0] FF_ENABLE = 32'h004;
  localparam logic [31:0] FF_LEARN = 32'h008;
  localparam logic [31:0] POLAR_ENABLE = 32'h010;
  localparam logic [31:0] FAULT_MUTE = 32'h020;
  localparam logic [31:0] ARM = 32'h100;
  localparam logic [31:0] CAPTURE_REARM = 32'h200;

  localparam int ST_ALIGNED = 0;
  localparam int ST_ARMED = 1;
  localparam int ST_FROZEN = 2;
  localparam int ST_MUTED = 7;

  // Ports
  logic clk_dsp = 0;
  logic clk_evt = 0;
  logic clk_apb = 0;
  logic scan_clk = 0;
  logic rst_dsp_n = 1;
  logic rst_evt_n = 1;
  logic rst_apb_n = 1;
  logic probe_valid = 0;
  logic [15:0] probe_cav1_i = 0;
  logic [15:0] probe_cav1_q = 0;
  logic [15:0] probe_cav2_i = 0;
  logic [15:0] probe_cav2_q = 0;
  logic [15:0] probe_kly_i = 0;
  logic [15:0] probe_kly_q = 0;
  logic drive_valid;
  logic [15:0] drive_i;
  logic [15:0] drive_q;
  logic evt_strobe = 0;
  logic [15:0] evt_code = 0;
  logic [15:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  logic [2:0] apb_pprot = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 0;
  logic test_se = 0;
  logic [7:0] test_si = 0;
  logic [7:0] test_so;

  llrf dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .clk_evt(clk_evt),
    .rst_evt_n(rst_evt_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .scan_clk(scan_clk),
    .probe_valid(probe_valid),
    .probe_cav1_i(probe_cav1_i),
    .probe_cav1_q(probe_cav1_q),
    .probe_cav2_i(probe_cav2_i),
    .probe_cav2_q(probe_cav2_q),
    .probe_kly_i(probe_kly_i),
    .probe_kly_q(probe_kly_q),
    .drive_valid(drive_valid),
    .drive_i(drive_i),
    .drive_q(drive_q),
    .evt_strobe(evt_strobe),
    .evt_code(evt_code),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  real period_dsp = 8.333;
  real watchdog_ns = 1.0e5;
  int strobe_cycle = 0;

  // The reset release sets cycle to -3, so the third clk_dsp edge after it is cycle 0
  int cycle = -100000;

  // Constant probe of every run, valid in every cycle
  logic signed [15:0] cav_i = 0;
  logic signed [15:0] cav_q = 0;
  logic signed [15:0] kly_i = 0;
  logic signed [15:0] kly_q = 0;

  // Drive registered at each cycle
  logic obs_valid [HISTORY];
  logic signed [15:0] obs_i [HISTORY];
  logic signed [15:0] obs_q [HISTORY];

  // Clocks with unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", period_dsp));
    #1.3;
    forever begin
      clk_dsp = 1;
      #(period_dsp / 2.0);
      clk_dsp = 0;
      #(period_dsp / 2.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      clk_evt = 1;
      #4.0;
      clk_evt = 0;
      #4.0;
    end
  end

  // A run can stretch one low phase of clk_apb by apb_slip to move its edges against clk_dsp
  real apb_slip = 0.0;
  initial begin
    #2.9;
    forever begin
      clk_apb = 1;
      #10.0;
      clk_apb = 0;
      #(10.0 + apb_slip);
      apb_slip = 0.0;
    end
  end

  initial begin
    #5.3;
    forever begin
      scan_clk = 1;
      #20.0;
      scan_clk = 0;
      #20.0;
    end
  end

  always @(posedge clk_dsp) cycle = cycle + 1;

  // Time of the latest clk_evt edge, for events aimed at a clk_dsp edge
  realtime evt_edge = 0.0;
  always @(posedge clk_evt) evt_edge = $realtime;

  // Number the clk_apb edges, with edge a the first that samples rst_apb_n high
  int apb_edge = 0;
  int release_edge = 0;
  int setup_edge = 0;
  always @(posedge clk_apb) begin
    apb_edge++;
    if (rst_apb_n !== 1'b1) release_edge = -1;
    else if (release_edge < 0) release_edge = apb_edge;
    if (apb_psel && !apb_penable) setup_edge = apb_edge;
  end

  // Time APB accesses on scan_clk in test mode
  logic apb_clock;
  assign apb_clock = test_mode ? scan_clk : clk_apb;

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0t in %s", $realtime, test_name);
        $finish;
      end
    end
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $realtime);
  endtask

  task automatic check(input bit condition, input string reason);
    if (!condition) fail(reason);
  endtask

  function automatic int slot(input int c);
    return c & (HISTORY - 1);
  endfunction

  function automatic int position(input int n);
    return n % TURN;
  endfunction

  // Record the drive and set the probe for the next edge
  always @(negedge clk_dsp) begin
    if (cycle >= 0) begin
      obs_valid[slot(cycle)] = drive_valid;
      obs_i[slot(cycle)] = drive_i;
      obs_q[slot(cycle)] = drive_q;
    end
    probe_valid <= cycle + 1 >= 0;
    probe_cav1_i <= cav_i;
    probe_cav1_q <= cav_q;
    probe_cav2_i <= cav_i;
    probe_cav2_q <= cav_q;
    probe_kly_i <= kly_i;
    probe_kly_q <= kly_q;
  end

  // Wait states of the latest access
  int access_waits = 0;

  // APB access with a byte strobe
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error, output bit done);
    int waits;
    @(posedge apb_clock);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom_range(7));
    @(posedge apb_clock);
    #1.0;
    apb_penable = 1;
    waits = 0;
    done = 0;
    error = 0;
    read_data = 0;
    forever begin
      @(negedge apb_clock);
      if (apb_pready === 1'b1) begin
        done = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits >= 400) break;
    end
    access_waits = waits;
    @(posedge apb_clock);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_access(1, address, data, strobe, read_data, error, done);
    if (!done) fail($sformatf("write %h with strobe %h did not complete", address, strobe));
    else if (error) fail($sformatf("write %h with strobe %h got PSLVERR", address, strobe));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_write_strobe(address, data, 4'hF);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(0, address, 32'h0, 4'h0, data, error, done);
    if (!done) fail($sformatf("read %h did not complete", address));
    else if (error) fail($sformatf("read %h got PSLVERR", address));
  endtask

  // Wait helpers
  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk_dsp);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  // Resets
  task automatic release_dsp();
    @(negedge clk_dsp);
    rst_dsp_n = 1;
    cycle = -3;
  endtask

  task automatic power_up();
    #0.5;
    rst_dsp_n = 0;
    rst_evt_n = 0;
    rst_apb_n = 0;
    cycle = -100000;
    repeat (6) @(posedge clk_apb);
    @(negedge clk_evt);
    rst_evt_n = 1;
    @(negedge clk_apb);
    rst_apb_n = 1;
    release_dsp();
    wait_cycle(0);
    repeat (4) @(posedge clk_apb);
    $display("power-up: cycle 0 at %0t", $realtime);
  endtask

  task automatic reset_dsp();
    #0.5;
    rst_dsp_n = 0;
    cycle = -100000;
    repeat (12) @(posedge clk_dsp);
    release_dsp();
    wait_cycle(0);
    $display("rst_dsp_n alone: cycle 0 at %0t", $realtime);
  endtask

  // Poll COMMIT until done, which must come within 100 cycles of the boundary
  task automatic poll_commit(input int boundary);
    logic [31:0] value;
    forever begin
      apb_read(A_COMMIT, value);
      if (value[1] && !value[0]) break;
      if (cycle > boundary + 100) begin
        fail($sformatf("commit for boundary %0d not done, COMMIT %h", boundary, value));
        break;
      end
    end
  endtask

  // Write COMMIT early in a turn, so the commit loads at the next boundary
  task automatic request_commit(input logic [3:0] strobe, output int boundary);
    logic [31:0] value;
    while (position(cycle + 1) < 100 || position(cycle + 1) > 300) @(negedge clk_dsp);
    boundary = TURN * (cycle / TURN + 1);
    apb_write_strobe(A_COMMIT, 32'h1, strobe);
    apb_read(A_COMMIT, value);
    check(value[2:0] == 3'b001, $sformatf("COMMIT %h after a write with strobe %h, pending expected", value, strobe));
  endtask

  task automatic commit(output int boundary);
    request_commit(4'hF, boundary);
    poll_commit(boundary);
    check(cycle > boundary, $sformatf("commit for boundary %0d done at cycle %0d", boundary, cycle));
  endtask

  // Write the configuration and COMMIT in time for boundary 480
  task automatic commit_first(input logic [15:0] address [], input logic [31:0] data []);
    foreach (address[k]) apb_write(address[k], data[k]);
    check(cycle < 400, $sformatf("configuration written by cycle %0d, too late for boundary %0d", cycle, TURN));
    apb_write(A_COMMIT, 32'h1);
    poll_commit(TURN);
    check(cycle > TURN, $sformatf("first commit done at cycle %0d", cycle));
    $display("first commit done at cycle %0d", cycle);
  endtask

  // Drive checks
  task automatic expect_drive(input int at_cycle, input int i, input int q, input string what);
    check(obs_valid[slot(at_cycle)] === 1'b1 && obs_i[slot(at_cycle)] == 16'(i) && obs_q[slot(at_cycle)] == 16'(q),
          $sformatf("%s: drive %b %0d %0d at cycle %0d (sample %0d), expected %0d %0d", what, obs_valid[slot(at_cycle)],
          obs_i[slot(at_cycle)], obs_q[slot(at_cycle)], at_cycle, at_cycle - 8, i, q));
  endtask

  task automatic expect_span(input int first, input int last, input int i, input int q, input string what);
    int mismatches;
    mismatches = 0;
    for (int k = first; k <= last; k++) begin
      if (obs_valid[slot(k)] !== 1'b1 || obs_i[slot(k)] != 16'(i) || obs_q[slot(k)] != 16'(q)) begin
        mismatches++;
        if (mismatches <= 3) expect_drive(k, i, q, what);
      end
    end
    if (mismatches > 3) fail($sformatf("%s: %0d mismatches in cycles %0d to %0d", what, mismatches, first, last));
  endtask

  // Timing events
  task automatic send_marker();
    @(posedge clk_evt);
    #1.0;
    evt_strobe = 1;
    evt_code = CODE_MARKER;
    @(posedge clk_evt);
    strobe_cycle = cycle;
    #1.0;
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  // Strobe one code on consecutive clk_evt cycles
  task automatic send_events(input logic [15:0] code, input int count);
    @(posedge clk_evt);
    #1.0;
    evt_strobe = 1;
    evt_code = code;
    repeat (count) @(posedge clk_evt);
    strobe_cycle = cycle;
    #1.0;
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  // Runs

  // COMMIT takes bit 0 whatever the byte strobes
  task automatic run_commit_strobe();
    logic [3:0] strobes [6] = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE, 4'hF};
    logic [31:0] value;
    int boundary;
    int previous;
    int drive;
    watchdog_ns = 6.0e4;
    cav_i = -1000;
    cav_q = 500;
    power_up();
    apb_read(A_COMMIT, value);
    check(value == 32'h0, $sformatf("COMMIT %h after power-up", value));
    apb_write(A_CONTROL, PI_ENABLE);

    // Commit kp 1.0 and 2.0 in turn, each time with another strobe
    drive = 0;
    foreach (strobes[k]) begin
      previous = drive;
      drive = (k % 2 == 0) ? 1000 : 2000;
      apb_write(A_KP, 32'(drive * 2048 / 1000));
      request_commit(strobes[k], boundary);
      poll_commit(boundary);
      apb_read(A_COMMIT, value);
      $display("commit_strobe: strobe %h, boundary %0d, COMMIT %h at cycle %0d", strobes[k], boundary, value, cycle);
      check(value == 32'h2, $sformatf("COMMIT %h after the commit with strobe %h", value, strobes[k]));
      check(cycle > boundary, $sformatf("commit with strobe %h for boundary %0d done at cycle %0d", strobes[k], boundary, cycle));

      // Check that sample b - 1 is the first with the new kp
      wait_cycle(boundary + 10);
      $display("commit_strobe: strobe %h, drive %0d %0d then %0d %0d across the boundary", strobes[k],
               obs_i[slot(boundary + 6)], obs_q[slot(boundary + 6)], obs_i[slot(boundary + 7)], obs_q[slot(boundary + 7)]);
      expect_drive(boundary + 6, previous, -previous / 2, $sformatf("strobe %h, last sample before the load", strobes[k]));
      expect_drive(boundary + 7, drive, -drive / 2, $sformatf("strobe %h, first sample after the load", strobes[k]));
    end
  endtask

  // The amplitude integrator stops at amp_max
  task automatic run_amp_clamp();
    logic [31:0] value;
    logic [15:0] address [] = '{A_KP, A_POLAR_GAIN, A_POLAR_CONFIG, A_POLAR_AMP_LIMIT, A_CONTROL};
    logic [31:0] data [] = '{32'h0000_0800, 32'h0000_FFFF, 32'h000A_0009, 32'hFFFF_FFFF, PI_ENABLE | POLAR_ENABLE};
    watchdog_ns = 3.0e4;
    cav_i = -12000;
    cav_q = 9000;
    kly_i = 2000;
    kly_q = -1500;
    power_up();
    commit_first(address, data);

    // Read the unity correction before the first update
    wait_cycle(700);
    apb_read(A_POLAR_STATE, value);
    $display("amp_clamp: POLAR_STATE %h at cycle %0d", value, cycle);
    check(value == 32'h0000_4000, $sformatf("POLAR_STATE %h before the first update", value));

    // Read the state after each of three updates
    for (int period = 2; period <= 4; period++) begin
      wait_cycle(512 * period + 80);
      apb_read(A_POLAR_STATE, value);
      $display("amp_clamp: POLAR_STATE %h at cycle %0d", value, cycle);
      check(value == 32'h0000_FFFF, $sformatf("POLAR_STATE %h, expected amplitude 65535 and phase 0", value));
      apb_read(A_POLAR_CORRECTION, value);
      $display("amp_clamp: POLAR_CORRECTION %h at cycle %0d", value, cycle);
      check(value == 32'h0003_7FFF, $sformatf("POLAR_CORRECTION %h, expected c_i 32767 and c_q 3", value));
    end

    // Compare the drive before and after the first update
    $display("amp_clamp: drive of sample 1530 is %0d %0d", obs_i[slot(1538)], obs_q[slot(1538)]);
    expect_drive(486, 0, 0, "last sample with kp 0");
    expect_span(487, 1025, 12000, -9000, "unity correction");
    expect_drive(1538, 24000, -17998, "sample 1530");
    expect_span(1026, 2100, 24000, -17998, "saturated correction");
  endtask

  // Check that a marker changes nothing while the counter is not aligned
  task automatic expect_marker_ignored(input string what);
    logic [31:0] value;
    wait_cycle(130);
    send_marker();
    $display("early_marker: %s, marker strobed in cycle %0d", what, strobe_cycle);
    wait_cycle(370);
    apb_read(A_STATUS, value);
    $display("early_marker: %s, STATUS %h at cycle %0d", what, value, cycle);
    check(value == 32'h08, $sformatf("%s: STATUS %h after a marker, expected 08", what, value));
    apb_read(A_TURN_OFFSET, value);
    $display("early_marker: %s, TURN_OFFSET %h", what, value);
    check(value == 32'h0, $sformatf("%s: TURN_OFFSET %h after a marker, expected 0", what, value));
  endtask

  // Markers before the first alignment are ignored
  task automatic run_early_marker();
    logic [31:0] value;
    int boundary;
    watchdog_ns = 4.0e4;
    power_up();
    expect_marker_ignored("after power-up");

    // Arm and align, so the marker path is seen to work
    apb_write(A_CONTROL, ARM);
    commit(boundary);
    apb_read(A_STATUS, value);
    check(value[ST_ARMED] && !value[ST_ALIGNED], $sformatf("STATUS %h after the arm command", value));
    wait_cycle(boundary + 200);
    send_marker();
    wait_cycles(40);
    apb_read(A_STATUS, value);
    $display("early_marker: STATUS %h after the arm command and a marker in cycle %0d", value, strobe_cycle);
    check(value[ST_ALIGNED] && !value[ST_ARMED], $sformatf("STATUS %h, the marker after the arm command did not align", value));

    // Lose the alignment with rst_dsp_n alone
    reset_dsp();
    expect_marker_ignored("after rst_dsp_n");
  endtask

  // Reset the APB logic between the setup phase of a write and the edge that would complete it
  task automatic abandon_write(input logic [15:0] address, input logic [31:0] data, input real offset);
    realtime fall;
    @(posedge clk_apb);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge clk_apb);
    #1.0;
    apb_penable = 1;
    #(offset - 1.0);
    rst_apb_n = 0;
    fall = $realtime;
    #(19.5 - offset);
    check(apb_pready === 1'b0, $sformatf("apb_pready %b in reset, write %h abandoned %0.1f ns after the setup edge", apb_pready, address, offset));
    @(posedge clk_apb);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    #(120.0 - ($realtime - fall));
    rst_apb_n = 1;
    repeat (4) @(posedge clk_apb);
  endtask

  task automatic expect_abandoned(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected, input string name);
    real offsets [3] = '{2.0, 10.0, 18.0};
    logic [31:0] value;
    foreach (offsets[k]) begin
      abandon_write(address, data, offsets[k]);
      apb_read(address, value);
      $display("apb_reset: %s write of %h abandoned %0.1f ns after the setup edge, reads %h", name, data, offsets[k], value);
      check(value == expected, $sformatf("%s reads %h after an abandoned write of %h, expected %h", name, value, data, expected));
    end
  endtask

  // A write that rst_apb_n meets has no effect
  task automatic run_apb_reset();
    real offsets [3] = '{2.0, 10.0, 18.0};
    logic [31:0] value;
    int first;
    int boundary;
    watchdog_ns = 3.0e4;
    cav_i = -1000;
    cav_q = 500;
    power_up();

    // Abandon writes to registers at their reset values
    expect_abandoned(A_DRIVE_LIMIT, 32'h0000_082E, 32'h0000_7FFF, "DRIVE_LIMIT");
    expect_abandoned(A_TURN_LENGTH, 32'h0000_012C, 32'h0000_01E0, "TURN_LENGTH");

    // Abandon a write over a written value
    apb_write(A_CONTROL, PI_ENABLE);
    apb_write(A_KP, 32'h0000_0800);
    expect_abandoned(A_KP, 32'h0000_1000, 32'h0000_0800, "KP");

    // Abandon commit writes, then wait two turns for a load that must not come
    first = cycle;
    foreach (offsets[k]) begin
      abandon_write(A_COMMIT, 32'h1, offsets[k]);
      apb_read(A_COMMIT, value);
      $display("apb_reset: COMMIT write abandoned %0.1f ns after the setup edge, reads %h at cycle %0d", offsets[k], value, cycle);
      check(value == 32'h0, $sformatf("COMMIT %h after an abandoned commit write", value));
    end
    wait_cycle(cycle + 2 * TURN + 40);
    apb_read(A_COMMIT, value);
    $display("apb_reset: COMMIT %h at cycle %0d, two turns after the abandoned writes", value, cycle);
    check(value == 32'h0, $sformatf("COMMIT %h two turns after the abandoned commit writes", value));
    expect_span(first, cycle - 1, 0, 0, "shadows after abandoned commits");

    // Commit the staged set normally
    commit(boundary);
    wait_cycle(boundary + 10);
    expect_drive(boundary + 6, 0, 0, "last sample before the commit");
    expect_drive(boundary + 7, 1000, -500, "first sample after the commit");
    $display("apb_reset: commit loaded at boundary %0d", boundary);
  endtask

  // Learn with a change of Lf at a boundary, then read the drive of the entry that two updates share
  task automatic learn_case(input int lf_first, input int lf_second, input int boundary, input int sample,
                            input int expected [5][2], input string what);
    logic [15:0] address [] = '{A_KP, A_FF_GAIN, A_FF_CONFIG, A_CONTROL};
    logic [31:0] data [] = '{32'h0000_0FA0, 32'h0000_0BB8, 32'(lf_first), PI_ENABLE | FF_ENABLE | FF_LEARN};
    int loaded;
    power_up();
    commit_first(address, data);

    // Load the second Lf at the chosen boundary
    wait_cycle(boundary - TURN + 20);
    apb_write(A_FF_CONFIG, 32'(lf_second));
    commit(loaded);
    check(loaded == boundary, $sformatf("%s: Lf %0d loaded at boundary %0d, not %0d", what, lf_second, loaded, boundary));
    $display("ff_update: %s, Lf %0d to %0d at boundary %0d", what, lf_first, lf_second, loaded);

    // Compare the shared entry and its neighbours
    wait_cycle(sample + 12);
    for (int k = 0; k < 5; k++) begin
      $display("ff_update: %s, sample %0d (position %0d) drive %0d %0d", what, sample - 2 + k, position(sample - 2 + k),
               obs_i[slot(sample + 6 + k)], obs_q[slot(sample + 6 + k)]);
      expect_drive(sample + 6 + k, expected[k][0], expected[k][1], what);
    end
  endtask

  // Both updates of an entry are kept where Lf changes
  task automatic run_ff_update();
    int parity_one [5][2] = '{'{18486, -6933}, '{18486, -6933}, '{19916, -7470}, '{18486, -6933}, '{19916, -7470}};
    int parity_zero [5][2] = '{'{18486, -6933}, '{17055, -6397}, '{19916, -7470}, '{17055, -6397}, '{18486, -6933}};
    watchdog_ns = 9.0e4;
    cav_i = -8000;
    cav_q = 3000;

    // Update entry 438 from positions 478 and 1, three cycles apart
    learn_case(40, 43, 2400, 2838, parity_one, "turn_parity 1 from boundary 2400");

    // Update entry 435 from positions 479 and 0 in consecutive cycles
    learn_case(44, 45, 1920, 2355, parity_zero, "turn_parity 0 from boundary 1920");
  endtask

  // A fault held behind a crossing fault is taken after the release that comes between them
  task automatic run_fault_hold();
    logic [15:0] address [] = '{A_KP, A_CONTROL};
    logic [31:0] data [] = '{32'h0000_0800, PI_ENABLE | FAULT_MUTE};
    logic [31:0] value;
    int boundary;
    int first;
    int second;
    watchdog_ns = 3.0e4;
    cav_i = -1000;
    cav_q = 500;
    power_up();
    commit_first(address, data);

    // Stage the release for the next boundary
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    request_commit(4'hF, boundary);

    // Send two faults on consecutive clk_evt cycles, the first to be taken a few cycles before the boundary
    wait_cycle(boundary - 11);
    send_events(CODE_FAULT, 2);
    $display("fault_hold: two faults strobed up to cycle %0d, release at boundary %0d", strobe_cycle, boundary);
    poll_commit(boundary);
    wait_cycle(boundary + 160);

    // Find the edge of each fault from the first muted drive after it
    first = -1;
    for (int c = boundary - 20; c <= boundary + 1; c++) begin
      if (obs_i[slot(c)] == 0 && obs_q[slot(c)] == 0) begin
        first = c - 1;
        break;
      end
    end
    second = -1;
    for (int c = boundary + 2; c <= boundary + 60; c++) begin
      if (obs_i[slot(c)] == 0 && obs_q[slot(c)] == 0) begin
        second = c - 1;
        break;
      end
    end
    $display("fault_hold: faults taken at edges %0d and %0d, boundary %0d", first, second, boundary);
    check(first >= 0, $sformatf("first fault not taken by boundary %0d", boundary));
    check(second >= 0, "held fault not taken after the release");

    // Compare the drive with one mute before the release and one after it
    if (first >= 0) begin
      expect_span(boundary - 40, first, 1000, -500, "before the first fault");
      expect_span(first + 1, boundary + 1, 0, 0, "muted by the first fault");
    end
    expect_drive(boundary + 2, 1000, -500, "sample b - 6 after the release");
    if (second >= 0) begin
      expect_span(boundary + 2, second, 1000, -500, "released");
      expect_span(second + 1, boundary + 150, 0, 0, "muted by the held fault");
    end else begin
      expect_span(boundary + 61, boundary + 150, 0, 0, "muted by the held fault");
    end

    // Read the freeze and the mute of the held fault
    apb_read(A_STATUS, value);
    $display("fault_hold: STATUS %h at cycle %0d", value, cycle);
    check(value[ST_FROZEN] && value[ST_MUTED], $sformatf("STATUS %h, the held fault should freeze and mute", value));
  endtask

  // Strobe a fault for one scan_clk cycle, which clocks every domain in test mode
  task automatic send_scan_fault();
    @(posedge scan_clk);
    #1.0;
    evt_strobe = 1;
    evt_code = CODE_FAULT;
    @(posedge scan_clk);
    #1.0;
    evt_strobe = 0;
  endtask

  // Pulse rst_evt_n and rst_dsp_n together in the low phase of scan_clk
  // No clock edge falls inside the pulse, so only the reset itself can clear a register.
  task automatic scan_reset_pulse();
    @(negedge scan_clk);
    #2.0;
    rst_evt_n = 0;
    rst_dsp_n = 0;
    #10.0;
    rst_evt_n = 1;
    rst_dsp_n = 1;
  endtask

  // Read the freeze once the crossing is idle
  task automatic expect_frozen(input bit frozen, input string what);
    logic [31:0] value;
    repeat (30) @(posedge scan_clk);
    apb_read(A_STATUS, value);
    $display("scan_reset: %s, STATUS %h", what, value);
    check(value[ST_FROZEN] == frozen && !value[ST_MUTED], $sformatf("%s: STATUS %h, frozen %0d expected", what, value, frozen));
  endtask

  // A fault in flight is lost when test mode resets clk_evt and clk_dsp together
  task automatic run_scan_reset();
    watchdog_ns = 6.0e4;

    // Enter test mode under reset, then release the resets, which act directly in test mode
    #0.5;
    rst_dsp_n = 0;
    rst_evt_n = 0;
    rst_apb_n = 0;
    repeat (2) @(posedge scan_clk);
    #3.0;
    test_mode = 1;
    repeat (4) @(posedge scan_clk);
    #8.0;
    rst_evt_n = 1;
    rst_apb_n = 1;
    rst_dsp_n = 1;
    repeat (8) @(posedge scan_clk);

    // Check that a fault freezes the capture in test mode and that the reset releases it
    send_scan_fault();
    expect_frozen(1, "fault without reset");
    scan_reset_pulse();
    expect_frozen(0, "reset long after the fault");

    // Reset at each scan_clk cycle of the crossing after a fault
    for (int offset = 0; offset <= 12; offset++) begin
      send_scan_fault();
      repeat (offset) @(posedge scan_clk);
      scan_reset_pulse();
      expect_frozen(0, $sformatf("reset %0d scan_clk edges after the fault", offset));
    end
  endtask

  // Read one 32-bit half of a capture word
  task automatic read_capture(input int buffer, input int word, input int half, output logic [31:0] value);
    apb_read(A_CAPTURE | 16'(buffer << 12) | 16'(word << 3) | 16'(half << 2), value);
  endtask

  // Buffer 1 keeps the klystron input of every sample
  task automatic run_capture_kly();
    int words [4] = '{0, 137, 301, 479};
    logic [31:0] value;
    logic [31:0] last;
    watchdog_ns = 2.0e4;
    kly_i = 16'sh2345;
    kly_q = -16'sh1659;
    power_up();

    // Freeze after one full turn
    wait_cycle(TURN + 40);
    send_events(CODE_FAULT, 1);
    wait_cycles(20);
    apb_read(A_STATUS, value);
    check(value[ST_FROZEN], $sformatf("STATUS %h after a fault", value));
    apb_read(A_CAPTURE_LAST, last);
    $display("capture_kly: fault strobed in cycle %0d, CAPTURE_LAST %h", strobe_cycle, last);

    // Compare the klystron half of words across the turn
    foreach (words[k]) begin
      read_capture(1, words[k], 0, value);
      $display("capture_kly: buffer 1 word %0d bits 31:0 %h", words[k], value);
      check(value == {16'(kly_i), 16'(kly_q)}, $sformatf("buffer 1 word %0d holds kly %h, expected %h", words[k], value,
            {16'(kly_i), 16'(kly_q)}));
    end
  endtask

  // Enter test mode under reset, then release the resets, which act directly in test mode
  task automatic enter_test_mode();
    #0.5;
    rst_dsp_n = 0;
    rst_evt_n = 0;
    rst_apb_n = 0;
    repeat (2) @(posedge scan_clk);
    #3.0;
    test_mode = 1;
    repeat (4) @(posedge scan_clk);
    #8.0;
    rst_evt_n = 1;
    rst_apb_n = 1;
    rst_dsp_n = 1;
    repeat (8) @(posedge scan_clk);
  endtask

  // Hold a fault strobe across one edge of scan_clk only
  task automatic strobe_scan_edge(input bit rising);
    if (rising) @(negedge scan_clk);
    else @(posedge scan_clk);
    #12.0;
    evt_strobe = 1;
    evt_code = CODE_FAULT;
    #16.0;
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  // In test mode the event port samples on the rising edge of scan_clk
  task automatic run_scan_event();
    logic [31:0] value;
    watchdog_ns = 2.0e4;
    enter_test_mode();

    // A strobe that spans only a falling edge is not an event
    strobe_scan_edge(0);
    repeat (30) @(posedge scan_clk);
    apb_read(A_STATUS, value);
    $display("scan_event: STATUS %h after a fault strobe across a falling scan_clk edge", value);
    check(!value[ST_FROZEN], $sformatf("STATUS %h, a strobe across a falling scan_clk edge froze the buffers", value));

    // A strobe that spans only a rising edge is one
    strobe_scan_edge(1);
    repeat (30) @(posedge scan_clk);
    apb_read(A_STATUS, value);
    $display("scan_event: STATUS %h after a fault strobe across a rising scan_clk edge", value);
    check(value[ST_FROZEN], $sformatf("STATUS %h, a strobe across a rising scan_clk edge did not freeze the buffers", value));
  endtask

  // The event logic stays in reset for two clk_evt edges after rst_evt_n rises
  task automatic run_evt_release();
    logic [31:0] value;
    watchdog_ns = 2.0e4;
    power_up();

    // Reset the event logic alone
    @(negedge clk_evt);
    rst_evt_n = 0;
    #120.0;

    // Release just after an edge and strobe a fault for the next edge alone
    @(posedge clk_evt);
    #1.0;
    rst_evt_n = 1;
    evt_strobe = 1;
    evt_code = CODE_FAULT;
    @(posedge clk_evt);
    #1.0;
    evt_strobe = 0;
    evt_code = 16'($urandom);
    wait_cycles(30);
    apb_read(A_STATUS, value);
    $display("evt_release: STATUS %h after a fault at the first clk_evt edge after the release", value);
    check(!value[ST_FROZEN], $sformatf("STATUS %h, a fault sampled in reset froze the buffers", value));

    // Check that a later fault is taken
    send_events(CODE_FAULT, 1);
    wait_cycles(30);
    apb_read(A_STATUS, value);
    $display("evt_release: STATUS %h after a fault in cycle %0d", value, strobe_cycle);
    check(value[ST_FROZEN], $sformatf("STATUS %h, a fault after the release did not freeze", value));
  endtask

  // Strobe a marker and a fault on consecutive clk_evt cycles, both to act at edge target
  // The fault is sampled at the first clk_evt edge after edge target - 5, so it is taken at edge target.
  // A marker acts one edge after the edge that detects it, so it goes one clk_evt cycle ahead.
  task automatic send_marker_fault(input int target);
    realtime after;
    realtime fault_edge;
    wait_cycle(target - 9);
    after = $realtime - period_dsp / 2.0 + 4.0 * period_dsp;
    fault_edge = evt_edge + 8.0 * $ceil((after - evt_edge) / 8.0);
    if (fault_edge <= after) fault_edge += 8.0;
    #(fault_edge - 12.0 - $realtime);
    evt_strobe = 1;
    evt_code = CODE_MARKER;
    #8.0;
    evt_code = CODE_FAULT;
    #8.0;
    strobe_cycle = cycle;
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  // Arm, then release with the alignment and the fault aimed at edge b + 1 + offset
  task automatic rearm_attempt(input int offset, output int boundary, output int fault);
    logic [15:0] address [] = '{A_KP, A_CONTROL};
    logic [31:0] data [] = '{32'h0000_0800, PI_ENABLE | FAULT_MUTE | ARM};
    logic [31:0] value;
    int zero;
    power_up();
    commit_first(address, data);
    apb_read(A_STATUS, value);
    check(value[ST_ARMED] && !value[ST_ALIGNED], $sformatf("STATUS %h after the arm command", value));

    // Release at the next boundary
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    request_commit(4'hF, boundary);
    send_marker_fault(boundary + 1 + offset);
    poll_commit(boundary);
    wait_cycle(boundary + 120);

    // Find the fault edge from the first muted drive after the release
    zero = -1;
    for (int c = boundary - 40; c <= boundary + 110; c++) begin
      if (obs_i[slot(c)] == 0 && obs_q[slot(c)] == 0) begin
        zero = c;
        break;
      end
    end
    fault = zero - 1;
    apb_read(A_STATUS, value);
    $display("rearm_align: aimed at edge %0d, marker and fault strobed up to cycle %0d, fault taken at edge %0d, STATUS %h",
             boundary + 1 + offset, strobe_cycle, fault, value);
    check(zero >= 0, "fault not taken");
    if (zero < 0) return;

    // Check that the drive never returns once muted
    expect_span(boundary - 40, fault, 1000, -500, "before the fault");
    expect_span(zero, boundary + 110, 0, 0, "after the fault");
    check(value[ST_FROZEN] && value[ST_MUTED] && value[ST_ALIGNED], $sformatf("STATUS %h, frozen, muted and aligned expected",
          value));
  endtask

  // A fault and an alignment at the release edge keep the buffers frozen and the drive muted
  task automatic run_rearm_align();
    int offset;
    int boundary;
    int fault;
    watchdog_ns = 4.0e4;
    cav_i = -1000;
    cav_q = 500;

    // Retry with the aim corrected if the crossing takes one cycle more or less
    offset = 0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      rearm_attempt(offset, boundary, fault);
      if (fault == boundary + 1 || fault < 0) break;
      offset -= fault - (boundary + 1);
    end
    check(fault == boundary + 1, $sformatf("no attempt put the fault at the release edge, last at %0d for boundary %0d", fault,
          boundary));
  endtask

  // Write COMMIT at the clk_apb edge after the one that completes the previous commit
  task automatic run_commit_again();
    logic [15:0] address [] = '{A_KP, A_TURN_LENGTH, A_CONTROL};
    logic [31:0] data [] = '{32'h0000_0800, 32'd256, PI_ENABLE};
    logic [31:0] value;
    bit error;
    bit done;
    int boundary;
    watchdog_ns = 6.0e4;
    cav_i = -1000;
    cav_q = 500;
    power_up();
    commit_first(address, data);
    apb_write(A_COMMIT, 32'h1);
    boundary = TURN + 256 * ((cycle - TURN) / 256 + 1);

    // Done sets at the third clk_apb edge after the load, so the write starts at the fourth
    for (int k = 0; k < 8; k++) begin
      wait_cycle(boundary - 1);
      @(posedge clk_dsp);
      repeat (3) @(posedge apb_clock);
      #1.0;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 1;
      apb_paddr = A_COMMIT;
      apb_pwdata = 32'h1;
      apb_pstrb = 4'hF;
      @(posedge apb_clock);
      #1.0;
      apb_penable = 1;
      @(negedge apb_clock);
      done = apb_pready === 1'b1;
      error = apb_pslverr;
      @(posedge apb_clock);
      #1.0;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_pwdata = 32'h0;
      apb_pstrb = 4'h0;
      check(done && !error, $sformatf("commit %0d: COMMIT write after the load at boundary %0d got ready %b error %b", k, boundary,
            done, error));
      apb_read(A_COMMIT, value);
      $display("commit_again: commit %0d written after boundary %0d, COMMIT %h at cycle %0d", k, boundary, value, cycle);
      check(value[2:0] == 3'b001, $sformatf("commit %0d: COMMIT %h after the write, pending expected", k, value));

      // Check that the commit loads at the next boundary
      boundary += 256;
      poll_commit(boundary);
      check(cycle > boundary, $sformatf("commit %0d for boundary %0d done at cycle %0d", k, boundary, cycle));
    end
  endtask

  // A probe sample taken in reset never reaches capture buffer 1
  task automatic run_reset_kly();
    logic [31:0] last;
    logic [31:0] value;
    watchdog_ns = 4.0e4;
    kly_i = 16'sh0123;
    kly_q = 16'sh0456;
    power_up();
    wait_cycle(TURN + 20);

    // Sweep the fault across the first writes after a reset of clk_dsp
    for (int delay = 2; delay <= 10; delay++) begin
      #0.5;
      rst_dsp_n = 0;
      cycle = -100000;
      kly_i = 16'sh1357;
      kly_q = 16'sh2468;
      repeat (12) @(posedge clk_dsp);
      release_dsp();
      wait_cycle(-2);
      @(posedge clk_dsp);
      #1.0;
      kly_i = 16'sh0789;
      kly_q = 16'sh0ABC;
      wait_cycle(delay);
      send_events(CODE_FAULT, 1);
      wait_cycles(20);
      apb_read(A_CAPTURE_LAST, last);
      read_capture(1, 0, 0, value);
      $display("reset_kly: fault strobed in cycle %0d, CAPTURE_LAST %h, buffer 1 word 0 bits 31:0 %h", strobe_cycle, last, value);
      check(value[31:16] != 16'h1357 && value[15:0] != 16'h2468,
            $sformatf("fault in cycle %0d: buffer 1 word 0 holds %h, klystron input taken in reset", strobe_cycle, value));
    end
  endtask

  // A reset late in a clk_dsp cycle stops the buffer 0 write of the next edge
  task automatic run_reset_capture();
    int reset_cycle;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    watchdog_ns = 4.0e4;
    cav_i = -1000;
    cav_q = 500;
    power_up();

    // Change the probe a hundred samples before the reset, so old and new words differ
    reset_cycle = 2 * TURN + 300;
    wait_cycle(reset_cycle - 100);
    cav_i = -3000;
    cav_q = 1500;

    // Assert rst_dsp_n 1.5 ns before edge r + 1, so the last word written is that of sample r - 3
    wait_cycle(reset_cycle);
    #(period_dsp / 2.0 - 1.5);
    rst_dsp_n = 0;
    cycle = -100000;
    repeat (12) @(posedge clk_dsp);
    release_dsp();
    wait_cycle(20);
    send_events(CODE_FAULT, 1);
    wait_cycles(20);

    // Read the words around the reset
    read_capture(0, position(reset_cycle - 20), 0, new_word);
    read_capture(0, position(reset_cycle + 20), 0, old_word);
    $display("reset_capture: reset after edge %0d, buffer 0 words %0d and %0d hold %h and %h", reset_cycle,
             position(reset_cycle - 20), position(reset_cycle + 20), new_word, old_word);
    check(new_word != old_word, $sformatf("old and new buffer 0 words both %h", new_word));
    for (int n = reset_cycle - 5; n <= reset_cycle + 2; n++) begin
      read_capture(0, position(n), 0, value);
      $display("reset_capture: buffer 0 word %0d (sample %0d) bits 31:0 %h", position(n), n, value);
      check(value == (n <= reset_cycle - 3 ? new_word : old_word), $sformatf("buffer 0 word of sample %0d holds %h, expected %h", n,
            value, n <= reset_cycle - 3 ? new_word : old_word));
    end
  endtask

  // Freeze the buffers with a fault and read words first and second of buffer 1
  task automatic freeze_pair(input int first, input int second, output logic [31:0] first_word, output logic [31:0] second_word);
    logic [31:0] value;
    send_events(CODE_FAULT, 1);
    wait_cycles(20);
    apb_read(A_STATUS, value);
    check(value[ST_FROZEN], $sformatf("STATUS %h after a fault", value));
    read_capture(1, first, 0, first_word);
    read_capture(1, second, 0, second_word);
    $display("read_release: fault strobed in cycle %0d, buffer 1 words %0d and %0d hold %h and %h", strobe_cycle, first, second,
             first_word, second_word);
    check(first_word != second_word, $sformatf("set-up: buffer 1 words %0d and %0d both hold %h", first, second, first_word));
  endtask

  // A CAPTURE read that meets the release returns PSLVERR or the frozen word
  task automatic run_read_release();
    logic [15:0] address [] = '{A_KP, A_CONTROL};
    logic [31:0] data [] = '{32'h0000_0800, PI_ENABLE};
    int first = 20;
    int second = 60;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit done;
    int boundary;
    int served;
    int refused;
    real offset;
    realtime edge_time;
    realtime setup;
    string outcome;
    watchdog_ns = 1.3e5;

    // Ramp the klystron input, so every buffer 1 word differs
    fork
      forever begin
        @(posedge clk_dsp);
        kly_i = 16'(cycle);
        kly_q = 16'(-3 * cycle);
      end
    join_none
    power_up();
    commit_first(address, data);
    freeze_pair(first, second, first_word, second_word);

    // Sweep the setup edge of the second read across the release
    served = 0;
    refused = 0;
    for (int attempt = 0; attempt < 25; attempt++) begin
      offset = -70.0 + 2.5 * attempt;

      // Leave the first word at the buffer output
      read_capture(1, first, 0, value);
      check(value == first_word, $sformatf("offset %0.1f ns: buffer 1 word %0d reads %h, frozen word %h", offset, first, value,
            first_word));

      // Release at the next boundary
      apb_write(A_CONTROL, PI_ENABLE | CAPTURE_REARM);
      request_commit(4'hF, boundary);

      // Stretch clk_apb once, so one of its rising edges falls offset ns after edge b
      // Whole clk_apb cycles alone would reach 5 of every 12 clk_dsp edges, and could miss the one after the release.
      wait_cycle(boundary - 40);
      edge_time = $realtime - period_dsp / 2.0 + 40.0 * period_dsp;
      setup = edge_time + offset;
      @(posedge clk_apb);
      apb_slip = (setup - $realtime) - 20.0 * $floor((setup - $realtime) / 20.0);
      #(setup - 10.0 - $realtime);
      apb_access(0, A_CAPTURE | 16'(1 << 12) | 16'(second << 3), 32'h0, 4'h0, read_data, error, done);

      // Judge the answer
      if (!done) outcome = "no answer";
      else if (error) outcome = read_data == 0 ? "PSLVERR" : $sformatf("PSLVERR with data %h", read_data);
      else if (read_data == second_word) outcome = "data of the frozen word";
      else if (read_data == first_word) outcome = $sformatf("data %h of word %0d, stale", read_data, first);
      else outcome = $sformatf("data %h, not the frozen word", read_data);
      $display("read_release: offset %0.1f ns, setup edge at %0t, boundary %0d, answered in cycle %0d, %s", offset, setup,
               boundary, cycle, outcome);
      check(done, $sformatf("offset %0.1f ns: CAPTURE read of word %0d did not complete", offset, second));
      if (done && error) begin
        check(read_data == 0, $sformatf("offset %0.1f ns: PSLVERR with data %h", offset, read_data));
        refused++;
      end
      if (done && !error) begin
        check(read_data == second_word, $sformatf("offset %0.1f ns: buffer 1 word %0d reads %h, frozen word %h", offset, second,
              read_data, second_word));
        if (read_data == second_word) served++;
      end

      // Check the release, then freeze the new words
      poll_commit(boundary);
      apb_read(A_STATUS, value);
      check(!value[ST_FROZEN], $sformatf("offset %0.1f ns: STATUS %h after the release", offset, value));
      wait_cycle(boundary + 100);
      freeze_pair(first, second, first_word, second_word);
    end
    $display("read_release: %0d reads served, %0d refused", served, refused);
    check(served > 0 && refused > 0, $sformatf("the sweep did not cross the release, %0d served and %0d refused", served, refused));
  endtask

  // Assert the APB and DSP resets for 120 ns or more, all together (0), rst_dsp_n first (1) or rst_apb_n first (2)
  task automatic assert_resets(input int order);
    #0.5;
    if (order == 0) begin
      rst_dsp_n = 0;
      rst_evt_n = 0;
      rst_apb_n = 0;
      cycle = -100000;
      #120.0;
      @(negedge clk_evt);
      rst_evt_n = 1;
    end else if (order == 1) begin
      rst_dsp_n = 0;
      cycle = -100000;
      #50.0;
      rst_apb_n = 0;
      #120.0;
    end else begin
      rst_apb_n = 0;
      #50.0;
      rst_dsp_n = 0;
      cycle = -100000;
      #120.0;
    end
  endtask

  // Release rst_apb_n and start a COMMIT write or a STATUS read whose setup phase is sampled at edge a + k
  task automatic access_after_release(input int k, input bit write, output logic [31:0] read_data, output bit error,
                                      output bit done);
    @(negedge clk_apb);
    rst_apb_n = 1;
    if (k > 1) begin
      repeat (k - 1) @(posedge clk_apb);
      #1.0;
    end
    apb_access(write, write ? A_COMMIT : A_STATUS, 32'h1, 4'hF, read_data, error, done);
    check(setup_edge - release_edge == k, $sformatf("set-up: setup phase sampled at a+%0d, aimed at a+%0d",
          setup_edge - release_edge, k));
  endtask

  // Judge an access that the APB side must refuse while clk_dsp is held in reset
  // Accesses aimed at a+1 and a+2 start before the APB logic leaves reset and may wait, so their wait states are not judged.
  task automatic expect_refused(input string what, input int k, input bit write, input logic [31:0] read_data, input bit error,
                                input bit done, input logic [31:0] expected_commit);
    logic [31:0] value;
    int waits;
    waits = access_waits;
    value = 0;
    if (write) apb_read(A_COMMIT, value);
    $display("apb_dsp_held: %s, ready %b after %0d wait states, PSLVERR %b, data %h, COMMIT %h", what, done, waits, error,
             read_data, value);
    check(done, $sformatf("%s did not complete", what));
    if (!done) return;
    check(error, $sformatf("%s answered OKAY, PSLVERR expected while the APB side sees the clk_dsp domain in reset", what));
    check(write || read_data == 0, $sformatf("%s returned data %h, data 0 expected with PSLVERR", what, read_data));
    check(k < 3 || waits == 0, $sformatf("%s took %0d wait states, an access refused without being served in clk_dsp has none",
          what, waits));
    check(!write || value == expected_commit, $sformatf("COMMIT %h after %s, expected %h, a commit started in clk_dsp reset",
          value, what, expected_commit));
  endtask

  // Accesses after rst_apb_n ends with rst_dsp_n held are refused, and rst_apb_n alone leaves service normal
  task automatic run_apb_dsp_held();
    string orders [3] = '{"all resets together", "rst_dsp_n first", "rst_apb_n first"};
    string names [2] = '{"STATUS read", "COMMIT write"};
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit done;
    int order;
    int boundary;
    int previous;
    int drive;
    string what;
    watchdog_ns = 6.0e4;
    cav_i = -1000;
    cav_q = 500;
    power_up();

    // Aim each access at edge a + k with rst_dsp_n held, changing the reset order every case
    order = 0;
    for (int k = 1; k <= 4; k++) begin
      for (int write = 0; write <= 1; write++) begin
        what = $sformatf("%s, %s at a+%0d", orders[order], names[write], k);
        assert_resets(order);
        access_after_release(k, 1'(write), read_data, error, done);
        expect_refused(what, k, 1'(write), read_data, error, done, 32'h0);
        release_dsp();
        wait_cycle(0);
        order = (order + 1) % 3;
      end
    end

    // Hold a COMMIT write from its setup phase in reset through the release
    assert_resets(0);
    fork
      apb_access(1, A_COMMIT, 32'h1, 4'hF, read_data, error, done);
      begin
        repeat (4) @(posedge clk_apb);
        @(negedge clk_apb);
        rst_apb_n = 1;
      end
    join
    what = $sformatf("COMMIT write with setup at a-%0d held through the release", release_edge - setup_edge);
    check(setup_edge < release_edge, $sformatf("set-up: setup phase sampled at a+%0d, aimed before edge a",
          setup_edge - release_edge));
    expect_refused(what, 0, 1, read_data, error, done, 32'h0);

    // Stage a set that a refused commit could load
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_CONTROL, PI_ENABLE);
    apb_read(A_COMMIT, value);
    apb_access(1, A_COMMIT, 32'h1, 4'hF, read_data, error, done);
    expect_refused("COMMIT write after the staged set", 0, 1, read_data, error, done, value);

    // Release clk_dsp and wait one boundary for a load that must not come
    release_dsp();
    wait_cycle(TURN + 40);
    apb_read(A_COMMIT, value);
    $display("apb_dsp_held: COMMIT %h at cycle %0d after the release of rst_dsp_n", value, cycle);
    check(value == 32'h0, $sformatf("COMMIT %h after the release of rst_dsp_n, 0 expected with every commit refused", value));

    // Commit the staged set normally
    commit(boundary);
    wait_cycle(boundary + 10);
    expect_span(12, boundary + 6, 0, 0, "shadows after the refused commits");
    expect_drive(boundary + 7, 1000, -500, "first sample after the commit");
    $display("apb_dsp_held: staged set loaded at boundary %0d", boundary);

    // Reset the APB logic alone and aim the same accesses at edge a + k
    drive = 1000;
    for (int k = 1; k <= 4; k++) begin
      for (int write = 0; write <= 1; write++) begin
        what = $sformatf("rst_apb_n alone, %s at a+%0d", names[write], k);

        // Stage a new kp and start early in a turn, so the commit loads at the next boundary
        previous = drive;
        if (write) begin
          drive = 3000 - drive;
          apb_write(A_KP, 32'(drive * 2048 / 1000));
          while (position(cycle) < 60 || position(cycle) > 200) @(negedge clk_dsp);
          boundary = TURN * (cycle / TURN + 1);
        end
        #0.5;
        rst_apb_n = 0;
        #120.0;
        access_after_release(k, 1'(write), read_data, error, done);
        $display("apb_dsp_held: %s, ready %b after %0d wait states, PSLVERR %b, data %h", what, done, access_waits, error,
                 read_data);
        check(done && !error, $sformatf("%s got ready %b and PSLVERR %b, OKAY expected with clk_dsp running", what, done, error));
        check(!write || k < 3 || access_waits == 0, $sformatf("%s took %0d wait states, none expected", what, access_waits));
        check(write || k < 3 || (access_waits >= 2 && access_waits <= 16), $sformatf("%s took %0d wait states, 2 to 16 expected",
              what, access_waits));
        if (!write) continue;

        // Check that the commit loads at the boundary
        apb_read(A_COMMIT, value);
        check(value[2:0] == 3'b001, $sformatf("COMMIT %h after %s, pending expected", value, what));
        poll_commit(boundary);
        wait_cycle(boundary + 10);
        expect_drive(boundary + 6, previous, -previous / 2, $sformatf("%s, last sample before the load", what));
        expect_drive(boundary + 7, drive, -drive / 2, $sformatf("%s, first sample after the load", what));
        $display("apb_dsp_held: %s, kp for drive %0d loaded at boundary %0d", what, drive, boundary);
      end
    end
  endtask

  // Run selection
  initial begin
    #2.0;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "commit_strobe";
    $display("run %s, clk_dsp period %0.3f ns", test_name, period_dsp);
    case (test_name)
      "commit_strobe": run_commit_strobe();
      "amp_clamp": run_amp_clamp();
      "early_marker": run_early_marker();
      "apb_reset": run_apb_reset();
      "ff_update": run_ff_update();
      "fault_hold": run_fault_hold();
      "scan_reset": run_scan_reset();
      "capture_kly": run_capture_kly();
      "scan_event": run_scan_event();
      "evt_release": run_evt_release();
      "rearm_align": run_rearm_align();
      "commit_again": run_commit_again();
      "reset_kly": run_reset_kly();
      "reset_capture": run_reset_capture();
      "read_release": run_read_release();
      "apb_dsp_held": run_apb_dsp_held();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    $display("run %s ended at %0t, cycle %0d, %0d errors", test_name, $realtime, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
