// rgmii and mdio at their idle levels and no register requests until the host port is built
module dbf_host_stub (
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

  output logic        hbus_req,
  output logic        hbus_we,
  output logic [23:0] hbus_addr,
  output logic [31:0] hbus_wdata,
  input  logic        hbus_ack,
  input  logic [31:0] hbus_rdata,
  input  logic [1:0]  hbus_status
);

  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = '0;
  assign mdc          = 1'b0;
  assign mdio         = 1'bz;
  assign phy_reset_n  = 1'b0;

  assign hbus_req   = 1'b0;
  assign hbus_we    = 1'b0;
  assign hbus_addr  = '0;
  assign hbus_wdata = '0;

endmodule
