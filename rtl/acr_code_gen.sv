// C/A code generator

module acr_code_gen (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load,
  input  logic        advance,
  input  logic        save,
  input  logic        half_chip_carry,

  input  logic        state_write,
  input  logic [20:0] state_value,
  output logic [20:0] saved_state,

  output logic [19:0] window
);

  // Reference chip registers and half-chip parity
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic        parity;
  logic [20:0] next_state;

  logic [9:0]  g1_step;
  logic [9:0]  g2_step;
  logic        chip_step;
  logic [20:0] advanced_state;
  logic [10:0] chip;
  logic [19:0] half_chip;
  logic        state_clk;
  logic        next_state_clk;

  assign g1_step = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_step = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

  // Move the reference on by the half-chip carry of the word
  assign chip_step = parity && half_chip_carry;
  assign advanced_state = {parity ^ half_chip_carry,
                           chip_step ? g2_step : g2,
                           chip_step ? g1_step : g1};

  acr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    {parity, g2, g1} <= load ? next_state : advanced_state;
  end

  // Keep the finished channel, then take the next one from the context
  acr_clock_gate u_next_state_gate (
    .clk         (clk),
    .enable      (save | state_write),
    .test_enable (scan_en),
    .gated_clk   (next_state_clk)
  );

  always_ff @(posedge next_state_clk) begin
    next_state <= state_write ? state_value : advanced_state;
  end

  assign saved_state = next_state;

  // Chips after 0 to 10 steps, the last one from the feedback
  for (genvar m = 0; m < 10; m++) begin : g_chip
    assign chip[m] = g1[9 - m] ^ g2[9 - m];
  end
  assign chip[10] = g1_step[0] ^ g2_step[0];

  // Spread the chips over 20 half-chips from the reference
  for (genvar j = 0; j < 20; j++) begin : g_half_chip
    assign half_chip[j] = parity ? chip[(j + 1) / 2] : chip[j / 2];
  end

  always_ff @(posedge clk) begin
    window <= half_chip;
  end

endmodule
