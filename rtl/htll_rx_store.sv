// Receive store: data buffers and per-channel command queues for the hub.
module htll_rx_store
  import htll_pkg::*;
(
  input  logic              clk,                   // hub port registers and clock_enable
  input  logic              clk_store,             // everything else
  input  logic              reset,
  input  logic              hub_enable,
  input  logic              parked,
  output logic              clock_enable,          // for clk_store, registered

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

  // CHECKER COMPARE STAGE
  input  logic [1:0]        rx_end_release,
  input  logic [1:0]        rx_end_good,
  input  logic [1:0][1:0]   rx_end_channel,
  input  logic [1:0][63:0]  rx_end_command,

  // HUB RECEIVE COMMANDS
  output logic [1:0]        hub_rx_command_valid,
  output logic [127:0]      hub_rx_command_data,
  output logic [3:0]        hub_rx_command_channel,
  output logic [9:0]        hub_rx_command_buffer,
  input  logic [2:0]        hub_rx_command_ready,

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

  // COUNTS AND EVENTS
  output logic [23:0]       store_freed,
  output logic [47:0]       store_free,
  output logic              store_release_dropped,
  output logic [1:0]        store_overflow         // good packets dropped this cycle
);

  logic [1:0][4:0] end_buffer;
  logic [1:0]      end_buffer_ok;
  logic [1:0]      end_commit;
  logic [2:0]      space_one;
  logic [2:0]      space_two;
  logic [2:0]      buffers_freed;
  logic [2:0][5:0] buffers_free;
  logic [2:0][1:0] slots_freed;
  logic [2:0][6:0] slots_free;

  // ACCEPT AT THE COMPARE STAGE
  // A good packet without a slot or buffer broke the credit rule, so it is dropped but stays counted by the checker
  logic       first_accept;
  logic       second_room;
  logic       second_accept;
  logic [1:0] accept;

  always_comb begin
    first_accept = rx_end_good[0] && space_one[rx_end_channel[0]] && (!rx_end_release[0] || end_buffer_ok[0]);
    if (first_accept && rx_end_channel[1] == rx_end_channel[0])
      second_room = space_two[rx_end_channel[1]];
    else
      second_room = space_one[rx_end_channel[1]];
    second_accept = rx_end_good[1] && second_room && (!rx_end_release[1] || end_buffer_ok[1]);
    accept = {second_accept, first_accept};
    end_commit = accept & rx_end_release;
  end

  always_ff @(posedge clk_store) begin
    if (reset)
      store_overflow <= 2'd0;
    else
      store_overflow <= {1'b0, rx_end_good[0] && !accept[0]} + {1'b0, rx_end_good[1] && !accept[1]};
  end

  logic buffers_request;
  logic buffers_busy;
  logic commands_request;
  logic commands_busy;

  htll_rx_buffers u_buffers (
    .clk                    (clk),
    .clk_store              (clk_store),
    .reset                  (reset),
    .hub_enable             (hub_enable),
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
    .end_buffer             (end_buffer),
    .end_buffer_ok          (end_buffer_ok),
    .end_commit             (end_commit),
    .hub_rx_read_valid      (hub_rx_read_valid),
    .hub_rx_read_channel    (hub_rx_read_channel),
    .hub_rx_read_buffer     (hub_rx_read_buffer),
    .hub_rx_read_word       (hub_rx_read_word),
    .hub_rx_read_data       (hub_rx_read_data),
    .hub_rx_read_data_valid (hub_rx_read_data_valid),
    .hub_release_valid      (hub_release_valid),
    .hub_release_channel    (hub_release_channel),
    .hub_release_buffer     (hub_release_buffer),
    .buffers_freed          (buffers_freed),
    .buffers_free           (buffers_free),
    .release_dropped        (store_release_dropped),
    .hub_request            (buffers_request),
    .hub_busy               (buffers_busy)
  );

  htll_rx_commands u_commands (
    .clk                    (clk),
    .clk_store              (clk_store),
    .reset                  (reset),
    .hub_enable             (hub_enable),
    .write_valid            (accept),
    .write_channel          (rx_end_channel),
    .write_command          (rx_end_command),
    .write_buffer           (end_buffer),
    .space_one              (space_one),
    .space_two              (space_two),
    .hub_rx_command_valid   (hub_rx_command_valid),
    .hub_rx_command_data    (hub_rx_command_data),
    .hub_rx_command_channel (hub_rx_command_channel),
    .hub_rx_command_buffer  (hub_rx_command_buffer),
    .hub_rx_command_ready   (hub_rx_command_ready),
    .slots_freed            (slots_freed),
    .slots_free             (slots_free),
    .hub_request            (commands_request),
    .hub_busy               (commands_busy)
  );

  // COUNTS PER CLASS
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      store_freed[8 * channel +: 4] = {2'b00, slots_freed[channel]};
      store_freed[8 * channel + 4 +: 4] = {3'b000, buffers_freed[channel]};
      store_free[16 * channel +: 8] = {1'b0, slots_free[channel]};
      store_free[16 * channel + 8 +: 8] = {2'b00, buffers_free[channel]};
    end
  end

  // CLOCK ENABLE
  // Only the checker feeds the write side. It is flushed from the start of the drain, at least
  // 15 cycles before park, and stopped in park, so the write side has settled before clk_store
  // can stop. In park clk_store then runs only while the hub has a transfer in flight. The hub
  // port registers stay on clk, so a request reaches this register one cycle before the logic
  // behind its port register needs clk_store.
  always_ff @(posedge clk) begin
    if (reset)
      clock_enable <= 1'b1;
    else
      clock_enable <= !parked || buffers_request || buffers_busy || commands_request || commands_busy;
  end

  // A state that the next edge of clk_store changes must find the gate open
  always_ff @(posedge clk) begin
    if (!reset)
      clock_open_when_busy: assert (clock_enable || !(buffers_busy || commands_busy));
  end

endmodule
