`timescale 1ps/1ps
module tb_fourstate;

  // reference 10 MHz, oscillator 25 MHz, RGMII receive clock 125 MHz
  logic clk_ref = 1'b0, clk_osc = 1'b0, rgmii_rxc = 1'b0;

  always #50_000 clk_ref = ~clk_ref;
  always #20_000 clk_osc = ~clk_osc;

  initial begin
    #1_300;
    forever #4_000 rgmii_rxc = ~rgmii_rxc;
  end

  // every other input at a defined level: receiver links 0 and 1 idle, 2 and 3 quiet,
  // RGMII idle with in-band status (link up, 1000 Mb/s, full duplex), PHY interrupt off
  localparam logic [3:0] LINK_STATUS = 4'b1101;

  logic       prt_trigger = 1'b0;
  localparam logic [3:0] LINKS_IDLE = 4'b0011;

  logic [3:0] rx_clk;
  logic [3:0] rx_data [4];
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = LINK_STATUS;

  // one ARP request for the board's reset address, each nibble 2 ns before its edge
  localparam int FRAME_BYTES = 8 + 60 + 4;

  logic [7:0] frame [FRAME_BYTES];
  int         tx_cycles = 0;

  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  task automatic build_arp_request();
    logic [7:0] body [60];
    logic [31:0] crc;
    for (int i = 0; i < 60; i++) body[i] = 8'h00;
    for (int i = 0; i < 6; i++) body[i] = 8'hFF;
    {body[6], body[7], body[8], body[9], body[10], body[11]} = 48'h02_00_00_00_00_10;
    {body[12], body[13], body[14], body[15], body[16], body[17]} = 48'h0806_0001_0800;
    {body[18], body[19], body[20], body[21]} = 32'h0604_0001;
    {body[22], body[23], body[24], body[25], body[26], body[27]} = 48'h02_00_00_00_00_10;
    {body[28], body[29], body[30], body[31]} = 32'hC0A8_0102;
    {body[38], body[39], body[40], body[41]} = 32'hC0A8_0164;
    for (int i = 0; i < 7; i++) frame[i] = 8'h55;
    frame[7] = 8'hD5;
    crc = '1;
    for (int i = 0; i < 60; i++) begin
      frame[8 + i] = body[i];
      crc = crc32_next(crc, body[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[68 + i] = crc[8 * i +: 8];
  endtask

  task automatic send_frame();
    for (int i = 0; i < FRAME_BYTES; i++) begin
      @(negedge rgmii_rxc);
      #2_000;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd = frame[i][3:0];
      @(posedge rgmii_rxc);
      #2_000;
      rgmii_rxd = frame[i][7:4];
    end
    @(negedge rgmii_rxc);
    #2_000;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = LINK_STATUS;
  endtask

  for (genvar k = 0; k < 4; k++) begin : receiver
    if (LINKS_IDLE[k]) begin : g_idle
      tb_fourstate_link #(.LINK(k), .START_PS(3_000_000 + k * 1_370)) link (.pin_clk(rx_clk[k]), .pin_data(rx_data[k]));
    end else begin : g_quiet
      assign rx_clk[k] = 1'b0;
      assign rx_data[k] = '0;
    end
  end

  logic       outh_clk, outv_clk;
  logic [3:0] outh_data, outv_data, rx_ret;
  logic       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  logic       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  logic [3:0] rgmii_txd;

  always @(posedge rgmii_txc) if (rgmii_tx_ctl === 1'b1) tx_cycles++;

  // board pull resistors, through which a pin driven with X still reads X
  tri0 [31:0] sdram_dq;
  tri1        mdio;

  // parameters of dbf_core are set where the netlist is elaborated
  dbf_core dut (
    .clk_ref, .clk_osc, .prt_trigger,
    .rx0_clk(rx_clk[0]), .rx1_clk(rx_clk[1]), .rx2_clk(rx_clk[2]), .rx3_clk(rx_clk[3]),
    .rx0_data(rx_data[0]), .rx1_data(rx_data[1]), .rx2_data(rx_data[2]), .rx3_data(rx_data[3]),
    .rx0_ret(rx_ret[0]), .rx1_ret(rx_ret[1]), .rx2_ret(rx_ret[2]), .rx3_ret(rx_ret[3]),
    .outh_clk, .outv_clk, .outh_data, .outv_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n, .phy_int_n(1'b1)
  );

  // domains, their clocks and resets
  localparam int DOMAINS = 11;
  localparam int D_ALWAYS = 0, D_PROC = 1, D_HOST = 2, D_SERVICE = 3, D_SDRAM = 4, D_OUT_H = 5,
                 D_OUT_V = 6, D_OSC = 7, D_ETH_RX = 8, D_RX0 = 9, D_RX1 = 10;

  logic clk_always = 1'b0;

  always #1_000 clk_always = ~clk_always;

  wire clk_proc    = dut.clk_proc;
  wire clk_host    = dut.clk_host;
  wire clk_service = dut.clk_host;
  wire clk_sdram   = dut.clk_sdram;
  wire clk_out_h   = dut.out_h_sclk;
  wire clk_out_v   = dut.out_v_sclk;
  wire clk_eth_rx  = rgmii_rxc;
  wire clk_rx0     = dut.\rx[0].port.sclk ;
  wire clk_rx1     = dut.\rx[1].port.sclk ;

  logic [DOMAINS-1:0] domain_rst;

  assign domain_rst = {dut.\rx[1].port.rst_rx , dut.\rx[0].port.rst_rx , dut.host.\u_eth.rx_rst , dut.rst_osc,
                       dut.rst_out_v, dut.rst_out_h, dut.rst_sdram, dut.rst_service, dut.rst_host, dut.rst_proc, 1'b0};

  function automatic string domain_name(input int d);
    case (d)
      D_ALWAYS:  return "always";
      D_PROC:    return "proc";
      D_HOST:    return "host";
      D_SERVICE: return "service";
      D_SDRAM:   return "sdram";
      D_OUT_H:   return "out_h";
      D_OUT_V:   return "out_v";
      D_OSC:     return "osc";
      D_ETH_RX:  return "eth_rx";
      D_RX0:     return "rx0";
      default:   return "rx1";
    endcase
  endfunction

  // a domain is checked from the first edge of its clock with its PLL locked and its reset low
  bit [DOMAINS-1:0] armed = DOMAINS'(1) << D_ALWAYS;
  longint released_ps [DOMAINS];
  longint samples [DOMAINS];
  longint unknowns [DOMAINS];
  int     errors = 0;
  int     reasserted = 0;

  initial begin
    for (int d = 0; d < DOMAINS; d++) begin
      released_ps[d] = 0;
      samples[d] = 0;
      unknowns[d] = 0;
    end
  end

  // lock that each domain waits for, none for osc and the receiver ports
  logic [DOMAINS-1:0] domain_lock;

  assign domain_lock = {2'b11, dut.pll_locked[1], 1'b1, dut.pll_locked[3], dut.pll_locked[2], dut.pll_locked[1],
                        dut.pll_locked[1], dut.pll_locked[1], dut.pll_locked[0], 1'b1};

  task automatic arm(input int d);
    if (!armed[d] && domain_lock[d] === 1'b1 && domain_rst[d] === 1'b0) begin
      armed[d] = 1'b1;
      released_ps[d] = $time;
    end else if (armed[d] && domain_rst[d] !== 1'b0) begin
      reasserted++;
      errors++;
      if (reasserted <= 10)
        $display("FAIL %0d ps: domain %s reset is %b after its release", $time, domain_name(d), domain_rst[d]);
    end
  endtask

  always @(posedge clk_proc)    arm(D_PROC);
  always @(posedge clk_host)    arm(D_HOST);
  always @(posedge clk_service) arm(D_SERVICE);
  always @(posedge clk_sdram)   arm(D_SDRAM);
  always @(posedge clk_out_h)   arm(D_OUT_H);
  always @(posedge clk_out_v)   arm(D_OUT_V);
  always @(posedge clk_osc)     arm(D_OSC);
  always @(posedge clk_eth_rx)  arm(D_ETH_RX);
  always @(posedge clk_rx0)     arm(D_RX0);
  always @(posedge clk_rx1)     arm(D_RX1);

  // first unknown of each signal and pin, then a count
  localparam int PINS = 7;
  localparam int P_PROC = 0, P_OUT_H = 1, P_OUT_V = 2, P_SDRAM = 3, P_RGMII = 4, P_PHY_RESET = 5, P_SERVICE = 6;

  `include "probes.svh"

  bit     reported [SIGNALS + PINS];
  string  reported_name [SIGNALS + PINS];
  longint reported_count [SIGNALS + PINS];
  longint reported_last_ps [SIGNALS + PINS];

  initial for (int i = 0; i < SIGNALS + PINS; i++) begin
    reported_count[i] = 0;
    reported_last_ps[i] = 0;
  end

  task automatic unknown_signal(input int index, input int d, input string name, input string value);
    unknowns[d]++;
    errors++;
    reported_count[index]++;
    reported_last_ps[index] = $time;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      reported_name[index] = name;
      $display("FAIL %0d ps: %s (%s) is %s", $time, name, domain_name(d), value);
    end
  endtask

  // output pins on both edges of every clock that drives them
  always @(posedge clk_proc or negedge clk_proc) if (armed[D_PROC]) begin
    samples[D_PROC]++;
    if (^rx_ret === 1'bx) unknown_signal(SIGNALS + P_PROC, D_PROC, "pins rx_ret", $sformatf("%b", rx_ret));
  end

  always @(posedge dut.out_h_eclk or negedge dut.out_h_eclk) if (armed[D_OUT_H]) begin
    samples[D_OUT_H]++;
    if (^{outh_clk, outh_data} === 1'bx)
      unknown_signal(SIGNALS + P_OUT_H, D_OUT_H, "pins outh_clk, outh_data", $sformatf("%b", {outh_clk, outh_data}));
  end

  always @(posedge dut.out_v_eclk or negedge dut.out_v_eclk) if (armed[D_OUT_V]) begin
    samples[D_OUT_V]++;
    if (^{outv_clk, outv_data} === 1'bx)
      unknown_signal(SIGNALS + P_OUT_V, D_OUT_V, "pins outv_clk, outv_data", $sformatf("%b", {outv_clk, outv_data}));
  end

  // a data pin reads its pull-down only while its pad is released
  wire [31:0] dq_released = {
    dut.sdram.u_io.\data_pin[31].released , dut.sdram.u_io.\data_pin[30].released ,
    dut.sdram.u_io.\data_pin[29].released , dut.sdram.u_io.\data_pin[28].released ,
    dut.sdram.u_io.\data_pin[27].released , dut.sdram.u_io.\data_pin[26].released ,
    dut.sdram.u_io.\data_pin[25].released , dut.sdram.u_io.\data_pin[24].released ,
    dut.sdram.u_io.\data_pin[23].released , dut.sdram.u_io.\data_pin[22].released ,
    dut.sdram.u_io.\data_pin[21].released , dut.sdram.u_io.\data_pin[20].released ,
    dut.sdram.u_io.\data_pin[19].released , dut.sdram.u_io.\data_pin[18].released ,
    dut.sdram.u_io.\data_pin[17].released , dut.sdram.u_io.\data_pin[16].released ,
    dut.sdram.u_io.\data_pin[15].released , dut.sdram.u_io.\data_pin[14].released ,
    dut.sdram.u_io.\data_pin[13].released , dut.sdram.u_io.\data_pin[12].released ,
    dut.sdram.u_io.\data_pin[11].released , dut.sdram.u_io.\data_pin[10].released ,
    dut.sdram.u_io.\data_pin[9].released , dut.sdram.u_io.\data_pin[8].released ,
    dut.sdram.u_io.\data_pin[7].released , dut.sdram.u_io.\data_pin[6].released ,
    dut.sdram.u_io.\data_pin[5].released , dut.sdram.u_io.\data_pin[4].released ,
    dut.sdram.u_io.\data_pin[3].released , dut.sdram.u_io.\data_pin[2].released ,
    dut.sdram.u_io.\data_pin[1].released , dut.sdram.u_io.\data_pin[0].released
  };

  always @(posedge clk_sdram or negedge clk_sdram or posedge dut.sdram_pin_clk or negedge dut.sdram_pin_clk)
    if (armed[D_SDRAM]) begin
      samples[D_SDRAM]++;
      if (^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
            sdram_dq, dq_released} === 1'bx)
        unknown_signal(SIGNALS + P_SDRAM, D_SDRAM, "pins sdram_* (clk cke cs ras cas we ba a dqm dq, dq released)",
                       $sformatf("%b %b%b%b%b%b %b %b %b %b %b", sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                                 sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq, dq_released));
    end

  always @(posedge clk_host or negedge clk_host or posedge dut.eth_txc or negedge dut.eth_txc)
    if (armed[D_HOST]) begin
      samples[D_HOST]++;
      if (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd} === 1'bx)
        unknown_signal(SIGNALS + P_RGMII, D_HOST, "pins rgmii_txc, rgmii_tx_ctl, rgmii_txd",
                       $sformatf("%b", {rgmii_txc, rgmii_tx_ctl, rgmii_txd}));
      if (phy_reset_n === 1'bx || phy_reset_n === 1'bz)
        unknown_signal(SIGNALS + P_PHY_RESET, D_HOST, "pins phy_reset_n", $sformatf("%b", phy_reset_n));
    end

  // mdio reads its pull-up only while the management interface releases it
  always @(posedge clk_service or negedge clk_service) if (armed[D_SERVICE]) begin
    samples[D_SERVICE]++;
    if (^{mdc, mdio, dut.host.\u_core.u_mdio.mdio_oe } === 1'bx)
      unknown_signal(SIGNALS + P_SERVICE, D_SERVICE, "pins mdc, mdio, mdio output enable",
                     $sformatf("%b", {mdc, mdio, dut.host.\u_core.u_mdio.mdio_oe }));
  end

  // a trigger pulse and one frame after every release
  longint run_ns, trigger_ns, frame_ns;

  initial begin
    if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 60_000;
    if (!$value$plusargs("trigger_ns=%d", trigger_ns)) trigger_ns = 10_000;
    #(trigger_ns * 1000);
    prt_trigger = 1'b1;
    #1_000_000;
    prt_trigger = 1'b0;
  end

  initial begin
    if (!$value$plusargs("frame_ns=%d", frame_ns)) frame_ns = 15_000;
    build_arp_request();
    #(frame_ns * 1000);
    send_frame();
  end

  initial begin : finish
    int missing;
    #(run_ns * 1000);
    missing = 0;
    $display("domain   released_ns  samples  unknown");
    for (int d = 0; d < DOMAINS; d++) begin
      $display("%-8s %11.1f %8.0f %8.0f", domain_name(d), released_ps[d] / 1000.0, samples[d] * 1.0, unknowns[d] * 1.0);
      if (!armed[d] || samples[d] == 0) begin
        missing++;
        $display("FAIL domain %s never left reset or was never sampled", domain_name(d));
      end
    end
    for (int i = 0; i < SIGNALS + PINS; i++)
      if (reported[i])
        $display("unknown %s: %0d samples, last at %0d ns", reported_name[i], reported_count[i], reported_last_ps[i] / 1000);
    $display("signals %0d, pin groups %0d, run %0d ns, trigger at %0d ns, ARP request at %0d ns, %0d RGMII transmit cycles",
             SIGNALS, PINS, run_ns, trigger_ns, frame_ns, tx_cycles);
    $display("receiver links idle %b, word lock %b, locked to proc %b", LINKS_IDLE,
             {dut.\rx[3].port.locked_rx , dut.\rx[2].port.locked_rx , dut.\rx[1].port.locked_rx , dut.\rx[0].port.locked_rx },
             dut.rx_locked);

    // the activity that the run relies on
    if (tx_cycles == 0) begin
      missing++;
      $display("FAIL no answer to the ARP request on the RGMII transmit pins");
    end
    if (dut.rx_locked !== LINKS_IDLE) begin
      missing++;
      $display("FAIL idle receiver links %b not locked in proc (%b)", LINKS_IDLE, dut.rx_locked);
    end
    if (errors == 0 && missing == 0) $display("PASS no unknown on any output pin or listed signal after release");
    else $display("FAIL %0d unknown samples, %0d checks not reached", errors, missing);
    $finish;
  end

endmodule
