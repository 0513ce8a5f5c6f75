// Attitude correlator top

module acr #(
  parameter int TAPS = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [1:0]  smp_a_i,
  input  logic [1:0]  smp_a_q,
  input  logic [1:0]  smp_b_i,
  input  logic [1:0]  smp_b_q,

  input  logic        aid_valid,
  output logic        aid_ready,
  input  logic [63:0] aid_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // Resets

  logic rst_core_sync_n;
  logic rst_smp_sync_n;
  logic rst_ring_sync_n;

  acr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  acr_reset_sync u_smp_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_smp_sync_n)
  );

  acr_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // Scan
  // The chains are stitched after synthesis, which also connects scan_in and scan_out.
  assign scan_out = '0;

  // Nets between units

  logic        restart;
  logic [31:0] stat_restart_count;
  logic        word_valid;
  logic [63:0] word_data;

  logic        read_valid;
  logic [8:0]  read_row;
  logic [2:0]  read_bank;
  logic [5:0]  read_select;
  logic        ring_word_valid;
  logic [63:0] ring_word;
  logic        segment_done;
  logic [8:0]  segment_first_row;

  logic        aid_write_valid;
  logic [4:0]  aid_write_channel;
  logic [63:0] aid_write_data;
  logic        aid_write_grant;
  logic        init_busy;

  logic [7:0]  cfg_seg_rows;
  logic [3:0]  cfg_dumps_per_epoch;
  logic [5:0]  cfg_num_channels;
  logic        sw_restart;

  logic        dump_valid;
  logic [4:0]  dump_channel;
  logic [3:0]  dump_tap;
  logic        dump_first;
  logic        dump_last;
  logic        dump_last_channel;
  logic        dump_aligned;
  logic [9:0]  dump_epoch;
  logic [13:0] dump_a_i;
  logic [13:0] dump_a_q;
  logic [13:0] dump_b_i;
  logic [13:0] dump_b_q;

  logic [31:0] stat_ms_count;
  logic [16:0] stat_segment_cycles;
  logic        stat_late_start;
  logic        stat_init_busy;

  // Sample path

  acr_sample_ingest u_ingest (
    .clk_smp            (clk_smp),
    .rst_smp_sync_n     (rst_smp_sync_n),
    .smp_a_i            (smp_a_i),
    .smp_a_q            (smp_a_q),
    .smp_b_i            (smp_b_i),
    .smp_b_q            (smp_b_q),
    .clk_core           (clk_core),
    .rst_core_sync_n    (rst_core_sync_n),
    .sw_restart         (sw_restart),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .restart            (restart),
    .stat_restart_count (stat_restart_count)
  );

  acr_ring u_ring (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .restart           (restart),
    .cfg_seg_rows      (cfg_seg_rows),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_bank         (read_bank),
    .read_select       (read_select),
    .ring_word_valid   (ring_word_valid),
    .ring_word         (ring_word),
    .segment_done      (segment_done),
    .segment_first_row (segment_first_row)
  );

  // Aiding link

  acr_aiding_rx u_aiding (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .aid_valid         (aid_valid),
    .aid_ready         (aid_ready),
    .aid_data          (aid_data),
    .init_busy         (init_busy),
    .aid_write_valid   (aid_write_valid),
    .aid_write_channel (aid_write_channel),
    .aid_write_data    (aid_write_data),
    .aid_write_grant   (aid_write_grant)
  );

  // Correlator

  logic                    carrier_load;
  logic                    carrier_advance;
  logic                    carrier_save;
  logic                    code_load;
  logic                    code_advance;
  logic                    code_save;
  logic                    accumulate_valid;
  logic                    accumulate_first;
  logic                    snapshot_load;
  logic                    context_busy;

  logic                    prefetch_valid;
  logic [4:0]              prefetch_channel;
  logic                    prefetch_boundary;
  logic [7:0]              prefetch_millisecond;
  logic                    slot_done;
  logic [4:0]              slot_channel;
  logic                    slot_odd;
  logic                    slot_last_channel;
  logic                    slot_epoch_first;
  logic                    slot_epoch_last;
  logic [9:0]              slot_epoch;

  logic                    carrier_phase_write;
  logic [31:0]             carrier_phase_value;
  logic                    carrier_rate_write;
  logic [31:0]             carrier_rate_value;
  logic [31:0]             saved_carrier_phase;
  logic [31:0]             saved_carrier_rate;
  logic                    code_fraction_write;
  logic [31:0]             code_fraction_value;
  logic [2:0]              code_delay_value;
  logic                    code_rate_write;
  logic [28:0]             code_rate_value;
  logic                    code_state_write;
  logic [20:0]             code_state_value;
  logic [31:0]             saved_code_fraction;
  logic [28:0]             saved_code_rate;
  logic [2:0]              saved_code_delay;
  logic [20:0]             saved_code_state;

  logic [7:0][2:0]         sample_index;
  logic [3:0][7:0][2:0]    mixed_sample;
  logic                    half_chip_carry;
  logic [7:0]              late_mask;
  logic [2:0]              code_delay;
  logic [19:0]             code_window;
  logic [TAPS:0]           replica_a;
  logic [TAPS:0]           replica_b;
  logic [3:0][5:0]         word_total;
  logic [3:0][5:0]         word_difference;
  logic [4*TAPS-1:0][15:0] tap_snapshot;

  acr_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .restart              (restart),
    .cfg_seg_rows         (cfg_seg_rows),
    .cfg_dumps_per_epoch  (cfg_dumps_per_epoch),
    .cfg_num_channels     (cfg_num_channels),
    .segment_done         (segment_done),
    .segment_first_row    (segment_first_row),
    .init_busy            (init_busy),
    .context_busy         (context_busy),
    .read_valid           (read_valid),
    .read_row             (read_row),
    .read_bank            (read_bank),
    .read_select          (read_select),
    .ring_word_valid      (ring_word_valid),
    .carrier_load         (carrier_load),
    .carrier_advance      (carrier_advance),
    .carrier_save         (carrier_save),
    .code_load            (code_load),
    .code_advance         (code_advance),
    .code_save            (code_save),
    .accumulate_valid     (accumulate_valid),
    .accumulate_first     (accumulate_first),
    .snapshot_load        (snapshot_load),
    .prefetch_valid       (prefetch_valid),
    .prefetch_channel     (prefetch_channel),
    .prefetch_boundary    (prefetch_boundary),
    .prefetch_millisecond (prefetch_millisecond),
    .slot_done            (slot_done),
    .slot_channel         (slot_channel),
    .slot_odd             (slot_odd),
    .slot_last_channel    (slot_last_channel),
    .slot_epoch_first     (slot_epoch_first),
    .slot_epoch_last      (slot_epoch_last),
    .slot_epoch           (slot_epoch),
    .stat_ms_count        (stat_ms_count),
    .stat_segment_cycles  (stat_segment_cycles)
  );

  acr_carrier_nco u_carrier_nco (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .load         (carrier_load),
    .advance      (carrier_advance),
    .save         (carrier_save),
    .phase_write  (carrier_phase_write),
    .phase_value  (carrier_phase_value),
    .rate_write   (carrier_rate_write),
    .rate_value   (carrier_rate_value),
    .saved_phase  (saved_carrier_phase),
    .saved_rate   (saved_carrier_rate),
    .sample_index (sample_index)
  );

  acr_carrier_mixer u_mixer (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .valid        (ring_word_valid),
    .word         (ring_word),
    .sample_index (sample_index),
    .mixed        (mixed_sample)
  );

  acr_code_nco u_code_nco (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .load            (code_load),
    .advance         (code_advance),
    .save            (code_save),
    .fraction_write  (code_fraction_write),
    .fraction_value  (code_fraction_value),
    .delay_value     (code_delay_value),
    .rate_write      (code_rate_write),
    .rate_value      (code_rate_value),
    .saved_fraction  (saved_code_fraction),
    .saved_rate      (saved_code_rate),
    .saved_delay     (saved_code_delay),
    .half_chip_carry (half_chip_carry),
    .late_mask       (late_mask),
    .delay           (code_delay)
  );

  acr_code_gen u_code_gen (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .load            (code_load),
    .advance         (code_advance),
    .save            (code_save),
    .half_chip_carry (half_chip_carry),
    .state_write     (code_state_write),
    .state_value     (code_state_value),
    .saved_state     (saved_code_state),
    .window          (code_window)
  );

  acr_lag_crossbar #(
    .TAPS (TAPS)
  ) u_crossbar (
    .clk       (clk_core),
    .window    (code_window),
    .delay     (code_delay),
    .replica_a (replica_a),
    .replica_b (replica_b)
  );

  // Code mixers of AI, AQ, BI and BQ
  for (genvar arm = 0; arm < 4; arm++) begin : u_code_mixer
    acr_code_mixer u_arm (
      .clk        (clk_core),
      .mixed      (mixed_sample[arm]),
      .late_mask  (late_mask),
      .total      (word_total[arm]),
      .difference (word_difference[arm])
    );
  end

  // Accumulators, tap index running fastest
  for (genvar index = 0; index < 4*TAPS; index++) begin : u_acc
    localparam int ARM = index / TAPS;
    localparam int TAP = index % TAPS;

    acr_tap_accumulator u_tap (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .valid         (accumulate_valid),
      .first         (accumulate_first),
      .snapshot_load (snapshot_load),
      .total         (word_total[ARM]),
      .difference    (word_difference[ARM]),
      .early         (ARM < 2 ? replica_a[TAP + 1] : replica_b[TAP + 1]),
      .late          (ARM < 2 ? replica_a[TAP] : replica_b[TAP]),
      .snapshot      (tap_snapshot[index])
    );
  end

  acr_context #(
    .TAPS (TAPS)
  ) u_context (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .restart              (restart),
    .init_busy            (init_busy),
    .context_busy         (context_busy),
    .aid_write_valid      (aid_write_valid),
    .aid_write_channel    (aid_write_channel),
    .aid_write_data       (aid_write_data),
    .aid_write_grant      (aid_write_grant),
    .prefetch_valid       (prefetch_valid),
    .prefetch_channel     (prefetch_channel),
    .prefetch_boundary    (prefetch_boundary),
    .prefetch_millisecond (prefetch_millisecond),
    .slot_done            (slot_done),
    .slot_channel         (slot_channel),
    .slot_odd             (slot_odd),
    .slot_last_channel    (slot_last_channel),
    .slot_epoch_first     (slot_epoch_first),
    .slot_epoch_last      (slot_epoch_last),
    .slot_epoch           (slot_epoch),
    .carrier_phase_write  (carrier_phase_write),
    .carrier_phase_value  (carrier_phase_value),
    .carrier_rate_write   (carrier_rate_write),
    .carrier_rate_value   (carrier_rate_value),
    .code_fraction_write  (code_fraction_write),
    .code_fraction_value  (code_fraction_value),
    .code_delay_value     (code_delay_value),
    .code_rate_write      (code_rate_write),
    .code_rate_value      (code_rate_value),
    .code_state_write     (code_state_write),
    .code_state_value     (code_state_value),
    .saved_carrier_phase  (saved_carrier_phase),
    .saved_carrier_rate   (saved_carrier_rate),
    .saved_code_fraction  (saved_code_fraction),
    .saved_code_rate      (saved_code_rate),
    .saved_code_delay     (saved_code_delay),
    .saved_code_state     (saved_code_state),
    .tap_snapshot         (tap_snapshot),
    .dump_valid           (dump_valid),
    .dump_channel         (dump_channel),
    .dump_tap             (dump_tap),
    .dump_first           (dump_first),
    .dump_last            (dump_last),
    .dump_last_channel    (dump_last_channel),
    .dump_aligned         (dump_aligned),
    .dump_epoch           (dump_epoch),
    .dump_a_i             (dump_a_i),
    .dump_a_q             (dump_a_q),
    .dump_b_i             (dump_b_i),
    .dump_b_q             (dump_b_q),
    .stat_late_start      (stat_late_start)
  );

  assign stat_init_busy = init_busy;

  // Cross product, search, links and registers

  logic        tap_valid;
  logic        tap_ready;
  logic [31:0] tap_real;
  logic [31:0] tap_imag;
  logic [3:0]  tap_index;
  logic        tap_last;
  logic [4:0]  tap_channel;
  logic        tap_aligned;
  logic        tap_last_channel;
  logic [9:0]  tap_epoch;

  logic        result_valid;
  logic [4:0]  result_channel;
  logic        result_aligned;
  logic        result_last_channel;
  logic [9:0]  result_epoch;
  logic [3:0]  result_tap;
  logic [23:0] result_magnitude;
  logic [15:0] result_phase;

  logic        search_record_valid;
  logic [3:0]  search_record_rank;
  logic [63:0] search_record_data;
  logic        search_record_ready;
  logic        frame_store;
  logic        record_stored;
  logic        record_is_search;
  logic        record_frame_end;
  logic        record_read_request;
  logic [8:0]  record_read_row;
  logic        record_read_grant;
  logic        record_read_valid;
  logic [63:0] record_read_data;
  logic        overflow_set;
  logic [7:0]  dropped_frames;

  logic        top_clear;
  logic        offer_valid;
  logic [9:0]  offer_index;
  logic [11:0] offer_score;
  logic [79:0] top_index;
  logic [95:0] top_score;
  logic [7:0]  top_valid;

  logic        ring_access_valid;
  logic        ring_access_write;
  logic [15:0] ring_access_address;
  logic [31:0] ring_access_write_data;
  logic        ring_access_done;
  logic [31:0] ring_access_read_data;
  logic        search_access_valid;
  logic        search_access_done;
  logic        search_access_refused;
  logic [31:0] search_access_read_data;

  logic [4:0]  cfg_num_slots;
  logic [10:0] cfg_num_candidates;
  logic        search_hold;
  logic        best_clear;
  logic        search_busy;
  logic [15:0] search_cycles;
  logic [9:0]  best_index;
  logic [11:0] best_score;
  logic        best_valid;

  acr_xprod #(
    .TAPS (TAPS)
  ) u_xprod (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .restart             (restart),
    .search_hold         (search_hold),
    .dump_valid          (dump_valid),
    .dump_channel        (dump_channel),
    .dump_tap            (dump_tap),
    .dump_first          (dump_first),
    .dump_last           (dump_last),
    .dump_last_channel   (dump_last_channel),
    .dump_aligned        (dump_aligned),
    .dump_epoch          (dump_epoch),
    .dump_a_i            (dump_a_i),
    .dump_a_q            (dump_a_q),
    .dump_b_i            (dump_b_i),
    .dump_b_q            (dump_b_q),
    .tap_valid           (tap_valid),
    .tap_ready           (tap_ready),
    .tap_real            (tap_real),
    .tap_imag            (tap_imag),
    .tap_index           (tap_index),
    .tap_last            (tap_last),
    .tap_channel         (tap_channel),
    .tap_aligned         (tap_aligned),
    .tap_last_channel    (tap_last_channel),
    .tap_epoch           (tap_epoch),
    .result_valid        (result_valid),
    .result_channel      (result_channel),
    .result_aligned      (result_aligned),
    .result_last_channel (result_last_channel),
    .result_epoch        (result_epoch),
    .result_tap          (result_tap),
    .result_magnitude    (result_magnitude),
    .result_phase        (result_phase),
    .search_record_valid (search_record_valid),
    .search_record_rank  (search_record_rank),
    .search_record_data  (search_record_data),
    .search_record_ready (search_record_ready),
    .frame_store         (frame_store),
    .record_stored       (record_stored),
    .record_is_search    (record_is_search),
    .record_frame_end    (record_frame_end),
    .record_read_request (record_read_request),
    .record_read_row     (record_read_row),
    .record_read_grant   (record_read_grant),
    .record_read_valid   (record_read_valid),
    .record_read_data    (record_read_data)
  );

  acr_cordic u_cordic (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .restart             (restart),
    .tap_valid           (tap_valid),
    .tap_ready           (tap_ready),
    .tap_real            (tap_real),
    .tap_imag            (tap_imag),
    .tap_index           (tap_index),
    .tap_last            (tap_last),
    .tap_channel         (tap_channel),
    .tap_aligned         (tap_aligned),
    .tap_last_channel    (tap_last_channel),
    .tap_epoch           (tap_epoch),
    .result_valid        (result_valid),
    .result_channel      (result_channel),
    .result_aligned      (result_aligned),
    .result_last_channel (result_last_channel),
    .result_epoch        (result_epoch),
    .result_tap          (result_tap),
    .result_magnitude    (result_magnitude),
    .result_phase        (result_phase)
  );

  acr_search u_search (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .restart             (restart),
    .search_hold         (search_hold),
    .cfg_num_slots       (cfg_num_slots),
    .cfg_num_candidates  (cfg_num_candidates),
    .best_clear          (best_clear),
    .dropped_frames      (dropped_frames),
    .result_valid        (result_valid),
    .result_channel      (result_channel),
    .result_aligned      (result_aligned),
    .result_last_channel (result_last_channel),
    .result_epoch        (result_epoch),
    .result_phase        (result_phase),
    .access_valid        (search_access_valid),
    .access_write        (ring_access_write),
    .access_address      (ring_access_address),
    .access_write_data   (ring_access_write_data),
    .access_done         (search_access_done),
    .access_refused      (search_access_refused),
    .access_read_data    (search_access_read_data),
    .top_clear           (top_clear),
    .offer_valid         (offer_valid),
    .offer_index         (offer_index),
    .offer_score         (offer_score),
    .top_index           (top_index),
    .top_score           (top_score),
    .top_valid           (top_valid),
    .search_record_valid (search_record_valid),
    .search_record_rank  (search_record_rank),
    .search_record_data  (search_record_data),
    .search_record_ready (search_record_ready),
    .search_busy         (search_busy),
    .search_cycles       (search_cycles),
    .best_index          (best_index),
    .best_score          (best_score),
    .best_valid          (best_valid)
  );

  acr_top8 u_top8 (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .clear       (top_clear),
    .offer_valid (offer_valid),
    .offer_index (offer_index),
    .offer_score (offer_score),
    .top_index   (top_index),
    .top_score   (top_score),
    .top_valid   (top_valid)
  );

  acr_results_tx u_results (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .restart             (restart),
    .result_valid        (result_valid),
    .result_channel      (result_channel),
    .frame_store         (frame_store),
    .record_stored       (record_stored),
    .record_is_search    (record_is_search),
    .record_frame_end    (record_frame_end),
    .record_read_request (record_read_request),
    .record_read_row     (record_read_row),
    .record_read_grant   (record_read_grant),
    .record_read_valid   (record_read_valid),
    .record_read_data    (record_read_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .overflow_set        (overflow_set),
    .dropped_frames      (dropped_frames)
  );

  acr_ring_port u_ring_port (
    .clk_ring          (clk_ring),
    .rst_ring_sync_n   (rst_ring_sync_n),
    .clk_core          (clk_core),
    .rst_core_sync_n   (rst_core_sync_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .access_valid      (ring_access_valid),
    .access_write      (ring_access_write),
    .access_address    (ring_access_address),
    .access_write_data (ring_access_write_data),
    .access_done       (ring_access_done),
    .access_read_data  (ring_access_read_data)
  );

  acr_regs u_regs (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .scan_en                 (scan_en),
    .access_valid            (ring_access_valid),
    .access_write            (ring_access_write),
    .access_address          (ring_access_address),
    .access_write_data       (ring_access_write_data),
    .access_done             (ring_access_done),
    .access_read_data        (ring_access_read_data),
    .search_access_valid     (search_access_valid),
    .search_access_done      (search_access_done),
    .search_access_refused   (search_access_refused),
    .search_access_read_data (search_access_read_data),
    .cfg_seg_rows            (cfg_seg_rows),
    .cfg_dumps_per_epoch     (cfg_dumps_per_epoch),
    .cfg_num_channels        (cfg_num_channels),
    .cfg_num_slots           (cfg_num_slots),
    .cfg_num_candidates      (cfg_num_candidates),
    .search_hold             (search_hold),
    .sw_restart              (sw_restart),
    .best_clear              (best_clear),
    .stat_restart_count      (stat_restart_count),
    .stat_ms_count           (stat_ms_count),
    .stat_segment_cycles     (stat_segment_cycles),
    .stat_late_start         (stat_late_start),
    .stat_init_busy          (stat_init_busy),
    .search_busy             (search_busy),
    .search_cycles           (search_cycles),
    .best_index              (best_index),
    .best_score              (best_score),
    .best_valid              (best_valid),
    .dropped_frames          (dropped_frames),
    .overflow_set            (overflow_set)
  );

endmodule
