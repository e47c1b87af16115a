// the synthesized core under the name and parameters that tb_top instantiates
module dbf_core #(
  parameter int HOST_LIFETIME_CYCLES = 250_000_000,
  parameter int PHY_RESET_CYCLES     = 1_500_000,
  parameter int PHY_WAIT_CYCLES      = 1_250_000
) (
  input  logic clk_ref,
  input  logic clk_osc,
  input  logic prt_trigger,

  input  logic       rx0_clk, rx1_clk, rx2_clk, rx3_clk,
  input  logic [3:0] rx0_data, rx1_data, rx2_data, rx3_data,
  output logic       rx0_ret, rx1_ret, rx2_ret, rx3_ret,

  output logic       outh_clk, outv_clk,
  output logic [3:0] outh_data, outv_data,

  output logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n
);

  // the waits are fixed in the netlist, so a bench asking for other values is stopped
  initial begin
    if (HOST_LIFETIME_CYCLES != `GLS_HOST_LIFETIME_CYCLES || PHY_RESET_CYCLES != `GLS_PHY_RESET_CYCLES ||
        PHY_WAIT_CYCLES != `GLS_PHY_WAIT_CYCLES)
      $fatal(1, "gls: bench asks for waits %0d %0d %0d, netlist has %0d %0d %0d", HOST_LIFETIME_CYCLES,
             PHY_RESET_CYCLES, PHY_WAIT_CYCLES, `GLS_HOST_LIFETIME_CYCLES, `GLS_PHY_RESET_CYCLES,
             `GLS_PHY_WAIT_CYCLES);
    $display("gls: netlist of dbf_core, waits %0d %0d %0d cycles", HOST_LIFETIME_CYCLES, PHY_RESET_CYCLES,
             PHY_WAIT_CYCLES);
  end

  dbf_core_netlist netlist (.*);

endmodule
