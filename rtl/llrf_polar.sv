// Polar amplitude and phase loop

module llrf_polar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s1_kly_i,
  input  logic [15:0] s1_kly_q,
  input  logic [15:0] s6_drive_i,
  input  logic [15:0] s6_drive_q,
  input  logic        cfg_polar_enable,
  input  logic [15:0] cfg_polar_ka,
  input  logic [15:0] cfg_polar_kph,
  input  logic [6:0]  cfg_polar_delay,
  input  logic [15:0] cfg_polar_threshold,
  input  logic [15:0] cfg_polar_amp_min,
  input  logic [15:0] cfg_polar_amp_max,
  input  logic [14:0] cfg_polar_phase_limit,
  output logic [15:0] polar_c_i,
  output logic [15:0] polar_c_q,
  output logic        polar_hold,
  output logic [15:0] polar_amp,
  output logic [15:0] polar_phase
);

  // Schedule within the 512-cycle period, by the edge that loads
  localparam logic [8:0] PHASE_VECTOR_DRIVE = 9'd384;
  localparam logic [8:0] PHASE_VECTOR_KLY   = 9'd401;
  localparam logic [8:0] PHASE_DIFFERENCE   = 9'd418;
  localparam logic [8:0] PHASE_PHASE_GAIN   = 9'd419;
  localparam logic [8:0] PHASE_SETTINGS     = 9'd421;
  localparam logic [8:0] PHASE_PHASE_STEP   = 9'd422;
  localparam logic [8:0] PHASE_INTEGRATE    = 9'd423;
  localparam logic [8:0] PHASE_SCALE        = 9'd424;
  localparam logic [8:0] PHASE_ROTATE       = 9'd428;
  localparam logic [8:0] PHASE_RESULT       = 9'd445;
  localparam logic [8:0] PHASE_APPLY        = 9'd511;

  logic [8:0] period_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 9'd0;
    end else begin
      period_count <= period_count + 9'd1;
    end
  end

  // Sum the drive over stage-6 edges 0 to 255 of the period
  logic [8:0] drive_offset;
  assign drive_offset = period_count - 9'd1;

  logic signed [23:0] drive_sum_i;
  logic signed [23:0] drive_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_sum_i <= 24'sd0;
      drive_sum_q <= 24'sd0;
    end else if (drive_offset == 9'd0) begin
      drive_sum_i <= 24'($signed(s6_drive_i));
      drive_sum_q <= 24'($signed(s6_drive_q));
    end else if (!drive_offset[8]) begin
      drive_sum_i <= drive_sum_i + 24'($signed(s6_drive_i));
      drive_sum_q <= drive_sum_q + 24'($signed(s6_drive_q));
    end
  end

  // Sum the klystron over stage-1 edges Dp to Dp + 255 of the period
  logic [8:0] kly_offset;
  assign kly_offset = period_count - 9'd1 - {2'd0, cfg_polar_delay};

  logic signed [23:0] kly_sum_i;
  logic signed [23:0] kly_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kly_sum_i <= 24'sd0;
      kly_sum_q <= 24'sd0;
    end else if (kly_offset == 9'd0) begin
      kly_sum_i <= 24'($signed(s1_kly_i));
      kly_sum_q <= 24'($signed(s1_kly_q));
    end else if (!kly_offset[8]) begin
      kly_sum_i <= kly_sum_i + 24'($signed(s1_kly_i));
      kly_sum_q <= kly_sum_q + 24'($signed(s1_kly_q));
    end
  end

  // Vector the drive, vector the klystron, rotate the correction
  logic               cordic_start;
  logic               cordic_vectoring;
  logic [19:0]        cordic_x_in;
  logic [19:0]        cordic_y_in;
  logic [15:0]        cordic_z_in;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic signed [15:0] cordic_z;
  logic signed [37:0] product;
  logic signed [23:0] phase_accumulator;

  // Register the start and its operands one edge ahead, so the decode stays out of the first step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start <= 1'b0;
      cordic_vectoring <= 1'b1;
      cordic_x_in <= 20'd0;
      cordic_y_in <= 20'd0;
      cordic_z_in <= 16'd0;
    end else begin
      cordic_start <= 1'b0;
      case (period_count)
        PHASE_VECTOR_DRIVE - 9'd1: begin
          cordic_start <= 1'b1;
          cordic_vectoring <= 1'b1;
          cordic_x_in <= {{2{drive_sum_i[23]}}, drive_sum_i[23:8], 2'b00};
          cordic_y_in <= {{2{drive_sum_q[23]}}, drive_sum_q[23:8], 2'b00};
          cordic_z_in <= 16'd0;
        end
        PHASE_VECTOR_KLY - 9'd1: begin
          cordic_start <= 1'b1;
          cordic_vectoring <= 1'b1;
          cordic_x_in <= {{2{kly_sum_i[23]}}, kly_sum_i[23:8], 2'b00};
          cordic_y_in <= {{2{kly_sum_q[23]}}, kly_sum_q[23:8], 2'b00};
          cordic_z_in <= 16'd0;
        end
        PHASE_ROTATE - 9'd1: begin
          cordic_start <= 1'b1;
          cordic_vectoring <= 1'b0;
          cordic_x_in <= 20'(product >>> 14);
          cordic_y_in <= 20'd0;
          cordic_z_in <= phase_accumulator[23:8];
        end
        default: begin
        end
      endcase
    end
  end

  llrf_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vectoring (cordic_vectoring),
    .x_in      (cordic_x_in),
    .y_in      (cordic_y_in),
    .z_in      (cordic_z_in),
    .x_out     (cordic_x),
    .y_out     (cordic_y),
    .z_out     (cordic_z)
  );

  // Keep the drive vector while the klystron vector is formed
  logic signed [19:0] drive_magnitude;
  logic signed [15:0] drive_angle;
  logic signed [17:0] kly_level;
  logic signed [15:0] phase_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_magnitude <= 20'sd0;
      drive_angle <= 16'sd0;
      kly_level <= 18'sd0;
      phase_difference <= 16'sd0;
    end else if (period_count == PHASE_VECTOR_KLY) begin
      drive_magnitude <= cordic_x;
      drive_angle <= cordic_z;
    end else if (period_count == PHASE_DIFFERENCE) begin
      kly_level <= 18'(cordic_x >>> 2);
      phase_difference <= drive_angle - cordic_z;
    end
  end

  // Share one multiplier with registered operands and registered byte products
  logic signed [20:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [29:0] product_low;
  logic signed [29:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_a <= 21'sd0;
      multiplier_b <= 17'sd0;
      product_low <= 30'sd0;
      product_high <= 30'sd0;
      product <= 38'sd0;
    end else begin
      case (period_count)
        PHASE_DIFFERENCE: begin
          multiplier_a <= 21'(drive_magnitude) - 21'(cordic_x);
          multiplier_b <= $signed({1'b0, cfg_polar_ka});
        end
        PHASE_PHASE_GAIN: begin
          multiplier_a <= 21'(phase_difference);
          multiplier_b <= $signed({1'b0, cfg_polar_kph});
        end
        PHASE_SCALE: begin
          multiplier_a <= $signed({5'd0, polar_amp});
          multiplier_b <= 17'sd39797;
        end
        default: begin
        end
      endcase
      product_low <= multiplier_a * $signed({1'b0, multiplier_b[7:0]});
      product_high <= multiplier_a * $signed(multiplier_b[16:8]);
      product <= (38'(product_high) <<< 8) + 38'(product_low);
    end
  end

  // Take the settings and the amplitude sum two edges before the integrators load
  logic signed [18:0] threshold;
  logic               above_threshold;
  assign threshold = $signed({3'd0, cfg_polar_threshold});
  assign above_threshold = 19'(drive_magnitude >>> 2) >= threshold && 19'(kly_level) >= threshold;

  logic [23:0]        amp_accumulator;
  logic               polar_enabled;
  logic               update_allowed;
  logic [15:0]        amp_min;
  logic [15:0]        amp_max;
  logic [14:0]        phase_limit;
  logic signed [25:0] amp_total;
  logic signed [25:0] phase_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_enabled <= 1'b0;
      update_allowed <= 1'b0;
      amp_min <= 16'd0;
      amp_max <= 16'd0;
      phase_limit <= 15'd0;
      amp_total <= 26'sd0;
    end else if (period_count == PHASE_SETTINGS) begin
      polar_enabled <= cfg_polar_enable;
      update_allowed <= above_threshold;
      amp_min <= cfg_polar_amp_min;
      amp_max <= cfg_polar_amp_max;
      phase_limit <= cfg_polar_phase_limit;
      amp_total <= $signed({2'b00, amp_accumulator}) + 26'(product >>> 16);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_total <= 26'sd0;
    end else if (period_count == PHASE_PHASE_STEP) begin
      phase_total <= 26'(phase_accumulator) + 26'(product >>> 16);
    end
  end

  // Bound the full-width sum, the upper bound last so that it wins when they cross
  logic signed [25:0] amp_low;
  logic signed [25:0] amp_high;
  logic signed [25:0] amp_bounded;
  logic [23:0]        amp_clamped;
  assign amp_low = $signed({2'b00, amp_min, 8'd0});
  assign amp_high = $signed({2'b00, amp_max, 8'd0});

  always_comb begin
    amp_bounded = amp_total;
    if (amp_bounded < amp_low) begin
      amp_bounded = amp_low;
    end
    if (amp_bounded > amp_high) begin
      amp_bounded = amp_high;
    end
  end

  assign amp_clamped = amp_bounded[23:0];

  logic signed [25:0] phase_high;
  logic signed [25:0] phase_low;
  logic signed [23:0] phase_clamped;
  assign phase_high = $signed({3'd0, phase_limit, 8'd0});
  assign phase_low = -phase_high;

  always_comb begin
    if (phase_total > phase_high) begin
      phase_clamped = phase_high[23:0];
    end else if (phase_total < phase_low) begin
      phase_clamped = phase_low[23:0];
    end else begin
      phase_clamped = phase_total[23:0];
    end
  end

  // Integrate amplitude and phase, hold below the threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_accumulator <= 24'h400000;
      phase_accumulator <= 24'sd0;
      polar_hold <= 1'b0;
    end else if (period_count == PHASE_INTEGRATE) begin
      if (!polar_enabled) begin
        amp_accumulator <= 24'h400000;
        phase_accumulator <= 24'sd0;
        polar_hold <= 1'b1;
      end else if (update_allowed) begin
        amp_accumulator <= amp_clamped;
        phase_accumulator <= phase_clamped;
        polar_hold <= 1'b0;
      end else begin
        polar_hold <= 1'b1;
      end
    end
  end

  assign polar_amp = amp_accumulator[23:8];
  assign polar_phase = phase_accumulator[23:8];

  // Prepare the next correction, unity while the loop is off
  function automatic logic [15:0] saturate18(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [15:0] next_c_i;
  logic [15:0] next_c_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_c_i <= 16'd16384;
      next_c_q <= 16'd0;
    end else if (period_count == PHASE_RESULT) begin
      if (polar_enabled) begin
        next_c_i <= saturate18(18'(cordic_x >>> 2));
        next_c_q <= saturate18(18'(cordic_y >>> 2));
      end else begin
        next_c_i <= 16'd16384;
        next_c_q <= 16'd0;
      end
    end
  end

  // Load one edge before the period edge, so stage 7 uses it from that edge on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_c_i <= 16'd16384;
      polar_c_q <= 16'd0;
    end else if (period_count == PHASE_APPLY) begin
      polar_c_i <= next_c_i;
      polar_c_q <= next_c_q;
    end
  end

endmodule
