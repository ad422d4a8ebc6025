// Learned feedforward tables

module llrf_feedforward (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic [8:0]  position,
  input  logic        s1_valid,
  input  logic        turn_parity,
  input  logic [9:0]  cfg_turn_length,
  input  logic        cfg_ff_enable,
  input  logic        cfg_ff_learn,
  input  logic [6:0]  cfg_ff_delay,
  input  logic [15:0] cfg_ff_gain_i,
  input  logic [15:0] cfg_ff_gain_q,
  input  logic [15:0] s6_pi_i,
  input  logic [15:0] s6_pi_q,
  input  logic        sweep_write,
  input  logic [8:0]  sweep_address,
  output logic [15:0] ff_term_i,
  output logic [15:0] ff_term_q
);

  // Read the entry for use on port A, one edge after stage 1
  logic        use_read_enable;
  logic [8:0]  use_read_address;
  logic        use_read_valid;
  // Keep the upper half of each entry, which the term uses
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] use_rdata_i;
  logic [31:0] use_rdata_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] use_data_i;
  logic [15:0] use_data_q;
  logic        use_data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_read_enable <= 1'b0;
      use_read_address <= 9'd0;
      use_read_valid <= 1'b0;
      use_data_i <= 16'd0;
      use_data_q <= 16'd0;
      use_data_valid <= 1'b0;
    end else begin
      use_read_enable <= ~sweep_write;
      use_read_address <= position;
      use_read_valid <= use_read_enable;
      use_data_i <= use_rdata_i[31:16];
      use_data_q <= use_rdata_q[31:16];
      use_data_valid <= use_read_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_term_i <= 16'd0;
      ff_term_q <= 16'd0;
    end else if (cfg_ff_enable && use_data_valid) begin
      ff_term_i <= use_data_i;
      ff_term_q <= use_data_q;
    end else begin
      ff_term_i <= 16'd0;
      ff_term_q <= 16'd0;
    end
  end

  // Tag learning samples at stage 2: valid, learning, position parity of the turn
  logic [9:0] target_difference;
  logic [8:0] target_wrapped;
  logic       learn_sample;
  assign target_difference = {1'b0, position} - {3'd0, cfg_ff_delay};
  assign target_wrapped = 9'(target_difference[9] ? target_difference + cfg_turn_length : target_difference);
  // Follow the sweep on the edges of its memory writes
  // sweep_write leads the writes by two registers, and a sample whose stage-1 edge falls on a
  // sweep write does not learn, because its use read counts as zero.
  logic sweep_ahead;
  logic sweep_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ahead <= 1'b1;
      sweep_edge <= 1'b1;
    end else begin
      sweep_ahead <= sweep_write;
      sweep_edge <= sweep_ahead;
    end
  end

  assign learn_sample = s1_valid & cfg_ff_learn & (position[0] == turn_parity) & ~sweep_edge;

  // Carry the tag along stages 2 to 6
  logic       tag_learn [2:6];
  logic       tag_odd [2:6];
  logic [8:0] tag_target [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 6; k++) begin
        tag_learn[k] <= 1'b0;
        tag_odd[k] <= 1'b0;
        tag_target[k] <= 9'd0;
      end
    end else begin
      tag_learn[2] <= learn_sample;
      tag_odd[2] <= position[0];
      tag_target[2] <= target_wrapped;
      for (int k = 3; k <= 6; k++) begin
        tag_learn[k] <= tag_learn[k-1];
        tag_odd[k] <= tag_odd[k-1];
        tag_target[k] <= tag_target[k-1];
      end
    end
  end

  // Hold even positions one cycle so that port B reads in one cycle parity and writes in the other
  logic wait_learn;
  logic select_now;
  logic selected;
  assign selected = select_now | wait_learn;

  // Register the selection of odd positions once per load group, the copies must not be merged
  logic select_now_i;
  logic select_now_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_now <= 1'b0;
    end else begin
      select_now <= tag_learn[5] & tag_odd[5];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_now_i <= 1'b0;
    end else begin
      select_now_i <= tag_learn[5] & tag_odd[5];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_now_q <= 1'b0;
    end else begin
      select_now_q <= tag_learn[5] & tag_odd[5];
    end
  end

  logic update_valid1;
  logic update_valid2;
  logic update_valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_learn <= 1'b0;
      update_valid1 <= 1'b0;
      update_valid2 <= 1'b0;
      update_valid3 <= 1'b0;
    end else begin
      wait_learn <= tag_learn[6] & ~tag_odd[6];
      update_valid1 <= selected & ~sweep_write;
      update_valid2 <= update_valid1;
      update_valid3 <= update_valid2;
    end
  end

  // Clock the update pipeline only while a learning sample is in flight
  logic update_enable;
  logic update_clock;
  assign update_enable = tag_learn[6] | wait_learn | update_valid1 | update_valid2;

  llrf_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (update_enable),
    .test_se (test_se),
    .gclk    (update_clock)
  );

  logic [15:0] wait_pi_i;
  logic [15:0] wait_pi_q;
  logic [8:0]  wait_target;
  logic [15:0] learn_i;
  logic [15:0] learn_q;
  logic [8:0]  learn_target;
  assign learn_i = select_now_i ? s6_pi_i : wait_pi_i;
  assign learn_q = select_now_q ? s6_pi_q : wait_pi_q;
  assign learn_target = select_now ? tag_target[6] : wait_target;

  // Multiply the learning gain with each input byte, low byte unsigned
  function automatic logic signed [23:0] multiply_byte(input logic [15:0] gain, input logic [8:0] value);
    return 24'($signed(gain) * $signed(value));
  endfunction

  logic [15:0]        operand_i;
  logic [15:0]        operand_q;
  logic [15:0]        gain_i;
  logic [15:0]        gain_q;
  logic signed [23:0] learn_product_ii_low;
  logic signed [23:0] learn_product_ii_high;
  logic signed [23:0] learn_product_qq_low;
  logic signed [23:0] learn_product_qq_high;
  logic signed [23:0] learn_product_iq_low;
  logic signed [23:0] learn_product_iq_high;
  logic signed [23:0] learn_product_qi_low;
  logic signed [23:0] learn_product_qi_high;
  logic [8:0]         update_target1;

  // Join the byte products, double the complex product
  logic signed [32:0] increment_sum_i;
  logic signed [32:0] increment_sum_q;
  assign increment_sum_i = (33'(learn_product_ii_high) <<< 8) - (33'(learn_product_qq_high) <<< 8)
                         + 33'(learn_product_ii_low) - 33'(learn_product_qq_low);
  assign increment_sum_q = (33'(learn_product_iq_high) <<< 8) + (33'(learn_product_qi_high) <<< 8)
                         + 33'(learn_product_iq_low) + 33'(learn_product_qi_low);

  logic [8:0]         update_target2;
  logic signed [33:0] increment_i;
  logic signed [33:0] increment_q;
  logic [8:0]         update_target3;
  logic [31:0]        table_rdata_i;
  logic [31:0]        table_rdata_q;
  logic [31:0]        table_old_i;
  logic [31:0]        table_old_q;
  logic               table_b_enable;
  logic               table_b_write;
  logic [8:0]         table_b_address;
  logic [31:0]        table_write_data_i;
  logic [31:0]        table_write_data_q;

  // Take the entry from a write still in flight to the same address
  // Two updates of one entry can meet when a commit changes Lf at a turn
  // boundary, with the second read two edges after the first, one edge before
  // the first write reaches the memory.
  logic forward_write;
  assign forward_write = table_b_write & (table_b_address == update_target2);

  // Register the selected operand, so the multipliers start from flops
  // Take the gain at the same edge, so a commit reaches the same samples as without the operand stage.
  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      wait_pi_i <= 16'd0;
      wait_pi_q <= 16'd0;
      wait_target <= 9'd0;
      operand_i <= 16'd0;
      operand_q <= 16'd0;
      gain_i <= 16'd0;
      gain_q <= 16'd0;
      update_target1 <= 9'd0;
      learn_product_ii_low <= 24'sd0;
      learn_product_ii_high <= 24'sd0;
      learn_product_qq_low <= 24'sd0;
      learn_product_qq_high <= 24'sd0;
      learn_product_iq_low <= 24'sd0;
      learn_product_iq_high <= 24'sd0;
      learn_product_qi_low <= 24'sd0;
      learn_product_qi_high <= 24'sd0;
      update_target2 <= 9'd0;
      increment_i <= 34'sd0;
      increment_q <= 34'sd0;
      update_target3 <= 9'd0;
      table_old_i <= 32'd0;
      table_old_q <= 32'd0;
    end else begin
      wait_pi_i <= s6_pi_i;
      wait_pi_q <= s6_pi_q;
      wait_target <= tag_target[6];
      operand_i <= learn_i;
      operand_q <= learn_q;
      gain_i <= cfg_ff_gain_i;
      gain_q <= cfg_ff_gain_q;
      update_target1 <= learn_target;
      learn_product_ii_low <= multiply_byte(gain_i, {1'b0, operand_i[7:0]});
      learn_product_ii_high <= multiply_byte(gain_i, {operand_i[15], operand_i[15:8]});
      learn_product_qq_low <= multiply_byte(gain_q, {1'b0, operand_q[7:0]});
      learn_product_qq_high <= multiply_byte(gain_q, {operand_q[15], operand_q[15:8]});
      learn_product_iq_low <= multiply_byte(gain_i, {1'b0, operand_q[7:0]});
      learn_product_iq_high <= multiply_byte(gain_i, {operand_q[15], operand_q[15:8]});
      learn_product_qi_low <= multiply_byte(gain_q, {1'b0, operand_i[7:0]});
      learn_product_qi_high <= multiply_byte(gain_q, {operand_i[15], operand_i[15:8]});
      update_target2 <= update_target1;
      increment_i <= {increment_sum_i, 1'b0};
      increment_q <= {increment_sum_q, 1'b0};
      update_target3 <= update_target2;
      table_old_i <= forward_write ? table_write_data_i : table_rdata_i;
      table_old_q <= forward_write ? table_write_data_q : table_rdata_q;
    end
  end

  // Accumulate and saturate to 32 bits, overflow shows in the top four bits
  function automatic logic [31:0] accumulate(input logic signed [31:0] previous,
                                             input logic signed [33:0] increment);
    logic signed [34:0] total;
    total = 35'(previous) + 35'(increment);
    if (total[34:31] == 4'b0000 || total[34:31] == 4'b1111) begin
      return total[31:0];
    end else if (total[34]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7FFF_FFFF;
    end
  endfunction

  // Drive port B with the sweep, else the update write, else the update read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_b_enable <= 1'b1;
      table_b_write <= 1'b1;
      table_b_address <= 9'd0;
      table_write_data_i <= 32'd0;
      table_write_data_q <= 32'd0;
    end else if (sweep_write) begin
      table_b_enable <= 1'b1;
      table_b_write <= 1'b1;
      table_b_address <= sweep_address;
      table_write_data_i <= 32'd0;
      table_write_data_q <= 32'd0;
    end else if (update_valid3) begin
      table_b_enable <= 1'b1;
      table_b_write <= 1'b1;
      table_b_address <= update_target3;
      table_write_data_i <= accumulate(table_old_i, increment_i);
      table_write_data_q <= accumulate(table_old_q, increment_q);
    end else begin
      table_b_enable <= selected;
      table_b_write <= 1'b0;
      table_b_address <= learn_target;
    end
  end

  llrf_sram_2p u_table_i (
    .clk     (clk),
    .test_se (test_se),
    .a_en    (use_read_enable),
    .a_addr  (use_read_address),
    .a_rdata (use_rdata_i),
    .b_en    (table_b_enable),
    .b_we    (table_b_write),
    .b_addr  (table_b_address),
    .b_wdata (table_write_data_i),
    .b_rdata (table_rdata_i)
  );

  llrf_sram_2p u_table_q (
    .clk     (clk),
    .test_se (test_se),
    .a_en    (use_read_enable),
    .a_addr  (use_read_address),
    .a_rdata (use_rdata_q),
    .b_en    (table_b_enable),
    .b_we    (table_b_write),
    .b_addr  (table_b_address),
    .b_wdata (table_write_data_q),
    .b_rdata (table_rdata_q)
  );

endmodule
