// Receive checker: delineates link words, checks each packet's CRC and keeps the ack count.
module htll_rx_checker
  import htll_pkg::*;
#(
  parameter int PACKET_ENDS = 2
) (
  input  logic              clk,
  input  logic              reset,

  // PHY RECEIVE
  input  logic              phy_rx_valid,
  input  logic [127:0]      phy_rx_data,

  // LINK CONTROL
  input  logic              rx_enable,

  // ACK COUNT AND RECEIVED NOPS
  output logic [7:0]        rx_ack_count,
  output logic              rx_nop_valid,
  output logic [7:0]        rx_nop_ack,
  output logic              rx_nop_ack_valid,      // a good nop without the init bit carried the ack
  output logic [7:0]        rx_nop_ack_first,      // ack count of the earlier nop when two carried one
  output logic              rx_nop_ack_pair,
  output logic              rx_nop_first_init,     // the first good init nop since rx_enable rose
  output logic              rx_nop_disconnect,
  output logic [23:0]       rx_nop_freed,
  output logic              rx_crc_error,
  output logic [2:0]        rx_good_packets,

  // TO THE STORE, WORD STAGE
  output logic              rx_flush,
  output logic [2:0]        rx_segment_allocate,   // new packet with data, needs a buffer
  output logic [2:0][1:0]   rx_segment_channel,
  output logic [2:0]        rx_segment_last_odd,   // last data qword index is odd
  output logic              rx_carry_load,         // a new packet runs into the next word
  output logic [1:0]        rx_carry_segment,
  output logic [1:0]        rx_pair_valid,
  output logic [1:0][1:0]   rx_pair_segment,
  output logic [1:0][2:0]   rx_pair_qword,
  output logic [1:0][63:0]  rx_pair_data,

  // TO THE STORE, COMPARE STAGE
  output logic [1:0]        rx_end_release,        // the ending packet holds a buffer
  output logic [1:0]        rx_end_good,           // good non-nop packet, store its command
  output logic [1:0][1:0]   rx_end_channel,
  output logic [1:0][63:0]  rx_end_command
);

  // A nop with a length field of 3 is bad at one packet end per word
  function automatic logic bad_nop_length(input logic [5:0] code, input logic [1:0] extra);
    return PACKET_ENDS == 1 && code == CMD_NOP && extra == 2'd3;
  endfunction

  // A lengthened nop carries its first extra dword as a long command carries its address
  function automatic logic long_nop(input logic [5:0] code, input logic [1:0] extra);
    return PACKET_ENDS == 1 && code == CMD_NOP && extra != 2'd0;
  endfunction

  // Unknown codes take the shortest length so that delineation goes on, since the packet is bad anyway
  function automatic logic [4:0] link_length(input logic [31:0] first_dword);
    if (!known_command(first_dword[5:0]))
      return 5'd2;
    if (PACKET_ENDS == 1 && first_dword[5:0] == CMD_NOP && !bad_nop_length(first_dword[5:0], first_dword[NOP_EXTRA_LSB +: 2]))
      return 5'd2 + 5'(first_dword[NOP_EXTRA_LSB +: 2]);
    return packet_dwords(first_dword) + 5'd1;
  endfunction

  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  // STAGE 0: PORT REGISTERS
  logic         port_valid;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= phy_rx_valid;
  end

  always_ff @(posedge clk)
    port_data <= phy_rx_data;

  // STAGE 1: DELINEATION
  logic [3:0][31:0] port_lane;
  logic [3:0][4:0]  lane_length;
  logic [3:0][4:0]  remaining_from;   // next word's remaining count for a packet starting at this lane
  logic             word_valid;

  assign port_lane = port_data;
  assign word_valid = port_valid & rx_enable;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_length[lane] = link_length(port_lane[lane]);
  end

  // FILL AT ONE PACKET END PER WORD
  // A lane on fill starts nothing, so the next word starts a packet at lane 0
  logic [3:0] lane_fill;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_fill[lane] = PACKET_ENDS == 1 && port_lane[lane] == FILL_DWORD;
  end

  // Start lanes are resolved from every lane in parallel, so the loop below is one select
  always_comb begin
    remaining_from[3] = lane_length[3] - 5'd1;
    remaining_from[2] = lane_length[2] - 5'd2;
    for (int lane = 2; lane < 4; lane++)
      if (PACKET_ENDS == 1 && lane_fill[lane])
        remaining_from[lane] = 5'd0;
    if (lane_length[1] == 5'd2)
      remaining_from[1] = remaining_from[3];
    else
      remaining_from[1] = lane_length[1] - 5'd3;
    if (PACKET_ENDS == 1 && lane_fill[1])
      remaining_from[1] = 5'd0;
    if (lane_length[0] == 5'd2)
      remaining_from[0] = remaining_from[2];
    else if (lane_length[0] == 5'd3)
      remaining_from[0] = remaining_from[3];
    else
      remaining_from[0] = lane_length[0] - 5'd4;
  end

  logic [4:0]  remaining;          // dwords left of the packet in progress, CRC included
  logic [4:0]  position;           // its dword index at lane 0 of the next word
  logic [31:0] current_first;      // its first dword

  logic        first_new;
  logic        end0_valid;
  logic [1:0]  end0_lane;
  logic        seg1_valid;
  logic [1:0]  seg1_lane;
  logic [5:0]  seg1_after;
  logic        end1_valid;
  logic [1:0]  end1_lane;
  logic        seg2_valid;
  logic [4:0]  next_remaining;
  logic [4:0]  next_position;
  logic [31:0] next_first;
  logic [4:0]  lane0_position;
  logic [31:0] lane0_first;

  always_comb begin
    first_new = remaining == 5'd0;
    if (first_new) begin
      end0_valid = lane_length[0] <= 5'd4;
      end0_lane = lane_length[0][1:0] - 2'd1;
    end else begin
      end0_valid = remaining <= 5'd4;
      end0_lane = remaining[1:0] - 2'd1;
    end
    seg1_valid = end0_valid && end0_lane != 2'd3;
    seg1_lane = end0_lane + 2'd1;
    if (PACKET_ENDS == 1 && lane_fill[seg1_lane])
      seg1_valid = 1'b0;
    seg1_after = {1'b0, lane_length[seg1_lane]} + {4'd0, seg1_lane};
    end1_valid = seg1_valid && seg1_after <= 6'd4;
    end1_lane = seg1_after[1:0] - 2'd1;
    seg2_valid = end1_valid && end1_lane == 2'd2;
  end

  assign lane0_position = first_new ? 5'd0 : position;
  assign lane0_first = first_new ? port_lane[0] : current_first;

  // Lane owners are found here, off the loop, so that stage 2 starts from registers
  logic [3:0][1:0] lane_owner;
  logic [3:0][4:0] lane_index;       // dword index in the owning packet

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_owner[lane] = 2'd0;
      lane_index[lane] = lane0_position + 5'(lane);
      if (seg1_valid && 2'(lane) >= seg1_lane) begin
        lane_owner[lane] = 2'd1;
        lane_index[lane] = 5'(lane) - {3'd0, seg1_lane};
      end
      if (seg2_valid && lane == 3) begin
        lane_owner[lane] = 2'd2;
        lane_index[lane] = 5'd0;
      end
    end
  end

  always_comb begin
    if (remaining >= 5'd4)
      next_remaining = remaining - 5'd4;
    else
      next_remaining = remaining_from[remaining[1:0]];
  end

  always_comb begin
    next_first = current_first;
    next_position = 5'd0;
    if (seg2_valid) begin
      next_first = port_lane[3];
      next_position = 5'd1;
    end else if (seg1_valid && !end1_valid) begin
      next_first = port_lane[seg1_lane];
      next_position = 5'd4 - {3'd0, seg1_lane};
    end else if (!end0_valid) begin
      next_first = lane0_first;
      next_position = lane0_position + 5'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !rx_enable) begin
      remaining <= 5'd0;
      position <= 5'd0;
    end else if (word_valid) begin
      remaining <= next_remaining;
      position <= next_position;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      current_first <= next_first;
  end

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage1_first_new;
  logic [4:0]   stage1_position;
  logic [31:0]  stage1_first;
  logic         stage1_end0_valid;
  logic [1:0]   stage1_end0_lane;
  logic         stage1_seg1_valid;
  logic         stage1_end1_valid;
  logic [1:0]   stage1_end1_lane;
  logic         stage1_seg2_valid;
  logic [3:0][1:0] stage1_lane_owner;
  logic [3:0][4:0] stage1_lane_index;
  logic [31:0]  stage1_seg1_first;
  logic         stage1_fill_broken;    // fill after the first end that does not run to lane 3

  // Fill is valid only directly after an end and only when it runs to lane 3
  if (PACKET_ENDS == 1) begin : one_end_fill
    logic [3:0] fill_to_end;

    always_comb begin
      fill_to_end[3] = lane_fill[3];
      fill_to_end[2] = lane_fill[2] && lane_fill[3];
      fill_to_end[1] = lane_fill[1] && lane_fill[2] && lane_fill[3];
      fill_to_end[0] = &lane_fill;
    end

    always_ff @(posedge clk) begin
      if (reset)
        stage1_fill_broken <= 1'b0;
      else
        stage1_fill_broken <= end0_valid && end0_lane != 2'd3 && lane_fill[seg1_lane] && !fill_to_end[seg1_lane];
    end
  end else begin : more_ends_fill
    assign stage1_fill_broken = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_first_new <= 1'b0;
      stage1_end0_valid <= 1'b0;
      stage1_seg1_valid <= 1'b0;
      stage1_end1_valid <= 1'b0;
      stage1_seg2_valid <= 1'b0;
      stage1_end0_lane <= 2'd0;
      stage1_end1_lane <= 2'd0;
      stage1_position <= 5'd0;
      stage1_lane_owner <= '0;
      stage1_lane_index <= '0;
    end else begin
      stage1_valid <= word_valid;
      stage1_first_new <= first_new;
      stage1_end0_valid <= end0_valid;
      stage1_seg1_valid <= seg1_valid;
      stage1_end1_valid <= end1_valid;
      stage1_seg2_valid <= seg2_valid;
      stage1_end0_lane <= end0_lane;
      stage1_end1_lane <= end1_lane;
      stage1_position <= lane0_position;
      stage1_lane_owner <= lane_owner;
      stage1_lane_index <= lane_index;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= port_data;
    stage1_first <= lane0_first;
    stage1_seg1_first <= port_lane[seg1_lane];
  end

  // STAGE 2: PACKET FIELDS
  // Segment 0 holds lane 0, segment 1 starts after the first end, segment 2 can only start at lane 3
  logic [3:0][31:0] word;
  logic [2:0]       segment_present;
  logic [2:0]       segment_new;
  logic [1:0]       seg1_first_lane;
  logic [2:0][31:0] segment_first;
  logic [2:0]       segment_known;
  logic [2:0]       segment_long;
  logic [2:0]       segment_data;
  logic [1:0]       segment_nop;       // ending segments only
  logic [2:0][3:0]  segment_count;
  logic [2:0][1:0]  segment_channel;
  logic [2:0]       segment_buffer;      // known packet with data

  assign word = stage1_data;

  always_comb begin
    segment_present = {stage1_seg2_valid, stage1_seg1_valid, 1'b1} & {3{stage1_valid}};
    segment_new = {2'b11, stage1_first_new};
    seg1_first_lane = stage1_end0_lane + 2'd1;
    segment_first[0] = stage1_first;
    segment_first[1] = stage1_seg1_first;
    segment_first[2] = word[3];
    for (int segment = 0; segment < 3; segment++) begin
      segment_known[segment] = known_command(segment_first[segment][5:0]);
      segment_long[segment] = long_command(segment_first[segment][5:0]);
      if (bad_nop_length(segment_first[segment][5:0], segment_first[segment][NOP_EXTRA_LSB +: 2]))
        segment_known[segment] = 1'b0;
      if (long_nop(segment_first[segment][5:0], segment_first[segment][NOP_EXTRA_LSB +: 2]))
        segment_long[segment] = 1'b1;
      segment_data[segment] = command_has_data(segment_first[segment][5:0]);
      segment_count[segment] = segment_first[segment][COUNT_LSB +: 4];
      segment_channel[segment] = command_channel(segment_first[segment][5:0]);
      segment_buffer[segment] = segment_known[segment] & segment_data[segment];
    end
    for (int segment = 0; segment < 2; segment++)
      segment_nop[segment] = segment_first[segment][5:0] == CMD_NOP;
  end

  // LANE OWNERS AND DATA PAIRS
  // A pair is an even data dword and the dword after it, written as one 64-bit half
  logic [3:0][4:0] lane_data_index;
  logic [3:0]      lane_pair;
  logic [3:0][2:0] lane_qword;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] owner;
      owner = stage1_lane_owner[lane];
      lane_data_index[lane] = stage1_lane_index[lane] - (segment_long[owner] ? 5'd2 : 5'd1);
      lane_pair[lane] = segment_buffer[owner]
                        && stage1_lane_index[lane] >= (segment_long[owner] ? 5'd2 : 5'd1)
                        && lane_data_index[lane] <= {1'b0, segment_count[owner]}
                        && !lane_data_index[lane][0];
      lane_qword[lane] = lane_data_index[lane][3:1];
    end
  end

  logic        held_valid;             // pair from lane 3 of the last word
  logic [2:0]  held_qword;
  logic [31:0] held_dword;

  logic [3:0]        candidate_valid;  // first slot at lanes -1, 0, 1, 2
  logic [3:0][63:0]  candidate_data;
  logic [3:0][2:0]   candidate_qword;
  logic [3:0][1:0]   candidate_segment;
  logic [1:0]        pair_valid;
  logic [1:0][63:0]  pair_data;
  logic [1:0][2:0]   pair_qword;
  logic [1:0][1:0]   pair_segment;

  always_comb begin
    candidate_valid[0] = held_valid;
    candidate_data[0] = {word[0], held_dword};
    candidate_qword[0] = held_qword;
    candidate_segment[0] = 2'd0;
    for (int lane = 0; lane < 3; lane++) begin
      candidate_valid[lane + 1] = lane_pair[lane];
      candidate_data[lane + 1] = {word[lane + 1], word[lane]};
      candidate_qword[lane + 1] = lane_qword[lane];
      candidate_segment[lane + 1] = stage1_lane_owner[lane];
    end
  end

  // Pairs never share a lane, so at most two complete in a word
  always_comb begin
    pair_valid = 2'b00;
    pair_data = '0;
    pair_qword = '0;
    pair_segment = '0;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (candidate_valid[candidate]) begin
        pair_valid[1] = pair_valid[0];
        pair_data[1] = pair_data[0];
        pair_qword[1] = pair_qword[0];
        pair_segment[1] = pair_segment[0];
        pair_valid[0] = 1'b1;
        pair_data[0] = candidate_data[candidate];
        pair_qword[0] = candidate_qword[candidate];
        pair_segment[0] = candidate_segment[candidate];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !rx_enable)
      held_valid <= 1'b0;
    else if (stage1_valid)
      held_valid <= lane_pair[3];
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      held_qword <= lane_qword[3];
      held_dword <= word[3];
    end
  end

  // COMMAND DWORDS
  // The second dword of a long command that starts at lane 3 is taken from lane 0 of the next word
  logic [31:0]      carry_second;
  logic [1:0][63:0] end_command;
  logic [31:0]      seg0_second;

  always_comb begin
    if (stage1_first_new)
      seg0_second = word[1];
    else if (stage1_position == 5'd1)
      seg0_second = word[0];
    else
      seg0_second = carry_second;
    end_command[0] = {segment_long[0] ? seg0_second : 32'd0, segment_first[0]};
    end_command[1] = {segment_long[1] ? word[seg1_first_lane + 2'd1] : 32'd0, segment_first[1]};
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      if (segment_present[1] && !stage1_end1_valid)
        carry_second <= word[seg1_first_lane + 2'd1];
      else if (!stage1_end0_valid)
        carry_second <= seg0_second;
    end
  end

  // CRC LANE PARTIALS
  logic [3:0][3:0][31:0] lane_partial;
  logic [2:0]            seg0_count;
  logic [31:0]           seg0_partial;
  logic [1:0]            seg1_last;
  logic [1:0]            seg1_count;
  logic [31:0]           seg1_partial;

  htll_crc32_lanes u_crc_lanes (
    .data    (stage1_data),
    .partial (lane_partial)
  );

  always_comb begin
    seg0_count = stage1_end0_valid ? {1'b0, stage1_end0_lane} : 3'd4;
    if (seg0_count == 3'd0)
      seg0_partial = 32'd0;
    else
      seg0_partial = lane_partial[0][2'(seg0_count - 3'd1)];
    seg1_last = stage1_end1_valid ? stage1_end1_lane - 2'd1 : 2'd3;
    seg1_count = seg1_last - seg1_first_lane + 2'd1;
    seg1_partial = lane_partial[seg1_first_lane][seg1_last];
  end

  // STAGE 2 REGISTERS
  logic             stage2_valid;
  logic             stage2_first_new;
  logic [2:0]       stage2_seg0_count;
  logic [31:0]      stage2_seg0_partial;
  logic [1:0]       stage2_seg1_count;
  logic [31:0]      stage2_seg1_partial;
  logic [31:0]      stage2_seg2_partial;
  logic [1:0]       stage2_running;        // segment whose CRC runs into the next word
  logic [1:0]       stage2_end_valid;
  logic [1:0]       stage2_end_known;
  logic [1:0]       stage2_end_nop;
  logic [1:0]       stage2_end_buffer;
  logic [1:0][1:0]  stage2_end_channel;
  logic [1:0][63:0] stage2_end_command;
  logic [1:0][31:0] stage2_end_crc;
  logic             stage2_end_excess;     // more ends in the word than PACKET_ENDS
  logic [1:0]       running_segment;
  logic             carry_new;

  always_comb begin
    running_segment = 2'd0;
    if (segment_present[2])
      running_segment = 2'd2;
    else if (segment_present[1] && !stage1_end1_valid)
      running_segment = 2'd1;
    carry_new = segment_new[running_segment] && (running_segment != 2'd0 || !stage1_end0_valid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_end_valid <= 2'b00;
      stage2_end_excess <= 1'b0;
      rx_flush <= 1'b1;
      rx_segment_allocate <= 3'b000;
      rx_carry_load <= 1'b0;
      rx_pair_valid <= 2'b00;
    end else begin
      stage2_valid <= stage1_valid & rx_enable;
      stage2_end_valid <= {stage1_end1_valid & segment_present[1], stage1_end0_valid} & {2{stage1_valid & rx_enable}};
      stage2_end_excess <= PACKET_ENDS < 2 && stage1_end1_valid && segment_present[1];
      if (PACKET_ENDS == 1 && stage1_fill_broken && stage1_valid && rx_enable) begin
        stage2_end_valid[1] <= 1'b1;
        stage2_end_excess <= 1'b1;
      end
      rx_flush <= !rx_enable;
      rx_segment_allocate <= segment_present & segment_new & segment_buffer & {3{rx_enable}};
      rx_carry_load <= stage1_valid & rx_enable & carry_new;
      rx_pair_valid <= pair_valid & {2{stage1_valid & rx_enable}};
    end
  end

  always_ff @(posedge clk) begin
    stage2_first_new <= stage1_first_new;
    stage2_seg0_count <= seg0_count;
    stage2_seg0_partial <= seg0_partial;
    stage2_seg1_count <= seg1_count;
    stage2_seg1_partial <= seg1_partial;
    stage2_seg2_partial <= lane_partial[3][3];
    stage2_running <= running_segment;
    stage2_end_known <= segment_known[1:0];
    stage2_end_nop <= segment_nop;
    stage2_end_buffer <= segment_buffer[1:0];
    stage2_end_channel <= segment_channel[1:0];
    stage2_end_command <= end_command;
    stage2_end_crc[0] <= word[stage1_end0_lane];
    stage2_end_crc[1] <= word[stage1_end1_lane];
    rx_segment_channel <= segment_channel;
    for (int segment = 0; segment < 3; segment++)
      rx_segment_last_odd[segment] <= segment_count[segment][1];
    rx_carry_segment <= running_segment;
    rx_pair_segment <= pair_segment;
    rx_pair_qword <= pair_qword;
    rx_pair_data <= pair_data;
  end

  // STAGE 3: CRC PER PACKET
  logic [31:0]      crc_running;           // CRC state of the packet that spans words
  logic [31:0]      seg0_start;
  logic [4:0][31:0] seg0_shifted;
  logic [3:0][31:0] fresh_shifted;         // the initial value advanced by 0 to 3 dwords
  logic [31:0]      seg0_state;
  logic [31:0]      seg1_state;
  logic [31:0]      seg2_state;

  always_comb begin
    seg0_start = stage2_first_new ? CRC_INITIAL : crc_running;
    for (int shift = 0; shift < 5; shift++)
      seg0_shifted[shift] = crc32_shift(seg0_start, 3'(shift));
    for (int shift = 0; shift < 4; shift++)
      fresh_shifted[shift] = crc32_shift(CRC_INITIAL, 3'(shift));
    seg0_state = seg0_shifted[stage2_seg0_count] ^ stage2_seg0_partial;
    seg1_state = fresh_shifted[stage2_seg1_count] ^ stage2_seg1_partial;
    seg2_state = fresh_shifted[1] ^ stage2_seg2_partial;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      case (stage2_running)
        2'd1:    crc_running <= seg1_state;
        2'd2:    crc_running <= seg2_state;
        default: crc_running <= seg0_state;
      endcase
    end
  end

  logic [1:0]       stage3_end_valid;
  logic             stage3_end_excess;
  logic [1:0]       stage3_end_known;
  logic [1:0]       stage3_end_nop;
  logic [1:0]       stage3_end_buffer;
  logic [1:0][1:0]  stage3_end_channel;
  logic [1:0][63:0] stage3_end_command;
  logic [1:0][31:0] stage3_end_crc;
  logic [1:0][31:0] stage3_end_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_end_valid <= 2'b00;
      stage3_end_excess <= 1'b0;
    end else begin
      stage3_end_valid <= stage2_end_valid & {2{rx_enable}};
      stage3_end_excess <= stage2_end_excess;
    end
  end

  always_ff @(posedge clk) begin
    stage3_end_known <= stage2_end_known;
    stage3_end_nop <= stage2_end_nop;
    stage3_end_buffer <= stage2_end_buffer;
    stage3_end_channel <= stage2_end_channel;
    stage3_end_command <= stage2_end_command;
    stage3_end_crc <= stage2_end_crc;
    stage3_end_check[0] <= ~seg0_state;
    stage3_end_check[1] <= ~seg1_state;
  end

  // STAGE 4: COMPARE AND COUNT
  logic       dropping;                    // a bad packet was seen, drop until rx_enable falls
  logic       init_received;               // a good init nop was seen since rx_enable rose
  logic [1:0] end_valid;
  logic [1:0] end_bad;
  logic [1:0] end_good;
  logic [1:0] end_sequenced;
  logic [1:0] end_good_nop;
  logic [1:0] end_init;
  logic [1:0] end_first_init;
  logic [1:0] end_freed;                   // nops whose freed counts are reported
  logic [1:0] end_acked;                   // nops whose ack count is reported
  logic       first_bad;
  logic [1:0] sequenced_count;
  logic [7:0] ack_plus_one;
  logic [7:0] ack_plus_two;
  logic [7:0] next_ack_count;
  logic [7:0] nop_ack;
  logic [23:0] nop_freed;

  always_comb begin
    end_valid = stage3_end_valid & {2{rx_enable}};
    for (int slot = 0; slot < 2; slot++)
      end_bad[slot] = end_valid[slot]
                      && (stage3_end_check[slot] != stage3_end_crc[slot] || !stage3_end_known[slot]);
    if (stage3_end_excess && end_valid[1])
      end_bad[1] = 1'b1;
    end_good[0] = end_valid[0] && !end_bad[0] && !dropping;
    end_good[1] = end_valid[1] && !end_bad[1] && !end_bad[0] && !dropping;
    first_bad = !dropping && end_bad != 2'b00;
    end_sequenced = end_good & ~stage3_end_nop;
    end_good_nop = end_good & stage3_end_nop;
    end_init = end_good_nop & {stage3_end_command[1][NOP_INIT_BIT], stage3_end_command[0][NOP_INIT_BIT]};
    end_first_init[0] = end_init[0] && !init_received;
    end_first_init[1] = end_init[1] && !end_init[0] && !init_received;
    sequenced_count = {1'b0, end_sequenced[0]} + {1'b0, end_sequenced[1]};
  end

  // The far side clears its credits on its first init nop, so a nop ahead of it in the word adds none
  assign end_freed = end_good_nop & {1'b1, !end_first_init[1]};

  // The ack count of an init nop may predate the far side's clear, so it is never reported
  assign end_acked = end_good_nop & ~end_init;

  // Both sums are formed from the register so that only a select follows the compare
  assign ack_plus_one = rx_ack_count + 8'd1;
  assign ack_plus_two = rx_ack_count + 8'd2;

  // The first init nop restarts the count, which then holds only the packets behind it in the word.
  // Clearing here, in the cycle the nop is checked, keeps packets sent close behind it in the count.
  always_comb begin
    if (end_first_init[1])
      next_ack_count = 8'd0;
    else if (end_first_init[0])
      next_ack_count = {7'd0, end_sequenced[1]};
    else if (sequenced_count == 2'd2)
      next_ack_count = ack_plus_two;
    else if (sequenced_count == 2'd1)
      next_ack_count = ack_plus_one;
    else
      next_ack_count = rx_ack_count;
  end

  always_comb begin
    nop_ack = end_acked[1] ? stage3_end_command[1][NOP_ACK_LSB +: 8] : stage3_end_command[0][NOP_ACK_LSB +: 8];
    for (int class_index = 0; class_index < 6; class_index++) begin
      nop_freed[4 * class_index +: 4] =
          {2'b00, end_freed[0] ? stage3_end_command[0][NOP_FREED_LSB + 2 * class_index +: 2] : 2'b00}
        + {2'b00, end_freed[1] ? stage3_end_command[1][NOP_FREED_LSB + 2 * class_index +: 2] : 2'b00};
    end

    // Counts of 4 bits, with bits 3:2 in the first extra dword. Slot 1 never holds a good packet here.
    if (PACKET_ENDS == 1)
      for (int class_index = 0; class_index < 6; class_index++)
        nop_freed[4 * class_index +: 4] =
            end_freed[0] ? {stage3_end_command[0][32 + 2 * class_index +: 2],
                            stage3_end_command[0][NOP_FREED_LSB + 2 * class_index +: 2]} : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
      init_received <= 1'b0;
      rx_ack_count <= 8'd0;
      rx_nop_valid <= 1'b0;
      rx_nop_ack <= 8'd0;
      rx_nop_ack_valid <= 1'b0;
      rx_nop_ack_first <= 8'd0;
      rx_nop_ack_pair <= 1'b0;
      rx_nop_first_init <= 1'b0;
      rx_nop_disconnect <= 1'b0;
      rx_nop_freed <= 24'd0;
      rx_crc_error <= 1'b0;
      rx_good_packets <= 3'd0;
      rx_end_release <= 2'b00;
      rx_end_good <= 2'b00;
    end else begin
      dropping <= rx_enable && (dropping || first_bad);
      init_received <= rx_enable && (init_received || end_init != 2'b00);
      rx_ack_count <= next_ack_count;
      rx_nop_valid <= end_good_nop != 2'b00;
      rx_nop_ack <= nop_ack;
      rx_nop_ack_valid <= end_acked != 2'b00;
      rx_nop_ack_first <= stage3_end_command[0][NOP_ACK_LSB +: 8];
      rx_nop_ack_pair <= end_acked == 2'b11;
      rx_nop_first_init <= end_first_init != 2'b00;
      rx_nop_disconnect <= |(end_good_nop & {stage3_end_command[1][NOP_DISCONNECT_BIT], stage3_end_command[0][NOP_DISCONNECT_BIT]});
      rx_nop_freed <= nop_freed;
      rx_crc_error <= first_bad;
      rx_good_packets <= {1'b0, sequenced_count};
      rx_end_release <= end_valid & stage3_end_buffer;
      rx_end_good <= end_sequenced;
    end
  end

  always_ff @(posedge clk) begin
    rx_end_channel <= stage3_end_channel;
    rx_end_command <= stage3_end_command;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      held_pair_in_packet: assert (!(held_valid && stage1_valid && stage1_first_new));
      pair_slots_in_order: assert (!(rx_pair_valid[1] && !rx_pair_valid[0]));
    end
  end

endmodule
