// Receive data buffers: free lists, packet data writes and the hub's read and release ports.
module htll_rx_buffers
  import htll_pkg::*;
(
  input  logic              clk,                 // hub port registers
  input  logic              clk_store,           // everything else
  input  logic              reset,
  input  logic              hub_enable,

  // CHECKER WORD STAGE
  input  logic              rx_flush,
  input  logic [2:0]        rx_segment_allocate,
  input  logic [2:0][1:0]   rx_segment_channel,
  input  logic [2:0]        rx_segment_last_odd,
  input  logic              rx_carry_load,
  input  logic [1:0]        rx_carry_segment,
  input  logic [1:0]        rx_pair_valid,
  input  logic [1:0][1:0]   rx_pair_segment,
  input  logic [1:0][2:0]   rx_pair_qword,
  input  logic [1:0][63:0]  rx_pair_data,

  // PACKET ENDS
  input  logic [1:0]        rx_end_release,
  output logic [1:0][4:0]   end_buffer,
  output logic [1:0]        end_buffer_ok,
  input  logic [1:0]        end_commit,

  // HUB DATA READ
  input  logic              hub_rx_read_valid,
  input  logic [1:0]        hub_rx_read_channel,
  input  logic [4:0]        hub_rx_read_buffer,
  input  logic [1:0]        hub_rx_read_word,
  output logic [127:0]      hub_rx_read_data,
  output logic              hub_rx_read_data_valid,

  // HUB BUFFER RELEASE
  input  logic              hub_release_valid,
  input  logic [1:0]        hub_release_channel,
  input  logic [4:0]        hub_release_buffer,

  // COUNTS
  output logic [2:0]        buffers_freed,
  output logic [2:0][5:0]   buffers_free,
  output logic              release_dropped,

  // CLOCK ENABLE TERMS
  output logic              hub_request,         // a read or release at the ports
  output logic              hub_busy             // the next edge of clk_store moves a read or release
);

  // Lowest clear bit as {found, index}, built as a tree to keep the depth at five muxes
  function automatic logic [5:0] lowest_clear(input logic [31:0] bits);
    logic [15:0]      found_2;
    logic [15:0]      index_2;
    logic [7:0]       found_4;
    logic [7:0][1:0]  index_4;
    logic [3:0]       found_8;
    logic [3:0][2:0]  index_8;
    logic [1:0]       found_16;
    logic [1:0][3:0]  index_16;
    for (int node = 0; node < 16; node++) begin
      found_2[node] = !bits[2 * node] || !bits[2 * node + 1];
      index_2[node] = bits[2 * node];
    end
    for (int node = 0; node < 8; node++) begin
      found_4[node] = found_2[2 * node] || found_2[2 * node + 1];
      index_4[node] = found_2[2 * node] ? {1'b0, index_2[2 * node]} : {1'b1, index_2[2 * node + 1]};
    end
    for (int node = 0; node < 4; node++) begin
      found_8[node] = found_4[2 * node] || found_4[2 * node + 1];
      index_8[node] = found_4[2 * node] ? {1'b0, index_4[2 * node]} : {1'b1, index_4[2 * node + 1]};
    end
    for (int node = 0; node < 2; node++) begin
      found_16[node] = found_8[2 * node] || found_8[2 * node + 1];
      index_16[node] = found_8[2 * node] ? {1'b0, index_8[2 * node]} : {1'b1, index_8[2 * node + 1]};
    end
    return {found_16[0] || found_16[1], found_16[0] ? {1'b0, index_16[0]} : {1'b1, index_16[1]}};
  endfunction

  function automatic logic [31:0] reversed(input logic [31:0] bits);
    logic [31:0] result;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      result[bit_index] = bits[31 - bit_index];
    return result;
  endfunction

  // BUFFER STATE
  logic [2:0][31:0] busy;          // allocated to the hub or reserved by a packet in the checker
  logic [2:0][31:0] reserved;
  logic [2:0][31:0] swap;          // the buffer's low half sits in the odd macro of the pair
  logic [2:0]       toggle;        // swap for the channel's next packet

  // FREE BUFFER SEARCH
  logic [2:0]      free_found;
  logic [2:0][4:0] free_low;
  logic [2:0][4:0] free_high;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      // The found bit of the downward search repeats that of the upward one
      /* verilator lint_off UNUSEDSIGNAL */
      logic [5:0] high;
      /* verilator lint_on UNUSEDSIGNAL */
      {free_found[channel], free_low[channel]} = lowest_clear(busy[channel]);
      high = lowest_clear(reversed(busy[channel]));
      free_high[channel] = ~high[4:0];
    end
  end

  // ALLOCATION
  // At most two packets with data start in a word, and a second one of the same channel takes the highest free buffer
  logic       first_request;
  logic       second_request;
  logic [1:0] first_channel;
  logic [1:0] second_channel;
  logic       first_last_odd;
  logic       second_last_odd;
  logic       first_ok;
  logic       second_ok;
  logic [4:0] first_buffer;
  logic [4:0] second_buffer;
  logic       first_swap;
  logic       second_swap;
  logic       same_channel;

  always_comb begin
    first_request = rx_segment_allocate != 3'b000;
    second_request = rx_segment_allocate[0] && rx_segment_allocate[1];
    first_channel = rx_segment_channel[0];
    first_last_odd = rx_segment_last_odd[0];
    if (!rx_segment_allocate[0]) begin
      first_channel = rx_segment_allocate[1] ? rx_segment_channel[1] : rx_segment_channel[2];
      first_last_odd = rx_segment_allocate[1] ? rx_segment_last_odd[1] : rx_segment_last_odd[2];
    end
    second_channel = rx_segment_channel[1];
    second_last_odd = rx_segment_last_odd[1];
    same_channel = second_channel == first_channel;

    first_ok = first_request && free_found[first_channel];
    first_buffer = free_low[first_channel];
    first_swap = toggle[first_channel];

    // Consecutive packets of a channel start on opposite macros, so a packet's last pair and the next one's first never meet
    if (same_channel) begin
      second_ok = second_request && free_found[second_channel] && free_low[second_channel] != free_high[second_channel];
      second_buffer = free_high[second_channel];
      second_swap = !(first_swap ^ first_last_odd);
    end else begin
      second_ok = second_request && free_found[second_channel];
      second_buffer = free_low[second_channel];
      second_swap = toggle[second_channel];
    end
  end

  // SEGMENT BUFFERS
  logic [2:0][4:0] segment_buffer;
  logic [2:0]      segment_ok;
  logic [2:0]      segment_swap;

  always_comb begin
    segment_buffer = {3{first_buffer}};
    segment_ok = {3{first_ok}} & rx_segment_allocate;
    segment_swap = {3{first_swap}};
    if (rx_segment_allocate[0]) begin
      segment_buffer[1] = second_buffer;
      segment_ok[1] = second_ok && rx_segment_allocate[1];
      segment_swap[1] = second_swap;
    end
  end

  logic       carry_ok;            // buffer of the packet running into the next word
  logic [4:0] carry_buffer;
  logic       carry_swap;
  logic [1:0] carry_channel;

  always_ff @(posedge clk_store) begin
    if (reset || rx_flush)
      carry_ok <= 1'b0;
    else if (rx_carry_load)
      carry_ok <= segment_ok[rx_carry_segment];
  end

  always_ff @(posedge clk_store) begin
    if (rx_carry_load) begin
      carry_buffer <= segment_buffer[rx_carry_segment];
      carry_swap <= segment_swap[rx_carry_segment];
      carry_channel <= rx_segment_channel[rx_carry_segment];
    end
  end

  // DATA PAIR WRITES
  logic [1:0]      pair_write;
  logic [1:0][2:0] pair_macro;
  logic [1:0][6:0] pair_address;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [1:0] segment;
      logic       fresh;
      logic       ok;
      logic [4:0] buffer;
      logic       buffer_swap;
      logic [1:0] channel;
      segment = rx_pair_segment[pair];
      fresh = rx_segment_allocate[segment];
      ok = fresh ? segment_ok[segment] : carry_ok;
      buffer = fresh ? segment_buffer[segment] : carry_buffer;
      buffer_swap = fresh ? segment_swap[segment] : carry_swap;
      channel = fresh ? rx_segment_channel[segment] : carry_channel;
      pair_write[pair] = rx_pair_valid[pair] && ok;
      pair_macro[pair] = {channel, rx_pair_qword[pair][0] ^ buffer_swap};
      pair_address[pair] = {buffer, rx_pair_qword[pair][2:1]};
    end
  end

  // The pair words are kept once and each macro registers only which of them it takes
  logic [5:0]       data_write_enable;
  logic [5:0][6:0]  data_write_address;
  logic [5:0]       data_write_second;
  logic [1:0][63:0] data_write_pair;
  logic [5:0][63:0] data_write_data;

  always_ff @(posedge clk_store) begin
    if (reset) begin
      data_write_enable <= 6'd0;
    end else begin
      for (int macro = 0; macro < 6; macro++)
        data_write_enable[macro] <= (pair_write[0] && pair_macro[0] == 3'(macro))
                                  || (pair_write[1] && pair_macro[1] == 3'(macro));
    end
  end

  always_ff @(posedge clk_store) begin
    data_write_pair <= rx_pair_data;
    for (int macro = 0; macro < 6; macro++) begin
      data_write_second[macro] <= pair_write[1] && pair_macro[1] == 3'(macro);
      if (pair_write[1] && pair_macro[1] == 3'(macro))
        data_write_address[macro] <= pair_address[1];
      else
        data_write_address[macro] <= pair_address[0];
    end
  end

  always_comb begin
    for (int macro = 0; macro < 6; macro++)
      data_write_data[macro] = data_write_pair[data_write_second[macro]];
  end

  // PACKETS IN THE CHECKER
  // Buffers are handed out in packet order and come back in the same order at the compare stage.
  // The list shifts toward entry 0, so the two packet ends of a word read fixed registers.
  localparam int PENDING_DEPTH = 8;

  logic [PENDING_DEPTH-1:0][1:0] pending_channel;
  logic [PENDING_DEPTH-1:0][4:0] pending_buffer;
  logic [PENDING_DEPTH-1:0]      pending_ok;
  logic [3:0]                    pending_count;
  logic [1:0]                    pending_pops;
  logic [3:0]                    pending_remaining;
  logic [1:0][1:0]               end_channel;

  always_comb begin
    pending_pops = {1'b0, rx_end_release[0]} + {1'b0, rx_end_release[1]};
    pending_remaining = pending_count - {2'b00, pending_pops};
    end_buffer[0] = pending_buffer[0];
    end_buffer_ok[0] = pending_ok[0];
    end_channel[0] = pending_channel[0];
    end_buffer[1] = rx_end_release[0] ? pending_buffer[1] : pending_buffer[0];
    end_buffer_ok[1] = rx_end_release[0] ? pending_ok[1] : pending_ok[0];
    end_channel[1] = rx_end_release[0] ? pending_channel[1] : pending_channel[0];
  end

  always_ff @(posedge clk_store) begin
    if (reset || rx_flush)
      pending_count <= 4'd0;
    else
      pending_count <= pending_remaining + {3'd0, first_request} + {3'd0, second_request};
  end

  always_ff @(posedge clk_store) begin
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      if (4'(entry) < pending_remaining) begin
        if (pending_pops == 2'd1) begin
          pending_channel[entry] <= pending_channel[(entry + 1) % PENDING_DEPTH];
          pending_buffer[entry] <= pending_buffer[(entry + 1) % PENDING_DEPTH];
          pending_ok[entry] <= pending_ok[(entry + 1) % PENDING_DEPTH];
        end else if (pending_pops == 2'd2) begin
          pending_channel[entry] <= pending_channel[(entry + 2) % PENDING_DEPTH];
          pending_buffer[entry] <= pending_buffer[(entry + 2) % PENDING_DEPTH];
          pending_ok[entry] <= pending_ok[(entry + 2) % PENDING_DEPTH];
        end
      end else if (4'(entry) == pending_remaining) begin
        if (first_request) begin
          pending_channel[entry] <= first_channel;
          pending_buffer[entry] <= first_buffer;
          pending_ok[entry] <= first_ok;
        end
      end else if (4'(entry) == pending_remaining + 4'd1) begin
        if (second_request) begin
          pending_channel[entry] <= second_channel;
          pending_buffer[entry] <= second_buffer;
          pending_ok[entry] <= second_ok;
        end
      end
    end
  end

  // RELEASE PORT
  // The port register takes a release only in a cycle of hub_core_ready
  logic       release_valid;
  logic [1:0] release_channel;
  logic [4:0] release_buffer;
  logic       release_free;
  logic       release_drop;

  always_ff @(posedge clk) begin
    if (reset)
      release_valid <= 1'b0;
    else
      release_valid <= hub_release_valid && hub_enable;
  end

  always_ff @(posedge clk) begin
    release_channel <= hub_release_channel;
    release_buffer <= hub_release_buffer;
  end

  // A reserved buffer is not yet known to the hub, so its release is dropped like that of a free one
  always_comb begin
    release_free = 1'b0;
    if (release_channel != 2'd3)
      release_free = busy[release_channel][release_buffer] && !reserved[release_channel][release_buffer];
    release_free = release_free && release_valid;
    release_drop = release_valid && !release_free;
  end

  // BUFFER STATE UPDATE
  logic [2:0][31:0] next_busy;
  logic [2:0][31:0] next_reserved;
  logic [2:0]       channel_freed;
  logic [2:0][1:0]  channel_commits;
  logic [2:0][2:0][5:0] buffers_free_left;   // count after the release, for each number of commits

  always_comb begin
    next_busy = busy;
    next_reserved = reserved;
    for (int channel = 0; channel < 3; channel++) begin
      channel_freed[channel] = release_free && release_channel == 2'(channel);
      channel_commits[channel] = {1'b0, end_commit[0] && end_channel[0] == 2'(channel)}
                               + {1'b0, end_commit[1] && end_channel[1] == 2'(channel)};
      for (int count = 0; count < 3; count++)
        buffers_free_left[channel][count] = buffers_free[channel] + {5'd0, channel_freed[channel]} - 6'(count);
    end

    if (first_ok) begin
      next_busy[first_channel][first_buffer] = 1'b1;
      next_reserved[first_channel][first_buffer] = 1'b1;
    end
    if (second_ok) begin
      next_busy[second_channel][second_buffer] = 1'b1;
      next_reserved[second_channel][second_buffer] = 1'b1;
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (rx_end_release[slot] && end_buffer_ok[slot]) begin
        next_reserved[end_channel[slot]][end_buffer[slot]] = 1'b0;
        if (!end_commit[slot])
          next_busy[end_channel[slot]][end_buffer[slot]] = 1'b0;
      end
    end

    if (channel_freed != 3'b000)
      next_busy[release_channel][release_buffer] = 1'b0;

    // Packets cut off by link down never reach the compare stage. The flush works on the
    // updated bits, so that a release in the same cycle is not undone.
    if (rx_flush) begin
      next_busy = next_busy & ~next_reserved;
      next_reserved = '0;
    end
  end

  always_ff @(posedge clk_store) begin
    if (reset) begin
      busy <= '0;
      reserved <= '0;
      toggle <= 3'b000;
      buffers_freed <= 3'b000;
      release_dropped <= 1'b0;
      for (int channel = 0; channel < 3; channel++)
        buffers_free[channel] <= 6'(DATA_BUFFERS);
    end else begin
      busy <= next_busy;
      reserved <= next_reserved;
      buffers_freed <= channel_freed;
      release_dropped <= release_drop;
      for (int channel = 0; channel < 3; channel++) begin
        buffers_free[channel] <= buffers_free_left[channel][channel_commits[channel]];
        if (second_request && second_channel == 2'(channel))
          toggle[channel] <= !(second_swap ^ second_last_odd);
        else if (first_request && first_channel == 2'(channel))
          toggle[channel] <= !(first_swap ^ first_last_odd);
      end
    end
  end

  always_ff @(posedge clk_store) begin
    if (first_ok)
      swap[first_channel][first_buffer] <= first_swap;
    if (second_ok)
      swap[second_channel][second_buffer] <= second_swap;
  end

  // HUB READ PORT
  // Port register, SRAM and output register, so data leaves three cycles after the request.
  // The port register takes a request only in a cycle of hub_core_ready.
  logic             read_request;
  logic [1:0]       read_channel;
  logic [4:0]       read_buffer;
  logic [1:0]       read_word;
  logic             read_active;
  logic [5:0]       data_read_enable;
  logic [5:0][63:0] data_read_data;
  logic             read_pending;
  logic [1:0]       read_pending_channel;
  logic             read_pending_swap;

  always_ff @(posedge clk) begin
    if (reset)
      read_request <= 1'b0;
    else
      read_request <= hub_rx_read_valid && hub_enable;
  end

  always_ff @(posedge clk) begin
    read_channel <= hub_rx_read_channel;
    read_buffer <= hub_rx_read_buffer;
    read_word <= hub_rx_read_word;
  end

  assign read_active = read_request && read_channel != 2'd3;

  always_comb begin
    for (int macro = 0; macro < 6; macro++)
      data_read_enable[macro] = read_active && read_channel == 2'(macro / 2);
  end

  always_ff @(posedge clk_store) begin
    if (reset) begin
      read_pending <= 1'b0;
      hub_rx_read_data_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      hub_rx_read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_store) begin
    read_pending_channel <= read_channel;
    read_pending_swap <= read_channel != 2'd3 && swap[read_channel][read_buffer];
  end

  always_ff @(posedge clk_store) begin
    case (read_pending_channel)
      2'd0:    hub_rx_read_data <= read_pending_swap ? {data_read_data[0], data_read_data[1]} : {data_read_data[1], data_read_data[0]};
      2'd1:    hub_rx_read_data <= read_pending_swap ? {data_read_data[2], data_read_data[3]} : {data_read_data[3], data_read_data[2]};
      default: hub_rx_read_data <= read_pending_swap ? {data_read_data[4], data_read_data[5]} : {data_read_data[5], data_read_data[4]};
    endcase
  end

  // CLOCK ENABLE TERMS
  // A read takes clk_store for three edges behind its port register and a release for two
  assign hub_request = hub_rx_read_valid || hub_release_valid;
  assign hub_busy    = read_request || read_pending || hub_rx_read_data_valid ||
                       release_valid || buffers_freed != 3'b000 || release_dropped;

  // DATA SRAMS
  htll_sram_128x64_2p u_rx_data_0 (
    .clk           (clk_store),
    .read_enable   (data_read_enable[0]),
    .read_address  ({read_buffer, read_word}),
    .read_data     (data_read_data[0]),
    .write_enable  (data_write_enable[0]),
    .write_address (data_write_address[0]),
    .write_data    (data_write_data[0])
  );

  htll_sram_128x64_2p u_rx_data_1 (
    .clk           (clk_store),
    .read_enable   (data_read_enable[1]),
    .read_address  ({read_buffer, read_word}),
    .read_data     (data_read_data[1]),
    .write_enable  (data_write_enable[1]),
    .write_address (data_write_address[1]),
    .write_data    (data_write_data[1])
  );

  htll_sram_128x64_2p u_rx_data_2 (
    .clk           (clk_store),
    .read_enable   (data_read_enable[2]),
    .read_address  ({read_buffer, read_word}),
    .read_data     (data_read_data[2]),
    .write_enable  (data_write_enable[2]),
    .write_address (data_write_address[2]),
    .write_data    (data_write_data[2])
  );

  htll_sram_128x64_2p u_rx_data_3 (
    .clk           (clk_store),
    .read_enable   (data_read_enable[3]),
    .read_address  ({read_buffer, read_word}),
    .read_data     (data_read_data[3]),
    .write_enable  (data_write_enable[3]),
    .write_address (data_write_address[3]),
    .write_data    (data_write_data[3])
  );

  htll_sram_128x64_2p u_rx_data_4 (
    .clk           (clk_store),
    .read_enable   (data_read_enable[4]),
    .read_address  ({read_buffer, read_word}),
    .read_data     (data_read_data[4]),
    .write_enable  (data_write_enable[4]),
    .write_address (data_write_address[4]),
    .write_data    (data_write_data[4])
  );

  htll_sram_128x64_2p u_rx_data_5 (
    .clk           (clk_store),
    .read_enable   (data_read_enable[5]),
    .read_address  ({read_buffer, read_word}),
    .read_data     (data_read_data[5]),
    .write_enable  (data_write_enable[5]),
    .write_address (data_write_address[5]),
    .write_data    (data_write_data[5])
  );

  // ASSERTIONS
  always_ff @(posedge clk_store) begin
    if (!reset) begin
      pair_macros_differ: assert (!(pair_write[0] && pair_write[1] && pair_macro[0] == pair_macro[1]));
      allocation_on_free_buffer: assert (!(first_ok && busy[first_channel][first_buffer]));
      second_allocation_on_free_buffer: assert (!(second_ok && busy[second_channel][second_buffer]));
      no_third_start: assert (!(rx_segment_allocate[2] && rx_segment_allocate[1:0] != 2'b00));
      pending_not_full: assert (pending_remaining + {3'd0, first_request} + {3'd0, second_request} <= 4'(PENDING_DEPTH));
      pop_only_pending: assert (pending_count >= {2'b00, pending_pops});
      for (int channel = 0; channel < 3; channel++) begin
        assert (buffers_free[channel] <= 6'(DATA_BUFFERS));
        assert ((reserved[channel] & ~busy[channel]) == 32'd0);
      end
    end
  end

endmodule
