  // RING MASTER
  localparam logic [15:0] REG_ID              = 16'h000;
  localparam logic [15:0] REG_CONTROL         = 16'h004;
  localparam logic [15:0] REG_STATUS          = 16'h008;
  localparam logic [15:0] REG_CRC_ERRORS      = 16'h00C;
  localparam logic [15:0] REG_RETRAINS        = 16'h010;
  localparam logic [15:0] REG_INIT_DROPPED    = 16'h014;
  localparam logic [15:0] REG_RELEASE_DROPPED = 16'h018;
  localparam logic [15:0] REG_RX_OVERFLOW     = 16'h01C;
  localparam logic [15:0] REG_TX_PACKETS      = 16'h020;
  localparam logic [15:0] REG_RX_PACKETS      = 16'h024;
  localparam logic [15:0] REG_REPLAYED        = 16'h028;
  localparam logic [15:0] REG_SCRATCH         = 16'h02C;

  localparam real RING_PERIOD_NS = 10.0;

  int          ring_accesses;
  logic [63:0] ring_frames [$];           // frames seen at ring_out, oldest first
  real         ring_frame_times [$];
  bit          ring_reset_previous;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // Frames are driven and sampled at the falling edge of ring_clk. A frame driven at the rising edge
  // from a resumed process is seen by the node's input flops at that same edge in Verilator.
  always @(negedge ring_clk) begin
    if (!ring_rst_n && !ring_reset_previous && ring_out_valid)
      fail("ring_out_valid high while ring_rst_n is low");
    ring_reset_previous = ring_rst_n;
    if (ring_out_valid) begin
      ring_frames.push_back(ring_out_data);
      ring_frame_times.push_back($realtime);
    end
  end

  // whole ring cycles from the cycle a frame was sent in to the cycle a frame was seen in
  function automatic int ring_cycles(real sent_at, real seen_at);
    return int'((seen_at - sent_at) / RING_PERIOD_NS);
  endfunction

  function automatic logic [63:0] request_frame(bit write, logic [15:0] address, logic [31:0] value, int hops = 0);
    return {4'(hops), 1'b0, write, 2'b00, 8'h00, address, value};
  endfunction

  // equal but for the status
  function automatic bit same_frame(logic [63:0] a, logic [63:0] b);
    return ((a ^ b) & ~(64'h3 << 56)) == 0;
  endfunction

  // Drives one frame for one ring cycle and returns the time it was driven.
  task automatic ring_send(logic [63:0] frame, output real sent_at);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = frame;
    sent_at = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = {$urandom(), $urandom()};
  endtask

  // Takes the next frame seen at ring_out within 40 ring cycles of the request.
  task automatic ring_next(real sent_at, output logic [63:0] frame, output real seen_at, output bit seen);
    seen = 0;
    while (!seen && $realtime - sent_at <= 40 * RING_PERIOD_NS) begin
      if (ring_frames.size() > 0) begin
        frame = ring_frames.pop_front();
        seen_at = ring_frame_times.pop_front();
        seen = 1;
      end else begin
        @(negedge ring_clk);
        #1;
      end
    end
  endtask

  // Checks a response frame against its request.
  task automatic check_response(logic [63:0] request, logic [63:0] response, real sent_at, real seen_at);
    if (!response[59] || response[63:60] != 0 || response[58] != request[58] || response[47:32] != request[47:32] ||
        response[55:48] != 0)
      fail($sformatf("ring response %h does not match request %h", response, request));
    else if (ring_cycles(sent_at, seen_at) > 24)
      fail($sformatf("ring response %h %0d ring cycles after its request", response, ring_cycles(sent_at, seen_at)));
    else if (request[58] && response[31:0] != request[31:0])
      fail($sformatf("ring write response %h does not echo the data of request %h", response, request));
  endtask

  // One register access with hop count 0; waits for the response and checks its frame. A response
  // equal to stale is skipped once, for an access cut by a ring reset.
  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] value, output logic [1:0] status,
                             output logic [31:0] data, input logic [63:0] stale = '1);
    logic [63:0] frame = request_frame(write, address, value);
    logic [63:0] response;
    real sent_at, seen_at;
    bit seen;
    status = 2'bxx;
    data = 32'hx;
    ring_accesses++;
    ring_send(frame, sent_at);
    ring_next(sent_at, response, seen_at, seen);
    if (seen && same_frame(response, stale)) begin
      $display("ring %0t: response %h of the access cut by the ring reset", $realtime, response);
      ring_next(sent_at, response, seen_at, seen);
    end
    if (!seen) begin
      fail($sformatf("no ring response to %h", frame));
      return;
    end
    check_response(frame, response, sent_at, seen_at);
    status = response[57:56];
    data = response[31:0];
  endtask

  task automatic ring_expect(bit write, logic [15:0] address, logic [31:0] value, logic [1:0] status_expected,
                             logic [31:0] data_expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [1:0]  status;
    logic [31:0] data;
    ring_access(write, address, value, status, data);
    if (status !== status_expected)
      fail($sformatf("ring %s of %h gave status %0d, expected %0d", write ? "write" : "read", address, status, status_expected));
    else if (!write && ((data ^ data_expected) & mask) != 0)
      fail($sformatf("register %h reads %h, expected %h", address, data, data_expected));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(0, address, 0, status, data);
    if (status !== 0)
      fail($sformatf("ring read of %h gave status %0d", address, status));
  endtask

  // Nothing may come out of the node that no request asked for.
  task automatic ring_quiet(string when);
    repeat (30) @(negedge ring_clk);
    #1;
    if (ring_frames.size() > 0)
      fail($sformatf("ring frame %h seen %s with no request outstanding", ring_frames[0], when));
    ring_frames.delete();
    ring_frame_times.delete();
  endtask
