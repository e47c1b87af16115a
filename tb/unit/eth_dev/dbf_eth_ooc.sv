module dbf_eth_ooc (
  input  logic       clk_host,
  input  logic       eth_txc,
  input  logic       rst_pin,
  input  logic       control_in,
  output logic       observe,

  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic rst_host;

  dbf_reset_sync host_reset (.clk(clk_host), .rst_async(rst_pin), .rst(rst_host));

  // host-side inputs from a shift register
  logic [199:0] control;

  always_ff @(posedge clk_host) control <= {control[198:0], control_in};

  logic              udp_rx_valid, udp_rx_last, udp_tx_ready;
  logic [31:0]       udp_rx_data, udp_rx_src_ip;
  logic [15:0]       udp_rx_bytes, udp_rx_src_port;
  logic [47:0]       udp_rx_src_mac;
  logic [3:0]        eth_link;
  logic [15:0][31:0] eth_count;

  dbf_eth eth (
    .clk_host, .rst_host, .eth_txc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .cfg_mac(control[47:0]), .cfg_ip(control[79:48]), .cfg_port(control[95:80]),
    .udp_rx_valid, .udp_rx_data, .udp_rx_last, .udp_rx_bytes, .udp_rx_src_mac, .udp_rx_src_ip,
    .udp_rx_src_port, .udp_rx_ready(control[96]),
    .udp_tx_valid(control[97]), .udp_tx_data(control[129:98]), .udp_tx_last(control[130]), .udp_tx_drop(control[198]),
    .udp_tx_dst_mac({control[199:160], control[7:0]}), .udp_tx_dst_ip(control[163:132]),
    .udp_tx_dst_port(control[179:164]), .udp_tx_src_port(control[195:180]), .udp_tx_ready,
    .eth_link, .eth_count, .eth_count_clear(control[196]), .eth_rx_soft_reset(control[197])
  );

  // outputs folded onto one pin in two registered steps, so the harness never sets the clock
  logic [703:0] captured;
  logic [43:0]  folded;

  always_ff @(posedge clk_host) begin
    captured <= 704'({udp_rx_valid, udp_rx_last, udp_tx_ready, udp_rx_data, udp_rx_src_ip, udp_rx_bytes,
                      udp_rx_src_port, udp_rx_src_mac, eth_link, eth_count});
    for (int i = 0; i < 44; i++) folded[i] <= ^captured[16 * i +: 16];
    observe <= ^folded;
  end

endmodule
