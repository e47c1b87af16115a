// stand-in for the ethernet layer with its udp ports only, so the port top can be linted alone
module dbf_eth (
  input  logic              rgmii_rxc,
  input  logic              rgmii_rx_ctl,
  input  logic [3:0]        rgmii_rxd,
  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd,
  input  logic              clk_host,
  input  logic              rst_host,
  input  logic              eth_txc,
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

  assign rgmii_txc      = eth_txc;
  assign rgmii_tx_ctl   = 1'b0;
  assign rgmii_txd      = '0;
  assign udp_rx_valid   = 1'b0;
  assign udp_rx_data    = '0;
  assign udp_rx_last    = 1'b0;
  assign udp_rx_bytes   = '0;
  assign udp_rx_src_mac = '0;
  assign udp_rx_src_ip  = '0;
  assign udp_rx_src_port = '0;
  assign udp_tx_ready   = 1'b1;
  assign eth_link       = 4'b1101;
  assign eth_count      = '0;

  logic unused;
  assign unused = ^{rgmii_rxc, rgmii_rx_ctl, rgmii_rxd, clk_host, rst_host, cfg_mac, cfg_ip, cfg_port,
                    udp_rx_ready, udp_tx_valid, udp_tx_data, udp_tx_last, udp_tx_drop, udp_tx_dst_mac, udp_tx_dst_ip,
                    udp_tx_dst_port, udp_tx_src_port, eth_count_clear, eth_rx_soft_reset};

endmodule
