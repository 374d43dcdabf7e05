  // PHY MODEL
  // Direction d carries the words that side d transmits.
  longint       cycle = 0;
  int           link_falls = 0;                 // times the link stopped being up at both sides, twice for a drop skewed past its length
  int           side_falls [2] = '{0, 0};       // falls of each side's phy_link_up
  int           phy_falls = 0;                  // falls of the PHY state, on a retrain or forced
  bit           force_down = 0;                 // the PHY takes the link down by itself, as a wake in park
  int           down_delay = 1;                 // cycles of a retrain request before the link goes down
  int           up_delay = 16;                  // quiet cycles before the link comes up
  int           retrain_cycles = 0;
  int           quiet_cycles = 0;

  // LINK SKEW
  // The PHY state goes down and comes up as one, and each side's phy_link_up follows it. At each edge
  // one side follows at once and the other skew cycles later. A test can also hold one side's link
  // down by itself for a short drop, and it comes up again at the first cycle it is let go. Words cross
  // only on an up path: it breaks when either side falls, and is up again once both sides have been
  // down since the break and are up.
  int           skew = 0;
  bit           phy_up = 0;
  bit           side_state [2] = '{0, 0};       // PHY state as each side follows it
  longint       follow_at [2] = '{0, 0};        // first cycle in which the side follows the PHY state
  bit           link_hold [2] = '{0, 0};
  bit           path_up = 0;
  bit           down_since_break [2] = '{1, 1};

  initial
    void'($value$plusargs("skew=%d", skew));

  task automatic schedule_edge();
    int lead = skew > 0 ? $urandom_range(1) : 0;
    follow_at[lead] = cycle;
    follow_at[1 - lead] = cycle + skew;
  endtask

  // READY PATTERNS
  localparam int READY_EIGHT_IN_ELEVEN = 0;
  localparam int READY_ALWAYS          = 1;
  localparam int READY_RANDOM          = 2;
  localparam int READY_BURSTS          = 3;
  localparam int BURST_GAP_MAX         = 6;     // longest run of not-ready cycles in the burst pattern

  int           ready_mode [2];
  int           phase [2] = '{0, 5};
  int           ready_pct [2] = '{80, 80};
  int           burst_left [2] = '{0, 0};
  bit           burst_on [2] = '{0, 0};
  bit           ready_previous [2] = '{0, 0};

  function automatic string ready_name(int mode);
    case (mode)
      READY_EIGHT_IN_ELEVEN: return "8 in 11";
      READY_ALWAYS:          return "always";
      READY_RANDOM:          return "random";
      default:               return "bursts";
    endcase
  endfunction

  function automatic bit next_ready(int side);
    case (ready_mode[side])
      READY_EIGHT_IN_ELEVEN: return ((cycle + 1 + phase[side]) * 8) % 11 < 8;
      READY_ALWAYS:          return 1;
      READY_RANDOM:          return $urandom_range(99) < ready_pct[side];
      default: begin
        if (burst_left[side] == 0) begin
          burst_on[side] = !burst_on[side];
          burst_left[side] = burst_on[side] ? 1 + $urandom_range(20) : 1 + $urandom_range(BURST_GAP_MAX - 1);
        end
        burst_left[side]--;
        return burst_on[side];
      end
    endcase
  endfunction

  // one pattern for the whole run
  int           forced_ready = -1;

  initial begin
    string name;
    if ($value$plusargs("ready=%s", name))
      case (name)
        "eight_in_eleven": forced_ready = READY_EIGHT_IN_ELEVEN;
        "always":          forced_ready = READY_ALWAYS;
        "random":          forced_ready = READY_RANDOM;
        "bursts":          forced_ready = READY_BURSTS;
        default:           fail($sformatf("unknown ready pattern %s", name));
      endcase
  end

  task automatic set_ready(int side, int mode);
    ready_mode[side] = forced_ready >= 0 ? forced_ready : mode;
    phase[side] = $urandom_range(10);
    ready_pct[side] = 60 + $urandom_range(35);
    $display("PHY %0t: %s transmit ready pattern %s", $realtime, side_name(side), ready_name(ready_mode[side]));
  endtask

  // DELAY LINE
  // A word taken at edge t is sampled by the receiver at edge t + link_delay. The delay is changed only
  // while the link is down.
  localparam int FLIGHT_SLOTS = 32;
  int           link_delay [2] = '{3, 3};
  bit           flight_valid [2][FLIGHT_SLOTS];
  logic [127:0] flight_data [2][FLIGHT_SLOTS];
  int           flight_head [2] = '{0, 0};

  task automatic set_link_delay(int direction, int delay);
    if (delay < 2 || delay >= FLIGHT_SLOTS)
      fail($sformatf("link delay %0d outside 2 to %0d", delay, FLIGHT_SLOTS - 1));
    else if (link_up != 2'b00)
      fail("link delay changed while the link is up");
    else
      link_delay[direction] = delay;
  endtask

  // ERROR INJECTION
  // One bit of a taken word is flipped before the word enters the delay line. In the first dword of
  // a packet the code and count bits are spared, so that the packet keeps its length and fails its CRC.
  localparam int CORRUPT_NONE       = 0;
  localparam int CORRUPT_ANY        = 1;
  localparam int CORRUPT_NOP        = 2;
  localparam int CORRUPT_COMMAND    = 3;        // first dword of a sequenced packet
  localparam int CORRUPT_DATA       = 4;
  localparam int CORRUPT_CRC        = 5;        // CRC dword of a sequenced packet
  localparam int CORRUPT_DISCONNECT = 6;
  localparam int CORRUPT_KINDS      = 7;

  int           corrupt_kind [2] = '{0, 0};
  int           corruptions [2] = '{0, 0};      // words corrupted in each direction
  int           sequenced_corruptions [2] = '{0, 0}; // of them, in a sequenced packet

  function automatic string kind_name(int kind);
    case (kind)
      CORRUPT_ANY:        return "any dword";
      CORRUPT_NOP:        return "nop";
      CORRUPT_COMMAND:    return "command";
      CORRUPT_DATA:       return "data";
      CORRUPT_CRC:        return "packet CRC";
      CORRUPT_DISCONNECT: return "disconnect nop";
      default:            return "none";
    endcase
  endfunction

  // lane to corrupt
  function automatic int lane_of_kind(int direction, logic [127:0] word, int kind, output bit first, output bit sequenced);
    int          count = take_count[direction];
    int          need = take_need[direction];
    logic [31:0] head = take_first[direction];
    first = 0;
    sequenced = 0;
    if (take_lost[direction])
      return -1;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      bit          start = count == 0;
      bit          nop;
      if (start) begin
        if (!code_known(dword[5:0]))
          return -1;
        head = dword;
        need = packet_length(dword) + 1;
      end
      nop = head[5:0] == CODE_NOP;
      first = start;
      sequenced = !nop;
      case (kind)
        CORRUPT_ANY:        return lane;
        CORRUPT_NOP:        if (nop) return lane;
        CORRUPT_COMMAND:    if (start && !nop) return lane;
        CORRUPT_DATA:       if (!nop && code_has_data(head[5:0]) && count >= command_dwords(head[5:0]) && count < need - 1)
                              return lane;
        CORRUPT_CRC:        if (!nop && count == need - 1) return lane;
        CORRUPT_DISCONNECT: if (nop && head[7]) return lane;
        default:            ;
      endcase
      count++;
      if (count == need)
        count = 0;
    end
    return -1;
  endfunction

  function automatic int flip_bit(bit first);
    int bit_index;
    if (!first)
      return $urandom_range(31);
    // bits 6 to 21 and 26 to 31
    bit_index = 6 + $urandom_range(21);
    return bit_index >= 22 ? bit_index + 4 : bit_index;
  endfunction

  // PHY CYCLE
  always @(posedge clk) begin
    bit taken [2];
    bit any_retrain;
    bit link_next [2];
    bit any_fall;
    cycle++;
    any_fall = 0;

    // words at the receive ports
    for (int s = 0; s < 2; s++)
      if (rx_valid[s] && link_up[s])
        watch_word(s, rx_data[s]);

    // words taken from each side, lost while the path is down
    for (int d = 0; d < 2; d++) begin
      automatic logic [127:0] word = tx_data[d];
      taken[d] = link_up[d] && tx_valid[d] && ready_previous[d] && reset_done[d];
      if (taken[d]) begin
        automatic bit first;
        automatic bit sequenced;
        automatic int lane = corrupt_kind[d] != CORRUPT_NONE && path_up ?
                             lane_of_kind(d, word, corrupt_kind[d], first, sequenced) : -1;
        take_word(d, word);
        if (lane >= 0) begin
          automatic int bit_index = flip_bit(first);
          word[32 * lane + bit_index] = ~word[32 * lane + bit_index];
          $display("PHY %0t: %s: bit %0d of lane %0d flipped toward %s", $realtime, kind_name(corrupt_kind[d]), bit_index,
                   lane, side_name(1 - d));
          corrupt_kind[d] = CORRUPT_NONE;
          corruptions[d]++;
          sequenced_corruptions[d] += sequenced;
        end
      end
      flight_valid[d][flight_head[d]] = taken[d] && path_up;
      flight_data[d][flight_head[d]] = word;
      flight_head[d] = (flight_head[d] + 1) % FLIGHT_SLOTS;
    end

    // PHY state: down on a retrain request, up when quiet
    any_retrain = (retrain[0] && reset_done[0]) || (retrain[1] && reset_done[1]);
    retrain_cycles = any_retrain ? retrain_cycles + 1 : 0;
    if (phy_up) begin
      if (retrain_cycles > down_delay || force_down) begin
        phy_up = 0;
        phy_falls++;
        schedule_edge();
        $display("PHY %0t: link down (retrain %b, forced %0d)", $realtime, retrain, force_down);
        quiet_cycles = 0;
      end
    end else begin
      quiet_cycles = (any_retrain || force_down || link_up != 2'b00) ? 0 : quiet_cycles + 1;
      if (quiet_cycles >= up_delay) begin
        phy_up = 1;
        schedule_edge();
      end
    end

    // each side's link
    for (int s = 0; s < 2; s++) begin
      if (cycle >= follow_at[s])
        side_state[s] = phy_up;
      link_next[s] = side_state[s] && !link_hold[s];
      if (link_up[s] && !link_next[s]) begin
        side_falls[s]++;
        any_fall = 1;
      end
    end
    if (link_up == 2'b11 && !(link_next[0] && link_next[1]))
      link_falls++;
    if (any_fall)
      for (int d = 0; d < 2; d++)
        for (int slot = 0; slot < FLIGHT_SLOTS; slot++)
          flight_valid[d][slot] = 0;

    // path
    for (int s = 0; s < 2; s++)
      if (!link_next[s]) begin
        down_since_break[s] = 1;
        path_up = 0;
      end
    if (!path_up && link_next[0] && link_next[1] && down_since_break[0] && down_since_break[1]) begin
      path_up = 1;
      down_since_break = '{0, 0};
    end

    // deliver after the link delay
    for (int d = 0; d < 2; d++) begin
      automatic int slot = (flight_head[d] - link_delay[d] + FLIGHT_SLOTS) % FLIGHT_SLOTS;
      rx_valid[1 - d] <= flight_valid[d][slot] && link_next[1 - d];
      rx_data[1 - d] <= flight_data[d][slot];
    end

    // ready for the next cycle
    // Ready is low while the path is down and in the first cycle after the side's own link rises, so the
    // PHY takes no word of a side in its first two cycles of link up. The block sees a fall two cycles
    // late, and after a drop of one or two cycles its port still holds words of the old stream then.
    for (int s = 0; s < 2; s++) begin
      ready_previous[s] = tx_ready[s];
      tx_ready[s] <= next_ready(s) && link_up[s] && link_next[s] && path_up;
    end

    for (int s = 0; s < 2; s++) begin
      if (link_next[s] && !link_up[s])
        link_rose(s);
      link_up[s] <= link_next[s];
    end
  end

  // The bench's state is set explicitly, since netlist runs fill uninitialized variables.
  initial begin
    rx_valid = 2'b00;
    rx_data = '0;
    tx_ready = 2'b00;
    for (int d = 0; d < 2; d++)
      for (int slot = 0; slot < FLIGHT_SLOTS; slot++) begin
        flight_valid[d][slot] = 0;
        flight_data[d][slot] = '0;
      end
  end
