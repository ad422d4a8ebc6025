// Verona-LLRF cavity field controller

module llrf #(
  parameter int COMB_TAPS = 3
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_evt,
  input  logic        rst_evt_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        scan_clk,
  input  logic        probe_valid,
  input  logic [15:0] probe_cav1_i,
  input  logic [15:0] probe_cav1_q,
  input  logic [15:0] probe_cav2_i,
  input  logic [15:0] probe_cav2_q,
  input  logic [15:0] probe_kly_i,
  input  logic [15:0] probe_kly_q,
  output logic        drive_valid,
  output logic [15:0] drive_i,
  output logic [15:0] drive_q,
  input  logic        evt_strobe,
  input  logic [15:0] evt_code,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        test_se,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  test_so
);

  // Scan chains are stitched after placement
  assign test_so = 8'd0;

  // Clock roots
  logic clk_dsp_root;
  logic clk_evt_root;
  logic clk_apb_root;

  llrf_clock_mux u_clk_dsp_mux (
    .clk_func  (clk_dsp),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_dsp_root)
  );

  llrf_clock_mux u_clk_evt_mux (
    .clk_func  (clk_evt),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_evt_root)
  );

  llrf_clock_mux u_clk_apb_mux (
    .clk_func  (clk_apb),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_apb_root)
  );

  // Domain resets
  logic rst_dsp_sync_n;
  logic rst_evt_sync_n;
  logic rst_apb_sync_n;
  logic staged_clear_n;

  llrf_reset_sync u_rst_dsp_sync (
    .clk       (clk_dsp_root),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dsp_sync_n)
  );

  llrf_reset_sync u_rst_evt_sync (
    .clk       (clk_evt_root),
    .rst_in_n  (rst_evt_n),
    .test_mode (test_mode),
    .rst_out_n (rst_evt_sync_n)
  );

  llrf_reset_sync u_rst_apb_sync (
    .clk       (clk_apb_root),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // Clear the staged registers only while both the APB and the DSP resets are asserted
  logic staged_reset_n;
  assign staged_reset_n = rst_apb_n | rst_dsp_n;

  llrf_reset_sync u_staged_reset_sync (
    .clk       (clk_apb_root),
    .rst_in_n  (staged_reset_n),
    .test_mode (test_mode),
    .rst_out_n (staged_clear_n)
  );

  // Foreign resets seen in each domain, assertion synchronized too
  // The copies have no reset of their own. Each follows the other domain's
  // reset level on every edge of its own clock, also while its own domain is
  // in reset, so it already holds that level when its own domain leaves
  // reset (the reset ports are held for at least 80 ns with all functional
  // clocks running).
  logic dsp_sees_apb_reset_sync;
  logic dsp_sees_evt_reset_sync;
  logic apb_sees_dsp_reset_sync;
  logic evt_sees_dsp_reset_sync;

  llrf_sync #(.CLEAR(1'b0)) u_dsp_sees_apb_reset (
    .clk   (clk_dsp_root),
    .rst_n (1'b1),
    .d     (~rst_apb_sync_n),
    .q     (dsp_sees_apb_reset_sync)
  );

  llrf_sync #(.CLEAR(1'b0)) u_dsp_sees_evt_reset (
    .clk   (clk_dsp_root),
    .rst_n (1'b1),
    .d     (~rst_evt_sync_n),
    .q     (dsp_sees_evt_reset_sync)
  );

  llrf_sync #(.CLEAR(1'b0)) u_apb_sees_dsp_reset (
    .clk   (clk_apb_root),
    .rst_n (1'b1),
    .d     (~rst_dsp_sync_n),
    .q     (apb_sees_dsp_reset_sync)
  );

  llrf_sync #(.CLEAR(1'b0)) u_evt_sees_dsp_reset (
    .clk   (clk_evt_root),
    .rst_n (1'b1),
    .d     (~rst_dsp_sync_n),
    .q     (evt_sees_dsp_reset_sync)
  );

  logic dsp_sees_apb_reset;
  logic dsp_sees_evt_reset;
  logic apb_sees_dsp_reset;
  logic evt_sees_dsp_reset;
  assign dsp_sees_apb_reset = dsp_sees_apb_reset_sync & ~test_mode;
  assign dsp_sees_evt_reset = dsp_sees_evt_reset_sync & ~test_mode;
  assign apb_sees_dsp_reset = apb_sees_dsp_reset_sync & ~test_mode;
  assign evt_sees_dsp_reset = evt_sees_dsp_reset_sync & ~test_mode;

  // Shadow configuration
  logic        cfg_pi_enable;
  logic        cfg_comb_enable;
  logic        cfg_ff_enable;
  logic        cfg_ff_learn;
  logic        cfg_polar_enable;
  logic        cfg_fault_mute;
  logic [15:0] cfg_setpoint_i;
  logic [15:0] cfg_setpoint_q;
  logic [15:0] cfg_kp_i;
  logic [15:0] cfg_kp_q;
  logic [15:0] cfg_ki_i;
  logic [15:0] cfg_ki_q;
  logic [15:0] cfg_comb_gain_i;
  logic [15:0] cfg_comb_gain_q;
  // Coefficients above COMB_TAPS stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] cfg_comb_coef;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  cfg_comb_delay;
  logic [3:0]  cfg_comb_weight;
  logic [15:0] cfg_ff_gain_i;
  logic [15:0] cfg_ff_gain_q;
  logic [6:0]  cfg_ff_delay;
  logic [15:0] cfg_polar_ka;
  logic [15:0] cfg_polar_kph;
  logic [6:0]  cfg_polar_delay;
  logic [15:0] cfg_polar_threshold;
  logic [15:0] cfg_polar_amp_min;
  logic [15:0] cfg_polar_amp_max;
  logic [14:0] cfg_polar_phase_limit;
  logic [14:0] cfg_drive_limit;
  logic [9:0]  cfg_turn_length;
  logic        cmd_arm_pulse;
  logic        cmd_rearm_pulse;
  logic        length_change_taken;

  // Staged configuration and crossings
  logic        commit_req;
  logic        commit_ack;
  logic        rb_req;
  logic [15:0] rb_addr;
  logic        rb_ack;
  logic [31:0] rb_data;
  logic        rb_error;
  logic [9:0]  staged_control;
  logic [31:0] staged_setpoint;
  logic [31:0] staged_kp;
  logic [31:0] staged_ki;
  logic [31:0] staged_comb_gain;
  logic [31:0] staged_comb_coef01;
  logic [31:0] staged_comb_coef23;
  logic [15:0] staged_comb_coef4;
  logic [11:0] staged_comb_config;
  logic [31:0] staged_ff_gain;
  logic [6:0]  staged_ff_config;
  logic [31:0] staged_polar_gain;
  logic [31:0] staged_polar_config;
  logic [31:0] staged_polar_amp_limit;
  logic [14:0] staged_polar_phase_limit;
  logic [14:0] staged_drive_limit;
  logic [9:0]  staged_turn_length;

  llrf_apb u_apb (
    .clk                      (clk_apb_root),
    .rst_n                    (rst_apb_sync_n),
    .apb_paddr                (apb_paddr),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_pwdata               (apb_pwdata),
    .apb_pstrb                (apb_pstrb),
    .apb_pprot                (apb_pprot),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .staged_clear_n           (staged_clear_n),
    .apb_sees_dsp_reset       (apb_sees_dsp_reset),
    .commit_req               (commit_req),
    .commit_ack               (commit_ack),
    .rb_req                   (rb_req),
    .rb_addr                  (rb_addr),
    .rb_ack                   (rb_ack),
    .rb_data                  (rb_data),
    .rb_error                 (rb_error),
    .staged_control           (staged_control),
    .staged_setpoint          (staged_setpoint),
    .staged_kp                (staged_kp),
    .staged_ki                (staged_ki),
    .staged_comb_gain         (staged_comb_gain),
    .staged_comb_coef01       (staged_comb_coef01),
    .staged_comb_coef23       (staged_comb_coef23),
    .staged_comb_coef4        (staged_comb_coef4),
    .staged_comb_config       (staged_comb_config),
    .staged_ff_gain           (staged_ff_gain),
    .staged_ff_config         (staged_ff_config),
    .staged_polar_gain        (staged_polar_gain),
    .staged_polar_config      (staged_polar_config),
    .staged_polar_amp_limit   (staged_polar_amp_limit),
    .staged_polar_phase_limit (staged_polar_phase_limit),
    .staged_drive_limit       (staged_drive_limit),
    .staged_turn_length       (staged_turn_length)
  );

  // Status sources
  logic        turn_boundary;
  logic        turn_parity;
  logic        running;
  logic [8:0]  position;
  logic        armed;
  logic        aligned;
  logic        offset_error;
  logic [9:0]  turn_offset;
  logic        sweep_write;
  logic [8:0]  sweep_address;
  logic        sweep_busy;
  logic        frozen;
  logic        muted;
  logic [8:0]  capture_last0;
  logic [8:0]  capture_last1;
  logic        marker_overrun;
  logic        turn_marker_pulse;
  logic        fault_pulse;
  logic [15:0] polar_c_i;
  logic [15:0] polar_c_q;
  logic        polar_hold;
  logic [15:0] polar_amp;
  logic [15:0] polar_phase;
  logic        cap_rd_pulse;
  logic        cap_rd_buffer;
  logic [8:0]  cap_rd_word;
  logic [63:0] cap_rd_data;
  logic        cap_rd_error;

  llrf_config u_config (
    .clk                      (clk_dsp_root),
    .rst_n                    (rst_dsp_sync_n),
    .dsp_sees_apb_reset       (dsp_sees_apb_reset),
    .commit_req               (commit_req),
    .commit_ack               (commit_ack),
    .staged_control           (staged_control),
    .staged_setpoint          (staged_setpoint),
    .staged_kp                (staged_kp),
    .staged_ki                (staged_ki),
    .staged_comb_gain         (staged_comb_gain),
    .staged_comb_coef01       (staged_comb_coef01),
    .staged_comb_coef23       (staged_comb_coef23),
    .staged_comb_coef4        (staged_comb_coef4),
    .staged_comb_config       (staged_comb_config),
    .staged_ff_gain           (staged_ff_gain),
    .staged_ff_config         (staged_ff_config),
    .staged_polar_gain        (staged_polar_gain),
    .staged_polar_config      (staged_polar_config),
    .staged_polar_amp_limit   (staged_polar_amp_limit),
    .staged_polar_phase_limit (staged_polar_phase_limit),
    .staged_drive_limit       (staged_drive_limit),
    .staged_turn_length       (staged_turn_length),
    .turn_boundary            (turn_boundary),
    .length_change_taken      (length_change_taken),
    .cfg_pi_enable            (cfg_pi_enable),
    .cfg_comb_enable          (cfg_comb_enable),
    .cfg_ff_enable            (cfg_ff_enable),
    .cfg_ff_learn             (cfg_ff_learn),
    .cfg_polar_enable         (cfg_polar_enable),
    .cfg_fault_mute           (cfg_fault_mute),
    .cfg_setpoint_i           (cfg_setpoint_i),
    .cfg_setpoint_q           (cfg_setpoint_q),
    .cfg_kp_i                 (cfg_kp_i),
    .cfg_kp_q                 (cfg_kp_q),
    .cfg_ki_i                 (cfg_ki_i),
    .cfg_ki_q                 (cfg_ki_q),
    .cfg_comb_gain_i          (cfg_comb_gain_i),
    .cfg_comb_gain_q          (cfg_comb_gain_q),
    .cfg_comb_coef            (cfg_comb_coef),
    .cfg_comb_delay           (cfg_comb_delay),
    .cfg_comb_weight          (cfg_comb_weight),
    .cfg_ff_gain_i            (cfg_ff_gain_i),
    .cfg_ff_gain_q            (cfg_ff_gain_q),
    .cfg_ff_delay             (cfg_ff_delay),
    .cfg_polar_ka             (cfg_polar_ka),
    .cfg_polar_kph            (cfg_polar_kph),
    .cfg_polar_delay          (cfg_polar_delay),
    .cfg_polar_threshold      (cfg_polar_threshold),
    .cfg_polar_amp_min        (cfg_polar_amp_min),
    .cfg_polar_amp_max        (cfg_polar_amp_max),
    .cfg_polar_phase_limit    (cfg_polar_phase_limit),
    .cfg_drive_limit          (cfg_drive_limit),
    .cfg_turn_length          (cfg_turn_length),
    .cmd_arm_pulse            (cmd_arm_pulse),
    .cmd_rearm_pulse          (cmd_rearm_pulse),
    .rb_req                   (rb_req),
    .rb_addr                  (rb_addr),
    .rb_ack                   (rb_ack),
    .rb_data                  (rb_data),
    .rb_error                 (rb_error),
    .st_aligned               (aligned),
    .st_armed                 (armed),
    .st_frozen                (frozen),
    .st_sweep_busy            (sweep_busy),
    .st_offset_error          (offset_error),
    .st_marker_overrun        (marker_overrun),
    .st_polar_hold            (polar_hold),
    .st_muted                 (muted),
    .st_turn_offset           (turn_offset),
    .st_position              (position),
    .st_turn_length           (cfg_turn_length),
    .st_capture_last0         (capture_last0),
    .st_capture_last1         (capture_last1),
    .st_polar_c_i             (polar_c_i),
    .st_polar_c_q             (polar_c_q),
    .st_polar_amp             (polar_amp),
    .st_polar_phase           (polar_phase),
    .cap_rd_pulse             (cap_rd_pulse),
    .cap_rd_buffer            (cap_rd_buffer),
    .cap_rd_word              (cap_rd_word),
    .cap_rd_data              (cap_rd_data),
    .cap_rd_error             (cap_rd_error)
  );

  // Timing events
  llrf_event_rx u_event_rx (
    .clk_evt            (clk_evt_root),
    .rst_evt_n          (rst_evt_sync_n),
    .clk_dsp            (clk_dsp_root),
    .rst_dsp_n          (rst_dsp_sync_n),
    .evt_sees_dsp_reset (evt_sees_dsp_reset),
    .dsp_sees_evt_reset (dsp_sees_evt_reset),
    .evt_strobe         (evt_strobe),
    .evt_code           (evt_code),
    .turn_marker_pulse  (turn_marker_pulse),
    .fault_pulse        (fault_pulse),
    .marker_overrun     (marker_overrun)
  );

  // Turn position and clear sweep
  llrf_turn u_turn (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .cfg_turn_length     (cfg_turn_length),
    .turn_marker_pulse   (turn_marker_pulse),
    .cmd_arm_pulse       (cmd_arm_pulse),
    .length_change_taken (length_change_taken),
    .running             (running),
    .position            (position),
    .turn_boundary       (turn_boundary),
    .turn_parity         (turn_parity),
    .armed               (armed),
    .aligned             (aligned),
    .offset_error        (offset_error),
    .turn_offset         (turn_offset),
    .sweep_write         (sweep_write),
    .sweep_address       (sweep_address),
    .sweep_busy          (sweep_busy)
  );

  // Stage 1
  logic        s1_valid;
  logic [15:0] s1_cav1_i;
  logic [15:0] s1_cav1_q;
  logic [15:0] s1_cav2_i;
  logic [15:0] s1_cav2_q;
  logic [15:0] s1_kly_i;
  logic [15:0] s1_kly_q;

  llrf_input u_input (
    .clk          (clk_dsp_root),
    .rst_n        (rst_dsp_sync_n),
    .probe_valid  (probe_valid),
    .probe_cav1_i (probe_cav1_i),
    .probe_cav1_q (probe_cav1_q),
    .probe_cav2_i (probe_cav2_i),
    .probe_cav2_q (probe_cav2_q),
    .probe_kly_i  (probe_kly_i),
    .probe_kly_q  (probe_kly_q),
    .s1_valid     (s1_valid),
    .s1_cav1_i    (s1_cav1_i),
    .s1_cav1_q    (s1_cav1_q),
    .s1_cav2_i    (s1_cav2_i),
    .s1_cav2_q    (s1_cav2_q),
    .s1_kly_i     (s1_kly_i),
    .s1_kly_q     (s1_kly_q)
  );

  // Stage 2
  logic        s2_running;
  logic        s2_valid;
  logic [15:0] s2_vsum_i;
  logic [15:0] s2_vsum_q;
  logic [15:0] s2_error_i;
  logic [15:0] s2_error_q;
  logic [15:0] s2_error_kp_i;
  logic [15:0] s2_error_kp_q;
  logic [15:0] s2_error_ki_i;
  logic [15:0] s2_error_ki_q;
  logic [15:0] s2_error_kp_cross_i;
  logic [15:0] s2_error_kp_cross_q;
  logic [15:0] s2_error_ki_cross_i;
  logic [15:0] s2_error_ki_cross_q;
  logic [15:0] s2_kly_i;
  logic [15:0] s2_kly_q;
  logic [8:0]  s2_position;

  llrf_error u_error (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .running             (running),
    .s1_valid            (s1_valid),
    .s1_cav1_i           (s1_cav1_i),
    .s1_cav1_q           (s1_cav1_q),
    .s1_cav2_i           (s1_cav2_i),
    .s1_cav2_q           (s1_cav2_q),
    .s1_kly_i            (s1_kly_i),
    .s1_kly_q            (s1_kly_q),
    .s1_position         (position),
    .cfg_setpoint_i      (cfg_setpoint_i),
    .cfg_setpoint_q      (cfg_setpoint_q),
    .s2_running          (s2_running),
    .s2_valid            (s2_valid),
    .s2_vsum_i           (s2_vsum_i),
    .s2_vsum_q           (s2_vsum_q),
    .s2_error_i          (s2_error_i),
    .s2_error_q          (s2_error_q),
    .s2_error_kp_i       (s2_error_kp_i),
    .s2_error_kp_q       (s2_error_kp_q),
    .s2_error_ki_i       (s2_error_ki_i),
    .s2_error_ki_q       (s2_error_ki_q),
    .s2_error_kp_cross_i (s2_error_kp_cross_i),
    .s2_error_kp_cross_q (s2_error_kp_cross_q),
    .s2_error_ki_cross_i (s2_error_ki_cross_i),
    .s2_error_ki_cross_q (s2_error_ki_cross_q),
    .s2_kly_i            (s2_kly_i),
    .s2_kly_q            (s2_kly_q),
    .s2_position         (s2_position)
  );

  // Stages 3 to 5
  logic        s5_valid;
  logic [15:0] s5_p_i;
  logic [15:0] s5_p_q;
  logic [15:0] s5_integral_i;
  logic [15:0] s5_integral_q;
  logic [15:0] s5_kly_i;
  logic [15:0] s5_kly_q;
  logic [8:0]  s5_position;

  llrf_pi u_pi (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .cfg_pi_enable       (cfg_pi_enable),
    .cfg_kp_i            (cfg_kp_i),
    .cfg_kp_q            (cfg_kp_q),
    .cfg_ki_i            (cfg_ki_i),
    .cfg_ki_q            (cfg_ki_q),
    .s2_valid            (s2_valid),
    .s2_error_kp_i       (s2_error_kp_i),
    .s2_error_kp_q       (s2_error_kp_q),
    .s2_error_ki_i       (s2_error_ki_i),
    .s2_error_ki_q       (s2_error_ki_q),
    .s2_error_kp_cross_i (s2_error_kp_cross_i),
    .s2_error_kp_cross_q (s2_error_kp_cross_q),
    .s2_error_ki_cross_i (s2_error_ki_cross_i),
    .s2_error_ki_cross_q (s2_error_ki_cross_q),
    .s2_kly_i            (s2_kly_i),
    .s2_kly_q            (s2_kly_q),
    .s2_position         (s2_position),
    .s5_valid            (s5_valid),
    .s5_p_i              (s5_p_i),
    .s5_p_q              (s5_p_q),
    .s5_integral_i       (s5_integral_i),
    .s5_integral_q       (s5_integral_q),
    .s5_kly_i            (s5_kly_i),
    .s5_kly_q            (s5_kly_q),
    .s5_position         (s5_position)
  );

  // Comb and feedforward corrections
  logic [15:0] comb_term_i;
  logic [15:0] comb_term_q;
  logic [15:0] ff_term_i;
  logic [15:0] ff_term_q;
  logic [15:0] s6_pi_i;
  logic [15:0] s6_pi_q;

  llrf_comb #(
    .TAPS (COMB_TAPS)
  ) u_comb (
    .clk             (clk_dsp_root),
    .rst_n           (rst_dsp_sync_n),
    .test_se         (test_se),
    .position        (position),
    .s2_position     (s2_position),
    .s2_error_i      (s2_error_i),
    .s2_error_q      (s2_error_q),
    .cfg_turn_length (cfg_turn_length),
    .cfg_comb_enable (cfg_comb_enable),
    .cfg_comb_delay  (cfg_comb_delay),
    .cfg_comb_weight (cfg_comb_weight),
    .cfg_comb_coef   (cfg_comb_coef[16*COMB_TAPS-1:0]),
    .cfg_comb_gain_i (cfg_comb_gain_i),
    .cfg_comb_gain_q (cfg_comb_gain_q),
    .sweep_write     (sweep_write),
    .sweep_address   (sweep_address),
    .sweep_busy      (sweep_busy),
    .comb_term_i     (comb_term_i),
    .comb_term_q     (comb_term_q)
  );

  llrf_feedforward u_ff (
    .clk             (clk_dsp_root),
    .rst_n           (rst_dsp_sync_n),
    .test_se         (test_se),
    .position        (position),
    .s1_valid        (s1_valid),
    .turn_parity     (turn_parity),
    .cfg_turn_length (cfg_turn_length),
    .cfg_ff_enable   (cfg_ff_enable),
    .cfg_ff_learn    (cfg_ff_learn),
    .cfg_ff_delay    (cfg_ff_delay),
    .cfg_ff_gain_i   (cfg_ff_gain_i),
    .cfg_ff_gain_q   (cfg_ff_gain_q),
    .s6_pi_i         (s6_pi_i),
    .s6_pi_q         (s6_pi_q),
    .sweep_write     (sweep_write),
    .sweep_address   (sweep_address),
    .ff_term_i       (ff_term_i),
    .ff_term_q       (ff_term_q)
  );

  // Stage 6
  logic        s6_valid;
  logic [15:0] s6_drive_i;
  logic [15:0] s6_drive_q;
  logic [15:0] s6_polar_drive_i;
  logic [15:0] s6_polar_drive_q;
  logic [15:0] s6_kly_i;
  logic [15:0] s6_kly_q;
  logic [8:0]  s6_position;

  llrf_sum u_sum (
    .clk              (clk_dsp_root),
    .rst_n            (rst_dsp_sync_n),
    .sweep_busy       (sweep_busy),
    .s5_valid         (s5_valid),
    .s5_p_i           (s5_p_i),
    .s5_p_q           (s5_p_q),
    .s5_integral_i    (s5_integral_i),
    .s5_integral_q    (s5_integral_q),
    .s5_kly_i         (s5_kly_i),
    .s5_kly_q         (s5_kly_q),
    .s5_position      (s5_position),
    .comb_term_i      (comb_term_i),
    .comb_term_q      (comb_term_q),
    .ff_term_i        (ff_term_i),
    .ff_term_q        (ff_term_q),
    .s6_valid         (s6_valid),
    .s6_drive_i       (s6_drive_i),
    .s6_drive_q       (s6_drive_q),
    .s6_polar_drive_i (s6_polar_drive_i),
    .s6_polar_drive_q (s6_polar_drive_q),
    .s6_pi_i          (s6_pi_i),
    .s6_pi_q          (s6_pi_q),
    .s6_kly_i         (s6_kly_i),
    .s6_kly_q         (s6_kly_q),
    .s6_position      (s6_position)
  );

  // Polar loop
  llrf_polar u_polar (
    .clk                   (clk_dsp_root),
    .rst_n                 (rst_dsp_sync_n),
    .s1_kly_i              (s1_kly_i),
    .s1_kly_q              (s1_kly_q),
    .s6_drive_i            (s6_polar_drive_i),
    .s6_drive_q            (s6_polar_drive_q),
    .cfg_polar_enable      (cfg_polar_enable),
    .cfg_polar_ka          (cfg_polar_ka),
    .cfg_polar_kph         (cfg_polar_kph),
    .cfg_polar_delay       (cfg_polar_delay),
    .cfg_polar_threshold   (cfg_polar_threshold),
    .cfg_polar_amp_min     (cfg_polar_amp_min),
    .cfg_polar_amp_max     (cfg_polar_amp_max),
    .cfg_polar_phase_limit (cfg_polar_phase_limit),
    .polar_c_i             (polar_c_i),
    .polar_c_q             (polar_c_q),
    .polar_hold            (polar_hold),
    .polar_amp             (polar_amp),
    .polar_phase           (polar_phase)
  );

  // Stages 7 to 9
  logic [15:0] s9_kly_i;
  logic [15:0] s9_kly_q;
  logic [8:0]  s9_position;

  llrf_output u_output (
    .clk             (clk_dsp_root),
    .rst_n           (rst_dsp_sync_n),
    .polar_c_i       (polar_c_i),
    .polar_c_q       (polar_c_q),
    .cfg_drive_limit (cfg_drive_limit),
    .mute            (muted),
    .s6_valid        (s6_valid),
    .s6_drive_i      (s6_drive_i),
    .s6_drive_q      (s6_drive_q),
    .s6_kly_i        (s6_kly_i),
    .s6_kly_q        (s6_kly_q),
    .s6_position     (s6_position),
    .drive_valid     (drive_valid),
    .drive_i         (drive_i),
    .drive_q         (drive_q),
    .s9_kly_i        (s9_kly_i),
    .s9_kly_q        (s9_kly_q),
    .s9_position     (s9_position)
  );

  // Capture buffers
  llrf_capture u_capture (
    .clk         (clk_dsp_root),
    .rst_n       (rst_dsp_sync_n),
    .test_se     (test_se),
    .cap0_valid  (s2_running),
    .cap0_addr   (s2_position),
    .cap0_data   ({s2_vsum_i, s2_vsum_q, s2_error_i, s2_error_q}),
    .cap1_addr   (s9_position),
    .cap1_data   ({drive_i, drive_q, s9_kly_i, s9_kly_q}),
    .fault_pulse (fault_pulse),
    .rearm_pulse (cmd_rearm_pulse),
    .fault_mute  (cfg_fault_mute),
    .frozen      (frozen),
    .muted       (muted),
    .last0       (capture_last0),
    .last1       (capture_last1),
    .rd_pulse    (cap_rd_pulse),
    .rd_buffer   (cap_rd_buffer),
    .rd_word     (cap_rd_word),
    .rd_data     (cap_rd_data),
    .rd_error    (cap_rd_error)
  );

endmodule
