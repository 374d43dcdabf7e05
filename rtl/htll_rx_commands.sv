// Receive command queues: one queue per channel over the two command SRAMs, and the hub's command lanes.
module htll_rx_commands
  import htll_pkg::*;
(
  input  logic              clk,                   // command lanes
  input  logic              clk_store,             // everything else
  input  logic              reset,
  input  logic              hub_enable,

  // COMMANDS AFTER THE COMPARE
  input  logic [1:0]        write_valid,
  input  logic [1:0][1:0]   write_channel,
  input  logic [1:0][63:0]  write_command,
  input  logic [1:0][4:0]   write_buffer,
  output logic [2:0]        space_one,             // room for one more command, registered
  output logic [2:0]        space_two,             // room for two more, registered

  // HUB RECEIVE COMMANDS
  output logic [1:0]        hub_rx_command_valid,
  output logic [127:0]      hub_rx_command_data,
  output logic [3:0]        hub_rx_command_channel,
  output logic [9:0]        hub_rx_command_buffer,
  input  logic [2:0]        hub_rx_command_ready,

  // COUNTS
  output logic [2:0][1:0]   slots_freed,
  output logic [2:0][6:0]   slots_free,

  // CLOCK ENABLE TERMS
  output logic              hub_request,           // a ready that meets a waiting command
  output logic              hub_busy               // the next edge of clk_store moves a command
);

  // A command stays in its head until it is taken, so eight entries are needed for one channel to keep both lanes busy
  localparam int HEAD_DEPTH = 8;

  // Each queue takes half its slots in each macro, posted from row 0, then non-posted, then response
  function automatic logic [6:0] queue_size(input logic [1:0] channel);
    case (channel)
      CH_POSTED:    return 7'(POSTED_COMMAND_SLOTS);
      CH_NONPOSTED: return 7'(NONPOSTED_COMMAND_SLOTS);
      default:      return 7'(RESPONSE_COMMAND_SLOTS);
    endcase
  endfunction

  function automatic logic [6:0] queue_base(input logic [1:0] channel);
    case (channel)
      CH_POSTED:    return 7'd0;
      CH_NONPOSTED: return 7'(POSTED_COMMAND_SLOTS / 2);
      default:      return 7'((POSTED_COMMAND_SLOTS + NONPOSTED_COMMAND_SLOTS) / 2);
    endcase
  endfunction

  function automatic logic [6:0] last_row(input logic [1:0] channel);
    return queue_base(channel) + queue_size(channel) / 7'd2 - 7'd1;
  endfunction

  function automatic logic [6:0] next_row(input logic [6:0] row, input logic [1:0] channel);
    if (row == last_row(channel))
      return queue_base(channel);
    return row + 7'd1;
  endfunction

  // Rotating priority over the three channels, with top marking the channel served first
  function automatic logic [2:0] rotate_pick(input logic [2:0] request, input logic [2:0] top);
    logic [2:0] pick;
    for (int channel = 0; channel < 3; channel++) begin
      logic [1:0] previous;
      logic [1:0] following;
      previous = 2'((channel + 2) % 3);
      following = 2'((channel + 1) % 3);
      pick[channel] = request[channel]
                    && (top[channel] || (!request[previous] && (top[previous] || !request[following])));
    end
    return pick;
  endfunction

  // Channel 0 is the number left when neither upper bit is set
  function automatic logic [1:0] channel_number(input logic [2:1] one_hot);
    return {one_hot[2], one_hot[1]};
  endfunction

  // The code field is rebuilt from the channel, which frees bits 5:1 for the buffer number
  function automatic logic [63:0] encode(input logic [63:0] command, input logic [4:0] buffer);
    if (command_has_data(command[5:0]))
      return {command[63:6], buffer, 1'b1};
    return {command[63:6], 4'd0, command[5:0] == CMD_READ, 1'b0};
  endfunction

  function automatic logic [5:0] decoded_code(input logic [1:0] stored, input logic [1:0] channel);
    case (channel)
      CH_POSTED:    return stored[0] ? CMD_POSTED_WRITE : CMD_FENCE;
      CH_NONPOSTED: return stored[0] ? CMD_NP_WRITE : (stored[1] ? CMD_READ : CMD_FLUSH);
      default:      return stored[0] ? CMD_READ_RESPONSE : CMD_TARGET_DONE;
    endcase
  endfunction

  // QUEUE WRITE
  // Entry i of a queue is kept in macro i mod 2 at row base + i / 2, so reads of one channel alternate between the macros
  logic [2:0][6:0] tail_row;
  logic [2:0]      tail_macro;
  logic [2:0][6:0] tail_next_row;
  logic [1:0][6:0] write_row;
  logic [1:0]      write_macro;
  logic [2:0][1:0] channel_writes;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      tail_next_row[channel] = next_row(tail_row[channel], 2'(channel));
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      channel_writes[channel] = {1'b0, write_valid[0] && write_channel[0] == 2'(channel)}
                              + {1'b0, write_valid[1] && write_channel[1] == 2'(channel)};
    end
    write_row[0] = tail_row[write_channel[0]];
    write_macro[0] = tail_macro[write_channel[0]];
    if (write_valid[0] && write_channel[1] == write_channel[0]) begin
      write_row[1] = tail_macro[write_channel[0]] ? tail_next_row[write_channel[0]] : tail_row[write_channel[0]];
      write_macro[1] = !tail_macro[write_channel[0]];
    end else begin
      write_row[1] = tail_row[write_channel[1]];
      write_macro[1] = tail_macro[write_channel[1]];
    end
  end

  logic [1:0]       queued_valid;
  logic [1:0]       queued_macro;
  logic [1:0][6:0]  queued_address;
  logic [1:0][63:0] queued_data;
  logic [1:0][1:0]  queued_channel;

  always_ff @(posedge clk_store) begin
    if (reset)
      queued_valid <= 2'b00;
    else
      queued_valid <= write_valid;
  end

  always_ff @(posedge clk_store) begin
    for (int slot = 0; slot < 2; slot++) begin
      queued_macro[slot] <= write_macro[slot];
      queued_address[slot] <= write_row[slot];
      queued_data[slot] <= encode(write_command[slot], write_buffer[slot]);
      queued_channel[slot] <= write_channel[slot];
    end
  end

  // MACRO WRITE PORTS
  // Two commands of one word can meet on one macro, and the younger then waits one cycle in that macro's holding register
  logic [1:0]       holding_valid;
  logic [1:0][6:0]  holding_address;
  logic [1:0][63:0] holding_data;
  logic [1:0][1:0]  holding_channel;
  logic [1:0]       command_write_enable;
  logic [1:0][6:0]  command_write_address;
  logic [1:0][63:0] command_write_data;
  logic [1:0][1:0]  command_write_channel;
  logic [1:0]       next_holding_valid;
  logic [1:0][6:0]  next_holding_address;
  logic [1:0][63:0] next_holding_data;
  logic [1:0][1:0]  next_holding_channel;
  logic [1:0][1:0]  macro_candidates;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic [1:0] arrivals;
      for (int slot = 0; slot < 2; slot++)
        arrivals[slot] = queued_valid[slot] && queued_macro[slot] == 1'(macro);
      macro_candidates[macro] = {1'b0, holding_valid[macro]} + {1'b0, arrivals[0]} + {1'b0, arrivals[1]};
      command_write_enable[macro] = holding_valid[macro] || arrivals != 2'b00;
      command_write_address[macro] = holding_address[macro];
      command_write_data[macro] = holding_data[macro];
      command_write_channel[macro] = holding_channel[macro];
      next_holding_valid[macro] = 1'b0;
      next_holding_address[macro] = holding_address[macro];
      next_holding_data[macro] = holding_data[macro];
      next_holding_channel[macro] = holding_channel[macro];
      if (!holding_valid[macro]) begin
        if (arrivals[0]) begin
          command_write_address[macro] = queued_address[0];
          command_write_data[macro] = queued_data[0];
          command_write_channel[macro] = queued_channel[0];
        end else begin
          command_write_address[macro] = queued_address[1];
          command_write_data[macro] = queued_data[1];
          command_write_channel[macro] = queued_channel[1];
        end
      end
      if ((holding_valid[macro] && arrivals != 2'b00) || arrivals == 2'b11) begin
        next_holding_valid[macro] = 1'b1;
        next_holding_address[macro] = queued_address[arrivals[1] ? 1 : 0];
        next_holding_data[macro] = queued_data[arrivals[1] ? 1 : 0];
        next_holding_channel[macro] = queued_channel[arrivals[1] ? 1 : 0];
      end
    end
  end

  always_ff @(posedge clk_store) begin
    if (reset)
      holding_valid <= 2'b00;
    else
      holding_valid <= next_holding_valid;
  end

  always_ff @(posedge clk_store) begin
    holding_address <= next_holding_address;
    holding_data <= next_holding_data;
    holding_channel <= next_holding_channel;
  end

  // COMMAND LANES
  // A lane filled now is taken in the next cycle on the hub's ready of this cycle, so the lanes are filled
  // only with channels ready now, and every command presented is taken. A command stays in its head until
  // the edge after its lane cycle. The lane registers are on clk, so a ready that meets a waiting command
  // fills a lane while clk_store is stopped, and hub_request opens clk_store for the edge of the take.
  logic [1:0][2:0] lane_one_hot;          // channel of each lane
  logic [2:0][1:0] on_lanes;              // commands of each channel on the lanes, all taken at the next edge
  logic [2:0]      lane_top;              // channel served first by the next fill
  logic [2:0]      top;                   // rotates every cycle, orders the SRAM reads

  always_ff @(posedge clk_store) begin
    if (reset)
      top <= 3'b001;
    else
      top <= {top[1:0], top[2]};
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++)
      on_lanes[channel] = {1'b0, hub_rx_command_valid[0] && lane_one_hot[0][channel]}
                        + {1'b0, hub_rx_command_valid[1] && lane_one_hot[1][channel]};
  end

  // HEAD BUFFERS
  // The head counts the commands on the lanes too, and the words of the next fill start behind them
  logic [2:0][HEAD_DEPTH-1:0][63:0] head_data;
  logic [2:0][2:0]                  head_first;
  logic [2:0][3:0]                  head_count;
  logic [2:0][3:0]                  waiting;           // head entries not on a lane
  logic [2:0]                       some;
  logic [2:0]                       many;
  logic [2:0][63:0]                 first_source;      // the channel's oldest command off the lanes
  logic [2:0][63:0]                 second_source;     // the one after it

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [2:0] first_slot;
      first_slot = head_first[channel] + {1'b0, on_lanes[channel]};
      waiting[channel] = head_count[channel] - {2'b00, on_lanes[channel]};
      some[channel] = waiting[channel] != 4'd0;
      many[channel] = waiting[channel] > 4'd1;
      first_source[channel] = head_data[channel][first_slot];
      second_source[channel] = head_data[channel][first_slot + 3'd1];
    end
  end

  // LANE PLAN
  // The hub's ready of this cycle arrives late from its port, so the lanes' next content is formed from
  // flip-flops for each of its eight values, and the port's three bits only select among the eight in three
  // levels of two-way multiplexers. Every level is kept, so that synthesis cannot merge the port into the
  // plan's logic.
  typedef struct packed {
    logic [1:0]  valid;
    logic [2:0]  top;                 // lane_top after this fill
    logic [1:0]  lane1_channel;
    logic [1:0]  lane0_channel;
    logic [2:0]  lane1_one_hot;
    logic [2:0]  lane0_one_hot;
    logic [9:0]  buffer;
    logic [127:0] data;
  } lane_plan_t;

  (* keep *)
  lane_plan_t [7:0] plans;
  (* keep *)
  lane_plan_t [3:0] plan_quarters;    // selected by the ready of posted
  (* keep *)
  lane_plan_t [1:0] plan_halves;      // then of non-posted
  (* keep *)
  lane_plan_t       plan;             // then of response

  logic [2:0][63:0] first_word;       // a channel's oldest command off the lanes, as presented
  logic [2:0][63:0] second_word;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      first_word[channel] = {first_source[channel][63:6], decoded_code(first_source[channel][1:0], 2'(channel))};
      second_word[channel] = {second_source[channel][63:6], decoded_code(second_source[channel][1:0], 2'(channel))};
    end
  end

  // Lane 1 serves a second ready channel before a second command of lane 0's, and the next fill starts
  // after the channel served last, so a channel left out by two others is first in the next fill
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      logic [2:0] wanting;
      logic [2:0] lane0_one_hot;
      logic [2:0] others;
      logic [2:0] lane1_first;
      logic [2:0] lane1_second;
      logic [2:0] last;
      wanting = 3'(value) & some & {3{hub_enable}};
      lane0_one_hot = rotate_pick(wanting, lane_top);
      others = wanting & ~lane0_one_hot;
      lane1_first = rotate_pick(others, lane_top);
      lane1_second = others == 3'b000 ? lane0_one_hot & many : 3'b000;
      last = lane1_first != 3'b000 ? lane1_first : lane0_one_hot;
      plans[value].valid = {(lane1_first | lane1_second) != 3'b000, lane0_one_hot != 3'b000};
      plans[value].top = lane0_one_hot != 3'b000 ? {last[1:0], last[2]} : lane_top;
      plans[value].lane0_channel = channel_number(lane0_one_hot[2:1]);
      plans[value].lane1_channel = channel_number(lane1_first[2:1] | lane1_second[2:1]);
      plans[value].lane0_one_hot = lane0_one_hot;
      plans[value].lane1_one_hot = lane1_first | lane1_second;
      plans[value].buffer = '0;
      plans[value].data = '0;
      for (int channel = 0; channel < 3; channel++) begin
        plans[value].data[63:0] = plans[value].data[63:0] | ({64{lane0_one_hot[channel]}} & first_word[channel]);
        plans[value].data[127:64] = plans[value].data[127:64] | ({64{lane1_first[channel]}} & first_word[channel])
                                                              | ({64{lane1_second[channel]}} & second_word[channel]);
        plans[value].buffer[4:0] = plans[value].buffer[4:0] | ({5{lane0_one_hot[channel]}} & first_source[channel][5:1]);
        plans[value].buffer[9:5] = plans[value].buffer[9:5] | ({5{lane1_first[channel]}} & first_source[channel][5:1])
                                                            | ({5{lane1_second[channel]}} & second_source[channel][5:1]);
      end
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++)
      plan_quarters[quarter] = hub_rx_command_ready[0] ? plans[2 * quarter + 1] : plans[2 * quarter];
    for (int half = 0; half < 2; half++)
      plan_halves[half] = hub_rx_command_ready[1] ? plan_quarters[2 * half + 1] : plan_quarters[2 * half];
    plan = hub_rx_command_ready[2] ? plan_halves[1] : plan_halves[0];
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      hub_rx_command_valid <= 2'b00;
      lane_top <= 3'b001;
    end else begin
      hub_rx_command_valid <= plan.valid;
      lane_top <= plan.top;
    end
  end

  always_ff @(posedge clk) begin
    hub_rx_command_data <= plan.data;
    hub_rx_command_buffer <= plan.buffer;
    hub_rx_command_channel <= {plan.lane1_channel, plan.lane0_channel};
    lane_one_hot <= {plan.lane1_one_hot, plan.lane0_one_hot};
  end

  // SRAM READS INTO THE HEADS
  // Head room counts the head and the reads in flight, and is registered so the read decision starts from flip-flops
  logic [2:0][6:0]       read_row;
  logic [2:0]            read_macro;          // macro of the channel's next entry
  logic [2:0][6:0]       read_next_row;
  logic [2:0][3:0]       head_room;
  logic [2:0][1:0][5:0]  written;             // entries in each macro not yet read
  logic [2:0]            arrival_macro;       // macro of a channel's single arrival
  logic                  arrival_older;       // macro 0 holds the older of two reads
  logic [2:0][1:0]       arrival_count;
  logic [1:0][63:0]      command_read_data;
  logic [1:0]            read_grant;
  logic                  read_grant_older;    // macro 0 serves the older of two reads
  logic [1:0][6:0]       read_address;
  logic [2:0][1:0]       channel_reads;

  logic [2:0]      want_first;
  logic [2:0]      want_second;
  logic [2:0]      first_granted;
  logic [2:0]      second_granted;
  logic [1:0]      read_grant_first;   // the macro serves a channel's next entry

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      read_next_row[channel] = next_row(read_row[channel], 2'(channel));
      want_first[channel] = written[channel][read_macro[channel]] != 6'd0 && head_room[channel] != 4'd0;
      want_second[channel] = written[channel][!read_macro[channel]] != 6'd0 && head_room[channel][3:1] != 3'd0;
    end
  end

  // Each macro serves a next entry previous an entry after it, so the arbitration is two levels deep
  logic [1:0][2:0] first_one_hot;
  logic [1:0][2:0] second_one_hot;
  logic [1:0][2:0] grant_one_hot;
  logic [2:0][6:0] far_row;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic [2:0] request;
      for (int channel = 0; channel < 3; channel++)
        request[channel] = want_first[channel] && read_macro[channel] == 1'(macro);
      first_one_hot[macro] = rotate_pick(request, top);
      read_grant_first[macro] = request != 3'b000;
    end
    first_granted = first_one_hot[0] | first_one_hot[1];
    for (int macro = 0; macro < 2; macro++) begin
      logic [2:0] request;
      for (int channel = 0; channel < 3; channel++)
        request[channel] = want_second[channel] && read_macro[channel] != 1'(macro) && first_granted[channel];
      second_one_hot[macro] = rotate_pick(request, top) & {3{!read_grant_first[macro]}};
      grant_one_hot[macro] = first_one_hot[macro] | second_one_hot[macro];
      read_grant[macro] = grant_one_hot[macro] != 3'b000;
    end
    second_granted = second_one_hot[0] | second_one_hot[1];
    read_grant_older = read_grant_first[0];
    for (int channel = 0; channel < 3; channel++) begin
      channel_reads[channel] = {1'b0, first_granted[channel]} + {1'b0, second_granted[channel]};
      far_row[channel] = read_macro[channel] ? read_next_row[channel] : read_row[channel];
    end
    for (int macro = 0; macro < 2; macro++) begin
      read_address[macro] = '0;
      for (int channel = 0; channel < 3; channel++)
        read_address[macro] = read_address[macro]
                            | ({7{first_one_hot[macro][channel]}} & read_row[channel])
                            | ({7{second_one_hot[macro][channel]}} & far_row[channel]);
    end
  end

  always_ff @(posedge clk_store) begin
    if (reset) begin
      arrival_count <= '0;
    end else begin
      arrival_count <= channel_reads;
    end
  end

  always_ff @(posedge clk_store) begin
    for (int channel = 0; channel < 3; channel++)
      arrival_macro[channel] <= grant_one_hot[1][channel];
    arrival_older <= read_grant_older;
  end

  // QUEUE STATE
  // Each count is formed for every value of its latest term, which then only selects
  logic [2:0][1:0]      channel_taken;
  logic [2:0][2:0][6:0] slots_free_taken;
  logic [2:0][2:0]      space_one_taken;
  logic [2:0][2:0]      space_two_taken;
  logic [2:0][1:0][5:0] written_added;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      channel_taken[channel] = on_lanes[channel];
      for (int count = 0; count < 3; count++) begin
        slots_free_taken[channel][count] = slots_free[channel] + {5'd0, channel_taken[channel]} - 7'(count);
        space_one_taken[channel][count] = slots_free_taken[channel][count] != 7'd0;
        space_two_taken[channel][count] = slots_free_taken[channel][count][6:1] != 6'd0;
      end
      for (int macro = 0; macro < 2; macro++)
        written_added[channel][macro] = written[channel][macro]
                                      + {5'd0, command_write_enable[macro] && command_write_channel[macro] == 2'(channel)};
    end
  end

  always_ff @(posedge clk_store) begin
    if (reset) begin
      tail_macro <= '0;
      read_macro <= '0;
      written <= '0;
      slots_freed <= '0;
      for (int channel = 0; channel < 3; channel++) begin
        tail_row[channel] <= queue_base(2'(channel));
        read_row[channel] <= queue_base(2'(channel));
        head_room[channel] <= 4'(HEAD_DEPTH);
        slots_free[channel] <= queue_size(2'(channel));
        space_one[channel] <= 1'b1;
        space_two[channel] <= 1'b1;
      end
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        slots_free[channel] <= slots_free_taken[channel][channel_writes[channel]];
        space_one[channel] <= space_one_taken[channel][channel_writes[channel]];
        space_two[channel] <= space_two_taken[channel][channel_writes[channel]];
        slots_freed[channel] <= channel_taken[channel];
        head_room[channel] <= head_room[channel] + {2'b00, on_lanes[channel]} - {2'b00, channel_reads[channel]};
        if (channel_writes[channel] == 2'd2) begin
          tail_row[channel] <= tail_next_row[channel];
        end else if (channel_writes[channel] == 2'd1) begin
          tail_macro[channel] <= !tail_macro[channel];
          if (tail_macro[channel])
            tail_row[channel] <= tail_next_row[channel];
        end
        if (channel_reads[channel] == 2'd2) begin
          read_row[channel] <= read_next_row[channel];
        end else if (channel_reads[channel] == 2'd1) begin
          read_macro[channel] <= !read_macro[channel];
          if (read_macro[channel])
            read_row[channel] <= read_next_row[channel];
        end
        for (int macro = 0; macro < 2; macro++) begin
          if (grant_one_hot[macro][channel])
            written[channel][macro] <= written_added[channel][macro] - 6'd1;
          else
            written[channel][macro] <= written_added[channel][macro];
        end
      end
    end
  end

  // HEAD STATE
  // Arrivals of one channel land in queue order behind what the head already holds
  always_ff @(posedge clk_store) begin
    if (reset) begin
      head_first <= '0;
      head_count <= '0;
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        head_first[channel] <= head_first[channel] + {1'b0, on_lanes[channel]};
        head_count[channel] <= head_count[channel] + {2'b00, arrival_count[channel]} - {2'b00, on_lanes[channel]};
      end
    end
  end

  always_ff @(posedge clk_store) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [2:0] slot;
      logic [2:0] next_slot;
      slot = head_first[channel] + head_count[channel][2:0];
      next_slot = slot + 3'd1;
      if (arrival_count[channel] == 2'd2) begin
        head_data[channel][slot] <= command_read_data[arrival_older ? 0 : 1];
        head_data[channel][next_slot] <= command_read_data[arrival_older ? 1 : 0];
      end else if (arrival_count[channel] == 2'd1) begin
        head_data[channel][slot] <= command_read_data[arrival_macro[channel]];
      end
    end
  end

  // CLOCK ENABLE TERMS
  // A ready that meets a waiting command fills a lane, whose take at the next edge frees its slot, moves
  // its head and lets the head read the SRAMs. The take, each later step and the freed pulse are terms of
  // hub_busy. The rotation of top is left out, since it only orders the SRAM reads.
  assign hub_request = (hub_rx_command_ready & some) != 3'b000;
  assign hub_busy    = hub_rx_command_valid != 2'b00 || read_grant != 2'b00 || arrival_count != '0 ||
                       slots_freed != '0;

  // COMMAND SRAMS
  htll_sram_128x64_2p u_rx_command_0 (
    .clk           (clk_store),
    .read_enable   (read_grant[0]),
    .read_address  (read_address[0]),
    .read_data     (command_read_data[0]),
    .write_enable  (command_write_enable[0]),
    .write_address (command_write_address[0]),
    .write_data    (command_write_data[0])
  );

  htll_sram_128x64_2p u_rx_command_1 (
    .clk           (clk_store),
    .read_enable   (read_grant[1]),
    .read_address  (read_address[1]),
    .read_data     (command_read_data[1]),
    .write_enable  (command_write_enable[1]),
    .write_address (command_write_address[1]),
    .write_data    (command_write_data[1])
  );

  // ASSERTIONS
  always_ff @(posedge clk_store) begin
    if (!reset) begin
      for (int slot = 0; slot < 2; slot++)
        assert (!write_valid[slot] || write_channel[slot] != 2'd3);
      first_write_has_room: assert (!write_valid[0] || space_one[write_channel[0]]);
      second_write_has_room: assert (!write_valid[1] || (write_valid[0] && write_channel[0] == write_channel[1]
                                                           ? space_two[write_channel[1]] : space_one[write_channel[1]]));
      for (int macro = 0; macro < 2; macro++)
        assert (macro_candidates[macro] <= 2'd2);
      for (int channel = 0; channel < 3; channel++) begin
        assert (head_room[channel] <= 4'(HEAD_DEPTH));
        assert (head_count[channel] <= 4'(HEAD_DEPTH));
        assert ({2'b00, on_lanes[channel]} <= head_count[channel]);
        assert (slots_free[channel] <= queue_size(2'(channel)));
        assert (space_one[channel] == (slots_free[channel] != 7'd0));
        assert (space_two[channel] == (slots_free[channel] > 7'd1));
      end
    end
  end

endmodule
