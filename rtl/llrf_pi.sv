// Proportional-integral loop

module llrf_pi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_pi_enable,
  input  logic [15:0] cfg_kp_i,
  input  logic [15:0] cfg_kp_q,
  input  logic [15:0] cfg_ki_i,
  input  logic [15:0] cfg_ki_q,
  input  logic        s2_valid,
  input  logic [15:0] s2_error_kp_i,
  input  logic [15:0] s2_error_kp_q,
  input  logic [15:0] s2_error_ki_i,
  input  logic [15:0] s2_error_ki_q,
  input  logic [15:0] s2_error_kp_cross_i,
  input  logic [15:0] s2_error_kp_cross_q,
  input  logic [15:0] s2_error_ki_cross_i,
  input  logic [15:0] s2_error_ki_cross_q,
  input  logic [15:0] s2_kly_i,
  input  logic [15:0] s2_kly_q,
  input  logic [8:0]  s2_position,
  output logic        s5_valid,
  output logic [15:0] s5_p_i,
  output logic [15:0] s5_p_q,
  output logic [15:0] s5_integral_i,
  output logic [15:0] s5_integral_q,
  output logic [15:0] s5_kly_i,
  output logic [15:0] s5_kly_q,
  output logic [8:0]  s5_position
);

  // Multiply the gains with each error byte, low byte unsigned (stage 3)
  function automatic logic signed [23:0] multiply_byte(input logic [15:0] gain, input logic [8:0] value);
    return 24'($signed(gain) * $signed(value));
  endfunction

  logic signed [23:0] s3_kp_ii_low;
  logic signed [23:0] s3_kp_ii_high;
  logic signed [23:0] s3_kp_qq_low;
  logic signed [23:0] s3_kp_qq_high;
  logic signed [23:0] s3_kp_iq_low;
  logic signed [23:0] s3_kp_iq_high;
  logic signed [23:0] s3_kp_qi_low;
  logic signed [23:0] s3_kp_qi_high;
  logic signed [23:0] s3_ki_ii_low;
  logic signed [23:0] s3_ki_ii_high;
  logic signed [23:0] s3_ki_qq_low;
  logic signed [23:0] s3_ki_qq_high;
  logic signed [23:0] s3_ki_iq_low;
  logic signed [23:0] s3_ki_iq_high;
  logic signed [23:0] s3_ki_qi_low;
  logic signed [23:0] s3_ki_qi_high;
  logic               s3_valid;
  logic [15:0]        s3_kly_i;
  logic [15:0]        s3_kly_q;
  logic [8:0]         s3_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_kp_ii_low <= 24'sd0;
      s3_kp_ii_high <= 24'sd0;
      s3_kp_qq_low <= 24'sd0;
      s3_kp_qq_high <= 24'sd0;
      s3_kp_iq_low <= 24'sd0;
      s3_kp_iq_high <= 24'sd0;
      s3_kp_qi_low <= 24'sd0;
      s3_kp_qi_high <= 24'sd0;
      s3_ki_ii_low <= 24'sd0;
      s3_ki_ii_high <= 24'sd0;
      s3_ki_qq_low <= 24'sd0;
      s3_ki_qq_high <= 24'sd0;
      s3_ki_iq_low <= 24'sd0;
      s3_ki_iq_high <= 24'sd0;
      s3_ki_qi_low <= 24'sd0;
      s3_ki_qi_high <= 24'sd0;
      s3_valid <= 1'b0;
      s3_kly_i <= 16'd0;
      s3_kly_q <= 16'd0;
      s3_position <= 9'd0;
    end else begin
      s3_kp_ii_low <= multiply_byte(cfg_kp_i, {1'b0, s2_error_kp_i[7:0]});
      s3_kp_ii_high <= multiply_byte(cfg_kp_i, {s2_error_kp_i[15], s2_error_kp_i[15:8]});
      s3_kp_qq_low <= multiply_byte(cfg_kp_q, {1'b0, s2_error_kp_q[7:0]});
      s3_kp_qq_high <= multiply_byte(cfg_kp_q, {s2_error_kp_q[15], s2_error_kp_q[15:8]});
      s3_kp_iq_low <= multiply_byte(cfg_kp_i, {1'b0, s2_error_kp_cross_q[7:0]});
      s3_kp_iq_high <= multiply_byte(cfg_kp_i, {s2_error_kp_cross_q[15], s2_error_kp_cross_q[15:8]});
      s3_kp_qi_low <= multiply_byte(cfg_kp_q, {1'b0, s2_error_kp_cross_i[7:0]});
      s3_kp_qi_high <= multiply_byte(cfg_kp_q, {s2_error_kp_cross_i[15], s2_error_kp_cross_i[15:8]});
      s3_ki_ii_low <= multiply_byte(cfg_ki_i, {1'b0, s2_error_ki_i[7:0]});
      s3_ki_ii_high <= multiply_byte(cfg_ki_i, {s2_error_ki_i[15], s2_error_ki_i[15:8]});
      s3_ki_qq_low <= multiply_byte(cfg_ki_q, {1'b0, s2_error_ki_q[7:0]});
      s3_ki_qq_high <= multiply_byte(cfg_ki_q, {s2_error_ki_q[15], s2_error_ki_q[15:8]});
      s3_ki_iq_low <= multiply_byte(cfg_ki_i, {1'b0, s2_error_ki_cross_q[7:0]});
      s3_ki_iq_high <= multiply_byte(cfg_ki_i, {s2_error_ki_cross_q[15], s2_error_ki_cross_q[15:8]});
      s3_ki_qi_low <= multiply_byte(cfg_ki_q, {1'b0, s2_error_ki_cross_i[7:0]});
      s3_ki_qi_high <= multiply_byte(cfg_ki_q, {s2_error_ki_cross_i[15], s2_error_ki_cross_i[15:8]});
      s3_valid <= s2_valid;
      s3_kly_i <= s2_kly_i;
      s3_kly_q <= s2_kly_q;
      s3_position <= s2_position;
    end
  end

  // Join the byte products and form the complex sums in one adder tree each (stage 4)
  logic signed [32:0] kp_sum_i;
  logic signed [32:0] kp_sum_q;
  logic signed [32:0] ki_sum_i;
  logic signed [32:0] ki_sum_q;
  assign kp_sum_i = (33'(s3_kp_ii_high) <<< 8) - (33'(s3_kp_qq_high) <<< 8) + 33'(s3_kp_ii_low) - 33'(s3_kp_qq_low);
  assign kp_sum_q = (33'(s3_kp_iq_high) <<< 8) + (33'(s3_kp_qi_high) <<< 8) + 33'(s3_kp_iq_low) + 33'(s3_kp_qi_low);
  assign ki_sum_i = (33'(s3_ki_ii_high) <<< 8) - (33'(s3_ki_qq_high) <<< 8) + 33'(s3_ki_ii_low) - 33'(s3_ki_qq_low);
  assign ki_sum_q = (33'(s3_ki_iq_high) <<< 8) + (33'(s3_ki_qi_high) <<< 8) + 33'(s3_ki_iq_low) + 33'(s3_ki_qi_low);

  // Saturate the proportional term, overflow shows in the bits above bit 25
  function automatic logic signed [15:0] saturate_p(input logic signed [32:0] sum);
    if (sum[32:26] == 7'h00 || sum[32:26] == 7'h7F) begin
      return sum[26:11];
    end else if (sum[32]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7FFF;
    end
  endfunction

  logic signed [15:0] p_i;
  logic signed [15:0] p_q;
  assign p_i = saturate_p(kp_sum_i);
  assign p_q = saturate_p(kp_sum_q);

  logic signed [15:0] s4_p_i;
  logic signed [15:0] s4_p_q;
  logic signed [25:0] s4_increment_i;
  logic signed [25:0] s4_increment_q;
  logic               s4_valid;
  logic [15:0]        s4_kly_i;
  logic [15:0]        s4_kly_q;
  logic [8:0]         s4_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_p_i <= 16'sd0;
      s4_p_q <= 16'sd0;
      s4_increment_i <= 26'sd0;
      s4_increment_q <= 26'sd0;
      s4_valid <= 1'b0;
      s4_kly_i <= 16'd0;
      s4_kly_q <= 16'd0;
      s4_position <= 9'd0;
    end else begin
      s4_p_i <= p_i;
      s4_p_q <= p_q;
      s4_increment_i <= 26'(ki_sum_i >>> 7);
      s4_increment_q <= 26'(ki_sum_q >>> 7);
      s4_valid <= s3_valid;
      s4_kly_i <= s3_kly_i;
      s4_kly_q <= s3_kly_q;
      s4_position <= s3_position;
    end
  end

  // Accumulate and saturate the integrator in one cycle (stage 5)
  logic signed [23:0] integrator_i;
  logic signed [23:0] integrator_q;
  logic signed [26:0] accumulate_i;
  logic signed [26:0] accumulate_q;
  assign accumulate_i = 27'(integrator_i) + 27'(s4_increment_i);
  assign accumulate_q = 27'(integrator_q) + 27'(s4_increment_q);

  // Saturate to 24 bits, overflow shows in the top four bits
  function automatic logic signed [23:0] saturate_integrator(input logic signed [26:0] total);
    if (total[26:23] == 4'h0 || total[26:23] == 4'hF) begin
      return total[23:0];
    end else if (total[26]) begin
      return 24'sh800000;
    end else begin
      return 24'sh7FFFFF;
    end
  endfunction

  logic signed [23:0] saturated_i;
  logic signed [23:0] saturated_q;
  assign saturated_i = saturate_integrator(accumulate_i);
  assign saturated_q = saturate_integrator(accumulate_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_i <= 24'sd0;
      integrator_q <= 24'sd0;
      s5_p_i <= 16'd0;
      s5_p_q <= 16'd0;
      s5_valid <= 1'b0;
      s5_kly_i <= 16'd0;
      s5_kly_q <= 16'd0;
      s5_position <= 9'd0;
    end else begin
      if (cfg_pi_enable) begin
        integrator_i <= saturated_i;
        integrator_q <= saturated_q;
        s5_p_i <= s4_p_i;
        s5_p_q <= s4_p_q;
      end else begin
        integrator_i <= 24'sd0;
        integrator_q <= 24'sd0;
        s5_p_i <= 16'd0;
        s5_p_q <= 16'd0;
      end
      s5_valid <= s4_valid;
      s5_kly_i <= s4_kly_i;
      s5_kly_q <= s4_kly_q;
      s5_position <= s4_position;
    end
  end

  assign s5_integral_i = integrator_i[23:8];
  assign s5_integral_q = integrator_q[23:8];

endmodule
