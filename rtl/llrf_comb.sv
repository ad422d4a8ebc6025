// One-turn comb filter

module llrf_comb #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic [8:0]           position,
  input  logic [8:0]           s2_position,
  input  logic [15:0]          s2_error_i,
  input  logic [15:0]          s2_error_q,
  input  logic [9:0]           cfg_turn_length,
  input  logic                 cfg_comb_enable,
  input  logic [6:0]           cfg_comb_delay,
  input  logic [3:0]           cfg_comb_weight,
  input  logic [16*TAPS-1:0]   cfg_comb_coef,
  input  logic [15:0]          cfg_comb_gain_i,
  input  logic [15:0]          cfg_comb_gain_q,
  input  logic                 sweep_write,
  input  logic [8:0]           sweep_address,
  input  logic                 sweep_busy,
  output logic [15:0]          comb_term_i,
  output logic [15:0]          comb_term_q
);

  // Write the error history two edges after stage 2
  logic        error_write_allowed;
  logic        history_write_enable;
  logic [8:0]  history_write_address;
  logic [31:0] history_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_write_allowed <= 1'b0;
      history_write_enable <= 1'b1;
      history_write_address <= 9'd0;
      history_write_data <= 32'd0;
    end else begin
      error_write_allowed <= ~sweep_busy;
      history_write_enable <= sweep_write | error_write_allowed;
      history_write_address <= sweep_write ? sweep_address : s2_position;
      history_write_data <= sweep_write ? 32'd0 : {s2_error_i, s2_error_q};
    end
  end

  // Read the newest tap of the sample seven positions ahead
  logic [9:0] history_sum;
  logic [8:0] history_address;
  assign history_sum = 10'(position) + 10'd7 + 10'(cfg_comb_delay);
  assign history_address = 9'((history_sum >= cfg_turn_length) ? history_sum - cfg_turn_length : history_sum);

  logic        history_read_enable;
  logic [8:0]  history_read_address;
  logic        history_read_valid;
  logic [31:0] history_rdata;
  logic [31:0] history_raw;
  logic        history_raw_valid;
  logic [31:0] history_data;

  // Register the read data before the zeroing, so the macro output sees one flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read_enable <= 1'b0;
      history_read_address <= 9'd0;
      history_read_valid <= 1'b0;
      history_raw <= 32'd0;
      history_raw_valid <= 1'b0;
      history_data <= 32'd0;
    end else begin
      history_read_enable <= ~sweep_write;
      history_read_address <= history_address;
      history_read_valid <= history_read_enable;
      history_raw <= history_rdata;
      history_raw_valid <= history_read_valid;
      history_data <= history_raw_valid ? history_raw : 32'd0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  llrf_sram_2p u_error_hist (
    .clk     (clk),
    .test_se (test_se),
    .a_en    (history_read_enable),
    .a_addr  (history_read_address),
    .a_rdata (history_rdata),
    .b_en    (history_write_enable),
    .b_we    (history_write_enable),
    .b_addr  (history_write_address),
    .b_wdata (history_write_data),
    .b_rdata ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Delay the taps, a read inside the sweep counts as zero
  logic [31:0] taps [TAPS];
  logic [31:0] tap_line [1:TAPS-1];
  assign taps[0] = history_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j < TAPS; j++) begin
        tap_line[j] <= 32'd0;
      end
    end else begin
      tap_line[1] <= taps[0];
      for (int j = 2; j < TAPS; j++) begin
        tap_line[j] <= tap_line[j-1];
      end
    end
  end

  for (genvar j = 1; j < TAPS; j++) begin : g_taps
    assign taps[j] = tap_line[j];
  end

  // Multiply the taps
  logic signed [31:0] tap_product_i [TAPS];
  logic signed [31:0] tap_product_q [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        tap_product_i[j] <= 32'sd0;
        tap_product_q[j] <= 32'sd0;
      end
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        tap_product_i[j] <= $signed(cfg_comb_coef[16*j +: 16]) * $signed(taps[j][31:16]);
        tap_product_q[j] <= $signed(cfg_comb_coef[16*j +: 16]) * $signed(taps[j][15:0]);
      end
    end
  end

  // Sum the taps and saturate
  logic signed [34:0] fir_sum_i;
  logic signed [34:0] fir_sum_q;

  always_comb begin
    fir_sum_i = 35'sd0;
    fir_sum_q = 35'sd0;
    for (int j = 0; j < TAPS; j++) begin
      fir_sum_i = fir_sum_i + 35'(tap_product_i[j]);
      fir_sum_q = fir_sum_q + 35'(tap_product_q[j]);
    end
  end

  function automatic logic [15:0] saturate20(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [15:0] fir_i;
  logic [15:0] fir_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_i <= 16'd0;
      fir_q <= 16'd0;
    end else begin
      fir_i <= saturate20(20'(fir_sum_i >>> 15));
      fir_q <= saturate20(20'(fir_sum_q >>> 15));
    end
  end

  // Read the average of the sample four positions ahead
  logic [9:0] average_sum;
  logic [8:0] average_address;
  assign average_sum = 10'(position) + 10'd4;
  assign average_address = 9'((average_sum >= cfg_turn_length) ? average_sum - cfg_turn_length : average_sum);

  logic        average_read_enable;
  logic [8:0]  average_read_address;
  logic        average_read_valid;
  logic [31:0] average_rdata;
  logic [31:0] average_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_read_enable <= 1'b0;
      average_read_address <= 9'd0;
      average_read_valid <= 1'b0;
      average_data <= 32'd0;
    end else begin
      average_read_enable <= ~sweep_write;
      average_read_address <= average_address;
      average_read_valid <= average_read_enable;
      average_data <= average_read_valid ? average_rdata : 32'd0;
    end
  end

  // Gate the writes two edges behind the reads
  // The average is read two edges ahead of its use, so a write is dropped only
  // when the edge two after its read still falls inside the sweep.
  logic write_allowed;
  logic write_allowed_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
      write_allowed_delayed <= 1'b0;
    end else begin
      write_allowed <= ~sweep_write;
      write_allowed_delayed <= write_allowed;
    end
  end

  // Reset the dither to 16'hACE1, so the step of sample n sees L(n)
  logic [15:0] dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= 16'hACE1;
    end else begin
      dither <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
    end
  end

  // Scale the difference to the average and round with the dither
  function automatic logic signed [17:0] average_step(input logic signed [15:0] fir,
                                                      input logic signed [15:0] previous,
                                                      input logic [3:0]         weight,
                                                      input logic [15:0]        dither_value);
    logic signed [16:0] delta;
    logic signed [32:0] scaled;
    logic signed [33:0] rounded;
    delta = 17'(fir) - 17'(previous);
    scaled = 33'(delta) <<< (5'd16 - 5'(weight));
    rounded = 34'(scaled) + $signed({18'd0, dither_value});
    return 18'(rounded >>> 16);
  endfunction

  // Add the step and saturate, overflow shows in the top four bits
  function automatic logic [15:0] average_update(input logic signed [15:0] previous,
                                                 input logic signed [17:0] step);
    logic signed [18:0] total;
    total = 19'(previous) + 19'(step);
    if (total[18:15] == 4'b0000 || total[18:15] == 4'b1111) begin
      return total[15:0];
    end else if (total[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  logic [15:0] dither_q;
  assign dither_q = {dither[7:0], dither[15:8]};

  logic signed [17:0] step_i;
  logic signed [17:0] step_q;
  logic [31:0]        previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= 18'sd0;
      step_q <= 18'sd0;
      previous <= 32'd0;
    end else begin
      step_i <= average_step(fir_i, average_data[31:16], cfg_comb_weight, dither);
      step_q <= average_step(fir_q, average_data[15:0], cfg_comb_weight, dither_q);
      previous <= average_data;
    end
  end

  // Keep one average copy for the macro data pins and one for the gain multipliers
  // Both take zero during the sweep, and the copies must not be merged.
  logic [31:0] average;
  logic [31:0] average_write_data;
  logic        average_write_enable;
  logic [8:0]  average_write_address;
  logic [15:0] next_average_i;
  logic [15:0] next_average_q;
  assign next_average_i = sweep_write ? 16'd0 : average_update(previous[31:16], step_i);
  assign next_average_q = sweep_write ? 16'd0 : average_update(previous[15:0], step_q);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= 32'd0;
    end else begin
      average <= {next_average_i, next_average_q};
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_write_data <= 32'd0;
    end else begin
      average_write_data <= {next_average_i, next_average_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_write_enable <= 1'b1;
      average_write_address <= 9'd0;
    end else begin
      average_write_enable <= sweep_write | write_allowed_delayed;
      average_write_address <= sweep_write ? sweep_address : position;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  llrf_sram_2p u_output_hist (
    .clk     (clk),
    .test_se (test_se),
    .a_en    (average_read_enable),
    .a_addr  (average_read_address),
    .a_rdata (average_rdata),
    .b_en    (average_write_enable),
    .b_we    (average_write_enable),
    .b_addr  (average_write_address),
    .b_wdata (average_write_data),
    .b_rdata ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Apply the comb gain to each average byte, low byte unsigned
  function automatic logic signed [23:0] multiply_byte(input logic [15:0] gain, input logic [8:0] value);
    return 24'($signed(gain) * $signed(value));
  endfunction

  logic signed [23:0] gain_product_ii_low;
  logic signed [23:0] gain_product_ii_high;
  logic signed [23:0] gain_product_qq_low;
  logic signed [23:0] gain_product_qq_high;
  logic signed [23:0] gain_product_iq_low;
  logic signed [23:0] gain_product_iq_high;
  logic signed [23:0] gain_product_qi_low;
  logic signed [23:0] gain_product_qi_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_product_ii_low <= 24'sd0;
      gain_product_ii_high <= 24'sd0;
      gain_product_qq_low <= 24'sd0;
      gain_product_qq_high <= 24'sd0;
      gain_product_iq_low <= 24'sd0;
      gain_product_iq_high <= 24'sd0;
      gain_product_qi_low <= 24'sd0;
      gain_product_qi_high <= 24'sd0;
    end else begin
      gain_product_ii_low <= multiply_byte(cfg_comb_gain_i, {1'b0, average[23:16]});
      gain_product_ii_high <= multiply_byte(cfg_comb_gain_i, {average[31], average[31:24]});
      gain_product_qq_low <= multiply_byte(cfg_comb_gain_q, {1'b0, average[7:0]});
      gain_product_qq_high <= multiply_byte(cfg_comb_gain_q, {average[15], average[15:8]});
      gain_product_iq_low <= multiply_byte(cfg_comb_gain_i, {1'b0, average[7:0]});
      gain_product_iq_high <= multiply_byte(cfg_comb_gain_i, {average[15], average[15:8]});
      gain_product_qi_low <= multiply_byte(cfg_comb_gain_q, {1'b0, average[23:16]});
      gain_product_qi_high <= multiply_byte(cfg_comb_gain_q, {average[31], average[31:24]});
    end
  end

  // Join the byte products
  logic signed [32:0] gain_sum_i;
  logic signed [32:0] gain_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_sum_i <= 33'sd0;
      gain_sum_q <= 33'sd0;
    end else begin
      gain_sum_i <= (33'(gain_product_ii_high) <<< 8) - (33'(gain_product_qq_high) <<< 8)
                  + 33'(gain_product_ii_low) - 33'(gain_product_qq_low);
      gain_sum_q <= (33'(gain_product_iq_high) <<< 8) + (33'(gain_product_qi_high) <<< 8)
                  + 33'(gain_product_iq_low) + 33'(gain_product_qi_low);
    end
  end

  // Round the comb term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_term_i <= 16'd0;
      comb_term_q <= 16'd0;
    end else if (cfg_comb_enable) begin
      comb_term_i <= saturate20(20'(gain_sum_i >>> 13));
      comb_term_q <= saturate20(20'(gain_sum_q >>> 13));
    end else begin
      comb_term_i <= 16'd0;
      comb_term_q <= 16'd0;
    end
  end

endmodule
