// Carrier NCO

module acr_carrier_nco (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            load,
  input  logic            advance,
  input  logic            save,

  input  logic            phase_write,
  input  logic [31:0]     phase_value,
  input  logic            rate_write,
  input  logic [31:0]     rate_value,
  output logic [31:0]     saved_phase,
  output logic [31:0]     saved_rate,

  output logic [7:0][2:0] sample_index
);

  // Running channel
  logic [31:0] phase;
  logic [31:0] rate;
  logic [31:0] rate_times3;
  logic [31:0] rate_times5;
  logic [31:0] rate_times7;

  // Prefetched or finished channel
  logic [31:0] next_phase;
  logic [31:0] next_rate;
  logic [31:0] next_rate_times3;
  logic [31:0] next_rate_times5;
  logic [31:0] next_rate_times7;
  logic [1:0]  ladder_count;

  logic [31:0] phase_step;
  logic [7:0][31:0] sample_offset;

  assign phase_step = phase + {rate[28:0], 3'b000};

  // Step the phase once a word
  always_ff @(posedge clk) begin
    if (load) begin
      phase       <= next_phase;
      rate        <= next_rate;
      rate_times3 <= next_rate_times3;
      rate_times5 <= next_rate_times5;
      rate_times7 <= next_rate_times7;
    end else if (advance) begin
      phase <= phase_step;
    end
  end

  // Keep the finished channel, then take the next one from the context
  always_ff @(posedge clk) begin
    if (save) begin
      next_phase <= phase_step;
      next_rate  <= rate;
    end
    if (phase_write) begin
      next_phase <= phase_value;
    end
    if (rate_write) begin
      next_rate <= rate_value;
    end
  end

  // Form 3C, 5C and 7C in three steps after every rate write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ladder_count <= 2'd0;
    end else if (rate_write) begin
      ladder_count <= 2'd3;
    end else if (ladder_count != 2'd0) begin
      ladder_count <= ladder_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_write) begin
      next_rate_times7 <= rate_value;
    end else if (ladder_count != 2'd0) begin
      next_rate_times7 <= next_rate_times7 + {next_rate[30:0], 1'b0};
      next_rate_times5 <= next_rate_times7;
      next_rate_times3 <= next_rate_times5;
    end
  end

  assign saved_phase = next_phase;
  assign saved_rate = next_rate;

  // Take the table index of each sample phase
  assign sample_offset[0] = '0;
  assign sample_offset[1] = rate;
  assign sample_offset[2] = {rate[30:0], 1'b0};
  assign sample_offset[3] = rate_times3;
  assign sample_offset[4] = {rate[29:0], 2'b00};
  assign sample_offset[5] = rate_times5;
  assign sample_offset[6] = {rate_times3[30:0], 1'b0};
  assign sample_offset[7] = rate_times7;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      sample_index[k] <= 3'((phase + sample_offset[k]) >> 29);
    end
  end

endmodule
