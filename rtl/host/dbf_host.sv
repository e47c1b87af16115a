module dbf_host #(
  parameter int HOST_LIFETIME_CYCLES = 250_000_000,
  parameter int MS_CYCLES            = 125_000,
  parameter int PHY_RESET_CYCLES     = 1_500_000,
  parameter int PHY_WAIT_CYCLES      = 1_250_000
) (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        eth_txc,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  output logic        pbus_req,
  output logic        pbus_we,
  output logic [23:0] pbus_addr,
  output logic [31:0] pbus_wdata,
  input  logic        pbus_ack,
  input  logic [31:0] pbus_rdata,
  input  logic [1:0]  pbus_status,

  output logic        sbus_req,
  output logic        sbus_we,
  output logic [23:0] sbus_addr,
  output logic [31:0] sbus_wdata,
  input  logic        sbus_ack,
  input  logic [31:0] sbus_rdata,
  input  logic [1:0]  sbus_status,

  input  logic        ro_valid,
  input  logic [31:0] ro_data,
  input  logic        ro_last,
  input  logic        ro_drop,
  output logic        ro_ready,
  output logic        ro_start,
  output logic [24:0] ro_address,
  output logic [25:0] ro_words,
  input  logic        ro_busy,
  input  logic [25:0] ro_words_sent,

  input  logic [3:0]  pll_locked,
  input  logic [4:0]  clock_toggle,
  input  logic [15:0] domain_reset,
  output logic [15:0] soft_reset,
  output logic        rst_service
);

  logic              udp_rx_valid, udp_rx_last, udp_rx_ready;
  logic [31:0]       udp_rx_data, udp_rx_src_ip;
  logic [15:0]       udp_rx_bytes, udp_rx_src_port;
  logic [47:0]       udp_rx_src_mac;
  logic              udp_tx_valid, udp_tx_last, udp_tx_drop, udp_tx_ready;
  logic [31:0]       udp_tx_data, udp_tx_dst_ip;
  logic [47:0]       udp_tx_dst_mac;
  logic [15:0]       udp_tx_dst_port, udp_tx_src_port;
  logic [47:0]       cfg_mac;
  logic [31:0]       cfg_ip;
  logic [15:0]       cfg_port;
  logic [3:0]        eth_link;
  logic [15:0][31:0] eth_count;
  logic              eth_count_clear, eth_rx_soft_reset;

  dbf_eth u_eth (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .clk_host, .rst_host, .eth_txc,
    .cfg_mac, .cfg_ip, .cfg_port,
    .udp_rx_valid, .udp_rx_data, .udp_rx_last, .udp_rx_bytes,
    .udp_rx_src_mac, .udp_rx_src_ip, .udp_rx_src_port, .udp_rx_ready,
    .udp_tx_valid, .udp_tx_data, .udp_tx_last, .udp_tx_drop,
    .udp_tx_dst_mac, .udp_tx_dst_ip, .udp_tx_dst_port, .udp_tx_src_port, .udp_tx_ready,
    .eth_link, .eth_count, .eth_count_clear, .eth_rx_soft_reset
  );

  // management data pin
  logic mdio_out, mdio_oe;

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  dbf_host_core #(
    .HOST_LIFETIME_CYCLES (HOST_LIFETIME_CYCLES),
    .MS_CYCLES            (MS_CYCLES),
    .PHY_RESET_CYCLES     (PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES      (PHY_WAIT_CYCLES)
  ) u_core (
    .clk_host, .rst_host,
    .udp_rx_valid, .udp_rx_data, .udp_rx_last, .udp_rx_bytes,
    .udp_rx_src_mac, .udp_rx_src_ip, .udp_rx_src_port, .udp_rx_ready,
    .udp_tx_valid, .udp_tx_data, .udp_tx_last, .udp_tx_drop,
    .udp_tx_dst_mac, .udp_tx_dst_ip, .udp_tx_dst_port, .udp_tx_src_port, .udp_tx_ready,
    .cfg_mac, .cfg_ip, .cfg_port, .eth_link, .eth_count, .eth_count_clear, .eth_rx_soft_reset,
    .pbus_req, .pbus_we, .pbus_addr, .pbus_wdata, .pbus_ack, .pbus_rdata, .pbus_status,
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .ro_valid, .ro_data, .ro_last, .ro_drop, .ro_ready, .ro_start, .ro_address, .ro_words, .ro_busy, .ro_words_sent,
    .pll_locked, .clock_toggle, .domain_reset, .soft_reset, .rst_service,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio), .phy_reset_n, .phy_int_n
  );

endmodule
