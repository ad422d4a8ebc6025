// APB slave and staged registers

module llrf_apb (
  input  logic        clk,
  input  logic        rst_n,
  // Ignore the byte lanes of the address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // Accept the protection attributes and ignore them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        staged_clear_n,
  input  logic        apb_sees_dsp_reset,
  output logic        commit_req,
  input  logic        commit_ack,
  output logic        rb_req,
  output logic [15:0] rb_addr,
  input  logic        rb_ack,
  input  logic [31:0] rb_data,
  input  logic        rb_error,
  output logic [9:0]  staged_control,
  output logic [31:0] staged_setpoint,
  output logic [31:0] staged_kp,
  output logic [31:0] staged_ki,
  output logic [31:0] staged_comb_gain,
  output logic [31:0] staged_comb_coef01,
  output logic [31:0] staged_comb_coef23,
  output logic [15:0] staged_comb_coef4,
  output logic [11:0] staged_comb_config,
  output logic [31:0] staged_ff_gain,
  output logic [6:0]  staged_ff_config,
  output logic [31:0] staged_polar_gain,
  output logic [31:0] staged_polar_config,
  output logic [31:0] staged_polar_amp_limit,
  output logic [14:0] staged_polar_phase_limit,
  output logic [14:0] staged_drive_limit,
  output logic [9:0]  staged_turn_length
);

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5246;

  localparam logic [13:0] WORD_ID                = 14'h000;
  localparam logic [13:0] WORD_CONTROL           = 14'h001;
  localparam logic [13:0] WORD_COMMIT            = 14'h002;
  localparam logic [13:0] WORD_SETPOINT          = 14'h004;
  localparam logic [13:0] WORD_KP                = 14'h005;
  localparam logic [13:0] WORD_KI                = 14'h006;
  localparam logic [13:0] WORD_COMB_GAIN         = 14'h007;
  localparam logic [13:0] WORD_COMB_COEF01       = 14'h008;
  localparam logic [13:0] WORD_COMB_COEF23       = 14'h009;
  localparam logic [13:0] WORD_COMB_COEF4        = 14'h00A;
  localparam logic [13:0] WORD_COMB_CONFIG       = 14'h00B;
  localparam logic [13:0] WORD_FF_GAIN           = 14'h00C;
  localparam logic [13:0] WORD_FF_CONFIG         = 14'h00D;
  localparam logic [13:0] WORD_POLAR_GAIN        = 14'h00E;
  localparam logic [13:0] WORD_POLAR_CONFIG      = 14'h00F;
  localparam logic [13:0] WORD_POLAR_AMP_LIMIT   = 14'h010;
  localparam logic [13:0] WORD_POLAR_PHASE_LIMIT = 14'h011;
  localparam logic [13:0] WORD_DRIVE_LIMIT       = 14'h012;
  localparam logic [13:0] WORD_TURN_LENGTH       = 14'h013;
  localparam logic [13:0] WORD_STATUS            = 14'h040;
  localparam logic [13:0] WORD_POSITION          = 14'h045;

  // Writable bits of the registers with reserved fields
  localparam logic [9:0]  CONTROL_MASK      = 10'b11_0011_1111;
  localparam logic [11:0] COMB_CONFIG_MASK  = 12'hF7F;
  localparam logic [31:0] POLAR_CONFIG_MASK = 32'hFFFF_007F;

  // Replace the bytes selected by the strobes
  function automatic logic [31:0] merge_bytes(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
    end
    return result;
  endfunction

  // Synchronize the acknowledges
  logic commit_ack_sync;
  logic rb_ack_sync;

  llrf_sync u_commit_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  llrf_sync u_rb_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rb_ack),
    .q     (rb_ack_sync)
  );

  // Decode the address in the setup phase
  logic [13:0] word;
  assign word = apb_paddr[15:2];

  // Hold a setup phase that the reset met
  // An access may start while the synchronized reset is still asserted.
  // Its setup phase is remembered by a register without reset, and the
  // access is taken in its access phase once the logic runs.
  logic running;
  logic missed_setup;
  logic setup;
  assign setup = running & apb_psel & (~apb_penable | missed_setup);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    missed_setup <= apb_psel & ~setup & (missed_setup | ~apb_penable);
  end

  logic is_id;
  logic is_commit;
  logic is_staged;
  logic is_status;
  logic is_capture;
  logic is_readback;
  assign is_id = word == WORD_ID;
  assign is_commit = word == WORD_COMMIT;
  assign is_staged = (word == WORD_CONTROL) | ((word >= WORD_SETPOINT) & (word <= WORD_TURN_LENGTH));
  assign is_status = (word >= WORD_STATUS) & (word <= WORD_POSITION);
  assign is_capture = apb_paddr[15:13] == 3'b010;
  assign is_readback = is_status | is_capture;

  // Commit status
  logic commit_pending;
  logic commit_done;
  logic commit_cancelled;

  logic commit_start;
  assign commit_start = apb_pwdata[0];

  // Sort the access into errors, local accesses and readbacks
  logic write_error;
  logic read_error;
  assign write_error = ~(is_staged | is_commit) | commit_pending | (is_commit & commit_start & apb_sees_dsp_reset);
  assign read_error = ~(is_id | is_commit | is_staged | is_readback) | (is_readback & apb_sees_dsp_reset);

  logic access_error;
  assign access_error = apb_pwrite ? write_error : read_error;

  logic readback_start;
  logic local_done;
  logic write_staged;
  logic write_commit;
  assign readback_start = setup & ~apb_pwrite & is_readback & ~access_error;
  assign local_done = setup & ~readback_start;
  assign write_staged = setup & apb_pwrite & is_staged & ~access_error;
  assign write_commit = setup & apb_pwrite & is_commit & ~access_error;

  // Read the local registers
  logic [31:0] local_data;

  always_comb begin
    case (word)
      WORD_ID:                local_data = ID_VALUE;
      WORD_CONTROL:           local_data = {22'd0, staged_control};
      WORD_COMMIT:            local_data = {29'd0, commit_cancelled, commit_done, commit_pending};
      WORD_SETPOINT:          local_data = staged_setpoint;
      WORD_KP:                local_data = staged_kp;
      WORD_KI:                local_data = staged_ki;
      WORD_COMB_GAIN:         local_data = staged_comb_gain;
      WORD_COMB_COEF01:       local_data = staged_comb_coef01;
      WORD_COMB_COEF23:       local_data = staged_comb_coef23;
      WORD_COMB_COEF4:        local_data = {16'd0, staged_comb_coef4};
      WORD_COMB_CONFIG:       local_data = {20'd0, staged_comb_config};
      WORD_FF_GAIN:           local_data = staged_ff_gain;
      WORD_FF_CONFIG:         local_data = {25'd0, staged_ff_config};
      WORD_POLAR_GAIN:        local_data = staged_polar_gain;
      WORD_POLAR_CONFIG:      local_data = staged_polar_config;
      WORD_POLAR_AMP_LIMIT:   local_data = staged_polar_amp_limit;
      WORD_POLAR_PHASE_LIMIT: local_data = {17'd0, staged_polar_phase_limit};
      WORD_DRIVE_LIMIT:       local_data = {17'd0, staged_drive_limit};
      WORD_TURN_LENGTH:       local_data = {22'd0, staged_turn_length};
      default:                local_data = 32'd0;
    endcase
  end

  // Request a readback and wait for its data
  logic rb_waiting;

  logic rb_cancel;
  logic rb_complete;
  assign rb_cancel = rb_waiting & apb_sees_dsp_reset;
  assign rb_complete = rb_waiting & rb_req & rb_ack_sync & ~apb_sees_dsp_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_waiting <= 1'b0;
      rb_req <= 1'b0;
      rb_addr <= 16'd0;
    end else begin
      // Hold the address stable while the request is up
      if (readback_start) begin
        rb_waiting <= 1'b1;
        rb_addr <= {apb_paddr[15:2], 2'b00};
      end else if (rb_cancel | rb_complete) begin
        rb_waiting <= 1'b0;
      end

      // Raise the request only after the previous acknowledge has fallen
      if (rb_cancel | rb_complete) begin
        rb_req <= 1'b0;
      end else if ((readback_start | rb_waiting) & ~rb_req & ~rb_ack_sync) begin
        rb_req <= 1'b1;
      end
    end
  end

  // Pass a commit to clk_dsp
  logic commit_finish;
  assign commit_finish = commit_req & commit_ack_sync & ~apb_sees_dsp_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_done <= 1'b0;
      commit_cancelled <= 1'b0;
      commit_req <= 1'b0;
    end else if (apb_sees_dsp_reset) begin
      // Cancel a pending commit when clk_dsp logic is in reset
      if (commit_pending) begin
        commit_cancelled <= 1'b1;
      end
      commit_pending <= 1'b0;
      commit_req <= 1'b0;
    end else if (write_commit & commit_start) begin
      commit_pending <= 1'b1;
      commit_done <= 1'b0;
      commit_cancelled <= 1'b0;
    end else if (commit_finish) begin
      commit_pending <= 1'b0;
      commit_done <= 1'b1;
      commit_req <= 1'b0;
    end else if (commit_pending & ~commit_req & ~commit_ack_sync) begin
      commit_req <= 1'b1;
    end
  end

  // Register the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (local_done) begin
      apb_pready <= 1'b1;
      apb_pslverr <= access_error;
      apb_prdata <= (apb_pwrite | access_error) ? 32'd0 : local_data;
    end else if (rb_cancel) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= 32'd0;
    end else if (rb_complete) begin
      apb_pready <= 1'b1;
      apb_pslverr <= rb_error;
      apb_prdata <= rb_error ? 32'd0 : rb_data;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end
  end

  // Apply a staged write at the edge that completes its access
  // The decision is taken at the setup edge, with the response, and held in a
  // register that rst_apb_n clears, so that an access which the reset meets
  // leaves the staged registers alone.
  logic write_accepted;
  logic write_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accepted <= 1'b0;
    end else begin
      write_accepted <= write_staged;
    end
  end

  assign write_complete = write_accepted & apb_psel & apb_penable & apb_pwrite;

  // Staged registers, cleared only at power-up
  logic [31:0] written;
  assign written = merge_bytes(local_data, apb_pwdata, apb_pstrb);

  logic clear_commands;
  assign clear_commands = commit_finish;

  always_ff @(posedge clk or negedge staged_clear_n) begin
    if (!staged_clear_n) begin
      staged_control <= 10'd0;
      staged_setpoint <= 32'd0;
      staged_kp <= 32'd0;
      staged_ki <= 32'd0;
      staged_comb_gain <= 32'd0;
      staged_comb_coef01 <= 32'd0;
      staged_comb_coef23 <= 32'd0;
      staged_comb_coef4 <= 16'd0;
      staged_comb_config <= 12'd0;
      staged_ff_gain <= 32'd0;
      staged_ff_config <= 7'd0;
      staged_polar_gain <= 32'd0;
      staged_polar_config <= 32'd0;
      staged_polar_amp_limit <= 32'h6000_2AAB;
      staged_polar_phase_limit <= 15'd8192;
      staged_drive_limit <= 15'd32767;
      staged_turn_length <= 10'd480;
    end else begin
      // Drop the command bits once the commit has been taken
      if (write_complete & (word == WORD_CONTROL)) begin
        staged_control <= written[9:0] & CONTROL_MASK;
      end else if (clear_commands) begin
        staged_control[9:8] <= 2'b00;
      end

      if (write_complete & (word == WORD_SETPOINT)) begin
        staged_setpoint <= written;
      end
      if (write_complete & (word == WORD_KP)) begin
        staged_kp <= written;
      end
      if (write_complete & (word == WORD_KI)) begin
        staged_ki <= written;
      end
      if (write_complete & (word == WORD_COMB_GAIN)) begin
        staged_comb_gain <= written;
      end
      if (write_complete & (word == WORD_COMB_COEF01)) begin
        staged_comb_coef01 <= written;
      end
      if (write_complete & (word == WORD_COMB_COEF23)) begin
        staged_comb_coef23 <= written;
      end
      if (write_complete & (word == WORD_COMB_COEF4)) begin
        staged_comb_coef4 <= written[15:0];
      end
      if (write_complete & (word == WORD_COMB_CONFIG)) begin
        staged_comb_config <= written[11:0] & COMB_CONFIG_MASK;
      end
      if (write_complete & (word == WORD_FF_GAIN)) begin
        staged_ff_gain <= written;
      end
      if (write_complete & (word == WORD_FF_CONFIG)) begin
        staged_ff_config <= written[6:0];
      end
      if (write_complete & (word == WORD_POLAR_GAIN)) begin
        staged_polar_gain <= written;
      end
      if (write_complete & (word == WORD_POLAR_CONFIG)) begin
        staged_polar_config <= written & POLAR_CONFIG_MASK;
      end
      if (write_complete & (word == WORD_POLAR_AMP_LIMIT)) begin
        staged_polar_amp_limit <= written;
      end
      if (write_complete & (word == WORD_POLAR_PHASE_LIMIT)) begin
        staged_polar_phase_limit <= written[14:0];
      end
      if (write_complete & (word == WORD_DRIVE_LIMIT)) begin
        staged_drive_limit <= written[14:0];
      end
      if (write_complete & (word == WORD_TURN_LENGTH)) begin
        staged_turn_length <= written[9:0];
      end
    end
  end

endmodule
