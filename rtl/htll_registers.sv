// Register file and counters in the core domain, answering the ring node through a toggle handshake.
module htll_registers (
  input  logic        clk,
  input  logic        reset,

  // RING NODE REQUEST, HELD STABLE WHILE THE TOGGLES DIFFER
  input  logic        ring_request_toggle,
  input  logic        ring_alive,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,

  // RESPONSE, HELD STABLE UNTIL THE NEXT REQUEST
  output logic        core_ack_toggle,
  output logic        core_alive,
  output logic        response_error,
  output logic        response_killed,
  output logic [31:0] response_data,

  // LINK STATUS
  input  logic [3:0]  link_state,
  input  logic        link_up,
  input  logic        parked,
  input  logic        init_flag,
  output logic        retrain_request,

  // COUNT EVENTS
  input  logic        rx_crc_error,
  input  logic        store_release_dropped,
  input  logic [1:0]  store_overflow,
  input  logic [2:0]  tx_packets,
  input  logic [2:0]  rx_good_packets,
  input  logic [2:0]  tx_replayed,
  input  logic        tx_clear,
  input  logic [8:0]  tx_dropped
);

  // REGISTER INDEX (BYTE ADDRESS / 4)
  localparam logic [3:0] INDEX_ID              = 4'd0;
  localparam logic [3:0] INDEX_CONTROL         = 4'd1;
  localparam logic [3:0] INDEX_STATUS          = 4'd2;
  localparam logic [3:0] INDEX_CRC_ERRORS      = 4'd3;
  localparam logic [3:0] INDEX_RETRAINS        = 4'd4;
  localparam logic [3:0] INDEX_INIT_DROPPED    = 4'd5;
  localparam logic [3:0] INDEX_RELEASE_DROPPED = 4'd6;
  localparam logic [3:0] INDEX_RX_OVERFLOW     = 4'd7;
  localparam logic [3:0] INDEX_TX_PACKETS      = 4'd8;
  localparam logic [3:0] INDEX_RX_PACKETS      = 4'd9;
  localparam logic [3:0] INDEX_REPLAYED        = 4'd10;
  localparam logic [3:0] INDEX_SCRATCH         = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h48544C4C;
  localparam int          COUNTERS = 8;

  // HANDSHAKE
  logic request_sync;
  logic ring_alive_sync;
  logic [1:0] start_count;        // startup window while the request synchronizer fills
  logic       started;
  logic pending;
  logic pending_seen;
  logic access;

  htll_sync u_sync_request (
    .clk      (clk),
    .reset    (reset),
    .data_in  (ring_request_toggle),
    .data_out (request_sync)
  );

  htll_sync u_sync_alive (
    .clk      (clk),
    .reset    (reset),
    .data_in  (ring_alive),
    .data_out (ring_alive_sync)
  );

  // A request must be seen for two cycles with the ring alive, so a toggle that
  // moves because of a ring reset is never taken as an access
  assign started = start_count == 2'd3;
  assign pending = started && ring_alive_sync && (request_sync != core_ack_toggle);
  assign access  = pending && pending_seen;

  // REQUEST CAPTURE
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (pending && !pending_seen) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // ADDRESS DECODE
  logic [3:0] index;
  logic       address_valid;

  assign index         = access_address[5:2];
  assign address_valid = access_address[15:6] == 10'd0 && access_address[1:0] == 2'd0
                      && index <= INDEX_SCRATCH;

  // EVENT INPUTS AT THE UNIT EDGE
  logic       crc_error_event;
  logic       release_dropped_event;
  logic [1:0] overflow_event;
  logic [2:0] tx_packets_event;
  logic [2:0] rx_packets_event;
  logic [2:0] replayed_event;
  logic       dropped_valid;
  logic [8:0] dropped_event;
  logic       link_up_seen;
  logic       link_up_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_error_event       <= 1'b0;
      release_dropped_event <= 1'b0;
      overflow_event        <= 2'd0;
      tx_packets_event      <= 3'd0;
      rx_packets_event      <= 3'd0;
      replayed_event        <= 3'd0;
      dropped_valid         <= 1'b0;
      dropped_event         <= 9'd0;
      link_up_seen          <= 1'b0;
      link_up_previous      <= 1'b0;
    end else begin
      crc_error_event       <= rx_crc_error;
      release_dropped_event <= store_release_dropped;
      overflow_event        <= store_overflow;
      tx_packets_event      <= tx_packets;
      rx_packets_event      <= rx_good_packets;
      replayed_event        <= tx_replayed;
      dropped_valid         <= tx_clear;
      dropped_event         <= dropped_valid ? tx_dropped : 9'd0;
      link_up_seen          <= link_up;
      link_up_previous      <= link_up_seen;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][8:0]  increment;
  logic [COUNTERS-1:0]       counter_clear;

  always_comb begin
    increment[0] = {8'd0, crc_error_event};
    increment[1] = {8'd0, link_up_previous && !link_up_seen};
    increment[2] = dropped_event;
    increment[3] = {8'd0, release_dropped_event};
    increment[4] = {7'd0, overflow_event};
    increment[5] = {6'd0, tx_packets_event};
    increment[6] = {6'd0, rx_packets_event};
    increment[7] = {6'd0, replayed_event};
    for (int count_index = 0; count_index < COUNTERS; count_index++)
      counter_clear[count_index] = access && access_write && address_valid
                                && index == INDEX_CRC_ERRORS + 4'(count_index);
  end

  // Carry select at bit 8 keeps the counter add short: the upper byte is advanced
  // by 0, 1 or 2 from values formed in parallel with the lower sum
  logic [COUNTERS-1:0][9:0]  low_sum;
  logic [COUNTERS-1:0][7:0]  high_plus_one;
  logic [COUNTERS-1:0][7:0]  high_plus_two;
  logic [COUNTERS-1:0][15:0] counter_next;

  always_comb begin
    for (int count_index = 0; count_index < COUNTERS; count_index++) begin
      low_sum[count_index]       = {2'd0, counter[count_index][7:0]} + {1'b0, increment[count_index]};
      high_plus_one[count_index] = counter[count_index][15:8] + 8'd1;
      high_plus_two[count_index] = {counter[count_index][15:9] + 7'd1, counter[count_index][8]};
      case (low_sum[count_index][9:8])
        2'd0:    counter_next[count_index][15:8] = counter[count_index][15:8];
        2'd1:    counter_next[count_index][15:8] = high_plus_one[count_index];
        default: counter_next[count_index][15:8] = high_plus_two[count_index];
      endcase
      counter_next[count_index][7:0] = low_sum[count_index][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      for (int count_index = 0; count_index < COUNTERS; count_index++) begin
        if (counter_clear[count_index])
          counter[count_index] <= 16'd0;
        else
          counter[count_index] <= counter_next[count_index];
      end
    end
  end

  // READ VALUE
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [31:0] scratch;

  assign status_value = {25'd0, init_flag, parked, link_up_seen, link_state};

  always_comb begin
    read_value = 32'h0;
    case (index)
      INDEX_ID:      read_value = ID_VALUE;
      INDEX_STATUS:  read_value = status_value;
      INDEX_SCRATCH: read_value = scratch;
      INDEX_CRC_ERRORS, INDEX_RETRAINS, INDEX_INIT_DROPPED, INDEX_RELEASE_DROPPED,
      INDEX_RX_OVERFLOW, INDEX_TX_PACKETS, INDEX_RX_PACKETS, INDEX_REPLAYED:
                     read_value = {16'd0, counter[index - INDEX_CRC_ERRORS]};
      default:       read_value = 32'h0;
    endcase
    if (!address_valid)
      read_value = 32'h0;
  end

  // ACCESS AND RESPONSE
  // Response data and error carry no reset so that a core reset never changes them
  // while the ring node may be sampling; only the killed flag moves, a single bit.
  always_ff @(posedge clk) begin
    if (access) begin
      response_data  <= access_write ? access_data : read_value;
      response_error <= !address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_count     <= 2'd0;
      core_alive      <= 1'b0;
      pending_seen    <= 1'b0;
      core_ack_toggle <= 1'b0;
      response_killed <= 1'b1;
      retrain_request <= 1'b0;
      scratch         <= 32'h0;
    end else begin
      if (!started)
        start_count <= start_count + 2'd1;
      core_alive   <= started;
      pending_seen <= pending && !access;

      // The startup window takes the ring's toggle as answered, so a request cut by
      // the reset is not performed and its answer keeps the killed flag
      if (!started)
        core_ack_toggle <= request_sync;
      else if (access)
        core_ack_toggle <= !core_ack_toggle;

      if (access)
        response_killed <= 1'b0;

      retrain_request <= access && access_write && address_valid
                      && index == INDEX_CONTROL && access_data[0];

      if (access && access_write && address_valid && index == INDEX_SCRATCH)
        scratch <= access_data;
    end
  end

endmodule
