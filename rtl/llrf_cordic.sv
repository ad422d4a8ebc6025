// Iterative CORDIC

module llrf_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        vectoring,
  input  logic [19:0] x_in,
  input  logic [19:0] y_in,
  input  logic [15:0] z_in,
  output logic [19:0] x_out,
  output logic [19:0] y_out,
  output logic [15:0] z_out
);

  // Look up atan(2^-i), 65536 to the full circle
  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [15:0] z;
  logic               mode_vectoring;
  logic               active;
  logic [3:0]         iteration;

  // Rotate the start vector into the right half plane
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [15:0] start_z;

  always_comb begin
    start_x = $signed(x_in);
    start_y = $signed(y_in);
    start_z = $signed(z_in);
    if (vectoring) begin
      start_z = 16'sd0;
      if (x_in[19] && !y_in[19]) begin
        start_x = $signed(y_in);
        start_y = -$signed(x_in);
        start_z = 16'sd16384;
      end else if (x_in[19]) begin
        start_x = -$signed(y_in);
        start_y = $signed(x_in);
        start_z = -16'sd16384;
      end
    end else if ($signed(z_in) > 16'sd16384) begin
      start_x = -$signed(y_in);
      start_y = $signed(x_in);
      start_z = $signed(z_in) - 16'sd16384;
    end else if ($signed(z_in) < -16'sd16384) begin
      start_x = $signed(y_in);
      start_y = -$signed(x_in);
      start_z = $signed(z_in) + 16'sd16384;
    end
  end

  // Rotate by one step
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               clockwise;
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign clockwise = mode_vectoring ? ~y[19] : z[15];

  logic signed [15:0] angle;
  assign angle = $signed(arctangent(iteration));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 20'sd0;
      y <= 20'sd0;
      z <= 16'sd0;
      mode_vectoring <= 1'b0;
      active <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      x <= start_x;
      y <= start_y;
      z <= start_z;
      mode_vectoring <= vectoring;
      active <= 1'b1;
      iteration <= 4'd0;
    end else if (active) begin
      if (clockwise) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
      active <= iteration != 4'd15;
      iteration <= iteration + 4'd1;
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign z_out = z;

endmodule
