// Port register, beat queue and registered head of one hub transmit stream.
module htll_tx_channel
  import htll_pkg::*;
#(
  parameter int PACKET_ENDS = 2,
  parameter int DEPTH       = 6
) (
  input  logic         clk,
  input  logic         reset,

  // HUB STREAM
  input  logic         hub_valid,
  output logic         hub_ready,
  input  logic [127:0] hub_data,
  input  logic [3:0]   hub_end,

  // ROOM
  input  logic         accept,            // retry room and hub_accept for the next cycle
  output logic         hub_seen,          // hub_valid registered
  output logic         port_busy,         // a beat waits in the port register
  output logic [2:0]   entering_starts,   // packet starts of the beat in the port register
  output logic [2:0]   entering_words,    // retry words it may take
  output logic         packet_unfinished, // a packet is open and no beat can be taken this cycle

  // QUEUE HEAD
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [3:0]   head_end,
  output logic [3:0]   head_start,        // lanes that start a packet
  output logic [1:0]   head_first,
  output logic [1:0]   head_last,
  output logic         head_cont,         // lane 0 continues a packet
  output logic         head_complete,     // the end of the head packet is queued
  output logic [2:0]   head_commands,     // starts at or after head_first
  output logic [2:0]   head_data_commands,
  output logic [2:0]   head_ends,         // ends at or after head_first
  output logic [1:0]   head_first_end,    // lowest end lane, or head_last without an end
  output logic         head_first_data,   // the packet starting at head_first carries data
  output logic [2:0]   head_spare_words,  // retry words counted for the head beyond those it still needs
  input  logic         pop,
  input  logic         trim,              // lanes up to trim_first - 1 taken, rest kept
  input  logic [1:0]   trim_first
);

  localparam int STORE_DEPTH = DEPTH - 1;

  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    return 3'({2'b00, lanes[0]} + {2'b00, lanes[1]} + {2'b00, lanes[2]} + {2'b00, lanes[3]});
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return slot == 3'(STORE_DEPTH - 1) ? 3'd0 : slot + 3'd1;
  endfunction

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   ends;
    logic [3:0]   starts;
    logic [1:0]   last;
    logic         cont;
    logic [2:0]   commands;
    logic [2:0]   data_commands;
    logic [2:0]   end_count;
    logic [1:0]   first_end;
    logic [3:0]   data_starts;
    logic         first_data;
  } entry_t;

  // PORT REGISTER
  logic         port_valid;
  logic [127:0] port_data;
  logic [3:0]   port_end;
  logic         take;

  assign take = hub_valid & hub_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      hub_seen   <= 1'b0;
    end else begin
      port_valid <= take;
      hub_seen   <= hub_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_data <= hub_data;
      port_end  <= hub_end;
    end
  end

  // BEAT ANNOTATION
  logic       open_packet;                // last queued beat left its packet open
  logic [3:0] port_data_start;
  entry_t     port_entry;
  logic [2:0] port_pieces;                // parts that cuts at its ends can separate

  always_comb begin
    port_entry.data = port_data;
    port_entry.ends = port_end;
    port_entry.cont = open_packet;

    port_entry.last = 2'd3;
    if (port_end[2] && !port_end[3])
      port_entry.last = 2'd2;
    if (port_end[1] && port_end[3:2] == 2'b00)
      port_entry.last = 2'd1;
    if (port_end[0] && port_end[3:1] == 3'b000)
      port_entry.last = 2'd0;

    port_entry.first_end = port_entry.last;
    for (int lane = 3; lane >= 0; lane--)
      if (port_end[lane])
        port_entry.first_end = 2'(lane);

    port_entry.starts[0] = !open_packet;
    for (int lane = 1; lane < 4; lane++)
      port_entry.starts[lane] = port_end[lane - 1] && (2'(lane) <= port_entry.last);

    for (int lane = 0; lane < 4; lane++)
      port_data_start[lane] = port_entry.starts[lane] && command_has_data(port_data[32 * lane +: 6]);

    port_entry.data_starts = port_data_start;
    port_entry.first_data  = 1'b0;
    for (int lane = 3; lane >= 0; lane--)
      if (port_entry.starts[lane])
        port_entry.first_data = port_data_start[lane];

    port_entry.commands      = count_lanes(port_entry.starts);
    port_entry.data_commands = count_lanes(port_data_start);
    port_entry.end_count     = count_lanes(port_end);
    port_pieces              = port_entry.commands + 3'(open_packet);
  end

  assign port_busy       = port_valid;
  assign entering_starts = port_valid ? port_entry.commands : 3'd0;

  assign entering_words = port_valid ? port_pieces : 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      open_packet <= 1'b0;
    else if (port_valid)
      open_packet <= port_end == 4'b0000;
  end

  // OPEN PACKET UNDER STOP
  // The rest of an open packet is taken under a stop request. Whether a beat taken in this cycle
  // ends its packet is known only in the next, so the stream is offered again only after a cycle
  // with ready low.
  assign packet_unfinished = (port_valid ? port_end == 4'b0000 : open_packet) && !hub_ready;

  // QUEUE
  entry_t [STORE_DEPTH-1:0] store;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [2:0]               stored;
  logic                     head_free;
  logic                     from_store;
  logic                     bypass;         // port beat straight into the empty head

  assign head_free  = !head_valid || pop;
  assign from_store = head_free && stored != 3'd0;
  assign bypass     = head_free && stored == 3'd0 && port_valid;

  // The slot under write_pointer is free or being read out, so the write does not wait for the
  // late bypass decision. Only the pointer advance depends on it.
  always_ff @(posedge clk) begin
    if (port_valid)
      store[write_pointer] <= port_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      stored        <= 3'd0;
    end else begin
      if (port_valid && !bypass)
        write_pointer <= next_slot(write_pointer);
      if (from_store)
        read_pointer <= next_slot(read_pointer);
      stored <= stored + {2'b00, port_valid && !bypass} - {2'b00, from_store};
    end
  end

  // REGISTERED HEAD
  entry_t head;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_first <= 2'd0;
    end else if (head_free) begin
      head_valid <= from_store || bypass;
      head_first <= 2'd0;
    end else if (trim) begin
      head_first <= trim_first;
    end
  end

  // The next head is chosen from registers, and the late pop only enables the load.
  // A trim takes the lanes up to the lowest end, either the end of a continued packet or a
  // whole packet cut off at a credit limit. The counts of what stays are prepared from the head.
  entry_t     next_head;
  logic       head_load;
  logic       trimmed_start;              // the trimmed lanes hold a packet start
  logic [1:0] kept_first;                 // lowest lane that stays
  logic [1:0] kept_first_end;

  assign next_head = stored != 3'd0 ? store[read_pointer] : port_entry;
  assign head_load = head_free && (stored != 3'd0 || port_valid);

  always_comb begin
    trimmed_start  = !head_cont;
    kept_first     = head.first_end + 2'd1;
    kept_first_end = head.last;
    for (int lane = 3; lane >= 1; lane--)
      if (head.ends[lane] && 2'(lane) > head.first_end)
        kept_first_end = 2'(lane);
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= next_head;
    end else if (trim) begin
      head.end_count     <= head.end_count - 3'd1;
      head.commands      <= head.commands - 3'(trimmed_start);
      head.data_commands <= head.data_commands - 3'(trimmed_start && head.first_data);
      head.first_end     <= kept_first_end;
      head.first_data    <= head.data_starts[kept_first];
    end
  end

  assign head_data          = head.data;
  assign head_end           = head.ends;
  assign head_start         = head.starts;
  assign head_last          = head.last;
  assign head_cont          = head.cont && head_first == 2'd0;
  assign head_commands      = head.commands;
  assign head_data_commands = head.data_commands;
  assign head_ends          = head.end_count;
  assign head_first_end     = head.first_end;
  assign head_first_data    = head.first_data;

  // A beat is counted at one retry word for each part it can be cut into. The parts still queued
  // beyond the one word that the head takes when it leaves whole are spare.
  assign head_spare_words = head.commands + 3'(head_cont) - 3'd1;

  // CLOSED BEATS
  logic [3:0] closed_beats;                 // queued beats that end a packet

  always_ff @(posedge clk) begin
    if (reset)
      closed_beats <= 4'd0;
    else
      closed_beats <= closed_beats + {3'b000, port_valid && port_end != 4'b0000} -
                      {3'b000, pop && head.ends != 4'b0000};
  end

  assign head_complete = closed_beats != 4'd0;

  // READY
  // The take in this cycle is assumed whenever ready is high, to keep hub_valid off the ready path.
  // Both outcomes of the late pop are prepared, so the pop only selects.
  logic [3:0] filled;
  logic       fits_after_pop;
  logic       fits_after_hold;

  assign filled          = {1'b0, stored} + {3'b000, head_valid} + {3'b000, port_valid} + {3'b000, hub_ready};
  assign fits_after_pop  = filled <= 4'(DEPTH);
  assign fits_after_hold = filled + 4'd1 <= 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset)
      hub_ready <= 1'b0;
    else
      hub_ready <= accept && (pop ? fits_after_pop : fits_after_hold);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      queue_overflow: assert (!(port_valid && !bypass && stored == 3'(STORE_DEPTH)) || from_store);
      queue_underflow: assert (!(pop || trim) || head_valid);
      beat_end_limit: assert (!port_valid || port_entry.end_count <= 3'(PACKET_ENDS));
    end
  end

endmodule
