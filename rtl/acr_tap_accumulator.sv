// Tap accumulator

module acr_tap_accumulator (
  input  logic              clk,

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

  // Take the whole word on one half-chip, else early minus late, and negate for chip value 1
  assign addend = 16'((early ^ late) ? difference : total) ^ {16{early}};
  assign base = first ? 16'd0 : sum;

  // Feed the negation's plus one in as a carry below bit 0
  assign carry_sum = {base, 1'b1} + {addend, early};

  always_ff @(posedge clk) begin
    sum <= carry_sum[16:1];
  end

  // Hold the finished slot for the context
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot <= sum;
    end
  end

endmodule
