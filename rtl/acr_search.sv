// Baseline ambiguity search

module acr_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        search_hold,
  input  logic [4:0]  cfg_num_slots,
  input  logic [10:0] cfg_num_candidates,
  input  logic        best_clear,
  input  logic [7:0]  dropped_frames,

  // Channel results from the CORDIC
  input  logic        result_valid,
  input  logic [4:0]  result_channel,
  input  logic        result_aligned,
  input  logic        result_last_channel,
  input  logic [9:0]  result_epoch,
  input  logic [15:0] result_phase,

  // Register accesses
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic        access_refused,
  output logic [31:0] access_read_data,

  // Top list
  output logic        top_clear,
  output logic        offer_valid,
  output logic [9:0]  offer_index,
  output logic [11:0] offer_score,
  input  logic [79:0] top_index,
  input  logic [95:0] top_score,
  input  logic [7:0]  top_valid,

  // Records for the results link
  output logic        search_record_valid,
  output logic [3:0]  search_record_rank,
  output logic [63:0] search_record_data,
  input  logic        search_record_ready,

  // Status
  output logic        search_busy,
  output logic [15:0] search_cycles,
  output logic [9:0]  best_index,
  output logic [11:0] best_score,
  output logic        best_valid
);

  // Cosine table, entry 0 in the top byte
  localparam logic [511:0] COS_TABLE = {
     8'sd127,  8'sd126,  8'sd123,  8'sd120,  8'sd115,  8'sd109,  8'sd102,  8'sd94,
     8'sd85,   8'sd76,   8'sd65,   8'sd54,   8'sd43,   8'sd31,   8'sd19,   8'sd6,
    -8'sd6,   -8'sd19,  -8'sd31,  -8'sd43,  -8'sd54,  -8'sd65,  -8'sd76,  -8'sd85,
    -8'sd94,  -8'sd102, -8'sd109, -8'sd115, -8'sd120, -8'sd123, -8'sd126, -8'sd127,
    -8'sd127, -8'sd126, -8'sd123, -8'sd120, -8'sd115, -8'sd109, -8'sd102, -8'sd94,
    -8'sd85,  -8'sd76,  -8'sd65,  -8'sd54,  -8'sd43,  -8'sd31,  -8'sd19,  -8'sd6,
     8'sd6,    8'sd19,   8'sd31,   8'sd43,   8'sd54,   8'sd65,   8'sd76,   8'sd85,
     8'sd94,   8'sd102,  8'sd109,  8'sd115,  8'sd120,  8'sd123,  8'sd126,  8'sd127
  };

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_RUN,
    SEARCH_DRAIN,
    SEARCH_BEST_READ,
    SEARCH_BEST_WAIT,
    SEARCH_BEST_APPLY,
    SEARCH_RECORD_LOAD,
    SEARCH_RECORD_WAIT
  } search_state_t;

  search_state_t search_state;
  logic        gated_clk;
  logic        start_pending;
  logic        starting;
  logic [9:0]  search_epoch;
  logic [3:0]  last_slot;
  logic [9:0]  last_candidate;
  logic [9:0]  candidate;
  logic [3:0]  slot;
  logic [15:0] run_counter;
  logic [1:0]  wait_count;
  logic        pipeline_empty;

  // Line-of-sight bank and slot map
  logic [15:0] los_x [16];
  logic [15:0] los_y [16];
  logic [15:0] los_z [16];
  logic [4:0]  slot_channel [16];
  logic [15:0] slot_enable;
  logic [15:0] slot_phase [16];
  logic [15:0] slot_valid;
  logic [3:0]  los_slot;
  logic [47:0] los_view;

  // Term pipeline
  logic [8:1]  token_valid;
  logic [8:1]  token_first;
  logic [8:1]  token_last;
  logic [3:0]  token_slot [1:6];
  logic [3:1]  token_bank;
  logic [47:0] baseline;
  logic [47:0] los_selected;
  logic [15:0] product_low_low [3];
  logic [14:0] product_high_low [3];
  logic [14:0] product_low_high [3];
  logic [6:0]  product_high_high [3];
  logic [17:0] low_sum;
  logic [14:0] middle_sum;
  logic [6:0]  high_sum;
  logic [15:0] expected;
  logic [15:0] phase_selected;
  logic        contribute_selected;
  logic [5:0]  residual_index;
  logic signed [7:0]  term;
  logic signed [11:0] score_sum;
  logic signed [11:0] score_accumulator;
  logic [9:0]  score_candidate;

  // Memory ports
  logic [1:0]  candidate_enable;
  logic        candidate_write;
  logic [8:0]  candidate_address;
  logic [31:0] candidate_write_word;
  logic        candidate_mask_low;
  logic        candidate_mask_high;
  logic [63:0] candidate_read_data [2];
  logic [63:0] candidate_capture [2];
  logic [1:0]  score_enable;
  logic        score_write;
  logic [8:0]  score_address;
  logic [11:0] score_write_value;
  logic [31:0] score_read_data [2];
  logic [31:0] score_capture [2];

  // Register accesses
  logic        access_accept;
  logic        target_slot_map;
  logic        target_los;
  logic        target_top;
  logic        target_candidate;
  logic        target_score;
  logic        target_memory;
  logic        los_write;
  logic        load_xy;
  logic        load_z;
  logic        load_map;
  logic [3:0]  load_slot;
  logic [3:0]  access_slot;
  logic [2:0]  access_rank;
  logic [9:0]  access_candidate;
  logic [2:0]  access_pending;
  logic        access_active;
  logic        access_from_score;
  logic        access_bank;
  logic        access_upper;
  logic [31:0] register_read_data;
  logic [31:0] memory_read_data;

  // Best candidate
  logic [7:0]  margin;
  logic        best_bank;
  logic [11:0] previous_new_score;
  logic signed [12:0] previous_with_margin;
  logic        replace_best;
  logic        best_in_range;
  logic        best_clear_held;
  logic        best_clear_now;
  logic        previous_valid;
  logic [11:0] previous_score;
  logic [3:0]  record_rank;
  logic [63:0] record_word;

  // Gate the search datapath
  acr_clock_gate u_search_gate (
    .clk         (clk),
    .enable      ((search_state != SEARCH_IDLE) | start_pending | (|token_valid) | offer_valid
                  | access_valid | (|access_pending) | result_valid | restart | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode register accesses
  assign target_slot_map = (access_address[15:4] == 12'h001);
  assign target_los = (access_address[15:5] == 11'h001);
  assign target_top = (access_address[15:3] == 13'h0008);
  assign target_candidate = (access_address[15:11] == 5'b00010);
  assign target_score = (access_address[15:10] == 6'b001000);
  assign target_memory = target_candidate || target_score;
  assign access_slot = target_los ? access_address[4:1] : access_address[3:0];
  assign access_rank = access_address[2:0];
  assign access_candidate = target_candidate ? access_address[10:1] : access_address[9:0];

  // Refuse every access while a search is pending or running
  assign search_busy = start_pending || (search_state != SEARCH_IDLE);
  assign access_accept = access_valid && !search_busy;
  assign los_write = access_accept && access_write && (target_slot_map || target_los);

  // Register the bank's write strobes, so that its clock gates take their enables from flops rather than
  // from the access decode. The write lands one cycle after its access, while the access's data holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_xy <= 1'b0;
      load_z <= 1'b0;
      load_map <= 1'b0;
      load_slot <= 4'd0;
    end else begin
      load_xy <= los_write && target_los && !access_address[0];
      load_z <= los_write && target_los && access_address[0];
      load_map <= los_write && target_slot_map;
      if (los_write) begin
        load_slot <= access_slot;
      end
    end
  end
  assign access_active = |access_pending;

  // Write the line-of-sight bank and slot map.
  // Each register has its own clock gate, so its flops need no load enable. Like every gate in
  // front of flops with a reset value, it stays open in reset for simulations that start in reset.
  for (genvar index = 0; index < 16; index++) begin : g_los
    logic xy_clk;
    logic z_clk;
    logic map_clk;
    logic phase_clk;
    logic slot_selected;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [4:0]  channel;
    logic        enable;
    logic [15:0] phase;

    assign slot_selected = (load_slot == 4'(index));

    acr_clock_gate u_xy_gate (
      .clk         (clk),
      .enable      ((slot_selected && load_xy) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (xy_clk)
    );

    acr_clock_gate u_z_gate (
      .clk         (clk),
      .enable      ((slot_selected && load_z) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (z_clk)
    );

    acr_clock_gate u_map_gate (
      .clk         (clk),
      .enable      ((slot_selected && load_map) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge xy_clk or negedge rst_n) begin
      if (!rst_n) begin
        x <= 16'd0;
        y <= 16'd0;
      end else begin
        x <= access_write_data[15:0];
        y <= access_write_data[31:16];
      end
    end

    always_ff @(posedge z_clk or negedge rst_n) begin
      if (!rst_n) begin
        z <= 16'd0;
      end else begin
        z <= access_write_data[15:0];
      end
    end

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel <= 5'd0;
        enable <= 1'b0;
      end else begin
        channel <= access_write_data[4:0];
        enable <= access_write_data[5];
      end
    end

    assign los_x[index] = x;
    assign los_y[index] = y;
    assign los_z[index] = z;
    assign slot_channel[index] = channel;
    assign slot_enable[index] = enable;

    // Take the phase of the channel mapped to this slot
    acr_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (result_valid && (channel == result_channel)),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase <= result_phase;
    end

    assign slot_phase[index] = phase;

    // Channel 0 opens an epoch, so it also clears the slots of every other channel. A restart clears
    // them only between searches: a search that is pending or running reads them for every term.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[index] <= 1'b0;
      end else if (restart && !search_busy) begin
        slot_valid[index] <= 1'b0;
      end else if (result_valid) begin
        if (channel == result_channel) begin
          slot_valid[index] <= result_aligned;
        end else if (result_channel == 5'd0) begin
          slot_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Share one line-of-sight mux between the search and register reads
  assign los_slot = (search_state == SEARCH_IDLE) ? access_slot : token_slot[3];
  assign los_view = {los_z[los_slot], los_y[los_slot], los_x[los_slot]};

  // Start after the last channel of the epoch unless held
  assign starting = (search_state == SEARCH_IDLE) && start_pending && !access_active;
  assign top_clear = starting;
  assign pipeline_empty = !(|token_valid) && !offer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      search_epoch <= 10'd0;
    end else begin
      if (result_valid && result_last_channel && !search_hold) begin
        start_pending <= 1'b1;
        search_epoch <= result_epoch;
      end else if (starting) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Step through candidates and slots, one term a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      last_slot <= 4'd0;
      last_candidate <= 10'd0;
      candidate <= 10'd0;
      slot <= 4'd0;
      run_counter <= 16'd0;
      search_cycles <= 16'd0;
      wait_count <= 2'd0;
      record_rank <= 4'd0;
      search_record_valid <= 1'b0;
    end else begin
      case (search_state)
        SEARCH_IDLE: begin
          if (starting) begin
            search_state <= SEARCH_RUN;
            last_slot <= 4'(cfg_num_slots - 5'd1);
            last_candidate <= 10'(cfg_num_candidates - 11'd1);
            candidate <= 10'd0;
            slot <= 4'd0;
            run_counter <= 16'd1;
          end
        end
        SEARCH_RUN: begin
          run_counter <= run_counter + 16'd1;
          if (slot == last_slot) begin
            slot <= 4'd0;
            candidate <= candidate + 10'd1;
            if (candidate == last_candidate) begin
              search_state <= SEARCH_DRAIN;
            end
          end else begin
            slot <= slot + 4'd1;
          end
        end
        SEARCH_DRAIN: begin
          run_counter <= run_counter + 16'd1;
          if (pipeline_empty) begin
            search_cycles <= run_counter;
            search_state <= SEARCH_BEST_READ;
          end
        end
        SEARCH_BEST_READ: begin
          wait_count <= 2'd0;
          search_state <= SEARCH_BEST_WAIT;
        end
        SEARCH_BEST_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            search_state <= SEARCH_BEST_APPLY;
          end
        end
        SEARCH_BEST_APPLY: begin
          record_rank <= 4'd0;
          search_state <= SEARCH_RECORD_LOAD;
        end
        SEARCH_RECORD_LOAD: begin
          search_record_valid <= 1'b1;
          search_state <= SEARCH_RECORD_WAIT;
        end
        SEARCH_RECORD_WAIT: begin
          if (search_record_ready) begin
            search_record_valid <= 1'b0;
            if (record_rank == 4'd8) begin
              search_state <= SEARCH_IDLE;
            end else begin
              record_rank <= record_rank + 4'd1;
              search_state <= SEARCH_RECORD_LOAD;
            end
          end
        end
      endcase
    end
  end

  // Move each term down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[7:1], search_state == SEARCH_RUN};
    end
  end

  always_ff @(posedge gated_clk) begin
    token_first <= {token_first[7:1], slot == 4'd0};
    token_last <= {token_last[7:1], slot == last_slot};
    token_slot[1] <= slot;
    for (int stage = 2; stage <= 6; stage++) begin
      token_slot[stage] <= token_slot[stage - 1];
    end
    token_bank <= {token_bank[2:1], candidate[9]};
  end

  // Drive the candidate memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_enable <= 2'b00;
      candidate_write <= 1'b0;
      candidate_address <= 9'd0;
      candidate_mask_low <= 1'b0;
      candidate_mask_high <= 1'b0;
    end else if ((search_state == SEARCH_RUN) && (slot == 4'd0)) begin
      candidate_enable <= {candidate[9], !candidate[9]};
      candidate_write <= 1'b0;
      candidate_address <= candidate[8:0];
    end else if (access_accept && target_candidate) begin
      candidate_enable <= {access_candidate[9], !access_candidate[9]};
      candidate_write <= access_write;
      candidate_address <= access_candidate[8:0];
      candidate_mask_low <= !access_address[0];
      candidate_mask_high <= access_address[0];
    end else begin
      candidate_enable <= 2'b00;
      candidate_write <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_accept && target_candidate && access_write) begin
      if (access_address[0]) begin
        candidate_write_word <= {16'd0, access_write_data[15:0]};
      end else begin
        candidate_write_word <= access_write_data;
      end
    end
  end

  acr_sram_512x64 u_cand_ram0 (
    .clk        (clk),
    .enable     (candidate_enable[0]),
    .write      (candidate_write),
    .address    (candidate_address),
    .write_data ({candidate_write_word, candidate_write_word}),
    .write_mask ({{32{candidate_mask_high}}, {32{candidate_mask_low}}}),
    .read_data  (candidate_read_data[0])
  );

  acr_sram_512x64 u_cand_ram1 (
    .clk        (clk),
    .enable     (candidate_enable[1]),
    .write      (candidate_write),
    .address    (candidate_address),
    .write_data ({candidate_write_word, candidate_write_word}),
    .write_mask ({{32{candidate_mask_high}}, {32{candidate_mask_low}}}),
    .read_data  (candidate_read_data[1])
  );

  // Capture candidate words right behind the macros
  always_ff @(posedge gated_clk) begin
    candidate_capture[0] <= candidate_read_data[0];
    candidate_capture[1] <= candidate_read_data[1];
  end

  // Hold the candidate's baseline and pick the slot's line of sight
  always_ff @(posedge gated_clk) begin
    if (token_valid[3] && token_first[3]) begin
      baseline <= token_bank[3] ? candidate_capture[1][47:0] : candidate_capture[0][47:0];
    end
    los_selected <= los_view;
  end

  // Multiply the bytes of each axis, keeping only the bits that the phase needs. A product's name gives
  // the baseline's byte first. Low bytes are unsigned and high bytes signed. With byte products and two
  // stages of sums, no carry chain is longer than about 18 bits.
  for (genvar axis = 0; axis < 3; axis++) begin : g_product
    logic [7:0] baseline_low;
    logic signed [7:0] baseline_high;
    logic [7:0] los_low;
    logic signed [7:0] los_high;

    assign baseline_low = baseline[16 * axis +: 8];
    assign baseline_high = baseline[16 * axis + 8 +: 8];
    assign los_low = los_selected[16 * axis +: 8];
    assign los_high = los_selected[16 * axis + 8 +: 8];

    always_ff @(posedge gated_clk) begin
      product_low_low[axis] <= baseline_low * los_low;
      product_high_low[axis] <= 15'(baseline_high * $signed({1'b0, los_low}));
      product_low_high[axis] <= 15'($signed({1'b0, baseline_low}) * los_high);
      product_high_high[axis] <= 7'(baseline_high * los_high);
    end
  end

  // Sum the products of equal weight
  always_ff @(posedge gated_clk) begin
    low_sum <= 18'(product_low_low[0]) + 18'(product_low_low[1]) + 18'(product_low_low[2]);
    middle_sum <= product_high_low[0] + product_high_low[1] + product_high_low[2]
                  + product_low_high[0] + product_low_high[1] + product_low_high[2];
    high_sum <= product_high_high[0] + product_high_high[1] + product_high_high[2];
  end

  // Combine the weights and pick the slot's phase
  always_ff @(posedge gated_clk) begin
    expected <= 16'((23'(low_sum) + {middle_sum, 8'd0} + {high_sum, 16'd0}) >> 7);
    phase_selected <= slot_phase[token_slot[6]];
    contribute_selected <= slot_enable[token_slot[6]] && slot_valid[token_slot[6]];
  end

  // Wrap the residual and look up its cosine
  assign residual_index = 6'((phase_selected - expected) >> 10);

  always_ff @(posedge gated_clk) begin
    term <= contribute_selected ? COS_TABLE[8 * (63 - residual_index) +: 8] : 8'sd0;
  end

  // Accumulate the score, a one-cycle loop
  assign score_sum = (token_first[8] ? 12'sd0 : score_accumulator) + 12'(term);

  always_ff @(posedge gated_clk) begin
    if (token_valid[8]) begin
      score_accumulator <= score_sum;
    end
  end

  // Write the score and offer it to the top list
  always_ff @(posedge gated_clk) begin
    if (starting) begin
      score_candidate <= 10'd0;
    end else if (token_valid[8] && token_last[8]) begin
      score_candidate <= score_candidate + 10'd1;
      offer_index <= score_candidate;
      offer_score <= score_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= token_valid[8] && token_last[8];
    end
  end

  // Drive the score memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_enable <= 2'b00;
      score_write <= 1'b0;
      score_address <= 9'd0;
    end else if (token_valid[8] && token_last[8]) begin
      score_enable <= {score_candidate[9], !score_candidate[9]};
      score_write <= 1'b1;
      score_address <= score_candidate[8:0];
    end else if (search_state == SEARCH_BEST_READ) begin
      score_enable <= {best_index[9], !best_index[9]};
      score_write <= 1'b0;
      score_address <= best_index[8:0];
    end else if (access_accept && target_score && !access_write) begin
      score_enable <= {access_candidate[9], !access_candidate[9]};
      score_write <= 1'b0;
      score_address <= access_candidate[8:0];
    end else begin
      score_enable <= 2'b00;
      score_write <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (token_valid[8] && token_last[8]) begin
      score_write_value <= score_sum;
    end
  end

  acr_sram_512x32 u_score_ram0 (
    .clk        (clk),
    .enable     (score_enable[0]),
    .write      (score_write),
    .address    (score_address),
    .write_data ({{20{score_write_value[11]}}, score_write_value}),
    .write_mask ({32{1'b1}}),
    .read_data  (score_read_data[0])
  );

  acr_sram_512x32 u_score_ram1 (
    .clk        (clk),
    .enable     (score_enable[1]),
    .write      (score_write),
    .address    (score_address),
    .write_data ({{20{score_write_value[11]}}, score_write_value}),
    .write_mask ({32{1'b1}}),
    .read_data  (score_read_data[1])
  );

  // Capture scores right behind the macros
  always_ff @(posedge gated_clk) begin
    score_capture[0] <= score_read_data[0];
    score_capture[1] <= score_read_data[1];
  end

  // Replace the best only when the new top score beats the previous best's new score plus the
  // margin. The margin comes from tie cells so that a metal change can turn them into a register.
  acr_tie #(.VALUE(1'b0)) u_margin_tie0 (.level(margin[0]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie1 (.level(margin[1]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie2 (.level(margin[2]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie3 (.level(margin[3]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie4 (.level(margin[4]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie5 (.level(margin[5]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie6 (.level(margin[6]));
  acr_tie #(.VALUE(1'b0)) u_margin_tie7 (.level(margin[7]));

  assign best_bank = best_index[9];
  assign previous_new_score = best_bank ? score_capture[1][11:0] : score_capture[0][11:0];
  assign previous_with_margin = 13'(signed'(previous_new_score)) + signed'({5'd0, margin});

  // A best candidate outside the range that the search covered has no new score, so the search takes
  // it as no previous best.
  assign best_in_range = best_valid && (best_index <= last_candidate);
  assign replace_best = top_valid[0]
                        && (!best_in_range || (13'(signed'(top_score[11:0])) > previous_with_margin));

  // A write to NUM_CANDIDATES clears the best at once between searches. During a search, which covers
  // the range that it started with, the clear waits until the search has stored its records.
  assign best_clear_now = (best_clear || best_clear_held) && (search_state == SEARCH_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_clear_held <= 1'b0;
    end else if (best_clear_now) begin
      best_clear_held <= 1'b0;
    end else if (best_clear) begin
      best_clear_held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_index <= 10'd0;
      best_score <= 12'd0;
      best_valid <= 1'b0;
      previous_valid <= 1'b0;
      previous_score <= 12'd0;
    end else if (best_clear_now) begin
      best_index <= 10'd0;
      best_score <= 12'd0;
      best_valid <= 1'b0;
    end else if (search_state == SEARCH_BEST_APPLY) begin
      previous_valid <= best_in_range;
      previous_score <= best_in_range ? previous_new_score : 12'd0;
      if (replace_best) begin
        best_index <= top_index[9:0];
        best_score <= top_score[11:0];
        best_valid <= 1'b1;
      end else if (best_in_range) begin
        best_score <= previous_new_score;
      end else begin
        best_index <= 10'd0;
        best_score <= 12'd0;
        best_valid <= 1'b0;
      end
    end
  end

  // Form the top records by rank, then the summary
  always_comb begin
    if (record_rank == 4'd8) begin
      record_word = {4'd3, best_index, best_score, previous_score, best_valid, previous_valid,
                     dropped_frames, 6'd0, search_epoch};
    end else begin
      record_word = {4'd2, record_rank[2:0], top_valid[record_rank[2:0]],
                     top_index[10 * record_rank[2:0] +: 10], top_score[12 * record_rank[2:0] +: 12],
                     24'd0, search_epoch};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (search_state == SEARCH_RECORD_LOAD) begin
      search_record_data <= record_word;
    end
  end

  assign search_record_rank = record_rank;

  // Answer register accesses
  always_comb begin
    if (target_slot_map) begin
      register_read_data = {26'd0, slot_enable[access_slot], slot_channel[access_slot]};
    end else if (target_los && access_address[0]) begin
      register_read_data = {16'd0, los_view[47:32]};
    end else if (target_los) begin
      register_read_data = los_view[31:0];
    end else if (target_top) begin
      register_read_data = {9'd0, top_valid[access_rank], top_score[12 * access_rank +: 12],
                            top_index[10 * access_rank +: 10]};
    end else begin
      register_read_data = 32'd0;
    end
  end

  always_comb begin
    if (access_from_score) begin
      memory_read_data = score_capture[access_bank];
    end else if (access_upper) begin
      memory_read_data = {16'd0, candidate_capture[access_bank][47:32]};
    end else begin
      memory_read_data = candidate_capture[access_bank][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 3'd0;
      access_done <= 1'b0;
      access_refused <= 1'b0;
    end else begin
      access_pending <= {access_pending[1:0], access_accept && target_memory};
      access_done <= (access_valid && !(access_accept && target_memory)) || access_pending[2];
      access_refused <= access_valid && search_busy;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_accept && target_memory) begin
      access_from_score <= target_score;
      access_bank <= access_candidate[9];
      access_upper <= access_address[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_valid) begin
      access_read_data <= access_accept ? register_read_data : 32'd0;
    end else if (access_pending[2]) begin
      access_read_data <= memory_read_data;
    end
  end

endmodule
