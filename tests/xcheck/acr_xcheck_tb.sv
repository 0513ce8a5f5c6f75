// Four-state reset testbench

`timescale 1ns/1ps

module acr_xcheck_tb;

  localparam realtime CORE_HALF = 4.34ns;
  localparam realtime SMP_HALF = 26.04ns;
  localparam realtime RING_HALF = 25.0ns;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 1500;
  localparam int RING_TIMEOUT = 40;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [1:0]  smp_a_i = '0;
  logic [1:0]  smp_a_q = '0;
  logic [1:0]  smp_b_i = '0;
  logic [1:0]  smp_b_q = '0;
  logic        aid_valid = 1'b0;
  logic        aid_ready;
  logic [63:0] aid_data = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  // Hold res_ready low for the whole run, because a transfer would clear a res_valid that lacks its reset
  logic        res_ready = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SMP_HALF) clk_smp = ~clk_smp;
  always #(RING_HALF) clk_ring = ~clk_ring;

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

  // Vary the samples
  always @(negedge clk_smp) begin
    {smp_a_i, smp_a_q, smp_b_i, smp_b_q} <= 8'($urandom);
  end

  // Output checks
  string       phase = "power-up";
  bit          checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknowns = 0;
  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("[%0.2f ns] FAIL in %s: %s", $realtime, phase, message);
  endfunction

  // Report the first unknown of each output in each phase
  string reported[$];

  function automatic void check_known(string name, logic [63:0] value, int width);
    string key;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      key = {phase, " ", name};
      foreach (reported[index]) begin
        if (reported[index] == key) begin
          return;
        end
      end
      reported.push_back(key);
      if (width == 1) begin
        fail($sformatf("%s is unknown (%b)", name, value[0]));
      end else begin
        fail($sformatf("%s is unknown (%h)", name, value));
      end
    end
  endfunction

  // Sample each output in the middle of its own clock cycle.
  // res_data and ring_out_data count only while their valid is high.
  always @(negedge clk_core) begin
    if (checking) begin
      check_known("aid_ready", aid_ready, 1);
      check_known("res_valid", res_valid, 1);
      check_known("scan_out", scan_out, 10);
      if (res_valid === 1'b1) begin
        check_known("res_data", res_data, 64);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      check_known("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1) begin
        check_known("ring_out_data", ring_out_data, 8);
      end
    end
  end

  // Read ID over the register ring and wait for the frame to come back
  task automatic ring_read_id();
    logic [7:0] request [7] = '{8'h0A, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    logic [7:0] response [7];
    int count = 0;
    int waited = 0;
    @(negedge clk_ring);
    foreach (request[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[index];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (count < 7 && waited < RING_TIMEOUT + 7) begin
      @(posedge clk_ring);
      #1ns;
      if (ring_out_valid === 1'b1) begin
        response[count] = ring_out_data;
        count++;
      end
      waited++;
    end
    if (count < 7) begin
      fail($sformatf("only %0d bytes of the ID read came back within %0d ring cycles", count, waited));
    end else begin
      $display("[%0.2f ns] %s: ring read of ID returned %h %h%h %h%h%h%h", $realtime, phase, response[0],
               response[1], response[2], response[3], response[4], response[5], response[6]);
    end
  endtask

  // Wait for the context clear to end
  task automatic settle(string name);
    int cycles = 0;
    phase = name;
    while (aid_ready !== 1'b1 && cycles < SETTLE_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    if (aid_ready === 1'b1 && cycles == 0) begin
      $display("[%0.2f ns] %s: aid_ready stayed high", $realtime, phase);
    end else if (aid_ready === 1'b1) begin
      $display("[%0.2f ns] %s: aid_ready high %0d core cycles after release", $realtime, phase, cycles);
    end else begin
      fail($sformatf("aid_ready still %b %0d core cycles after release", aid_ready, cycles));
    end

    // Let the sample path restart, then use the ring
    repeat (64) @(posedge clk_smp);
    ring_read_id();
  endtask

  typedef enum {CORE, SMP, RING} domain_t;

  // Assert one reset for a few cycles of its own clock
  task automatic pulse_reset(domain_t domain);
    string name;
    name = domain == CORE ? "rst_core_n" : domain == SMP ? "rst_smp_n" : "rst_ring_n";
    phase = {name, " alone"};
    $display("[%0.2f ns] asserting %s", $realtime, name);
    if (domain == CORE) begin
      rst_core_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #1ns rst_core_n = 1'b1;
    end else if (domain == SMP) begin
      rst_smp_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_smp);
      #1ns rst_smp_n = 1'b1;
    end else begin
      rst_ring_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_ring);
      #1ns rst_ring_n = 1'b1;
    end
    $display("[%0.2f ns] released %s", $realtime, name);
    settle(phase);
  endtask

  // Watchdog
  initial begin
    #200us;
    fail("watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    $display("[%0.2f ns] asserting every reset", $realtime);
    #1ns;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;

    // Hold all resets for a few cycles of the slowest clock
    repeat (RESET_CYCLES / 2) @(posedge clk_smp);
    checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk_smp);
    #1ns;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("[%0.2f ns] released every reset", $realtime);
    settle("power-up");

    pulse_reset(CORE);
    pulse_reset(SMP);
    pulse_reset(RING);

    $display("[%0.2f ns] %0d output samples checked, %0d unknown", $realtime, samples, unknowns);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
