// HyperTransport 3 retry-mode link layer for one x16 port of the I/O hub.
module marimba_htll #(
  parameter int PACKET_ENDS = 2
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // HUB TRANSMIT STREAMS
  input  logic         hub_tx_posted_valid,
  output logic         hub_tx_posted_ready,
  input  logic [127:0] hub_tx_posted_data,
  input  logic [3:0]   hub_tx_posted_end,
  input  logic         hub_tx_nonposted_valid,
  output logic         hub_tx_nonposted_ready,
  input  logic [127:0] hub_tx_nonposted_data,
  input  logic [3:0]   hub_tx_nonposted_end,
  input  logic         hub_tx_response_valid,
  output logic         hub_tx_response_ready,
  input  logic [127:0] hub_tx_response_data,
  input  logic [3:0]   hub_tx_response_end,

  // HUB RECEIVE COMMANDS
  output logic [1:0]   hub_rx_command_valid,
  output logic [127:0] hub_rx_command_data,
  output logic [3:0]   hub_rx_command_channel,
  output logic [9:0]   hub_rx_command_buffer,
  input  logic [2:0]   hub_rx_command_ready,

  // HUB DATA READ
  input  logic         hub_rx_read_valid,
  input  logic [1:0]   hub_rx_read_channel,
  input  logic [4:0]   hub_rx_read_buffer,
  input  logic [1:0]   hub_rx_read_word,
  output logic [127:0] hub_rx_read_data,
  output logic         hub_rx_read_data_valid,

  // HUB BUFFER RELEASE
  input  logic         hub_release_valid,
  input  logic [1:0]   hub_release_channel,
  input  logic [4:0]   hub_release_buffer,

  // HUB STOP AND STATUS
  input  logic         hub_stop_req,
  output logic         hub_stop_ack,
  output logic         hub_core_ready,

  // PHY RECEIVE
  input  logic         phy_rx_valid,
  input  logic [127:0] phy_rx_data,

  // PHY TRANSMIT
  input  logic         phy_tx_ready,
  output logic         phy_tx_valid,
  output logic [127:0] phy_tx_data,

  // PHY CONTROL
  input  logic         phy_link_up,
  output logic         phy_retrain,
  output logic         phy_park,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic             reset;
  logic             ring_reset;

  htll_reset_sync u_reset_sync_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  htll_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // GATED CLOCKS
  logic             tx_clock_enable;
  logic             rx_clock_enable;
  logic             store_clock_enable;
  logic             clk_tx;
  logic             clk_rx;
  logic             clk_store;

  htll_clock_gate u_clock_gate_tx (
    .clk         (clk),
    .enable      (tx_clock_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_tx)
  );

  htll_clock_gate u_clock_gate_rx (
    .clk         (clk),
    .enable      (rx_clock_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_rx)
  );

  htll_clock_gate u_clock_gate_store (
    .clk         (clk),
    .enable      (store_clock_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_store)
  );

  // RECEIVE CHECKER AND STORE
  logic             rx_enable;
  logic [7:0]       rx_ack_count;
  logic             rx_nop_valid;
  logic [7:0]       rx_nop_ack;
  logic             rx_nop_ack_valid;
  logic [7:0]       rx_nop_ack_first;
  logic             rx_nop_ack_pair;
  logic             rx_nop_first_init;
  logic             rx_nop_disconnect;
  logic [23:0]      rx_nop_freed;
  logic             rx_crc_error;
  logic [2:0]       rx_good_packets;
  logic             rx_flush;
  logic [2:0]       rx_segment_allocate;
  logic [2:0][1:0]  rx_segment_channel;
  logic [2:0]       rx_segment_last_odd;
  logic             rx_carry_load;
  logic [1:0]       rx_carry_segment;
  logic [1:0]       rx_pair_valid;
  logic [1:0][1:0]  rx_pair_segment;
  logic [1:0][2:0]  rx_pair_qword;
  logic [1:0][63:0] rx_pair_data;
  logic [1:0]       rx_end_release;
  logic [1:0]       rx_end_good;
  logic [1:0][1:0]  rx_end_channel;
  logic [1:0][63:0] rx_end_command;
  logic             hub_enable;
  logic             parked;
  logic [23:0]      store_freed;
  logic [47:0]      store_free;
  logic             store_release_dropped;
  logic [1:0]       store_overflow;

  htll_rx_checker #(
    .PACKET_ENDS (PACKET_ENDS)
  ) u_rx_checker (
    .clk                 (clk_rx),
    .reset               (reset),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_data         (phy_rx_data),
    .rx_enable           (rx_enable),
    .rx_ack_count        (rx_ack_count),
    .rx_nop_valid        (rx_nop_valid),
    .rx_nop_ack          (rx_nop_ack),
    .rx_nop_ack_valid    (rx_nop_ack_valid),
    .rx_nop_ack_first    (rx_nop_ack_first),
    .rx_nop_ack_pair     (rx_nop_ack_pair),
    .rx_nop_first_init   (rx_nop_first_init),
    .rx_nop_disconnect   (rx_nop_disconnect),
    .rx_nop_freed        (rx_nop_freed),
    .rx_crc_error        (rx_crc_error),
    .rx_good_packets     (rx_good_packets),
    .rx_flush            (rx_flush),
    .rx_segment_allocate (rx_segment_allocate),
    .rx_segment_channel  (rx_segment_channel),
    .rx_segment_last_odd (rx_segment_last_odd),
    .rx_carry_load       (rx_carry_load),
    .rx_carry_segment    (rx_carry_segment),
    .rx_pair_valid       (rx_pair_valid),
    .rx_pair_segment     (rx_pair_segment),
    .rx_pair_qword       (rx_pair_qword),
    .rx_pair_data        (rx_pair_data),
    .rx_end_release      (rx_end_release),
    .rx_end_good         (rx_end_good),
    .rx_end_channel      (rx_end_channel),
    .rx_end_command      (rx_end_command)
  );

  htll_rx_store u_rx_store (
    .clk                    (clk),
    .clk_store              (clk_store),
    .reset                  (reset),
    .parked                 (parked),
    .clock_enable           (store_clock_enable),
    .rx_flush               (rx_flush),
    .rx_segment_allocate    (rx_segment_allocate),
    .rx_segment_channel     (rx_segment_channel),
    .rx_segment_last_odd    (rx_segment_last_odd),
    .rx_carry_load          (rx_carry_load),
    .rx_carry_segment       (rx_carry_segment),
    .rx_pair_valid          (rx_pair_valid),
    .rx_pair_segment        (rx_pair_segment),
    .rx_pair_qword          (rx_pair_qword),
    .rx_pair_data           (rx_pair_data),
    .rx_end_release         (rx_end_release),
    .rx_end_good            (rx_end_good),
    .rx_end_channel         (rx_end_channel),
    .rx_end_command         (rx_end_command),
    .hub_rx_command_valid   (hub_rx_command_valid),
    .hub_rx_command_data    (hub_rx_command_data),
    .hub_rx_command_channel (hub_rx_command_channel),
    .hub_rx_command_buffer  (hub_rx_command_buffer),
    .hub_rx_command_ready   (hub_rx_command_ready),
    .hub_rx_read_valid      (hub_rx_read_valid),
    .hub_rx_read_channel    (hub_rx_read_channel),
    .hub_rx_read_buffer     (hub_rx_read_buffer),
    .hub_rx_read_word       (hub_rx_read_word),
    .hub_rx_read_data       (hub_rx_read_data),
    .hub_rx_read_data_valid (hub_rx_read_data_valid),
    .hub_release_valid      (hub_release_valid),
    .hub_release_channel    (hub_release_channel),
    .hub_release_buffer     (hub_release_buffer),
    .hub_enable             (hub_enable),
    .store_freed            (store_freed),
    .store_free             (store_free),
    .store_release_dropped  (store_release_dropped),
    .store_overflow         (store_overflow)
  );

  // TRANSMIT ARBITER, FRAMER AND RETRY BUFFER
  logic             hub_accept;
  logic             credit_add_valid;
  logic [23:0]      credit_add;
  logic             credit_clear;
  logic [1:0]       tx_mode;
  logic             replay_start;
  logic [7:0]       replay_seq;
  logic             ack_valid;
  logic [7:0]       ack_count;
  logic [7:0]       ack_first;
  logic             ack_pair;
  logic             tx_clear;
  logic             ack_window_error;
  logic             tx_idle;
  logic             replay_busy;
  logic             tx_nop_sent;
  logic             tx_port_free;
  logic [8:0]       tx_dropped;
  logic [2:0]       tx_packets;
  logic [2:0]       tx_replayed;
  logic [31:0]      nop_dword;
  logic [31:0]      nop_crc;
  logic [31:0]      filler_dword;
  logic [31:0]      filler_crc;
  logic             nop_urgent;
  logic             nop_sent_init;
  logic             nop_sent_disconnect;
  logic             nop_taken;
  logic [7:0]       retry_packets;
  logic [9:0]       retry_words;
  logic             replay_beat_valid;
  logic [127:0]     replay_beat_data;
  logic [1:0]       replay_beat_last;
  logic             replay_beat_start;
  logic             replay_beat_end;
  logic [1:0]       replay_beat_channel;
  logic             replay_beat_has_data;
  logic             replay_beat_take;
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic [3:0]       beat_end;
  logic [3:0]       beat_start;
  logic [1:0]       beat_first;
  logic [1:0]       beat_last;
  logic             beat_cont;
  logic             beat_open;
  logic             beat_replayed;
  logic             beat_take;
  logic             hub_packet_open;
  logic             arbiter_idle;
  logic             framer_idle;
  logic             write_valid;
  logic [127:0]     write_data;
  logic [3:0]       write_start;

  htll_tx_arbiter #(
    .PACKET_ENDS (PACKET_ENDS)
  ) u_tx_arbiter (
    .clk                    (clk_tx),
    .reset                  (reset),
    .hub_tx_posted_valid    (hub_tx_posted_valid),
    .hub_tx_posted_ready    (hub_tx_posted_ready),
    .hub_tx_posted_data     (hub_tx_posted_data),
    .hub_tx_posted_end      (hub_tx_posted_end),
    .hub_tx_nonposted_valid (hub_tx_nonposted_valid),
    .hub_tx_nonposted_ready (hub_tx_nonposted_ready),
    .hub_tx_nonposted_data  (hub_tx_nonposted_data),
    .hub_tx_nonposted_end   (hub_tx_nonposted_end),
    .hub_tx_response_valid  (hub_tx_response_valid),
    .hub_tx_response_ready  (hub_tx_response_ready),
    .hub_tx_response_data   (hub_tx_response_data),
    .hub_tx_response_end    (hub_tx_response_end),
    .hub_accept             (hub_accept),
    .tx_mode                (tx_mode),
    .credit_add_valid       (credit_add_valid),
    .credit_add             (credit_add),
    .credit_clear           (credit_clear),
    .retry_packets          (retry_packets),
    .retry_words            (retry_words),
    .replay_start           (replay_start),
    .replay_busy            (replay_busy),
    .replay_beat_valid      (replay_beat_valid),
    .replay_beat_data       (replay_beat_data),
    .replay_beat_last       (replay_beat_last),
    .replay_beat_start      (replay_beat_start),
    .replay_beat_end        (replay_beat_end),
    .replay_beat_channel    (replay_beat_channel),
    .replay_beat_has_data   (replay_beat_has_data),
    .replay_beat_take       (replay_beat_take),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_end               (beat_end),
    .beat_start             (beat_start),
    .beat_first             (beat_first),
    .beat_last              (beat_last),
    .beat_cont              (beat_cont),
    .beat_open              (beat_open),
    .beat_replayed          (beat_replayed),
    .beat_take              (beat_take),
    .hub_packet_open        (hub_packet_open),
    .arbiter_idle           (arbiter_idle)
  );

  logic             write_stall;

  htll_tx_framer #(
    .PACKET_ENDS (PACKET_ENDS)
  ) u_tx_framer (
    .clk           (clk_tx),
    .reset         (reset),
    .tx_mode       (tx_mode),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_end      (beat_end),
    .beat_start    (beat_start),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_cont     (beat_cont),
    .beat_open     (beat_open),
    .beat_replayed (beat_replayed),
    .beat_take     (beat_take),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_start   (write_start),
    .write_stall   (write_stall),
    .nop_dword     (nop_dword),
    .nop_crc       (nop_crc),
    .filler_dword  (filler_dword),
    .filler_crc    (filler_crc),
    .nop_urgent    (nop_urgent),
    .nop_taken     (nop_taken),
    .phy_tx_ready  (phy_tx_ready),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_data   (phy_tx_data),
    .tx_nop_sent   (tx_nop_sent),
    .tx_port_free  (tx_port_free),
    .tx_packets    (tx_packets),
    .tx_replayed   (tx_replayed),
    .framer_idle   (framer_idle)
  );

  htll_retry_buffer #(
    .PACKET_ENDS (PACKET_ENDS)
  ) u_retry_buffer (
    .clk                  (clk_tx),
    .reset                (reset),
    .tx_mode              (tx_mode),
    .write_valid          (write_valid),
    .write_data           (write_data),
    .write_start          (write_start),
    .write_stall          (write_stall),
    .ack_valid            (ack_valid),
    .ack_count            (ack_count),
    .ack_first            (ack_first),
    .ack_pair             (ack_pair),
    .ack_window_error     (ack_window_error),
    .tx_clear             (tx_clear),
    .tx_dropped           (tx_dropped),
    .replay_start         (replay_start),
    .replay_seq           (replay_seq),
    .replay_busy          (replay_busy),
    .replay_beat_valid    (replay_beat_valid),
    .replay_beat_data     (replay_beat_data),
    .replay_beat_last     (replay_beat_last),
    .replay_beat_start    (replay_beat_start),
    .replay_beat_end      (replay_beat_end),
    .replay_beat_channel  (replay_beat_channel),
    .replay_beat_has_data (replay_beat_has_data),
    .replay_beat_take     (replay_beat_take),
    .hub_packet_open      (hub_packet_open),
    .arbiter_idle         (arbiter_idle),
    .framer_idle          (framer_idle),
    .retry_packets        (retry_packets),
    .retry_words          (retry_words),
    .tx_idle              (tx_idle)
  );

  // NOP BUILDER
  logic             advertise_load;
  logic             nop_init;
  logic             nop_disconnect;

  htll_nop_builder u_nop_builder (
    .clk            (clk),
    .reset          (reset),
    .rx_ack_count   (rx_ack_count),
    .store_freed    (store_freed),
    .store_free     (store_free),
    .advertise_load (advertise_load),
    .nop_sent       (tx_nop_sent),
    .nop_init       (nop_init),
    .nop_disconnect (nop_disconnect),
    .nop_dword      (nop_dword),
    .nop_crc        (nop_crc),
    .filler_dword   (filler_dword),
    .filler_crc     (filler_crc),
    .nop_urgent     (nop_urgent),
    .nop_taken      (nop_taken),
    .sent_init      (nop_sent_init),
    .sent_disconnect (nop_sent_disconnect)
  );

  // REINIT CONTROLLER
  logic             retrain_request;
  logic [3:0]       link_state;
  logic             link_up;
  logic             init_flag;

  htll_reinit u_reinit (
    .clk               (clk),
    .reset             (reset),
    .phy_link_up       (phy_link_up),
    .phy_retrain       (phy_retrain),
    .phy_park          (phy_park),
    .hub_stop_req      (hub_stop_req),
    .hub_stop_ack      (hub_stop_ack),
    .hub_core_ready    (hub_core_ready),
    .rx_nop_valid      (rx_nop_valid),
    .rx_nop_ack        (rx_nop_ack),
    .rx_nop_ack_valid  (rx_nop_ack_valid),
    .rx_nop_ack_first  (rx_nop_ack_first),
    .rx_nop_ack_pair   (rx_nop_ack_pair),
    .rx_nop_first_init (rx_nop_first_init),
    .rx_nop_disconnect (rx_nop_disconnect),
    .rx_nop_freed      (rx_nop_freed),
    .rx_crc_error      (rx_crc_error),
    .rx_enable         (rx_enable),
    .hub_enable        (hub_enable),
    .hub_accept        (hub_accept),
    .credit_add_valid  (credit_add_valid),
    .credit_add        (credit_add),
    .credit_clear      (credit_clear),
    .ack_window_error  (ack_window_error),
    .tx_idle           (tx_idle),
    .replay_busy       (replay_busy),
    .tx_nop_sent       (tx_nop_sent),
    .tx_nop_sent_init  (nop_sent_init),
    .tx_nop_sent_disconnect (nop_sent_disconnect),
    .tx_port_free      (tx_port_free),
    .ack_valid         (ack_valid),
    .ack_count         (ack_count),
    .ack_first         (ack_first),
    .ack_pair          (ack_pair),
    .tx_mode           (tx_mode),
    .replay_start      (replay_start),
    .replay_seq        (replay_seq),
    .tx_clear          (tx_clear),
    .advertise_load    (advertise_load),
    .nop_init          (nop_init),
    .nop_disconnect    (nop_disconnect),
    .retrain_request   (retrain_request),
    .link_state        (link_state),
    .link_up           (link_up),
    .init_flag         (init_flag),
    .parked            (parked),
    .tx_clock_enable   (tx_clock_enable),
    .rx_clock_enable   (rx_clock_enable)
  );

  // REGISTERS AND RING NODE
  logic             ring_request_toggle;
  logic             ring_alive;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic             core_ack_toggle;
  logic             core_alive;
  logic             response_error;
  logic             response_killed;
  logic [31:0]      response_data;

  htll_registers u_registers (
    .clk                   (clk),
    .reset                 (reset),
    .ring_request_toggle   (ring_request_toggle),
    .ring_alive            (ring_alive),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .core_ack_toggle       (core_ack_toggle),
    .core_alive            (core_alive),
    .response_error        (response_error),
    .response_killed       (response_killed),
    .response_data         (response_data),
    .link_state            (link_state),
    .link_up               (link_up),
    .parked                (parked),
    .init_flag             (init_flag),
    .retrain_request       (retrain_request),
    .rx_crc_error          (rx_crc_error),
    .store_release_dropped (store_release_dropped),
    .store_overflow        (store_overflow),
    .tx_packets            (tx_packets),
    .rx_good_packets       (rx_good_packets),
    .tx_replayed           (tx_replayed),
    .tx_clear              (tx_clear),
    .tx_dropped            (tx_dropped)
  );

  htll_ring_node u_ring_node (
    .clk                 (ring_clk),
    .reset               (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_request_toggle (ring_request_toggle),
    .ring_alive          (ring_alive),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_alive          (core_alive),
    .response_error      (response_error),
    .response_killed     (response_killed),
    .response_data       (response_data)
  );

  // SCAN
  // Chains are stitched after synthesis, which drives scan_out and uses scan_en and scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]      scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 16'h0;

endmodule
