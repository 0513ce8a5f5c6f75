// Aiding link receiver

module acr_aiding_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        aid_valid,
  output logic        aid_ready,
  input  logic [63:0] aid_data,

  input  logic        init_busy,
  output logic        aid_write_valid,
  output logic [4:0]  aid_write_channel,
  output logic [63:0] aid_write_data,
  input  logic        aid_write_grant
);

  logic        accept;
  logic        keep;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;

  // Take a word, dropping the reserved types
  assign accept = aid_valid && aid_ready;
  assign keep = accept && !aid_data[63];
  assign skid_valid_next = keep || (skid_valid && !aid_write_grant);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= aid_data;
    end
  end

  // Offer the word until the context takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      aid_ready  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      aid_ready  <= !skid_valid_next && !init_busy;
    end
  end

  assign aid_write_valid = skid_valid;
  assign aid_write_channel = skid_data[61:57];
  assign aid_write_data = skid_data;

endmodule
