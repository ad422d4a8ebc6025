// Drive correction and limiter

module llrf_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] polar_c_i,
  input  logic [15:0] polar_c_q,
  input  logic [14:0] cfg_drive_limit,
  input  logic        mute,
  input  logic        s6_valid,
  input  logic [15:0] s6_drive_i,
  input  logic [15:0] s6_drive_q,
  input  logic [15:0] s6_kly_i,
  input  logic [15:0] s6_kly_q,
  input  logic [8:0]  s6_position,
  output logic        drive_valid,
  output logic [15:0] drive_i,
  output logic [15:0] drive_q,
  output logic [15:0] s9_kly_i,
  output logic [15:0] s9_kly_q,
  output logic [8:0]  s9_position
);

  // Multiply the correction with each drive byte, low byte unsigned (stage 7)
  function automatic logic signed [23:0] multiply_byte(input logic [15:0] correction, input logic [8:0] value);
    return 24'($signed(correction) * $signed(value));
  endfunction

  logic signed [23:0] s7_product_ii_low;
  logic signed [23:0] s7_product_ii_high;
  logic signed [23:0] s7_product_qq_low;
  logic signed [23:0] s7_product_qq_high;
  logic signed [23:0] s7_product_iq_low;
  logic signed [23:0] s7_product_iq_high;
  logic signed [23:0] s7_product_qi_low;
  logic signed [23:0] s7_product_qi_high;
  logic               s7_valid;
  logic [15:0]        s7_kly_i;
  logic [15:0]        s7_kly_q;
  logic [8:0]         s7_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_product_ii_low <= 24'sd0;
      s7_product_ii_high <= 24'sd0;
      s7_product_qq_low <= 24'sd0;
      s7_product_qq_high <= 24'sd0;
      s7_product_iq_low <= 24'sd0;
      s7_product_iq_high <= 24'sd0;
      s7_product_qi_low <= 24'sd0;
      s7_product_qi_high <= 24'sd0;
      s7_valid <= 1'b0;
      s7_kly_i <= 16'd0;
      s7_kly_q <= 16'd0;
      s7_position <= 9'd0;
    end else begin
      s7_product_ii_low <= multiply_byte(polar_c_i, {1'b0, s6_drive_i[7:0]});
      s7_product_ii_high <= multiply_byte(polar_c_i, {s6_drive_i[15], s6_drive_i[15:8]});
      s7_product_qq_low <= multiply_byte(polar_c_q, {1'b0, s6_drive_q[7:0]});
      s7_product_qq_high <= multiply_byte(polar_c_q, {s6_drive_q[15], s6_drive_q[15:8]});
      s7_product_iq_low <= multiply_byte(polar_c_i, {1'b0, s6_drive_q[7:0]});
      s7_product_iq_high <= multiply_byte(polar_c_i, {s6_drive_q[15], s6_drive_q[15:8]});
      s7_product_qi_low <= multiply_byte(polar_c_q, {1'b0, s6_drive_i[7:0]});
      s7_product_qi_high <= multiply_byte(polar_c_q, {s6_drive_i[15], s6_drive_i[15:8]});
      s7_valid <= s6_valid;
      s7_kly_i <= s6_kly_i;
      s7_kly_q <= s6_kly_q;
      s7_position <= s6_position;
    end
  end

  // Join the byte products and form the complex sums (stage 8)
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  assign sum_i = ((33'(s7_product_ii_high) - 33'(s7_product_qq_high)) <<< 8) + 33'(s7_product_ii_low) - 33'(s7_product_qq_low);
  assign sum_q = ((33'(s7_product_iq_high) + 33'(s7_product_qi_high)) <<< 8) + 33'(s7_product_iq_low) + 33'(s7_product_qi_low);

  logic signed [15:0] limit_high;
  logic signed [15:0] limit_low;
  assign limit_high = $signed({1'b0, cfg_drive_limit});
  assign limit_low = -limit_high;

  // Clamp straight to the limits, which lie inside the 16-bit range, so the saturation is implied
  function automatic logic [15:0] limit(input logic signed [18:0] shifted,
                                        input logic signed [15:0] high,
                                        input logic signed [15:0] low);
    if (shifted > 19'(high)) begin
      return high;
    end else if (shifted < 19'(low)) begin
      return low;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic [15:0] s8_drive_i;
  logic [15:0] s8_drive_q;
  logic        s8_valid;
  logic [15:0] s8_kly_i;
  logic [15:0] s8_kly_q;
  logic [8:0]  s8_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_drive_i <= 16'd0;
      s8_drive_q <= 16'd0;
      s8_valid <= 1'b0;
      s8_kly_i <= 16'd0;
      s8_kly_q <= 16'd0;
      s8_position <= 9'd0;
    end else begin
      s8_drive_i <= limit(19'(sum_i >>> 14), limit_high, limit_low);
      s8_drive_q <= limit(19'(sum_q >>> 14), limit_high, limit_low);
      s8_valid <= s7_valid;
      s8_kly_i <= s7_kly_i;
      s8_kly_q <= s7_kly_q;
      s8_position <= s7_position;
    end
  end

  // Register the drive port (stage 9)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_valid <= 1'b0;
      drive_i <= 16'd0;
      drive_q <= 16'd0;
      s9_kly_i <= 16'd0;
      s9_kly_q <= 16'd0;
      s9_position <= 9'd0;
    end else begin
      drive_valid <= s8_valid;
      drive_i <= mute ? 16'd0 : s8_drive_i;
      drive_q <= mute ? 16'd0 : s8_drive_q;
      s9_kly_i <= s8_kly_i;
      s9_kly_q <= s8_kly_q;
      s9_position <= s8_position;
    end
  end

endmodule
