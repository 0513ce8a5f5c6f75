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

  logic        busy;
  logic        finishing;
  logic [3:0]  iteration;
  logic        load;
  logic        gated_clk;

  logic signed [33:0] x;
  logic signed [33:0] y;
  logic [15:0] z;
  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;
  logic [15:0] angle;
  logic signed [33:0] real_extended;
  logic signed [33:0] imag_extended;

  logic [3:0]  current_tap;
  logic        current_first;
  logic        current_last;
  logic [4:0]  current_channel;
  logic        current_aligned;
  logic        current_last_channel;
  logic [9:0]  current_epoch;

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
    .enable      (load | busy | finishing),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Arctangent table in units of 2^-16 cycle
  always_comb begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // Sequence one tap through sixteen iterations
  assign tap_ready = !busy;
  assign load = tap_valid && tap_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      iteration <= 4'd0;
      result_valid <= 1'b0;
    end else if (restart) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      iteration <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= finishing && current_last;
      finishing <= busy && (iteration == 4'd15);
      if (load) begin
        busy <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Rotate into the right half plane on load, then iterate
  assign real_extended = {{2{tap_real[31]}}, tap_real};
  assign imag_extended = {{2{tap_imag[31]}}, tap_imag};
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      if (tap_real[31]) begin
        x <= -real_extended;
        y <= -imag_extended;
        z <= 16'h8000;
      end else begin
        x <= real_extended;
        y <= imag_extended;
        z <= 16'h0000;
      end
    end else if (busy) begin
      if (!y[33]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  // Hold the tap and channel that are being rotated
  always_ff @(posedge gated_clk) begin
    if (load) begin
      current_tap <= tap_index;
      current_first <= (tap_index == 4'd0);
      current_last <= tap_last;
      current_channel <= tap_channel;
      current_aligned <= tap_aligned;
      current_last_channel <= tap_last_channel;
      current_epoch <= tap_epoch;
    end
  end

  // Keep the strongest tap, the lower tap winning a tie
  assign magnitude = x[31:8];
  assign take_tap = current_first || (magnitude > best_magnitude);
  assign next_tap = take_tap ? current_tap : best_tap;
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
  // The strongest tap holds until the next channel's first tap is done.
  always_ff @(posedge gated_clk) begin
    if (finishing && current_last) begin
      result_channel <= current_channel;
      result_aligned <= current_aligned;
      result_last_channel <= current_last_channel;
      result_epoch <= current_epoch;
    end
  end

  assign result_tap = best_tap;
  assign result_magnitude = best_magnitude;
  assign result_phase = best_phase;

endmodule
