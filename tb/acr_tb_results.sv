// Results link monitor

module acr_tb_results (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data
);
  import acr_tb_pkg::*;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALL} ready_mode_t;

  values_t     expected;
  int          received = 0;
  int          cycle = 0;
  bit          released = 0;
  ready_mode_t mode = READY_ALWAYS;
  logic [31:0] random_state = 32'h1;
  bit          stalled = 0;
  logic [63:0] stalled_data = 64'h0;
  int          pace = 0;
  int          paced_cycle = -1;

  initial
    res_ready = 1'b1;

  task automatic load(string path);
    expected = read_hex_file(path, 16);
    $display("results: %0d records expected", expected.size());
  endtask

  task automatic set_ready(string pattern, logic [31:0] seed);
    case (pattern)
      "always": mode = READY_ALWAYS;
      "stall": mode = READY_STALL;
      default: mode = READY_RANDOM;
    endcase
    random_state = seed ^ 32'h9e3779b9;
    if (random_state == 0)
      random_state = 32'h1;
    $display("[%0.2f ns] results: res_ready %s %0d", $realtime, pattern, seed);
  endtask

  // Expect one record every given number of cycles from the next record on, or no pace for 0
  task automatic set_pace(int cycles);
    pace = cycles;
    paced_cycle = -1;
    if (cycles > 0)
      $display("[%0.2f ns] results: one record every %0d cycles expected", $realtime, cycles);
  endtask

  function automatic int missing();
    return expected.size() - received;
  endfunction

  function automatic string kind_of(logic [63:0] record);
    case (record[63:60])
      4'h1: return $sformatf("channel %0d", record[59:55]);
      4'h2: return $sformatf("top rank %0d", record[59:57]);
      4'h3: return "summary";
      default: return "unknown type";
    endcase
  endfunction

  // Advance the ready pattern by one xorshift step
  function automatic logic next_ready();
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_STALL: return 1'b0;
      default: begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[16];
      end
    endcase
  endfunction

  // Judge no output in the first four cycles, because registers start at random values until the reset has
  // reached them.
  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n && cycle > 4)
      released = 1;

    // Check the port rules
    if (cycle > 4 && !rst_core_n && res_valid !== 1'b0)
      bench_fail("res_valid is not low while rst_core_n is asserted");
    if (released && $isunknown(res_valid))
      bench_fail("res_valid is unknown");
    if (stalled && rst_core_n && res_valid !== 1'b1)
      bench_fail("res_valid fell while res_ready was low");
    if (stalled && rst_core_n && res_data !== stalled_data)
      bench_fail($sformatf("res_data changed from %016h to %016h while res_ready was low", stalled_data, res_data));

    // Compare a record taken at this edge
    if (released && rst_core_n && res_valid === 1'b1 && res_ready) begin
      if (received >= expected.size())
        bench_fail($sformatf("extra record %016h (%s) after all %0d expected", res_data, kind_of(res_data),
                             expected.size()));
      if (res_data !== expected[received])
        bench_fail($sformatf("record %0d is %016h (%s), expected %016h (%s)", received, res_data, kind_of(res_data),
                             expected[received], kind_of(expected[received])));
      received++;
      if (pace > 0 && paced_cycle >= 0 && cycle - paced_cycle != pace)
        bench_fail($sformatf("record %0d came %0d cycles after the one before, expected %0d", received,
                             cycle - paced_cycle, pace));
      paced_cycle = cycle;
      $display("[%0.2f ns] results: record %0d of %0d ok, %s, epoch %0d", $realtime, received, expected.size(),
               kind_of(res_data), res_data[9:0]);
    end

    if (pace > 0 && !res_ready)
      bench_fail("res_ready is low while a record pace is checked");

    // Note a stalled record
    stalled = released && rst_core_n && res_valid === 1'b1 && !res_ready;
    stalled_data = res_data;

    // Drive the ready pattern
    res_ready <= next_ready();
  end

endmodule
