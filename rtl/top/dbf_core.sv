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

  import dbf_pkg::*;

  logic clk_proc, rst_proc, clk_host, rst_host, eth_txc, clk_sdram, rst_sdram, sdram_pin_clk, rst_osc;
  logic out_h_eclk, out_h_sclk, out_v_eclk, out_v_sclk, rst_out_h, rst_out_v;
  logic [3:0] pll_locked;
  logic [15:0] soft_reset, soft_hold;

  dbf_clocks clocks (
    .clk_ref, .clk_osc,
    .soft_reset,
    .clk_proc, .rst_proc, .clk_host, .rst_host, .clk_sdram, .rst_sdram, .sdram_pin_clk, .eth_txc,
    .rst_osc, .out_h_eclk, .out_h_sclk, .out_v_eclk, .out_v_sclk, .rst_out_h, .rst_out_v,
    .pll_locked, .soft_hold
  );

  // register buses from the host port
  logic        hbus_req, hbus_we, hbus_ack, sbus_req, sbus_we, sbus_ack;
  logic [23:0] hbus_addr, sbus_addr;
  logic [31:0] hbus_wdata, hbus_rdata, sbus_wdata, sbus_rdata;
  logic [1:0]  hbus_status, sbus_status;

  // receiver link ports
  logic [3:0]       rx_pin_clk;
  logic [3:0][3:0]  rx_pin_data;
  logic [3:0]       rxf_valid, rxf_pop, rx_locked, rx_ready, rx_resync, rx_active_toggle;
  logic [3:0][35:0] rxf_data;
  logic [3:0][27:0] rx_lane_delay;
  logic [3:0][31:0] rx_status;
  logic [3:0]       rx_delay_manual;
  logic [3:0][63:0] rx_eye_status;
  logic [3:0]       rx_reset;

  assign rx_pin_clk  = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_pin_data = {rx3_data, rx2_data, rx1_data, rx0_data};

  // the two ports of a side take opposite edge clock indices
  localparam int RX_ECLK_INDEX [4] = '{0, 1, 1, 0};

  for (genvar k = 0; k < N_LINKS; k++) begin : rx
    dbf_rx_port #(.LINK(k), .ECLK_INDEX(RX_ECLK_INDEX[k])) port (
      .clk_osc, .rst_osc, .clk_proc, .rst_proc,
      .pin_clk(rx_pin_clk[k]), .pin_data(rx_pin_data[k]),
      .fifo_valid(rxf_valid[k]), .fifo_data(rxf_data[k]), .fifo_pop(rxf_pop[k]),
      .locked(rx_locked[k]), .ready(rx_ready[k]),
      .lane_delay(rx_lane_delay[k]), .delay_manual(rx_delay_manual[k]), .resync(rx_resync[k]),
      .soft_reset(soft_hold[8 + k]), .in_reset(rx_reset[k]),
      .status(rx_status[k]), .eye_status(rx_eye_status[k]), .clk_active_toggle(rx_active_toggle[k])
    );
  end

  // control, alignment and register decode
  logic        ebh_valid, ebv_valid;
  logic [3:0]  ebh_index, ebv_index;
  logic [15:0] ebh_i, ebh_q, ebv_i, ebv_q;
  logic [8:0]  ebh_addr, ebv_addr;
  logic [4:0]  ebh_wset, ebv_wset;
  logic        line_start, line_end_valid;
  line_ctx_t   line_ctx;
  logic [8:0]  line_base;
  logic [3:0]  line_end_mask;
  logic [15:0] line_end_zeros, line_end_flags;
  logic [31:0] line_sample;
  logic        line_trigger;
  logic        wt_we, wt_pol, ref_we, ref_pol;
  logic [11:0] wt_addr, ref_addr;
  logic [31:0] wt_data, ref_data;
  logic [3:0]  rl_out;

  logic        ebh_valid_c, ebv_valid_c, line_start_c, line_end_valid_c;
  logic [3:0]  ebh_index_c, ebv_index_c;
  logic [15:0] ebh_i_c, ebh_q_c, ebv_i_c, ebv_q_c;
  logic [8:0]  ebh_addr_c, ebv_addr_c, line_base_c;
  logic [4:0]  ebh_wset_c, ebv_wset_c;
  line_ctx_t   line_ctx_c;
  logic [3:0]  line_end_mask_c;
  logic [15:0] line_end_zeros_c, line_end_flags_c;
  logic [31:0] line_sample_c;
  logic        line_trigger_c;
  logic        wt_we_c, wt_pol_c, ref_we_c, ref_pol_c;
  logic [11:0] wt_addr_c, ref_addr_c;
  logic [31:0] wt_data_c, ref_data_c;
  logic [3:0][27:0] rx_lane_delay_c;
  logic [3:0]       rx_resync_c, rx_delay_manual_c;
  logic [3:0][31:0] rx_status_c;
  logic [3:0][63:0] rx_eye_status_c;
  logic             xreg_req, xreg_we, xreg_ack, proc_div_toggle;
  logic [7:0]       xreg_addr;
  logic [31:0]      xreg_wdata, xreg_rdata;
  logic [1:0]       xreg_status;

  dbf_ctrl ctrl (
    .clk(clk_proc), .rst(rst_proc),
    .trigger_async(prt_trigger),
    .rxf_valid, .rxf_data, .rxf_pop, .rx_locked, .rx_ready,
    .ebh_valid(ebh_valid_c), .ebh_index(ebh_index_c), .ebh_i(ebh_i_c), .ebh_q(ebh_q_c),
    .ebh_addr(ebh_addr_c), .ebh_wset(ebh_wset_c),
    .ebv_valid(ebv_valid_c), .ebv_index(ebv_index_c), .ebv_i(ebv_i_c), .ebv_q(ebv_q_c),
    .ebv_addr(ebv_addr_c), .ebv_wset(ebv_wset_c),
    .line_start(line_start_c), .line_ctx(line_ctx_c), .line_base(line_base_c),
    .line_end_valid(line_end_valid_c), .line_end_mask(line_end_mask_c),
    .line_end_zeros(line_end_zeros_c), .line_end_flags(line_end_flags_c),
    .wt_we(wt_we_c), .wt_pol(wt_pol_c), .wt_addr(wt_addr_c), .wt_data(wt_data_c),
    .ref_we(ref_we_c), .ref_pol(ref_pol_c), .ref_addr(ref_addr_c), .ref_data(ref_data_c),
    .rx_lane_delay(rx_lane_delay_c), .rx_resync(rx_resync_c), .rx_delay_manual(rx_delay_manual_c),
    .rx_status(rx_status_c), .rx_eye(rx_eye_status_c),
    .xreg_req, .xreg_we, .xreg_addr, .xreg_wdata, .xreg_ack, .xreg_rdata, .xreg_status,
    .line_sample(line_sample_c), .line_trigger(line_trigger_c),
    .rl_out,
    .clk_host, .rst_host,
    .hbus_req, .hbus_we, .hbus_addr, .hbus_wdata, .hbus_ack, .hbus_rdata, .hbus_status,
    .proc_div_toggle
  );

  // pipeline stages on the routes between floorplan regions; the placer puts them on the way
  // line events move by the same two cycles for both polarizations, so the schedule stays fixed
  dbf_pipe #(.WIDTH(1 + $bits(line_ctx_t) + 9 + 1 + 4 + 16 + 16 + 32 + 1), .STAGES(2)) line_pipe (
    .clk(clk_proc), .rst(rst_proc),
    .d({line_start_c, line_ctx_c, line_base_c, line_end_valid_c, line_end_mask_c, line_end_zeros_c, line_end_flags_c,
        line_sample_c, line_trigger_c}),
    .q({line_start, line_ctx, line_base, line_end_valid, line_end_mask, line_end_zeros, line_end_flags,
        line_sample, line_trigger})
  );

  dbf_pipe #(.WIDTH(2 * (1 + 1 + 12 + 32)), .STAGES(2)) load_pipe (
    .clk(clk_proc), .rst(rst_proc),
    .d({wt_we_c, wt_pol_c, wt_addr_c, wt_data_c, ref_we_c, ref_pol_c, ref_addr_c, ref_data_c}),
    .q({wt_we, wt_pol, wt_addr, wt_data, ref_we, ref_pol, ref_addr, ref_data})
  );

  dbf_pipe #(.WIDTH(2 * (1 + 4 + 16 + 16 + 9 + 5)), .STAGES(1)) element_pipe (
    .clk(clk_proc), .rst(rst_proc),
    .d({ebh_valid_c, ebh_index_c, ebh_i_c, ebh_q_c, ebh_addr_c, ebh_wset_c,
        ebv_valid_c, ebv_index_c, ebv_i_c, ebv_q_c, ebv_addr_c, ebv_wset_c}),
    .q({ebh_valid, ebh_index, ebh_i, ebh_q, ebh_addr, ebh_wset,
        ebv_valid, ebv_index, ebv_i, ebv_q, ebv_addr, ebv_wset})
  );

  dbf_pipe #(.WIDTH(4 * 28 + 4 + 4), .STAGES(2)) link_control_pipe (
    .clk(clk_proc), .rst(rst_proc),
    .d({rx_lane_delay_c, rx_resync_c, rx_delay_manual_c}),
    .q({rx_lane_delay, rx_resync, rx_delay_manual})
  );

  dbf_pipe #(.WIDTH(4 * 32 + 4 * 64), .STAGES(1)) link_status_pipe (
    .clk(clk_proc), .rst(rst_proc),
    .d({rx_status, rx_eye_status}),
    .q({rx_status_c, rx_eye_status_c})
  );

  assign {rx3_ret, rx2_ret, rx1_ret, rx0_ret} = rl_out;

  // beamforming, transpose and compression per polarization
  logic [1:0]       lf_valid, lf_first, lf_last;
  logic [1:0][15:0] lf_i, lf_q;
  logic [1:0][2:0]  lf_beam, lf_block;
  logic [1:0][3:0]  lf_reference;
  logic [1:0]       fb_valid, fb_first;
  logic [1:0][15:0] fb_data;
  logic [1:0]       bt_valid;
  logic [1:0][2:0]  bt_beam;
  logic [1:0][8:0]  bt_addr;
  logic [1:0][31:0] bt_data;

  for (genvar p = 0; p < 2; p++) begin : pol
    dbf_beam #(.POL(p)) beam (
      .clk(clk_proc), .rst(rst_proc),
      .eb_valid(p == 0 ? ebh_valid : ebv_valid), .eb_index(p == 0 ? ebh_index : ebv_index),
      .eb_i(p == 0 ? ebh_i : ebv_i), .eb_q(p == 0 ? ebh_q : ebv_q),
      .eb_addr(p == 0 ? ebh_addr : ebv_addr), .eb_wset(p == 0 ? ebh_wset : ebv_wset),
      .wt_we(wt_we && wt_pol == 1'(p)), .wt_addr, .wt_data,
      .line_start, .line_ctx, .line_base,
      .lf_valid(lf_valid[p]), .lf_first(lf_first[p]), .lf_last(lf_last[p]),
      .lf_i(lf_i[p]), .lf_q(lf_q[p]), .lf_beam(lf_beam[p]), .lf_block(lf_block[p]),
      .lf_reference(lf_reference[p]),
      .bt_valid(bt_valid[p]), .bt_beam(bt_beam[p]), .bt_addr(bt_addr[p]), .bt_data(bt_data[p])
    );

    dbf_lane #(.POL(p)) lane (
      .clk(clk_proc), .rst(rst_proc),
      .lf_valid(lf_valid[p]), .lf_first(lf_first[p]), .lf_last(lf_last[p]),
      .lf_i(lf_i[p]), .lf_q(lf_q[p]), .lf_beam(lf_beam[p]), .lf_block(lf_block[p]),
      .lf_reference(lf_reference[p]),
      .ref_we(ref_we && ref_pol == 1'(p)), .ref_addr, .ref_data,
      .line_start, .line_ctx,
      .line_end_valid, .line_end_mask, .line_end_zeros, .line_end_flags,
      .fb_valid(fb_valid[p]), .fb_first(fb_first[p]), .fb_data(fb_data[p])
    );
  end

  // output links
  dbf_out_link out_h (
    .clk_proc, .rst_proc,
    .fb_valid(fb_valid[0]), .fb_first(fb_first[0]), .fb_data(fb_data[0]),
    .out_sclk(out_h_sclk), .out_eclk(out_h_eclk), .rst_out(rst_out_h),
    .pin_clk(outh_clk), .pin_data(outh_data)
  );

  dbf_out_link out_v (
    .clk_proc, .rst_proc,
    .fb_valid(fb_valid[1]), .fb_first(fb_first[1]), .fb_data(fb_data[1]),
    .out_sclk(out_v_sclk), .out_eclk(out_v_eclk), .rst_out(rst_out_v),
    .pin_clk(outv_clk), .pin_data(outv_data)
  );

  // host port
  logic        ro_valid, ro_last, ro_drop, ro_ready, ro_start, ro_busy;
  logic [31:0] ro_data;
  logic [24:0] ro_address;
  logic [25:0] ro_words, ro_words_sent;
  logic [15:0] domain_reset;
  logic        rst_service;

  dbf_host #(
    .HOST_LIFETIME_CYCLES(HOST_LIFETIME_CYCLES), .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .PHY_WAIT_CYCLES(PHY_WAIT_CYCLES)
  ) host (
    .clk_host, .rst_host, .eth_txc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n, .phy_int_n,
    .pbus_req(hbus_req), .pbus_we(hbus_we), .pbus_addr(hbus_addr), .pbus_wdata(hbus_wdata),
    .pbus_ack(hbus_ack), .pbus_rdata(hbus_rdata), .pbus_status(hbus_status),
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .ro_valid, .ro_data, .ro_last, .ro_drop, .ro_ready, .ro_start, .ro_address, .ro_words, .ro_busy, .ro_words_sent,
    .pll_locked, .clock_toggle({proc_div_toggle, rx_active_toggle}), .domain_reset, .soft_reset, .rst_service
  );

  // the ethernet receive reset is shown while its soft reset is held
  assign domain_reset = {4'b0, rx_reset, 2'b0, rst_out_v, rst_out_h, rst_sdram, soft_hold[2], rst_service, rst_proc};

  // capture, sdram and readout
  logic        wr_req, wr_ack, wr_pop, rd_req, rd_ack, rd_valid, capture_armed;
  logic [21:0] wr_addr, rd_addr;
  logic [7:0]  wr_mask;
  logic [31:0] wr_data, rd_data;

  dbf_capture capture (
    .clk_proc, .rst_proc, .clk_sdram, .rst_sdram,
    .xreg_req, .xreg_we, .xreg_addr, .xreg_wdata, .xreg_ack, .xreg_rdata, .xreg_status,
    .ebh_valid, .ebh_index, .ebh_i, .ebh_q, .ebh_addr,
    .ebv_valid, .ebv_index, .ebv_i, .ebv_q, .ebv_addr,
    .bth_valid(bt_valid[0]), .bth_beam(bt_beam[0]), .bth_addr(bt_addr[0]), .bth_data(bt_data[0]),
    .btv_valid(bt_valid[1]), .btv_beam(bt_beam[1]), .btv_addr(bt_addr[1]), .btv_data(bt_data[1]),
    .fbh_valid(fb_valid[0]), .fbh_first(fb_first[0]), .fbh_data(fb_data[0]),
    .fbv_valid(fb_valid[1]), .fbv_first(fb_first[1]), .fbv_data(fb_data[1]),
    .line_start, .line_ctx, .line_sample, .line_trigger,
    .line_end_valid, .line_end_mask, .line_end_flags,
    .capture_armed,
    .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data
  );

  dbf_sdram sdram (
    .clk_sdram, .rst_sdram, .sdram_pin_clk, .clk_host, .rst_host,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data,
    .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data,
    .capture_armed,
    .init_done(), .refresh_count()
  );

  dbf_readout readout (
    .clk_host, .rst_host(rst_service), .clk_sdram, .rst_sdram,
    .ro_start, .ro_address, .ro_words, .ro_busy, .ro_words_sent,
    .ro_valid, .ro_data, .ro_last, .ro_drop, .ro_ready,
    .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data
  );

endmodule
