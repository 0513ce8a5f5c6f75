// Vectoring CORDIC and strongest tap

module acr_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  // Tap sums from the cross product
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [31:0] tap_real,
  input  logic [31:0] tap_imag,
  input  logic [3:0]  tap_index,
  input  logic        tap_last,
  input  logic [4:0]  tap_channel,
  input  logic        tap_aligned,
  input  logic        tap_last_channel,
  input  logic [9:0]  tap_epoch,

  // Channel result
  output logic        result_valid,
  output logic [4:0]  result_channel,
  output logic        result_aligned,
  output logic        result_last_channel,
  output logic [9:0]  result_epoch,
  output logic [3:0]  result_tap,
  output logic [23:0] result_magnitude,
  output logic [15:0] result_phase
);

  // Two taps take turns in a loop of two stages, so that the 34-bit add has a cycle of its own.
  // Context phase is in the operand stage and the other context is in the adder stage.
  logic        gated_clk;
  logic        phase;
  logic [1:0]  active;
  logic [4:0]  step [2];
  logic        load;
  logic        finishing;

  // Operand stage
  logic [3:0]  iteration;
  logic [15:0] angle;
  logic [15:0] next_angle;
  logic signed [33:0] x;
  logic signed [33:0] y;
  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;
  logic [33:0] real_extended;
  logic [33:0] imag_extended;

  // Adder stage
  logic [33:0] x_base;
  logic [33:0] x_delta;
  logic        x_carry;
  logic [33:0] y_base;
  logic [33:0] y_delta;
  logic        y_carry;
  logic [15:0] z_base;
  logic [15:0] z_delta;
  logic        z_carry;
  logic [16:0] x_low;
  logic        x_low_carry;
  logic [16:0] x_high_zero;
  logic [16:0] x_high_one;
  logic [16:0] y_low;
  logic        y_low_carry;
  logic [16:0] y_high_zero;
  logic [16:0] y_high_one;
  logic [15:0] z;

  // Tap and channel of each context
  logic [3:0]  context_tap [2];
  logic        context_last [2];
  logic [4:0]  context_channel [2];
  logic        context_aligned [2];
  logic        context_last_channel [2];
  logic [9:0]  context_epoch [2];

  logic [23:0] magnitude;
  logic        take_tap;
  logic [3:0]  best_tap;
  logic [23:0] best_magnitude;
  logic [15:0] best_phase;
  logic [3:0]  next_tap;
  logic [23:0] next_magnitude;
  logic [15:0] next_phase;

  // Gate the datapath while no tap is in flight
  acr_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (load | (|active)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Arctangent table in units of 2^-16 cycle
  always_comb begin
    case (step[!phase][3:0])
      4'd0:    next_angle = 16'd8192;
      4'd1:    next_angle = 16'd4836;
      4'd2:    next_angle = 16'd2555;
      4'd3:    next_angle = 16'd1297;
      4'd4:    next_angle = 16'd651;
      4'd5:    next_angle = 16'd326;
      4'd6:    next_angle = 16'd163;
      4'd7:    next_angle = 16'd81;
      4'd8:    next_angle = 16'd41;
      4'd9:    next_angle = 16'd20;
      4'd10:   next_angle = 16'd10;
      4'd11:   next_angle = 16'd5;
      4'd12:   next_angle = 16'd3;
      4'd13:   next_angle = 16'd1;
      4'd14:   next_angle = 16'd1;
      default: next_angle = 16'd0;
    endcase
  end

  // Load a tap into the context in the operand stage once that context is free.
  // The tap's sign fix takes the adder in the next cycle, and each of its 16 iterations then takes two
  // cycles, so the tap finishes 34 cycles after its load.
  assign finishing = active[phase] && step[phase][4];
  assign tap_ready = !active[phase] || finishing;
  assign load = tap_valid && tap_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      active <= 2'b00;
      step[0] <= 5'd0;
      step[1] <= 5'd0;
      result_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (restart) begin
        active <= 2'b00;
        result_valid <= 1'b0;
      end else begin
        result_valid <= finishing && context_last[phase];
        if (load) begin
          active[phase] <= 1'b1;
          step[phase] <= 5'd0;
        end else if (finishing) begin
          active[phase] <= 1'b0;
        end else if (active[phase]) begin
          step[phase] <= step[phase] + 5'd1;
        end
      end
    end
  end

  // Look up the next context's shift and angle a cycle early
  always_ff @(posedge gated_clk) begin
    iteration <= step[!phase][3:0];
    angle <= next_angle;
  end

  // Pick the upper half of each sum by the carry out of its lower half
  assign x = {x_low_carry ? x_high_one : x_high_zero, x_low};
  assign y = {y_low_carry ? y_high_one : y_high_zero, y_low};

  // Rotate into the right half plane on load, otherwise take one iteration.
  // A subtraction adds the inverted operand with a carry in.
  assign real_extended = {{2{tap_real[31]}}, tap_real};
  assign imag_extended = {{2{tap_imag[31]}}, tap_imag};
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      x_base <= 34'd0;
      x_delta <= tap_real[31] ? ~real_extended : real_extended;
      x_carry <= tap_real[31];
      y_base <= 34'd0;
      y_delta <= tap_real[31] ? ~imag_extended : imag_extended;
      y_carry <= tap_real[31];
      z_base <= 16'd0;
      z_delta <= tap_real[31] ? 16'h8000 : 16'h0000;
      z_carry <= 1'b0;
    end else if (!y[33]) begin
      x_base <= x;
      x_delta <= y_shifted;
      x_carry <= 1'b0;
      y_base <= y;
      y_delta <= ~x_shifted;
      y_carry <= 1'b1;
      z_base <= z;
      z_delta <= angle;
      z_carry <= 1'b0;
    end else begin
      x_base <= x;
      x_delta <= ~y_shifted;
      x_carry <= 1'b1;
      y_base <= y;
      y_delta <= x_shifted;
      y_carry <= 1'b0;
      z_base <= z;
      z_delta <= ~angle;
      z_carry <= 1'b1;
    end
  end

  // Add in halves, forming the upper half for both carries, so that no carry runs past bit 16.
  // The choice waits for the operand stage, because within one cycle synthesis turns it back into
  // a ripple. A carry in goes into an appended low bit, so that each sum is an adder of its own.
  always_ff @(posedge gated_clk) begin
    {x_low_carry, x_low} <= 18'(({1'b0, x_base[16:0], 1'b1} + {1'b0, x_delta[16:0], x_carry}) >> 1);
    x_high_zero <= x_base[33:17] + x_delta[33:17];
    x_high_one <= 17'(({x_base[33:17], 1'b1} + {x_delta[33:17], 1'b1}) >> 1);
    {y_low_carry, y_low} <= 18'(({1'b0, y_base[16:0], 1'b1} + {1'b0, y_delta[16:0], y_carry}) >> 1);
    y_high_zero <= y_base[33:17] + y_delta[33:17];
    y_high_one <= 17'(({y_base[33:17], 1'b1} + {y_delta[33:17], 1'b1}) >> 1);
    z <= 16'(({z_base, 1'b1} + {z_delta, z_carry}) >> 1);
  end

  // Hold the tap and channel of each context
  always_ff @(posedge gated_clk) begin
    if (load) begin
      context_tap[phase] <= tap_index;
      context_last[phase] <= tap_last;
      context_channel[phase] <= tap_channel;
      context_aligned[phase] <= tap_aligned;
      context_last_channel[phase] <= tap_last_channel;
      context_epoch[phase] <= tap_epoch;
    end
  end

  // Keep the strongest tap, the lower tap winning a tie.
  // Taps finish in the order they were loaded.
  assign magnitude = x[31:8];
  assign take_tap = (context_tap[phase] == 4'd0) || (magnitude > best_magnitude);
  assign next_tap = take_tap ? context_tap[phase] : best_tap;
  assign next_magnitude = take_tap ? magnitude : best_magnitude;
  assign next_phase = take_tap ? z : best_phase;

  always_ff @(posedge gated_clk) begin
    if (finishing) begin
      best_tap <= next_tap;
      best_magnitude <= next_magnitude;
      best_phase <= next_phase;
    end
  end

  // Report the channel after its last tap.
  // The result has its own registers, because the next channel's first tap can finish a cycle later.
  always_ff @(posedge gated_clk) begin
    if (finishing && context_last[phase]) begin
      result_channel <= context_channel[phase];
      result_aligned <= context_aligned[phase];
      result_last_channel <= context_last_channel[phase];
      result_epoch <= context_epoch[phase];
      result_tap <= next_tap;
      result_magnitude <= next_magnitude;
      result_phase <= next_phase;
    end
  end

endmodule
