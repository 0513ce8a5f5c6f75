// Scan flush testbench

`timescale 1ns/1ps

module acr_scan_flush_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 65536;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_path;
  string             response_path;
  int                cycles;
  int                response;

  // Shift every domain with one 40 ns clock
  always #20ns shift_clk = ~shift_clk;

  // Resets stay released, since shift bypasses their synchronizers
  acr dut (
    .clk_core       (shift_clk),
    .rst_core_n     (1'b1),
    .clk_smp        (shift_clk),
    .rst_smp_n      (1'b1),
    .smp_a_i        (2'b00),
    .smp_a_q        (2'b00),
    .smp_b_i        (2'b00),
    .smp_b_q        (2'b00),
    .aid_valid      (1'b0),
    .aid_ready      (),
    .aid_data       (64'd0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .clk_ring       (shift_clk),
    .rst_ring_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "give +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles must be 1 to %0d", MAX_CYCLES);
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_path);
    end

    // Apply each bit before its rising edge and record scan_out after it
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge shift_clk);
      $fdisplay(response, "%b", scan_out);
      if (cycle < cycles) begin
        scan_in = stimulus[cycle];
      end
      if (cycle % 500 == 0) begin
        $display("shifted %0d of %0d cycles", cycle, cycles);
      end
    end
    $fclose(response);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
