// Shadow registers and readback server

module llrf_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_sees_apb_reset,
  input  logic        commit_req,
  output logic        commit_ack,
  // Reserved bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  staged_control,
  input  logic [31:0] staged_setpoint,
  input  logic [31:0] staged_kp,
  input  logic [31:0] staged_ki,
  input  logic [31:0] staged_comb_gain,
  input  logic [31:0] staged_comb_coef01,
  input  logic [31:0] staged_comb_coef23,
  input  logic [15:0] staged_comb_coef4,
  input  logic [11:0] staged_comb_config,
  input  logic [31:0] staged_ff_gain,
  input  logic [6:0]  staged_ff_config,
  input  logic [31:0] staged_polar_gain,
  input  logic [31:0] staged_polar_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] staged_polar_amp_limit,
  input  logic [14:0] staged_polar_phase_limit,
  input  logic [14:0] staged_drive_limit,
  input  logic [9:0]  staged_turn_length,
  input  logic        turn_boundary,
  output logic        length_change_taken,
  output logic        cfg_pi_enable,
  output logic        cfg_comb_enable,
  output logic        cfg_ff_enable,
  output logic        cfg_ff_learn,
  output logic        cfg_polar_enable,
  output logic        cfg_fault_mute,
  output logic [15:0] cfg_setpoint_i,
  output logic [15:0] cfg_setpoint_q,
  output logic [15:0] cfg_kp_i,
  output logic [15:0] cfg_kp_q,
  output logic [15:0] cfg_ki_i,
  output logic [15:0] cfg_ki_q,
  output logic [15:0] cfg_comb_gain_i,
  output logic [15:0] cfg_comb_gain_q,
  output logic [79:0] cfg_comb_coef,
  output logic [6:0]  cfg_comb_delay,
  output logic [3:0]  cfg_comb_weight,
  output logic [15:0] cfg_ff_gain_i,
  output logic [15:0] cfg_ff_gain_q,
  output logic [6:0]  cfg_ff_delay,
  output logic [15:0] cfg_polar_ka,
  output logic [15:0] cfg_polar_kph,
  output logic [6:0]  cfg_polar_delay,
  output logic [15:0] cfg_polar_threshold,
  output logic [15:0] cfg_polar_amp_min,
  output logic [15:0] cfg_polar_amp_max,
  output logic [14:0] cfg_polar_phase_limit,
  output logic [14:0] cfg_drive_limit,
  output logic [9:0]  cfg_turn_length,
  output logic        cmd_arm_pulse,
  output logic        cmd_rearm_pulse,
  input  logic        rb_req,
  input  logic [15:0] rb_addr,
  output logic        rb_ack,
  output logic [31:0] rb_data,
  output logic        rb_error,
  input  logic        st_aligned,
  input  logic        st_armed,
  input  logic        st_frozen,
  input  logic        st_sweep_busy,
  input  logic        st_offset_error,
  input  logic        st_marker_overrun,
  input  logic        st_polar_hold,
  input  logic        st_muted,
  input  logic [9:0]  st_turn_offset,
  input  logic [8:0]  st_position,
  input  logic [9:0]  st_turn_length,
  input  logic [8:0]  st_capture_last0,
  input  logic [8:0]  st_capture_last1,
  input  logic [15:0] st_polar_c_i,
  input  logic [15:0] st_polar_c_q,
  input  logic [15:0] st_polar_amp,
  input  logic [15:0] st_polar_phase,
  output logic        cap_rd_pulse,
  output logic        cap_rd_buffer,
  output logic [8:0]  cap_rd_word,
  input  logic [63:0] cap_rd_data,
  input  logic        cap_rd_error
);

  localparam logic [13:0] WORD_STATUS           = 14'h040;
  localparam logic [13:0] WORD_TURN_OFFSET      = 14'h041;
  localparam logic [13:0] WORD_CAPTURE_LAST     = 14'h042;
  localparam logic [13:0] WORD_POLAR_CORRECTION = 14'h043;
  localparam logic [13:0] WORD_POLAR_STATE      = 14'h044;
  localparam logic [13:0] WORD_POSITION         = 14'h045;

  // Synchronize the requests
  logic commit_req_sync;
  logic rb_req_sync;

  llrf_sync u_commit_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  llrf_sync u_rb_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rb_req),
    .q     (rb_req_sync)
  );

  // Clamp the turn length to 256..512 and make it even
  logic [9:0] turn_length_clamped;

  always_comb begin
    if (staged_turn_length < 10'd256) begin
      turn_length_clamped = 10'd256;
    end else if (staged_turn_length > 10'd512) begin
      turn_length_clamped = 10'd512;
    end else begin
      turn_length_clamped = staged_turn_length & 10'h3FE;
    end
  end

  // Decide the load two cycles ahead
  // The turn unit starts the clear sweep of a new turn length two edges before the boundary, so the
  // load decision and the length comparison must both be registered by then. cfg_length_change
  // samples the staged length like a shadow register, under the synchronized request.
  logic commit_valid;
  logic commit_taken;
  logic commit_ready;
  logic cfg_length_change;
  logic load;
  assign commit_valid = commit_req_sync & ~dsp_sees_apb_reset;
  assign load = turn_boundary & commit_ready;
  assign length_change_taken = commit_valid & commit_taken & cfg_length_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_taken <= 1'b0;
      commit_ready <= 1'b0;
      cfg_length_change <= 1'b0;
    end else begin
      commit_taken <= commit_valid & ~load & (commit_taken | ~commit_ack);
      commit_ready <= commit_valid & commit_taken & ~load;
      if (commit_valid & ~commit_taken & ~commit_ack) begin
        cfg_length_change <= turn_length_clamped != cfg_turn_length;
      end
    end
  end

  // Load the whole staged set at a turn boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (dsp_sees_apb_reset) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= load | (commit_ack & commit_req_sync);
    end
  end

  // Limit the averaging weight to 8
  logic [3:0] comb_weight_limited;
  assign comb_weight_limited = (staged_comb_config[11:8] > 4'd8) ? 4'd8 : staged_comb_config[11:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pi_enable <= 1'b0;
      cfg_comb_enable <= 1'b0;
      cfg_ff_enable <= 1'b0;
      cfg_ff_learn <= 1'b0;
      cfg_polar_enable <= 1'b0;
      cfg_fault_mute <= 1'b0;
      cfg_setpoint_i <= 16'd0;
      cfg_setpoint_q <= 16'd0;
      cfg_kp_i <= 16'd0;
      cfg_kp_q <= 16'd0;
      cfg_ki_i <= 16'd0;
      cfg_ki_q <= 16'd0;
      cfg_comb_gain_i <= 16'd0;
      cfg_comb_gain_q <= 16'd0;
      cfg_comb_coef <= 80'd0;
      cfg_comb_delay <= 7'd0;
      cfg_comb_weight <= 4'd0;
      cfg_ff_gain_i <= 16'd0;
      cfg_ff_gain_q <= 16'd0;
      cfg_ff_delay <= 7'd0;
      cfg_polar_ka <= 16'd0;
      cfg_polar_kph <= 16'd0;
      cfg_polar_delay <= 7'd0;
      cfg_polar_threshold <= 16'd0;
      cfg_polar_amp_min <= 16'h2AAB;
      cfg_polar_amp_max <= 16'h6000;
      cfg_polar_phase_limit <= 15'd8192;
      cfg_drive_limit <= 15'd32767;
      cfg_turn_length <= 10'd480;
    end else if (load) begin
      cfg_pi_enable <= staged_control[0];
      cfg_comb_enable <= staged_control[1];
      cfg_ff_enable <= staged_control[2];
      cfg_ff_learn <= staged_control[3];
      cfg_polar_enable <= staged_control[4];
      cfg_fault_mute <= staged_control[5];
      cfg_setpoint_i <= staged_setpoint[15:0];
      cfg_setpoint_q <= staged_setpoint[31:16];
      cfg_kp_i <= staged_kp[15:0];
      cfg_kp_q <= staged_kp[31:16];
      cfg_ki_i <= staged_ki[15:0];
      cfg_ki_q <= staged_ki[31:16];
      cfg_comb_gain_i <= staged_comb_gain[15:0];
      cfg_comb_gain_q <= staged_comb_gain[31:16];
      cfg_comb_coef <= {staged_comb_coef4, staged_comb_coef23, staged_comb_coef01};
      cfg_comb_delay <= staged_comb_config[6:0];
      cfg_comb_weight <= comb_weight_limited;
      cfg_ff_gain_i <= staged_ff_gain[15:0];
      cfg_ff_gain_q <= staged_ff_gain[31:16];
      cfg_ff_delay <= staged_ff_config;
      cfg_polar_ka <= staged_polar_gain[15:0];
      cfg_polar_kph <= staged_polar_gain[31:16];
      cfg_polar_delay <= staged_polar_config[6:0];
      cfg_polar_threshold <= staged_polar_config[31:16];
      cfg_polar_amp_min <= staged_polar_amp_limit[15:0];
      cfg_polar_amp_max <= staged_polar_amp_limit[31:16];
      cfg_polar_phase_limit <= staged_polar_phase_limit;
      cfg_drive_limit <= staged_drive_limit;
      cfg_turn_length <= turn_length_clamped;
    end
  end

  // Issue the commands of the loaded set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_arm_pulse <= 1'b0;
      cmd_rearm_pulse <= 1'b0;
    end else begin
      cmd_arm_pulse <= load & staged_control[8];
      cmd_rearm_pulse <= load & staged_control[9];
    end
  end

  // Readback server
  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_DECODE,
    SERVE_CAPTURE,
    SERVE_WAIT,
    SERVE_FETCH,
    SERVE_DONE
  } serve_state_t;

  serve_state_t serve_state;

  // Byte lanes of the held address are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  serve_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [13:0] serve_word;
  assign serve_word = serve_addr[15:2];

  logic serve_capture;
  assign serve_capture = serve_addr[15:13] == 3'b010;

  // Select the status word
  logic [31:0] status_data;

  always_comb begin
    case (serve_word)
      WORD_STATUS:           status_data = {24'd0, st_muted, st_polar_hold, st_marker_overrun, st_offset_error, st_sweep_busy, st_frozen, st_armed, st_aligned};
      WORD_TURN_OFFSET:      status_data = {22'd0, st_turn_offset};
      WORD_CAPTURE_LAST:     status_data = {7'd0, st_capture_last1, 7'd0, st_capture_last0};
      WORD_POLAR_CORRECTION: status_data = {st_polar_c_q, st_polar_c_i};
      WORD_POLAR_STATE:      status_data = {st_polar_phase, st_polar_amp};
      WORD_POSITION:         status_data = {6'd0, st_turn_length, 7'd0, st_position};
      default:               status_data = 32'd0;
    endcase
  end

  logic [31:0] capture_half;
  assign capture_half = serve_addr[2] ? cap_rd_data[63:32] : cap_rd_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      serve_addr <= 16'd0;
      rb_ack <= 1'b0;
      cap_rd_pulse <= 1'b0;
      cap_rd_buffer <= 1'b0;
      cap_rd_word <= 9'd0;
    end else if (dsp_sees_apb_reset) begin
      serve_state <= SERVE_IDLE;
      rb_ack <= 1'b0;
      cap_rd_pulse <= 1'b0;
    end else begin
      cap_rd_pulse <= 1'b0;
      case (serve_state)
        SERVE_IDLE: begin
          // Take the address that the request holds
          if (rb_req_sync) begin
            serve_addr <= rb_addr;
            serve_state <= SERVE_DECODE;
          end
        end
        SERVE_DECODE: begin
          if (!rb_req_sync) begin
            serve_state <= SERVE_IDLE;
          end else if (serve_capture) begin
            cap_rd_pulse <= 1'b1;
            cap_rd_buffer <= serve_addr[12];
            cap_rd_word <= serve_addr[11:3];
            serve_state <= SERVE_CAPTURE;
          end else begin
            rb_ack <= 1'b1;
            serve_state <= SERVE_DONE;
          end
        end
        SERVE_CAPTURE: begin
          serve_state <= SERVE_WAIT;
        end
        SERVE_WAIT: begin
          serve_state <= SERVE_FETCH;
        end
        SERVE_FETCH: begin
          // Return the capture word two cycles after the read pulse
          if (!rb_req_sync) begin
            serve_state <= SERVE_IDLE;
          end else begin
            rb_ack <= 1'b1;
            serve_state <= SERVE_DONE;
          end
        end
        SERVE_DONE: begin
          if (!rb_req_sync) begin
            rb_ack <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  // Latch the served word
  // These registers have no reset. An acknowledge that is already crossing when rst_dsp_n asserts
  // still completes the access on clk_apb, and it must find the word and error that it was sent with.
  logic serve_status;
  logic serve_fetch;
  assign serve_status = (serve_state == SERVE_DECODE) & rb_req_sync & ~serve_capture & ~dsp_sees_apb_reset;
  assign serve_fetch = (serve_state == SERVE_FETCH) & rb_req_sync & ~dsp_sees_apb_reset;

  always_ff @(posedge clk) begin
    if (serve_status) begin
      rb_data <= status_data;
      rb_error <= 1'b0;
    end else if (serve_fetch) begin
      rb_data <= cap_rd_error ? 32'd0 : capture_half;
      rb_error <= cap_rd_error;
    end
  end

endmodule
