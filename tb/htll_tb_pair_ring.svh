  // RING MASTER
  // A request with hop count 0 is for dut, and one with hop count 1 is for peer.
  localparam logic [15:0] REG_CRC_ERRORS      = 16'h00C;
  localparam logic [15:0] REG_RETRAINS        = 16'h010;
  localparam logic [15:0] REG_INIT_DROPPED    = 16'h014;
  localparam logic [15:0] REG_RELEASE_DROPPED = 16'h018;
  localparam logic [15:0] REG_RX_OVERFLOW     = 16'h01C;
  localparam logic [15:0] REG_TX_PACKETS      = 16'h020;
  localparam logic [15:0] REG_RX_PACKETS      = 16'h024;
  localparam logic [15:0] REG_REPLAYED        = 16'h028;

  // a response within 24 ring cycles, and two more for each node it passes
  localparam int RING_WAIT_CYCLES = 40;

  logic [63:0] ring_frames [$];

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // Frames are driven and sampled at the falling edge of ring_clk.
  always @(negedge ring_clk)
    if (ring_rst_n && ring_out_valid)
      ring_frames.push_back(ring_out_data);

  task automatic ring_read(int side, logic [15:0] address, output logic [31:0] data);
    logic [63:0] request = {4'(side), 1'b0, 1'b0, 2'b00, 8'h00, address, 32'h0};
    int          waited = 0;
    bit          seen = 0;
    data = 32'hx;
    ring_frames.delete();
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = request;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = {$urandom(), $urandom()};
    while (!seen && waited < RING_WAIT_CYCLES) begin
      @(negedge ring_clk);
      #0.1;
      waited++;
      while (ring_frames.size() > 0 && !seen) begin
        automatic logic [63:0] frame = ring_frames.pop_front();
        if (frame[59] && frame[47:32] == address) begin
          seen = 1;
          if (frame[63:60] != 0 || frame[58] || frame[55:48] != 0)
            fail($sformatf("ring response %h does not match the read of %h", frame, address));
          else if (frame[57:56] != 0)
            fail($sformatf("ring read of %h at %s gave status %0d", address, side_name(side), frame[57:56]));
          data = frame[31:0];
        end else begin
          fail($sformatf("ring frame %h seen while reading %h at %s", frame, address, side_name(side)));
        end
      end
    end
    if (!seen)
      fail($sformatf("no ring response to the read of %h at %s", address, side_name(side)));
  endtask

  task automatic check_counter(int side, logic [15:0] address, longint expected, string name);
    logic [31:0] value;
    ring_read(side, address, value);
    if (value[15:0] !== expected[15:0])
      fail($sformatf("%s of %s reads %0d, expected %0d", name, side_name(side), value[15:0], expected[15:0]));
  endtask

  task automatic read_counter(int side, logic [15:0] address, output int value);
    logic [31:0] data;
    ring_read(side, address, data);
    value = int'(data[15:0]);
  endtask
