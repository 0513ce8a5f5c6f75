// Aiding link driver

module acr_tb_aiding (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        aid_valid,
  output logic [63:0] aid_data,
  input  logic        aid_ready
);
  import acr_tb_pkg::*;

  // The context memory clear takes at most 1,024 cycles. The margin covers the reset synchronizer and the
  // port register in front of aid_ready.
  localparam int CLEAR_CYCLES = 1024;
  localparam int CLEAR_MARGIN = 16;

  logic [63:0] words[$];
  int cycle = 0;
  int accepted = 0;
  int low_cycles = 0;
  bit waiting_for_ready = 0;
  bit released = 0;

  initial begin
    aid_valid = 1'b0;
    aid_data = 64'h0;
  end

  task automatic send(logic [63:0] word);
    words.push_back(word);
  endtask

  function automatic int pending();
    return words.size();
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n && cycle > 4)
      released = 1;

    // Check the port rules
    if (cycle > 4 && !rst_core_n && aid_ready !== 1'b0)
      bench_fail("aid_ready is not low while rst_core_n is asserted");
    if (released && $isunknown(aid_ready))
      bench_fail("aid_ready is unknown");

    // Time the memory clear after each core reset
    if (!rst_core_n) begin
      waiting_for_ready = 1;
      low_cycles = 0;
    end else if (waiting_for_ready) begin
      if (aid_ready === 1'b1) begin
        waiting_for_ready = 0;
        $display("[%0.2f ns] aiding: aid_ready rose %0d cycles after the core reset", $realtime, low_cycles);
      end else if (++low_cycles > CLEAR_CYCLES + CLEAR_MARGIN) begin
        bench_fail($sformatf("aid_ready still low %0d cycles after the core reset", low_cycles));
      end
    end

    // Retire the word taken at this edge
    if (released && rst_core_n && aid_valid && aid_ready === 1'b1) begin
      words.pop_front();
      accepted++;
      if (words.size() == 0)
        $display("[%0.2f ns] aiding: %0d words accepted, queue empty", $realtime, accepted);
    end

    // Offer the next word
    if (words.size() > 0) begin
      aid_valid <= 1'b1;
      aid_data <= words[0];
    end else begin
      aid_valid <= 1'b0;
      aid_data <= 64'h0;
    end
  end

endmodule
