module dbf_host_ooc (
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
  output logic [3:0] rgmii_txd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  input  logic       phy_int_n
);

  logic rst_host;

  dbf_reset_sync host_reset (.clk(clk_host), .rst_async(rst_pin), .rst(rst_host));

  // port inputs from a shift register
  logic [199:0] control;

  always_ff @(posedge clk_host) control <= {control[198:0], control_in};

  logic        pbus_req, pbus_we, sbus_req, sbus_we, ro_ready, ro_start;
  logic [23:0] pbus_addr, sbus_addr;
  logic [31:0] pbus_wdata, sbus_wdata;
  logic [24:0] ro_address;
  logic [25:0] ro_words;
  logic [15:0] soft_reset;

  dbf_host host (
    .clk_host, .rst_host, .eth_txc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n, .phy_int_n,
    .pbus_req, .pbus_we, .pbus_addr, .pbus_wdata,
    .pbus_ack(control[0]), .pbus_rdata(control[32:1]), .pbus_status(control[34:33]),
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata,
    .sbus_ack(control[35]), .sbus_rdata(control[67:36]), .sbus_status(control[69:68]),
    .ro_valid(control[70]), .ro_data(control[102:71]), .ro_last(control[103]), .ro_drop(control[156]), .ro_ready,
    .ro_start, .ro_address, .ro_words, .ro_busy(control[104]), .ro_words_sent(control[130:105]),
    .pll_locked(control[134:131]), .clock_toggle(control[139:135]), .domain_reset(control[155:140]),
    .soft_reset
  );

  // outputs folded onto one pin in two registered steps
  logic [207:0] captured;
  logic [12:0]  folded;

  always_ff @(posedge clk_host) begin
    captured <= 208'({pbus_req, pbus_we, pbus_addr, pbus_wdata, sbus_req, sbus_we, sbus_addr, sbus_wdata,
                      ro_ready, ro_start, ro_address, ro_words, soft_reset});
    for (int i = 0; i < 13; i++) folded[i] <= ^captured[16 * i +: 16];
    observe <= ^folded;
  end

endmodule
