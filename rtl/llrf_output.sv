// Drive correction and limiter

module llrf_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] polar_c_i,
  input  logic [15:0] polar_c_q,
  input  logic [14:0] cfg_drive_limit,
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

  // Multiply with the polar correction (stage 7)
  logic signed [31:0] s7_product_ii;
  logic signed [31:0] s7_product_qq;
  logic signed [31:0] s7_product_iq;
  logic signed [31:0] s7_product_qi;
  logic               s7_valid;
  logic [15:0]        s7_kly_i;
  logic [15:0]        s7_kly_q;
  logic [8:0]         s7_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_product_ii <= 32'sd0;
      s7_product_qq <= 32'sd0;
      s7_product_iq <= 32'sd0;
      s7_product_qi <= 32'sd0;
      s7_valid <= 1'b0;
      s7_kly_i <= 16'd0;
      s7_kly_q <= 16'd0;
      s7_position <= 9'd0;
    end else begin
      s7_product_ii <= $signed(polar_c_i) * $signed(s6_drive_i);
      s7_product_qq <= $signed(polar_c_q) * $signed(s6_drive_q);
      s7_product_iq <= $signed(polar_c_i) * $signed(s6_drive_q);
      s7_product_qi <= $signed(polar_c_q) * $signed(s6_drive_i);
      s7_valid <= s6_valid;
      s7_kly_i <= s6_kly_i;
      s7_kly_q <= s6_kly_q;
      s7_position <= s6_position;
    end
  end

  // Sum, saturate and limit (stage 8)
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  assign sum_i = 33'(s7_product_ii) - 33'(s7_product_qq);
  assign sum_q = 33'(s7_product_iq) + 33'(s7_product_qi);

  logic signed [15:0] limit_high;
  logic signed [15:0] limit_low;
  assign limit_high = $signed({1'b0, cfg_drive_limit});
  assign limit_low = -limit_high;

  function automatic logic [15:0] limit(input logic signed [18:0] shifted,
                                        input logic signed [15:0] high,
                                        input logic signed [15:0] low);
    logic signed [15:0] saturated;
    if (shifted > 19'sd32767) begin
      saturated = 16'sh7FFF;
    end else if (shifted < -19'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = shifted[15:0];
    end
    if (saturated > high) begin
      return high;
    end else if (saturated < low) begin
      return low;
    end else begin
      return saturated;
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
      drive_i <= s8_drive_i;
      drive_q <= s8_drive_q;
      s9_kly_i <= s8_kly_i;
      s9_kly_q <= s8_kly_q;
      s9_position <= s8_position;
    end
  end

endmodule
