--- a/rtl/llrf.sv
+++ b/rtl/llrf.sv
@@ -156,6 +156,7 @@
   logic        cfg_ff_enable;
   logic        cfg_ff_learn;
   logic        cfg_polar_enable;
+  logic        cfg_fault_mute;
   logic [15:0] cfg_setpoint_i;
   logic [15:0] cfg_setpoint_q;
   logic [15:0] cfg_kp_i;
@@ -266,6 +267,7 @@
   logic [8:0]  sweep_address;
   logic        sweep_busy;
   logic        frozen;
+  logic        muted;
   logic [8:0]  capture_last0;
   logic [8:0]  capture_last1;
   logic        marker_overrun;
@@ -312,6 +314,7 @@
     .cfg_ff_enable            (cfg_ff_enable),
     .cfg_ff_learn             (cfg_ff_learn),
     .cfg_polar_enable         (cfg_polar_enable),
+    .cfg_fault_mute           (cfg_fault_mute),
     .cfg_setpoint_i           (cfg_setpoint_i),
     .cfg_setpoint_q           (cfg_setpoint_q),
     .cfg_kp_i                 (cfg_kp_i),
@@ -349,6 +352,7 @@
     .st_offset_error          (offset_error),
     .st_marker_overrun        (marker_overrun),
     .st_polar_hold            (polar_hold),
+    .st_muted                 (muted),
     .st_turn_offset           (turn_offset),
     .st_position              (position),
     .st_turn_length           (cfg_turn_length),
@@ -646,6 +650,7 @@
     .polar_c_i       (polar_c_i),
     .polar_c_q       (polar_c_q),
     .cfg_drive_limit (cfg_drive_limit),
+    .mute            (muted),
     .s6_valid        (s6_valid),
     .s6_drive_i      (s6_drive_i),
     .s6_drive_q      (s6_drive_q),
@@ -672,7 +677,9 @@
     .cap1_data   ({drive_i, drive_q, s9_kly_i, s9_kly_q}),
     .fault_pulse (fault_pulse),
     .rearm_pulse (cmd_rearm_pulse),
+    .fault_mute  (cfg_fault_mute),
     .frozen      (frozen),
+    .muted       (muted),
     .last0       (capture_last0),
     .last1       (capture_last1),
     .rd_pulse    (cap_rd_pulse),
--- a/rtl/llrf_apb.sv
+++ b/rtl/llrf_apb.sv
@@ -72,7 +72,7 @@
   localparam logic [13:0] WORD_POSITION          = 14'h045;
 
   // Writable bits of the registers with reserved fields
-  localparam logic [9:0]  CONTROL_MASK      = 10'b11_0001_1111;
+  localparam logic [9:0]  CONTROL_MASK      = 10'b11_0011_1111;
   localparam logic [11:0] COMB_CONFIG_MASK  = 12'hF7F;
   localparam logic [31:0] POLAR_CONFIG_MASK = 32'hFFFF_007F;
 
--- a/rtl/llrf_capture.sv
+++ b/rtl/llrf_capture.sv
@@ -11,7 +11,9 @@
   input  logic [63:0] cap1_data,
   input  logic        fault_pulse,
   input  logic        rearm_pulse,
+  input  logic        fault_mute,
   output logic        frozen,
+  output logic        muted,
   output logic [8:0]  last0,
   output logic [8:0]  last1,
   input  logic        rd_pulse,
@@ -32,6 +34,17 @@
     end
   end
 
+  // Mute the drive on a fault until the buffers are released
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      muted <= 1'b0;
+    end else if (fault_pulse & fault_mute) begin
+      muted <= 1'b1;
+    end else if (rearm_pulse & ~fault_pulse) begin
+      muted <= 1'b0;
+    end
+  end
+
   // Stop writes already at the edge that takes the fault pulse
   logic write_enable;
   assign write_enable = ~frozen & ~fault_pulse;
--- a/rtl/llrf_config.sv
+++ b/rtl/llrf_config.sv
@@ -33,6 +33,7 @@
   output logic        cfg_ff_enable,
   output logic        cfg_ff_learn,
   output logic        cfg_polar_enable,
+  output logic        cfg_fault_mute,
   output logic [15:0] cfg_setpoint_i,
   output logic [15:0] cfg_setpoint_q,
   output logic [15:0] cfg_kp_i,
@@ -70,6 +71,7 @@
   input  logic        st_offset_error,
   input  logic        st_marker_overrun,
   input  logic        st_polar_hold,
+  input  logic        st_muted,
   input  logic [9:0]  st_turn_offset,
   input  logic [8:0]  st_position,
   input  logic [9:0]  st_turn_length,
@@ -173,6 +175,7 @@
       cfg_ff_enable <= 1'b0;
       cfg_ff_learn <= 1'b0;
       cfg_polar_enable <= 1'b0;
+      cfg_fault_mute <= 1'b0;
       cfg_setpoint_i <= 16'd0;
       cfg_setpoint_q <= 16'd0;
       cfg_kp_i <= 16'd0;
@@ -202,6 +205,7 @@
       cfg_ff_enable <= staged_control[2];
       cfg_ff_learn <= staged_control[3];
       cfg_polar_enable <= staged_control[4];
+      cfg_fault_mute <= staged_control[5];
       cfg_setpoint_i <= staged_setpoint[15:0];
       cfg_setpoint_q <= staged_setpoint[31:16];
       cfg_kp_i <= staged_kp[15:0];
@@ -267,7 +271,7 @@
 
   always_comb begin
     case (serve_word)
-      WORD_STATUS:           status_data = {25'd0, st_polar_hold, st_marker_overrun, st_offset_error, st_sweep_busy, st_frozen, st_armed, st_aligned};
+      WORD_STATUS:           status_data = {24'd0, st_muted, st_polar_hold, st_marker_overrun, st_offset_error, st_sweep_busy, st_frozen, st_armed, st_aligned};
       WORD_TURN_OFFSET:      status_data = {22'd0, st_turn_offset};
       WORD_CAPTURE_LAST:     status_data = {7'd0, st_capture_last1, 7'd0, st_capture_last0};
       WORD_POLAR_CORRECTION: status_data = {st_polar_c_q, st_polar_c_i};
--- a/rtl/llrf_output.sv
+++ b/rtl/llrf_output.sv
@@ -6,6 +6,7 @@
   input  logic [15:0] polar_c_i,
   input  logic [15:0] polar_c_q,
   input  logic [14:0] cfg_drive_limit,
+  input  logic        mute,
   input  logic        s6_valid,
   input  logic [15:0] s6_drive_i,
   input  logic [15:0] s6_drive_q,
@@ -128,8 +129,8 @@
       s9_position <= 9'd0;
     end else begin
       drive_valid <= s8_valid;
-      drive_i <= s8_drive_i;
-      drive_q <= s8_drive_q;
+      drive_i <= mute ? 16'd0 : s8_drive_i;
+      drive_q <= mute ? 16'd0 : s8_drive_q;
       s9_kly_i <= s8_kly_i;
       s9_kly_q <= s8_kly_q;
       s9_position <= s8_position;
