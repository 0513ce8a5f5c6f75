// Top-level testbench of acr

module acr_tb;
  import acr_tb_pkg::*;

  localparam real SMP_PERIOD = 52.08;
  localparam real RING_PERIOD = 50.0;
  localparam int WATCHDOG_EDGES = 2000;

  // The first rising edges are placed so that no clk_smp edge or reset change of the script ever meets a
  // clk_ring edge, and none meets a clk_core edge at the nominal core period.
  localparam real CORE_PHASE = 2.17;
  localparam real SMP_PHASE = 13.0;
  localparam real RING_PHASE = 7.33;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [1:0]  smp_a_i = 2'b00;
  logic [1:0]  smp_a_q = 2'b00;
  logic [1:0]  smp_b_i = 2'b00;
  logic [1:0]  smp_b_q = 2'b00;
  logic        aid_valid;
  logic        aid_ready;
  logic [63:0] aid_data;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = 10'h000;
  logic [9:0]  scan_out;

  acr dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_a_i        (smp_a_i),
    .smp_a_q        (smp_a_q),
    .smp_b_i        (smp_b_i),
    .smp_b_q        (smp_b_q),
    .aid_valid      (aid_valid),
    .aid_ready      (aid_ready),
    .aid_data       (aid_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  acr_tb_ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  acr_tb_aiding u_aiding (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .aid_valid  (aid_valid),
    .aid_data   (aid_data),
    .aid_ready  (aid_ready)
  );

  acr_tb_results u_results (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // Clocks
  real core_period = 8.68;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("clk_core period %0.3f ns", core_period);
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // A script may move clk_smp off six core periods, as a sample clock from its own source would be. The
  // half period is held in whole picoseconds, so that no rounding builds up over a run.
  real smp_half_period = SMP_PERIOD / 2.0;

  initial begin
    #(SMP_PHASE);
    forever begin
      clk_smp = 1'b1;
      #(smp_half_period);
      clk_smp = 1'b0;
      #(smp_half_period);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Case files
  string   folder;
  values_t samples;
  string   actions[$];
  int      action_times[$];
  string   resets[$];
  int      reset_times[$];
  int      end_time = -1;

  bit finish_requested = 0;

  // Check an action and, unless checking only, carry it out
  task automatic perform(string line, bit check_only);
    words_t      words = split_words(line);
    string       verb = words[1];
    int          count = words.size() - 2;
    logic [63:0] value[14];
    bit          numbers_ok = 1;
    int          expected_count;

    case (verb)
      "reset", "ring_write", "figure": expected_count = 2;
      "ring_read": expected_count = 3;
      "ring_raw": expected_count = 14;
      "aid": expected_count = 1;
      "res_ready": expected_count = words.size() > 2 && words[2] == "random" ? 2 : 1;
      "res_pace", "smp_period": expected_count = 1;
      "note": expected_count = count;
      "end": expected_count = 0;
      default: bench_fail($sformatf("unknown action in script: %s", line));
    endcase
    if (count != expected_count)
      bench_fail($sformatf("wrong number of fields in script: %s", line));

    // Parse the numeric fields
    foreach (value[i])
      value[i] = 0;
    if (verb inside {"ring_write", "ring_read", "ring_raw", "aid"})
      for (int i = 0; i < count; i++)
        numbers_ok &= parse_number(words[i + 2], 0, value[i]);
    if (verb == "figure")
      numbers_ok = parse_number(words[3], 0, value[0]);
    if (verb == "res_ready" && count == 2)
      numbers_ok = parse_number(words[3], 0, value[0]);
    if (verb inside {"res_pace", "smp_period"})
      numbers_ok = parse_number(words[2], 0, value[0]);
    if (!numbers_ok)
      bench_fail($sformatf("bad number in script: %s", line));
    if (verb inside {"ring_write", "ring_read", "figure"} && value[0] > 64'hffff)
      bench_fail($sformatf("register address out of range: %s", line));
    if (verb inside {"ring_write", "ring_read"} && (value[1] > 64'hffff_ffff || value[2] > 64'hffff_ffff))
      bench_fail($sformatf("register data out of range: %s", line));
    if (verb == "ring_raw")
      foreach (value[i])
        if (value[i] > 64'hff)
          bench_fail($sformatf("ring byte out of range: %s", line));
    if (verb == "reset" && (!(words[2] inside {"smp", "core", "ring"}) || !(words[3] inside {"0", "1"})))
      bench_fail($sformatf("bad reset action: %s", line));
    if (verb == "res_ready" && !(words[2] inside {"always", "random", "stall"}))
      bench_fail($sformatf("bad res_ready action: %s", line));
    if (verb == "res_pace" && value[0] > 64)
      bench_fail($sformatf("bad res_pace action: %s", line));
    if (verb == "smp_period" && (value[0] < 51560 || value[0] > 52600 || value[0][0] != 1'b0))
      bench_fail($sformatf("smp_period must be an even number of ps within 1%% of 52080: %s", line));
    if (check_only)
      return;

    case (verb)
      "reset":
        apply_reset(words[2], words[3] == "1");

      "ring_write":
        u_ring.send({8'h8a, value[0][15:0], value[1][31:0]}, {8'hca, value[0][15:0], value[1][31:0]}, '1, 0, "");

      "ring_read":
        u_ring.send({8'h0a, value[0][15:0], 32'h0}, {8'h4a, value[0][15:0], value[1][31:0]},
                    {24'hff_ffff, value[2][31:0]}, 0, "");

      "ring_raw": begin
        logic [55:0] frame;
        logic [55:0] expected;
        for (int i = 0; i < 7; i++) begin
          frame[55 - 8 * i -: 8] = value[i][7:0];
          expected[55 - 8 * i -: 8] = value[i + 7][7:0];
        end
        u_ring.send(frame, expected, '1, expected == 0, "");
      end

      "aid":
        u_aiding.send(value[0]);

      "res_ready":
        u_results.set_ready(words[2], value[0][31:0]);

      "res_pace":
        u_results.set_pace(int'(value[0]));

      "smp_period": begin
        smp_half_period = real'(value[0]) / 2000.0;
        $display("[%0.2f ns] clk_smp period %0.3f ns", $realtime, 2.0 * smp_half_period);
      end

      "figure":
        u_ring.send({8'h0a, value[0][15:0], 32'h0}, {8'h4a, value[0][15:0], 32'h0}, {24'hff_ffff, 32'h0}, 0,
                    words[2]);

      "note": begin
        string text = "";
        for (int i = 2; i < words.size(); i++)
          text = {text, " ", words[i]};
        $display("[%0.2f ns] note:%s", $realtime, text);
      end

      default:
        finish_requested = 1;
    endcase
  endtask

  function automatic void apply_reset(string domain, bit release_reset);
    case (domain)
      "smp": rst_smp_n = release_reset;
      "core": rst_core_n = release_reset;
      default: rst_ring_n = release_reset;
    endcase
    $display("[%0.2f ns] reset: rst_%s_n %s", $realtime, domain, release_reset ? "released" : "asserted");
  endfunction

  // Read the case
  initial begin
    string name;
    string base = "tests/cases";
    string line;
    int    file;
    int    number = 0;
    int    last_time = 0;

    if (!$value$plusargs("case=%s", name))
      bench_fail("no case given, use +case=NAME");
    void'($value$plusargs("case_dir=%s", base));
    folder = {base, "/", name};
    $display("case %s", folder);

    samples = read_hex_file({folder, "/samples.hex"}, 2);
    $display("samples: %0d", samples.size());
    u_results.load({folder, "/records.hex"});

    file = $fopen({folder, "/script.txt"}, "r");
    if (file == 0)
      bench_fail($sformatf("cannot open %s/script.txt", folder));
    while ($fgets(line, file) > 0) begin
      words_t words;
      logic [63:0] time_value;
      words = split_words(line);
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
      if (words.size() == 0)
        continue;
      if (words.size() < 2 || !parse_number(words[0], 0, time_value) || time_value > 64'h3fff_ffff)
        bench_fail($sformatf("script line %0d has no time and action: %s", number, line));
      if (int'(time_value) < last_time)
        bench_fail($sformatf("script line %0d is out of time order", number));
      last_time = int'(time_value);
      perform(line, 1);
      if (words[1] == "reset") begin
        resets.push_back(line);
        reset_times.push_back(last_time);
      end else begin
        actions.push_back(line);
        action_times.push_back(last_time);
      end
      if (words[1] == "end" && end_time < 0)
        end_time = last_time;
    end
    $fclose(file);
    if (end_time < 0)
      bench_fail("script has no end action");
    $display("script: %0d actions, %0d resets, end at edge %0d", actions.size(), resets.size(), end_time);

    {smp_b_q, smp_b_i, smp_a_q, smp_a_i} = samples.size() > 0 ? samples[0][7:0] : 8'h00;
  end

  // Stop a run that never reaches its end
  initial begin
    #(1.0);
    #(SMP_PHASE + (end_time + WATCHDOG_EDGES) * SMP_PERIOD);
    bench_fail($sformatf("watchdog: no verdict %0d clk_smp cycles after the end action", WATCHDOG_EDGES));
  end

  // Carry out the actions of each clk_smp edge
  int edges = 0;
  int next_action = 0;
  int next_reset = 0;
  bit ending = 0;

  always @(posedge clk_smp) begin
    while (next_action < actions.size() && action_times[next_action] == edges)
      perform(actions[next_action++], 0);
    if (edges % 10000 == 0 && edges > 0)
      $display("[%0.2f ns] clk_smp edge %0d", $realtime, edges);
    edges++;

    // End once every ring frame is back
    if (finish_requested && !ending) begin
      ending = 1;
      if (u_ring.busy())
        $display("[%0.2f ns] end: waiting for the last ring frames", $realtime);
    end
    if (ending && !u_ring.busy()) begin
      if (u_aiding.pending() != 0)
        bench_fail($sformatf("%0d aiding words were never accepted", u_aiding.pending()));
      if (u_results.missing() != 0)
        bench_fail($sformatf("%0d of %0d records missing at the end", u_results.missing(),
                             u_results.expected.size()));
      $display("[%0.2f ns] end: %0d records, %0d ring frames sent, %0d back, %0d vanished, worst return %0d cycles",
               $realtime, u_results.received, u_ring.frames_sent, u_ring.frames_returned, u_ring.frames_vanished,
               u_ring.worst_latency);
      $display("BENCH PASS");
      $finish;
    end
  end

  // Change resets and samples between clk_smp edges
  always @(negedge clk_smp) begin
    while (next_reset < resets.size() && reset_times[next_reset] == edges - 1)
      perform(resets[next_reset++], 0);
    {smp_b_q, smp_b_i, smp_a_q, smp_a_i} = edges < samples.size() ? samples[edges][7:0] : 8'h00;
  end

  // Check scan outputs once every reset has been released
  int core_cycles_released = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && rst_smp_n && rst_ring_n && core_cycles_released < 8)
      core_cycles_released++;
    if (core_cycles_released >= 8 && $isunknown(scan_out))
      bench_fail("scan_out is unknown");
  end

endmodule
