// Sample ring

module acr_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [7:0]  cfg_seg_rows,

  input  logic        word_valid,
  input  logic [63:0] word_data,

  input  logic        read_valid,
  input  logic [8:0]  read_row,
  input  logic [2:0]  read_bank,
  input  logic [5:0]  read_select,
  output logic        ring_word_valid,
  output logic [63:0] ring_word,

  output logic        segment_done,
  output logic [8:0]  segment_first_row
);

  localparam int BANKS = 6;

  // Write position

  logic [7:0] last_segment_row;
  logic [2:0] next_bank;
  logic [8:0] next_row;
  logic [7:0] next_segment_row;
  logic [8:0] next_segment_first_row;
  logic       next_is_last;

  assign next_is_last = (next_bank == 3'd5) && (next_segment_row == last_segment_row);

  // Latch the segment length at restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_segment_row <= 8'd199;
    end else if (restart) begin
      last_segment_row <= cfg_seg_rows - 8'd1;
    end
  end

  // Advance bank, row and segment counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank              <= '0;
      next_row               <= '0;
      next_segment_row       <= '0;
      next_segment_first_row <= '0;
    end else if (restart) begin
      next_bank              <= '0;
      next_row               <= '0;
      next_segment_row       <= '0;
      next_segment_first_row <= '0;
    end else if (word_valid) begin
      if (next_bank == 3'd5) begin
        next_bank <= '0;
        next_row  <= next_row + 9'd1;
        if (next_is_last) begin
          next_segment_row       <= '0;
          next_segment_first_row <= next_row + 9'd1;
        end else begin
          next_segment_row <= next_segment_row + 8'd1;
        end
      end else begin
        next_bank <= next_bank + 3'd1;
      end
    end
  end

  // Write holding register

  localparam int PAIRS = BANKS / 2;

  logic             write_pending;
  logic [63:0]      write_data [PAIRS];
  logic [2:0]       write_bank;
  logic [8:0]       write_row;
  logic             write_last;
  logic [8:0]       write_first_row;
  logic             write_conflict;
  logic             write_issue;
  logic             write_clk;

  // Defer the write for one cycle when the read takes its bank
  assign write_conflict = read_valid && (read_bank == write_bank);
  assign write_issue = write_pending && !write_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (restart) begin
      write_pending <= 1'b0;
    end else if (word_valid) begin
      write_pending <= 1'b1;
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  // Take the place of each new word
  acr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank      <= next_bank;
    write_row       <= next_row;
    write_last      <= next_is_last;
    write_first_row <= next_segment_first_row;
  end

  // Each facing pair of banks has its own write data register, which sits in the pair's pin
  // channel, so that the write data of a bank never crosses another pair's macros. Only the pair
  // that takes the word loads it; a pending write always reads the pair of write_bank.
  // Each pair's word is a register of its own branch rather than an array element, since the
  // elements stand on different gated clocks.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_write
    logic        write_data_clk;
    logic [63:0] data;

    acr_clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (word_valid && (next_bank[2:1] == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      data <= word_data;
    end

    assign write_data[p] = data;
  end

  // Bank inputs

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [8:0]       bank_address [BANKS];
  logic [63:0]      bank_read_data [BANKS];

  // Register every macro input
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_input
    logic read_hit;
    logic write_hit;

    assign read_hit = read_select[b];
    assign write_hit = write_issue && (write_bank == 3'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
      end else begin
        bank_enable[b] <= read_hit || write_hit;
        bank_write[b]  <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= read_hit ? read_row : write_row;
    end
  end

  // Banks
  acr_sram_512x64 u_ring_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[0]),
    .write_mask ('1),
    .read_data  (bank_read_data[0])
  );

  acr_sram_512x64 u_ring_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[0]),
    .write_mask ('1),
    .read_data  (bank_read_data[1])
  );

  acr_sram_512x64 u_ring_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data[1]),
    .write_mask ('1),
    .read_data  (bank_read_data[2])
  );

  acr_sram_512x64 u_ring_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data[1]),
    .write_mask ('1),
    .read_data  (bank_read_data[3])
  );

  acr_sram_512x64 u_ring_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data[2]),
    .write_mask ('1),
    .read_data  (bank_read_data[4])
  );

  acr_sram_512x64 u_ring_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_data[2]),
    .write_mask ('1),
    .read_data  (bank_read_data[5])
  );

  // Read pipeline

  logic [2:0] read_valid_stage;
  logic [2:0] read_bank_stage [3];

  // Carry the bank select alongside the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_stage <= '0;
    end else begin
      read_valid_stage <= {read_valid_stage[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_bank_stage[0] <= read_bank;
    read_bank_stage[1] <= read_bank_stage[0];
    read_bank_stage[2] <= read_bank_stage[1];
  end

  // Capture the read data of each pair in its channel, through a 2:1 multiplexer between its
  // banks, so that a channel sends one word east rather than two. Each pair has its own copy of
  // the bank select, which the macros' read cycle leaves a whole cycle to reach the channel.
  logic        pair_odd [PAIRS];
  logic [63:0] pair_capture [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_read
    logic        capture_clk;
    logic [63:0] capture;

    always_ff @(posedge clk) begin
      pair_odd[p] <= read_bank_stage[0][0];
    end

    // Capture only the reads of this pair
    acr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_valid_stage[1] && (read_bank_stage[1][2:1] == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= pair_odd[p] ? bank_read_data[2 * p + 1] : bank_read_data[2 * p];
    end

    assign pair_capture[p] = capture;
  end

  // Select the pair into the word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word_valid <= 1'b0;
    end else begin
      ring_word_valid <= read_valid_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    case (read_bank_stage[2][2:1])
      2'd0:    ring_word <= pair_capture[0];
      2'd1:    ring_word <= pair_capture[1];
      default: ring_word <= pair_capture[2];
    endcase
  end

  // Segment completion

  logic write_last_issued;

  // Report a segment once its last word is in the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last_issued <= 1'b0;
      segment_done      <= 1'b0;
    end else if (restart) begin
      write_last_issued <= 1'b0;
      segment_done      <= 1'b0;
    end else begin
      write_last_issued <= write_issue && write_last;
      segment_done      <= write_last_issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_first_row <= '0;
    end else if (write_issue && write_last) begin
      segment_first_row <= write_first_row;
    end
  end

endmodule
