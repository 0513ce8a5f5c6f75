// Code phase NCO

module acr_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic        advance,
  input  logic        save,

  input  logic        fraction_write,
  input  logic [31:0] fraction_value,
  input  logic [2:0]  delay_value,
  input  logic        rate_write,
  input  logic [28:0] rate_value,
  output logic [31:0] saved_fraction,
  output logic [28:0] saved_rate,
  output logic [2:0]  saved_delay,

  output logic        half_chip_carry,
  output logic [7:0]  late_mask,
  output logic [2:0]  delay
);

  // Running channel
  logic [31:0] fraction;
  logic [28:0] rate;
  logic [30:0] rate_times3;
  logic [31:0] rate_times5;
  logic [31:0] rate_times7;
  logic [2:0]  active_delay;

  // Prefetched or finished channel
  logic [31:0] next_fraction;
  logic [28:0] next_rate;
  logic [30:0] next_rate_times3;
  logic [31:0] next_rate_times5;
  logic [31:0] next_rate_times7;
  logic [2:0]  next_delay;
  logic [1:0]  ladder_count;

  logic [31:0] fraction_step;
  logic [7:1][31:0] sample_offset;

  logic        fraction_clk;
  logic        rate_clk;
  logic        next_fraction_clk;
  logic        next_rate_clk;
  logic        times7_clk;
  logic        multiple_clk;

  // Step the fraction once a word, the carry moving the reference half-chip
  assign {half_chip_carry, fraction_step} = {1'b0, fraction} + {1'b0, rate, 3'b000};

  acr_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction <= load ? next_fraction : fraction_step;
  end

  // Load the rate, its multiples and the delay for the slot
  acr_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate         <= next_rate;
    rate_times3  <= next_rate_times3;
    rate_times5  <= next_rate_times5;
    rate_times7  <= next_rate_times7;
    active_delay <= next_delay;
  end

  // Keep the finished channel, then take the next one from the context
  acr_clock_gate u_next_fraction_gate (
    .clk         (clk),
    .enable      (save | fraction_write),
    .test_enable (scan_en),
    .gated_clk   (next_fraction_clk)
  );

  always_ff @(posedge next_fraction_clk) begin
    next_fraction <= fraction_write ? fraction_value : fraction_step;
    next_delay    <= fraction_write ? delay_value : active_delay;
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

  // Form 3R, 5R and 7R in three steps after every rate write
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
    next_rate_times7 <= rate_write ? {3'b000, rate_value} : next_rate_times7 + {2'b00, next_rate, 1'b0};
  end

  acr_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (!rate_write & (ladder_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    next_rate_times5 <= next_rate_times7;
    next_rate_times3 <= next_rate_times5[30:0];
  end

  assign saved_fraction = next_fraction;
  assign saved_rate = next_rate;
  assign saved_delay = next_delay;

  // Mark the samples that fall in the next half-chip
  assign sample_offset[1] = {3'b000, rate};
  assign sample_offset[2] = {2'b00, rate, 1'b0};
  assign sample_offset[3] = {1'b0, rate_times3};
  assign sample_offset[4] = {1'b0, rate, 2'b00};
  assign sample_offset[5] = rate_times5;
  assign sample_offset[6] = {rate_times3, 1'b0};
  assign sample_offset[7] = rate_times7;

  always_ff @(posedge clk) begin
    late_mask[0] <= 1'b0;
    for (int k = 1; k < 8; k++) begin
      late_mask[k] <= 1'((({1'b0, fraction} + {1'b0, sample_offset[k]})) >> 32);
    end
    delay <= active_delay;
  end

endmodule
