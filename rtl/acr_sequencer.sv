// Correlator sequencer

module acr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic [7:0]  cfg_seg_rows,
  input  logic [3:0]  cfg_dumps_per_epoch,
  input  logic [5:0]  cfg_num_channels,

  input  logic        segment_done,
  input  logic [8:0]  segment_first_row,
  input  logic        init_busy,
  input  logic        context_busy,

  output logic        read_valid,
  output logic [8:0]  read_row,
  output logic [2:0]  read_bank,
  output logic [5:0]  read_select,
  input  logic        ring_word_valid,

  output logic        carrier_load,
  output logic        carrier_advance,
  output logic        carrier_save,
  output logic        code_load,
  output logic        code_advance,
  output logic        code_save,
  output logic        accumulate_valid,
  output logic        accumulate_first,
  output logic        snapshot_load,

  output logic        prefetch_valid,
  output logic [4:0]  prefetch_channel,
  output logic        prefetch_boundary,
  output logic [7:0]  prefetch_millisecond,

  output logic        slot_done,
  output logic [4:0]  slot_channel,
  output logic        slot_odd,
  output logic        slot_last_channel,
  output logic        slot_epoch_first,
  output logic        slot_epoch_last,
  output logic [9:0]  slot_epoch,

  output logic [31:0] stat_ms_count,
  output logic [16:0] stat_segment_cycles
);

  // Prefetch a channel late in the slot before its own, 31 cycles ahead of its first read, so
  // that an aiding word accepted 64 cycles before the slot still reaches the boundary.
  localparam int PREFETCH_LEAD = 32;

  // Configuration
  logic [7:0] last_row;
  logic [7:0] prefetch_row;
  logic [4:0] last_channel;
  logic [3:0] last_dump;

  // Take the sizes at every restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row     <= 8'd199;
      prefetch_row <= 8'd194;
      last_channel <= 5'd31;
      last_dump    <= 4'd9;
    end else if (restart) begin
      last_row     <= cfg_seg_rows - 8'd1;
      prefetch_row <= cfg_seg_rows - 8'd6;
      last_channel <= 5'(cfg_num_channels - 6'd1);
      last_dump    <= cfg_dumps_per_epoch - 4'd1;
    end
  end

  // Segment queue

  logic       segment_waiting;
  logic [8:0] waiting_first_row;
  logic       segment_active;
  logic       segment_start;
  logic       segment_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_waiting <= 1'b0;
    end else if (restart) begin
      segment_waiting <= 1'b0;
    end else if (segment_done) begin
      segment_waiting <= 1'b1;
    end else if (segment_start) begin
      segment_waiting <= 1'b0;
    end
  end

  // Decide the start a cycle ahead, so that the busy flags of the context port do not reach the
  // read counters in the same cycle. The context port turns busy only in answer to this block's
  // slot end and prefetch, and the cycle after a segment end already shows the drain as busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_start <= 1'b0;
    end else begin
      segment_start <= !restart && segment_waiting && !segment_start && !segment_active && !segment_end
                       && !init_busy && !context_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_first_row <= '0;
    end else if (segment_done) begin
      waiting_first_row <= segment_first_row;
    end
  end

  // Read requests

  logic       preroll;
  logic [4:0] preroll_count;
  logic [8:0] first_row;
  logic [7:0] row_count;
  logic [4:0] channel;
  logic       slot_first_word;
  logic       slot_last_word;
  logic       segment_first_word;
  logic       segment_last_word;
  logic       prefetch_word;

  assign slot_first_word = (row_count == 8'd0) && (read_bank == 3'd0);
  assign slot_last_word = (row_count == last_row) && (read_bank == 3'd5);
  assign segment_first_word = slot_first_word && (channel == 5'd0);
  assign segment_last_word = slot_last_word && (channel == last_channel);

  // The next slot's prefetch starts 32 words before the slot
  assign prefetch_word = (row_count == prefetch_row) && (read_bank == 3'd4) && (channel != last_channel);

  // Read a segment once for each channel, one word a cycle and no gap between slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_active <= 1'b0;
      preroll        <= 1'b0;
      preroll_count  <= '0;
      read_valid     <= 1'b0;
      read_row       <= '0;
      read_bank      <= '0;
      first_row      <= '0;
      row_count      <= '0;
      channel        <= '0;
    end else if (restart) begin
      segment_active <= 1'b0;
      preroll        <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      if (segment_start) begin
        segment_active <= 1'b1;
        preroll        <= 1'b1;
        preroll_count  <= 5'(PREFETCH_LEAD - 2);
        first_row      <= waiting_first_row;
        read_row       <= waiting_first_row;
        read_bank      <= '0;
        row_count      <= '0;
        channel        <= '0;
      end else if (preroll) begin
        if (preroll_count == 5'd0) begin
          preroll    <= 1'b0;
          read_valid <= 1'b1;
        end else begin
          preroll_count <= preroll_count - 5'd1;
        end
      end else if (read_valid) begin
        if (read_bank == 3'd5) begin
          read_bank <= '0;
          if (slot_last_word) begin
            row_count <= '0;
            read_row  <= first_row;
            if (channel == last_channel) begin
              read_valid <= 1'b0;
            end else begin
              channel <= channel + 5'd1;
            end
          end else begin
            row_count <= row_count + 8'd1;
            read_row  <= read_row + 9'd1;
          end
        end else begin
          read_bank <= read_bank + 3'd1;
        end
      end
      if (segment_end) begin
        segment_active <= 1'b0;
      end
    end
  end

  // Keep a one-hot copy of the read bank, qualified by read_valid. Each ring bank's address
  // register takes its own bit straight from a flop, since the banks' channels lie up to 1.5 mm
  // from the sequencer and a decode of read_bank there left no time for the wire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (restart) begin
      read_select <= '0;
    end else if (segment_start) begin
      read_select <= {5'd0, read_valid};
    end else if (preroll) begin
      if (preroll_count == 5'd0) begin
        read_select <= 6'd1 << read_bank;
      end
    end else if (read_valid) begin
      if (read_bank == 3'd5) begin
        read_select <= (slot_last_word && (channel == last_channel)) ? 6'd0 : 6'd1;
      end else begin
        read_select <= read_select << 1;
      end
    end
  end

  // Check the copy against the bank it stands for
  always @(posedge clk) begin
    if (rst_n) begin
      assert (read_select == (read_valid ? 6'd1 << read_bank : 6'd0));
    end
  end

  // Prefetch commands

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid   <= 1'b0;
      prefetch_channel <= '0;
    end else begin
      prefetch_valid <= !restart && (segment_start || (read_valid && prefetch_word));
      if (segment_start) begin
        prefetch_channel <= '0;
      end else if (read_valid && prefetch_word) begin
        prefetch_channel <= channel + 5'd1;
      end
    end
  end

  // Channel tag down the pipeline

  logic [3:1] stage_valid;
  logic       stage_word_valid;
  logic       stage_mixed_valid;
  logic [6:1] stage_first;
  logic [8:1] stage_last;
  logic [4:1] stage_segment_first;
  logic [4:1] stage_segment_last;
  logic       word_first;
  logic       word_last;
  logic       word_segment_first;
  logic       word_segment_last;

  // Qualify the tag with the ring's own valid once the word is there
  assign word_first = ring_word_valid && stage_first[4];
  assign word_last = ring_word_valid && stage_last[4];
  assign word_segment_first = ring_word_valid && stage_segment_first[4];
  assign word_segment_last = ring_word_valid && stage_segment_last[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid         <= '0;
      stage_word_valid    <= '0;
      stage_mixed_valid   <= '0;
      stage_first         <= '0;
      stage_last          <= '0;
      stage_segment_first <= '0;
      stage_segment_last  <= '0;
    end else if (restart) begin
      stage_valid         <= '0;
      stage_word_valid    <= '0;
      stage_mixed_valid   <= '0;
      stage_first         <= '0;
      stage_last          <= '0;
      stage_segment_first <= '0;
      stage_segment_last  <= '0;
    end else begin
      stage_valid         <= {stage_valid[2:1], read_valid};
      stage_word_valid    <= ring_word_valid;
      stage_mixed_valid   <= stage_word_valid;
      stage_first         <= {stage_first[5], word_first, stage_first[3:1],
                              read_valid && slot_first_word};
      stage_last          <= {stage_last[7:5], word_last, stage_last[3:1],
                              read_valid && slot_last_word};
      stage_segment_first <= {stage_segment_first[3:1], read_valid && segment_first_word};
      stage_segment_last  <= {stage_segment_last[3:1], read_valid && segment_last_word};
    end
  end

  // Strobes of each stage
  assign carrier_load = stage_first[2];
  assign carrier_advance = stage_valid[3];
  assign carrier_save = stage_last[3];
  assign code_load = stage_first[3];
  assign code_advance = ring_word_valid;
  assign code_save = word_last;
  assign accumulate_valid = stage_mixed_valid;
  assign accumulate_first = stage_first[6];
  assign snapshot_load = stage_last[7];

  // Slot end

  logic [4:0] ending_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending_channel <= '0;
    end else if (read_valid && slot_last_word) begin
      ending_channel <= channel;
    end
  end

  assign slot_done = stage_last[8];
  assign slot_channel = ending_channel;
  assign slot_last_channel = (ending_channel == last_channel);
  assign segment_end = slot_done && slot_last_channel;

  // Millisecond and epoch count

  logic       segment_odd;
  logic [3:0] epoch_millisecond;
  logic [9:0] epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_odd       <= 1'b0;
      stat_ms_count     <= '0;
      epoch_millisecond <= '0;
      epoch             <= '0;
    end else if (restart) begin
      segment_odd       <= 1'b0;
      stat_ms_count     <= '0;
      epoch_millisecond <= '0;
      epoch             <= '0;
    end else if (segment_end) begin
      segment_odd <= !segment_odd;
      if (segment_odd) begin
        stat_ms_count <= stat_ms_count + 32'd1;
        if (epoch_millisecond == last_dump) begin
          epoch_millisecond <= '0;
          epoch             <= epoch + 10'd1;
        end else begin
          epoch_millisecond <= epoch_millisecond + 4'd1;
        end
      end
    end
  end

  assign slot_odd = segment_odd;
  assign slot_epoch_first = (epoch_millisecond == 4'd0);
  assign slot_epoch_last = (epoch_millisecond == last_dump);
  assign slot_epoch = epoch;
  assign prefetch_boundary = !segment_odd;
  assign prefetch_millisecond = stat_ms_count[7:0];

  // Segment cycle count

  logic        segment_counting;
  logic [16:0] segment_cycle_count;

  // Count from the first word of channel 0 to the last word of the last channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_counting    <= 1'b0;
      segment_cycle_count <= '0;
      stat_segment_cycles <= '0;
    end else if (restart) begin
      segment_counting <= 1'b0;
    end else begin
      if (word_segment_first) begin
        segment_counting    <= 1'b1;
        segment_cycle_count <= 17'd1;
      end else if (segment_counting) begin
        segment_cycle_count <= segment_cycle_count + 17'd1;
      end
      if (word_segment_last && segment_counting) begin
        segment_counting    <= 1'b0;
        stat_segment_cycles <= segment_cycle_count + 17'd1;
      end
    end
  end

endmodule
