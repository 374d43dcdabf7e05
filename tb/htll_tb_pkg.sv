// Link format, CRC-32 and packet objects shared by the testbench models.
package htll_tb_pkg;

  // COMMAND CODES
  localparam logic [5:0] CODE_NOP             = 6'b000000;
  localparam logic [5:0] CODE_FLUSH           = 6'b000010;
  localparam logic [5:0] CODE_FENCE           = 6'b111100;
  localparam logic [5:0] CODE_POSTED_WRITE    = 6'b101100;
  localparam logic [5:0] CODE_NONPOSTED_WRITE = 6'b001100;
  localparam logic [5:0] CODE_READ            = 6'b010100;
  localparam logic [5:0] CODE_READ_RESPONSE   = 6'b110000;
  localparam logic [5:0] CODE_TARGET_DONE     = 6'b110011;

  // CHANNELS AND CLASSES
  localparam int POSTED    = 0;
  localparam int NONPOSTED = 1;
  localparam int RESPONSE  = 2;

  function automatic int class_size(int class_index);
    case (class_index)
      0, 2:    return 96;
      4:       return 64;
      default: return 32;
    endcase
  endfunction

  // HUB READY PATTERNS
  localparam int READY_RANDOM    = 0;
  localparam int READY_ALTERNATE = 1;   // 101 in even cycles, 010 in odd ones
  localparam int READY_ONE_SLOT  = 2;   // room for one command per channel
  localparam int READY_PHASED    = 3;   // each ready high in fixed cycles of a short period

  // COMMAND TABLE
  function automatic bit code_known(logic [5:0] code);
    return code inside {CODE_NOP, CODE_FLUSH, CODE_FENCE, CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE,
                        CODE_READ, CODE_READ_RESPONSE, CODE_TARGET_DONE};
  endfunction

  function automatic int code_channel(logic [5:0] code);
    case (code)
      CODE_FENCE, CODE_POSTED_WRITE:                return POSTED;
      CODE_FLUSH, CODE_NONPOSTED_WRITE, CODE_READ:  return NONPOSTED;
      CODE_READ_RESPONSE, CODE_TARGET_DONE:         return RESPONSE;
      default:                                      return -1;
    endcase
  endfunction

  function automatic bit code_has_data(logic [5:0] code);
    return code inside {CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE, CODE_READ_RESPONSE};
  endfunction

  function automatic int command_dwords(logic [5:0] code);
    return (code inside {CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE, CODE_READ}) ? 2 : 1;
  endfunction

  // dwords before the CRC
  function automatic int packet_length(logic [31:0] first);
    return command_dwords(first[5:0]) + (code_has_data(first[5:0]) ? 32'(first[25:22]) + 1 : 0);
  endfunction

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc_step(logic [31:0] state, logic [31:0] dword);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      state = state ^ {24'h0, dword[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_of(logic [31:0] dwords[$], int length);
    logic [31:0] state = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++)
      state = crc_step(state, dwords[i]);
    return ~state;
  endfunction

  // FILL DWORD AT ONE PACKET END PER WORD
  localparam logic [31:0] FILL_DWORD = 32'h5A5A5A5F;

  // NOP DWORD
  function automatic logic [31:0] nop_dword(bit init, bit disconnect, logic [7:0] ack, logic [1:0] freed [6]);
    return {4'h0, freed[5], freed[4], freed[3], freed[2], freed[1], freed[0], ack, disconnect, init, CODE_NOP};
  endfunction

  // PACKET
  class packet;
    logic [31:0] dwords[$];       // command and data, no CRC
    int          channel;
    int          serial;          // order of issue at its hub
    bit          may_be_lost;     // issued before a reset of either end

    function logic [5:0] code();
      return dwords[0][5:0];
    endfunction

    function bit has_data();
      return code_has_data(dwords[0][5:0]);
    endfunction

    function int data_dwords();
      return has_data() ? 32'(dwords[0][25:22]) + 1 : 0;
    endfunction

    function logic [31:0] data_dword(int index);
      return dwords[command_dwords(code()) + index];
    endfunction

    function logic [63:0] command();
      return {command_dwords(code()) == 2 ? dwords[1] : 32'h0, dwords[0]};
    endfunction

    function string describe();
      return $sformatf("code %b serial %0d first %h", code(), serial, dwords[0]);
    endfunction
  endclass

  // Builds a packet whose free command bits carry a tag, so that every packet of a run differs.
  function automatic packet make_packet(logic [5:0] code, int count, int serial, int side);
    packet item = new();
    logic [31:0] first;
    first = $urandom();
    first[5:0] = code;
    first[21:6] = serial[15:0];
    first[27:26] = side[1:0];
    if (code_has_data(code))
      first[25:22] = count[3:0];
    else
      first[25:22] = serial[19:16];
    item.dwords.push_back(first);
    if (command_dwords(code) == 2)
      item.dwords.push_back($urandom());
    for (int i = 0; i < (code_has_data(code) ? count + 1 : 0); i++)
      item.dwords.push_back($urandom());
    item.channel = code_channel(code);
    item.serial = serial;
    return item;
  endfunction

  // Queues kept in arrays are wrapped in objects and changed through a handle, since Verilator
  // loses pushes to an element of an array of queues indexed by a variable inside a subroutine.
  class packet_queue;
    packet items[$];
  endclass

  class number_queue;
    int items[$];
  endclass

  // A received command in the store, with its data buffer
  class stored_command;
    packet item;
    int    buffer;
  endclass

  class command_fifo;
    stored_command items[$];
  endclass

  // SCOREBOARD
  // Packets given to each end by its hub, by channel, in order, until the other hub takes them.
  packet_queue issued_queues [2][3];
  int    delivered [2];
  longint issued_total [2];
  longint issued_dwords [2];
  int    lost [2];
  int    failures;
  string first_failure;

  function automatic void fail(string text);
    if (failures == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    failures++;
    if (failures <= 20)
      $display("CHECK FAILED %0t: %s", $realtime, text);
  endfunction

  // A reset of either end may lose every packet that is in flight at that moment.
  function automatic packet_queue issued(int side, int channel);
    if (issued_queues[side][channel] == null)
      issued_queues[side][channel] = new();
    return issued_queues[side][channel];
  endfunction

  function automatic void allow_loss_of(int side);
    for (int channel = 0; channel < 3; channel++) begin
      packet_queue queue = issued(side, channel);
      foreach (queue.items[i])
        queue.items[i].may_be_lost = 1;
    end
  endfunction

  function automatic void allow_loss();
    allow_loss_of(0);
    allow_loss_of(1);
  endfunction

  // Finds the packet issued at the other end whose command a hub took, in order.
  function automatic packet take_expected(int from_side, int channel, logic [63:0] command);
    int index = -1;
    packet_queue queue = issued(from_side, channel);
    foreach (queue.items[i])
      if (queue.items[i].command() == command) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("hub %0d took command %h on channel %0d that was never issued or was already taken (next expected %s)",
                     1 - from_side, command, channel,
                     queue.items.size() > 0 ? queue.items[0].describe() : "none"));
      return null;
    end
    for (int i = 0; i < index; i++)
      if (!queue.items[i].may_be_lost) begin
        fail($sformatf("hub %0d took %s on channel %0d ahead of %s", 1 - from_side,
                       queue.items[index].describe(), channel, queue.items[i].describe()));
        break;
      end
    lost[from_side] += index;
    repeat (index)
      void'(queue.items.pop_front());
    delivered[from_side]++;
    return queue.items.pop_front();
  endfunction

  function automatic int waiting(int from_side, bit count_lossy);
    int count = 0;
    for (int channel = 0; channel < 3; channel++) begin
      packet_queue queue = issued(from_side, channel);
      foreach (queue.items[i])
        count += count_lossy || !queue.items[i].may_be_lost;
    end
    return count;
  endfunction

endpackage
