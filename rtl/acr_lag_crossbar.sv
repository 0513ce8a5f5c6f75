// Lag crossbar

module acr_lag_crossbar #(
  parameter int TAPS = 10
) (
  input  logic            clk,

  input  logic [19:0]     window,
  input  logic [2:0]      delay,

  output logic [TAPS:0]   replica_a,
  output logic [TAPS:0]   replica_b
);

  logic [19:0] delayed_window;

  // Shift antenna B's window back by the channel's delay
  assign delayed_window = window << delay;

  // Pick the half-chips of the taps, latest first
  always_ff @(posedge clk) begin
    for (int j = 0; j <= TAPS; j++) begin
      replica_a[j] <= window[19 - j];
      replica_b[j] <= delayed_window[19 - j];
    end
  end

endmodule
