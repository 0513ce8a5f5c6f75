// Carrier mixers

module acr_carrier_mixer (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 valid,
  input  logic [63:0]          word,
  input  logic [7:0][2:0]      sample_index,

  output logic [3:0][7:0][2:0] mixed
);

  logic              bias;
  logic signed [4:0] bias_offset;
  logic              mixed_clk;

  // The adders below take their rounding bias from this kept tie cell. A metal change of the cell
  // to a high level turns truncation into rounding half away from zero.
  acr_tie #(
    .VALUE (1'b0)
  ) u_bias_tie (
    .level (bias)
  );

  assign bias_offset = {3'b000, bias, 1'b0};

  // Stop the outputs between words
  acr_clock_gate u_mixed_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (mixed_clk)
  );

  function automatic logic signed [4:0] level_of(input logic [1:0] code);
    case (code)
      2'b00:   return 5'sd1;
      2'b01:   return 5'sd3;
      2'b10:   return -5'sd1;
      default: return -5'sd3;
    endcase
  endfunction

  // Multiply every sample of both antennas by the conjugate carrier
  for (genvar k = 0; k < 8; k++) begin : g_sample
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic signed [4:0] in_phase;
      logic signed [4:0] quadrature;
      logic signed [4:0] first_x;
      logic signed [4:0] first_y;
      logic signed [4:0] product_x;
      logic signed [4:0] product_y;

      assign in_phase = level_of(word[8*k + 4*antenna +: 2]);
      assign quadrature = level_of(word[8*k + 4*antenna + 2 +: 2]);

      // Take levels (2, 1) for an even index and (1, 2) for an odd one
      assign first_x = sample_index[k][0] ? in_phase + (quadrature <<< 1) : (in_phase <<< 1) + quadrature;
      assign first_y = sample_index[k][0] ? quadrature - (in_phase <<< 1) : (quadrature <<< 1) - in_phase;

      // Rotate by the quadrant of the index
      always_comb begin
        case (sample_index[k][2:1])
          2'd0: begin
            product_x = first_x;
            product_y = first_y;
          end
          2'd1: begin
            product_x = first_y;
            product_y = -first_x;
          end
          2'd2: begin
            product_x = -first_x;
            product_y = -first_y;
          end
          default: begin
            product_x = -first_y;
            product_y = first_x;
          end
        endcase
      end

      // Add the bias and drop two bits
      always_ff @(posedge mixed_clk) begin
        mixed[2*antenna][k]     <= 3'((product_x + bias_offset) >>> 2);
        mixed[2*antenna + 1][k] <= 3'((product_y + bias_offset) >>> 2);
      end
    end
  end

endmodule
