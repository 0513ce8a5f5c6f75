// Reset synchronizer

module acr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Bypass to the reset pin in scan so that shift controls every flop
  assign rst_out_n = scan_mode ? rst_in_n : sync_stage2;

endmodule
