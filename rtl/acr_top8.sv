// Top eight candidates

module acr_top8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        offer_valid,
  input  logic [9:0]  offer_index,
  input  logic [11:0] offer_score,
  output logic [79:0] top_index,
  output logic [95:0] top_score,
  output logic [7:0]  top_valid
);

  logic [9:0]  entry_index [8];
  logic [11:0] entry_score [8];
  logic [7:0]  entry_valid;
  logic [7:0]  lower;
  logic [7:0]  lower_above;
  logic [9:0]  above_index [8];
  logic [11:0] above_score [8];
  logic [7:0]  above_valid;

  // Find the entries that the offer beats.
  // The list is sorted, so these form a tail and the offer goes in front of the first one.
  for (genvar rank = 0; rank < 8; rank++) begin : g_compare
    assign lower[rank] = !entry_valid[rank] || ($signed(offer_score) > $signed(entry_score[rank]));
  end

  // Line up each entry with the one above it
  assign lower_above = {lower[6:0], 1'b0};
  assign above_index[0] = offer_index;
  assign above_score[0] = offer_score;
  assign above_valid[0] = 1'b1;

  for (genvar rank = 1; rank < 8; rank++) begin : g_above
    assign above_index[rank] = entry_index[rank - 1];
    assign above_score[rank] = entry_score[rank - 1];
    assign above_valid[rank] = entry_valid[rank - 1];
  end

  // Insert the offer and move the tail down by one.
  // Each rank's gate opens on the compare against the list as it stands, never on a registered
  // copy, because a compare a cycle old would put an offer in front of one that beats it.
  for (genvar rank = 0; rank < 8; rank++) begin : g_entry
    logic entry_clk;

    acr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (clear | (offer_valid & lower[rank]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[rank] <= 1'b0;
        entry_index[rank] <= 10'd0;
        entry_score[rank] <= 12'd0;
      end else if (clear) begin
        entry_valid[rank] <= 1'b0;
        entry_index[rank] <= 10'd0;
        entry_score[rank] <= 12'd0;
      end else if (lower_above[rank]) begin
        entry_valid[rank] <= above_valid[rank];
        entry_index[rank] <= above_index[rank];
        entry_score[rank] <= above_score[rank];
      end else begin
        entry_valid[rank] <= 1'b1;
        entry_index[rank] <= offer_index;
        entry_score[rank] <= offer_score;
      end
    end

    assign top_index[10 * rank +: 10] = entry_index[rank];
    assign top_score[12 * rank +: 12] = entry_score[rank];
    assign top_valid[rank] = entry_valid[rank];
  end

endmodule
