// Verona-LLRF drive mute testbench

`timescale 1ns/1ps

module llrf_mute_tb;

  localparam int HISTORY = 65536;
  localparam int TURN = 480;
  localparam int NEVER = 1 << 30;

  localparam logic [15:0] CODE_FAULT = 16'h00E0;

  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_COMMIT = 16'h0008;
  localparam logic [15:0] A_SETPOINT = 16'h0010;
  localparam logic [15:0] A_KP = 16'h0014;
  localparam logic [15:0] A_KI = 16'h0018;
  localparam logic [15:0] A_STATUS = 16'h0100;
  localparam logic [15:0] A_CAPTURE_LAST = 16'h0108;
  localparam logic [15:0] A_CAPTURE = 16'h4000;

  // Configuration list words that are not writes
  localparam logic [15:0] CFG_END = 16'hFFFF;
  localparam logic [15:0] CFG_COMMIT_AT = 16'hFFFE;
  localparam logic [31:0] EVT_END = 32'hFFFF_FFFF;

  localparam logic [31:0] PI_ENABLE = 32'h001;
  localparam logic [31:0] FAULT_MUTE = 32'h020;
  localparam logic [31:0] CAPTURE_REARM = 32'h200;

  localparam int ST_FROZEN = 2;
  localparam int ST_MUTED = 7;

  localparam int STIM_LOOP = 0;
  localparam int STIM_VECTOR = 1;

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
  real period_evt = 8.0;
  real watchdog_ns = 1.0e5;
  bit monitors_on = 0;

  // The release task sets cycle to -3 so that the third clk_dsp edge after release is cycle 0.
  int cycle = -100000;

  // Histories by cycle
  logic in_valid [HISTORY];
  logic obs_valid [HISTORY];
  logic signed [15:0] obs_i [HISTORY];
  logic signed [15:0] obs_q [HISTORY];

  // Stimulus
  int stim_mode = STIM_LOOP;
  logic [99:0] vec_stim [HISTORY];
  logic [35:0] vec_exp [HISTORY];
  logic [47:0] vec_cfg [1024];
  logic [31:0] vec_len [1];
  logic [31:0] vec_evt [64];
  int vec_n = 0;
  bit vec_check = 0;
  int vec_mismatches = 0;

  // Fault timing: the strobe edge of an aimed fault falls 2.5 ns after a clk_dsp edge, so the crossing
  // takes the same number of cycles every time, and fault_lag counts them from that strobe to the edge F.
  bit evt_hold = 0;
  int fault_lag = -1;
  int strobe_cycle = 0;

  // Clocks with asynchronous phases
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

  // Stretch a low phase of clk_evt while evt_hold is set, which places the next edge
  initial begin
    #0.37;
    forever begin
      wait (!evt_hold);
      clk_evt = 1;
      #(period_evt / 2.0);
      clk_evt = 0;
      #(period_evt / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      clk_apb = 1;
      #10.0;
      clk_apb = 0;
      #10.0;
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

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0t ns in %s", $realtime, test_name);
        $finish;
      end
    end
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= 30) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $realtime);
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

  // Probe samples of the loop stimulus; cav2 repeats cav1, so the vector sum is cav1
  function automatic logic loop_valid(input int n);
    return (n % 13) != 6;
  endfunction

  function automatic logic signed [15:0] loop_cav_i(input int n);
    return 16'(300 + (n * 37) % 19000);
  endfunction

  function automatic logic signed [15:0] loop_cav_q(input int n);
    return 16'(-200 - (n * 53) % 15000);
  endfunction

  function automatic logic [31:0] loop_kly(input int n);
    return {16'(n) ^ 16'h5A5A, 16'(n * 7)};
  endfunction

  // Drive of sample n with setpoint 0, kp 1.0, ki 0 and the polar loop off
  function automatic logic [31:0] loop_drive(input int n);
    if (!loop_valid(n)) return 32'h0;
    return {16'(-loop_cav_i(n)), 16'(-loop_cav_q(n))};
  endfunction

  // Per-cycle drive check and stimulus
  always @(negedge clk_dsp) begin
    int k;
    int n;
    logic [35:0] expected;
    logic [99:0] word;

    k = cycle;
    if (monitors_on) begin
      if ($isunknown({drive_valid, drive_i, drive_q}) && rst_dsp_n) fail("unknown value on drive");
      if (!rst_dsp_n || k < 8) begin
        if (drive_valid !== 1'b0 || drive_i !== 16'h0 || drive_q !== 16'h0)
          fail($sformatf("drive %b %0d %0d while the dsp logic is in reset", drive_valid, $signed(drive_i), $signed(drive_q)));
      end else if (drive_valid !== in_valid[slot(k - 8)]) begin
        fail($sformatf("drive_valid %b but probe_valid of sample %0d was %b", drive_valid, k - 8, in_valid[slot(k - 8)]));
      end
    end

    if (k >= 0) begin
      obs_valid[slot(k)] = drive_valid;
      obs_i[slot(k)] = drive_i;
      obs_q[slot(k)] = drive_q;
    end

    // Compare with the expected vector
    if (vec_check && k >= 0 && k < vec_n) begin
      expected = vec_exp[k];
      if ({drive_valid, drive_i, drive_q} !== expected[32:0]) begin
        vec_mismatches++;
        if (vec_mismatches <= 8) fail($sformatf("cycle %0d drive %b %0d %0d, expected %b %0d %0d", k, drive_valid,
          $signed(drive_i), $signed(drive_q), expected[32], $signed(expected[31:16]), $signed(expected[15:0])));
      end
    end

    // Inputs for the next edge
    n = k + 1;
    if (n < 0) begin
      probe_valid <= 0;
    end else if (stim_mode == STIM_VECTOR) begin
      word = (n < vec_n) ? vec_stim[n] : 100'h0;
      probe_valid <= word[96];
      probe_cav1_i <= word[95:80];
      probe_cav1_q <= word[79:64];
      probe_cav2_i <= word[63:48];
      probe_cav2_q <= word[47:32];
      probe_kly_i <= word[31:16];
      probe_kly_q <= word[15:0];
      in_valid[slot(n)] = word[96];
    end else begin
      probe_valid <= loop_valid(n);
      probe_cav1_i <= loop_cav_i(n);
      probe_cav1_q <= loop_cav_q(n);
      probe_cav2_i <= loop_cav_i(n);
      probe_cav2_q <= loop_cav_q(n);
      probe_kly_i <= loop_kly(n) >> 16;
      probe_kly_q <= loop_kly(n);
      in_valid[slot(n)] = loop_valid(n);
    end
  end

  // APB read data is zero outside a read completion
  always @(negedge clk_apb) begin
    if (monitors_on) begin
      if (!rst_apb_n && (apb_pready !== 1'b0 || apb_prdata !== 32'h0)) fail("APB response while its logic is in reset");
      if (apb_prdata !== 32'h0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready)) fail($sformatf("apb_prdata %h outside a read completion", apb_prdata));
    end
  end

  // APB access
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit done);
    int waits;
    @(posedge clk_apb);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = 3'($urandom_range(7));
    @(posedge clk_apb);
    #1.0;
    apb_penable = 1;
    waits = 0;
    done = 0;
    error = 0;
    read_data = 0;
    forever begin
      @(negedge clk_apb);
      if (!rst_apb_n) break;
      if (apb_pready === 1'b1) begin
        done = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits >= 400) break;
    end
    @(posedge clk_apb);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_access(1, address, data, read_data, error, done);
    if (!done) fail($sformatf("write %h did not complete", address));
    else if (error) fail($sformatf("write %h got PSLVERR", address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(0, address, 32'h0, data, error, done);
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

  // Wait for COMMIT.done after a commit request
  task automatic poll_commit();
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      apb_read(A_COMMIT, value);
      if (value[1] && !value[0]) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("commit never completed, COMMIT %h", value));
        break;
      end
    end
  endtask

  // Request a commit early in a turn, so it loads at the next boundary
  task automatic request_commit(output int boundary);
    while (position(cycle + 1) < 100 || position(cycle + 1) > 300) @(negedge clk_dsp);
    boundary = TURN * (cycle / TURN + 1);
    apb_write(A_COMMIT, 32'h1);
  endtask

  task automatic commit(output int boundary);
    logic [31:0] control;
    request_commit(boundary);
    poll_commit();
    check(cycle > boundary, $sformatf("commit for boundary %0d done at cycle %0d", boundary, cycle));
    apb_read(A_CONTROL, control);
    check(control[9:8] == 2'b00, $sformatf("CONTROL %h after the commit, commands not cleared", control));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  task automatic expect_state(input bit frozen, input bit muted, input string what);
    logic [31:0] value;
    read_status(value);
    check(value[ST_FROZEN] == frozen && value[ST_MUTED] == muted,
          $sformatf("%s: STATUS %h, expected frozen %b muted %b", what, value, frozen, muted));
  endtask

  // Poll STATUS until a cycle; frozen and muted change at the same edge, so every reading has them equal
  task automatic watch_status(input int last_cycle, input bit expect_muted, output int readings);
    logic [31:0] value;
    readings = 0;
    while (cycle < last_cycle) begin
      read_status(value);
      readings++;
      if (expect_muted) check(value[ST_MUTED] == value[ST_FROZEN], $sformatf("STATUS %h, frozen and muted apart", value));
      else check(!value[ST_MUTED], $sformatf("STATUS %h, muted without fault_mute", value));
    end
  endtask

  // Send a fault at a free clk_evt phase
  task automatic send_fault();
    @(posedge clk_evt);
    #1.0;
    evt_strobe = 1;
    evt_code = CODE_FAULT;
    @(posedge clk_evt);
    strobe_cycle = cycle;
    #1.0;
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  // Send a fault that the design takes at a given clk_dsp edge
  task automatic fault_at(input int fault_edge);
    int target;
    target = fault_edge - fault_lag;
    check(cycle < target - 3, $sformatf("fault for edge %0d asked at cycle %0d", fault_edge, cycle));
    wait_cycle(target - 3);
    evt_hold = 1;
    wait_cycle(target - 1);
    @(posedge clk_dsp);
    #2.0;
    evt_strobe = 1;
    evt_code = CODE_FAULT;
    strobe_cycle = cycle;
    #0.5;
    evt_hold = 0;
    #1.0;
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  // Locate the edge F of the last freeze from CAPTURE_LAST[24:16], the position of sample F - 11
  task automatic locate_fault(output int fault_edge, output int last1);
    logic [31:0] value;
    apb_read(A_CAPTURE_LAST, value);
    last1 = value[24:16];
    fault_edge = -1;
    for (int n = strobe_cycle - 12; n <= strobe_cycle + 30; n++) begin
      if (n >= 0 && position(n) == last1) fault_edge = n + 11;
    end
    check(fault_edge >= 0, $sformatf("CAPTURE_LAST %h does not follow the fault strobed in cycle %0d", value, strobe_cycle));
  endtask

  // Aim one fault with an unknown lag and measure the lag from CAPTURE_LAST
  task automatic calibrate();
    int fault_edge;
    int last1;
    fault_lag = 0;
    fault_at(cycle + 20);
    wait_cycles(40);
    locate_fault(fault_edge, last1);
    fault_lag = fault_edge - strobe_cycle;
    check(fault_lag >= 2 && fault_lag <= 16, $sformatf("fault taken %0d cycles after its strobe", fault_lag));
    $display("calibrate: fault strobed in cycle %0d taken at edge %0d, lag %0d", strobe_cycle, fault_edge, fault_lag);
  endtask

  // Check the drive of edges first to last against the loop stimulus, with 0 on edges mute_first to mute_last
  task automatic check_span(input int first, input int last, input int mute_first, input int mute_last, input string what);
    logic [31:0] expected;
    int mismatches;
    mismatches = 0;
    if (last >= cycle) last = cycle - 1;
    for (int k = first; k <= last; k++) begin
      expected = (k >= mute_first && k <= mute_last) ? 32'h0 : loop_drive(k - 8);
      if ({obs_i[slot(k)], obs_q[slot(k)]} !== expected) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("%s: drive %0d %0d after edge %0d, expected %0d %0d", what, obs_i[slot(k)], obs_q[slot(k)],
          k, $signed(expected[31:16]), $signed(expected[15:0])));
      end
    end
    if (mismatches > 4) fail($sformatf("%s: %0d drive mismatches in edges %0d to %0d", what, mismatches, first, last));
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
    monitors_on = 1;
    @(negedge clk_evt);
    rst_evt_n = 1;
    @(negedge clk_apb);
    rst_apb_n = 1;
    release_dsp();
    wait_cycle(0);
    repeat (4) @(posedge clk_apb);
  endtask

  // Capture readback
  function automatic logic [15:0] capture_address(input int buffer, input int word, input int half);
    return A_CAPTURE | 16'(buffer << 12) | 16'(word << 3) | 16'(half << 2);
  endfunction

  task automatic read_capture(input int buffer, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(capture_address(buffer, word, 0), low);
    apb_read(capture_address(buffer, word, 1), high);
    value = {high, low};
  endtask

  // Check the buffer 1 word of sample n, with the drive that the port carried
  task automatic expect_word(input int n, input logic [31:0] drive, input string what);
    logic [63:0] word;
    read_capture(1, position(n), word);
    check(word == {drive, loop_kly(n)}, $sformatf("%s: buffer 1 word %0d holds %h, expected %h of sample %0d",
          what, position(n), word, {drive, loop_kly(n)}, n));
  endtask

  // Configure the proportional loop on the loop stimulus
  task automatic start_loop(input logic [31:0] control);
    int boundary;
    stim_mode = STIM_LOOP;
    power_up();
    apb_write(A_SETPOINT, 32'h0);
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_KI, 32'h0);
    apb_write(A_CONTROL, control);
    commit(boundary);
    wait_cycle(boundary + 40);
    check_span(boundary + 8, boundary + 39, NEVER, NEVER, "loop drive");
  endtask

  // Runs

  task automatic run_mute();
    logic [31:0] value;
    int boundary;
    int fault_edge;
    int last1;
    int first_last1;
    int readings;
    watchdog_ns = 1.5e5;
    stim_mode = STIM_LOOP;
    power_up();

    // CONTROL holds fault_mute in bit 5
    apb_write(A_CONTROL, 32'hFFFF_FCFF);
    apb_read(A_CONTROL, value);
    check(value == 32'h3F, $sformatf("CONTROL reads %h after all ones", value));
    apb_write(A_CONTROL, FAULT_MUTE);
    apb_read(A_CONTROL, value);
    check(value == FAULT_MUTE, $sformatf("CONTROL reads %h after fault_mute alone", value));
    expect_state(0, 0, "after reset");
    start_loop(PI_ENABLE);

    // Stage fault_mute without a commit, so a fault only freezes, and measure the lag of an aimed fault
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE);
    wait_cycles(100);
    fault_lag = 0;
    fork
      fault_at(cycle + 20);
      watch_status(cycle + 80, 0, readings);
    join
    wait_cycles(40);
    locate_fault(fault_edge, first_last1);
    fault_lag = fault_edge - strobe_cycle;
    expect_state(1, 0, "fault with fault_mute staged");
    wait_cycles(100);
    check_span(fault_edge - 40, fault_edge + 100, NEVER, NEVER, "fault with fault_mute staged");
    $display("mute: fault at edge %0d with fault_mute staged froze without a mute, lag %0d", fault_edge, fault_lag);

    // Commit fault_mute while frozen; a later fault then mutes without a new freeze
    commit(boundary);
    expect_state(1, 0, "fault_mute committed while frozen");
    fault_edge = boundary + 150;
    fault_at(fault_edge);
    wait_cycles(60);
    expect_state(1, 1, "fault while frozen");
    apb_read(A_CAPTURE_LAST, value);
    check(value[24:16] == first_last1, $sformatf("CAPTURE_LAST %h moved at a fault while frozen", value));
    check_span(boundary, fault_edge + 50, fault_edge + 1, NEVER, "fault while frozen");
    $display("mute: fault at edge %0d while frozen muted from edge %0d", fault_edge, fault_edge + 1);

    // Release at the rearm commit, with STATUS polled across the release edge
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    request_commit(boundary);
    watch_status(boundary + 40, 1, readings);
    poll_commit();
    apb_read(A_CONTROL, value);
    check(value == (PI_ENABLE | FAULT_MUTE), $sformatf("CONTROL %h after the rearm", value));
    expect_state(0, 0, "after the rearm");
    wait_cycle(boundary + 100);
    check_span(fault_edge - 20, boundary + 100, fault_edge + 1, boundary + 1, "release");
    $display("mute: rearm at boundary %0d, zero through edge %0d", boundary, boundary + 1);

    // Mute at a fault of free phase, located from CAPTURE_LAST, a turn after the release
    wait_cycles(TURN);
    fork
      send_fault();
      watch_status(cycle + 80, 1, readings);
    join
    wait_cycles(40);
    locate_fault(fault_edge, last1);
    check(fault_edge - strobe_cycle >= fault_lag - 1 && fault_edge - strobe_cycle <= fault_lag + 1,
          $sformatf("fault strobed in cycle %0d taken at edge %0d, lag %0d elsewhere", strobe_cycle, fault_edge, fault_lag));
    expect_state(1, 1, "mute");
    check(position(fault_edge - 7) == (last1 + 4) % TURN, $sformatf("first muted sample %0d not at CAPTURE_LAST[24:16] %0d + 4", fault_edge - 7, last1));
    check_span(fault_edge - 60, fault_edge + 60, fault_edge + 1, NEVER, "mute");
    $display("mute: fault at edge %0d, last buffer 1 position %0d, %0d STATUS readings", fault_edge, last1, readings);

    // Compare buffer 1 with the port: F - 11 is captured, F - 10 to F - 8 are driven but not captured
    expect_word(fault_edge - 12, {obs_i[slot(fault_edge - 4)], obs_q[slot(fault_edge - 4)]}, "before the last captured");
    expect_word(fault_edge - 11, {obs_i[slot(fault_edge - 3)], obs_q[slot(fault_edge - 3)]}, "last captured");
    expect_word(fault_edge - 11, loop_drive(fault_edge - 11), "last captured");
    for (int n = fault_edge - 10; n <= fault_edge - 7; n++) expect_word(n - TURN, loop_drive(n - TURN), "not captured");
    check({obs_i[slot(fault_edge)], obs_q[slot(fault_edge)]} == loop_drive(fault_edge - 8),
          $sformatf("last driven sample %0d: drive %0d %0d", fault_edge - 8, obs_i[slot(fault_edge)], obs_q[slot(fault_edge)]));
    check({obs_i[slot(fault_edge + 1)], obs_q[slot(fault_edge + 1)]} == 0, $sformatf("first muted sample %0d driven", fault_edge - 7));

    // A second fault while muted changes nothing
    send_fault();
    wait_cycles(40);
    apb_read(A_CAPTURE_LAST, value);
    check(value[24:16] == last1, $sformatf("CAPTURE_LAST %h moved at a second fault", value));
    expect_state(1, 1, "second fault");
    check_span(fault_edge + 1, cycle, fault_edge + 1, NEVER, "second fault");

    // A commit that clears fault_mute without a rearm keeps the mute
    apb_write(A_CONTROL, PI_ENABLE);
    commit(boundary);
    wait_cycle(boundary + 60);
    expect_state(1, 1, "fault_mute cleared without a rearm");
    check_span(fault_edge + 1, boundary + 60, fault_edge + 1, NEVER, "fault_mute cleared without a rearm");

    // Rearm, then freeze again without a mute and read back the muted words
    apb_write(A_CONTROL, PI_ENABLE | CAPTURE_REARM);
    commit(boundary);
    expect_state(0, 0, "second rearm");
    wait_cycle(boundary + 60);
    fork
      send_fault();
      watch_status(cycle + 60, 0, readings);
    join
    wait_cycles(40);
    expect_state(1, 0, "fault after fault_mute cleared");
    check_span(fault_edge + 1, cycle, fault_edge + 1, boundary + 1, "second rearm");

    // Read the first words after the release. Sample b - 8 meets the write register's clock gate still closed
    // at edge b + 1, so sample b - 7 is the first written.
    expect_word(boundary - 7, 32'h0, "muted at the release");
    expect_word(boundary - 6, loop_drive(boundary - 6), "first after the release");
    $display("mute: second rearm at boundary %0d, buffer 1 holds the muted drive", boundary);
  endtask

  // Faults at the boundary of a commit and at the rearm edge
  task automatic run_edges();
    logic [31:0] value;
    int boundary;
    int fault_edge;
    int last1;
    int first_last1;
    watchdog_ns = 1.5e5;
    start_loop(PI_ENABLE);
    calibrate();
    apb_write(A_CONTROL, PI_ENABLE | CAPTURE_REARM);
    commit(boundary);

    // Commit setting fault_mute, fault at its boundary
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE);
    request_commit(boundary);
    fork
      poll_commit();
      fault_at(boundary);
    join
    wait_cycle(boundary + 60);
    locate_fault(fault_edge, last1);
    check(fault_edge == boundary, $sformatf("fault aimed at boundary %0d taken at edge %0d", boundary, fault_edge));
    expect_state(1, 0, "fault at the boundary that sets fault_mute");
    check_span(boundary - 40, boundary + 60, NEVER, NEVER, "fault at the boundary that sets fault_mute");
    $display("edges: fault at boundary %0d that sets fault_mute, no mute", boundary);

    // Rearm and clear fault_mute at the boundary of a fault
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    commit(boundary);
    apb_write(A_CONTROL, PI_ENABLE);
    request_commit(boundary);
    fork
      poll_commit();
      fault_at(boundary);
    join
    wait_cycle(boundary + 60);
    locate_fault(fault_edge, first_last1);
    check(fault_edge == boundary, $sformatf("fault aimed at boundary %0d taken at edge %0d", boundary, fault_edge));
    expect_state(1, 1, "fault at the boundary that clears fault_mute");
    check_span(boundary - 40, boundary + 60, boundary + 1, NEVER, "fault at the boundary that clears fault_mute");
    $display("edges: fault at boundary %0d that clears fault_mute, muted", boundary);

    // Rearm with a fault at the rearm edge, which keeps freeze and mute
    apb_write(A_CONTROL, PI_ENABLE | CAPTURE_REARM);
    request_commit(boundary);
    fork
      poll_commit();
      fault_at(boundary + 1);
    join
    wait_cycle(boundary + 60);
    expect_state(1, 1, "fault at the rearm edge");
    apb_read(A_CAPTURE_LAST, value);
    check(value[24:16] == first_last1, $sformatf("CAPTURE_LAST %h moved at a fault on the rearm edge", value));
    check_span(boundary - 40, boundary + 60, fault_edge + 1, NEVER, "fault at the rearm edge");
    $display("edges: fault at rearm edge %0d kept the mute", boundary + 1);

    // Rearm with a fault at the boundary edge itself, which changes nothing
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    request_commit(boundary);
    fork
      poll_commit();
      fault_at(boundary);
    join
    wait_cycle(boundary + 60);
    expect_state(0, 0, "fault at the boundary of a rearm");
    check_span(boundary - 40, boundary + 60, fault_edge + 1, boundary + 1, "fault at the boundary of a rearm");
    $display("edges: fault at boundary %0d of a rearm, released at edge %0d", boundary, boundary + 1);

    // Freeze without a mute, then rearm with fault_mute and a fault at the rearm edge
    apb_write(A_CONTROL, PI_ENABLE);
    commit(boundary);
    fault_edge = boundary + 150;
    fault_at(fault_edge);
    wait_cycles(40);
    locate_fault(fault_edge, first_last1);
    check(fault_edge == boundary + 150, $sformatf("fault aimed at edge %0d taken at edge %0d", boundary + 150, fault_edge));
    expect_state(1, 0, "fault with fault_mute clear");
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    request_commit(boundary);
    fork
      poll_commit();
      fault_at(boundary + 1);
    join
    wait_cycle(boundary + 60);
    expect_state(1, 1, "fault at a rearm edge that loads fault_mute");
    apb_read(A_CAPTURE_LAST, value);
    check(value[24:16] == first_last1, $sformatf("CAPTURE_LAST %h moved at a fault on the rearm edge", value));
    check_span(boundary - 40, boundary + 60, boundary + 2, NEVER, "fault at a rearm edge that loads fault_mute");
    $display("edges: fault at rearm edge %0d with fault_mute loaded, muted from edge %0d", boundary + 1, boundary + 2);

    // Rearm with a fault one edge after the release, which freezes and mutes again
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    request_commit(boundary);
    fork
      poll_commit();
      fault_at(boundary + 2);
    join
    wait_cycle(boundary + 60);
    expect_state(1, 1, "fault after the release");
    check_span(boundary - 40, boundary + 1, 0, NEVER, "fault after the release");
    check_span(boundary + 2, boundary + 60, boundary + 3, NEVER, "fault after the release");
    $display("edges: released at edge %0d, fault at edge %0d muted again", boundary + 1, boundary + 2);

    // End with a plain release
    apb_write(A_CONTROL, PI_ENABLE | CAPTURE_REARM);
    commit(boundary);
    wait_cycle(boundary + 40);
    expect_state(0, 0, "final rearm");
    check_span(boundary - 20, boundary + 40, 0, boundary + 1, "final rearm");
  endtask

  // Resets of each domain while muted
  task automatic run_resets();
    logic [31:0] value;
    int boundary;
    int fault_edge;
    int last1;
    watchdog_ns = 1.5e5;
    start_loop(PI_ENABLE | FAULT_MUTE);
    wait_cycles(50);
    send_fault();
    wait_cycles(40);
    locate_fault(fault_edge, last1);
    expect_state(1, 1, "mute");

    // rst_evt_n alone, with a fault in its first cycle after the release
    @(negedge clk_evt);
    rst_evt_n = 0;
    repeat (4) @(posedge clk_apb);
    @(negedge clk_evt);
    rst_evt_n = 1;
    repeat (2) @(posedge clk_evt);
    #1.0;
    send_fault();
    wait_cycles(40);
    expect_state(1, 1, "rst_evt_n while muted");
    apb_read(A_CAPTURE_LAST, value);
    check(value[24:16] == last1, $sformatf("CAPTURE_LAST %h moved after rst_evt_n", value));
    check_span(fault_edge - 20, cycle, fault_edge + 1, NEVER, "rst_evt_n while muted");
    $display("resets: rst_evt_n kept the mute from edge %0d", fault_edge + 1);

    // rst_apb_n alone
    @(negedge clk_apb);
    rst_apb_n = 0;
    repeat (4) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1;
    repeat (2) @(posedge clk_apb);
    expect_state(1, 1, "rst_apb_n while muted");
    wait_cycles(20);
    check_span(fault_edge - 20, cycle, fault_edge + 1, NEVER, "rst_apb_n while muted");
    $display("resets: rst_apb_n kept the mute");

    // rst_dsp_n alone ends the mute; the shadows return to reset, so a fault after it only freezes
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE);
    apb_write(A_KP, 32'h0000_0800);
    #0.5;
    rst_dsp_n = 0;
    cycle = -100000;
    repeat (12) @(posedge clk_dsp);
    release_dsp();
    wait_cycle(0);
    repeat (3) @(posedge clk_evt);
    #1.0;
    send_fault();
    wait_cycles(40);
    expect_state(1, 0, "fault after rst_dsp_n");
    locate_fault(fault_edge, last1);
    apb_read(A_CONTROL, value);
    check(value == (PI_ENABLE | FAULT_MUTE), $sformatf("staged CONTROL %h after rst_dsp_n", value));
    commit(boundary);
    expect_state(1, 0, "commit after rst_dsp_n");
    wait_cycle(boundary + 40);
    check_span(boundary + 8, boundary + 40, NEVER, NEVER, "drive after rst_dsp_n");
    $display("resets: rst_dsp_n ended the mute, fault at edge %0d after it froze alone", fault_edge);

    // rst_dsp_n while muted and frozen, then rearm and mute once more
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE | CAPTURE_REARM);
    commit(boundary);
    wait_cycles(30);
    send_fault();
    wait_cycles(40);
    locate_fault(fault_edge, last1);
    expect_state(1, 1, "mute before rst_dsp_n");
    check_span(fault_edge - 20, cycle, fault_edge + 1, NEVER, "mute before rst_dsp_n");
    #0.5;
    rst_dsp_n = 0;
    cycle = -100000;
    repeat (12) @(posedge clk_dsp);
    release_dsp();
    wait_cycle(0);
    repeat (4) @(posedge clk_apb);
    expect_state(0, 0, "rst_dsp_n while muted");
    apb_write(A_CONTROL, PI_ENABLE | FAULT_MUTE);
    commit(boundary);
    wait_cycle(boundary + 60);
    expect_state(0, 0, "commit after rst_dsp_n while muted");
    check_span(boundary + 8, boundary + 60, NEVER, NEVER, "drive after rst_dsp_n while muted");
    send_fault();
    wait_cycles(40);
    locate_fault(fault_edge, last1);
    expect_state(1, 1, "mute after rst_dsp_n");
    check_span(fault_edge - 20, cycle, fault_edge + 1, NEVER, "mute after rst_dsp_n");
    $display("resets: rst_dsp_n while muted, fault at edge %0d after the commit muted again", fault_edge);
  endtask

  // Bit-exact case from the reference model, with its faults taken at their edges
  task automatic load_case(input string name);
    int fd;
    string path;
    foreach (vec_cfg[i]) vec_cfg[i] = 48'hFFFF_0000_0000;
    foreach (vec_evt[i]) vec_evt[i] = EVT_END;
    path = {"tests/cases/", name, ".len.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL %s: missing %s", test_name, path);
      $finish;
    end
    $fclose(fd);
    $readmemh(path, vec_len);
    vec_n = int'(vec_len[0]);
    if (vec_n <= 0 || vec_n > HISTORY - 64) begin
      $display("BENCH FAIL %s: bad length %0d in %s", test_name, vec_n, path);
      $finish;
    end
    foreach (vec_exp[i]) vec_exp[i] = 36'hF_FFFF_FFFF;
    foreach (vec_stim[i]) vec_stim[i] = {100{1'b1}};
    $readmemh({"tests/cases/", name, ".cfg.hex"}, vec_cfg);
    $readmemh({"tests/cases/", name, ".stim.hex"}, vec_stim);
    $readmemh({"tests/cases/", name, ".exp.hex"}, vec_exp);
    $readmemh({"tests/cases/", name, ".evt.hex"}, vec_evt);
    if (vec_stim[vec_n - 1] === {100{1'b1}} || vec_exp[vec_n - 1] === 36'hF_FFFF_FFFF || vec_evt[0] === EVT_END) begin
      $display("BENCH FAIL %s: %s vectors shorter than %0d lines or without faults", test_name, name, vec_n);
      $finish;
    end
    $display("case %s: %0d cycles", name, vec_n);
  endtask

  task automatic send_case_faults();
    for (int i = 0; i < 64 && vec_evt[i] !== EVT_END; i++) begin
      fault_at(int'(vec_evt[i]));
      $display("case: fault strobed in cycle %0d for edge %0d", strobe_cycle, vec_evt[i]);
    end
  endtask

  task automatic apply_commits();
    int writes;
    int boundary;
    logic [31:0] value;

    // Apply the configuration list up to its first later commit, then commit for boundary 480
    writes = 0;
    while (vec_cfg[writes][47:32] !== CFG_END && vec_cfg[writes][47:32] !== CFG_COMMIT_AT && writes < 1024) begin
      apb_write(vec_cfg[writes][47:32], vec_cfg[writes][31:0]);
      writes++;
    end
    apb_write(A_COMMIT, 32'h1);
    check(cycle < 400, $sformatf("configuration of %0d writes ended at cycle %0d, after cycle 400", writes, cycle));

    // Stage each later commit after the boundary before its own
    while (vec_cfg[writes][47:32] === CFG_COMMIT_AT && writes < 1024) begin
      boundary = int'(vec_cfg[writes][31:0]);
      writes++;
      check(boundary % TURN == 0 && cycle < boundary - 200, $sformatf("commit boundary %0d at cycle %0d", boundary, cycle));
      wait_cycle(boundary - TURN + 16);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b010, $sformatf("COMMIT %h before staging for boundary %0d", value, boundary));
      while (vec_cfg[writes][47:32] !== CFG_END && vec_cfg[writes][47:32] !== CFG_COMMIT_AT && writes < 1024) begin
        apb_write(vec_cfg[writes][47:32], vec_cfg[writes][31:0]);
        writes++;
      end
      apb_write(A_COMMIT, 32'h1);
      check(cycle < boundary - 64, $sformatf("commit for boundary %0d written at cycle %0d", boundary, cycle));
      wait_cycle(boundary + 32);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b010, $sformatf("COMMIT %h after boundary %0d", value, boundary));
      $display("case: commit loaded at boundary %0d", boundary);
    end
  endtask

  task automatic run_case(input string name);
    watchdog_ns = 1.0e5;
    load_case(name);

    // Measure the lag of an aimed fault, then start again from reset
    stim_mode = STIM_LOOP;
    power_up();
    calibrate();

    stim_mode = STIM_VECTOR;
    vec_check = 1;
    vec_mismatches = 0;
    power_up();
    fork
      apply_commits();
      send_case_faults();
    join
    for (int c = 1000; c < vec_n; c += 1000) begin
      wait_cycle(c);
      $display("case %s: cycle %0d, %0d mismatches", name, c, vec_mismatches);
    end
    wait_cycle(vec_n + 1);
    vec_check = 0;
    check(vec_mismatches == 0, $sformatf("%0d drive mismatches in case %s", vec_mismatches, name));
    $display("case %s: compared %0d cycles, %0d mismatches", name, vec_n, vec_mismatches);
  endtask

  // Run selection
  initial begin
    #2.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mute";
    $display("run %s, clk_dsp period %0.3f ns", test_name, period_dsp);
    case (test_name)
      "mute": run_mute();
      "edges": run_edges();
      "resets": run_resets();
      "restart": run_case("mute_restart");
      "clear": run_case("mute_clear");
      "faults": run_case("mute_edges");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    $display("run %s ended at %0t ns, cycle %0d, %0d errors", test_name, $realtime, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
