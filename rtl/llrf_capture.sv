// Capture buffers

module llrf_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        cap0_valid,
  input  logic [8:0]  cap0_addr,
  input  logic [63:0] cap0_data,
  input  logic [8:0]  cap1_addr,
  input  logic [63:0] cap1_data,
  input  logic        fault_pulse,
  input  logic        rearm_pulse,
  input  logic        fault_mute,
  output logic        frozen,
  output logic        muted,
  output logic [8:0]  last0,
  output logic [8:0]  last1,
  input  logic        rd_pulse,
  input  logic        rd_buffer,
  input  logic [8:0]  rd_word,
  output logic [63:0] rd_data,
  output logic        rd_error
);

  // Freeze on a fault, rearm on command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if (fault_pulse) begin
      frozen <= 1'b1;
    end else if (rearm_pulse) begin
      frozen <= 1'b0;
    end
  end

  // Mute the drive on a fault until the buffers are released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      muted <= 1'b0;
    end else if (fault_pulse & fault_mute) begin
      muted <= 1'b1;
    end else if (rearm_pulse & ~fault_pulse) begin
      muted <= 1'b0;
    end
  end

  // Stop writes already at the edge that takes the fault pulse
  logic write_enable;
  assign write_enable = ~frozen & ~fault_pulse;

  logic write_clock;

  llrf_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .test_se (test_se),
    .gclk    (write_clock)
  );

  // Hold the next word to write
  logic [8:0]  write_addr0;
  logic [63:0] write_data0;
  logic [8:0]  write_addr1;
  logic [63:0] write_data1;

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_addr0 <= 9'd0;
      write_data0 <= 64'd0;
      write_addr1 <= 9'd0;
      write_data1 <= 64'd0;
    end else begin
      write_addr0 <= cap0_addr;
      write_data0 <= cap0_data;
      write_addr1 <= cap1_addr;
      write_data1 <= cap1_data;
    end
  end

  // Mark the registers that hold a word not yet written
  logic write_valid0;
  logic write_valid1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid0 <= 1'b0;
      write_valid1 <= 1'b0;
    end else begin
      write_valid0 <= write_enable & cap0_valid;
      write_valid1 <= write_enable;
    end
  end

  logic write0;
  logic write1;
  assign write0 = write_valid0 & write_enable;
  assign write1 = write_valid1 & write_enable;

  // Keep the last address written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last0 <= 9'd0;
      last1 <= 9'd0;
    end else begin
      if (write0) begin
        last0 <= write_addr0;
      end
      if (write1) begin
        last1 <= write_addr1;
      end
    end
  end

  // Read only while frozen, when the port is otherwise idle
  logic read0;
  logic read1;
  assign read0 = rd_pulse & frozen & ~rd_buffer;
  assign read1 = rd_pulse & frozen & rd_buffer;

  logic        enable0;
  logic        enable1;
  logic [8:0]  address0;
  logic [8:0]  address1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  assign enable0 = write0 | read0;
  assign enable1 = write1 | read1;
  assign address0 = frozen ? rd_word : write_addr0;
  assign address1 = frozen ? rd_word : write_addr1;

  llrf_sram_1p u_buffer0 (
    .clk     (clk),
    .test_se (test_se),
    .en      (enable0),
    .we      (write0),
    .addr    (address0),
    .wdata   (write_data0),
    .rdata   (read_data0)
  );

  llrf_sram_1p u_buffer1 (
    .clk     (clk),
    .test_se (test_se),
    .en      (enable1),
    .we      (write1),
    .addr    (address1),
    .wdata   (write_data1),
    .rdata   (read_data1)
  );

  // Register both macro outputs before the select
  logic [63:0] held_data0;
  logic [63:0] held_data1;
  logic        read_buffer;
  logic        read_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data0 <= 64'd0;
      held_data1 <= 64'd0;
      read_buffer <= 1'b0;
      read_error <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      held_data0 <= read_data0;
      held_data1 <= read_data1;
      if (rd_pulse) begin
        read_buffer <= rd_buffer;
        read_error <= ~frozen;
      end
      rd_error <= read_error;
    end
  end

  assign rd_data = read_buffer ? held_data1 : held_data0;

endmodule
