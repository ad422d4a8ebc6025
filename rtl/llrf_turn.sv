// Turn position and clear sweep

module llrf_turn (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] cfg_turn_length,
  input  logic       turn_marker_pulse,
  input  logic       cmd_arm_pulse,
  input  logic       length_change_taken,
  output logic       running,
  output logic [8:0] position,
  output logic       turn_boundary,
  output logic       turn_parity,
  output logic       armed,
  output logic       aligned,
  output logic       offset_error,
  output logic [9:0] turn_offset,
  output logic       sweep_write,
  output logic [8:0] sweep_address,
  output logic       sweep_busy
);

  // Count freely
  logic [9:0] position_plus;
  logic       wrap;
  logic [8:0] free_next;
  assign position_plus = {1'b0, position} + 10'd1;
  assign wrap = position_plus >= cfg_turn_length;
  assign free_next = wrap ? 9'd0 : position_plus[8:0];

  // Align on the first marker after an arm
  logic align;
  assign align = turn_marker_pulse & armed;
  assign turn_boundary = wrap | align;

  // Compare the markers after the first alignment, offset in (-len/2, len/2]
  logic [9:0] half_length;
  logic [9:0] offset;
  logic       offset_large;
  assign half_length = {1'b0, cfg_turn_length[9:1]};
  assign offset = ({1'b0, free_next} > half_length) ? {1'b0, free_next} - cfg_turn_length : {1'b0, free_next};
  assign offset_large = $signed(offset) > 10'sd1 || $signed(offset) < -10'sd1;

  // Position 0 belongs to sample 0, so the first edge after reset does not count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 9'd0;
      turn_parity <= 1'b0;
    end else begin
      running <= 1'b1;
      if (!running || align) begin
        position <= 9'd0;
      end else begin
        position <= free_next;
      end
      if (turn_boundary) begin
        turn_parity <= ~turn_parity;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      aligned <= 1'b0;
      offset_error <= 1'b0;
      turn_offset <= 10'd0;
    end else begin
      if (cmd_arm_pulse) begin
        armed <= 1'b1;
      end else if (align) begin
        armed <= 1'b0;
      end
      if (align) begin
        aligned <= 1'b1;
      end
      if (turn_marker_pulse && aligned && !armed) begin
        turn_offset <= offset;
        if (offset_large) begin
          offset_error <= 1'b1;
        end
      end
    end
  end

  // Flag the cycle before a wrap
  // An alignment in that cycle is not foreseen, but it moves the count and starts a sweep itself.
  logic wrap_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_ahead <= 1'b0;
    end else begin
      wrap_ahead <= ~align & ({1'b0, position} == cfg_turn_length - 10'd3);
    end
  end

  // Start a sweep when the count moves or the turn length changes
  // A new length triggers its sweep two edges before the boundary that loads it, as the reset sweep
  // does before cycle 0, so the first sweep write and the zeroed terms fall on the boundary edge.
  logic count_changed;
  logic length_changed;
  logic sweep_trigger;
  assign count_changed = align && free_next != 9'd0;
  assign length_changed = wrap_ahead & length_change_taken;
  assign sweep_trigger = count_changed | length_changed;

  // Count the sweep one cycle ahead of the memory write ports
  logic       sweep_active;
  logic [8:0] sweep_count;
  assign sweep_write = sweep_trigger | sweep_active;
  assign sweep_address = sweep_trigger ? 9'd0 : sweep_count;

  // Reset to the state after address 0, whose write the port registers hold in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_count <= 9'd1;
      sweep_busy <= 1'b1;
    end else begin
      if (sweep_write) begin
        sweep_active <= sweep_address != 9'd511;
        sweep_count <= sweep_address + 9'd1;
      end
      sweep_busy <= sweep_write;
    end
  end

endmodule
