// Retry buffer: retry data and index SRAMs, ack release and replay reads.
module htll_retry_buffer
  import htll_pkg::*;
#(
  parameter int PACKET_ENDS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   tx_mode,

  // WRITE FROM THE PACKING STAGE
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [3:0]   write_start,
  output logic         write_stall,        // hold beats that start with a new packet

  // ACKS AND INITIALIZATION
  input  logic         ack_valid,
  input  logic [7:0]   ack_count,
  input  logic [7:0]   ack_first,          // earlier count of a word with two nops
  input  logic         ack_pair,
  output logic         ack_window_error,
  input  logic         tx_clear,
  output logic [8:0]   tx_dropped,

  // REPLAY
  input  logic         replay_start,
  input  logic [7:0]   replay_seq,
  output logic         replay_busy,
  output logic         replay_beat_valid,
  output logic [127:0] replay_beat_data,
  output logic [1:0]   replay_beat_last,
  output logic         replay_beat_start,
  output logic         replay_beat_end,
  output logic [1:0]   replay_beat_channel,
  output logic         replay_beat_has_data,
  input  logic         replay_beat_take,

  // ROOM AND STATUS
  input  logic         hub_packet_open,
  input  logic         arbiter_idle,
  input  logic         framer_idle,
  output logic [7:0]   retry_packets,
  output logic [9:0]   retry_words,
  output logic         tx_idle
);

  localparam int INDEX_QUEUE_DEPTH = 8;
  localparam int WORD_QUEUE_DEPTH  = 4;
  localparam int START_QUEUE_DEPTH = 4;

  // POINTERS
  logic [7:0] next_seq;
  logic [7:0] oldest;                 // oldest unacknowledged packet
  logic [9:0] write_word;             // next word to write, with a wrap bit
  logic [9:0] release_word;           // start word of the oldest packet, or write_word
  logic       clear;

  assign clear = tx_clear || reset;

  // The first word at or after base with these low bits. The wrap bit flips when the low bits
  // are below the base's, which needs only a compare and no adder.
  function automatic logic [9:0] extend_word(input logic [9:0] base, input logic [8:0] word);
    return {base[9] ^ (word < base[8:0]), word};
  endfunction

  // INDEX ROWS
  logic                 combine_valid;  // even entry waiting for its odd partner
  logic [6:0]           combine_row;
  logic [10:0]          combine_entry;
  logic                 next_combine_valid;
  logic [6:0]           next_combine_row;
  logic [10:0]          next_combine_entry;
  logic [1:0]           row_push_count;
  logic [1:0][6:0]      row_push_address;
  logic [1:0][21:0]     row_push_data;
  logic [7:0]           written_seq;
  logic [2:0]           start_count;
  logic                 pairing_error;      // odd entry without its even partner

  always_comb begin
    next_combine_valid = combine_valid;
    next_combine_row   = combine_row;
    next_combine_entry = combine_entry;
    row_push_count     = 2'd0;
    row_push_address   = '0;
    row_push_data      = '0;
    written_seq        = next_seq;
    pairing_error      = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (write_valid && write_start[lane]) begin
        if (!written_seq[0]) begin
          next_combine_valid = 1'b1;
          next_combine_row   = written_seq[7:1];
          next_combine_entry = {write_word[8:0], 2'(lane)};
        end else begin
          pairing_error                       = pairing_error || !next_combine_valid;
          row_push_address[row_push_count[0]] = written_seq[7:1];
          row_push_data[row_push_count[0]]    = {write_word[8:0], 2'(lane), next_combine_entry};
          row_push_count                      = row_push_count + 2'd1;
          next_combine_valid                  = 1'b0;
        end
        written_seq = written_seq + 8'd1;
      end
    end
    start_count = 3'(written_seq - next_seq);
  end

  // INDEX WRITE QUEUE
  logic [INDEX_QUEUE_DEPTH-1:0][6:0]  index_queue_address;
  logic [INDEX_QUEUE_DEPTH-1:0][21:0] index_queue_data;
  logic [2:0]                         index_queue_head;
  logic [2:0]                         index_queue_tail;
  logic [3:0]                         index_queue_count;
  logic                               index_write;

  assign index_write = index_queue_count != 4'd0;

  // Beats can carry two rows, so beats that start a packet wait while four rows are queued.
  // Continuation beats never wait, since a gap inside a packet cannot be filled on the link.
  assign write_stall = index_queue_count >= 4'd4;

  always_ff @(posedge clk) begin
    if (clear) begin
      index_queue_head  <= 3'd0;
      index_queue_tail  <= 3'd0;
      index_queue_count <= 4'd0;
    end else begin
      if (index_write)
        index_queue_head <= index_queue_head + 3'd1;
      index_queue_tail  <= index_queue_tail + {1'b0, row_push_count};
      index_queue_count <= index_queue_count + {2'b00, row_push_count} - {3'b000, index_write};
    end
  end

  always_ff @(posedge clk) begin
    for (int push = 0; push < 2; push++) begin
      if (2'(push) < row_push_count) begin
        index_queue_address[index_queue_tail + 3'(push)] <= row_push_address[push];
        index_queue_data[index_queue_tail + 3'(push)]    <= row_push_data[push];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      combine_valid <= 1'b0;
      combine_row   <= 7'd0;
      combine_entry <= 11'd0;
    end else begin
      combine_valid <= next_combine_valid;
      combine_row   <= next_combine_row;
      combine_entry <= next_combine_entry;
    end
  end

  // INDEX SRAM PORT
  logic        fetch_read;             // replay start fetch
  logic        release_read;
  logic [6:0]  fetch_row;
  logic [6:0]  release_row;
  logic        index_enable;
  logic [7:0]  index_address;
  logic [31:0] index_read_data;

  always_comb begin
    index_enable  = index_write || fetch_read || release_read;
    index_address = {1'b0, index_queue_address[index_queue_head]};
    if (!index_write)
      index_address = {1'b0, fetch_read ? fetch_row : release_row};
  end

  htll_sram_256x32 u_retry_index (
    .clk        (clk),
    .enable     (index_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data ({10'd0, index_queue_data[index_queue_head]}),
    .read_data  (index_read_data)
  );

  // ACKS
  logic [7:0] ack_distance;
  logic [7:0] first_distance;
  logic [7:0] outstanding;
  logic       ack_accepted;
  logic       ack_in_window;
  logic       window_failed;      // counts after one outside the window wait for the initialization

  // With two nops in a word the earlier count must lie in the window and the later one at or after
  // it, as if the two were taken one after the other.
  assign outstanding    = next_seq - oldest;
  assign ack_distance   = ack_count - oldest;
  assign first_distance = ack_first - oldest;
  assign ack_in_window  = ack_valid && ack_distance <= outstanding && (!ack_pair || first_distance <= ack_distance);
  assign ack_accepted   = ack_in_window && !window_failed;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_window_error <= 1'b0;
      tx_dropped       <= 9'd0;
      window_failed    <= 1'b0;
    end else begin
      ack_window_error <= ack_valid && !ack_in_window && !window_failed && !tx_clear;
      if (tx_clear)
        window_failed <= 1'b0;
      else if (ack_valid && !ack_in_window)
        window_failed <= 1'b1;
      if (tx_clear)
        tx_dropped <= {1'b0, outstanding};
    end
  end

  // RELEASE
  // Words are released up to the start of the oldest packet, read from the index in a free cycle.
  // The index read data is registered before the release word is updated, to keep the SRAM
  // output off the release counters.
  logic       release_stale;
  logic       release_pending;
  logic       release_loaded;
  logic [8:0] release_loaded_word;
  logic [7:0] release_seq;
  logic       release_from_combine;
  logic [8:0] released_word;
  logic [9:0] release_target;
  logic       release_update;

  assign release_row          = oldest[7:1];
  assign release_from_combine = combine_valid && !oldest[0] && combine_row == oldest[7:1];
  assign release_read         = release_stale && oldest != next_seq && !release_from_combine &&
                                !index_write && !fetch_read && !release_pending && !release_loaded;
  assign released_word        = release_seq[0] ? index_read_data[21:13] : index_read_data[10:2];

  always_comb begin
    release_update = 1'b0;
    release_target = extend_word(release_word, release_loaded_word);
    if (release_stale && oldest == next_seq) begin
      release_update = 1'b1;
      release_target = write_word;
    end else if (release_stale && release_from_combine) begin
      release_update = 1'b1;
      release_target = extend_word(release_word, combine_entry[10:2]);
    end else if (release_loaded && release_seq == oldest) begin
      release_update = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      next_seq        <= 8'd0;
      oldest          <= 8'd0;
      write_word      <= 10'd0;
      release_word    <= 10'd0;
      release_stale   <= 1'b0;
      release_pending <= 1'b0;
      release_loaded  <= 1'b0;
      release_seq     <= 8'd0;
    end else begin
      next_seq        <= written_seq;
      release_pending <= release_read;
      release_loaded  <= release_pending;
      if (release_read)
        release_seq <= oldest;
      if (write_valid)
        write_word <= write_word + 10'd1;
      if (release_update) begin
        release_word  <= release_target;
        release_stale <= 1'b0;
      end
      if (ack_accepted && ack_count != oldest) begin
        oldest        <= ack_count;
        release_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_pending)
      release_loaded_word <= released_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_packets <= 8'd0;
      retry_words   <= 10'd0;
      tx_idle       <= 1'b1;
    end else begin
      retry_packets <= outstanding;
      retry_words   <= write_word - release_word;
      tx_idle       <= outstanding == 8'd0 && arbiter_idle && framer_idle && !replay_busy;
    end
  end

  // REPLAY CONTROL
  logic       replay_pending;          // waiting for the last write to land
  logic       replay_active;
  logic [1:0] quiet_cycles;
  logic [7:0] pending_seq;
  logic [7:0] fetch_seq;               // next index entry to fetch
  logic [7:0] emit_seq;                // next packet to send
  logic [7:0] end_seq;
  logic       abort;
  logic       replay_done;
  logic       quiet;

  assign abort       = tx_clear || tx_mode == 2'd0;
  assign quiet       = !hub_packet_open && !write_valid && index_queue_count == 4'd0;
  assign replay_busy = replay_pending || replay_active;

  // START QUEUE
  logic [START_QUEUE_DEPTH-1:0][10:0] start_queue;
  logic [1:0]  start_head;
  logic [1:0]  start_tail;
  logic [2:0]  start_count_queued;
  logic        fetch_pending;
  logic        fetch_bypass;           // even entry taken from the combining register
  logic        fetch_even;
  logic        fetch_odd;
  logic        fetch_wanted;
  logic [1:0]  fetch_entries;
  logic [1:0]  start_push_count;
  logic [1:0][10:0] start_push;
  logic        start_pop;
  logic        first_start;            // the next start pushed is that of the first packet

  assign fetch_row    = fetch_seq[7:1];
  assign fetch_wanted = replay_active && fetch_seq != end_seq && !fetch_pending &&
                        start_count_queued <= 3'd2;
  assign fetch_read   = fetch_wanted && !index_write &&
                        !(combine_valid && combine_row == fetch_row);

  always_comb begin
    fetch_entries = 2'd1;
    if (!fetch_seq[0] && fetch_seq + 8'd1 != end_seq)
      fetch_entries = 2'd2;

    start_push_count = 2'd0;
    start_push       = '0;
    if (fetch_pending) begin
      if (fetch_bypass) begin
        start_push[0]    = combine_entry;
        start_push_count = 2'd1;
      end else if (fetch_even) begin
        start_push[0]    = index_read_data[10:0];
        start_push[1]    = index_read_data[21:11];
        start_push_count = fetch_odd ? 2'd2 : 2'd1;
      end else begin
        start_push[0]    = index_read_data[21:11];
        start_push_count = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear || abort || replay_done) begin
      start_head         <= 2'd0;
      start_tail         <= 2'd0;
      start_count_queued <= 3'd0;
      fetch_pending      <= 1'b0;
    end else begin
      fetch_pending <= fetch_wanted && !index_write;
      if (start_pop)
        start_head <= start_head + 2'd1;
      start_tail         <= start_tail + start_push_count;
      start_count_queued <= start_count_queued + {1'b0, start_push_count} - {2'b00, start_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_wanted && !index_write) begin
      fetch_bypass <= combine_valid && combine_row == fetch_row;
      fetch_even   <= !fetch_seq[0];
      fetch_odd    <= fetch_entries == 2'd2;
    end
    for (int push = 0; push < 2; push++)
      if (2'(push) < start_push_count)
        start_queue[start_tail + 2'(push)] <= start_push[push];
  end

  // DATA SRAM READS
  logic [WORD_QUEUE_DEPTH-1:0][127:0] word_queue;
  logic [WORD_QUEUE_DEPTH-1:0][3:0][4:0] word_length;    // packet length if a packet starts in the lane
  logic [WORD_QUEUE_DEPTH-1:0][3:0][1:0] word_channel;
  logic [WORD_QUEUE_DEPTH-1:0][3:0]      word_has_data;
  logic [1:0]   word_head;
  logic [1:0]   word_tail;
  logic [2:0]   word_count;
  logic [9:0]   read_word;             // next word to read
  logic [9:0]   head_word;             // word at the head of the queue
  logic         reading;               // first start known, reads under way
  logic         data_read;
  logic         data_pending;
  logic         data_pending_bank;
  logic         word_pop;
  logic [127:0] read_data;
  logic [3:0][63:0] bank_read_data;

  assign data_read = reading && read_word != write_word && !write_valid &&
                     word_count + {2'b00, data_pending} < 3'(WORD_QUEUE_DEPTH);

  // DATA SRAMS
  logic [1:0]   bank_enable;
  logic         data_bank;
  logic [7:0]   data_address;

  always_comb begin
    data_bank    = write_valid ? write_word[8] : read_word[8];
    data_address = write_valid ? write_word[7:0] : read_word[7:0];
    bank_enable  = 2'b00;
    if (write_valid || data_read)
      bank_enable[data_bank] = 1'b1;
  end

  htll_sram_256x64 u_retry_data_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_valid),
    .address    (data_address),
    .write_data (write_data[63:0]),
    .read_data  (bank_read_data[0])
  );

  htll_sram_256x64 u_retry_data_1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_valid),
    .address    (data_address),
    .write_data (write_data[127:64]),
    .read_data  (bank_read_data[1])
  );

  htll_sram_256x64 u_retry_data_2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_valid),
    .address    (data_address),
    .write_data (write_data[63:0]),
    .read_data  (bank_read_data[2])
  );

  htll_sram_256x64 u_retry_data_3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_valid),
    .address    (data_address),
    .write_data (write_data[127:64]),
    .read_data  (bank_read_data[3])
  );

  assign read_data = data_pending_bank ? {bank_read_data[3], bank_read_data[2]} :
                                         {bank_read_data[1], bank_read_data[0]};

  always_ff @(posedge clk) begin
    if (clear || abort || replay_done) begin
      word_head    <= 2'd0;
      word_tail    <= 2'd0;
      word_count   <= 3'd0;
      data_pending <= 1'b0;
    end else begin
      data_pending <= data_read;
      if (word_pop)
        word_head <= word_head + 2'd1;
      if (data_pending)
        word_tail <= word_tail + 2'd1;
      word_count <= word_count + {2'b00, data_pending} - {2'b00, word_pop};
    end
  end

  // The queue entry is the registered SRAM output
  always_ff @(posedge clk) begin
    if (data_read)
      data_pending_bank <= read_word[8];
    if (data_pending)
      word_queue[word_tail] <= read_data;
    // Commands are decoded as the word is queued, to keep the decode off the emitter
    if (data_pending) begin
      for (int lane = 0; lane < 4; lane++) begin
        word_length[word_tail][lane]   <= packet_dwords(read_data[32 * lane +: 32]);
        word_channel[word_tail][lane]  <= command_channel(read_data[32 * lane +: 6]);
        word_has_data[word_tail][lane] <= command_has_data(read_data[32 * lane +: 6]);
      end
    end
  end

  // PIECE EMITTER
  // Each piece holds up to four dwords of one packet, realigned to lane 0.
  logic         remaining_zero;
  logic [4:0]   remaining;             // dwords of the current packet still to send
  logic [1:0]   position;              // lane of the next dword in the head word
  logic         advance;
  logic [127:0] head_data;
  logic [127:0] second_data;
  logic [10:0]  next_start;
  logic         skip_word;
  logic         emit_piece;
  logic [1:0]   lane;
  logic [4:0]   length;
  logic [2:0]   piece_count;
  logic [127:0] piece_data;
  logic [2:0]   consumed;
  logic [1:0]   piece_channel;
  logic         piece_has_data;
  logic [1:0]   packet_channel;        // channel and data flag of the packet being emitted
  logic         packet_has_data;

  // A piece emitted while the output is held waits in a spare register, so the emitter advances
  // on registered state only and the late take from the arbiter just loads the output.
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [1:0]   spare_last;
  logic         spare_start;
  logic         spare_end;
  logic [1:0]   spare_channel;
  logic         spare_has_data;
  logic         output_free;

  assign advance        = !spare_valid;
  assign output_free    = !replay_beat_valid || replay_beat_take;
  assign remaining_zero = remaining == 5'd0;
  assign head_data      = word_queue[word_head];
  assign second_data    = word_queue[word_head + 2'd1];
  assign next_start     = start_queue[start_head];

  always_comb begin
    skip_word   = 1'b0;
    emit_piece  = 1'b0;
    start_pop   = 1'b0;
    word_pop    = 1'b0;
    lane        = remaining_zero ? next_start[1:0] : position;
    length      = remaining_zero ? word_length[word_head][lane] : remaining;
    piece_count = length >= 5'd4 ? 3'd4 : length[2:0];
    consumed    = 3'(lane) + piece_count;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot + int'(lane) < 4)
        piece_data[32 * slot +: 32] = head_data[32 * (slot + int'(lane)) +: 32];
      else
        piece_data[32 * slot +: 32] = second_data[32 * (slot + int'(lane) - 4) +: 32];
    end

    if (replay_active && advance && word_count != 3'd0) begin
      if (remaining_zero) begin
        if (emit_seq != end_seq && start_count_queued != 3'd0) begin
          if (next_start[10:2] != head_word[8:0])
            skip_word = 1'b1;
          else if (consumed <= 3'd4 || word_count >= 3'd2)
            emit_piece = 1'b1;
        end
      end else if (consumed <= 3'd4 || word_count >= 3'd2) begin
        emit_piece = 1'b1;
      end
    end

    start_pop = emit_piece && remaining_zero;
    word_pop  = skip_word || (emit_piece && consumed >= 3'd4);
  end

  assign piece_channel  = remaining_zero ? word_channel[word_head][lane] : packet_channel;
  assign piece_has_data = remaining_zero ? word_has_data[word_head][lane] : packet_has_data;

  always_ff @(posedge clk) begin
    if (clear || abort) begin
      replay_beat_valid <= 1'b0;
      spare_valid       <= 1'b0;
    end else if (output_free) begin
      replay_beat_valid <= spare_valid || emit_piece;
      spare_valid       <= 1'b0;
    end else if (emit_piece) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_piece) begin
      packet_channel  <= piece_channel;
      packet_has_data <= piece_has_data;
    end
    if (emit_piece && !output_free) begin
      spare_data     <= piece_data;
      spare_last     <= 2'(piece_count - 3'd1);
      spare_start    <= remaining_zero;
      spare_end      <= length <= 5'd4;
      spare_channel  <= piece_channel;
      spare_has_data <= piece_has_data;
    end
    if (output_free && spare_valid) begin
      replay_beat_data     <= spare_data;
      replay_beat_last     <= spare_last;
      replay_beat_start    <= spare_start;
      replay_beat_end      <= spare_end;
      replay_beat_channel  <= spare_channel;
      replay_beat_has_data <= spare_has_data;
    end else if (output_free && emit_piece) begin
      replay_beat_data     <= piece_data;
      replay_beat_last     <= 2'(piece_count - 3'd1);
      replay_beat_start    <= remaining_zero;
      replay_beat_end      <= length <= 5'd4;
      replay_beat_channel  <= piece_channel;
      replay_beat_has_data <= piece_has_data;
    end
  end

  // The replay ends once its last piece has left both output registers
  assign replay_done = replay_active && emit_seq == end_seq && remaining_zero && !emit_piece &&
                       !spare_valid && !replay_beat_valid;

  always_ff @(posedge clk) begin
    if (clear || abort) begin
      replay_pending <= 1'b0;
      replay_active  <= 1'b0;
      quiet_cycles   <= 2'd0;
      remaining      <= 5'd0;
      position       <= 2'd0;
      reading        <= 1'b0;
      first_start    <= 1'b0;
    end else begin
      if (replay_start) begin
        replay_pending <= 1'b1;
        pending_seq    <= replay_seq;
        quiet_cycles   <= 2'd0;
      end else if (replay_pending) begin
        quiet_cycles <= quiet ? quiet_cycles + {1'b0, quiet_cycles != 2'd3} : 2'd0;
        // Start once the last hub packet has been written for three cycles
        if (quiet_cycles == 2'd3) begin
          replay_pending <= 1'b0;
          replay_active  <= pending_seq != next_seq;
          fetch_seq      <= pending_seq;
          emit_seq       <= pending_seq;
          end_seq        <= next_seq;
          first_start    <= 1'b1;
          remaining      <= 5'd0;
          reading        <= 1'b0;
        end
      end

      if (replay_active) begin
        if (fetch_wanted && !index_write)
          fetch_seq <= fetch_seq + 8'(fetch_entries);
        if (first_start && start_push_count != 2'd0) begin
          first_start <= 1'b0;
          reading     <= 1'b1;
          read_word   <= extend_word(release_word, start_push[0][10:2]);
          head_word   <= extend_word(release_word, start_push[0][10:2]);
        end else begin
          if (data_read)
            read_word <= read_word + 10'd1;
          if (word_pop)
            head_word <= head_word + 10'd1;
        end
        if (emit_piece) begin
          remaining <= length - 5'(piece_count);
          position  <= 2'(consumed);
          if (remaining_zero)
            emit_seq <= emit_seq + 8'd1;
        end
        if (replay_done) begin
          replay_active <= 1'b0;
          reading       <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      index_single_access: assert (32'(index_write) + 32'(fetch_read) + 32'(release_read) <= 1);
      data_single_access: assert (!(write_valid && data_read));
      packets_limit: assert (!write_valid || 9'(outstanding) + 9'(start_count) <= 9'd255);
      words_limit: assert (!write_valid || write_word - release_word < 10'd512);
      index_queue_limit: assert (32'(index_queue_count) + 32'(row_push_count) <= INDEX_QUEUE_DEPTH);
      combine_pairing: assert (!pairing_error);
      starts_limit: assert (PACKET_ENDS > 1 || start_count <= 3'd1);
      release_order: assert (!release_update || release_target - release_word <= write_word - release_word);
      replay_written_words: assert (!data_read || read_word - release_word < write_word - release_word);
      replay_written_entries: assert (!(fetch_wanted && !index_write) || fetch_seq - oldest < next_seq - oldest);
      replay_quiet: assert (!(replay_active && write_valid));
      clear_between_packets: assert (!(tx_clear && hub_packet_open));
      index_spare_zero: assert (!release_pending || index_read_data[31:22] == 10'd0);
    end
  end

endmodule
