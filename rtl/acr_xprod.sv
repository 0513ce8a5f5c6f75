// Cross product, 10 ms sums and stored records

module acr_xprod #(
  parameter int TAPS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        search_hold,

  // Dump stream
  input  logic        dump_valid,
  input  logic [4:0]  dump_channel,
  input  logic [3:0]  dump_tap,
  input  logic        dump_first,
  input  logic        dump_last,
  input  logic        dump_last_channel,
  input  logic        dump_aligned,
  input  logic [9:0]  dump_epoch,
  input  logic signed [13:0] dump_a_i,
  input  logic signed [13:0] dump_a_q,
  input  logic signed [13:0] dump_b_i,
  input  logic signed [13:0] dump_b_q,

  // Tap sums to the CORDIC
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_real,
  output logic [31:0] tap_imag,
  output logic [3:0]  tap_index,
  output logic        tap_last,
  output logic [4:0]  tap_channel,
  output logic        tap_aligned,
  output logic        tap_last_channel,
  output logic [9:0]  tap_epoch,

  // Channel results from the CORDIC
  input  logic        result_valid,
  input  logic [4:0]  result_channel,
  input  logic        result_aligned,
  input  logic        result_last_channel,
  input  logic [9:0]  result_epoch,
  input  logic [3:0]  result_tap,
  input  logic [23:0] result_magnitude,
  input  logic [15:0] result_phase,

  // Records of the search
  input  logic        search_record_valid,
  input  logic [3:0]  search_record_rank,
  input  logic [63:0] search_record_data,
  output logic        search_record_ready,

  // Frame store and record reads for the results link
  input  logic        frame_store,
  output logic        record_stored,
  output logic        record_is_search,
  output logic        record_frame_end,
  input  logic        record_read_request,
  input  logic [8:0]  record_read_row,
  output logic        record_read_grant,
  output logic        record_read_valid,
  output logic [63:0] record_read_data
);

  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

  // Read owners, one hot
  localparam int OWNER_ACCUMULATE = 0;
  localparam int OWNER_FEEDER = 1;
  localparam int OWNER_RESULTS = 2;

  logic        gated_clk;
  logic        clock_enable;

  // Beat pipeline
  logic [7:0]  stage_valid;
  logic signed [13:0] beat_a_i;
  logic signed [13:0] beat_a_q;
  logic signed [13:0] beat_b_i;
  logic signed [13:0] beat_b_q;
  logic [4:0]  beat_channel;
  logic [3:0]  beat_tap;
  logic        beat_first;
  logic        beat_last;
  logic        beat_last_channel;
  logic        beat_aligned;
  logic [9:0]  beat_epoch;
  logic [31:0] aligned_flags;

  logic signed [13:0] multiplier_left;
  logic signed [13:0] multiplier_right;
  logic signed [20:0] partial_low;
  logic signed [20:0] partial_high;
  logic signed [27:0] product;
  logic signed [27:0] pair;
  logic [14:0] pair_low;
  logic        pair_carry;
  logic [12:0] pair_high;
  logic [12:0] product_high;
  logic [13:0] high_sum;
  logic signed [28:0] real_product;
  logic signed [28:0] imag_product;

  logic [8:0]  write_row;
  logic        write_first;
  logic        write_closing;
  logic [4:0]  write_channel;
  logic        write_last_channel;
  logic [9:0]  write_epoch;
  logic [31:0] stored_real;
  logic [31:0] stored_imag;
  logic [31:0] real_addend;
  logic [31:0] imag_addend;
  logic [16:0] real_low;
  logic [16:0] imag_low;

  // Upper halves waiting for their write
  logic        upper_pending;
  logic [8:0]  upper_row;
  logic [15:0] upper_real;
  logic [15:0] upper_imag;
  logic        upper_real_carry;
  logic        upper_imag_carry;

  // Channels waiting for the CORDIC
  logic [1:0]  queue_valid;
  logic [16:0] queue_entry [2];
  logic [16:0] queue_new;
  logic        queue_push;
  logic        queue_pop;

  logic        feed_active;
  logic [3:0]  feed_tap;
  logic        feed_read_pending;
  logic        feed_request;
  logic [3:0]  read_tap;

  // Stored records
  logic        record_pending;
  logic [63:0] record_data;
  logic        record_end;

  // Memory port
  logic        accumulate_read;
  logic        accumulate_write;
  logic        accumulate_busy;
  logic        grant_upper;
  logic        grant_channel_record;
  logic        grant_search_record;
  logic        drop_channel_record;
  logic        drop_search_record;
  logic        grant_feeder;
  logic        grant_results;
  logic        ram_enable;
  logic        ram_write;
  logic        ram_mask_low;
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [63:0] read_capture;
  logic [2:0]  read_owner;
  logic [2:0]  read_owner_delay;
  logic [2:0]  capture_owner;

  // Gate the datapath between dumps
  assign clock_enable = dump_valid
                      | !rst_n
                      | (|stage_valid)
                      | upper_pending
                      | record_pending
                      | search_record_valid
                      | (|read_owner_delay)
                      | (|capture_owner);

  acr_clock_gate u_xprod_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Track a beat through the shared multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], dump_valid};
    end
  end

  // Check the spacing that the shared multiplier needs, and that the upper halves of one beat are
  // written before the next beat's write
  always @(posedge clk) begin
    if (dump_valid) begin
      assert (stage_valid[2:0] == 3'b000);
    end
    if (accumulate_write) begin
      assert (!upper_pending);
    end
  end

  // Register the beat
  always_ff @(posedge gated_clk) begin
    if (dump_valid) begin
      beat_a_i <= dump_a_i;
      beat_a_q <= dump_a_q;
      beat_b_i <= dump_b_i;
      beat_b_q <= dump_b_q;
      beat_channel <= dump_channel;
      beat_tap <= dump_tap;
      beat_first <= dump_first;
      beat_last <= dump_last;
      beat_last_channel <= dump_last_channel;
      beat_aligned <= dump_aligned;
      beat_epoch <= dump_epoch;
    end
  end

  // AND the aligned bit over the epoch
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_flags <= '0;
    end else if (stage_valid[0]) begin
      aligned_flags[beat_channel] <= beat_aligned && (beat_first || aligned_flags[beat_channel]);
    end
  end

  // Form AI.BI, AQ.BQ, AQ.BI and -AI.BQ on four consecutive cycles, the first one straight from the
  // dump. A beat comes at most every fourth cycle, so one multiplier keeps up. The last product is
  // negated through its operand, so that re and im are both plain sums. A dump lies within 7,200 of
  // zero, so -BQ fits in 14 bits.
  always_ff @(posedge gated_clk) begin
    if (dump_valid) begin
      multiplier_left <= dump_a_i;
      multiplier_right <= dump_b_i;
    end else if (stage_valid[0]) begin
      multiplier_left <= beat_a_q;
      multiplier_right <= beat_b_q;
    end else if (stage_valid[1]) begin
      multiplier_left <= beat_a_q;
      multiplier_right <= beat_b_i;
    end else begin
      multiplier_left <= beat_a_i;
      multiplier_right <= -beat_b_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_low <= multiplier_left * $signed({1'b0, multiplier_right[6:0]});
    partial_high <= multiplier_left * $signed(multiplier_right[13:7]);
    product <= (partial_high <<< 7) + 28'(partial_low);
  end

  // Sum the pairs into re and im with one adder, the lower 15 bits in one cycle and the rest with
  // their carry in the next. A carry in goes into an appended low bit, so that the sum stays one adder.
  assign high_sum = 14'(({pair_high[12], pair_high, 1'b1}
                         + {product_high[12], product_high, pair_carry}) >> 1);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2] || stage_valid[4]) begin
      pair <= product;
    end
    if (stage_valid[3] || stage_valid[5]) begin
      {pair_carry, pair_low} <= {1'b0, pair[14:0]} + {1'b0, product[14:0]};
      pair_high <= pair[27:15];
      product_high <= product[27:15];
    end
    if (stage_valid[4]) begin
      real_product <= {high_sum, pair_low};
    end
    if (stage_valid[6]) begin
      imag_product <= {high_sum, pair_low};
    end
  end

  // Keep the row and flags for the write
  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      write_row <= {beat_channel, beat_tap};
      write_first <= beat_first;
      write_closing <= beat_last && (beat_tap == LAST_TAP);
      write_channel <= beat_channel;
      write_last_channel <= beat_last_channel;
      write_epoch <= beat_epoch;
    end
  end

  // Add the stored sum unless this is the first dump of the epoch.
  // The stored sum is captured in the cycle of the write, which leaves one cycle for the add. The lower
  // halves are therefore written at once, and the upper halves with their carries in a second write
  // that keeps the lower halves.
  assign stored_real = write_first ? 32'd0 : read_capture[31:0];
  assign stored_imag = write_first ? 32'd0 : read_capture[63:32];
  assign real_addend = 32'(real_product);
  assign imag_addend = 32'(imag_product);
  assign real_low = {1'b0, stored_real[15:0]} + {1'b0, real_addend[15:0]};
  assign imag_low = {1'b0, stored_imag[15:0]} + {1'b0, imag_addend[15:0]};

  always_ff @(posedge gated_clk) begin
    if (accumulate_write) begin
      upper_row <= write_row;
      upper_real <= stored_real[31:16] + real_addend[31:16];
      upper_imag <= stored_imag[31:16] + imag_addend[31:16];
      upper_real_carry <= real_low[16];
      upper_imag_carry <= imag_low[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
    end else if (accumulate_write) begin
      upper_pending <= 1'b1;
    end else if (grant_upper) begin
      upper_pending <= 1'b0;
    end
  end

  // Queue a channel once its last tap of the epoch is written
  assign queue_push = stage_valid[7] && write_closing;
  assign queue_new = {write_channel, write_epoch, write_last_channel, aligned_flags[write_channel]};
  assign queue_pop = queue_valid[0] && !feed_active && !feed_read_pending && !tap_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (restart) begin
      queue_valid <= '0;
    end else begin
      if (queue_pop && queue_push) begin
        queue_valid <= queue_valid;
      end else if (queue_pop) begin
        queue_valid <= {1'b0, queue_valid[1]};
      end else if (queue_push) begin
        queue_valid <= {queue_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_entry[0] <= queue_valid[1] ? queue_entry[1] : queue_new;
      queue_entry[1] <= queue_new;
    end else if (queue_push) begin
      if (queue_valid[0]) begin
        queue_entry[1] <= queue_new;
      end else begin
        queue_entry[0] <= queue_new;
      end
    end
  end

  // Feed the channel's taps to the CORDIC one at a time
  assign feed_request = feed_active && !feed_read_pending && !tap_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_tap <= 4'd0;
      feed_read_pending <= 1'b0;
      tap_valid <= 1'b0;
    end else if (restart) begin
      feed_active <= 1'b0;
      feed_tap <= 4'd0;
      feed_read_pending <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        feed_active <= 1'b1;
        feed_tap <= 4'd0;
      end else if (grant_feeder) begin
        feed_tap <= feed_tap + 4'd1;
        if (feed_tap == LAST_TAP) begin
          feed_active <= 1'b0;
        end
      end
      if (grant_feeder) begin
        feed_read_pending <= 1'b1;
      end else if (capture_owner[OWNER_FEEDER]) begin
        feed_read_pending <= 1'b0;
      end
      if (capture_owner[OWNER_FEEDER] && feed_read_pending) begin
        tap_valid <= 1'b1;
      end else if (tap_ready) begin
        tap_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {tap_channel, tap_epoch, tap_last_channel, tap_aligned} <= queue_entry[0];
    end
    if (grant_feeder) begin
      read_tap <= feed_tap;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_owner[OWNER_FEEDER]) begin
      tap_real <= read_capture[31:0];
      tap_imag <= read_capture[63:32];
      tap_index <= read_tap;
      tap_last <= (read_tap == LAST_TAP);
    end
  end

  // Write the channel record straight from the CORDIC's result.
  // The result holds for at least 17 cycles and the write waits at most 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
    end else if (restart) begin
      record_pending <= 1'b0;
    end else if (result_valid) begin
      record_pending <= 1'b1;
    end else if (grant_channel_record || drop_channel_record) begin
      record_pending <= 1'b0;
    end
  end

  assign record_data = {4'd1, result_channel, result_aligned, result_tap, result_magnitude,
                        result_phase, result_epoch};

  always_ff @(posedge clk) begin
    if (result_valid) begin
      record_end <= result_last_channel && search_hold;
    end
  end

  // Arbitrate the memory port, accumulation first.
  // The read comes three cycles ahead of the write, so the next beat's read never meets this write.
  // The upper halves take the next free cycle, at most two cycles later and before the next beat's
  // write, and the feeder waits for them.
  assign accumulate_read = stage_valid[4] && !write_first;
  assign accumulate_write = stage_valid[7];
  assign accumulate_busy = accumulate_read || accumulate_write;
  assign grant_upper = !accumulate_busy && upper_pending;
  assign grant_channel_record = !accumulate_busy && !upper_pending && record_pending && frame_store;
  assign drop_channel_record = record_pending && !frame_store;
  assign grant_search_record = !accumulate_busy && !upper_pending && !record_pending
                               && search_record_valid && frame_store;
  assign drop_search_record = !record_pending && search_record_valid && !frame_store;
  assign grant_feeder = !accumulate_busy && !upper_pending && !record_pending && !search_record_valid
                        && feed_request;
  assign grant_results = !accumulate_busy && !upper_pending && !record_pending && !search_record_valid
                         && !feed_request && record_read_request;

  assign search_record_ready = grant_search_record || drop_search_record;
  assign record_read_grant = grant_results;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_mask_low <= 1'b1;
      ram_address <= 9'd0;
      read_owner <= '0;
    end else begin
      ram_enable <= accumulate_busy || grant_upper || grant_channel_record || grant_search_record
                    || grant_feeder || grant_results;
      ram_write <= accumulate_write || grant_upper || grant_channel_record || grant_search_record;
      ram_mask_low <= !grant_upper;
      read_owner[OWNER_ACCUMULATE] <= accumulate_read;
      read_owner[OWNER_FEEDER] <= grant_feeder;
      read_owner[OWNER_RESULTS] <= grant_results;
      if (accumulate_read || accumulate_write) begin
        ram_address <= write_row;
      end else if (grant_upper) begin
        ram_address <= upper_row;
      end else if (grant_channel_record) begin
        ram_address <= {result_channel, 4'hF};
      end else if (grant_search_record) begin
        ram_address <= {1'b0, search_record_rank, 4'hE};
      end else if (grant_feeder) begin
        ram_address <= {tap_channel, feed_tap};
      end else if (grant_results) begin
        ram_address <= record_read_row;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accumulate_write) begin
      ram_write_data <= {16'd0, imag_low[15:0], 16'd0, real_low[15:0]};
    end else if (grant_upper) begin
      ram_write_data <= {upper_imag + 16'(upper_imag_carry), 16'd0,
                         upper_real + 16'(upper_real_carry), 16'd0};
    end else if (grant_channel_record) begin
      ram_write_data <= record_data;
    end else if (grant_search_record) begin
      ram_write_data <= search_record_data;
    end
  end

  acr_sram_512x64 u_xprod_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({{16{1'b1}}, {16{ram_mask_low}}, {16{1'b1}}, {16{ram_mask_low}}}),
    .read_data  (ram_read_data)
  );

  // Capture read data right behind the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owner_delay <= '0;
      capture_owner <= '0;
    end else begin
      read_owner_delay <= read_owner;
      capture_owner <= read_owner_delay;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_capture <= ram_read_data;
  end

  assign record_read_valid = capture_owner[OWNER_RESULTS];
  assign record_read_data = read_capture;

  // Report stored records to the results link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_stored <= 1'b0;
      record_is_search <= 1'b0;
      record_frame_end <= 1'b0;
    end else begin
      record_stored <= grant_channel_record || grant_search_record;
      record_is_search <= grant_search_record;
      record_frame_end <= grant_channel_record ? record_end : (search_record_rank == 4'd8);
    end
  end

endmodule
