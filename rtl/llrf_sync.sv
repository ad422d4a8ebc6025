// Two-stage synchronizer
//
// CLEAR = 1: both stages clear to 0 while rst_n is low.
// CLEAR = 0: the stages have no reset and follow d on every edge, rst_n is
// not used. This is for a copy of another domain's reset level, whose true
// value does not depend on the receiving domain's own reset.

module llrf_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
