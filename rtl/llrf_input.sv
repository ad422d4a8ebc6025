// Probe input stage

module llrf_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        probe_valid,
  input  logic [15:0] probe_cav1_i,
  input  logic [15:0] probe_cav1_q,
  input  logic [15:0] probe_cav2_i,
  input  logic [15:0] probe_cav2_q,
  input  logic [15:0] probe_kly_i,
  input  logic [15:0] probe_kly_q,
  output logic        s1_valid,
  output logic [15:0] s1_cav1_i,
  output logic [15:0] s1_cav1_q,
  output logic [15:0] s1_cav2_i,
  output logic [15:0] s1_cav2_q,
  output logic [15:0] s1_kly_i,
  output logic [15:0] s1_kly_q
);

  // Register the probe bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_cav1_i <= 16'd0;
      s1_cav1_q <= 16'd0;
      s1_cav2_i <= 16'd0;
      s1_cav2_q <= 16'd0;
      s1_kly_i <= 16'd0;
      s1_kly_q <= 16'd0;
    end else begin
      s1_valid <= probe_valid;
      s1_cav1_i <= probe_cav1_i;
      s1_cav1_q <= probe_cav1_q;
      s1_cav2_i <= probe_cav2_i;
      s1_cav2_q <= probe_cav2_q;
      s1_kly_i <= probe_kly_i;
      s1_kly_q <= probe_kly_q;
    end
  end

endmodule
