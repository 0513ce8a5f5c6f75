// Sample capture and FIFO

module acr_sample_ingest (
  input  logic        clk_smp,
  input  logic        rst_smp_sync_n,
  input  logic [1:0]  smp_a_i,
  input  logic [1:0]  smp_a_q,
  input  logic [1:0]  smp_b_i,
  input  logic [1:0]  smp_b_q,

  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        sw_restart,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        restart,
  output logic [31:0] stat_restart_count
);

  // Sample side (clk_smp)

  logic [7:0]  sample;
  logic [31:0] sample_count;
  logic        read_running_smp;
  logic        write_cleared;
  logic        writing;
  logic        write_start;
  logic        write_enable;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_pointer_gray;
  logic [7:0]  fifo_entry [8];
  logic [31:0] restart_count_smp;

  // Capture the pins
  always_ff @(posedge clk_smp) begin
    sample <= {smp_b_q, smp_b_i, smp_a_q, smp_a_i};
  end

  // Count samples
  // The count leaves reset at all ones, so the first sample captured after reset is number 0.
  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      sample_count <= '1;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // See the core side of the FIFO
  logic read_running;

  acr_sync #(
    .WIDTH (1)
  ) u_read_running_sync (
    .clk      (clk_smp),
    .rst_n    (rst_smp_sync_n),
    .data_in  (read_running),
    .data_out (read_running_smp)
  );

  // Hold the write side clear until the core side runs
  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      write_cleared <= 1'b1;
    end else begin
      write_cleared <= !read_running_smp;
    end
  end

  // Start on a sample number that is a multiple of 64
  // Writing starts at least one clk_smp cycle after write_cleared falls, so the core side has left its
  // start state before the first entry can arrive.
  assign write_start = read_running_smp && !write_cleared && !writing && (sample_count[5:0] == 6'd0);
  assign write_enable = write_start || (writing && read_running_smp);

  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      writing <= 1'b0;
    end else if (!read_running_smp) begin
      writing <= 1'b0;
    end else if (write_start) begin
      writing <= 1'b1;
    end
  end

  // Latch the number of ring sample 0
  always_ff @(posedge clk_smp) begin
    if (write_start) begin
      restart_count_smp <= sample_count;
    end
  end

  // Write the FIFO
  always_ff @(posedge clk_smp) begin
    if (write_enable) begin
      fifo_entry[write_pointer[2:0]] <= sample;
    end
  end

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (!read_running_smp) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Core side (clk_core)

  logic        write_cleared_core;
  logic        writing_core;
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_gray_core;
  logic        read_active;
  logic        read_enable;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_gray;
  logic [2:0]  pack_count;
  logic [63:0] pack_word;

  // See the write side state
  acr_sync #(
    .WIDTH (2)
  ) u_write_state_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  ({writing, write_cleared}),
    .data_out ({writing_core, write_cleared_core})
  );

  // Take the write pointer through three stages
  // The extra stage makes the write side clear arrive no later than a pointer that jumped back to zero,
  // so a torn Gray value is never used.
  acr_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  (write_pointer_gray),
    .data_out (write_gray_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      write_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sync;
    end
  end

  // Step the crossing handshake
  // The core side goes from clear to starting once the write side is seen clear, and from starting to
  // active once the write side is seen out of clear. A software restart drops it back to clear.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_running <= 1'b0;
      read_active  <= 1'b0;
      restart      <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (sw_restart) begin
        read_running <= 1'b0;
        read_active  <= 1'b0;
      end else if (!read_running) begin
        read_running <= write_cleared_core;
      end else if (!read_active) begin
        read_active <= !write_cleared_core;
        restart     <= !write_cleared_core;
      end else if (write_cleared_core) begin
        read_running <= 1'b0;
        read_active  <= 1'b0;
      end
    end
  end

  // Read the FIFO
  // The read side drains six times faster than samples arrive, so the write side needs no full flag.
  assign read_pointer_gray = read_pointer ^ (read_pointer >> 1);
  assign read_enable = read_active && !write_cleared_core && (write_gray_core != read_pointer_gray);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_pointer <= '0;
      pack_count   <= '0;
      word_valid   <= 1'b0;
    end else if (!read_active) begin
      read_pointer <= '0;
      pack_count   <= '0;
      word_valid   <= 1'b0;
    end else begin
      word_valid <= read_enable && (pack_count == 3'd7);
      if (read_enable) begin
        read_pointer <= read_pointer + 4'd1;
        pack_count   <= pack_count + 3'd1;
      end
    end
  end

  // Pack eight samples, oldest in the low byte
  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      pack_word <= {fifo_entry[read_pointer[2:0]], pack_word[63:8]};
    end
  end

  assign word_data = pack_word;

  // Copy the restart count once the write side has started
  // The sample side value is held from the start until the next clear, and the started flag is seen
  // through a synchronizer, so it is stable whenever it is copied.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stat_restart_count <= '0;
    end else if (read_active && writing_core) begin
      stat_restart_count <= restart_count_smp;
    end
  end

endmodule
