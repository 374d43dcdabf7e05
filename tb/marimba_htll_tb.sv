// Self-checking testbench of the link layer against a far-end model over a PHY model.

module marimba_htll_tb
  import htll_tb_pkg::*;
#(
  parameter int PACKET_ENDS = 2
);

  localparam int LINK_LATENCY = 2;

  // CLOCKS AND RESETS
  real  period_ns = 0.909;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic far_rst_n = 1;
  logic ring_rst_n = 1;
  string test = "workload";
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
    rst_n = 0;
    far_rst_n = 0;
    ring_rst_n = 0;
  end

  // The design's outputs count from the edge after rst_n has been low at two edges, the depth of its
  // reset synchronizer. The flag is written nonblocking so that every block sees it rise at one edge.
  bit near_reset_done;
  bit near_reset_previous;

  always @(posedge clk) begin
    if (!rst_n && near_reset_previous)
      near_reset_done <= 1;
    near_reset_previous = !rst_n;
  end

  // NEAR END: THE DESIGN
  logic         near_posted_valid, near_posted_ready, near_nonposted_valid, near_nonposted_ready;
  logic         near_response_valid, near_response_ready;
  logic [127:0] near_posted_data, near_nonposted_data, near_response_data;
  logic [3:0]   near_posted_end, near_nonposted_end, near_response_end;
  logic [1:0]   near_command_valid;
  logic [127:0] near_command_data;
  logic [3:0]   near_command_channel;
  logic [9:0]   near_command_buffer;
  logic [2:0]   near_command_ready;
  logic         near_read_valid, near_read_data_valid, near_release_valid;
  logic [1:0]   near_read_channel, near_read_word, near_release_channel;
  logic [4:0]   near_read_buffer, near_release_buffer;
  logic [127:0] near_read_data;
  logic         near_stop_req, near_stop_ack, near_core_ready;
  logic         near_rx_valid, near_tx_ready, near_tx_valid, near_retrain, near_park;
  logic [127:0] near_rx_data, near_tx_data;
  logic         ring_in_valid, ring_out_valid;
  logic [63:0]  ring_in_data, ring_out_data;
  logic [15:0]  scan_out;
  logic         link_up = 0;

  // NEAR_MODEL puts a second far-end model in the design's place, which checks the testbench at a
  // setting that the RTL does not yet implement.
  // BENCH_ENDS builds the design at the bench's setting. Without it the design keeps its own default
  // of 2, since the sign-off runs take the design as it stands.
`ifdef NEAR_MODEL
  htll_reference #(.PACKET_ENDS(PACKET_ENDS)) dut (
`elsif BENCH_ENDS
  marimba_htll #(.PACKET_ENDS(PACKET_ENDS)) dut (
