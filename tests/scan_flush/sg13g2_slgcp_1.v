// Scan clock gate model

// The Liberty view describes this cell with a state table, which read_liberty does not turn into a model.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latched;

  // Hold the enable while the clock is high
  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
