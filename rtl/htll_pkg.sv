// Link format constants and the CRC-32 step shared by the units.
package htll_pkg;

  // Each unit uses only part of the link format, so unused names are expected here
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // COMMAND CODES
  localparam logic [5:0] CMD_NOP            = 6'b000000;
  localparam logic [5:0] CMD_FLUSH          = 6'b000010;
  localparam logic [5:0] CMD_FENCE          = 6'b111100;
  localparam logic [5:0] CMD_POSTED_WRITE   = 6'b101100;
  localparam logic [5:0] CMD_NP_WRITE       = 6'b001100;
  localparam logic [5:0] CMD_READ           = 6'b010100;
  localparam logic [5:0] CMD_READ_RESPONSE  = 6'b110000;
  localparam logic [5:0] CMD_TARGET_DONE    = 6'b110011;

  // CHANNELS AND BUFFER CLASSES
  localparam logic [1:0] CH_POSTED    = 2'd0;
  localparam logic [1:0] CH_NONPOSTED = 2'd1;
  localparam logic [1:0] CH_RESPONSE  = 2'd2;

  localparam int CLASS_POSTED_COMMAND    = 0;
  localparam int CLASS_POSTED_DATA       = 1;
  localparam int CLASS_NONPOSTED_COMMAND = 2;
  localparam int CLASS_NONPOSTED_DATA    = 3;
  localparam int CLASS_RESPONSE_COMMAND  = 4;
  localparam int CLASS_RESPONSE_DATA     = 5;

  // RECEIVE STORE SIZES
  localparam int POSTED_COMMAND_SLOTS    = 96;
  localparam int NONPOSTED_COMMAND_SLOTS = 96;
  localparam int RESPONSE_COMMAND_SLOTS  = 64;
  localparam int DATA_BUFFERS            = 32;

  // NOP FIELDS
  localparam int NOP_INIT_BIT       = 6;
  localparam int NOP_DISCONNECT_BIT = 7;
  localparam int NOP_ACK_LSB        = 8;
  localparam int NOP_FREED_LSB      = 16;

  // COMMAND DWORD FIELDS
  localparam int COUNT_LSB = 22;

  function automatic logic known_command(input logic [5:0] code);
    return code == CMD_NOP || code == CMD_FLUSH || code == CMD_FENCE ||
           code == CMD_POSTED_WRITE || code == CMD_NP_WRITE || code == CMD_READ ||
           code == CMD_READ_RESPONSE || code == CMD_TARGET_DONE;
  endfunction

  function automatic logic [1:0] command_channel(input logic [5:0] code);
    case (code)
      CMD_FENCE, CMD_POSTED_WRITE:             return CH_POSTED;
      CMD_FLUSH, CMD_NP_WRITE, CMD_READ:       return CH_NONPOSTED;
      default:                                 return CH_RESPONSE;
    endcase
  endfunction

  // 8-byte commands carry an address dword
  function automatic logic long_command(input logic [5:0] code);
    return code == CMD_POSTED_WRITE || code == CMD_NP_WRITE || code == CMD_READ;
  endfunction

  function automatic logic command_has_data(input logic [5:0] code);
    return code == CMD_POSTED_WRITE || code == CMD_NP_WRITE || code == CMD_READ_RESPONSE;
  endfunction

  // Dwords before the CRC: command, then count + 1 data dwords where present
  function automatic logic [4:0] packet_dwords(input logic [31:0] first_dword);
    logic [4:0] length;
    length = long_command(first_dword[5:0]) ? 5'd2 : 5'd1;
    if (command_has_data(first_dword[5:0]))
      length = length + 5'd1 + {1'b0, first_dword[COUNT_LSB +: 4]};
    return length;
  endfunction

  // CRC-32, reflected polynomial, one dword, least significant bit first
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] crc32_dword(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      state = (state >> 1) ^ (CRC32_POLYNOMIAL & {32{state[0] ^ data[bit_index]}});
    return state;
  endfunction

  // Advance a CRC state over a number of zero dwords, the linear part of a later combine.
  // Each output bit is one parity over the state bits that reach it, so that a call with a
  // constant count maps to a balanced tree and not to a chain of dword steps.
  function automatic logic [31:0] crc32_shift(input logic [31:0] crc, input logic [2:0] dwords);
    logic [31:0][31:0] reach;
    logic [31:0][31:0] feedback;
    logic [31:0]       result;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reach[bit_index]    = 32'd1 << bit_index;
      feedback[bit_index] = {32{CRC32_POLYNOMIAL[bit_index]}};
    end
    for (int step = 0; step < 128; step++)
      if (step < 32 * int'(dwords))
        reach = (reach >> 32) ^ (feedback & {32{reach[0]}});
    for (int bit_index = 0; bit_index < 32; bit_index++)
      result[bit_index] = ^(crc & reach[bit_index]);
    return result;
  endfunction

  // ONE PACKET END PER WORD
  localparam int          NOP_EXTRA_LSB = 28;             // extra dwords of a lengthened nop
  localparam logic [31:0] FILL_DWORD    = 32'h5A5A5A5F;   // after an end, to the end of the word

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
