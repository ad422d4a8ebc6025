// Verona-LLRF top-level testbench

`timescale 1ns/1ps

module llrf_tb;

  localparam int HISTORY = 65536;
  localparam int TURN = 480;
  localparam int POLAR_PERIODS = 1024;

  localparam logic [15:0] CODE_MARKER = 16'h0070;
  localparam logic [15:0] CODE_FAULT = 16'h00E0;
  localparam logic [15:0] CODE_OTHER = 16'h0071;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_COMMIT = 16'h0008;
  localparam logic [15:0] A_SETPOINT = 16'h0010;
  localparam logic [15:0] A_KP = 16'h0014;
  localparam logic [15:0] A_KI = 16'h0018;
  localparam logic [15:0] A_COMB_GAIN = 16'h001C;
  localparam logic [15:0] A_COMB_COEF01 = 16'h0020;
  localparam logic [15:0] A_COMB_COEF23 = 16'h0024;
  localparam logic [15:0] A_COMB_COEF4 = 16'h0028;
  localparam logic [15:0] A_COMB_CONFIG = 16'h002C;
  localparam logic [15:0] A_FF_GAIN = 16'h0030;
  localparam logic [15:0] A_FF_CONFIG = 16'h0034;
  localparam logic [15:0] A_POLAR_GAIN = 16'h0038;
  localparam logic [15:0] A_POLAR_CONFIG = 16'h003C;
  localparam logic [15:0] A_POLAR_AMP_LIMIT = 16'h0040;
  localparam logic [15:0] A_POLAR_PHASE_LIMIT = 16'h0044;
  localparam logic [15:0] A_DRIVE_LIMIT = 16'h0048;
  localparam logic [15:0] A_TURN_LENGTH = 16'h004C;
  localparam logic [15:0] A_STATUS = 16'h0100;
  localparam logic [15:0] A_TURN_OFFSET = 16'h0104;
  localparam logic [15:0] A_CAPTURE_LAST = 16'h0108;
  localparam logic [15:0] A_POLAR_CORRECTION = 16'h010C;
  localparam logic [15:0] A_POLAR_STATE = 16'h0110;
  localparam logic [15:0] A_POSITION = 16'h0114;
  localparam logic [15:0] A_CAPTURE = 16'h4000;

  // Configuration list words that are not writes
  localparam logic [15:0] CFG_END = 16'hFFFF;
  localparam logic [15:0] CFG_COMMIT_AT = 16'hFFFE;

  localparam int ST_ALIGNED = 0;
  localparam int ST_ARMED = 1;
  localparam int ST_FROZEN = 2;
  localparam int ST_SWEEP = 3;
  localparam int ST_OFFSET_ERROR = 4;
  localparam int ST_OVERRUN = 5;
  localparam int ST_POLAR_HOLD = 6;

  localparam int STIM_ZERO = 0;
  localparam int STIM_VECTOR = 1;
  localparam int STIM_CONST = 2;
  localparam int STIM_RAMP = 3;
  localparam int STIM_POLAR = 4;
  localparam int STIM_CAVITY = 5;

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

  // Follow the clock multiplexers of the design
  bit functional_clocks = 1;
  logic dsp_clock;
  logic evt_clock;
  logic apb_clock;
  assign dsp_clock = test_mode ? scan_clk : clk_dsp;
  assign evt_clock = test_mode ? scan_clk : clk_evt;
  assign apb_clock = test_mode ? scan_clk : clk_apb;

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
  real watchdog_ns = 2.0e5;
  bit monitors_on = 0;

  // Cycle numbering
  // The release task sets cycle to -3 so that the third clk_dsp edge after release is cycle 0.
  // In test mode the reset synchronizers are bypassed, so the first edge after release is cycle 0.
  int cycle = -100000;
  int evt_count = 0;

  // Histories by cycle
  logic in_valid [HISTORY];
  logic signed [15:0] in_cav1_i [HISTORY];
  logic signed [15:0] in_cav1_q [HISTORY];
  logic signed [15:0] in_cav2_i [HISTORY];
  logic signed [15:0] in_cav2_q [HISTORY];
  logic signed [15:0] in_kly_i [HISTORY];
  logic signed [15:0] in_kly_q [HISTORY];
  logic obs_valid [HISTORY];
  logic signed [15:0] obs_i [HISTORY];
  logic signed [15:0] obs_q [HISTORY];
  int pos_hist [HISTORY];

  // Position model without alignment
  int model_pos = 0;
  int model_len = TURN;
  int model_len_next = TURN;

  // Stimulus control
  int stim_mode = STIM_ZERO;
  logic const_valid = 1;
  logic signed [15:0] const_cav_i = 0;
  logic signed [15:0] const_cav_q = 0;
  logic signed [15:0] const_kly_i = 0;
  logic signed [15:0] const_kly_q = 0;
  int impulse_cycle = -1;
  logic signed [15:0] impulse_value = 0;
  int noise_amplitude = 0;

  // Vector case
  logic [99:0] vec_stim [HISTORY];
  logic [35:0] vec_exp [HISTORY];
  logic [47:0] vec_cfg [1024];
  logic [31:0] vec_len [1];
  int vec_n = 0;
  bit vec_check = 0;
  int vec_mismatches = 0;

  // Latency by port behaviour
  int latency_queue [$];
  int latency_min = 1000000;
  int latency_max = -1;

  // Plants
  real plant_y_i = 0.0;
  real plant_y_q = 0.0;
  real plant_alpha = 0.5;
  int plant_delay = 5;
  real disturbance_i [TURN];
  real disturbance_q [TURN];
  real polar_gain_i = 0.9 * 0.984807753;
  real polar_gain_q = 0.9 * 0.173648178;
  int polar_plant_delay = 60;

  // Event bookkeeping
  int strobe_cycles [4];

  // Clocks with asynchronous phases
  initial begin
    void'($value$plusargs("period_ns=%f", period_dsp));
    #1.3;
    forever begin
      clk_dsp = functional_clocks;
      #(period_dsp / 2.0);
      clk_dsp = 0;
      #(period_dsp / 2.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      clk_evt = functional_clocks;
      #(period_evt / 2.0);
      clk_evt = 0;
      #(period_evt / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      clk_apb = functional_clocks;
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

  always @(posedge dsp_clock) cycle = cycle + 1;

  always @(posedge evt_clock) evt_count = evt_count + 1;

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

  function automatic int wrap_position(input int value, input int length);
    int r;
    r = value % length;
    if (r < 0) r += length;
    return r;
  endfunction

  function automatic int signed_offset(input int position, input int length);
    int r;
    r = wrap_position(position, length);
    if (r > length / 2) r -= length;
    return r;
  endfunction

  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] to16(input real value);
    longint r;
    r = longint'(value);
    return sat16(r);
  endfunction

  // Model the polar CORDIC bit for bit
  localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  function automatic int wrap16(input longint value);
    return int'($signed(value[15:0]));
  endfunction

  task automatic vectoring(input int vi, input int vq, output int magnitude, output int angle);
    int x;
    int y;
    int z;
    int t;
    x = vi * 4;
    y = vq * 4;
    z = 0;
    if (x < 0) begin
      t = x;
      if (y >= 0) begin
        x = y;
        y = -t;
        z = 16384;
      end else begin
        x = -y;
        y = t;
        z = -16384;
      end
    end
    for (int i = 0; i < 16; i++) begin
      t = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (t >>> i);
        z = z + ATAN[i];
      end else begin
        x = x - (y >>> i);
        y = y + (t >>> i);
        z = z - ATAN[i];
      end
    end
    magnitude = x;
    angle = wrap16(z);
  endtask

  // Rotate an amplitude by a binary angle into {c_q, c_i}
  function automatic logic [31:0] rotation(input int amplitude, input int phase);
    int x;
    int y;
    int z;
    int t;
    x = int'((longint'(amplitude) * 39797) >>> 14);
    y = 0;
    z = phase;
    if (z > 16384) begin
      y = x;
      x = 0;
      z = z - 16384;
    end else if (z < -16384) begin
      y = -x;
      x = 0;
      z = z + 16384;
    end
    for (int i = 0; i < 16; i++) begin
      t = x;
      if (z >= 0) begin
        x = x - (y >>> i);
        y = y + (t >>> i);
        z = z - ATAN[i];
      end else begin
        x = x + (y >>> i);
        y = y - (t >>> i);
        z = z + ATAN[i];
      end
    end
    return {sat16(longint'(y >>> 2)), sat16(longint'(x >>> 2))};
  endfunction

  // Histories wrap, so only the polar run, which looks back 61 cycles, may run past HISTORY cycles.
  function automatic int slot(input int c);
    return c & (HISTORY - 1);
  endfunction

  // Per-cycle drive check and stimulus
  always @(negedge dsp_clock) begin
    int k;
    int n;
    logic [35:0] expected;
    logic [99:0] word;
    logic signed [15:0] cav_i;
    logic signed [15:0] cav_q;
    logic signed [15:0] kly_i;
    logic signed [15:0] kly_q;
    logic valid;
    real x_i;
    real x_q;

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

    // Match valid drive samples to valid probe samples
    if (rst_dsp_n && k >= 0 && drive_valid === 1'b1) begin
      if (latency_queue.size() == 0) begin
        fail("valid drive sample without a probe sample");
      end else begin
        n = latency_queue.pop_front();
        if (k + 1 - n < latency_min) latency_min = k + 1 - n;
        if (k + 1 - n > latency_max) latency_max = k + 1 - n;
      end
    end

    // Inputs for the next edge
    n = k + 1;
    valid = 0;
    cav_i = 0;
    cav_q = 0;
    kly_i = 0;
    kly_q = 0;
    if (n == 0) begin
      model_pos = 0;
      model_len = TURN;
      model_len_next = TURN;
    end else if (n > 0) begin
      model_pos++;
      if (model_pos >= model_len) begin
        model_pos = 0;
        model_len = model_len_next;
      end
    end
    if (n >= 0) pos_hist[slot(n)] = model_pos;

    case (stim_mode)
      STIM_VECTOR: begin
        if (n >= 0 && n < vec_n) begin
          word = vec_stim[n];
          probe_valid <= word[96];
          probe_cav1_i <= word[95:80];
          probe_cav1_q <= word[79:64];
          probe_cav2_i <= word[63:48];
          probe_cav2_q <= word[47:32];
          probe_kly_i <= word[31:16];
          probe_kly_q <= word[15:0];
          valid = word[96];
          cav_i = word[95:80];
          cav_q = word[79:64];
          kly_i = word[31:16];
          kly_q = word[15:0];
          if (n >= 0) begin
            in_cav2_i[slot(n)] = word[63:48];
            in_cav2_q[slot(n)] = word[47:32];
          end
        end else begin
          probe_valid <= 0;
        end
      end
      STIM_CONST: begin
        valid = const_valid;
        cav_i = (n == impulse_cycle) ? impulse_value : const_cav_i;
        cav_q = const_cav_q;
        kly_i = const_kly_i;
        kly_q = const_kly_q;
      end
      STIM_RAMP: begin
        valid = (wrap_position(n, 11) != 5);
        cav_i = 16'(n * 5);
        cav_q = 16'(-n * 2);
        kly_i = 16'(n) ^ 16'h5A5A;
        kly_q = 16'(n * 7);
      end
      STIM_POLAR: begin
        valid = 1;
        x_i = 0.0;
        x_q = 0.0;
        if (n - polar_plant_delay - 1 >= 0) begin
          x_i = real'(obs_i[slot(n - polar_plant_delay - 1)]);
          x_q = real'(obs_q[slot(n - polar_plant_delay - 1)]);
        end
        kly_i = to16(polar_gain_i * x_i - polar_gain_q * x_q + real'($signed($urandom_range(2 * noise_amplitude)) - noise_amplitude));
        kly_q = to16(polar_gain_q * x_i + polar_gain_i * x_q + real'($signed($urandom_range(2 * noise_amplitude)) - noise_amplitude));
      end
      STIM_CAVITY: begin
        valid = 1;
        x_i = 0.0;
        x_q = 0.0;
        if (k - plant_delay >= 0) begin
          x_i = real'(obs_i[slot(k - plant_delay)]);
          x_q = real'(obs_q[slot(k - plant_delay)]);
        end
        plant_y_i = plant_y_i + plant_alpha * (x_i - plant_y_i);
        plant_y_q = plant_y_q + plant_alpha * (x_q - plant_y_q);
        cav_i = to16(plant_y_i + disturbance_i[model_pos]);
        cav_q = to16(plant_y_q + disturbance_q[model_pos]);
      end
      default: begin
      end
    endcase

    if (stim_mode != STIM_VECTOR) begin
      probe_valid <= valid;
      probe_cav1_i <= cav_i;
      probe_cav1_q <= cav_q;
      probe_cav2_i <= (stim_mode == STIM_RAMP) ? 16'(n * 3 + 7) : cav_i;
      probe_cav2_q <= (stim_mode == STIM_RAMP) ? 16'(1000 - n) : cav_q;
      probe_kly_i <= kly_i;
      probe_kly_q <= kly_q;
      if (n >= 0) begin
        in_cav2_i[slot(n)] = (stim_mode == STIM_RAMP) ? 16'(n * 3 + 7) : cav_i;
        in_cav2_q[slot(n)] = (stim_mode == STIM_RAMP) ? 16'(1000 - n) : cav_q;
      end
    end

    if (n >= 0) begin
      in_valid[slot(n)] = valid;
      in_cav1_i[slot(n)] = cav_i;
      in_cav1_q[slot(n)] = cav_q;
      in_kly_i[slot(n)] = kly_i;
      in_kly_q[slot(n)] = kly_q;
    end
    if (n >= 0 && valid) latency_queue.push_back(n);
  end

  // APB read data is zero outside a read completion
  always @(negedge apb_clock) begin
    if (monitors_on) begin
      if (!rst_apb_n && (apb_pready !== 1'b0 || apb_prdata !== 32'h0)) fail("APB response while its logic is in reset");
      if (apb_prdata !== 32'h0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready)) fail($sformatf("apb_prdata %h outside a read completion", apb_prdata));
    end
  end

  // APB access
  // An access is abandoned when rst_apb_n asserts or after wait_limit wait states; done then stays 0.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error, output int waits, output bit done,
                            input int wait_limit = 400);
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
      if (!rst_apb_n) break;
      if (apb_pready === 1'b1) begin
        done = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits >= wait_limit) break;
    end
    @(posedge apb_clock);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] read_data;
    bit error;
    bit done;
    int waits;
    apb_access(1, address, data, strobe, read_data, error, waits, done);
    if (!done) fail($sformatf("write %h did not complete", address));
    else if (error) fail($sformatf("write %h got PSLVERR", address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit done;
    int waits;
    apb_access(0, address, 32'h0, 4'h0, data, error, waits, done);
    if (!done) fail($sformatf("read %h did not complete", address));
    else if (error) fail($sformatf("read %h got PSLVERR", address));
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data = 32'hFFFF_FFFF);
    logic [31:0] read_data;
    bit error;
    bit done;
    int waits;
    apb_access(write, address, data, 4'hF, read_data, error, waits, done);
    if (!done) fail($sformatf("%s %h did not complete", write ? "write" : "read", address));
    else if (!error) fail($sformatf("%s %h completed without PSLVERR", write ? "write" : "read", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  // Commit and wait for COMMIT.done
  task automatic commit();
    apb_write(A_COMMIT, 32'h1);
    poll_commit();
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

  // Wait helpers
  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge dsp_clock);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge dsp_clock);
  endtask

  // Wait until the position model is inside [low, high] so that a commit loads at the next boundary
  // The model position read after a clk_dsp falling edge belongs to the sample of edge cycle + 1.
  task automatic wait_position(input int low, input int high);
    forever begin
      @(negedge dsp_clock);
      #0.1;
      if (model_pos >= low && model_pos <= high) break;
    end
  endtask

  task automatic next_boundary(output int boundary);
    @(negedge dsp_clock);
    #0.1;
    boundary = cycle + 1 + model_len - model_pos;
  endtask

  task automatic wait_after_edge(input int target);
    forever begin
      @(posedge dsp_clock);
      #0.5;
      if (cycle >= target) break;
    end
  endtask

  // Send codes on consecutive clk_evt cycles, starting just after an evt edge
  task automatic send_events(input logic [15:0] code0, input logic [15:0] code1, input logic [15:0] code2, input int count);
    logic [15:0] codes [3];
    codes[0] = code0;
    codes[1] = code1;
    codes[2] = code2;
    for (int i = 0; i < count; i++) begin
      evt_strobe = 1;
      evt_code = codes[i];
      @(posedge evt_clock);
      strobe_cycles[i] = cycle;
      #1.0;
    end
    evt_strobe = 0;
    evt_code = 16'($urandom);
  endtask

  task automatic send_events_now(input logic [15:0] code0, input logic [15:0] code1 = 0, input logic [15:0] code2 = 0, input int count = 1);
    @(posedge evt_clock);
    #1.0;
    send_events(code0, code1, code2, count);
  endtask

  task automatic wait_evt_count(input int target);
    forever begin
      @(posedge evt_clock);
      #1.0;
      if (evt_count >= target) break;
    end
  endtask

  // Resets
  task automatic assert_all_resets();
    rst_dsp_n = 0;
    rst_evt_n = 0;
    rst_apb_n = 0;
    cycle = -100000;
    latency_queue.delete();
  endtask

  task automatic release_dsp();
    @(negedge dsp_clock);
    rst_dsp_n = 1;
    cycle = test_mode ? -1 : -3;
    latency_queue.delete();
  endtask

  // Step off the clock edge so that the monitors never sample the reset in the same time step.
  task automatic assert_dsp();
    #0.5;
    rst_dsp_n = 0;
    cycle = -100000;
    latency_queue.delete();
  endtask

  task automatic power_up();
    assert_all_resets();
    repeat (6) @(posedge apb_clock);
    monitors_on = 1;
    @(negedge evt_clock);
    rst_evt_n = 1;
    @(negedge apb_clock);
    rst_apb_n = 1;
    release_dsp();
    wait_cycle(0);
    repeat (4) @(posedge apb_clock);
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

  // Expected capture words of sample n
  function automatic logic [63:0] expected_buffer0(input int n, input logic signed [15:0] setpoint_i, input logic signed [15:0] setpoint_q);
    longint sum_i;
    longint sum_q;
    logic signed [15:0] vsum_i;
    logic signed [15:0] vsum_q;
    logic signed [15:0] err_i;
    logic signed [15:0] err_q;
    sum_i = longint'(in_cav1_i[slot(n)]) + longint'(in_cav2_i[slot(n)]);
    sum_q = longint'(in_cav1_q[slot(n)]) + longint'(in_cav2_q[slot(n)]);
    vsum_i = 16'(sum_i >>> 1);
    vsum_q = 16'(sum_q >>> 1);
    err_i = in_valid[slot(n)] ? sat16(longint'(setpoint_i) - longint'(vsum_i)) : 16'sh0;
    err_q = in_valid[slot(n)] ? sat16(longint'(setpoint_q) - longint'(vsum_q)) : 16'sh0;
    return {vsum_i, vsum_q, err_i, err_q};
  endfunction

  function automatic logic [63:0] expected_buffer1(input int n);
    return {obs_i[slot(n + 8)], obs_q[slot(n + 8)], in_kly_i[slot(n)], in_kly_q[slot(n)]};
  endfunction

  // Bit-exact vector case
  string suffix_list [3] = '{".cfg.hex", ".stim.hex", ".exp.hex"};

  task automatic load_case(input string name);
    int fd;
    string path;
    foreach (vec_cfg[i]) vec_cfg[i] = 48'hFFFF_0000_0000;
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
    foreach (suffix_list[i]) begin
      path = {"tests/cases/", name, suffix_list[i]};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("BENCH FAIL %s: missing %s", test_name, path);
        $finish;
      end
      $fclose(fd);
    end
    $readmemh({"tests/cases/", name, ".cfg.hex"}, vec_cfg);
    $readmemh({"tests/cases/", name, ".stim.hex"}, vec_stim);
    $readmemh({"tests/cases/", name, ".exp.hex"}, vec_exp);
    if (vec_stim[vec_n - 1] === {100{1'b1}} || vec_exp[vec_n - 1] === 36'hF_FFFF_FFFF) begin
      $display("BENCH FAIL %s: %s vectors shorter than %0d lines", test_name, name, vec_n);
      $finish;
    end
    $display("case %s: %0d cycles", name, vec_n);
  endtask

  // Turn length in effect for a TURN_LENGTH value
  function automatic int clamped_length(input logic [31:0] value);
    int length;
    length = int'(value[9:0]);
    if (length < 256) length = 256;
    if (length > 512) length = 512;
    return length & ~1;
  endfunction

  task automatic run_case(input string name);
    int writes;
    int staged_length;
    int length;
    int loaded;
    load_case(name);
    stim_mode = STIM_VECTOR;
    vec_check = 1;
    vec_mismatches = 0;
    power_up();

    // Apply the configuration list up to its end or its first later commit, then commit
    writes = 0;
    staged_length = TURN;
    while (vec_cfg[writes][47:32] !== CFG_END && vec_cfg[writes][47:32] !== CFG_COMMIT_AT && writes < 1024) begin
      apb_write(vec_cfg[writes][47:32], vec_cfg[writes][31:0]);
      if (vec_cfg[writes][47:32] == A_TURN_LENGTH) staged_length = int'(vec_cfg[writes][31:0]);
      writes++;
    end
    apb_write(A_COMMIT, 32'h1);
    loaded = TURN;
    length = clamped_length(staged_length);
    model_len_next = length;
    check(cycle < 400, $sformatf("configuration of %0d writes ended at cycle %0d, after cycle 400", writes, cycle));
    $display("case %s: %0d writes, commit at cycle %0d", name, writes, cycle);
    wait_cycle(600);
    begin
      logic [31:0] value;
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b010, $sformatf("COMMIT %h after the boundary", value));
    end

    // Apply each later commit while the data flow
    while (vec_cfg[writes][47:32] === CFG_COMMIT_AT && writes < 1024) begin
      int boundary;
      int first;
      logic [31:0] value;
      boundary = int'(vec_cfg[writes][31:0]);
      writes++;
      first = writes;
      check(boundary > loaded && (boundary - loaded) % length == 0 && cycle < boundary - 200,
            $sformatf("commit boundary %0d at cycle %0d, turns of %0d from %0d", boundary, cycle, length, loaded));

      // Stage after the previous boundary, so the request can only load at this one
      wait_cycle(boundary - length + 16);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b010, $sformatf("COMMIT %h before staging for boundary %0d", value, boundary));
      while (vec_cfg[writes][47:32] !== CFG_END && vec_cfg[writes][47:32] !== CFG_COMMIT_AT && writes < 1024) begin
        apb_write(vec_cfg[writes][47:32], vec_cfg[writes][31:0]);
        if (vec_cfg[writes][47:32] == A_TURN_LENGTH) staged_length = int'(vec_cfg[writes][31:0]);
        writes++;
      end
      apb_write(A_COMMIT, 32'h1);
      loaded = boundary;
      length = clamped_length(staged_length);
      model_len_next = length;

      // Leave the request time to cross before the boundary edge
      check(cycle < boundary - 64, $sformatf("commit for boundary %0d written at cycle %0d", boundary, cycle));
      $display("case %s: %0d writes, commit at cycle %0d for boundary %0d", name, writes - first, cycle, boundary);
      wait_cycle(boundary - 24);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b001, $sformatf("COMMIT %h before boundary %0d", value, boundary));
      wait_cycle(boundary + 32);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b010, $sformatf("COMMIT %h after boundary %0d", value, boundary));
    end

    // Compare to the end
    for (int c = 1000; c < vec_n; c += 1000) begin
      wait_cycle(c);
      $display("case %s: cycle %0d, %0d mismatches", name, c, vec_mismatches);
    end
    wait_cycle(vec_n + 1);
    vec_check = 0;
    check(vec_mismatches == 0, $sformatf("%0d drive mismatches in case %s", vec_mismatches, name));
    $display("case %s: compared %0d cycles, %0d mismatches", name, vec_n, vec_mismatches);
  endtask

  // Runs

  task automatic run_workload();
    int valid_count;
    int first;
    watchdog_ns = 2.0e5;
    run_case("workload");
    first = 0;
    while (first < vec_n && !obs_valid[first]) first++;
    first += 100;
    check(first < vec_n - 1000, "workload has no steady state");
    valid_count = 0;
    for (int c = first; c < vec_n; c++) valid_count += obs_valid[c];
    check(latency_min == latency_max, $sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    $display("FIGURE drive_per_kcycle %0d", (valid_count * 1000 + (vec_n - first) / 2) / (vec_n - first));
    $display("FIGURE latency_cycles %0d", latency_max);

    // Reset and run the case whose later commits change every setting while the loop runs
    // Step off the clock edge so that the drive monitor never samples the reset in the same time step.
    #0.5;
    run_case("reconfig");
  endtask

  task automatic run_latency();
    int start;
    int response;
    logic signed [15:0] baseline;
    watchdog_ns = 2.5e5;
    run_case("latency");
    check(latency_min == latency_max, $sformatf("latency varies from %0d to %0d", latency_min, latency_max));

    // Impulse through the proportional path alone
    const_valid = 1;
    const_cav_i = 0;
    const_cav_q = 0;
    stim_mode = STIM_CONST;
    apb_write(A_SETPOINT, 32'h0);
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_KI, 32'h0);
    apb_write(A_DRIVE_LIMIT, 32'h7FFF);
    apb_write(A_CONTROL, 32'h1);
    commit();
    wait_cycles(50);
    start = cycle + 20;
    impulse_value = 16'sd1000;
    impulse_cycle = start;
    wait_cycle(start + 40);
    baseline = obs_i[start + 2];
    response = -1;
    for (int c = start; c < start + 40; c++) begin
      if (obs_i[c] != baseline) begin
        response = c;
        break;
      end
    end
    check(response >= 0, "no response to the impulse");
    if (response >= 0) begin
      check(response + 1 - start == 9, $sformatf("impulse latency %0d cycles", response + 1 - start));
      check(32'(obs_i[response]) - 32'(baseline) == -1000, $sformatf("impulse response %0d from baseline %0d", obs_i[response], baseline));
      check(obs_i[response + 1] == baseline, "impulse response longer than one sample");
      $display("impulse latency %0d cycles", response + 1 - start);
    end
    $display("FIGURE latency_cycles %0d", latency_max);

    // Commit a set with comb and polar loops active at constant probes
    const_cav_i = 16'sd1000;
    const_cav_q = -16'sd500;
    const_kly_i = 16'sd3000;
    const_kly_q = 0;
    apb_write(A_SETPOINT, {16'd2000, 16'd1500});
    apb_write(A_KP, {16'd256, 16'd2048});
    apb_write(A_KI, 32'h0);
    apb_write(A_COMB_GAIN, {16'd4096, 16'd1024});
    apb_write(A_COMB_COEF01, {16'd16384, 16'd8192});
    apb_write(A_COMB_COEF23, {16'd0, 16'd4096});
    apb_write(A_COMB_COEF4, 32'h0);
    apb_write(A_COMB_CONFIG, 32'h0000_0003);
    apb_write(A_FF_GAIN, 32'h0);
    apb_write(A_FF_CONFIG, 32'h0);
    apb_write(A_POLAR_GAIN, 32'h0);
    apb_write(A_POLAR_CONFIG, 32'h0000_000A);
    apb_write(A_POLAR_AMP_LIMIT, 32'h6000_2AAB);
    apb_write(A_POLAR_PHASE_LIMIT, 32'd8192);
    apb_write(A_DRIVE_LIMIT, 32'h6000);
    apb_write(A_TURN_LENGTH, TURN);
    apb_write(A_CONTROL, 32'h13);
    commit();
    wait_cycles(3 * TURN + 2 * 512);
    begin
      logic signed [15:0] steady_i;
      logic signed [15:0] steady_q;
      int first;
      logic [31:0] value;

      // Stage a different value in every register, without a commit
      first = cycle - TURN;
      steady_i = obs_i[slot(cycle - 1)];
      steady_q = obs_q[slot(cycle - 1)];
      $display("latency: steady drive %0d %0d before the staged writes", steady_i, steady_q);
      apb_write(A_SETPOINT, {16'd500, 16'd3000});
      apb_write(A_KP, {16'd1024, 16'd4096});
      apb_write(A_KI, {16'hFFC0, 16'd64});
      apb_write(A_COMB_GAIN, {16'd1024, 16'd8192});
      apb_write(A_COMB_COEF01, {16'd1000, 16'd30000});
      apb_write(A_COMB_COEF23, {16'd0, 16'hC000});
      apb_write(A_COMB_COEF4, 32'h0000_4000);
      apb_write(A_COMB_CONFIG, 32'h0000_0210);
      apb_write(A_FF_GAIN, 32'h7FFF_7FFF);
      apb_write(A_FF_CONFIG, 32'd20);
      apb_write(A_POLAR_GAIN, 32'hFFFF_FFFF);
      apb_write(A_POLAR_CONFIG, 32'h0001_0020);
      apb_write(A_POLAR_AMP_LIMIT, 32'h3000_3000);
      apb_write(A_POLAR_PHASE_LIMIT, 32'd100);
      apb_write(A_DRIVE_LIMIT, 32'h0100);
      apb_write(A_TURN_LENGTH, 32'd400);
      apb_write(A_CONTROL, 32'h1F);

      // Compare over more than a turn and a polar period after the last write
      wait_cycles(TURN + 2 * 512);
      for (int c = first; c < cycle - 1; c++) begin
        if (obs_i[slot(c)] != steady_i || obs_q[slot(c)] != steady_q) begin
          fail($sformatf("drive %0d %0d in cycle %0d after staged writes without a commit, steady %0d %0d",
               obs_i[slot(c)], obs_q[slot(c)], c, steady_i, steady_q));
          break;
        end
      end
      apb_read(A_POSITION, value);
      check(value[25:16] == TURN, $sformatf("length %0d after staging 400 without a commit", value[25:16]));
      $display("latency: drive steady for %0d cycles with staged writes", cycle - 1 - first);

      // Commit, which takes the staged set
      model_len_next = 400;
      commit();
      wait_cycles(2 * 512);
      apb_read(A_POSITION, value);
      check(value[25:16] == 400, $sformatf("length %0d after the commit of 400", value[25:16]));
      for (int c = cycle - 400; c < cycle - 1; c++) begin
        if (obs_i[slot(c)] > 256 || obs_i[slot(c)] < -256 || obs_q[slot(c)] > 256 || obs_q[slot(c)] < -256) begin
          fail($sformatf("drive %0d %0d in cycle %0d beyond the committed limit 256", obs_i[slot(c)], obs_q[slot(c)], c));
          break;
        end
      end
      check(obs_i[slot(cycle - 2)] != steady_i || obs_q[slot(cycle - 2)] != steady_q, "drive unchanged by the commit");
      $display("latency: commit took the staged set, drive %0d %0d", obs_i[slot(cycle - 2)], obs_q[slot(cycle - 2)]);
    end
  endtask

  task automatic run_saturation();
    watchdog_ns = 2.5e5;
    run_case("saturation");

    // Reset and run the mirrored case, which reaches the other integrator and polar limits
    // Step off the clock edge so that the drive monitor never samples the reset in the same time step.
    #0.5;
    run_case("limits");
  endtask

  task automatic run_comb_dither();
    int start;
    longint sum;
    real mean;
    watchdog_ns = 3.0e5;
    run_case("comb_dither");
    start = (vec_n / TURN - 1) * TURN;
    check(start >= 21 * TURN, $sformatf("comb_dither case ends at cycle %0d, before turn 21", vec_n));
    sum = 0;
    for (int c = start; c < start + TURN; c++) sum += longint'(obs_i[c]);
    mean = real'(sum) / real'(TURN);
    $display("comb_dither: mean drive over turn %0d is %0.3f", start / TURN, mean);
    check(mean >= 6.0 && mean <= 8.0, $sformatf("mean drive %0.3f not within 1 LSB of 7", mean));
  endtask

  // Register description for the APB run
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  register_t staged [17] = '{
    '{A_CONTROL, 32'h0000_003F, 32'h0},
    '{A_SETPOINT, 32'hFFFF_FFFF, 32'h0},
    '{A_KP, 32'hFFFF_FFFF, 32'h0},
    '{A_KI, 32'hFFFF_FFFF, 32'h0},
    '{A_COMB_GAIN, 32'hFFFF_FFFF, 32'h0},
    '{A_COMB_COEF01, 32'hFFFF_FFFF, 32'h0},
    '{A_COMB_COEF23, 32'hFFFF_FFFF, 32'h0},
    '{A_COMB_COEF4, 32'h0000_FFFF, 32'h0},
    '{A_COMB_CONFIG, 32'h0000_0F7F, 32'h0},
    '{A_FF_GAIN, 32'hFFFF_FFFF, 32'h0},
    '{A_FF_CONFIG, 32'h0000_007F, 32'h0},
    '{A_POLAR_GAIN, 32'hFFFF_FFFF, 32'h0},
    '{A_POLAR_CONFIG, 32'hFFFF_007F, 32'h0},
    '{A_POLAR_AMP_LIMIT, 32'hFFFF_FFFF, 32'h6000_2AAB},
    '{A_POLAR_PHASE_LIMIT, 32'h0000_7FFF, 32'd8192},
    '{A_DRIVE_LIMIT, 32'h0000_7FFF, 32'd32767},
    '{A_TURN_LENGTH, 32'h0000_03FF, 32'd480}
  };

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] shadow_copy [17];
    logic [31:0] pattern;
    logic [31:0] expected;
    bit error;
    bit done;
    int waits;
    int position_first;
    int cycle_first;
    logic [15:0] unmapped [9] = '{16'h000C, 16'h0050, 16'h00FC, 16'h0118, 16'h0200, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
    logic [15:0] read_only [9] = '{A_ID, A_STATUS, A_TURN_OFFSET, A_CAPTURE_LAST, A_POLAR_CORRECTION, A_POLAR_STATE, A_POSITION,
                                   A_CAPTURE, 16'h5FFC};
    watchdog_ns = 1.5e5;
    stim_mode = STIM_RAMP;
    power_up();

    // Check ID and reset values without wait states
    apb_access(0, A_ID, 0, 0, value, error, waits, done);
    check(done && !error && value == 32'h4C4C_5246, $sformatf("ID %h error %b", value, error));
    check(waits == 0, $sformatf("ID read took %0d wait states", waits));
    apb_access(0, A_ID | 16'h0003, 0, 0, value, error, waits, done);
    check(done && !error && value == 32'h4C4C_5246, "ID at byte offset 3");
    foreach (staged[i]) begin
      apb_access(0, staged[i].address, 0, 0, value, error, waits, done);
      check(done && !error && value == staged[i].reset_value, $sformatf("register %h reads %h after reset", staged[i].address, value));
      check(waits == 0, $sformatf("staged read %h took %0d wait states", staged[i].address, waits));
    end
    apb_read(A_COMMIT, value);
    check(value == 0, $sformatf("COMMIT %h after reset", value));
    $display("apb: ID and reset values checked");

    // Write every staged register with each byte strobe alone
    foreach (staged[i]) begin
      if (staged[i].address == A_CONTROL) continue;
      apb_write(staged[i].address, 32'h0);
      expected = 32'h0;
      for (int lane = 0; lane < 4; lane++) begin
        pattern = $urandom;
        apb_write(staged[i].address, pattern, 4'(1 << lane));
        expected[lane * 8 +: 8] = pattern[lane * 8 +: 8];
        apb_read(staged[i].address, value);
        check(value == (expected & staged[i].mask), $sformatf("register %h reads %h after strobe %0d, expected %h", staged[i].address, value, lane, expected & staged[i].mask));
      end
      apb_write(staged[i].address, 32'hFFFF_FFFF);
      apb_read(staged[i].address, value);
      check(value == staged[i].mask, $sformatf("register %h reads %h after all ones", staged[i].address, value));
      pattern = $urandom;
      apb_write(staged[i].address, pattern, 4'h0);
      apb_read(staged[i].address, value);
      check(value == staged[i].mask, $sformatf("register %h changed by a write without strobes", staged[i].address));
    end
    apb_write(A_CONTROL, 32'hFFFF_FCFF);
    apb_read(A_CONTROL, value);
    check(value == 32'h3F, $sformatf("CONTROL reads %h", value));
    apb_write(A_CONTROL, 32'h0000_0015, 4'h1);
    apb_read(A_CONTROL, value);
    check(value == 32'h15, $sformatf("CONTROL reads %h after byte write", value));
    $display("apb: staged writes with strobes checked");

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i]);
      apb_expect_error(1, unmapped[i]);
    end
    foreach (read_only[i]) apb_expect_error(1, read_only[i]);
    apb_read(A_ID, value);
    check(value == 32'h4C4C_5246, "ID changed by a write");
    $display("apb: unmapped and read-only addresses checked");

    // Stage a harmless set and commit, with writes refused while pending
    foreach (staged[i]) begin
      pattern = staged[i].reset_value;
      if (staged[i].address == A_TURN_LENGTH) pattern = 32'd500;
      if (staged[i].address == A_SETPOINT) pattern = 32'h1234_5678;
      apb_write(staged[i].address, pattern);
      shadow_copy[i] = pattern & staged[i].mask;
    end
    wait_position(30, 60);
    apb_write(A_COMMIT, 32'h1);
    apb_read(A_COMMIT, value);
    check(value[0] == 1 && value[1] == 0, $sformatf("COMMIT %h right after the request", value));
    foreach (staged[i]) apb_expect_error(1, staged[i].address, 32'hA5A5_A5A5);
    apb_expect_error(1, A_COMMIT, 32'h1);
    foreach (staged[i]) begin
      apb_read(staged[i].address, value);
      check(value == shadow_copy[i], $sformatf("register %h changed during a pending commit: %h", staged[i].address, value));
    end
    while (1) begin
      apb_read(A_COMMIT, value);
      if (!value[0]) break;
    end
    check(value[2:0] == 3'b010, $sformatf("COMMIT %h after the load", value));
    model_len = 500;
    model_len_next = 500;
    apb_read(A_POSITION, value);
    check(value[25:16] == 500, $sformatf("POSITION length %0d after commit of 500", value[25:16]));
    $display("apb: commit and pending refusal checked");

    // Readback registers with wait states
    apb_access(0, A_STATUS, 0, 0, value, error, waits, done);
    check(done && !error, "STATUS read");
    check(waits >= 1, $sformatf("STATUS read without wait state"));
    $display("apb: STATUS %h after %0d wait states", value, waits);
    apb_access(0, A_POSITION, 0, 0, value, error, waits, done);
    check(done && !error && waits >= 1, "POSITION read");
    position_first = value[8:0];
    cycle_first = cycle;
    apb_read(A_POLAR_CORRECTION, value);
    check(value == 32'h0000_4000, $sformatf("POLAR_CORRECTION %h", value));
    apb_read(A_POLAR_STATE, value);
    check(value == 32'h0000_4000, $sformatf("POLAR_STATE %h", value));
    apb_read(A_TURN_OFFSET, value);
    check(value == 0, $sformatf("TURN_OFFSET %h", value));
    apb_read(A_CAPTURE_LAST, value);
    wait_cycles(137);
    apb_read(A_POSITION, value);
    begin
      int advance;
      advance = wrap_position(int'(value[8:0]) - position_first, 500);
      check(value[8:0] < 500, $sformatf("position %0d beyond the length", value[8:0]));
      check(advance >= (cycle - cycle_first) - 10 && advance <= (cycle - cycle_first) + 10,
            $sformatf("position advanced %0d in %0d cycles", advance, cycle - cycle_first));
    end

    // Capture readback refused while not frozen
    apb_access(0, capture_address(0, 5, 0), 0, 0, value, error, waits, done);
    check(done && error && value == 0, $sformatf("capture read while not frozen: error %b data %h", error, value));

    // Turn length clamp
    begin
      int lengths [4] = '{601, 255, 481, 480};
      int clamped [4] = '{512, 256, 480, 480};
      foreach (lengths[i]) begin
        apb_write(A_TURN_LENGTH, lengths[i]);
        commit();
        apb_read(A_POSITION, value);
        check(value[25:16] == clamped[i], $sformatf("TURN_LENGTH %0d gives length %0d", lengths[i], value[25:16]));
        check(value[8:0] < clamped[i], $sformatf("position %0d with length %0d", value[8:0], clamped[i]));
      end
    end
    $display("apb: turn length clamp checked");

    // Pin the polar state at its limits with a constant klystron vector at +90 degrees
    stim_mode = STIM_CONST;
    const_valid = 1;
    const_cav_i = -16'sd1000;
    const_cav_q = 0;
    const_kly_i = 0;
    const_kly_q = 16'sd8000;
    apb_write(A_SETPOINT, 32'h0);
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_POLAR_GAIN, 32'hFFFF_0000);
    apb_write(A_POLAR_CONFIG, 32'h0000_0008);
    apb_write(A_POLAR_AMP_LIMIT, 32'h3000_3000);
    apb_write(A_POLAR_PHASE_LIMIT, 32'd300);
    apb_write(A_CONTROL, 32'h11);
    commit();
    wait_cycles(8 * 512);

    // Freeze the capture and leave an offset, so every readback register holds its own value
    send_events_now(CODE_FAULT);
    wait_cycles(30);
    send_events_now(CODE_MARKER);
    wait_cycles(30);
    begin
      int order [5][6] = '{'{0, 1, 2, 3, 4, 5}, '{5, 4, 3, 2, 1, 0}, '{2, 0, 4, 1, 5, 3}, '{3, 5, 1, 4, 0, 2}, '{4, 2, 5, 0, 3, 1}};
      logic [15:0] readback [6] = '{A_STATUS, A_TURN_OFFSET, A_CAPTURE_LAST, A_POLAR_CORRECTION, A_POLAR_STATE, A_POSITION};
      logic [31:0] expected_value [6];
      int offset;
      int last0;
      int position_cycle;
      int position_value;

      // Take the offset and capture addresses from their first readings
      apb_read(A_TURN_OFFSET, value);
      check(value[31:10] == 0, $sformatf("TURN_OFFSET %h has reserved bits set", value));
      offset = int'($signed(value[9:0]));
      expected_value[1] = value;
      apb_read(A_CAPTURE_LAST, value);
      last0 = value[8:0];
      expected_value[2] = {7'd0, 9'(wrap_position(last0 - 7, TURN)), 7'd0, 9'(last0)};
      check(last0 < TURN && value == expected_value[2], $sformatf("CAPTURE_LAST %h", value));
      expected_value[0] = 32'h04 | ((offset > 1 || offset < -1) ? 32'h10 : 32'h0);
      expected_value[3] = rotation(16'h3000, -300);
      expected_value[4] = {16'(-300), 16'h3000};
      $display("apb: readback values %h %h %h %h %h, offset %0d", expected_value[0], expected_value[1], expected_value[2],
               expected_value[3], expected_value[4], offset);

      // Read the six registers in several orders
      position_cycle = -1;
      position_value = 0;
      foreach (order[round]) begin
        foreach (order[round][i]) begin
          int index;
          index = order[round][i];
          apb_access(0, readback[index], 0, 0, value, error, waits, done);
          check(done && !error, $sformatf("readback %h: done %b error %b", readback[index], done, error));
          if (readback[index] == A_POSITION) begin
            check(value[31:26] == 0 && value[15:9] == 0 && value[25:16] == TURN && value[8:0] < TURN,
                  $sformatf("POSITION %h in round %0d", value, round));
            if (position_cycle >= 0) begin
              int advance;
              advance = wrap_position(int'(value[8:0]) - position_value, TURN) + TURN * ((cycle - position_cycle) / TURN);
              check(advance >= cycle - position_cycle - 10 && advance <= cycle - position_cycle + 10,
                    $sformatf("position advanced %0d in %0d cycles", advance, cycle - position_cycle));
            end
            position_cycle = cycle;
            position_value = value[8:0];
          end else begin
            check(value == expected_value[index], $sformatf("readback %h reads %h in round %0d, expected %h",
                  readback[index], value, round, expected_value[index]));
          end
        end
        $display("apb: readback round %0d checked", round);
      end
    end
  endtask

  // Status helpers
  task automatic expect_status(input int bit_index, input bit level, input string what);
    logic [31:0] value;
    read_status(value);
    check(value[bit_index] == level, $sformatf("STATUS %h, expected %s = %b", value, what, level));
  endtask

  task automatic read_offset(output int offset);
    logic [31:0] value;
    apb_read(A_TURN_OFFSET, value);
    offset = int'($signed(value[9:0]));
  endtask

  // Find the cycle of the last sample written at a buffer0 address from its ramp contents
  task automatic freeze_sample(input int reference_cycle, output int last0, output int sample);
    logic [31:0] value;
    logic [63:0] word;
    int found;
    apb_read(A_CAPTURE_LAST, value);
    last0 = value[8:0];
    read_capture(0, last0, word);
    found = -1;
    for (int n = reference_cycle + 40; n > reference_cycle - 2 * TURN && n >= 0; n--) begin
      if (word[63:32] == expected_buffer0(n, 0, 0) >> 32) begin
        found = n;
        break;
      end
    end
    sample = found;
    check(found >= 0, $sformatf("buffer0 word %0d holds %h, no recent sample", last0, word));
    check(value[24:16] == 9'(wrap_position(last0 - 7, model_len)), $sformatf("CAPTURE_LAST %h: buffers not 7 samples apart", value));
  endtask

  task automatic rearm();
    logic [31:0] control;
    apb_read(A_CONTROL, control);
    apb_write(A_CONTROL, control | 32'h200);
    commit();
    apb_read(A_CONTROL, control);
    check(control[9] == 0, "capture_rearm not cleared by the commit");
    expect_status(ST_FROZEN, 0, "frozen after rearm");
  endtask

  // Alignment as measured by the bench
  int align_sample = 0;
  int align_latency = 0;

  function automatic int aligned_position(input int n);
    return wrap_position(n - align_sample, TURN);
  endfunction

  function automatic int expected_offset(input int strobe_cycle);
    return signed_offset(aligned_position(strobe_cycle + align_latency), TURN);
  endfunction

  // Send a marker timed so that its offset comes out near target
  task automatic marker_at(input int target);
    forever begin
      @(negedge dsp_clock);
      #0.1;
      if (aligned_position(cycle + 1 + align_latency) == wrap_position(target, TURN)) break;
    end
    send_events(CODE_MARKER, 0, 0, 1);
  endtask

  task automatic run_events();
    int align_strobe;
    int last0;
    int sample;
    int offset;
    int expected;
    int marker_edge;
    int base;
    bit large_seen;
    int lag;
    int first_lag;
    logic [31:0] value;
    logic [31:0] control;
    watchdog_ns = 8.0e5;
    stim_mode = STIM_RAMP;
    power_up();

    // Run comb and feedforward so that memory reads reach the drive
    control = 32'h0F;
    apb_write(A_KP, 32'h0000_0100);
    apb_write(A_COMB_GAIN, 32'h0000_1000);
    apb_write(A_COMB_COEF01, 32'h0000_4000);
    apb_write(A_COMB_CONFIG, 32'h0000_0205);
    apb_write(A_FF_GAIN, 32'h0000_0800);
    apb_write(A_FF_CONFIG, 32'd12);
    apb_write(A_CONTROL, control);
    commit();

    // Arm and align
    apb_write(A_CONTROL, control | 32'h100);
    commit();
    apb_read(A_CONTROL, value);
    check(value == control, $sformatf("CONTROL %h after the arm commit", value));
    read_status(value);
    check(value[ST_ARMED] && !value[ST_ALIGNED], $sformatf("STATUS %h after arm", value));
    wait_position(100, 120);
    send_events_now(CODE_MARKER);
    align_strobe = strobe_cycles[0];
    marker_edge = evt_count;
    wait_cycles(20);
    read_status(value);
    check(value[ST_ALIGNED] && !value[ST_ARMED] && value[ST_SWEEP], $sformatf("STATUS %h after the arming marker", value));

    // Measure the alignment from the capture contents
    send_events_now(CODE_FAULT);
    wait_cycles(20);
    expect_status(ST_FROZEN, 1, "frozen");
    freeze_sample(cycle, last0, sample);
    align_sample = sample - last0;
    while (align_sample - TURN > align_strobe) align_sample -= TURN;
    while (align_sample < align_strobe) align_sample += TURN;
    align_latency = align_sample - align_strobe;
    $display("events: marker sampled in cycle %0d, position 0 at sample %0d", align_strobe, align_sample);
    check(align_latency >= 2 && align_latency <= 12, $sformatf("alignment %0d cycles after the marker", align_latency));
    rearm();

    // Send markers once per turn with clk_evt slightly slow, so the marker phase crosses clk_dsp edges
    base = marker_edge + 500 * ((evt_count + 20 - marker_edge) / 500 + 1);
    wait_evt_count(base - 1);
    period_evt = 8.0020;
    for (int i = 0; i < 7; i++) begin
      if (i > 0) wait_evt_count(base + 500 * i - 1);
      send_events(CODE_MARKER, 0, 0, 1);
      wait_cycles(30);
      read_offset(offset);
      check(offset >= -1 && offset <= 1, $sformatf("offset %0d for a marker on time", offset));
      apb_read(A_POSITION, value);
      lag = wrap_position(aligned_position(cycle) - int'(value[8:0]), TURN);
      if (i == 0) first_lag = lag;

      // Readback words are taken when clk_dsp serves the request and then held, so they are at least three clk_apb edges old here.
      check(lag >= 7, $sformatf("POSITION only %0d cycles behind the aligned count: readback word not held", lag));
      check(lag >= first_lag - 2 && lag <= first_lag + 2, $sformatf("POSITION %0d in cycle %0d, %0d cycles behind the aligned count, first %0d",
            value[8:0], cycle, lag, first_lag));
      $display("events: marker %0d on time in cycle %0d, offset %0d, POSITION %0d cycles behind", i, strobe_cycles[0], offset, lag);
    end
    period_evt = 8.0;
    read_status(value);
    check(!value[ST_OFFSET_ERROR] && !value[ST_OVERRUN] && value[ST_ALIGNED], $sformatf("STATUS %h after markers on time", value));

    // Check that the count neither repeated nor skipped
    send_events_now(CODE_FAULT);
    wait_cycles(20);
    freeze_sample(cycle, last0, sample);
    check(aligned_position(sample) == last0, $sformatf("position %0d of sample %0d, expected %0d: count slipped",
          last0, sample, aligned_position(sample)));
    for (int w = 0; w < TURN; w += 60) begin
      logic [63:0] word;
      int n;
      n = sample - wrap_position(last0 - w, TURN);
      read_capture(0, w, word);
      check(word == expected_buffer0(n, 0, 0), $sformatf("buffer0 word %0d %h, expected sample %0d", w, word, n));
    end
    rearm();

    // Send markers early and late against the aligned count
    large_seen = 0;
    begin
      int shifts [17] = '{1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 8, -8, 0};
      foreach (shifts[i]) begin
        if (i == 16) wait_cycles(TURN);
        marker_at(shifts[i]);
        wait_cycles(30);
        read_offset(offset);
        expected = expected_offset(strobe_cycles[0]);
        check(offset >= expected - 1 && offset <= expected + 1 && expected >= shifts[i] - 1 && expected <= shifts[i] + 1,
              $sformatf("marker shifted by %0d: offset %0d, expected %0d", shifts[i], offset, expected));
        if (offset > 1 || offset < -1) large_seen = 1;
        expect_status(ST_OFFSET_ERROR, large_seen, "offset_error");
      end
      read_status(value);
      check(value[ST_ALIGNED] && value[ST_OFFSET_ERROR] && !value[ST_OVERRUN], $sformatf("STATUS %h after shifted markers", value));
    end
    $display("events: shifted markers checked");

    // Send an unrelated code, a marker and a fault on consecutive cycles at phase steps across the beat
    base = evt_count + 40;
    for (int i = 0; i < 12; i++) begin
      int target;
      target = base + 1024 * i;
      while (target <= evt_count + 2) target += 25;
      wait_evt_count(target - 1);
      send_events(CODE_OTHER, CODE_MARKER, CODE_FAULT, 3);
      wait_cycles(30);
      read_status(value);
      check(value[ST_FROZEN] && !value[ST_OVERRUN], $sformatf("burst %0d: STATUS %h", i, value));
      read_offset(offset);
      expected = expected_offset(strobe_cycles[1]);
      check(offset >= expected - 1 && offset <= expected + 1, $sformatf("burst %0d: offset %0d, expected %0d", i, offset, expected));
      freeze_sample(cycle, last0, sample);
      check(sample - strobe_cycles[2] >= -2 && sample - strobe_cycles[2] <= 10, $sformatf("burst %0d: freeze at sample %0d, fault in cycle %0d",
            i, sample, strobe_cycles[2]));
      $display("events: burst %0d at evt cycle %0d, offset %0d, freeze %0d cycles after the fault", i, target, offset, sample - strobe_cycles[2]);
      rearm();
      wait_cycles(100);
      expect_status(ST_FROZEN, 0, "frozen again without a fault");
    end

    // Realign with markers early and late, which moves the count by a few cycles
    begin
      int jumps [8] = '{1, -1, 2, -2, 4, -4, 8, -8};
      foreach (jumps[i]) begin
        apb_write(A_CONTROL, control | 32'h100);
        commit();
        expect_status(ST_ARMED, 1, "armed");
        marker_at(jumps[i]);
        wait_cycles(25);
        read_status(value);
        check(value[ST_ALIGNED] && !value[ST_ARMED] && (value[ST_SWEEP] || jumps[i] == 1 || jumps[i] == -1),
              $sformatf("STATUS %h after realignment by %0d", value, jumps[i]));
        align_sample = strobe_cycles[0] + align_latency;
      end
      marker_at(0);
      wait_cycles(30);
      read_offset(offset);
      check(offset >= -2 && offset <= 2, $sformatf("offset %0d after realignment", offset));
    end
    $display("events: realignment checked");

    // Find a marker phase that the free-running count sees at position 0
    // Set 500 clk_evt cycles to exactly one turn of clk_dsp, so the phase holds from marker to marker.
    period_evt = period_dsp * TURN / 500.0;
    begin
      int target;
      int zeros;
      bit sweep_seen;
      int polls;
      int start;
      target = evt_count + 100;
      zeros = 0;
      for (int i = 0; i < 12 && zeros < 2; i++) begin
        wait_evt_count(target - 1);
        send_events(CODE_MARKER, 0, 0, 1);
        wait_cycles(30);
        read_offset(offset);
        zeros = (offset == 0) ? zeros + 1 : 0;
        target += 500 - offset;
      end
      check(zeros == 2, "no marker phase with offset 0 found");

      // Arm, then send the marker at that phase, which must not start a sweep
      apb_write(A_CONTROL, control | 32'h100);
      commit();
      expect_status(ST_ARMED, 1, "armed");
      while (target <= evt_count + 20) target += 500;
      wait_evt_count(target - 1);
      send_events(CODE_MARKER, 0, 0, 1);
      sweep_seen = 0;
      polls = 0;
      start = cycle;
      fork
        begin
          wait_evt_count(target + 500 - 1);
          send_events(CODE_MARKER, 0, 0, 1);
        end
        while (cycle < start + 600) begin
          read_status(value);
          polls++;
          if (value[ST_SWEEP]) sweep_seen = 1;
        end
      join
      check(!sweep_seen, "sweep started by an alignment that kept the count");
      check(value[ST_ALIGNED] && !value[ST_ARMED], $sformatf("STATUS %h after the alignment at position 0", value));
      read_offset(offset);
      check(offset == 0, $sformatf("offset %0d for the marker after the alignment at position 0", offset));
      $display("events: alignment at position 0, no sweep in %0d STATUS reads over %0d cycles", polls, cycle - start);
    end
    period_evt = 8.0;

    // Send two markers on consecutive cycles, so the second arrives before the first is acknowledged
    expect_status(ST_OVERRUN, 0, "marker_overrun");
    marker_at(100);
    wait_cycles(TURN / 2);
    @(posedge evt_clock);
    #1.0;
    send_events(CODE_MARKER, CODE_MARKER, 0, 2);
    wait_cycles(30);
    read_offset(offset);
    expected = expected_offset(strobe_cycles[0]);
    check(offset >= expected - 1 && offset <= expected + 2, $sformatf("offset %0d after two markers, expected %0d", offset, expected));
    expect_status(ST_OVERRUN, 1, "marker_overrun");
    $display("events: marker overrun checked");
  endtask

  task automatic run_capture();
    int fault_cycle;
    int last0;
    int last1;
    int sample;
    logic [31:0] value;
    logic [63:0] word;
    bit error;
    bit done;
    int waits;
    watchdog_ns = 1.0e6;
    stim_mode = STIM_RAMP;
    power_up();
    apb_write(A_SETPOINT, 32'hF448_1388);
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_CONTROL, 32'h1);
    commit();
    wait_cycles(700);

    // Refused while writing
    apb_access(0, capture_address(1, 17, 1), 0, 0, value, error, waits, done);
    check(done && error && value == 0, $sformatf("capture read while not frozen: error %b data %h", error, value));
    read_status(value);
    check(!value[ST_FROZEN], "frozen before any fault");

    for (int round = 0; round < 2; round++) begin
      wait_cycles(TURN + 150 + 77 * round);
      send_events_now(CODE_FAULT);
      fault_cycle = strobe_cycles[0];
      wait_cycles(20);
      read_status(value);
      check(value[ST_FROZEN], $sformatf("STATUS %h after fault", value));
      apb_read(A_CAPTURE_LAST, value);
      last0 = value[8:0];
      last1 = value[24:16];
      sample = -1;
      for (int n = fault_cycle + 12; n >= fault_cycle - 2; n--) begin
        if (pos_hist[slot(n)] == last0) sample = n;
      end
      check(sample >= 0, $sformatf("CAPTURE_LAST %0d does not follow the fault in cycle %0d", last0, fault_cycle));
      check(last1 == wrap_position(last0 - 7, TURN), $sformatf("CAPTURE_LAST buffer1 %0d, buffer0 %0d", last1, last0));
      $display("capture: fault in cycle %0d, last sample %0d at %0d", fault_cycle, sample, last0);

      // Compare words against what the bench drove and saw
      for (int step = 0; step < ((round == 0) ? TURN : 24) && sample >= 0; step++) begin
        int word_index;
        int n0;
        int n1;
        word_index = (round == 0 || step < 4) ? wrap_position(last0 - 1 + step, TURN) : wrap_position(last0 + step * 41, TURN);
        n0 = sample - wrap_position(last0 - word_index, TURN);
        n1 = (sample - 7) - wrap_position(last1 - word_index, TURN);
        read_capture(0, word_index, word);
        check(word == expected_buffer0(n0, 16'sh1388, -16'sh0BB8), $sformatf("buffer0 word %0d %h, expected %h of sample %0d",
              word_index, word, expected_buffer0(n0, 16'sh1388, -16'sh0BB8), n0));
        read_capture(1, word_index, word);
        check(word == expected_buffer1(n1), $sformatf("buffer1 word %0d %h, expected %h of sample %0d", word_index, word, expected_buffer1(n1), n1));
      end

      // Stays frozen under further faults
      send_events_now(CODE_FAULT);
      wait_cycles(30);
      apb_read(A_CAPTURE_LAST, value);
      check(value[8:0] == last0 && value[24:16] == last1, "CAPTURE_LAST moved while frozen");
      rearm();
      wait_cycles(20);
      apb_read(A_CAPTURE_LAST, value);
      apb_access(0, capture_address(0, 3, 0), 0, 0, value, error, waits, done);
      check(done && error, "capture read after rearm not refused");
    end

    // Fault shortly before the boundary whose commit rearms, so the rearm comes later and wins
    // The freeze edge is three after the last sample written, measured above from the fault's strobe.
    begin
      int leads [4] = '{2, 3, 4, 6};
      int lag;
      lag = sample - fault_cycle;
      foreach (leads[i]) begin
        int boundary;
        int freeze_edge;
        logic [31:0] control;
        wait_position(100, 200);
        apb_read(A_CONTROL, control);
        apb_write(A_CONTROL, control | 32'h200);
        next_boundary(boundary);
        apb_write(A_COMMIT, 32'h1);
        wait_cycle(boundary - leads[i] - lag - 4);
        send_events(CODE_FAULT, 0, 0, 1);
        freeze_edge = strobe_cycles[0] + lag + 3;
        poll_commit();
        read_status(value);
        check(freeze_edge > boundary - 2 || !value[ST_FROZEN], $sformatf("STATUS %h after a fault near edge %0d and a rearm at boundary %0d",
              value, freeze_edge, boundary));
        $display("capture: fault near edge %0d, rearm at boundary %0d, frozen %b", freeze_edge, boundary, value[ST_FROZEN]);
        if (value[ST_FROZEN]) rearm();
      end
    end
  endtask

  task automatic configure_resets_set(input logic [31:0] kp, input int length);
    apb_write(A_SETPOINT, 32'h0);
    apb_write(A_KP, kp);
    apb_write(A_TURN_LENGTH, length);
    apb_write(A_CONTROL, 32'h1);
  endtask

  task automatic check_drive(input int first, input int last, input int expected_i, input string what);
    #0.2;
    if (last >= cycle) last = cycle - 1;
    for (int c = first; c <= last; c++) begin
      if (obs_i[c] != 16'(expected_i) || obs_q[c] != 0) begin
        fail($sformatf("%s: drive %0d %0d in cycle %0d, expected %0d", what, obs_i[c], obs_q[c], c, expected_i));
        break;
      end
    end
  endtask

  task automatic pulse_dsp_reset(input int hold);
    assert_dsp();
    repeat (hold) @(posedge dsp_clock);
    release_dsp();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    int offset;
    int offset_before;
    int align_cycle;
    int boundary;
    int last0;
    watchdog_ns = 8.0e5;
    stim_mode = STIM_CONST;
    const_valid = 1;
    const_cav_i = 16'sd1000;
    const_cav_q = 0;
    power_up();
    configure_resets_set(32'h0000_0800, TURN);
    commit();
    wait_cycles(20);
    check_drive(cycle - 10, cycle, -1000, "configured drive");

    // rst_dsp_n alone after odd and even event counts
    for (int count = 1; count <= 2; count++) begin
      for (int i = 0; i < count; i++) begin
        send_events_now(CODE_MARKER);
        repeat (40) @(posedge evt_clock);
        send_events_now(CODE_FAULT);
        repeat (40) @(posedge evt_clock);
      end
      fork
        apb_access(0, A_KP, 0, 0, value, error, waits, done);
        begin
          repeat (2) @(posedge apb_clock);
          #3.0;
          assert_dsp();
        end
      join
      check(done && !error && value == 32'h800, "staged read across a dsp reset");
      apb_access(0, A_STATUS, 0, 0, value, error, waits, done);
      check(done && error, "readback accepted while the dsp logic is in reset");
      check(waits == 0, $sformatf("readback refused after %0d wait states while the dsp logic is in reset", waits));
      apb_access(1, A_COMMIT, 1, 4'hF, value, error, waits, done);
      check(done && error, "commit accepted while the dsp logic is in reset");
      check(waits == 0, $sformatf("commit refused after %0d wait states while the dsp logic is in reset", waits));
      send_events_now(CODE_FAULT);
      repeat (10) @(posedge dsp_clock);
      release_dsp();
      wait_cycle(0);
      repeat (4) @(posedge evt_clock);
      #1.0;
      wait_cycles(100);
      read_status(value);
      check(value[5:0] == 6'b001000, $sformatf("STATUS %h after dsp reset with %0d events", value, count));
      read_offset(offset);
      check(offset == 0, $sformatf("TURN_OFFSET %0d after dsp reset: phantom marker", offset));
      apb_read(A_POSITION, value);
      check(value[25:16] == TURN, "length after dsp reset");
      check_drive(8, cycle, 0, "drive after dsp reset");
      $display("resets: dsp reset after %0d events, no phantom event", count);
    end

    // An event in the first cycles after the dsp reset ends arrives once
    pulse_dsp_reset(8);
    wait_cycle(0);
    repeat (3) @(posedge evt_clock);
    #1.0;
    send_events(CODE_FAULT, 0, 0, 1);
    wait_cycles(30);
    apb_read(A_CAPTURE_LAST, value);
    last0 = value[8:0];
    check(last0 - wrap_position(strobe_cycles[0], TURN) >= -2 && last0 - wrap_position(strobe_cycles[0], TURN) <= 10,
          $sformatf("freeze at position %0d after a fault in cycle %0d", last0, strobe_cycles[0]));
    expect_status(ST_FROZEN, 1, "frozen");
    // The reset cleared the alignment, so this marker is ignored
    send_events_now(CODE_MARKER);
    wait_cycles(30);
    read_offset(offset);
    check(offset == 0, $sformatf("offset %0d for a marker in cycle %0d before the first alignment", offset, strobe_cycles[0]));
    expect_status(ST_OFFSET_ERROR, 0, "offset_error");
    configure_resets_set(32'h0000_0800, TURN);
    rearm();

    // Align the counter, so that the markers below are compared
    apb_write(A_CONTROL, 32'h101);
    commit();
    send_events_now(CODE_MARKER);
    align_cycle = strobe_cycles[0];
    wait_cycles(30);
    expect_status(ST_ALIGNED, 1, "aligned");

    // rst_evt_n alone after odd and even marker counts
    for (int count = 1; count <= 2; count++) begin
      for (int i = 0; i < count; i++) begin
        send_events_now(CODE_MARKER);
        repeat (60) @(posedge evt_clock);
      end
      read_offset(offset_before);
      @(posedge evt_clock);
      #2.0;
      rst_evt_n = 0;
      repeat (3) @(posedge evt_clock);
      #1.0;
      send_events(CODE_FAULT, CODE_MARKER, 0, 2);
      repeat (5) @(posedge evt_clock);
      @(negedge evt_clock);
      rst_evt_n = 1;
      wait_cycles(100);
      read_status(value);
      check(!value[ST_FROZEN], "fault during or after evt reset froze the capture");
      read_offset(offset);
      check(offset == offset_before, $sformatf("TURN_OFFSET %0d after evt reset, %0d before: phantom marker", offset, offset_before));
      check_drive(cycle - 200, cycle, -1000, "drive across evt reset");

      // First evt cycle after the reset ends
      @(negedge evt_clock);
      rst_evt_n = 0;
      repeat (2) @(posedge evt_clock);
      @(negedge evt_clock);
      rst_evt_n = 1;
      repeat (2) @(posedge evt_clock);
      #1.0;
      send_events(CODE_MARKER, CODE_FAULT, 0, 2);
      wait_cycles(30);
      read_offset(offset);
      check(signed_offset(offset - strobe_cycles[0] + align_cycle, TURN) >= -8 && signed_offset(offset - strobe_cycles[0] + align_cycle, TURN) <= 8,
            $sformatf("offset %0d for a marker in the first evt cycle, cycle %0d, aligned by a marker in cycle %0d", offset, strobe_cycles[0], align_cycle));
      apb_read(A_CAPTURE_LAST, value);
      last0 = value[8:0];
      check(signed_offset(last0 - strobe_cycles[1] + align_cycle, TURN) >= -12 && signed_offset(last0 - strobe_cycles[1] + align_cycle, TURN) <= 8,
            $sformatf("freeze at position %0d after a fault in cycle %0d, aligned by a marker in cycle %0d", last0, strobe_cycles[1], align_cycle));
      rearm();
      $display("resets: evt reset after %0d markers, no phantom event", count);
    end

    // Return to the free-running count that the rest of this run assumes
    pulse_dsp_reset(8);
    wait_cycle(0);
    configure_resets_set(32'h0000_0800, TURN);
    commit();
    wait_cycles(300);

    // rst_apb_n alone during a readback and with events flowing
    fork
      apb_access(0, A_STATUS, 0, 0, value, error, waits, done);
      begin
        @(posedge apb_clock);
        @(posedge apb_clock);
        #3.0;
        rst_apb_n = 0;
      end
    join
    check(!done, "readback completed across an apb reset");
    send_events_now(CODE_MARKER);
    apb_access(0, A_ID, 0, 0, value, error, waits, done, 8);
    check(!done, "access accepted while the apb logic is in reset");
    @(negedge apb_clock);
    rst_apb_n = 1;
    @(posedge apb_clock);
    apb_access(0, A_STATUS, 0, 0, value, error, waits, done);
    check(done && !error, "first readback after the apb reset");
    apb_read(A_KP, value);
    check(value == 32'h800, $sformatf("staged KP %h after apb reset alone", value));
    apb_read(A_COMMIT, value);
    check(value[2:0] == 0, $sformatf("COMMIT %h after apb reset", value));
    check_drive(cycle - 100, cycle, -1000, "drive across apb reset");
    $display("resets: apb reset alone checked");

    // rst_apb_n around the boundary of a commit that changes length and gain
    for (int shift = -3; shift <= 1; shift++) begin
      bit loaded;
      wait_position(100, 200);
      configure_resets_set(32'h0000_1000, 512);
      next_boundary(boundary);
      apb_write(A_COMMIT, 32'h1);
      model_len_next = 512;
      wait_after_edge(boundary + shift);
      rst_apb_n = 0;
      repeat (4) @(posedge apb_clock);
      @(negedge apb_clock);
      rst_apb_n = 1;
      @(posedge apb_clock);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 0, $sformatf("COMMIT %h after apb reset", value));
      apb_read(A_POSITION, value);
      loaded = (value[25:16] == 512);
      check(value[25:16] == 512 || value[25:16] == TURN, $sformatf("length %0d after torn commit", value[25:16]));
      if (!loaded) model_len = TURN;
      model_len_next = TURN;
      wait_cycle(boundary + 60);
      check_drive(boundary + 1, boundary + 6, -1000, "drive before the boundary");
      check_drive(boundary + 7, boundary + 60, loaded ? -2000 : -1000, $sformatf("drive after apb reset at offset %0d, loaded %b", shift, loaded));
      $display("resets: apb reset at boundary offset %0d, set loaded %b", shift, loaded);
      wait_position(100, 200);
      configure_resets_set(32'h0000_0800, TURN);
      commit();
      apb_read(A_POSITION, value);
      check(value[25:16] == TURN, "length restored");
    end

    // rst_apb_n for the shortest pulse while the commit acknowledge is up
    // The offsets step through the handshake after the load edge: acknowledge rising, request dropped,
    // acknowledge falling. The set has loaded in full, and the next commit must wait for the next boundary.
    for (int shift = 2; shift <= 12; shift += 2) begin
      wait_position(100, 200);
      configure_resets_set(32'h0000_1000, TURN);
      next_boundary(boundary);
      apb_write(A_COMMIT, 32'h1);
      wait_after_edge(boundary + shift);
      rst_apb_n = 0;
      #80.0;
      rst_apb_n = 1;
      repeat (2) @(posedge apb_clock);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 0, $sformatf("COMMIT %h after an apb reset at offset %0d", value, shift));

      // Commit the old gain again
      apb_write(A_CONTROL, 32'h1);
      apb_write(A_KP, 32'h0000_0800);
      apb_write(A_COMMIT, 32'h1);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b001, $sformatf("COMMIT %h after the apb reset at offset %0d, before the next boundary", value, shift));
      wait_cycle(boundary + TURN + 60);
      apb_read(A_COMMIT, value);
      check(value[2:0] == 3'b010, $sformatf("COMMIT %h after the next boundary, apb reset at offset %0d", value, shift));
      check_drive(boundary + 7, boundary + TURN + 6, -2000, $sformatf("drive after apb reset at offset %0d", shift));
      check_drive(boundary + TURN + 7, boundary + TURN + 60, -1000, $sformatf("drive after the commit that followed offset %0d", shift));
      $display("resets: 80 ns apb reset at offset %0d after the load, next commit loaded at cycle %0d", shift, boundary + TURN);
    end

    // Start an access in the first clk_apb cycle after an 80 ns rst_apb_n
    // Its setup phase is sampled before the logic leaves reset, so it must wait and then complete.
    wait_cycles(20);
    rst_apb_n = 0;
    #80.0;
    rst_apb_n = 1;
    apb_access(0, A_COMMIT, 0, 0, value, error, waits, done, 40);
    check(done && !error && value[2:0] == 0,
          $sformatf("access in the first cycle after an apb reset: done %b error %b data %h after %0d wait states", done, error, value, waits));
    apb_read(A_KP, value);
    check(value == 32'h800, $sformatf("staged KP %h after the first access", value));
    $display("resets: access in the first cycle after an apb reset, done %b after %0d wait states", done, waits);

    // rst_dsp_n while a readback waits
    fork
      apb_access(0, A_POSITION, 0, 0, value, error, waits, done);
      begin
        @(posedge apb_clock);
        @(posedge apb_clock);
        #2.0;
        assert_dsp();
        repeat (12) @(posedge dsp_clock);
        release_dsp();
      end
    join
    check(done && error, $sformatf("readback across a dsp reset: done %b error %b", done, error));
    wait_cycle(0);
    repeat (3) @(posedge apb_clock);
    apb_access(0, A_POSITION, 0, 0, value, error, waits, done);
    check(done && !error, "first readback after the dsp reset");
    $display("resets: dsp reset during a readback checked");

    // rst_dsp_n during a pending commit
    wait_cycles(20);
    wait_position(100, 200);
    configure_resets_set(32'h0000_0C00, 512);
    apb_write(A_COMMIT, 32'h1);
    wait_cycles(30);
    pulse_dsp_reset(6);
    wait_cycle(10);
    repeat (4) @(posedge apb_clock);
    apb_read(A_COMMIT, value);
    check(value[2:0] == 3'b100, $sformatf("COMMIT %h after dsp reset during a pending commit", value));
    apb_read(A_POSITION, value);
    check(value[25:16] == TURN, $sformatf("length %0d after cancelled commit", value[25:16]));
    wait_cycle(40);
    check_drive(10, 40, 0, "drive after cancelled commit");
    configure_resets_set(32'h0000_0800, TURN);
    commit();
    wait_cycles(20);
    check_drive(cycle - 10, cycle, -1000, "drive after a new commit");

    // rst_dsp_n at every point of a readback, which completes once with PSLVERR or with the served word
    for (int step = 0; step < 2 * 72; step++) begin
      bit capture_read;
      real delay;
      capture_read = step >= 72;
      delay = 2.0 + 5.0 * (step % 72);
      @(posedge apb_clock);
      #0.5;
      fork
        apb_access(0, capture_read ? capture_address(0, 9, 0) : A_POSITION, 0, 0, value, error, waits, done);
        begin
          #(delay);
          assert_dsp();
          repeat (10) @(posedge dsp_clock);
          release_dsp();
        end
      join
      if (capture_read) begin
        check(done && error && value == 0, $sformatf("capture read with rst_dsp_n %0.1f ns after its start: done %b error %b data %h",
              delay, done, error, value));
      end else begin
        check(done && ((error && value == 0) || (!error && value[25:16] == TURN && value[15:9] == 0 && value[8:0] < TURN)),
              $sformatf("POSITION read with rst_dsp_n %0.1f ns after its start: done %b error %b data %h", delay, done, error, value));
      end
      wait_cycle(0);
      repeat (4) @(posedge apb_clock);
    end
    $display("resets: dsp reset at every point of a readback checked");

    // Load a comb set whose delay is 100, then reset the dsp logic alone
    stim_mode = STIM_RAMP;
    apb_write(A_KP, 32'h0);
    apb_write(A_COMB_GAIN, 32'h0000_2000);
    apb_write(A_COMB_COEF01, 32'h0000_8000);
    apb_write(A_COMB_COEF23, 32'h0);
    apb_write(A_COMB_COEF4, 32'h0);
    apb_write(A_COMB_CONFIG, 32'd100);
    apb_write(A_CONTROL, 32'h2);
    commit();
    pulse_dsp_reset(10);

    // Commit the same staged set for boundary 1440, so the history read one turn back holds errors
    // With c0 = -1.0, w = 0 and g = 1.0 the drive is minus the error read by tap 0, which takes its delay at n - 6.
    wait_cycle(2 * TURN + 16);
    apb_write(A_COMMIT, 32'h1);
    boundary = 3 * TURN;
    wait_cycle(boundary + 60);
    for (int n = boundary - 8; n <= boundary + 40; n++) begin
      logic [63:0] history;
      logic signed [15:0] expected_i;
      logic signed [15:0] expected_q;
      expected_i = 0;
      expected_q = 0;
      if (n >= boundary + 3) begin
        history = expected_buffer0(n - TURN + ((n >= boundary + 7) ? 100 : 0), 0, 0);
        expected_i = sat16(-longint'($signed(history[31:16])));
        expected_q = sat16(-longint'($signed(history[15:0])));
      end
      if (obs_i[n + 8] != expected_i || obs_q[n + 8] != expected_q) begin
        fail($sformatf("comb drive of sample %0d is %0d %0d, expected %0d %0d with delay %0d", n, obs_i[n + 8], obs_q[n + 8],
             expected_i, expected_q, (n >= boundary + 7) ? 100 : 0));
        break;
      end
    end
    $display("resets: comb delay back at 0 after a dsp reset");
  endtask

  // Polar loop against a klystron of 0.9 at +10 degrees with 60 samples of delay
  task automatic run_polar();
    logic [31:0] value;
    int period;
    int amplitude;
    int phase;
    real predicted_amplitude [POLAR_PERIODS + 2];
    real predicted_phase [POLAR_PERIODS + 2];
    real magnitude;
    real ka;
    real kph;
    int previous_amplitude;
    int previous_phase;
    logic [31:0] hold_correction;
    watchdog_ns = 8.0e6;
    stim_mode = STIM_POLAR;
    noise_amplitude = 300;
    power_up();
    apb_write(A_SETPOINT, 32'h0);
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_POLAR_GAIN, 32'hFFFF_FFFF);
    apb_write(A_POLAR_CONFIG, {16'd2000, 16'd64});
    apb_write(A_CONTROL, 32'h11);
    commit();

    // Hold while the drive is zero and the klystron channel carries noise
    // The rotation of unity leaves one LSB of c_q, so the correction is compared with its first reading.
    for (int i = 0; i < 5; i++) begin
      wait_cycles(512);
      apb_read(A_POLAR_STATE, value);
      check(value == 32'h0000_4000, $sformatf("POLAR_STATE %h with zero drive", value));
      apb_read(A_POLAR_CORRECTION, value);
      if (i == 0) hold_correction = value;
      check(value == hold_correction, $sformatf("POLAR_CORRECTION %h with zero drive, first %h", value, hold_correction));
      check($signed(value[15:0]) >= 16382 && $signed(value[15:0]) <= 16386 && $signed(value[31:16]) >= -2 && $signed(value[31:16]) <= 2,
            $sformatf("POLAR_CORRECTION %h not unity", value));
      expect_status(ST_POLAR_HOLD, 1, "polar_hold");
    end
    $display("polar: correction held at unity with noise only");

    // Setpoint step, then follow the integrators period by period
    noise_amplitude = 4;
    apb_write(A_SETPOINT, 32'd20000);
    commit();
    // Predict the integrators from their update law, one update per decimation period
    ka = 65535.0;
    kph = 65535.0;
    magnitude = 20000.0 * 4.0 * 1.646760258;
    predicted_amplitude[0] = 16384.0;
    predicted_phase[0] = 0.0;
    for (int j = 1; j <= POLAR_PERIODS + 1; j++) begin
      predicted_amplitude[j] = predicted_amplitude[j - 1] + magnitude * (1.0 - 0.9 * predicted_amplitude[j - 1] / 16384.0) * ka / 65536.0 / 256.0;
      predicted_phase[j] = predicted_phase[j - 1] - (1820.44 + predicted_phase[j - 1]) * kph / 65536.0 / 256.0;
    end

    // Follow the correction, allowing one partial update in the period that holds the step
    previous_amplitude = 16384;
    previous_phase = 0;
    period = (cycle + 511) / 512;
    for (int j = 0; j < POLAR_PERIODS; j++) begin
      real slack;
      wait_cycle(512 * (period + j) + 200);
      apb_read(A_POLAR_STATE, value);
      amplitude = value[15:0];
      phase = int'($signed(value[31:16]));
      slack = 12.0 + 0.02 * (predicted_amplitude[j + 1] - 16384.0);
      if (j % 64 == 0) $display("polar: period %0d amplitude %0d phase %0d, predicted %0.0f..%0.0f %0.0f..%0.0f", j, amplitude, phase,
        predicted_amplitude[j], predicted_amplitude[j + 1], predicted_phase[j], predicted_phase[j + 1]);
      check(amplitude >= previous_amplitude - 2 && phase <= previous_phase + 2, $sformatf("polar correction moved away from the target: %0d %0d", amplitude, phase));
      check(amplitude <= 18204 + 40 && phase >= -1820 - 20, $sformatf("polar correction overshoots: %0d %0d", amplitude, phase));
      check(real'(amplitude) >= predicted_amplitude[j] - slack && real'(amplitude) <= predicted_amplitude[j + 1] + slack,
            $sformatf("amplitude %0d outside %0.0f..%0.0f in period %0d", amplitude, predicted_amplitude[j], predicted_amplitude[j + 1], j));
      slack = 12.0 - 0.02 * predicted_phase[j + 1];
      check(real'(phase) <= predicted_phase[j] + slack && real'(phase) >= predicted_phase[j + 1] - slack,
            $sformatf("phase %0d outside %0.0f..%0.0f in period %0d", phase, predicted_phase[j + 1], predicted_phase[j], j));
      previous_amplitude = amplitude;
      previous_phase = phase;
    end
    $display("polar: after %0d periods amplitude %0d (%0.4f) phase %0d (%0.2f degrees)", POLAR_PERIODS, amplitude, real'(amplitude) / 16384.0,
             phase, real'(phase) * 360.0 / 65536.0);

    // Four phase time constants of 256 periods leave 1.8% of the step, plus the CORDIC's few LSB
    check(amplitude >= 18204 - 40 && amplitude <= 18204 + 40, $sformatf("amplitude %0d not settled at 18204", amplitude));
    check(phase <= -1780 && phase >= -1835, $sformatf("phase %0d not near -1820", phase));
    expect_status(ST_POLAR_HOLD, 0, "polar_hold");
    apb_read(A_POLAR_CORRECTION, value);
    begin
      real angle;
      angle = real'(phase) * 2.0 * 3.14159265358979 / 65536.0;
      check($signed(value[15:0]) >= int'(real'(amplitude) * $cos(angle)) - 8 && $signed(value[15:0]) <= int'(real'(amplitude) * $cos(angle)) + 8 &&
            $signed(value[31:16]) >= int'(real'(amplitude) * $sin(angle)) - 8 && $signed(value[31:16]) <= int'(real'(amplitude) * $sin(angle)) + 8,
            $sformatf("POLAR_CORRECTION %h for amplitude %0d phase %0d", value, amplitude, phase));
    end

    // Turn the klystron to 0.9 at +150 degrees and restart the loop from unity with a wide phase limit
    polar_gain_i = -0.9 * 0.866025404;
    polar_gain_q = 0.9 * 0.5;
    apb_write(A_POLAR_GAIN, 32'hFFFF_4000);
    apb_write(A_POLAR_PHASE_LIMIT, 32'd32767);
    apb_write(A_CONTROL, 32'h01);
    commit();
    wait_cycles(2 * 512);
    apb_read(A_POLAR_STATE, value);
    check(value == 32'h0000_4000, $sformatf("POLAR_STATE %h with the loop off", value));
    apb_write(A_CONTROL, 32'h11);
    commit();

    // Follow the integrators exactly, with a_d fixed at the P term (20000, 0) and a_k summed from the probes
    // The commit loads at the boundary before its done, so the first enabled update is at the end of that period.
    begin
      longint amp_acc;
      longint ph_acc;
      int mag_d;
      int ph_d;
      int mag_k;
      int ph_k;
      int first;
      int below;
      longint sum_i;
      longint sum_q;
      real angle;
      first = (TURN * (cycle / TURN)) / 512;
      amp_acc = 16384 << 8;
      ph_acc = 0;
      below = 0;
      vectoring(20000, 0, mag_d, ph_d);
      for (int j = first; j < first + 320 && below < 8; j++) begin
        wait_cycle(512 * j + 64 + 256 + 2);
        sum_i = 0;
        sum_q = 0;
        for (int n = 512 * j + 64; n < 512 * j + 64 + 256; n++) begin
          sum_i += longint'(in_kly_i[slot(n)]);
          sum_q += longint'(in_kly_q[slot(n)]);
        end
        vectoring(int'(sum_i >>> 8), int'(sum_q >>> 8), mag_k, ph_k);
        if ((mag_d >>> 2) >= 2000 && (mag_k >>> 2) >= 2000) begin
          amp_acc += (longint'(mag_d - mag_k) * 16384) >>> 16;
          if (amp_acc < longint'(16'h2AAB) << 8) amp_acc = longint'(16'h2AAB) << 8;
          if (amp_acc > longint'(16'h6000) << 8) amp_acc = longint'(16'h6000) << 8;
          ph_acc += (longint'(wrap16(ph_d - ph_k)) * 65535) >>> 16;
          if (ph_acc < -(longint'(32767) << 8)) ph_acc = -(longint'(32767) << 8);
          if (ph_acc > longint'(32767) << 8) ph_acc = longint'(32767) << 8;
        end
        wait_cycle(512 * (j + 1) + 200);
        apb_read(A_POLAR_STATE, value);
        check(value == {16'(ph_acc >>> 8), 16'(amp_acc >>> 8)}, $sformatf("POLAR_STATE %h in period %0d, expected amplitude %0d phase %0d",
              value, j - first, amp_acc >>> 8, ph_acc >>> 8));
        phase = int'($signed(value[31:16]));
        amplitude = value[15:0];
        apb_read(A_POLAR_CORRECTION, value);
        check(value == rotation(int'(amp_acc >>> 8), int'(ph_acc >>> 8)), $sformatf("POLAR_CORRECTION %h in period %0d, expected %h",
              value, j - first, rotation(int'(amp_acc >>> 8), int'(ph_acc >>> 8))));
        if (phase < -16384) below++;
        if ((j - first) % 32 == 0) $display("polar: +150 degrees, period %0d amplitude %0d phase %0d", j - first, amplitude, phase);
      end
      check(below >= 8, $sformatf("phase %0d not below -16384 after the plant turned to +150 degrees", phase));

      // Check the correction against the amplitude and phase within the CORDIC residual
      // Angle steps end at 1 of 65536, and x, y lose 2 LSB in the final shift, so 8 LSB covers both.
      angle = real'(phase) * 2.0 * 3.14159265358979 / 65536.0;
      check($signed(value[15:0]) >= int'(real'(amplitude) * $cos(angle)) - 8 && $signed(value[15:0]) <= int'(real'(amplitude) * $cos(angle)) + 8 &&
            $signed(value[31:16]) >= int'(real'(amplitude) * $sin(angle)) - 8 && $signed(value[31:16]) <= int'(real'(amplitude) * $sin(angle)) + 8,
            $sformatf("POLAR_CORRECTION %h for amplitude %0d phase %0d", value, amplitude, phase));
      $display("polar: phase %0d (%0.1f degrees) amplitude %0d, correction %h", phase, real'(phase) * 360.0 / 65536.0, amplitude, value);
    end
  endtask

  task automatic set_disturbance();
    for (int p = 0; p < TURN; p++) begin
      disturbance_i[p] = 3000.0 * $sin(2.0 * 3.14159265 * 2.0 * p / TURN) + 1500.0 * $cos(2.0 * 3.14159265 * 5.0 * p / TURN);
      disturbance_q[p] = 2000.0 * $cos(2.0 * 3.14159265 * 3.0 * p / TURN);
    end
  endtask

  function automatic real turn_error(input int first, input real setpoint);
    real sum;
    real e_i;
    real e_q;
    sum = 0.0;
    for (int c = first; c < first + TURN; c++) begin
      e_i = setpoint - real'(in_cav1_i[c]);
      e_q = -real'(in_cav1_q[c]);
      sum += e_i * e_i + e_q * e_q;
    end
    return $sqrt(sum / TURN);
  endfunction

  task automatic learn_turns(input int turns, output real first_error, output real last_error);
    real error_now;
    real error_before;
    error_before = 1.0e9;
    for (int t = 2; t < 2 + turns; t++) begin
      wait_cycle((t + 1) * TURN + 2);
      error_now = turn_error(t * TURN, 8000.0);
      $display("learning: turn %0d rms error %0.1f", t, error_now);
      if (t == 2) first_error = error_now;
      if (t >= 3) check(error_now <= error_before * 1.02, $sformatf("rms error rose from %0.1f to %0.1f in turn %0d", error_before, error_now, t));
      error_before = error_now;
    end
    last_error = error_now;
  endtask

  task automatic configure_learning();
    set_disturbance();
    plant_delay = 5;
    plant_alpha = 0.5;
    stim_mode = STIM_CAVITY;
    power_up();
    apb_write(A_SETPOINT, 32'd8000);
    apb_write(A_KP, 32'h0000_0400);
    apb_write(A_FF_GAIN, 32'h0000_7FFF);
    apb_write(A_FF_CONFIG, 32'd15);
    apb_write(A_CONTROL, 32'h0D);
    commit();
  endtask

  task automatic run_learning();
    real first_error;
    real last_error;
    int start;
    int changes;
    int nonzero;
    watchdog_ns = 3.0e5;
    configure_learning();
    learn_turns(14, first_error, last_error);
    check(last_error < 0.25 * first_error, $sformatf("rms error fell only from %0.1f to %0.1f", first_error, last_error));

    // Zero P and I, which must freeze the table
    apb_write(A_KP, 32'h0);
    apb_write(A_KI, 32'h0);
    commit();
    start = TURN * ((cycle + TURN - 1) / TURN) + 2 * TURN;
    wait_cycle(start + 3 * TURN);
    changes = 0;
    nonzero = 0;
    for (int c = start + TURN; c < start + 3 * TURN; c++) begin
      if (obs_i[c] != obs_i[c - TURN] || obs_q[c] != obs_q[c - TURN]) changes++;
      if (obs_i[c] != 0) nonzero++;
    end
    check(changes == 0, $sformatf("drive changed at %0d samples with P and I at zero", changes));
    check(nonzero > TURN, "learned feedforward term is zero");
    $display("learning: drive unchanged over two turns with P and I at zero");
  endtask

  task automatic run_align();
    real first_error;
    real last_error;
    logic [31:0] value;
    int marker;
    int cleared;
    int nonzero;
    bit sweep_seen;
    watchdog_ns = 2.5e5;
    configure_learning();
    learn_turns(6, first_error, last_error);

    // Feedforward alone, learning off
    apb_write(A_KP, 32'h0);
    apb_write(A_CONTROL, 32'h04);
    commit();
    wait_cycles(2 * TURN + 20);
    nonzero = 0;
    for (int c = cycle - TURN; c < cycle; c++) if (obs_i[c] != 0) nonzero++;
    check(nonzero > TURN / 2, "no feedforward term before the alignment");
    for (int c = cycle - TURN + 20; c < cycle; c++) check(obs_i[c] == obs_i[c - TURN], "feedforward drive changed with learning off");

    // Arm and align with a marker at count 200
    apb_write(A_CONTROL, 32'h104);
    commit();
    wait_position(190, 190);
    send_events_now(CODE_MARKER);
    marker = strobe_cycles[0];
    $display("align: marker in cycle %0d at position %0d", marker, pos_hist[marker]);
    sweep_seen = 0;
    for (int i = 0; i < 6; i++) begin
      read_status(value);
      if (value[ST_SWEEP]) sweep_seen = 1;
    end
    check(sweep_seen, "sweep_busy never seen after the alignment");
    check(value[ST_ALIGNED], "not aligned");
    wait_cycle(marker + 1200);
    expect_status(ST_SWEEP, 0, "sweep_busy");
    cleared = -1;
    for (int c = marker; c < marker + 30; c++) begin
      if (obs_i[c] == 0 && obs_q[c] == 0) begin
        cleared = c;
        break;
      end
    end
    check(cleared >= 0, "feedforward term not cleared by the alignment");
    check(obs_i[marker - 1] != 0 || obs_i[marker - 2] != 0, "feedforward term zero before the alignment");
    if (cleared >= 0) check_drive(cleared, marker + 1200, 0, "feedforward through and after the sweep");
    $display("align: feedforward zero from %0d cycles after the marker", cleared - marker);

    // Reset and run the case whose commits change the turn length while the comb and the tables learn
    #0.5;
    run_case("turn_change");
  endtask

  // Run the whole design from scan_clk
  task automatic run_scan_mode();
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    int start;
    int response;
    watchdog_ns = 3.0e5;
    stim_mode = STIM_CONST;
    const_valid = 1;
    const_cav_i = 0;
    const_cav_q = 0;

    // Enter test mode under reset, then stop the functional clocks low
    assert_all_resets();
    repeat (2) @(posedge scan_clk);
    #3.0;
    test_mode = 1;
    functional_clocks = 0;
    repeat (4) @(posedge scan_clk);
    check(clk_dsp === 1'b0 && clk_evt === 1'b0 && clk_apb === 1'b0, "functional clocks not stopped low");
    monitors_on = 1;

    // Release apb and read ID in the first cycles after the reset port rises
    @(negedge evt_clock);
    rst_evt_n = 1;
    @(negedge apb_clock);
    rst_apb_n = 1;
    apb_access(0, A_ID, 0, 0, value, error, waits, done);
    check(done && !error && value == 32'h4C4C_5246 && waits == 0,
          $sformatf("ID in test mode: done %b error %b data %h after %0d wait states", done, error, value, waits));
    $display("scan_mode: ID read at the second scan_clk edge after the apb reset");

    // Release dsp, whose first edge is cycle 0, so the first valid drive follows edge 8
    release_dsp();
    wait_cycle(12);
    #0.2;
    check(obs_valid[7] === 1'b0 && obs_valid[8] === 1'b1, $sformatf("drive_valid %b after edge 7 and %b after edge 8 of scan_clk",
          obs_valid[7], obs_valid[8]));
    $display("scan_mode: first valid drive after scan_clk edge 8 from the dsp reset release");

    // Stage and commit a proportional loop
    apb_write(A_SETPOINT, 32'h0);
    apb_write(A_KP, 32'h0000_0800);
    apb_write(A_CONTROL, 32'h1);
    apb_read(A_KP, value);
    check(value == 32'h800, $sformatf("staged KP %h in test mode", value));
    commit();
    apb_read(A_POSITION, value);
    check(value[25:16] == TURN, $sformatf("POSITION %h in test mode", value));
    $display("scan_mode: commit done in cycle %0d", cycle);

    // Send an impulse through the proportional path
    start = cycle + 20;
    impulse_value = 16'sd1000;
    impulse_cycle = start;
    wait_cycle(start + 40);
    response = -1;
    for (int c = start; c < start + 40; c++) begin
      if (obs_i[c] != 0) begin
        response = c;
        break;
      end
    end
    check(response >= 0, "no response to the impulse in test mode");
    if (response >= 0) begin
      check(response + 1 - start == 9, $sformatf("impulse latency %0d scan_clk cycles", response + 1 - start));
      check(obs_i[response] == -16'sd1000 && obs_i[response + 1] == 0, $sformatf("impulse response %0d then %0d", obs_i[response], obs_i[response + 1]));
      $display("scan_mode: impulse latency %0d scan_clk cycles", response + 1 - start);
    end

    // Freeze the capture with a fault event
    expect_status(ST_FROZEN, 0, "frozen before the fault");
    send_events_now(CODE_FAULT);
    wait_cycles(20);
    expect_status(ST_FROZEN, 1, "frozen after the fault");
    $display("scan_mode: fault froze the capture");
  endtask

  // Run selection
  initial begin
    rst_dsp_n = 1;
    rst_evt_n = 1;
    rst_apb_n = 1;
    #2.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, clk_dsp period %0.3f ns", test_name, period_dsp);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "saturation": run_saturation();
      "comb_dither": run_comb_dither();
      "apb": run_apb();
      "events": run_events();
      "capture": run_capture();
      "resets": run_resets();
      "polar": run_polar();
      "learning": run_learning();
      "align": run_align();
      "scan_mode": run_scan_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    $display("run %s ended at %0t ns, cycle %0d, %0d errors", test_name, $realtime, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
