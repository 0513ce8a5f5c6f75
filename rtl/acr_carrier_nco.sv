// Carrier NCO

module acr_carrier_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            load,
  input  logic            advance,
  input  logic            save,

  input  logic            phase_write,
  input  logic [31:0]     phase_value,
  input  logic            rate_write,
  input  logic [31:0]     rate_value,
  output logic [31:0]     saved_phase,
  output logic [31:0]     saved_rate,

  output logic [7:0][2:0] sample_index
);

  // Running channel
  logic [31:0] phase;
  logic [31:0] rate;
  logic [31:0] rate_times3;
  logic [31:0] rate_times5;
  logic [31:0] rate_times7;

  // Prefetched or finished channel
  logic [31:0] next_phase;
  logic [31:0] next_rate;
  logic [31:0] next_rate_times3;
  logic [31:0] next_rate_times5;
  logic [31:0] next_rate_times7;
  logic [1:0]  ladder_count;

  logic [31:0] phase_step;
  logic [7:0][31:0] sample_offset;

  logic        phase_clk;
  logic        rate_clk;
  logic        next_phase_clk;
  logic        next_rate_clk;
  logic        times7_clk;
  logic        multiple_clk;

  assign phase_step = phase + {rate[28:0], 3'b000};

  // Step the phase once a word
  acr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= load ? next_phase : phase_step;
  end

  // Load the rate and its multiples for the slot
  acr_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate        <= next_rate;
    rate_times3 <= next_rate_times3;
    rate_times5 <= next_rate_times5;
    rate_times7 <= next_rate_times7;
  end

  // Keep the finished channel, then take the next one from the context
  acr_clock_gate u_next_phase_gate (
    .clk         (clk),
    .enable      (save | phase_write),
    .test_enable (scan_en),
    .gated_clk   (next_phase_clk)
  );

  always_ff @(posedge next_phase_clk) begin
    next_phase <= phase_write ? phase_value : phase_step;
  end

  acr_clock_gate u_next_rate_gate (
    .clk         (clk),
    .enable      (save | rate_write),
    .test_enable (scan_en),
    .gated_clk   (next_rate_clk)
  );

  always_ff @(posedge next_rate_clk) begin
    next_rate <= rate_write ? rate_value : rate;
  end

  // Form 3C, 5C and 7C in three steps after every rate write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ladder_count <= 2'd0;
    end else if (rate_write) begin
      ladder_count <= 2'd3;
    end else if (ladder_count != 2'd0) begin
      ladder_count <= ladder_count - 2'd1;
    end
  end

  acr_clock_gate u_times7_gate (
    .clk         (clk),
    .enable      (rate_write | (ladder_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (times7_clk)
  );

  always_ff @(posedge times7_clk) begin
    next_rate_times7 <= rate_write ? rate_value : next_rate_times7 + {next_rate[30:0], 1'b0};
  end

  acr_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (!rate_write & (ladder_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    next_rate_times5 <= next_rate_times7;
    next_rate_times3 <= next_rate_times5;
  end

  assign saved_phase = next_phase;
  assign saved_rate = next_rate;

  // Take the table index of each sample phase
  assign sample_offset[0] = '0;
  assign sample_offset[1] = rate;
  assign sample_offset[2] = {rate[30:0], 1'b0};
  assign sample_offset[3] = rate_times3;
  assign sample_offset[4] = {rate[29:0], 2'b00};
  assign sample_offset[5] = rate_times5;
  assign sample_offset[6] = {rate_times3[30:0], 1'b0};
  assign sample_offset[7] = rate_times7;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      sample_index[k] <= 3'((phase + sample_offset[k]) >> 29);
    end
  end

endmodule
