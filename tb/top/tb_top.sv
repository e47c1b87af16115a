`timescale 1ps/1ps
module tb_top;

  import dbf_pkg::*;
  import tb_case_pkg::*;

  // reference and oscillator, rising edges at k x 100,000 ps and from 0
  logic clk_ref = 1'b0, clk_osc = 1'b0;
  bit   ref_running = 1'b1;

  always begin
    #50_000;
    if (ref_running) clk_ref = ~clk_ref;
  end

  bit   osc_running = 1'b1;

  always begin
    #20_000;
    if (osc_running) clk_osc = ~clk_osc;
  end

  // the case can stop the reference for a while
  initial begin : reference_stop
    longint stop_ps, length_ps;
    stop_ps = config_value("ref_stop_ps", 0);
    length_ps = config_value("ref_stop_length_ps", 0);
    if (stop_ps > 0 && length_ps > 0) begin
      #(stop_ps);
      ref_running = 1'b0;
      #(length_ps);
      ref_running = 1'b1;
    end
  end

  // board
  logic       prt_trigger;
  logic [3:0] rx_clk, rx_ret;
  logic [3:0] rx_data [4];
  logic       outh_clk, outv_clk;
  logic [3:0] outh_data, outv_data;
  logic       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire  [31:0] sdram_dq;
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  logic [3:0] rgmii_rxd, rgmii_txd;
  tri1        mdio;

  // the host port waits shortened from seconds and milliseconds to microseconds
  localparam int LIFETIME_CYCLES = 1_250;

  dbf_core #(.HOST_LIFETIME_CYCLES(LIFETIME_CYCLES), .PHY_RESET_CYCLES(125), .PHY_WAIT_CYCLES(125)) dut (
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

  // two memories on the sdram pins
  int sdram_errors;

  tb_sdram_pins sdram_pins (
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq, .model_errors(sdram_errors)
  );

  // receivers
  longint frames_sent [4];
  int     dwell_ack [4];

  for (genvar k = 0; k < 4; k++) begin : receiver
    tb_rx_link #(.LINK(k)) link (
      .trigger(prt_trigger), .ret(rx_ret[k]), .pin_clk(rx_clk[k]), .pin_data(rx_data[k]),
      .frames_sent(frames_sent[k]), .dwell_ack(dwell_ack[k])
    );
  end

  // output links
  logic       toggle [2];
  longint     frame_time [2];
  logic [15:0] frame_header [2];
  logic       frame_crc_ok [2];
  int         crc_errors [2], order_errors [2], framing_errors [2], frames [2], lines [2];

  tb_out_monitor #(.POL(0)) monitor_h (
    .pin_clk(outh_clk), .pin_data(outh_data),
    .frame_toggle(toggle[0]), .frame_time(frame_time[0]), .frame_header(frame_header[0]), .frame_body(),
    .frame_crc_ok(frame_crc_ok[0]), .crc_errors(crc_errors[0]), .order_errors(order_errors[0]),
    .framing_errors(framing_errors[0]), .frames(frames[0]), .lines(lines[0])
  );

  tb_out_monitor #(.POL(1)) monitor_v (
    .pin_clk(outv_clk), .pin_data(outv_data),
    .frame_toggle(toggle[1]), .frame_time(frame_time[1]), .frame_header(frame_header[1]), .frame_body(),
    .frame_crc_ok(frame_crc_ok[1]), .crc_errors(crc_errors[1]), .order_errors(order_errors[1]),
    .framing_errors(framing_errors[1]), .frames(frames[1]), .lines(lines[1])
  );

  // trigger pulses from the case, recorded as driven
  tb_trigger trigger_source (.trigger(prt_trigger));

  // accepted triggers by the hold-off rule, for the latency measurement
  longint holdoff_cycles = 24_000;
  longint accepted [$];

  always @(posedge prt_trigger) begin : qualify
    longint limit;
    limit = holdoff_cycles < 20_600 ? 20_600 : holdoff_cycles;
    if (accepted.size() == 0 || $time - accepted[accepted.size() - 1] >= limit * CYCLE_PS)
      accepted.push_back($time);
  end

`ifndef GATE_LEVEL
  // processing resets, for the checker
  integer reset_log;

  initial reset_log = $fopen(case_path("proc_reset.txt"), "w");

  always @(dut.rst_proc) begin
    $fdisplay(reset_log, "%0d %0d", $time, dut.rst_proc === 1'b1);
    $fflush(reset_log);
  end

  // every domain reset, as the dut's reset nets show it
  integer domain_log;
  logic [10:0] domain_level, domain_logged = 'x;
  localparam string DOMAIN_NAMES [11] = '{"proc", "host", "service", "eth_rx", "sdram", "out_h", "out_v",
                                          "rx0", "rx1", "rx2", "rx3"};

  assign domain_level = {dut.rx_reset[3], dut.rx_reset[2], dut.rx_reset[1], dut.rx_reset[0], dut.rst_out_v,
                         dut.rst_out_h, dut.rst_sdram, dut.host.u_eth.rx_rst, dut.rst_service, dut.rst_host,
                         dut.rst_proc};

  initial domain_log = $fopen(case_path("domain_reset.txt"), "w");

  always @(domain_level) begin : domain_reset_log
    for (int d = 0; d < 11; d++)
      if (domain_level[d] !== domain_logged[d])
        $fdisplay(domain_log, "%0d %s %0d", $time, DOMAIN_NAMES[d], domain_level[d] === 1'b1);
    domain_logged = domain_level;
    $fflush(domain_log);
  end

  // register bus accesses from the host port, with the cycle each began, the status it got and its data
  integer bus_log;
  longint bus_start [3] = '{-1, -1, -1};
  logic [2:0]  bus_req, bus_ack, bus_we;
  logic [23:0] bus_address [3];
  logic [31:0] bus_data [3];
  logic [1:0]  bus_status [3];
  localparam string BUS_NAMES [3] = '{"proc", "sdram", "host"};

  assign bus_req = {dut.host.u_core.u_master.local_req, dut.sbus_req, dut.hbus_req};
  assign bus_ack = {dut.host.u_core.u_master.local_ack, dut.sbus_ack, dut.hbus_ack};
  assign bus_we = {dut.host.u_core.u_master.local_we, dut.sbus_we, dut.hbus_we};
  assign bus_address = '{dut.hbus_addr, dut.sbus_addr, {8'h00, dut.host.u_core.u_master.local_addr}};
  assign bus_data = '{dut.hbus_we ? dut.hbus_wdata : dut.hbus_rdata, dut.sbus_we ? dut.sbus_wdata : dut.sbus_rdata,
                      dut.host.u_core.u_master.local_we ? dut.host.u_core.u_master.local_wdata
                                                        : dut.host.u_core.u_master.local_rdata};
  assign bus_status = '{dut.hbus_status, dut.sbus_status, dut.host.u_core.u_master.local_status};

  initial bus_log = $fopen(case_path("bus_access.txt"), "w");

  always @(negedge dut.clk_host) begin : bus_access_log
    for (int b = 0; b < 3; b++) begin
      if (bus_req[b] === 1'b1 && bus_start[b] < 0) bus_start[b] = $time;
      if (bus_ack[b] === 1'b1) begin
        $fdisplay(bus_log, "%0d %0d %s %06x %0d %0d %08x", bus_start[b], $time, BUS_NAMES[b], bus_address[b],
                  bus_we[b], bus_status[b], bus_data[b]);
        bus_start[b] = -1;
      end
    end
  end
`endif

  // cycle phase of the timebase, counted like the RTL from the proc reset release, for a fixed tick written as
  // tick:<slot> by the host model, where the slot is the clk_proc edge index mod 20
  int     proc_phase = 0;
  longint proc_edge_ps = 0;

`ifndef GATE_LEVEL
  always @(posedge dut.clk_proc) begin
    proc_phase <= dut.rst_proc ? 0 : (proc_phase + 1) % 20;
    proc_edge_ps <= $time;
  end
`endif


  // host port through the rgmii pins: the host model runs host.txt, batching the accesses that are due
  logic        host_write_toggle;
  logic [23:0] host_write_address;
  logic [31:0] host_write_data;

  tb_eth_host #(.PPM(100), .RUN_SCRIPT(1'b1)) host_port (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
`ifndef GATE_LEVEL
    .proc_phase, .proc_edge_ps, .proc_reset(dut.rst_proc),
`else
    // the netlist has no proc reset to probe, so the host model takes proc as in reset and stops at a tick write
    .proc_phase, .proc_edge_ps, .proc_reset(1'b1),
`endif
    .write_toggle(host_write_toggle), .write_address(host_write_address), .write_data(host_write_data)
  );

  always @(host_write_toggle) if (host_write_address == 24'h010002) holdoff_cycles = host_write_data;

  // the host waits one board lifetime and the host PLL's lock before its first open, and retries after 50 us,
  // above the round trip of a 64-operation command
  initial begin
    host_port.core.lifetime_ps = longint'(LIFETIME_CYCLES) * 8_000 + 5_000_000;
    host_port.core.retry_ps = 50_000_000;
    host_port.board_lifetime_ps = longint'(LIFETIME_CYCLES) * 8_000;
  end

  // a board restart of the host model stops the oscillator, so the host PLL loses lock and resets the host port
  always @(host_port.board_restart_toggle) begin
    $display("tb: oscillator stopped at %0d ps for %0d ps", $time, host_port.board_restart_ps);
    osc_running = 1'b0;
    #(host_port.board_restart_ps);
    osc_running = 1'b1;
  end

  // ethernet receive resets with case.cfg eth_rx_frames 1: an ARP request sent as the first reset begins must be
  // lost, and one sent as the second ends must be answered; later resets get no request
  int  eth_rx_resets = 0, eth_rx_frame_errors = 0;
  bit  eth_rx_frames_on;

  task automatic send_arp_request();
    tb_eth_pkg::bytes_t request;
    request = tb_eth_pkg::arp_frame(tb_eth_pkg::BROADCAST_MAC, host_port.core.HOST_MAC, 16'd1, host_port.core.HOST_MAC,
                                    host_port.core.HOST_IP, 48'h0, host_port.core.board_ip);
    tb_eth_pkg::append_fcs(request);
    host_port.core.phy.send(request, host_port.core.gap_bytes);
  endtask

  initial begin : eth_rx_frames
    int replies;
    eth_rx_frames_on = config_value("eth_rx_frames", 0) != 0;
`ifdef GATE_LEVEL
    if (eth_rx_frames_on) $fatal(1, "tb: eth_rx_frames needs the reset probes of the RTL");
`else
    if (eth_rx_frames_on) begin
      wait (dut.host.u_eth.rx_rst === 1'b0);
      forever begin
        @(posedge dut.soft_hold[2]);
        eth_rx_resets++;
        if (eth_rx_resets > 2) continue;
        if (eth_rx_resets % 2 == 0) @(negedge dut.host.u_eth.rx_rst);
        replies = host_port.core.arp_count;
        send_arp_request();
        $display("tb: ARP request sent at %0d ps, as Ethernet receive reset %0d %s", $time, eth_rx_resets,
                 eth_rx_resets % 2 == 0 ? "ends" : "begins");
        #(20_000_000);
        if (host_port.core.arp_count != replies + (eth_rx_resets % 2 == 0 ? 1 : 0)) begin
          eth_rx_frame_errors++;
          $display("tb: %0d ARP replies to the request sent at Ethernet receive reset %0d",
                   host_port.core.arp_count - replies, eth_rx_resets);
        end
      end
    end
`endif
  end

  // H and V in lockstep: every period carries the same frame type and gate on both links
  longint      pending_time_h [$], pending_time_v [$];
  logic [15:0] pending_header_h [$], pending_header_v [$];
  int lockstep_errors = 0, lockstep_pairs = 0;
  localparam longint LOCKSTEP_PS = 100_000;

  always @(toggle[0]) if (frames[0] > 0) begin
    pending_time_h.push_back(frame_time[0]);
    pending_header_h.push_back(frame_header[0]);
    pair_frames();
  end

  always @(toggle[1]) if (frames[1] > 0) begin
    pending_time_v.push_back(frame_time[1]);
    pending_header_v.push_back(frame_header[1]);
    pair_frames();
  end

  function automatic bit same_position(input logic [15:0] h, input logic [15:0] v);
    if (h[15:12] != v[15:12]) return 1'b0;
    return h[15:12] != FRAME_GATE || h[9:0] == v[9:0];
  endfunction

  task automatic pair_frames();
    longint th, tv;
    logic [15:0] header_h, header_v;
    while (pending_time_h.size() > 0 && pending_time_v.size() > 0) begin
      th = pending_time_h[0];
      tv = pending_time_v[0];
      header_h = pending_header_h[0];
      header_v = pending_header_v[0];
      if (th - tv > LOCKSTEP_PS || tv - th > LOCKSTEP_PS) begin
        lockstep_errors++;
        if (lockstep_errors <= 10)
          $display("tb: %s frame at %0d ps has no partner on the other link", th < tv ? "H" : "V", th < tv ? th : tv);
        if (th < tv) begin
          void'(pending_time_h.pop_front());
          void'(pending_header_h.pop_front());
        end else begin
          void'(pending_time_v.pop_front());
          void'(pending_header_v.pop_front());
        end
      end else begin
        lockstep_pairs++;
        if (!same_position(header_h, header_v)) begin
          lockstep_errors++;
          if (lockstep_errors <= 10)
            $display("tb: period at %0d ps carries %04x on H and %04x on V", th, header_h, header_v);
        end
        gate_zero(header_h, th, tv);
        void'(pending_time_h.pop_front());
        void'(pending_header_h.pop_front());
        void'(pending_time_v.pop_front());
        void'(pending_header_v.pop_front());
      end
    end
  endtask

  // trigger to first gate at the pins, kept per phase of t0 within the 50 ns common period of 100 and 120 MHz
  longint latency_h [$], latency_v [$], latency_class [$];
  int latency_errors = 0;
  integer latency_log;

  initial latency_log = $fopen(case_path("latency.txt"), "w");

  task automatic gate_zero(input logic [15:0] header, input longint th, input longint tv);
    longint trigger_at, first_edge;
    if (header != {FRAME_GATE, 12'd0}) return;
    trigger_at = -1;
    foreach (accepted[i]) if (accepted[i] < th) trigger_at = accepted[i];
    if (trigger_at < 0) begin
      latency_errors++;
      $display("tb: gate 0 at %0d ps has no trigger before it", th);
      return;
    end
    first_edge = ((trigger_at / CYCLE_PS) + 1) * CYCLE_PS;
    latency_h.push_back(th - trigger_at);
    latency_v.push_back(tv - trigger_at);
    latency_class.push_back((first_edge / CYCLE_PS) % 5);
    $fdisplay(latency_log, "%0d %0d %0d %0d", trigger_at, th - trigger_at, tv - trigger_at, (first_edge / CYCLE_PS) % 5);
    if (th != tv) begin
      latency_errors++;
      $display("tb: trigger at %0d ps: first gate at %0d ps on H and %0d ps on V", trigger_at, th, tv);
    end
  endtask

  // an output link reset discards frames, so the monitor's order, framing and lockstep errors from the reset to the
  // next line-start on that link are set aside and reported; the model check places every frame of that line
  int excused_order [2] = '{0, 0}, excused_framing [2] = '{0, 0}, excused_lockstep = 0, out_resets [2] = '{0, 0};
  logic out_reset [2];

`ifndef GATE_LEVEL
  assign out_reset[0] = dut.rst_out_h;
  assign out_reset[1] = dut.rst_out_v;

  // where each receiver's frame stood when its link port left reset
  for (genvar k = 0; k < 4; k++) begin : rx_release_log
    always @(negedge dut.rx_reset[k])
      $display("tb: receiver link %0d released at %0d ps, %s", k, $time,
               receiver[k].link.frame_word >= 0 ? $sformatf("word %0d of a frame on the lanes",
                                                            receiver[k].link.frame_word) : "between frames");
  end

  // how soon after each output link reset the lane hands over the next frame body
  task automatic first_body_after(input int p, input longint released_ps);
    do @(posedge dut.clk_proc); while (!(dut.fb_valid[p] && dut.fb_first[p]));
    $display("tb: %s output link released at %0d ps, next frame body handed over %0d ps later", p == 0 ? "H" : "V",
             released_ps, $time - released_ps);
  endtask
`else
  // the netlist has no output link resets to probe, so no monitor error is set aside
  assign out_reset[0] = 1'b0;
  assign out_reset[1] = 1'b0;
`endif

  for (genvar p = 0; p < 2; p++) begin : out_reset_window
    initial begin
      int order_base, framing_base, lockstep_base;
      wait (out_reset[p] === 1'b1);
      wait (out_reset[p] === 1'b0);
      forever begin
        @(posedge out_reset[p]);
        out_resets[p]++;
        order_base = order_errors[p];
        framing_base = framing_errors[p];
        lockstep_base = lockstep_errors;
        $display("tb: %s output link reset at %0d ps", p == 0 ? "H" : "V", $time);
        @(negedge out_reset[p]);
`ifndef GATE_LEVEL
        fork
          first_body_after(p, $time);
        join_none
`endif
        do @(toggle[p]); while (frame_header[p][15:12] != FRAME_LINE_START);
        excused_order[p] += order_errors[p] - order_base;
        excused_framing[p] += framing_errors[p] - framing_base;
        excused_lockstep += lockstep_errors - lockstep_base;
      end
    end
  end

  // summary
  int checks_passed = 0, checks_failed = 0;

  task automatic verdict(input bit ok, input string name, input string detail);
    if (ok) checks_passed++;
    else checks_failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  function automatic string excused_note(input int h, input int v);
    if (out_resets[0] + out_resets[1] == 0) return "";
    return $sformatf(", of which %0d and %0d in lines cut by %0d H and %0d V output resets", h, v, out_resets[0],
                     out_resets[1]);
  endfunction

  longint run_until_ps;
  longint wall_start;

  // readout datagrams as the host received them, for the capture check
  task automatic write_readout();
    integer file;
    string  text;
    tb_eth_pkg::words_t words;
    if (host_port.core.readout_in.size() == 0) return;
    file = $fopen(case_path("readout.txt"), "w");
    foreach (host_port.core.readout_in[i]) begin
      words = tb_eth_pkg::bytes_to_words(tb_eth_pkg::parse_frame(host_port.core.readout_in[i]).payload);
      text = $sformatf("%07x %0d", words[0], words[1][15:0]);
      for (int k = 2; k < words.size(); k++) text = {text, $sformatf(" %08x", words[k])};
      $fdisplay(file, "%s", text);
    end
    $fclose(file);
  endtask

  initial begin : run
    longint lowest, highest, class_low [5], class_high [5];
    bit classes_ok, sdram_ok;
    int expected_lines;
    string sdram_detail;

    run_until_ps = config_value("run_until_ps", 0);
    expected_lines = int'(config_value("lines", 1));
    if (run_until_ps <= 0) $fatal(1, "tb: case.cfg has no run_until_ps");
    #(run_until_ps);

    verdict(host_port.host_failures == 0 && host_port.host_accesses > 0, "host_acks",
            $sformatf("%0d accesses, %0d with a wrong status or value", host_port.host_accesses, host_port.host_failures));
    verdict(crc_errors[0] == 0 && crc_errors[1] == 0 && frames[0] > 0 && frames[1] > 0, "frame_crc",
            $sformatf("%0d H and %0d V frames, %0d and %0d bad", frames[0], frames[1], crc_errors[0], crc_errors[1]));
    verdict(framing_errors[0] == excused_framing[0] && framing_errors[1] == excused_framing[1], "framing",
            $sformatf("%0d H and %0d V words out of place%s", framing_errors[0], framing_errors[1],
                      excused_note(excused_framing[0], excused_framing[1])));
    verdict(order_errors[0] == excused_order[0] && order_errors[1] == excused_order[1] && lines[0] >= 1 && lines[1] >= 1,
            "frame_order", $sformatf("%0d H and %0d V complete lines (case has %0d), %0d and %0d out of order%s",
                                     lines[0], lines[1], expected_lines, order_errors[0], order_errors[1],
                                     excused_note(excused_order[0], excused_order[1])));
    verdict(lockstep_errors == excused_lockstep && lockstep_pairs > 0, "lockstep",
            $sformatf("%0d periods paired, %0d mismatches%s", lockstep_pairs, lockstep_errors,
                      excused_note(excused_lockstep, 0)));

    lowest = 1 << 60;
    highest = 0;
    classes_ok = 1'b1;
    for (int c = 0; c < 5; c++) begin
      class_low[c] = 1 << 60;
      class_high[c] = 0;
    end
    foreach (latency_h[i]) begin
      if (latency_h[i] < lowest) lowest = latency_h[i];
      if (latency_h[i] > highest) highest = latency_h[i];
      if (latency_h[i] < class_low[latency_class[i]]) class_low[latency_class[i]] = latency_h[i];
      if (latency_h[i] > class_high[latency_class[i]]) class_high[latency_class[i]] = latency_h[i];
    end
    for (int c = 0; c < 5; c++)
      if (class_high[c] > class_low[c] + 2) classes_ok = 1'b0;
    verdict(latency_h.size() > 0 && latency_errors == 0 && classes_ok && highest - lowest < 10_000, "latency",
            $sformatf("%0d lines, trigger to first gate %0d to %0d ps, H and V equal %0s",
                      latency_h.size(), lowest, highest, latency_errors == 0 ? "on every line" : "NOT on every line"));

    // with case.cfg first_response 1 every command is answered at its first sending
    if (config_value("first_response", 0) != 0)
      verdict(host_port.core.retransmissions == 0 && host_port.core.commands_sent > 0, "first_response",
              $sformatf("%0d commands sent, %0d of them again", host_port.core.commands_sent,
                        host_port.core.retransmissions));
    if (config_value("host_events", 0) > 0)
      verdict(longint'(host_port.scenarios_run) == config_value("host_events", 0) && host_port.scenario_failures == 0,
              "host_scenarios",
              $sformatf("%0d of %0d host channel events run, %0d scenarios failed", host_port.scenarios_run,
                        config_value("host_events", 0), host_port.scenario_failures));
    if (eth_rx_frames_on)
      verdict(eth_rx_frame_errors == 0 && eth_rx_resets >= 2, "eth_rx_frames",
              $sformatf("%0d Ethernet receive resets, %0d with the wrong number of ARP replies", eth_rx_resets,
                        eth_rx_frame_errors));
    sdram_pins.close_run(sdram_ok, sdram_detail);
    verdict(sdram_ok, "sdram_model", sdram_detail);
    write_readout();

    $display("tb: simulated %0d ps, receivers sent %0d %0d %0d %0d frames, dwell acknowledges %0d %0d %0d %0d",
             $time, frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3],
             dwell_ack[0], dwell_ack[1], dwell_ack[2], dwell_ack[3]);
    $display("tb: input payload %0.3f Gb/s, output payload %0.3f Gb/s over the run",
             (frames_sent[0] + frames_sent[1] + frames_sent[2] + frames_sent[3]) * 256.0 / ($time * 1.0e-12) / 1.0e9,
             (frames[0] + frames[1]) * 256.0 / ($time * 1.0e-12) / 1.0e9);
    $display("tb: %0d checks passed, %0d failed", checks_passed, checks_failed);
    $fclose(latency_log);
    $finish;
  end

endmodule
