// Channel context

module acr_context #(
  parameter int TAPS = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    restart,

  output logic                    init_busy,
  output logic                    context_busy,

  input  logic                    aid_write_valid,
  input  logic [4:0]              aid_write_channel,
  input  logic [63:0]             aid_write_data,
  output logic                    aid_write_grant,

  input  logic                    prefetch_valid,
  input  logic [4:0]              prefetch_channel,
  input  logic                    prefetch_boundary,
  input  logic [7:0]              prefetch_millisecond,

  input  logic                    slot_done,
  input  logic [4:0]              slot_channel,
  input  logic                    slot_odd,
  input  logic                    slot_last_channel,
  input  logic                    slot_epoch_first,
  input  logic                    slot_epoch_last,
  input  logic [9:0]              slot_epoch,

  output logic                    carrier_phase_write,
  output logic [31:0]             carrier_phase_value,
  output logic                    carrier_rate_write,
  output logic [31:0]             carrier_rate_value,
  output logic                    code_fraction_write,
  output logic [31:0]             code_fraction_value,
  output logic [2:0]              code_delay_value,
  output logic                    code_rate_write,
  output logic [28:0]             code_rate_value,
  output logic                    code_state_write,
  output logic [20:0]             code_state_value,

  input  logic [31:0]             saved_carrier_phase,
  input  logic [31:0]             saved_carrier_rate,
  input  logic [31:0]             saved_code_fraction,
  input  logic [28:0]             saved_code_rate,
  input  logic [2:0]              saved_code_delay,
  input  logic [20:0]             saved_code_state,

  input  logic [4*TAPS-1:0][15:0] tap_snapshot,

  output logic                    dump_valid,
  output logic [4:0]              dump_channel,
  output logic [3:0]              dump_tap,
  output logic                    dump_first,
  output logic                    dump_last,
  output logic                    dump_last_channel,
  output logic                    dump_aligned,
  output logic [9:0]              dump_epoch,
  output logic [13:0]             dump_a_i,
  output logic [13:0]             dump_a_q,
  output logic [13:0]             dump_b_i,
  output logic [13:0]             dump_b_q,

  output logic                    stat_late_start
);

  // Context rows of channel c, at address 16c + row (TAPS from 6 to 12):
  //   0 to TAPS-1  partial sums of tap row: AI [15:0], AQ [31:16], BI [47:32], BQ [63:48]
  //   12           carrier phase [31:0], carrier rate [63:32]
  //   13           code fraction [31:0], code rate [60:32], delay [63:61]
  //   14           G1 [9:0], G2 [19:10], parity [20], zero above
  //   15           pending aiding word as received
  localparam logic [3:0] ROW_CARRIER = 4'd12;
  localparam logic [3:0] ROW_CODE = 4'd13;
  localparam logic [3:0] ROW_GENERATOR = 4'd14;
  localparam logic [3:0] ROW_PENDING = 4'd15;

  typedef enum logic [2:0] {
    RETURN_NONE,
    RETURN_CARRIER,
    RETURN_CODE,
    RETURN_GENERATOR,
    RETURN_PENDING,
    RETURN_PARTIAL
  } return_kind_t;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_STATE,
    DRAIN_PARTIAL,
    DRAIN_DUMP
  } drain_phase_t;

  // Memory port

  logic         ram_enable;
  logic         ram_write;
  logic [8:0]   ram_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_read_data;
  logic [63:0]  read_word;
  return_kind_t return_kind [3];
  logic         read_clk;

  acr_sram_512x64 u_context_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ('1),
    .read_data  (ram_read_data)
  );

  // Capture each read word next to the macro
  acr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (return_kind[1] != RETURN_NONE),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_read_data;
  end

  // Slot end sequence

  drain_phase_t drain_phase;
  logic [1:0]   drain_row;
  logic [3:0]   drain_tap;
  logic [1:0]   beat_phase;
  logic [4:0]   drain_channel;
  logic         drain_odd;
  logic         drain_cancel;
  logic         drain_request;
  logic         drain_write;
  logic [3:0]   drain_address;
  logic [63:0]  drain_data;
  logic [63:0]  tap_word;
  logic [63:0]  drain_snapshot;
  logic         return_partial;
  logic         last_tap;

  // Pick the four sums of the current tap
  always_comb begin
    tap_word = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (drain_tap == 4'(t)) begin
        tap_word = {tap_snapshot[3*TAPS + t], tap_snapshot[2*TAPS + t], tap_snapshot[TAPS + t],
                    tap_snapshot[t]};
      end
    end
  end

  assign last_tap = (drain_tap == 4'(TAPS - 1));
  assign return_partial = (return_kind[2] == RETURN_PARTIAL);

  // Write the channel state, then store the partials or read them back for the dump. A restart
  // lets the state rows of a finished slot complete but drops its partials and dumps.
  always_comb begin
    drain_request = 1'b0;
    drain_write   = 1'b0;
    drain_address = drain_tap;
    drain_data    = tap_word;
    case (drain_phase)
      DRAIN_STATE: begin
        drain_request = 1'b1;
        drain_write   = 1'b1;
        case (drain_row)
          2'd0: begin
            drain_address = ROW_CARRIER;
            drain_data    = {saved_carrier_rate, saved_carrier_phase};
          end
          2'd1: begin
            drain_address = ROW_CODE;
            drain_data    = {saved_code_delay, saved_code_rate, saved_code_fraction};
          end
          default: begin
            drain_address = ROW_GENERATOR;
            drain_data    = {43'd0, saved_code_state};
          end
        endcase
      end
      DRAIN_PARTIAL: begin
        drain_request = !restart;
        drain_write   = 1'b1;
      end
      DRAIN_DUMP: begin
        drain_request = !restart && (beat_phase == 2'd0);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_phase  <= DRAIN_IDLE;
      drain_row    <= '0;
      drain_tap    <= '0;
      beat_phase   <= '0;
      drain_cancel <= 1'b0;
    end else begin
      case (drain_phase)
        DRAIN_IDLE: begin
          if (slot_done && !restart) begin
            drain_phase  <= DRAIN_STATE;
            drain_row    <= '0;
            drain_cancel <= 1'b0;
          end
        end
        DRAIN_STATE: begin
          drain_row <= drain_row + 2'd1;
          drain_tap <= '0;
          beat_phase <= '0;
          if (restart) begin
            drain_cancel <= 1'b1;
          end
          if (drain_row == 2'd2) begin
            if (drain_cancel || restart) begin
              drain_phase <= DRAIN_IDLE;
            end else if (drain_odd) begin
              drain_phase <= DRAIN_DUMP;
            end else begin
              drain_phase <= DRAIN_PARTIAL;
            end
          end
        end
        DRAIN_PARTIAL: begin
          drain_tap <= drain_tap + 4'd1;
          if (restart || last_tap) begin
            drain_phase <= DRAIN_IDLE;
          end
        end
        default: begin
          beat_phase <= beat_phase + 2'd1;
          if (return_partial) begin
            drain_tap <= drain_tap + 4'd1;
          end
          if (restart || (return_partial && last_tap)) begin
            drain_phase <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // Take the slot's channel and millisecond
  logic drain_last_channel;
  logic drain_epoch_first;
  logic drain_epoch_last;
  logic [9:0] drain_epoch;
  logic drain_aligned;
  logic [31:0] aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_channel      <= '0;
      drain_odd          <= 1'b0;
      drain_last_channel <= 1'b0;
      drain_epoch_first  <= 1'b0;
      drain_epoch_last   <= 1'b0;
      drain_epoch        <= '0;
      drain_aligned      <= 1'b0;
    end else if (slot_done && (drain_phase == DRAIN_IDLE)) begin
      drain_channel      <= slot_channel;
      drain_odd          <= slot_odd;
      drain_last_channel <= slot_last_channel;
      drain_epoch_first  <= slot_epoch_first;
      drain_epoch_last   <= slot_epoch_last;
      drain_epoch        <= slot_epoch;
      drain_aligned      <= aligned[slot_channel];
    end
  end

  // Hold the tap's sums while its partials are read
  always_ff @(posedge clk) begin
    if (drain_phase == DRAIN_DUMP && beat_phase == 2'd0) begin
      drain_snapshot <= tap_word;
    end
  end

  // Prefetch sequence

  logic       prefetch_active;
  logic [1:0] prefetch_step;
  logic [4:0] prefetch_held_channel;
  logic       prefetch_held_boundary;
  logic [7:0] prefetch_held_millisecond;
  logic       prefetch_request;
  logic       take_pending;
  logic [3:0] prefetch_address;
  logic [31:0] pending;
  logic        init_write;
  logic        prefetch_issue;

  // Read the state rows, then the pending word at a millisecond boundary
  assign take_pending = prefetch_held_boundary && pending[prefetch_held_channel];
  assign prefetch_request = prefetch_active && !restart && ((prefetch_step != 2'd3) || take_pending);
  assign prefetch_address = {2'b11, prefetch_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active           <= 1'b0;
      prefetch_step             <= '0;
      prefetch_held_channel     <= '0;
      prefetch_held_boundary    <= 1'b0;
      prefetch_held_millisecond <= '0;
    end else if (restart) begin
      prefetch_active <= 1'b0;
    end else if (prefetch_valid) begin
      prefetch_active           <= 1'b1;
      prefetch_step             <= '0;
      prefetch_held_channel     <= prefetch_channel;
      prefetch_held_boundary    <= prefetch_boundary;
      prefetch_held_millisecond <= prefetch_millisecond;
    end else if (prefetch_issue || (prefetch_active && (prefetch_step == 2'd3) && !take_pending)) begin
      prefetch_step <= prefetch_step + 2'd1;
      if (prefetch_step == 2'd3) begin
        prefetch_active <= 1'b0;
      end
    end
  end

  // Port arbitration
  // The slot end sequence is over 60 cycles after a slot starts and the next prefetch begins
  // 31 cycles before the following slot, so with slots of 300 cycles or more the two never meet.

  logic [8:0] init_row;
  logic       pending_taken;

  assign init_write = init_busy;
  assign prefetch_issue = prefetch_request && !drain_request && !init_write;
  assign pending_taken = prefetch_issue && (prefetch_step == 2'd3);
  assign aid_write_grant = aid_write_valid && !init_write && !drain_request && !prefetch_request;

  // Clear the whole memory after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row  <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 9'd1;
      if (init_row == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= init_write || drain_request || prefetch_issue || aid_write_grant;
      ram_write  <= init_write || (drain_request && drain_write) || aid_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      ram_address    <= init_row;
      ram_write_data <= '0;
    end else if (drain_request) begin
      ram_address    <= {drain_channel, drain_address};
      ram_write_data <= drain_data;
    end else if (prefetch_issue) begin
      ram_address <= {prefetch_held_channel, prefetch_address};
    end else begin
      ram_address    <= {aid_write_channel, ROW_PENDING};
      ram_write_data <= aid_write_data;
    end
  end

  // Follow each read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_kind[0] <= RETURN_NONE;
      return_kind[1] <= RETURN_NONE;
      return_kind[2] <= RETURN_NONE;
    end else if (restart) begin
      return_kind[0] <= RETURN_NONE;
      return_kind[1] <= RETURN_NONE;
      return_kind[2] <= RETURN_NONE;
    end else begin
      if (drain_request && !drain_write && !init_write) begin
        return_kind[0] <= RETURN_PARTIAL;
      end else if (prefetch_issue) begin
        case (prefetch_step)
          2'd0:    return_kind[0] <= RETURN_CARRIER;
          2'd1:    return_kind[0] <= RETURN_CODE;
          2'd2:    return_kind[0] <= RETURN_GENERATOR;
          default: return_kind[0] <= RETURN_PENDING;
        endcase
      end else begin
        return_kind[0] <= RETURN_NONE;
      end
      return_kind[1] <= return_kind[0];
      return_kind[2] <= return_kind[1];
    end
  end

  assign context_busy = (drain_phase != DRAIN_IDLE) || prefetch_active ||
                        (return_kind[0] != RETURN_NONE) || (return_kind[1] != RETURN_NONE) ||
                        (return_kind[2] != RETURN_NONE);

  // Loads into the NCOs

  logic       return_pending;
  logic [1:0] pending_type;
  logic       target_match;
  logic       apply_rate;
  logic       apply_start;
  logic       start_late;
  logic       take_returned;

  assign return_pending = (return_kind[2] == RETURN_PENDING);
  assign pending_type = read_word[63:62];
  assign target_match = (read_word[56:49] == prefetch_held_millisecond);
  assign apply_rate = return_pending && (pending_type == 2'd0);
  assign apply_start = return_pending && (pending_type == 2'd1) && target_match && !take_returned;
  assign start_late = return_pending && (pending_type == 2'd1) && (!target_match || take_returned);

  assign carrier_phase_write = (return_kind[2] == RETURN_CARRIER) || apply_start;
  assign carrier_rate_write = (return_kind[2] == RETURN_CARRIER) || apply_rate;
  assign code_fraction_write = (return_kind[2] == RETURN_CODE) || apply_start;
  assign code_rate_write = (return_kind[2] == RETURN_CODE) || apply_rate;
  assign code_state_write = (return_kind[2] == RETURN_GENERATOR) || apply_start;

  // Unpack a row, or the fields of the aiding word
  always_comb begin
    if (return_pending) begin
      carrier_phase_value = {read_word[12:1], 20'd0};
      carrier_rate_value  = {{2{read_word[27]}}, read_word[27:0], 2'b00};
      code_fraction_value = {read_word[24:13], 20'd0};
      code_delay_value    = read_word[48:46];
      code_rate_value     = read_word[56:28];
      code_state_value    = {read_word[45], read_word[34:25], read_word[44:35]};
    end else begin
      carrier_phase_value = read_word[31:0];
      carrier_rate_value  = read_word[63:32];
      code_fraction_value = read_word[31:0];
      code_delay_value    = read_word[63:61];
      code_rate_value     = read_word[60:32];
      code_state_value    = read_word[20:0];
    end
  end

  // Channel flags

  logic [31:0] unsaved;
  logic [31:0] returned;
  logic [31:0] pending_set;
  logic [31:0] pending_clear;
  logic [31:0] written;

  // A pending word is taken in the cycle its read issues. Until the slot that used it has
  // written the channel state back, a restart hands a rate word back to the next boundary.
  assign pending_set = (aid_write_grant ? (32'd1 << aid_write_channel) : 32'd0) |
                       (restart ? unsaved : 32'd0);
  assign pending_clear = pending_taken ? (32'd1 << prefetch_held_channel) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // A word that a restart hands back was taken for the old session, so a start word among them is
  // late at its next take. A word written for the channel after the take has replaced it.
  assign written = aid_write_grant ? (32'd1 << aid_write_channel) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= (returned | (restart ? (unsaved & ~pending) : 32'd0)) & ~written & ~pending_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_returned <= 1'b0;
    end else if (pending_taken) begin
      take_returned <= returned[prefetch_held_channel];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsaved <= '0;
    end else if (restart) begin
      unsaved <= '0;
    end else begin
      if (pending_taken) begin
        unsaved[prefetch_held_channel] <= 1'b1;
      end
      if (return_pending && (pending_type != 2'd0)) begin
        unsaved[prefetch_held_channel] <= 1'b0;
      end
      if (slot_done && (drain_phase == DRAIN_IDLE)) begin
        unsaved[slot_channel] <= 1'b0;
      end
    end
  end

  // Mark a channel aligned when its start word applies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned         <= '0;
      stat_late_start <= 1'b0;
    end else if (restart) begin
      aligned         <= '0;
      stat_late_start <= 1'b0;
    end else begin
      if (apply_start) begin
        aligned[prefetch_held_channel] <= 1'b1;
      end
      stat_late_start <= start_late;
    end
  end

  // Dump beats

  logic [13:0] rounded [4];

  // Add the stored partial to the new sum and round to 14 bits
  for (genvar arm = 0; arm < 4; arm++) begin : g_round
    logic [15:0] partial;
    logic [15:0] recent;

    assign partial = read_word[16*arm +: 16];
    assign recent = drain_snapshot[16*arm +: 16];
    assign rounded[arm] = 14'(({partial[15], partial} + {recent[15], recent} + 17'd4) >> 3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= return_partial && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (return_partial) begin
      dump_channel      <= drain_channel;
      dump_tap          <= drain_tap;
      dump_first        <= drain_epoch_first;
      dump_last         <= drain_epoch_last;
      dump_last_channel <= drain_last_channel;
      dump_aligned      <= drain_aligned;
      dump_epoch        <= drain_epoch;
      dump_a_i          <= rounded[0];
      dump_a_q          <= rounded[1];
      dump_b_i          <= rounded[2];
      dump_b_q          <= rounded[3];
    end
  end

endmodule
