// Results link and frame bookkeeping

module acr_results_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  // Channel results, channel 0 opening a frame
  input  logic        result_valid,
  input  logic [4:0]  result_channel,

  // Records stored in the cross-product memory
  output logic        frame_store,
  input  logic        record_stored,
  input  logic        record_is_search,
  input  logic        record_frame_end,
  output logic        record_read_request,
  output logic [8:0]  record_read_row,
  input  logic        record_read_grant,
  input  logic        record_read_valid,
  input  logic [63:0] record_read_data,

  // Results link
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // Drop count and overflow
  output logic        overflow_set,
  output logic [7:0]  dropped_frames
);

  typedef enum logic [1:0] {
    FRAME_EMPTY,
    FRAME_FILLING,
    FRAME_SENDING
  } frame_state_t;

  frame_state_t frame_state;
  logic        frame_start;
  logic [5:0]  channel_count;
  logic [3:0]  search_count;
  logic [5:0]  next_channel;
  logic [3:0]  next_rank;
  logic [5:0]  records_left;
  logic        reads_done;
  logic        read_in_flight;
  logic        buffer_valid;
  logic [63:0] buffer_data;
  logic        buffer_clk;
  logic        load_output;
  logic        transfer;

  assign frame_start = result_valid && (result_channel == 5'd0);
  assign frame_store = (frame_state == FRAME_FILLING);

  // Fill, send and drop frames.
  // A frame that starts while another is still held is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_EMPTY;
      channel_count <= 6'd0;
      search_count <= 4'd0;
      records_left <= 6'd0;
      overflow_set <= 1'b0;
      dropped_frames <= 8'd0;
    end else begin
      overflow_set <= 1'b0;

      if ((frame_state == FRAME_SENDING) && transfer) begin
        records_left <= records_left - 6'd1;
        if (records_left == 6'd1) begin
          frame_state <= FRAME_EMPTY;
        end
      end

      if (restart) begin
        dropped_frames <= 8'd0;
        if (frame_state == FRAME_FILLING) begin
          frame_state <= FRAME_EMPTY;
        end
      end else if (frame_start) begin
        if (frame_state == FRAME_EMPTY) begin
          frame_state <= FRAME_FILLING;
          channel_count <= 6'd0;
          search_count <= 4'd0;
        end else begin
          overflow_set <= 1'b1;
          if (dropped_frames != 8'hFF) begin
            dropped_frames <= dropped_frames + 8'd1;
          end
          if (frame_state == FRAME_FILLING) begin
            frame_state <= FRAME_EMPTY;
          end
        end
      end else if ((frame_state == FRAME_FILLING) && record_stored) begin
        if (record_is_search) begin
          search_count <= search_count + 4'd1;
        end else begin
          channel_count <= channel_count + 6'd1;
        end
        if (record_frame_end) begin
          frame_state <= FRAME_SENDING;
          records_left <= channel_count + 6'(search_count) + 6'd1;
        end
      end
    end
  end

  // Read the stored records in order, channels first
  assign reads_done = (next_channel == channel_count) && (next_rank == search_count);
  assign record_read_request = (frame_state == FRAME_SENDING) && !reads_done && !read_in_flight
                               && !buffer_valid;

  always_comb begin
    if (next_channel != channel_count) begin
      record_read_row = {next_channel[4:0], 4'hF};
    end else begin
      record_read_row = {1'b0, next_rank, 4'hE};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_channel <= 6'd0;
      next_rank <= 4'd0;
      read_in_flight <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      if (frame_state != FRAME_SENDING) begin
        next_channel <= 6'd0;
        next_rank <= 4'd0;
      end else if (record_read_grant) begin
        if (next_channel != channel_count) begin
          next_channel <= next_channel + 6'd1;
        end else begin
          next_rank <= next_rank + 4'd1;
        end
      end
      if (record_read_grant) begin
        read_in_flight <= 1'b1;
      end else if (record_read_valid) begin
        read_in_flight <= 1'b0;
      end
      if (record_read_valid) begin
        buffer_valid <= 1'b1;
      end else if (load_output) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  // Hold each record until the link takes it
  acr_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (record_read_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= record_read_data;
  end

  // Load the output register straight from res_ready.
  // A registered ready would send a record twice.
  assign load_output = buffer_valid && (!res_valid || res_ready);
  assign transfer = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load_output) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else if (load_output) begin
      res_data <= buffer_data;
    end
  end

endmodule