`else
  marimba_htll dut (
`endif
    .clk                    (clk),
    .rst_n                  (rst_n),
    .hub_tx_posted_valid    (near_posted_valid),
    .hub_tx_posted_ready    (near_posted_ready),
    .hub_tx_posted_data     (near_posted_data),
    .hub_tx_posted_end      (near_posted_end),
    .hub_tx_nonposted_valid (near_nonposted_valid),
    .hub_tx_nonposted_ready (near_nonposted_ready),
    .hub_tx_nonposted_data  (near_nonposted_data),
    .hub_tx_nonposted_end   (near_nonposted_end),
    .hub_tx_response_valid  (near_response_valid),
    .hub_tx_response_ready  (near_response_ready),
    .hub_tx_response_data   (near_response_data),
    .hub_tx_response_end    (near_response_end),
    .hub_rx_command_valid   (near_command_valid),
    .hub_rx_command_data    (near_command_data),
    .hub_rx_command_channel (near_command_channel),
    .hub_rx_command_buffer  (near_command_buffer),
    .hub_rx_command_ready   (near_command_ready),
    .hub_rx_read_valid      (near_read_valid),
    .hub_rx_read_channel    (near_read_channel),
    .hub_rx_read_buffer     (near_read_buffer),
    .hub_rx_read_word       (near_read_word),
    .hub_rx_read_data       (near_read_data),
    .hub_rx_read_data_valid (near_read_data_valid),
    .hub_release_valid      (near_release_valid),
    .hub_release_channel    (near_release_channel),
    .hub_release_buffer     (near_release_buffer),
    .hub_stop_req           (near_stop_req),
    .hub_stop_ack           (near_stop_ack),
    .hub_core_ready         (near_core_ready),
    .phy_rx_valid           (near_rx_valid),
    .phy_rx_data            (near_rx_data),
    .phy_tx_ready           (near_tx_ready),
    .phy_tx_valid           (near_tx_valid),
    .phy_tx_data            (near_tx_data),
    .phy_link_up            (link_up),
    .phy_retrain            (near_retrain),
    .phy_park               (near_park),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .scan_en                (1'b0),
    .scan_mode              (1'b0),
    .scan_in                (16'h0),
    .scan_out               (scan_out)
  );

  htll_hub_model #(.SIDE(0), .PACKET_ENDS(PACKET_ENDS)) hub_near (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .hub_tx_posted_valid    (near_posted_valid),
    .hub_tx_posted_ready    (near_posted_ready),
    .hub_tx_posted_data     (near_posted_data),
    .hub_tx_posted_end      (near_posted_end),
    .hub_tx_nonposted_valid (near_nonposted_valid),
    .hub_tx_nonposted_ready (near_nonposted_ready),
    .hub_tx_nonposted_data  (near_nonposted_data),
    .hub_tx_nonposted_end   (near_nonposted_end),
    .hub_tx_response_valid  (near_response_valid),
    .hub_tx_response_ready  (near_response_ready),
    .hub_tx_response_data   (near_response_data),
    .hub_tx_response_end    (near_response_end),
    .hub_rx_command_valid   (near_command_valid),
    .hub_rx_command_data    (near_command_data),
    .hub_rx_command_channel (near_command_channel),
    .hub_rx_command_buffer  (near_command_buffer),
    .hub_rx_command_ready   (near_command_ready),
    .hub_rx_read_valid      (near_read_valid),
    .hub_rx_read_channel    (near_read_channel),
    .hub_rx_read_buffer     (near_read_buffer),
    .hub_rx_read_word       (near_read_word),
    .hub_rx_read_data       (near_read_data),
    .hub_rx_read_data_valid (near_read_data_valid),
    .hub_release_valid      (near_release_valid),
    .hub_release_channel    (near_release_channel),
    .hub_release_buffer     (near_release_buffer),
    .hub_stop_req           (near_stop_req),
    .hub_stop_ack           (near_stop_ack),
    .hub_core_ready         (near_core_ready)
  );

  // FAR END: THE REFERENCE MODEL
  logic         far_posted_valid, far_posted_ready, far_nonposted_valid, far_nonposted_ready;
  logic         far_response_valid, far_response_ready;
  logic [127:0] far_posted_data, far_nonposted_data, far_response_data;
  logic [3:0]   far_posted_end, far_nonposted_end, far_response_end;
  logic [1:0]   far_command_valid;
  logic [127:0] far_command_data;
  logic [3:0]   far_command_channel;
  logic [9:0]   far_command_buffer;
  logic [2:0]   far_command_ready;
  logic         far_read_valid, far_read_data_valid, far_release_valid;
  logic [1:0]   far_read_channel, far_read_word, far_release_channel;
  logic [4:0]   far_read_buffer, far_release_buffer;
  logic [127:0] far_read_data;
  logic         far_stop_req, far_stop_ack, far_core_ready;
  logic         far_rx_valid, far_tx_ready, far_tx_valid, far_retrain, far_park;
  logic [127:0] far_rx_data, far_tx_data;
  logic         far_ring_out_valid;
  logic [63:0]  far_ring_out_data;
  logic [15:0]  far_scan_out;

  htll_reference #(.PACKET_ENDS(PACKET_ENDS)) far (
    .clk                    (clk),
    .rst_n                  (far_rst_n),
    .hub_tx_posted_valid    (far_posted_valid),
    .hub_tx_posted_ready    (far_posted_ready),
    .hub_tx_posted_data     (far_posted_data),
    .hub_tx_posted_end      (far_posted_end),
    .hub_tx_nonposted_valid (far_nonposted_valid),
    .hub_tx_nonposted_ready (far_nonposted_ready),
    .hub_tx_nonposted_data  (far_nonposted_data),
    .hub_tx_nonposted_end   (far_nonposted_end),
    .hub_tx_response_valid  (far_response_valid),
    .hub_tx_response_ready  (far_response_ready),
    .hub_tx_response_data   (far_response_data),
    .hub_tx_response_end    (far_response_end),
    .hub_rx_command_valid   (far_command_valid),
    .hub_rx_command_data    (far_command_data),
    .hub_rx_command_channel (far_command_channel),
    .hub_rx_command_buffer  (far_command_buffer),
    .hub_rx_command_ready   (far_command_ready),
    .hub_rx_read_valid      (far_read_valid),
    .hub_rx_read_channel    (far_read_channel),
    .hub_rx_read_buffer     (far_read_buffer),
    .hub_rx_read_word       (far_read_word),
    .hub_rx_read_data       (far_read_data),
    .hub_rx_read_data_valid (far_read_data_valid),
    .hub_release_valid      (far_release_valid),
    .hub_release_channel    (far_release_channel),
    .hub_release_buffer     (far_release_buffer),
    .hub_stop_req           (far_stop_req),
    .hub_stop_ack           (far_stop_ack),
    .hub_core_ready         (far_core_ready),
    .phy_rx_valid           (far_rx_valid),
    .phy_rx_data            (far_rx_data),
    .phy_tx_ready           (far_tx_ready),
    .phy_tx_valid           (far_tx_valid),
    .phy_tx_data            (far_tx_data),
    .phy_link_up            (link_up),
    .phy_retrain            (far_retrain),
    .phy_park               (far_park),
    .ring_clk               (ring_clk),
    .ring_rst_n             (1'b0),
    .ring_in_valid          (1'b0),
    .ring_in_data           (64'h0),
    .ring_out_valid         (far_ring_out_valid),
    .ring_out_data          (far_ring_out_data),
    .scan_en                (1'b0),
    .scan_mode              (1'b0),
    .scan_in                (16'h0),
    .scan_out               (far_scan_out)
  );

  htll_hub_model #(.SIDE(1), .PACKET_ENDS(PACKET_ENDS)) hub_far (
    .clk                    (clk),
    .rst_n                  (far_rst_n),
    .hub_tx_posted_valid    (far_posted_valid),
    .hub_tx_posted_ready    (far_posted_ready),
    .hub_tx_posted_data     (far_posted_data),
    .hub_tx_posted_end      (far_posted_end),
    .hub_tx_nonposted_valid (far_nonposted_valid),
    .hub_tx_nonposted_ready (far_nonposted_ready),
    .hub_tx_nonposted_data  (far_nonposted_data),
    .hub_tx_nonposted_end   (far_nonposted_end),
    .hub_tx_response_valid  (far_response_valid),
    .hub_tx_response_ready  (far_response_ready),
    .hub_tx_response_data   (far_response_data),
    .hub_tx_response_end    (far_response_end),
    .hub_rx_command_valid   (far_command_valid),
    .hub_rx_command_data    (far_command_data),
    .hub_rx_command_channel (far_command_channel),
    .hub_rx_command_buffer  (far_command_buffer),
    .hub_rx_command_ready   (far_command_ready),
    .hub_rx_read_valid      (far_read_valid),
    .hub_rx_read_channel    (far_read_channel),
    .hub_rx_read_buffer     (far_read_buffer),
    .hub_rx_read_word       (far_read_word),
    .hub_rx_read_data       (far_read_data),
    .hub_rx_read_data_valid (far_read_data_valid),
    .hub_release_valid      (far_release_valid),
    .hub_release_channel    (far_release_channel),
    .hub_release_buffer     (far_release_buffer),
    .hub_stop_req           (far_stop_req),
    .hub_stop_ack           (far_stop_ack),
    .hub_core_ready         (far_core_ready)
  );

  `include "htll_tb_phy.svh"
  `include "htll_tb_checks.svh"
  `include "htll_tb_ring.svh"
  `include "htll_tb_tests.svh"
  `include "htll_tb_ack_window.svh"
  `include "htll_tb_ack_pair.svh"
  `include "htll_tb_restart.svh"
  `include "htll_tb_receive_tests.svh"
  `include "htll_tb_cut_data.svh"
  `include "htll_tb_stop_fall.svh"

endmodule
