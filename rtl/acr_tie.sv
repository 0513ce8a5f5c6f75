// Tie-off cell wrapper

module acr_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  // Keep a real tie cell so that a metal change can flip the level
  if (VALUE) begin : g_high
    (* keep *) sg13g2_tiehi u_tie (
      .L_HI (level)
    );
  end else begin : g_low
    (* keep *) sg13g2_tielo u_tie (
      .L_LO (level)
    );
  end

endmodule
