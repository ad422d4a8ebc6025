// Vector sum and error

module llrf_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        s1_valid,
  input  logic [15:0] s1_cav1_i,
  input  logic [15:0] s1_cav1_q,
  input  logic [15:0] s1_cav2_i,
  input  logic [15:0] s1_cav2_q,
  input  logic [15:0] s1_kly_i,
  input  logic [15:0] s1_kly_q,
  input  logic [8:0]  s1_position,
  input  logic [15:0] cfg_setpoint_i,
  input  logic [15:0] cfg_setpoint_q,
  output logic        s2_running,
  output logic        s2_valid,
  output logic [15:0] s2_vsum_i,
  output logic [15:0] s2_vsum_q,
  output logic [15:0] s2_error_i,
  output logic [15:0] s2_error_q,
  output logic [15:0] s2_error_kp_i,
  output logic [15:0] s2_error_kp_q,
  output logic [15:0] s2_error_ki_i,
  output logic [15:0] s2_error_ki_q,
  output logic [15:0] s2_error_kp_cross_i,
  output logic [15:0] s2_error_kp_cross_q,
  output logic [15:0] s2_error_ki_cross_i,
  output logic [15:0] s2_error_ki_cross_q,
  output logic [15:0] s2_kly_i,
  output logic [15:0] s2_kly_q,
  output logic [8:0]  s2_position
);

  // Average the two cavity probes
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] vsum_i;
  logic signed [15:0] vsum_q;
  assign sum_i = $signed(s1_cav1_i) + $signed(s1_cav2_i);
  assign sum_q = $signed(s1_cav1_q) + $signed(s1_cav2_q);
  assign vsum_i = 16'(sum_i >>> 1);
  assign vsum_q = 16'(sum_q >>> 1);

  // Subtract from the setpoint in one adder tree
  // The sum 2 * setpoint - cav1 - cav2 + 1 halved with a floor equals setpoint - vsum.
  logic signed [18:0] twice_difference_i;
  logic signed [18:0] twice_difference_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  assign twice_difference_i = (19'($signed(cfg_setpoint_i)) <<< 1) - 19'($signed(s1_cav1_i)) - 19'($signed(s1_cav2_i)) + 19'sd1;
  assign twice_difference_q = (19'($signed(cfg_setpoint_q)) <<< 1) - 19'($signed(s1_cav1_q)) - 19'($signed(s1_cav2_q)) + 19'sd1;
  assign difference_i = twice_difference_i[17:1];
  assign difference_q = twice_difference_q[17:1];

  // Saturate to 16 bits, zero for an invalid sample
  logic [15:0] error_i;
  logic [15:0] error_q;

  always_comb begin
    if (!s1_valid) begin
      error_i = 16'd0;
    end else if (difference_i[16] != difference_i[15]) begin
      error_i = difference_i[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      error_i = difference_i[15:0];
    end
  end

  always_comb begin
    if (!s1_valid) begin
      error_q = 16'd0;
    end else if (difference_q[16] != difference_q[15]) begin
      error_q = difference_q[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      error_q = difference_q[15:0];
    end
  end

  // Register the error once per multiplier pair, the copies must not be merged
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_error_i <= 16'd0;
      s2_error_q <= 16'd0;
    end else begin
      s2_error_i <= error_i;
      s2_error_q <= error_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_error_kp_i <= 16'd0;
      s2_error_kp_q <= 16'd0;
    end else begin
      s2_error_kp_i <= error_i;
      s2_error_kp_q <= error_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_error_ki_i <= 16'd0;
      s2_error_ki_q <= 16'd0;
    end else begin
      s2_error_ki_i <= error_i;
      s2_error_ki_q <= error_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_error_kp_cross_i <= 16'd0;
      s2_error_kp_cross_q <= 16'd0;
    end else begin
      s2_error_kp_cross_i <= error_i;
      s2_error_kp_cross_q <= error_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_error_ki_cross_i <= 16'd0;
      s2_error_ki_cross_q <= 16'd0;
    end else begin
      s2_error_ki_cross_i <= error_i;
      s2_error_ki_cross_q <= error_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_running <= 1'b0;
      s2_valid <= 1'b0;
      s2_vsum_i <= 16'd0;
      s2_vsum_q <= 16'd0;
      s2_kly_i <= 16'd0;
      s2_kly_q <= 16'd0;
      s2_position <= 9'd0;
    end else begin
      s2_running <= running;
      s2_valid <= s1_valid;
      s2_vsum_i <= vsum_i;
      s2_vsum_q <= vsum_q;
      s2_kly_i <= s1_kly_i;
      s2_kly_q <= s1_kly_q;
      s2_position <= s1_position;
    end
  end

endmodule
