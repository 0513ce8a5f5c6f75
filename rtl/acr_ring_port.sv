// Register ring port

module acr_ring_port (
  input  logic        clk_ring,
  input  logic        rst_ring_sync_n,
  input  logic        clk_core,
  input  logic        rst_core_sync_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Register accesses in the core domain
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam logic [5:0] NODE = 6'h0A;

  // Every byte leaves 13 cycles after it enters the line, so a frame leaves 15 cycles after its
  // last byte came in. Byte 0 of a served frame reaches the output 7 cycles after the request.
  localparam int LINE_LAST = 12;
  localparam int REQUEST_SLOT = 6;

  logic        core_up;
  logic        core_up_ring;
  logic        ring_core_down;
  logic        core_down_seen;
  logic        core_link;

  logic [7:0]  in_data;
  logic        in_valid;
  logic [2:0]  byte_count;
  logic        frame_complete;
  logic        cut_short;
  logic        serve;

  logic [7:0]  line_data [LINE_LAST + 1];
  logic [LINE_LAST:0] line_valid;
  logic [LINE_LAST:REQUEST_SLOT] line_request;

  logic        request_toggle;
  logic        pending;
  logic        waiting;
  logic        held_request_write;
  logic [15:0] held_request_address;
  logic [31:0] held_request_data;
  logic        acknowledge_sync_out;
  logic        acknowledge_synced;
  logic        acknowledge_change;
  logic        acknowledge_last;
  logic        acknowledge_seen;
  logic        response_valid;
  logic [31:0] response_data;

  logic [2:0]  out_index;
  logic        out_first;
  logic        out_served;
  logic        frame_served;
  logic        frame_read;
  logic [31:0] frame_response;
  logic [7:0]  out_byte;

  logic        request_sync_out;
  logic        request_synced;
  logic        request_last;
  logic        request_seen;
  logic        response_toggle;
  logic [31:0] held_response_data;

  // Each side takes the other side's reset as a synchronous clear. Every flop of the port is reset
  // only by its own domain's synchronized reset; the other domain's state arrives through acr_sync.
  //
  // core_up rises after a core reset only once the ring side has seen the core down, so the ring side
  // sees a core reset of any length and clears its request state. The ring side reports the core down
  // from its own reset until its synchronizer has run again, so the core takes no request then.
  // The request and acknowledge toggles take one stage more than core_up and ring_core_down, so a
  // toggle that a reset cleared never arrives before the news of that reset.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_up <= 1'b0;
    end else if (core_down_seen) begin
      core_up <= 1'b1;
    end
  end

  acr_sync u_core_up_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_sync_n),
    .data_in  (core_up),
    .data_out (core_up_ring)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      ring_core_down <= 1'b1;
    end else begin
      ring_core_down <= !core_up_ring;
    end
  end

  acr_sync u_core_down_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  (ring_core_down),
    .data_out (core_down_seen)
  );

  // The core serves requests while it is up and the ring side knows it
  assign core_link = core_up && !core_down_seen;

  // Register the pins.
  // These flops take no reset, so a byte in the first cycle after reset release is kept.
  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  // Count the bytes of a frame
  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      byte_count <= 3'd0;
    end else if (!in_valid) begin
      byte_count <= 3'd0;
    end else if (byte_count != 3'd7) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  assign frame_complete = in_valid && (byte_count == 3'd6);
  assign cut_short = !in_valid && (byte_count != 3'd0) && (byte_count != 3'd7);

  // Serve a complete frame for this node that nobody has served
  assign serve = frame_complete
                 && (line_data[5][5:0] == NODE)
                 && !line_data[5][6]
                 && core_up_ring
                 && !pending;

  // Delay every byte by a fixed time, dropping frames that were cut short
  always_ff @(posedge clk_ring) begin
    line_data[0] <= in_data;
    for (int position = 1; position <= LINE_LAST; position++) begin
      line_data[position] <= line_data[position - 1];
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      line_valid <= '0;
      line_request <= '0;
    end else begin
      line_valid[0] <= in_valid && (byte_count != 3'd7);
      for (int position = 1; position <= LINE_LAST; position++) begin
        line_valid[position] <= line_valid[position - 1]
                                && !(cut_short && (position <= 32'(byte_count)));
      end
      line_request[REQUEST_SLOT] <= serve;
      for (int position = REQUEST_SLOT + 1; position <= LINE_LAST; position++) begin
        line_request[position] <= line_request[position - 1];
      end
    end
  end

  // Hand the request to the core with a toggle
  always_ff @(posedge clk_ring) begin
    if (serve) begin
      held_request_write <= line_data[5][7];
      held_request_address <= {line_data[4], line_data[3]};
      held_request_data <= {line_data[2], line_data[1], line_data[0], in_data};
    end
  end

  acr_sync u_acknowledge_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_sync_n),
    .data_in  (response_toggle),
    .data_out (acknowledge_sync_out)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      acknowledge_synced <= 1'b0;
    end else begin
      acknowledge_synced <= acknowledge_sync_out;
    end
  end

  // An acknowledge counts only while the core is up: a core reset clears the toggle
  assign acknowledge_change = acknowledge_synced ^ acknowledge_last;
  assign acknowledge_seen = acknowledge_change && core_up_ring;
  assign out_first = line_valid[LINE_LAST] && (out_index == 3'd0);
  assign frame_served = line_request[LINE_LAST] && response_valid;

  // While the core is down, a request in flight is dropped: its frame leaves unchanged
  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
      waiting <= 1'b0;
      acknowledge_last <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_synced;
      if (serve) begin
        request_toggle <= !request_toggle;
        pending <= 1'b1;
      end else if (acknowledge_seen || !core_up_ring) begin
        pending <= 1'b0;
      end
      if (serve) begin
        waiting <= 1'b1;
      end else if ((out_first && line_request[LINE_LAST]) || !core_up_ring) begin
        waiting <= 1'b0;
      end
      if (acknowledge_seen && waiting) begin
        response_valid <= 1'b1;
      end else if (out_first && line_request[LINE_LAST]) begin
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (acknowledge_seen) begin
      response_data <= held_response_data;
    end
  end

  // Set the served bit and put read data into bytes 3 to 6
  always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
    if (!rst_ring_sync_n) begin
      out_index <= 3'd0;
      out_served <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      out_index <= line_valid[LINE_LAST] ? out_index + 3'd1 : 3'd0;
      if (out_first) begin
        out_served <= frame_served;
      end
      ring_out_valid <= line_valid[LINE_LAST];
      ring_out_data <= out_byte;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (out_first) begin
      frame_read <= !line_data[LINE_LAST][7];
      frame_response <= response_data;
    end
  end

  always_comb begin
    out_byte = line_data[LINE_LAST];
    if (out_first && frame_served) begin
      out_byte[6] = 1'b1;
    end
    if (out_served && frame_read) begin
      case (out_index)
        3'd3:    out_byte = frame_response[31:24];
        3'd4:    out_byte = frame_response[23:16];
        3'd5:    out_byte = frame_response[15:8];
        3'd6:    out_byte = frame_response[7:0];
        default: begin
        end
      endcase
    end
  end

  // Take the request in the core domain and toggle back when it is done
  acr_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  (request_toggle),
    .data_out (request_sync_out)
  );

  // A toggle counts only on the link; otherwise the core follows the ring side's parity. An access
  // already passed on completes in the core, and its acknowledge is held at 0 while the link is down.
  assign request_seen = (request_synced ^ request_last) && core_link;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      request_synced <= 1'b0;
      request_last <= 1'b0;
      access_valid <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      request_synced <= request_sync_out;
      request_last <= request_synced;
      access_valid <= request_seen;
      if (!core_link) begin
        response_toggle <= 1'b0;
      end else if (access_done) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_seen) begin
      access_write <= held_request_write;
      access_address <= held_request_address;
      access_write_data <= held_request_data;
    end
    if (access_done) begin
      held_response_data <= access_read_data;
    end
  end

endmodule
