// Timing event receiver

module llrf_event_rx (
  input  logic        clk_evt,
  input  logic        rst_evt_n,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        evt_sees_dsp_reset,
  input  logic        dsp_sees_evt_reset,
  input  logic        evt_strobe,
  input  logic [15:0] evt_code,
  output logic        turn_marker_pulse,
  output logic        fault_pulse,
  output logic        marker_overrun
);

  localparam logic [15:0] CODE_TURN_MARKER = 16'h0070;
  localparam logic [15:0] CODE_FAULT       = 16'h00E0;

  // Register the port inputs
  logic        strobe_port;
  logic [15:0] code_port;

  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      strobe_port <= 1'b0;
      code_port <= 16'd0;
    end else begin
      strobe_port <= evt_strobe;
      code_port <= evt_code;
    end
  end

  // Decode the codes in use
  logic marker_event;
  logic fault_event;
  assign marker_event = strobe_port & (code_port == CODE_TURN_MARKER);
  assign fault_event = strobe_port & (code_port == CODE_FAULT);

  // Synchronize the acknowledges
  logic marker_ack;
  logic marker_ack_sync;
  logic fault_ack;
  logic fault_ack_sync;

  llrf_sync u_marker_ack_sync (
    .clk   (clk_evt),
    .rst_n (rst_evt_n),
    .d     (marker_ack),
    .q     (marker_ack_sync)
  );

  llrf_sync u_fault_ack_sync (
    .clk   (clk_evt),
    .rst_n (rst_evt_n),
    .d     (fault_ack),
    .q     (fault_ack_sync)
  );

  // Send a marker as a toggle, drop it while the last one is unacknowledged
  logic marker_toggle;
  logic overrun_flag;

  logic marker_busy;
  assign marker_busy = marker_toggle ^ marker_ack_sync;

  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      marker_toggle <= 1'b0;
      overrun_flag <= 1'b0;
    end else if (evt_sees_dsp_reset) begin
      marker_toggle <= 1'b0;
      overrun_flag <= 1'b0;
    end else if (marker_event) begin
      if (marker_busy) begin
        overrun_flag <= 1'b1;
      end else begin
        marker_toggle <= ~marker_toggle;
      end
    end
  end

  // Hold a fault request, and merge faults that arrive while it is busy
  logic fault_req;
  logic fault_pending;

  logic fault_idle;
  logic fault_launch;
  assign fault_idle = ~fault_req & ~fault_ack_sync;
  assign fault_launch = fault_idle & (fault_event | fault_pending);

  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      fault_req <= 1'b0;
      fault_pending <= 1'b0;
    end else if (evt_sees_dsp_reset) begin
      fault_req <= 1'b0;
      fault_pending <= 1'b0;
    end else begin
      fault_req <= fault_launch | (fault_req & ~fault_ack_sync);
      fault_pending <= ~fault_idle & (fault_event | fault_pending);
    end
  end

  // Synchronize the requests and the overrun flag
  logic marker_sync;
  logic fault_req_sync;

  llrf_sync u_marker_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (marker_toggle),
    .q     (marker_sync)
  );

  llrf_sync u_fault_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (fault_req),
    .q     (fault_req_sync)
  );

  llrf_sync u_overrun_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (overrun_flag),
    .q     (marker_overrun)
  );

  // Compare the toggle one cycle late so that the reset copy, which may
  // resolve one cycle after the toggle, always masks the change that a
  // clk_evt reset makes.
  logic marker_seen;
  logic marker_last;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      marker_seen <= 1'b0;
      marker_last <= 1'b0;
    end else begin
      marker_seen <= marker_sync;
      marker_last <= marker_seen;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      turn_marker_pulse <= 1'b0;
      marker_ack <= 1'b0;
    end else if (dsp_sees_evt_reset) begin
      turn_marker_pulse <= 1'b0;
      marker_ack <= 1'b0;
    end else begin
      turn_marker_pulse <= marker_seen ^ marker_last;
      marker_ack <= marker_seen;
    end
  end

  // Acknowledge the fault request and pulse once per request
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      fault_ack <= 1'b0;
      fault_pulse <= 1'b0;
    end else if (dsp_sees_evt_reset) begin
      fault_ack <= 1'b0;
      fault_pulse <= 1'b0;
    end else begin
      fault_ack <= fault_req_sync;
      fault_pulse <= fault_req_sync & ~fault_ack;
    end
  end

endmodule
