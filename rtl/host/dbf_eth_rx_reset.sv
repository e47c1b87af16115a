module dbf_eth_rx_reset (
  input  logic clk_host,
  input  logic rst_host,
  input  logic soft_reset,
  input  logic rgmii_rxc,
  input  logic rx_dv,
  input  logic rx_er,

  output logic rx_rst,
  output logic rx_present,
  output logic status_fresh
);

  // free-running divider of the receive clock, watched from clk_host
  logic [2:0] divider = '0;

  always_ff @(posedge rgmii_rxc) divider <= divider + 3'd1;

  logic activity, activity_seen;

  dbf_sync activity_sync (.clk(clk_host), .rst(1'b0), .d(divider[2]), .q(activity));

  // no edge for 1,024 cycles (8 us) counts as a lost clock, which is longer than
  // the 1.6 us between edges at 10 Mb/s
  logic [9:0] watch;
  logic       present;

  always_ff @(posedge clk_host) begin
    activity_seen <= activity;
    if (rst_host) begin
      watch   <= '1;
      present <= 1'b0;
    end else if (activity != activity_seen) begin
      watch   <= '0;
      present <= 1'b1;
    end else if (watch != '1) begin
      watch <= watch + 10'd1;
    end else begin
      present <= 1'b0;
    end
  end

  // the soft reset pulse is held for 16 cycles
  logic [4:0] stretch;
  logic       hold;

  always_ff @(posedge clk_host) begin
    if (rst_host) stretch <= '0;
    else if (soft_reset) stretch <= 5'd16;
    else if (stretch != '0) stretch <= stretch - 5'd1;

    hold <= rst_host || stretch != '0 || !present;
  end

  assign rx_present = present;

  dbf_reset_sync rx_reset_sync (.clk(rgmii_rxc), .rst_async(hold), .rst(rx_rst));

  // in-band status taken since the release: the first idle cycle after it, and eight cycles
  // later the flag, so that the status itself reaches clk_host first
  logic       released, status_seen;
  logic [2:0] status_age;

  always_ff @(posedge rgmii_rxc) begin
    if (rx_rst) begin
      released    <= 1'b0;
      status_age  <= '0;
      status_seen <= 1'b0;
    end else begin
      released <= 1'b1;
      if (status_age != 3'd7 && (status_age != '0 || (released && !rx_dv && !rx_er))) status_age <= status_age + 3'd1;
      status_seen <= status_age == 3'd7;
    end
  end

  logic status_taken;

  dbf_sync status_sync (.clk(clk_host), .rst(rst_host), .d(status_seen), .q(status_taken));

  assign status_fresh = status_taken && !hold;

endmodule
