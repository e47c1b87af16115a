module dbf_eth (
  input  logic              clk_host,
  input  logic              rst_host,
  input  logic              eth_txc,

  input  logic              rgmii_rxc,
  input  logic              rgmii_rx_ctl,
  input  logic [3:0]        rgmii_rxd,
  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd,

  input  logic [47:0]       cfg_mac,
  input  logic [31:0]       cfg_ip,
  input  logic [15:0]       cfg_port,

  output logic              udp_rx_valid,
  output logic [31:0]       udp_rx_data,
  output logic              udp_rx_last,
  output logic [15:0]       udp_rx_bytes,
  output logic [47:0]       udp_rx_src_mac,
  output logic [31:0]       udp_rx_src_ip,
  output logic [15:0]       udp_rx_src_port,
  input  logic              udp_rx_ready,

  input  logic              udp_tx_valid,
  input  logic [31:0]       udp_tx_data,
  input  logic              udp_tx_last,
  input  logic              udp_tx_drop,
  input  logic [47:0]       udp_tx_dst_mac,
  input  logic [31:0]       udp_tx_dst_ip,
  input  logic [15:0]       udp_tx_dst_port,
  input  logic [15:0]       udp_tx_src_port,
  output logic              udp_tx_ready,

  output logic [3:0]        eth_link,
  output logic [15:0][31:0] eth_count,
  input  logic              eth_count_clear,
  input  logic              eth_rx_soft_reset
);

  // receive clock domain
  logic       rx_rst, rx_present, status_fresh;
  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;
  logic       rx_preamble, rx_sfd;
  logic       link_up, link_full_duplex;
  logic [1:0] link_speed;

  dbf_eth_rx_reset rx_reset (
    .clk_host, .rst_host, .soft_reset(eth_rx_soft_reset), .rgmii_rxc, .rx_dv, .rx_er, .rx_rst, .rx_present,
    .status_fresh
  );

  dbf_eth_rgmii_rx rgmii_rx (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rst(rx_rst),
    .rx_dv, .rx_er, .rx_byte, .rx_preamble, .rx_sfd, .link_up, .link_speed, .link_full_duplex
  );

  logic        frame_start, frame_valid, frame_end, frame_good;
  logic [7:0]  frame_byte;
  logic [10:0] frame_length;
  logic [3:0]  mac_drop_toggle;
  logic        full_toggle;

  dbf_eth_mac_rx mac_rx (
    .clk(rgmii_rxc), .rst(rx_rst), .rx_dv, .rx_er, .rx_byte, .rx_preamble, .rx_sfd,
    .link_ok(link_up && link_speed == 2'd2 && link_full_duplex),
    .frame_start, .frame_valid, .frame_byte, .frame_end, .frame_good, .frame_length,
    .drop_toggle(mac_drop_toggle)
  );

  logic        fifo_ready, fifo_release;
  logic [9:0]  fifo_offset;
  logic [31:0] fifo_data;
  logic [10:0] fifo_release_words;

  dbf_eth_rx_fifo rx_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst), .frame_start, .frame_valid, .frame_byte, .frame_end,
    .frame_good, .frame_length, .full_toggle,
    .rd_clk(clk_host), .rd_rst(rst_host), .rd_frame_ready(fifo_ready), .rd_offset(fifo_offset),
    .rd_data(fifo_data), .rd_release(fifo_release), .rd_release_words(fifo_release_words)
  );

  // link status, taken only when two samples agree and cleared while the receive clock is missing.
  // A soft reset of the receive side keeps the last status until the receiver has taken a new
  // one, so the transmitter goes on sending, also the response to the command that reset it
  logic [3:0] link_sync, link_last;

  dbf_sync #(.WIDTH(4)) link_status_sync (
    .clk(clk_host), .rst(rst_host), .d({link_full_duplex, link_speed, link_up}), .q(link_sync)
  );

  always_ff @(posedge clk_host) begin
    link_last <= link_sync;
    if (rst_host || !rx_present) eth_link <= '0;
    else if (status_fresh && link_sync == link_last) eth_link <= link_sync;
  end

  logic link_ok;

  always_ff @(posedge clk_host) link_ok <= eth_link == 4'b1101;

  // host side, reset through one more register, which keeps the reset net inside the layer
  logic rst_local;

  always_ff @(posedge clk_host) rst_local <= rst_host;

  logic        reply_request, reply_echo, reply_done;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_length, reply_checksum;
  logic [9:0]  reply_offset;
  logic [6:0]  rx_event;

  dbf_eth_rx rx (
    .clk(clk_host), .rst(rst_local), .cfg_mac, .cfg_ip, .cfg_port,
    .fifo_ready, .fifo_offset, .fifo_data, .fifo_release, .fifo_release_words,
    .udp_rx_valid, .udp_rx_data, .udp_rx_last, .udp_rx_bytes, .udp_rx_src_mac, .udp_rx_src_ip,
    .udp_rx_src_port, .udp_rx_ready,
    .reply_request, .reply_echo, .reply_mac, .reply_ip, .reply_length, .reply_checksum,
    .reply_offset, .reply_done, .event_pulse(rx_event)
  );

  logic       tx_frame_ready, tx_frame_last, tx_frame_pull;
  logic [7:0] tx_frame_byte;
  logic [3:0] tx_event;

  dbf_eth_tx tx (
    .clk(clk_host), .rst(rst_local), .cfg_mac, .cfg_ip, .link_ok,
    .udp_tx_valid, .udp_tx_data, .udp_tx_last, .udp_tx_drop, .udp_tx_dst_mac, .udp_tx_dst_ip, .udp_tx_dst_port,
    .udp_tx_src_port, .udp_tx_ready,
    .reply_request, .reply_echo, .reply_mac, .reply_ip, .reply_length, .reply_checksum,
    .reply_offset, .reply_data(fifo_data), .reply_done,
    .frame_ready(tx_frame_ready), .frame_byte(tx_frame_byte), .frame_last(tx_frame_last),
    .frame_pull(tx_frame_pull), .event_pulse(tx_event)
  );

  dbf_eth_mac_tx mac_tx (
    .clk(clk_host), .rst(rst_local), .eth_txc,
    .frame_ready(tx_frame_ready), .frame_byte(tx_frame_byte), .frame_last(tx_frame_last),
    .frame_pull(tx_frame_pull), .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // counters, the receive clock events arrive as toggles
  logic [4:0] drop_sync, drop_seen;

  dbf_sync #(.WIDTH(5)) drop_toggle_sync (
    .clk(clk_host), .rst(1'b0), .d({full_toggle, mac_drop_toggle}), .q(drop_sync)
  );

  always_ff @(posedge clk_host) drop_seen <= drop_sync;

  logic [15:0] count_event;

  assign count_event = {rx_event[6], tx_event[3:2], rx_event[5], tx_event[1:0], rx_event[4:0],
                        drop_sync ^ drop_seen};

  dbf_eth_counters counters (
    .clk(clk_host), .rst(rst_local), .event_pulse(count_event), .clear(eth_count_clear),
    .count(eth_count)
  );

endmodule
