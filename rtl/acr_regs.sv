// Register bank

module acr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register accesses from the ring port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // Accesses to the search region
  output logic        search_access_valid,
  input  logic        search_access_done,
  input  logic        search_access_refused,
  input  logic [31:0] search_access_read_data,

  // Configuration
  output logic [7:0]  cfg_seg_rows,
  output logic [3:0]  cfg_dumps_per_epoch,
  output logic [5:0]  cfg_num_channels,
  output logic [4:0]  cfg_num_slots,
  output logic [10:0] cfg_num_candidates,
  output logic        search_hold,
  output logic        sw_restart,
  output logic        best_clear,

  // Status
  input  logic [31:0] stat_restart_count,
  input  logic [31:0] stat_ms_count,
  input  logic [16:0] stat_segment_cycles,
  input  logic        stat_late_start,
  input  logic        stat_init_busy,
  input  logic        search_busy,
  input  logic [15:0] search_cycles,
  input  logic [9:0]  best_index,
  input  logic [11:0] best_score,
  input  logic        best_valid,
  input  logic [7:0]  dropped_frames,
  input  logic        overflow_set
);

  localparam logic [31:0] IDENTITY = 32'h4143_5210;

  logic        regs_clk;
  logic        search_region;
  logic        local_access;
  logic        local_write;
  logic [31:0] local_read_data;
  logic        status_overflow;
  logic        status_collision;
  logic        status_late_start;
  logic        clear_status;

  // Split the search region off
  assign search_region = (access_address[15:4] == 12'h001)
                       || (access_address[15:5] == 11'h001)
                       || (access_address[15:3] == 13'h0008)
                       || (access_address[15:11] == 5'b00010)
                       || (access_address[15:10] == 6'b001000);
  assign search_access_valid = access_valid && search_region;
  assign local_access = access_valid && !search_region;
  assign local_write = local_access && access_write;

  // Gate the bank between accesses.
  // The gate stays open in reset, so that a simulation that starts with reset low still loads the
  // reset values at the first clock edge.
  acr_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (access_valid | search_access_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // Write the configuration, ignoring values out of range
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_hold <= 1'b0;
      cfg_seg_rows <= 8'd200;
      cfg_dumps_per_epoch <= 4'd10;
      cfg_num_channels <= 6'd32;
      cfg_num_slots <= 5'd16;
      cfg_num_candidates <= 11'd1024;
    end else if (local_write) begin
      case (access_address)
        16'h0001: begin
          search_hold <= access_write_data[0];
        end
        16'h0003: begin
          if ((access_write_data >= 32'd50) && (access_write_data <= 32'd200)) begin
            cfg_seg_rows <= access_write_data[7:0];
          end
        end
        16'h0004: begin
          if ((access_write_data >= 32'd1) && (access_write_data <= 32'd10)) begin
            cfg_dumps_per_epoch <= access_write_data[3:0];
          end
        end
        16'h0005: begin
          if ((access_write_data >= 32'd1) && (access_write_data <= 32'd32)) begin
            cfg_num_channels <= access_write_data[5:0];
          end
        end
        16'h0006: begin
          if ((access_write_data >= 32'd1) && (access_write_data <= 32'd16)) begin
            cfg_num_slots <= access_write_data[4:0];
          end
        end
        16'h0007: begin
          if ((access_write_data >= 32'd1) && (access_write_data <= 32'd1024)) begin
            cfg_num_candidates <= access_write_data[10:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pulse the restart and the best-candidate clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_restart <= 1'b0;
      best_clear <= 1'b0;
    end else begin
      sw_restart <= local_write && (access_address == 16'h0001) && access_write_data[1];
      best_clear <= local_write && (access_address == 16'h0007)
                    && (access_write_data >= 32'd1) && (access_write_data <= 32'd1024);
    end
  end

  // Set status flags on events, clear them where 1 is written
  assign clear_status = local_write && (access_address == 16'h0002);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_collision <= 1'b0;
      status_late_start <= 1'b0;
    end else begin
      status_overflow <= overflow_set
                         || (status_overflow && !(clear_status && access_write_data[1]));
      status_collision <= (search_access_done && search_access_refused)
                          || (status_collision && !(clear_status && access_write_data[2]));
      status_late_start <= stat_late_start
                           || (status_late_start && !(clear_status && access_write_data[3]));
    end
  end

  // Read the bank
  always_comb begin
    case (access_address)
      16'h0000: local_read_data = IDENTITY;
      16'h0001: local_read_data = {31'd0, search_hold};
      16'h0002: local_read_data = {27'd0, stat_init_busy, status_late_start, status_collision,
                                   status_overflow, search_busy};
      16'h0003: local_read_data = {24'd0, cfg_seg_rows};
      16'h0004: local_read_data = {28'd0, cfg_dumps_per_epoch};
      16'h0005: local_read_data = {26'd0, cfg_num_channels};
      16'h0006: local_read_data = {27'd0, cfg_num_slots};
      16'h0007: local_read_data = {21'd0, cfg_num_candidates};
      16'h0008: local_read_data = stat_restart_count;
      16'h0009: local_read_data = stat_ms_count;
      16'h000A: local_read_data = {15'd0, stat_segment_cycles};
      16'h000B: local_read_data = {16'd0, search_cycles};
      16'h000C: local_read_data = {9'd0, best_valid, best_score, best_index};
      16'h000E: local_read_data = {24'd0, dropped_frames};
      default:  local_read_data = 32'd0;
    endcase
  end

  always_ff @(posedge regs_clk) begin
    if (local_access) begin
      access_read_data <= local_read_data;
    end else if (search_access_done) begin
      access_read_data <= search_access_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= local_access || search_access_done;
    end
  end

endmodule
