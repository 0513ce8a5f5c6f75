// Register ring driver and monitor

module acr_tb_ring (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);
  import acr_tb_pkg::*;

  // A frame's last byte must leave within this many cycles of the edge that took its last byte in.
  localparam int RETURN_CYCLES = 16;

  typedef struct {
    logic [55:0] content;
    logic [55:0] expected;
    logic [55:0] mask;
    bit          vanish;
    string       figure;
    int          arrival;
  } frame_t;

  frame_t waiting[$];
  frame_t in_flight[$];
  frame_t current;
  int     send_index = 0;
  logic [7:0] received[$];
  bit     need_idle = 0;
  int     cycle = 0;
  int     reset_cycles = 0;
  bit     released = 0;
  int     frames_sent = 0;
  int     frames_returned = 0;
  int     frames_vanished = 0;
  int     worst_latency = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
  end

  // Queue a frame
  task automatic send(logic [55:0] content, logic [55:0] expected, logic [55:0] mask, bit vanish, string figure);
    frame_t frame;
    frame.content = content;
    frame.expected = expected;
    frame.mask = mask;
    frame.vanish = vanish;
    frame.figure = figure;
    frame.arrival = 0;
    waiting.push_back(frame);
  endtask

  function automatic bit busy();
    return waiting.size() > 0 || in_flight.size() > 0 || send_index != 0;
  endfunction

  function automatic logic [7:0] byte_of(logic [55:0] content, int index);
    return content[55 - 8 * index -: 8];
  endfunction

  // Check a returned frame against the oldest one in flight
  function automatic void check_return(logic [55:0] content);
    frame_t frame;
    int latency;
    if (in_flight.size() == 0)
      bench_fail($sformatf("ring frame %014h came back but none is in flight", content));
    frame = in_flight.pop_front();
    latency = cycle - frame.arrival;
    if ((content & frame.mask) !== (frame.expected & frame.mask))
      bench_fail($sformatf("ring frame %014h came back as %014h, expected %014h under mask %014h",
                           frame.content, content, frame.expected, frame.mask));
    if (latency > RETURN_CYCLES)
      bench_fail($sformatf("ring frame %014h came back %0d cycles after its last byte", frame.content, latency));
    if (latency > worst_latency)
      worst_latency = latency;
    frames_returned++;
    $display("[%0.2f ns] ring: %014h back as %014h after %0d cycles", $realtime, frame.content, content, latency);
    if (frame.figure != "")
      $display("FIGURE %s %0d", frame.figure, content[31:0]);
  endfunction

  always @(posedge clk_ring) begin
    cycle++;
    reset_cycles = rst_ring_n ? 0 : reset_cycles + 1;
    if (rst_ring_n && cycle > 4)
      released = 1;

    // Check the output port rules
    if (cycle > 4 && !rst_ring_n && ring_out_valid !== 1'b0)
      bench_fail("ring_out_valid is not low while rst_ring_n is asserted");
    if (released && $isunknown(ring_out_valid))
      bench_fail("ring_out_valid is unknown");

    // Drop frames caught by a ring reset
    if (!rst_ring_n) begin
      if (reset_cycles == 1 && (in_flight.size() > 0 || received.size() > 0))
        $display("[%0.2f ns] ring: reset drops %0d frames in flight", $realtime, in_flight.size());
      frames_vanished += in_flight.size();
      in_flight.delete();
      received.delete();
      need_idle = 0;
    end

    // Collect returned bytes
    if (rst_ring_n && cycle > 4) begin
      if (ring_out_valid) begin
        if (need_idle)
          bench_fail("ring frames leave with no idle cycle between them");
        received.push_back(ring_out_data);
        if (received.size() == 7) begin
          check_return({received[0], received[1], received[2], received[3], received[4], received[5], received[6]});
          received.delete();
          need_idle = 1;
        end
      end else begin
        if (received.size() > 0)
          bench_fail($sformatf("ring frame cut after %0d bytes", received.size()));
        need_idle = 0;
      end
    end

    // Check that the oldest frame is back in time
    if (in_flight.size() > 0 && cycle - in_flight[0].arrival > RETURN_CYCLES)
      bench_fail($sformatf("ring frame %014h not back %0d cycles after its last byte",
                           in_flight[0].content, RETURN_CYCLES));

    // Drive the next byte or idle cycle
    if (send_index >= 1 && !rst_ring_n)
      current.vanish = 1;
    if (send_index >= 1 && send_index <= 6) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= byte_of(current.content, send_index);
      send_index++;
    end else if (send_index == 7) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      send_index = 0;
      current.arrival = cycle;
      frames_sent++;
      if (current.vanish) begin
        frames_vanished++;
        $display("[%0.2f ns] ring: %014h sent in reset, not expected back", $realtime, current.content);
      end else
        in_flight.push_back(current);
    end else if (waiting.size() > 0) begin
      current = waiting.pop_front();
      if (!rst_ring_n)
        current.vanish = 1;
      ring_in_valid <= 1'b1;
      ring_in_data <= byte_of(current.content, 0);
      send_index = 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

endmodule
