// Code mixer of one antenna arm

module acr_code_mixer (
  input  logic                   clk,

  input  logic [7:0][2:0]        mixed,
  input  logic [7:0]             late_mask,

  output logic signed [5:0]      total,
  output logic signed [5:0]      difference
);

  // A word meets two half-chips at most, so every tap needs only the sum over the word and the
  // difference between its early and late samples.
  logic signed [3:0] pair_total [4];
  logic signed [3:0] pair_early [4];
  logic signed [4:0] quad_total [2];
  logic signed [4:0] quad_early [2];
  logic signed [5:0] word_total;
  logic        [4:0] word_early;

  // Add the samples in a tree, once in all and once for the early samples
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic signed [2:0] first_early;
    logic signed [2:0] second_early;

    assign first_early = late_mask[2*p] ? 3'sd0 : signed'(mixed[2*p]);
    assign second_early = late_mask[2*p + 1] ? 3'sd0 : signed'(mixed[2*p + 1]);

    assign pair_total[p] = 4'(signed'(mixed[2*p])) + 4'(signed'(mixed[2*p + 1]));
    assign pair_early[p] = 4'(first_early) + 4'(second_early);
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    assign quad_total[q] = 5'(pair_total[2*q]) + 5'(pair_total[2*q + 1]);
    assign quad_early[q] = 5'(pair_early[2*q]) + 5'(pair_early[2*q + 1]);
  end

  assign word_total = 6'(quad_total[0]) + 6'(quad_total[1]);
  assign word_early = quad_early[0] + quad_early[1];

  // Form early minus late as twice the early sum less the total, modulo 64
  always_ff @(posedge clk) begin
    total      <= word_total;
    difference <= 6'({word_early, 1'b0} - word_total);
  end

endmodule
