// Transmit framer: retry write, CRC insertion, nop insertion and the PHY transmit port.
module htll_tx_framer
  import htll_pkg::*;
#(
  parameter int PACKET_ENDS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   tx_mode,

  // BEAT FROM THE ARBITER
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_end,
  input  logic [3:0]   beat_start,
  input  logic [1:0]   beat_first,
  input  logic [1:0]   beat_last,
  input  logic         beat_cont,
  input  logic         beat_open,
  input  logic         beat_replayed,
  output logic         beat_take,

  // RETRY WRITE
  output logic         write_valid,
  output logic [127:0] write_data,
  output logic [3:0]   write_start,
  input  logic         write_stall,

  // NOPS
  input  logic [31:0]  nop_dword,
  input  logic [31:0]  nop_crc,
  input  logic [31:0]  filler_dword,
  input  logic [31:0]  filler_crc,
  input  logic         nop_urgent,
  output logic         nop_taken,

  // PHY TRANSMIT
  input  logic         phy_tx_ready,
  output logic         phy_tx_valid,
  output logic [127:0] phy_tx_data,

  // STATUS
  output logic         tx_nop_sent,
  output logic         tx_port_free,      // no word waits at the PHY port
  output logic [2:0]   tx_packets,
  output logic [2:0]   tx_replayed,
  output logic         framer_idle
);

  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    return 3'({2'b00, lanes[0]} + {2'b00, lanes[1]} + {2'b00, lanes[2]} + {2'b00, lanes[3]});
  endfunction

  // CRC state after a run of n dwords that starts a packet, before the run's own partial
  function automatic logic [31:0] start_state(input logic [2:0] dwords);
    return crc32_shift(32'hFFFFFFFF, dwords);
  endfunction

  // Nop dword with its length field set, for a nop of 2 + extra dwords
  function automatic logic [31:0] long_nop(input logic [31:0] dword, input logic [1:0] extra);
    logic [31:0] lengthened;
    lengthened = dword;
    lengthened[NOP_EXTRA_LSB +: 2] = extra;
    return lengthened;
  endfunction

  // CRC of that nop with zero extra dwords
  function automatic logic [31:0] long_nop_crc(input logic [31:0] dword, input logic [1:0] extra);
    logic [31:0] state;
    state = crc32_dword(32'hFFFFFFFF, long_nop(dword, extra));
    for (int index = 0; index < 2; index++)
      if (2'(index) < extra)
        state = crc32_dword(state, 32'h0);
    return ~state;
  endfunction

  localparam int NOP_SPACING = 3;

  logic pipe_enable;

  // PACKING STAGE AND RETRY WRITE
  logic         c_valid;
  logic         c_fresh;
  logic [127:0] c_data;
  logic [3:0]   c_end;
  logic [3:0]   c_start;
  logic [1:0]   c_first;
  logic [1:0]   c_last;
  logic         c_cont;
  logic         c_open;
  logic         c_replayed;

  assign beat_take = pipe_enable && beat_valid && !(write_stall && !beat_cont);

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_fresh <= 1'b0;
    end else begin
      c_fresh <= beat_take;
      if (pipe_enable)
        c_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      c_data     <= beat_data;
      c_end      <= beat_end;
      c_start    <= beat_start;
      c_first    <= beat_first;
      c_last     <= beat_last;
      c_cont     <= beat_cont;
      c_open     <= beat_open;
      c_replayed <= beat_replayed;
    end
  end

  // Every beat is written once, in the cycle after it enters, even if the link is down
  assign write_valid = c_fresh && !c_replayed;
  assign write_data  = c_data;
  assign write_start = c_start;

  // CRC LANES
  logic [3:0][3:0][31:0] partial;
  logic [3:0][1:0]       run_start;
  logic [3:0]            run_cont;        // the run continues the packet of the previous beat
  logic [3:0][2:0]       run_length;
  logic [3:0][31:0]      run_fixed;
  logic [2:0]            cont_length;
  logic [3:0]            valid_lanes;
  logic [7:0][2:0]       select;          // item dword source, bit 2 selects a CRC dword
  logic [3:0]            item_count;
  int                    position;

  htll_crc32_lanes u_crc_lanes (
    .data    (c_data),
    .partial (partial)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      valid_lanes[lane] = 2'(lane) >= c_first && 2'(lane) <= c_last;

    for (int lane = 0; lane < 4; lane++) begin
      run_start[lane] = c_first;
      run_cont[lane]  = c_cont;
      for (int previous = 0; previous < lane; previous++) begin
        if (c_end[previous] && valid_lanes[previous]) begin
          run_start[lane] = 2'(previous + 1);
          run_cont[lane]  = 1'b0;
        end
      end
      run_length[lane] = 3'(lane) - 3'(run_start[lane]) + 3'd1;
      run_fixed[lane]  = partial[run_start[lane]][lane];
      if (!run_cont[lane])
        run_fixed[lane] = run_fixed[lane] ^ start_state(run_length[lane]);
    end

    cont_length = 3'(c_last) - 3'(c_first) + 3'd1;
    for (int lane = 3; lane >= 0; lane--)
      if (c_end[lane] && valid_lanes[lane] && run_cont[lane])
        cont_length = run_length[lane];

    select   = '0;
    position = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (valid_lanes[lane]) begin
        select[position] = {1'b0, 2'(lane)};
        position++;
        if (c_end[lane]) begin
          select[position] = {1'b1, 2'(lane)};
          position++;
        end
      end
    end
    item_count = 4'(position);
  end

  // CRC STAGE REGISTERS
  logic             d_valid;
  logic [127:0]     d_data;
  logic [3:0][31:0] d_fixed;
  logic [3:0]       d_run_cont;
  logic [2:0]       d_cont_length;
  logic [7:0][2:0]  d_select;
  logic [3:0]       d_count;
  logic [1:0]       d_last;
  logic             d_open;
  logic             d_cont;
  logic [2:0]       d_ends;
  logic             d_replayed;

  always_ff @(posedge clk) begin
    if (reset)
      d_valid <= 1'b0;
    else if (pipe_enable)
      d_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    if (pipe_enable && c_valid) begin
      d_data        <= c_data;
      d_fixed       <= run_fixed;
      d_run_cont    <= run_cont;
      d_cont_length <= cont_length;
      d_select      <= select;
      d_count       <= item_count;
      d_last        <= c_last;
      d_open        <= c_open;
      d_cont        <= c_cont;
      d_ends        <= count_lanes(c_end & valid_lanes);
      d_replayed    <= c_replayed;
    end
  end

  // CRC INSERTION
  logic [31:0]      crc_state;           // packet open across beats
  logic [31:0]      shifted;
  logic [3:0][31:0] lane_state;
  logic [7:0][31:0] item;

  always_comb begin
    case (d_cont_length)
      3'd1:    shifted = crc32_shift(crc_state, 3'd1);
      3'd2:    shifted = crc32_shift(crc_state, 3'd2);
      3'd3:    shifted = crc32_shift(crc_state, 3'd3);
      default: shifted = crc32_shift(crc_state, 3'd4);
    endcase
    for (int lane = 0; lane < 4; lane++)
      lane_state[lane] = d_run_cont[lane] ? shifted ^ d_fixed[lane] : d_fixed[lane];
    for (int slot = 0; slot < 8; slot++)
      item[slot] = d_select[slot][2] ? ~lane_state[d_select[slot][1:0]] : d_data[32 * d_select[slot][1:0] +: 32];
  end

  always_ff @(posedge clk) begin
    if (pipe_enable && d_valid && d_open)
      crc_state <= lane_state[d_last];
  end

  logic            e_valid;
  logic [7:0][31:0] e_item;
  logic [3:0]      e_count;
  logic            e_open;
  logic            e_cont;
  logic [2:0]      e_ends;
  logic            e_replayed;

  always_ff @(posedge clk) begin
    if (reset)
      e_valid <= 1'b0;
    else if (pipe_enable)
      e_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    if (pipe_enable && d_valid) begin
      e_item     <= item;
      e_count    <= d_count;
      e_open     <= d_open;
      e_cont     <= d_cont;
      e_ends     <= d_ends;
      e_replayed <= d_replayed;
    end
  end

  // REALIGNMENT AND NOP INSERTION
  logic [6:0][31:0] queue;               // dwords left over from the last word
  logic [6:0]       queue_packet;        // dword belongs to a sequenced packet
  logic [2:0]       queue_count;
  logic             queue_mid;           // the queue ends inside a packet
  logic             drop_cont;           // drop continuations of packets cut by link down
  logic             ready_q;
  logic             running;
  logic             port_free;
  logic             item_usable;
  logic             use_urgent;
  logic             use_item;
  logic             item_taken;
  logic             mid_after;
  logic [3:0]       input_count;
  logic [3:0]       total;
  logic [3:0]       fill_count;
  logic [3:0]       stream_count;
  logic             emit;
  logic             underrun;
  logic             full_nop_fill;
  logic             nop_due;             // enough words since the last full nop
  logic [1:0]       nop_gap;             // words emitted since the last full nop
  logic             item_fits;
  logic [3:0]       item_offset;
  logic [11:0][31:0] stream;
  logic [11:0]      stream_packet;
  logic [9:0][31:0] input_dword;
  logic [9:0]       input_packet;
  logic [3:0][31:0] fill_dword;

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= phy_tx_ready;
  end

  assign running      = tx_mode != 2'd0;
  assign port_free    = !phy_tx_valid || ready_q;
  assign item_usable = e_valid && !(drop_cont && e_cont);

  // An urgent nop goes in at most once every NOP_SPACING words while packets wait, because under
  // traffic in both directions the ack count changes every cycle and a nop in every word would halve
  // the packet rate. The wait adds at most two words to the ack path.
  assign nop_due = nop_gap >= 2'(NOP_SPACING - 1) || !item_usable;

  // LANE DECODE AT ONE PACKET END PER WORD
  // Both placements, with and without the nop for news, are decoded from registers, so that
  // use_urgent only selects between them and stays off the path to pipe_enable.
  logic             news_after_item;     // the nop for news completes the word after the item
  logic [3:0]       plain_offset;        // fill ahead of the item
  logic [3:0]       urgent_offset;       // nop for news and fill ahead of the item
  logic [6:0][31:0] urgent_lead;

  if (PACKET_ENDS == 1) begin : one_end
    logic       short_packet;            // the item is a whole packet of 2 or 3 dwords
    logic [1:0] urgent_extra;
    logic [2:0] urgent_length;
    logic [2:0] urgent_lane;             // lane of the item after the nop
    logic [2:0] urgent_fill;
    logic [2:0] plain_fill;

    always_comb begin
      short_packet = item_usable && !e_cont && !e_open && e_count <= 4'd3;

      news_after_item = item_usable && !e_open && 4'(queue_count) + e_count < 4'd4
                        && (e_cont || queue_count == 3'd0);

      plain_fill = 3'd0;
      if (short_packet && queue_count != 3'd0 && 4'(queue_count) + e_count <= 4'd4)
        plain_fill = 3'd4 - queue_count;
      plain_offset = 4'(plain_fill);

      case (queue_count[1:0])
        2'd1:    urgent_extra = 2'd2;
        2'd2:    urgent_extra = 2'd1;
        default: urgent_extra = 2'd0;
      endcase
      urgent_length = 3'd2 + 3'(urgent_extra);
      urgent_lane   = queue_count == 3'd0 ? 3'd2 : 3'd1;
      urgent_fill   = 3'd0;
      if (short_packet && 4'(urgent_lane) + e_count <= 4'd4)
        urgent_fill = 3'd4 - urgent_lane;
      urgent_offset = 4'(urgent_length) + 4'(urgent_fill);

      for (int index = 0; index < 7; index++)
        urgent_lead[index] = FILL_DWORD;
      urgent_lead[0] = long_nop(nop_dword, urgent_extra);
      case (urgent_extra)
        2'd2: begin
          urgent_lead[1] = 32'h0;
          urgent_lead[2] = 32'h0;
          urgent_lead[3] = long_nop_crc(nop_dword, 2'd2);
        end
        2'd1: begin
          urgent_lead[1] = 32'h0;
          urgent_lead[2] = long_nop_crc(nop_dword, 2'd1);
        end
        default:
          urgent_lead[1] = nop_crc;
      endcase
    end

    // DISCONNECT NOP TAKEN
    // A nop of 3 or 4 dwords can end in the word after its first dword, and the drain for park
    // would withdraw that word. The port therefore reports free for the drain only once the PHY
    // takes a word that holds the CRC of a disconnect nop. Every nop of one cycle carries the
    // same disconnect bit, which filler_dword shows.
    logic nop_end_here;                  // a nop placed now ends in the emitted word
    logic nop_end_next;                  // ... or in the queue
    logic queue_disconnect;              // the queue holds the CRC of a disconnect nop
    logic port_disconnect;               // the word at the port holds one
    logic disconnect_done;

    assign nop_end_here = (use_urgent && queue_count == 3'd0) || (fill_count != 4'd0 && total == 4'd0);
    assign nop_end_next = (use_urgent && queue_count != 3'd0) || (fill_count != 4'd0 && total != 4'd0);

    always_ff @(posedge clk) begin
      if (reset || !running) begin
        queue_disconnect <= 1'b0;
        port_disconnect  <= 1'b0;
        disconnect_done  <= 1'b0;
      end else if (port_free) begin
        port_disconnect  <= emit && (queue_disconnect || (filler_dword[NOP_DISCONNECT_BIT] && nop_end_here));
        queue_disconnect <= emit && filler_dword[NOP_DISCONNECT_BIT] && nop_end_next;
        if (phy_tx_valid && port_disconnect)
          disconnect_done <= 1'b1;
      end
    end

    assign tx_port_free = port_free && (disconnect_done || (phy_tx_valid && port_disconnect));
  end else begin : more_ends
    assign news_after_item = 1'b0;
    assign plain_offset    = 4'd0;
    assign urgent_offset   = 4'd0;
    assign urgent_lead     = '0;
    assign tx_port_free    = port_free;
  end

  always_comb begin
    use_urgent = running && port_free && queue_count < 3'd4 && nop_urgent && nop_due && !queue_mid;
    if (PACKET_ENDS == 1 && news_after_item)
      use_urgent = 1'b0;

    // The item follows an urgent nop in the same word when the queue can hold the rest. At one
    // packet end per word the nop, any fill and the item always fit in 11 dwords.
    item_fits = !use_urgent || (PACKET_ENDS > 1 && 4'(queue_count) + 4'd2 + e_count <= 4'd11);
    if (PACKET_ENDS == 1)
      item_fits = 1'b1;
    use_item  = running && port_free && queue_count < 3'd4 && item_usable && item_fits;

    item_offset  = use_urgent ? 4'd2 : 4'd0;
    input_dword  = '0;
    input_packet = '0;
    if (use_urgent) begin
      input_dword[0] = nop_dword;
      input_dword[1] = nop_crc;
    end
    if (PACKET_ENDS == 1) begin
      item_offset = use_urgent ? urgent_offset : plain_offset;
      for (int index = 0; index < 7; index++)
        if (4'(index) < item_offset)
          input_dword[index] = use_urgent ? urgent_lead[index] : FILL_DWORD;
    end
    for (int index = 0; index < 8; index++) begin
      if (use_item && 4'(index) < e_count) begin
        input_dword[index + int'(item_offset)]  = e_item[index];
        input_packet[index + int'(item_offset)] = 1'b1;
      end
    end
    input_count = item_offset + (use_item ? e_count : 4'd0);

    total     = 4'(queue_count) + input_count;
    mid_after = use_item ? e_open : queue_mid;

    // Empty slots take whole nops, the full nop first unless it went in as urgent
    full_nop_fill = !use_urgent;
    fill_dword[0] = full_nop_fill ? nop_dword : filler_dword;
    fill_dword[1] = full_nop_fill ? nop_crc : filler_crc;
    fill_dword[2] = filler_dword;
    fill_dword[3] = filler_crc;
    fill_count    = 4'd0;
    if (total < 4'd4 && !mid_after)
      fill_count = total <= 4'd1 ? 4'd4 : 4'd2;

    // One nop of 4 dwords completes the word wherever it starts
    if (PACKET_ENDS == 1) begin
      fill_dword[0] = long_nop(full_nop_fill ? nop_dword : filler_dword, 2'd2);
      fill_dword[1] = 32'h0;
      fill_dword[2] = 32'h0;
      fill_dword[3] = full_nop_fill ? long_nop_crc(nop_dword, 2'd2) : long_nop_crc(filler_dword, 2'd2);
      if (fill_count != 4'd0)
        fill_count = 4'd4;
    end
    stream_count = total + fill_count;

    for (int index = 0; index < 12; index++) begin
      stream[index]        = filler_dword;
      stream_packet[index] = 1'b0;
      if (index < int'(queue_count)) begin
        stream[index]        = queue[index];
        stream_packet[index] = queue_packet[index];
      end else if (index - int'(queue_count) < int'(input_count)) begin
        stream[index]        = input_dword[index - int'(queue_count)];
        stream_packet[index] = input_packet[index - int'(queue_count)];
      end else if (index - int'(total) < 4 && index >= int'(total)) begin
        stream[index] = fill_dword[index - int'(total)];
      end
    end

    emit       = running && port_free && stream_count >= 4'd4;
    underrun   = running && port_free && stream_count < 4'd4;
    item_taken = e_valid && (!running || (drop_cont && e_cont) || use_item);
  end

  assign pipe_enable = !e_valid || item_taken;
  assign nop_taken   = emit && (use_urgent || (fill_count != 4'd0 && full_nop_fill));

  always_ff @(posedge clk) begin
    if (reset) begin
      phy_tx_valid <= 1'b0;
      queue_count  <= 3'd0;
      queue_mid    <= 1'b0;
      queue_packet <= '0;
      drop_cont    <= 1'b1;
    end else if (!running) begin
      phy_tx_valid <= 1'b0;
      queue_count  <= 3'd0;
      queue_mid    <= 1'b0;
      queue_packet <= '0;
      drop_cont    <= 1'b1;
    end else if (port_free) begin
      phy_tx_valid <= emit;
      queue_mid    <= mid_after;
      if (use_item && !e_cont)
        drop_cont <= 1'b0;
      if (emit) begin
        queue_count <= 3'(stream_count - 4'd4);
        for (int index = 0; index < 7; index++)
          queue_packet[index] <= stream_packet[index + 4];
      end else begin
        queue_count  <= 3'(stream_count);
        queue_packet <= stream_packet[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && port_free) begin
      if (emit) begin
        phy_tx_data <= stream[3:0];
        for (int index = 0; index < 7; index++)
          queue[index] <= stream[index + 4];
      end else begin
        queue <= stream[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running)
      nop_gap <= 2'd0;
    else if (emit && nop_taken)
      nop_gap <= 2'd0;
    else if (emit && nop_gap != 2'd3)
      nop_gap <= nop_gap + 2'd1;
  end

  // STATUS
  // New packets are counted where they take their sequence numbers, at the retry write, so a
  // packet cut off by link down and sent later by replay is still counted once
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_nop_sent <= 1'b0;
      tx_packets  <= 3'd0;
      tx_replayed <= 3'd0;
      framer_idle <= 1'b1;
    end else begin
      tx_nop_sent <= emit && (use_urgent || fill_count != 4'd0);
      tx_packets  <= write_valid ? count_lanes(c_start) : 3'd0;
      tx_replayed <= use_item && e_replayed ? e_ends : 3'd0;
      framer_idle <= !c_valid && !d_valid && !e_valid && queue_packet == '0 && !beat_valid;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      no_underrun: assert (!underrun);
      item_end_limit: assert (PACKET_ENDS > 1 || !e_valid || e_ends <= 3'd1);
      queue_limit: assert (!(running && port_free) || stream_count <= 4'd11);
    end
  end

endmodule
