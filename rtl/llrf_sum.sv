// Drive sum

module llrf_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_busy,
  input  logic        s5_valid,
  input  logic [15:0] s5_p_i,
  input  logic [15:0] s5_p_q,
  input  logic [15:0] s5_integral_i,
  input  logic [15:0] s5_integral_q,
  input  logic [15:0] s5_kly_i,
  input  logic [15:0] s5_kly_q,
  input  logic [8:0]  s5_position,
  input  logic [15:0] comb_term_i,
  input  logic [15:0] comb_term_q,
  input  logic [15:0] ff_term_i,
  input  logic [15:0] ff_term_q,
  output logic        s6_valid,
  output logic [15:0] s6_drive_i,
  output logic [15:0] s6_drive_q,
  output logic [15:0] s6_polar_drive_i,
  output logic [15:0] s6_polar_drive_q,
  output logic [15:0] s6_pi_i,
  output logic [15:0] s6_pi_q,
  output logic [15:0] s6_kly_i,
  output logic [15:0] s6_kly_q,
  output logic [8:0]  s6_position
);

  // Drop both corrections while the memories are cleared
  logic signed [15:0] comb_i;
  logic signed [15:0] comb_q;
  logic signed [15:0] ff_i;
  logic signed [15:0] ff_q;
  assign comb_i = sweep_busy ? 16'sd0 : $signed(comb_term_i);
  assign comb_q = sweep_busy ? 16'sd0 : $signed(comb_term_q);
  assign ff_i = sweep_busy ? 16'sd0 : $signed(ff_term_i);
  assign ff_q = sweep_busy ? 16'sd0 : $signed(ff_term_q);

  // Add the terms, each sum in one adder tree
  logic signed [17:0] pi_sum_i;
  logic signed [17:0] pi_sum_q;
  logic signed [17:0] drive_sum_i;
  logic signed [17:0] drive_sum_q;
  assign pi_sum_i = 18'($signed(s5_p_i)) + 18'($signed(s5_integral_i));
  assign pi_sum_q = 18'($signed(s5_p_q)) + 18'($signed(s5_integral_q));
  assign drive_sum_i = 18'($signed(s5_p_i)) + 18'($signed(s5_integral_i)) + 18'(comb_i) + 18'(ff_i);
  assign drive_sum_q = 18'($signed(s5_p_q)) + 18'($signed(s5_integral_q)) + 18'(comb_q) + 18'(ff_q);

  // Saturate to 16 bits, overflow shows in the top three bits
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end else if (value[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  // Register the drive once for the output multipliers and once for the polar loop
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_drive_i <= 16'd0;
      s6_drive_q <= 16'd0;
    end else begin
      s6_drive_i <= saturate(drive_sum_i);
      s6_drive_q <= saturate(drive_sum_q);
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_polar_drive_i <= 16'd0;
      s6_polar_drive_q <= 16'd0;
    end else begin
      s6_polar_drive_i <= saturate(drive_sum_i);
      s6_polar_drive_q <= saturate(drive_sum_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_pi_i <= 16'd0;
      s6_pi_q <= 16'd0;
      s6_kly_i <= 16'd0;
      s6_kly_q <= 16'd0;
      s6_position <= 9'd0;
    end else begin
      s6_valid <= s5_valid;
      s6_pi_i <= saturate(pi_sum_i);
      s6_pi_q <= saturate(pi_sum_q);
      s6_kly_i <= s5_kly_i;
      s6_kly_q <= s5_kly_q;
      s6_position <= s5_position;
    end
  end

endmodule
