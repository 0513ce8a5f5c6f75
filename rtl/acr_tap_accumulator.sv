// Tap accumulator

module acr_tap_accumulator (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              valid,
  input  logic              first,
  input  logic              snapshot_load,

  input  logic signed [5:0] total,
  input  logic signed [5:0] difference,
  input  logic              early,
  input  logic              late,

  output logic [15:0]       snapshot
);

  logic [15:0] sum;
  logic [15:0] base;
  logic [15:0] addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] carry_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sum_clk;
  logic        snapshot_clk;

  // Take the whole word on one half-chip, else early minus late, and negate for chip value 1
  assign addend = 16'((early ^ late) ? difference : total) ^ {16{early}};
  assign base = first ? 16'd0 : sum;

  // Feed the negation's plus one in as a carry below bit 0
  assign carry_sum = {base, 1'b1} + {addend, early};

  // Stop the sum between words.
  // The code mixers do not clear their outputs without a word, so this gate alone holds the sum.
  acr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= carry_sum[16:1];
  end

  // Hold the finished slot for the context
  acr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= sum;
  end

endmodule
