// bring-up register port on the rgmii pins until the ethernet host port is built
// while rx_ctl is high, each rising edge of rgmii_rxc shifts one nibble in, most significant first:
// {we, 3'b0, addr[23:0], data[31:0]}, 15 nibbles; the request is issued when rx_ctl falls
// the answer leaves on rgmii_txd as 9 nibbles {2'b0, status[1:0], rdata[31:0]} with tx_ctl high, one nibble per 4 host cycles
// rgmii_rxc must run below a quarter of clk_host, because it is sampled as data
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

  // phy held in reset, management idle
  assign mdc         = 1'b0;
  assign mdio        = 1'bz;
  assign phy_reset_n = 1'b0;

  // receive
  logic [5:0] rx_sync;
  logic       rxc_d, ctl_d;
  logic [59:0] shift;
  logic [3:0]  nibbles;

  dbf_sync #(.WIDTH(6)) rx_sampler (
    .clk(clk_host), .rst(rst_host),
    .d({rgmii_rxc, rgmii_rx_ctl, rgmii_rxd}), .q(rx_sync)
  );

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      rxc_d    <= 1'b0;
      ctl_d    <= 1'b0;
      nibbles  <= '0;
      shift    <= '0;
      hbus_req <= 1'b0;
    end else begin
      rxc_d <= rx_sync[5];
      ctl_d <= rx_sync[4];

      if (rx_sync[5] && !rxc_d && rx_sync[4]) begin
        shift <= {shift[55:0], rx_sync[3:0]};
        if (nibbles != 4'hF) nibbles <= nibbles + 1'b1;
      end

      if (ctl_d && !rx_sync[4]) begin
        if (nibbles == 4'd15 && !hbus_req) hbus_req <= 1'b1;
        nibbles <= '0;
      end

      if (hbus_ack) hbus_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (ctl_d && !rx_sync[4] && !hbus_req) begin
      hbus_we    <= shift[59];
      hbus_addr  <= shift[55:32];
      hbus_wdata <= shift[31:0];
    end
  end

  // answer
  logic [35:0] answer;
  logic [3:0]  remaining;
  logic [1:0]  divider;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      remaining    <= '0;
      divider      <= '0;
      rgmii_tx_ctl <= 1'b0;
      rgmii_txd    <= '0;
      rgmii_txc    <= 1'b0;
    end else begin
      divider <= divider + 1'b1;
      if (hbus_ack) begin
        answer    <= {2'b00, hbus_status, hbus_rdata};
        remaining <= 4'd9;
        divider   <= '0;
      end else if (divider == 2'd3) begin
        if (remaining != 0) begin
          rgmii_tx_ctl <= 1'b1;
          rgmii_txd    <= answer[35:32];
          answer       <= {answer[31:0], 4'b0};
          remaining    <= remaining - 1'b1;
        end else begin
          rgmii_tx_ctl <= 1'b0;
          rgmii_txd    <= '0;
        end
      end
      rgmii_txc <= divider[1];
    end
  end

endmodule
