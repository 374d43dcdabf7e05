// Back-to-back testbench of two copies of the link layer joined by a PHY model.

module marimba_htll_pair_tb;
  import htll_tb_pkg::*;

  localparam int PACKET_ENDS = 2;

  // CLOCKS AND RESETS
  real  period_ns = 0.909;
  logic clk = 0;
  logic ring_clk = 0;
  logic [1:0] rst_n = 2'b11;
  logic ring_rst_n = 1;
  string test = "pair_traffic";
  int    seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 ring_clk = ~ring_clk;

  // Resets fall just after time zero, so that the asynchronous assertion sees an edge.
  initial begin
    #0.1;
    rst_n = 2'b00;
    ring_rst_n = 0;
  end

  // A side's outputs count from the edge after its rst_n has been low at two edges, the depth of its
  // reset synchronizer. The flags are written nonblocking so that every block sees them rise at one edge.
  bit reset_done [2] = '{0, 0};
  bit reset_previous [2] = '{0, 0};

  always @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      if (!rst_n[s] && reset_previous[s])
        reset_done[s] <= 1;
      reset_previous[s] = !rst_n[s];
    end

  // HUB PORTS, ONE ENTRY PER SIDE
  logic [1:0]         posted_valid, posted_ready, nonposted_valid, nonposted_ready, response_valid, response_ready;
  logic [1:0][127:0]  posted_data, nonposted_data, response_data;
  logic [1:0][3:0]    posted_end, nonposted_end, response_end;
  logic [1:0][1:0]    command_valid;
  logic [1:0][127:0]  command_data;
  logic [1:0][3:0]    command_channel;
  logic [1:0][9:0]    command_buffer;
  logic [1:0][2:0]    command_ready;
  logic [1:0]         read_valid, read_data_valid, release_valid;
  logic [1:0][1:0]    read_channel, read_word, release_channel;
  logic [1:0][4:0]    read_buffer, release_buffer;
  logic [1:0][127:0]  read_data;
  logic [1:0]         stop_req, stop_ack, core_ready;

  // PHY PORTS, ONE ENTRY PER SIDE
  logic [1:0]         rx_valid, tx_ready, tx_valid, retrain, park;
  logic [1:0][127:0]  rx_data, tx_data;
  logic [1:0]         link_up = 2'b00;

  // RING, FROM THE MASTER THROUGH DUT AND PEER
  logic               ring_in_valid, ring_mid_valid, ring_out_valid;
  logic [63:0]        ring_in_data, ring_mid_data, ring_out_data;
  logic [1:0][15:0]   scan_out;

  marimba_htll dut (
    .clk                    (clk),
    .rst_n                  (rst_n[0]),
    .hub_tx_posted_valid    (posted_valid[0]),
    .hub_tx_posted_ready    (posted_ready[0]),
    .hub_tx_posted_data     (posted_data[0]),
    .hub_tx_posted_end      (posted_end[0]),
    .hub_tx_nonposted_valid (nonposted_valid[0]),
    .hub_tx_nonposted_ready (nonposted_ready[0]),
    .hub_tx_nonposted_data  (nonposted_data[0]),
    .hub_tx_nonposted_end   (nonposted_end[0]),
    .hub_tx_response_valid  (response_valid[0]),
    .hub_tx_response_ready  (response_ready[0]),
    .hub_tx_response_data   (response_data[0]),
    .hub_tx_response_end    (response_end[0]),
    .hub_rx_command_valid   (command_valid[0]),
    .hub_rx_command_data    (command_data[0]),
    .hub_rx_command_channel (command_channel[0]),
    .hub_rx_command_buffer  (command_buffer[0]),
    .hub_rx_command_ready   (command_ready[0]),
    .hub_rx_read_valid      (read_valid[0]),
    .hub_rx_read_channel    (read_channel[0]),
    .hub_rx_read_buffer     (read_buffer[0]),
    .hub_rx_read_word       (read_word[0]),
    .hub_rx_read_data       (read_data[0]),
    .hub_rx_read_data_valid (read_data_valid[0]),
    .hub_release_valid      (release_valid[0]),
    .hub_release_channel    (release_channel[0]),
    .hub_release_buffer     (release_buffer[0]),
    .hub_stop_req           (stop_req[0]),
    .hub_stop_ack           (stop_ack[0]),
    .hub_core_ready         (core_ready[0]),
    .phy_rx_valid           (rx_valid[0]),
    .phy_rx_data            (rx_data[0]),
    .phy_tx_ready           (tx_ready[0]),
    .phy_tx_valid           (tx_valid[0]),
    .phy_tx_data            (tx_data[0]),
    .phy_link_up            (link_up[0]),
    .phy_retrain            (retrain[0]),
    .phy_park               (park[0]),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_mid_valid),
    .ring_out_data          (ring_mid_data),
    .scan_en                (1'b0),
    .scan_mode              (1'b0),
    .scan_in                (16'h0),
    .scan_out               (scan_out[0])
  );

  marimba_htll peer (
    .clk                    (clk),
    .rst_n                  (rst_n[1]),
    .hub_tx_posted_valid    (posted_valid[1]),
    .hub_tx_posted_ready    (posted_ready[1]),
    .hub_tx_posted_data     (posted_data[1]),
    .hub_tx_posted_end      (posted_end[1]),
    .hub_tx_nonposted_valid (nonposted_valid[1]),
    .hub_tx_nonposted_ready (nonposted_ready[1]),
    .hub_tx_nonposted_data  (nonposted_data[1]),
    .hub_tx_nonposted_end   (nonposted_end[1]),
    .hub_tx_response_valid  (response_valid[1]),
    .hub_tx_response_ready  (response_ready[1]),
    .hub_tx_response_data   (response_data[1]),
    .hub_tx_response_end    (response_end[1]),
    .hub_rx_command_valid   (command_valid[1]),
    .hub_rx_command_data    (command_data[1]),
    .hub_rx_command_channel (command_channel[1]),
    .hub_rx_command_buffer  (command_buffer[1]),
    .hub_rx_command_ready   (command_ready[1]),
    .hub_rx_read_valid      (read_valid[1]),
    .hub_rx_read_channel    (read_channel[1]),
    .hub_rx_read_buffer     (read_buffer[1]),
    .hub_rx_read_word       (read_word[1]),
    .hub_rx_read_data       (read_data[1]),
    .hub_rx_read_data_valid (read_data_valid[1]),
    .hub_release_valid      (release_valid[1]),
    .hub_release_channel    (release_channel[1]),
    .hub_release_buffer     (release_buffer[1]),
    .hub_stop_req           (stop_req[1]),
    .hub_stop_ack           (stop_ack[1]),
    .hub_core_ready         (core_ready[1]),
    .phy_rx_valid           (rx_valid[1]),
    .phy_rx_data            (rx_data[1]),
    .phy_tx_ready           (tx_ready[1]),
    .phy_tx_valid           (tx_valid[1]),
    .phy_tx_data            (tx_data[1]),
    .phy_link_up            (link_up[1]),
    .phy_retrain            (retrain[1]),
    .phy_park               (park[1]),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_in_valid          (ring_mid_valid),
    .ring_in_data           (ring_mid_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .scan_en                (1'b0),
    .scan_mode              (1'b0),
    .scan_in                (16'h0),
    .scan_out               (scan_out[1])
  );

  htll_hub_model #(.SIDE(0), .PACKET_ENDS(PACKET_ENDS)) hub_dut (
    .clk                    (clk),
    .rst_n                  (rst_n[0]),
    .hub_tx_posted_valid    (posted_valid[0]),
    .hub_tx_posted_ready    (posted_ready[0]),
    .hub_tx_posted_data     (posted_data[0]),
    .hub_tx_posted_end      (posted_end[0]),
    .hub_tx_nonposted_valid (nonposted_valid[0]),
    .hub_tx_nonposted_ready (nonposted_ready[0]),
    .hub_tx_nonposted_data  (nonposted_data[0]),
    .hub_tx_nonposted_end   (nonposted_end[0]),
    .hub_tx_response_valid  (response_valid[0]),
    .hub_tx_response_ready  (response_ready[0]),
    .hub_tx_response_data   (response_data[0]),
    .hub_tx_response_end    (response_end[0]),
    .hub_rx_command_valid   (command_valid[0]),
    .hub_rx_command_data    (command_data[0]),
    .hub_rx_command_channel (command_channel[0]),
    .hub_rx_command_buffer  (command_buffer[0]),
    .hub_rx_command_ready   (command_ready[0]),
    .hub_rx_read_valid      (read_valid[0]),
    .hub_rx_read_channel    (read_channel[0]),
    .hub_rx_read_buffer     (read_buffer[0]),
    .hub_rx_read_word       (read_word[0]),
    .hub_rx_read_data       (read_data[0]),
    .hub_rx_read_data_valid (read_data_valid[0]),
    .hub_release_valid      (release_valid[0]),
    .hub_release_channel    (release_channel[0]),
    .hub_release_buffer     (release_buffer[0]),
    .hub_stop_req           (stop_req[0]),
    .hub_stop_ack           (stop_ack[0]),
    .hub_core_ready         (core_ready[0])
  );

  htll_hub_model #(.SIDE(1), .PACKET_ENDS(PACKET_ENDS)) hub_peer (
    .clk                    (clk),
    .rst_n                  (rst_n[1]),
    .hub_tx_posted_valid    (posted_valid[1]),
    .hub_tx_posted_ready    (posted_ready[1]),
    .hub_tx_posted_data     (posted_data[1]),
    .hub_tx_posted_end      (posted_end[1]),
    .hub_tx_nonposted_valid (nonposted_valid[1]),
    .hub_tx_nonposted_ready (nonposted_ready[1]),
    .hub_tx_nonposted_data  (nonposted_data[1]),
    .hub_tx_nonposted_end   (nonposted_end[1]),
    .hub_tx_response_valid  (response_valid[1]),
    .hub_tx_response_ready  (response_ready[1]),
    .hub_tx_response_data   (response_data[1]),
    .hub_tx_response_end    (response_end[1]),
    .hub_rx_command_valid   (command_valid[1]),
    .hub_rx_command_data    (command_data[1]),
    .hub_rx_command_channel (command_channel[1]),
    .hub_rx_command_buffer  (command_buffer[1]),
    .hub_rx_command_ready   (command_ready[1]),
    .hub_rx_read_valid      (read_valid[1]),
    .hub_rx_read_channel    (read_channel[1]),
    .hub_rx_read_buffer     (read_buffer[1]),
    .hub_rx_read_word       (read_word[1]),
    .hub_rx_read_data       (read_data[1]),
    .hub_rx_read_data_valid (read_data_valid[1]),
    .hub_release_valid      (release_valid[1]),
    .hub_release_channel    (release_channel[1]),
    .hub_release_buffer     (release_buffer[1]),
    .hub_stop_req           (stop_req[1]),
    .hub_stop_ack           (stop_ack[1]),
    .hub_core_ready         (core_ready[1])
  );

  function automatic string side_name(int side);
    if (side == 0)
      return "dut";
    return "peer";
  endfunction

  `include "htll_tb_pair_phy.svh"
  `include "htll_tb_pair_checks.svh"
  `include "htll_tb_pair_ring.svh"
  `include "htll_tb_pair_tests.svh"

endmodule
