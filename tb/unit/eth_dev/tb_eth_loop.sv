`timescale 1ps/1ps
module tb_eth_loop;

  `include "eth_bench.svh"

  reg               rx_ready = 1'b1;
  reg               soft_reset = 1'b0;
  reg               udp_tx_valid = 1'b0, udp_tx_last = 1'b0, udp_tx_drop = 1'b0;
  reg  [31:0]       udp_tx_data = '0;
  reg  [47:0]       udp_tx_dst_mac = '0;
  reg  [31:0]       udp_tx_dst_ip = '0;
  reg  [15:0]       udp_tx_dst_port = '0;

  dbf_eth dut (
    .clk_host, .rst_host, .eth_txc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .cfg_mac(BOARD_MAC), .cfg_ip(BOARD_IP), .cfg_port(BOARD_PORT),
    .udp_rx_valid, .udp_rx_data, .udp_rx_last, .udp_rx_bytes, .udp_rx_src_mac, .udp_rx_src_ip,
    .udp_rx_src_port, .udp_rx_ready(rx_ready),
    .udp_tx_valid, .udp_tx_data, .udp_tx_last, .udp_tx_drop, .udp_tx_dst_mac, .udp_tx_dst_ip, .udp_tx_dst_port,
    .udp_tx_src_port(BOARD_PORT), .udp_tx_ready,
    .eth_link, .eth_count, .eth_count_clear(1'b0), .eth_rx_soft_reset(soft_reset)
  );

  // transmit monitor on the forwarded clock
  bytes_t sent_frames [$];
  bytes_t current;
  int     idle_run = 100, shortest_gap = 100;
  int     gaps [$];
  logic   low_en;
  logic [3:0] low_nibble;

  always @(posedge rgmii_txc) begin
    low_en     <= rgmii_tx_ctl;
    low_nibble <= rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    if (low_en) begin
      if (current.size() == 0) begin
        if (idle_run < shortest_gap) shortest_gap = idle_run;
        gaps.push_back(idle_run);
      end
      current.push_back({rgmii_txd, low_nibble});
      idle_run = 0;
    end else begin
      if (current.size() != 0) begin
        sent_frames.push_back(current);
        current = {};
      end
      idle_run++;
    end
  end

  // loopback: every received datagram goes back to its sender
  logic [31:0] rx_words [$];
  int          delivered = 0;

  always @(posedge clk_host) begin
    if (udp_rx_valid && rx_ready) begin
      rx_words.push_back(udp_rx_data);
      if (udp_rx_last) begin
        delivered++;
        check(udp_rx_src_mac == HOST_MAC && udp_rx_src_ip == HOST_IP && udp_rx_src_port == HOST_PORT,
              "datagram source fields");
        loop_back(rx_words);
        rx_words = {};
      end
    end
  end

  semaphore tx_lock = new(1);

  task automatic loop_back(input logic [31:0] words [$]);
    fork
      begin
        tx_lock.get(1);
        foreach (words[i]) begin
          udp_tx_valid    <= 1'b1;
          udp_tx_data     <= words[i];
          udp_tx_last     <= i == words.size() - 1;
          udp_tx_dst_mac  <= HOST_MAC;
          udp_tx_dst_ip   <= HOST_IP;
          udp_tx_dst_port <= HOST_PORT;
          @(posedge clk_host);
          while (!udp_tx_ready) @(posedge clk_host);
        end
        udp_tx_valid <= 1'b0;
        tx_lock.put(1);
      end
    join_none
  endtask

  // datagrams straight from the host side, every word offered at once
  task automatic burst(input int count, input int words);
    tx_lock.get(1);
    for (int d = 0; d < count; d++)
      for (int i = 0; i < words; i++) begin
        udp_tx_valid    <= 1'b1;
        udp_tx_data     <= 32'(d * 1000 + i);
        udp_tx_last     <= i == words - 1;
        udp_tx_dst_mac  <= HOST_MAC;
        udp_tx_dst_ip   <= HOST_IP;
        udp_tx_dst_port <= HOST_PORT;
        @(posedge clk_host);
        while (!udp_tx_ready) @(posedge clk_host);
      end
    udp_tx_valid <= 1'b0;
    tx_lock.put(1);
  endtask

  task automatic check_looped(input bytes_t payload, input string what);
    bytes_t f;
    f = take_frame(what);
    if (f.size() == 0) return;
    check(get16(f, 38) == 8 + 4 * ((payload.size() + 3) / 4), $sformatf("%s: length %0d", what, get16(f, 38)));
    if (get16(f, 38) != 8 + 4 * ((payload.size() + 3) / 4))
      $display("%s: first bytes %h %h %h %h expected %h %h", what, f[42], f[43], f[44], f[45], payload[0], payload[1]);
    for (int i = 0; i < payload.size(); i++) check(f[42 + i] == payload[i], $sformatf("%s: byte %0d", what, i));
  endtask

  // checks of one transmitted frame
  function automatic bytes_t strip(input bytes_t f);
    bytes_t body;
    int start = 0;
    while (start < f.size() && f[start] == 8'h55) start++;
    if (start != 7 || f[start] != 8'hD5) return body;
    for (int i = start + 1; i < f.size(); i++) body.push_back(f[i]);
    return body;
  endfunction

  function automatic bytes_t take_frame(input string what);
    bytes_t f, empty;
    logic [31:0] fcs;
    if (sent_frames.size() == 0) begin
      check(0, {what, ": no frame sent"});
      return empty;
    end
    f = strip(sent_frames.pop_front());
    check(f.size() >= 64, $sformatf("%s: frame of %0d bytes", what, f.size()));
    if (f.size() < 64) return empty;
    fcs = crc32(f[0:f.size() - 5]);
    check({f[f.size() - 1], f[f.size() - 2], f[f.size() - 3], f[f.size() - 4]} == fcs,
          {what, ": fcs"});
    check({f[0], f[1], f[2], f[3], f[4], f[5]} == HOST_MAC, {what, ": destination mac"});
    check({f[6], f[7], f[8], f[9], f[10], f[11]} == BOARD_MAC, {what, ": source mac"});
    return f;
  endfunction

  task automatic check_ipv4(input bytes_t f, input logic [7:0] protocol, input string what);
    check(get16(f, 12) == 16'h0800 && f[14] == 8'h45, {what, ": ipv4 header start"});
    check(ones_sum(f, 14, 20, 0) == 16'hFFFF, {what, ": ipv4 header checksum"});
    check(f[22] == 8'd64 && f[23] == protocol && get16(f, 20) == 16'h4000, {what, ": ttl, protocol, df"});
    check({f[26], f[27], f[28], f[29]} == BOARD_IP && {f[30], f[31], f[32], f[33]} == HOST_IP,
          {what, ": addresses"});
  endtask

  task automatic udp_case(input int size);
    bytes_t payload, f;
    int words, length;
    for (int i = 0; i < size; i++) payload.push_back(8'(i * 7 + size));
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload)), 1'b0);
    repeat (3000) @(posedge clk_host);
    f = take_frame($sformatf("udp %0d", size));
    if (f.size() == 0) return;
    check_ipv4(f, 8'd17, "udp");
    words  = (size + 3) / 4;
    length = get16(f, 38);
    check(length == 8 + 4 * words, $sformatf("udp %0d: length %0d", size, length));
    check(ones_sum(f, 34, length,
                   32'(BOARD_IP[31:16]) + BOARD_IP[15:0] + HOST_IP[31:16] + HOST_IP[15:0] + 17 + length)
          == 16'hFFFF, $sformatf("udp %0d: udp checksum", size));
    check(get16(f, 34) == BOARD_PORT && get16(f, 36) == HOST_PORT, "udp ports");
    for (int i = 0; i < 4 * words; i++)
      check(f[42 + i] == (i < size ? payload[i] : 8'h00), $sformatf("udp %0d: payload byte %0d", size, i));
    $display("udp %0d bytes: delivered and looped back", size);
  endtask

  bytes_t frame, payload, reply;
  int     count_before, sent_before;
  int     longest_gap;

  function automatic bytes_t pattern(input int size, input int seed);
    bytes_t p;
    for (int i = 0; i < size; i++) p.push_back(8'(i * 13 + seed));
    return p;
  endfunction

  initial begin
    phy_idle(40);
    repeat (20) @(posedge clk_host);
    rst_host <= 1'b0;
    phy_idle(400);
    check(eth_link == 4'b1101, $sformatf("eth_link %b after in-band status", eth_link));

    udp_case(4);
    udp_case(17);
    udp_case(1472);

    // arp request from the host
    phy_send(arp(BROADCAST, 16'h0001, 16'h0001, BOARD_IP), 1'b0);
    repeat (1000) @(posedge clk_host);
    reply = take_frame("arp reply");
    if (reply.size() != 0)
      check(get16(reply, 12) == 16'h0806 && get16(reply, 20) == 16'h0002
            && {reply[22], reply[23], reply[24], reply[25], reply[26], reply[27]} == BOARD_MAC
            && {reply[28], reply[29], reply[30], reply[31]} == BOARD_IP
            && {reply[32], reply[33], reply[34], reply[35], reply[36], reply[37]} == HOST_MAC
            && {reply[38], reply[39], reply[40], reply[41]} == HOST_IP, "arp reply fields");

    // echo request of 100 bytes
    payload = {};
    put(payload, 32'h08000000, 4); put(payload, 32'h4D2A0001, 4);
    for (int i = 0; i < 92; i++) payload.push_back(8'(i ^ 8'h5A));
    begin
      logic [15:0] sum;
      sum = ~ones_sum(payload, 0, payload.size(), 0);
      payload[2] = sum[15:8];
      payload[3] = sum[7:0];
    end
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd1, payload), 1'b0);
    repeat (1000) @(posedge clk_host);
    reply = take_frame("echo reply");
    if (reply.size() != 0) begin
      check_ipv4(reply, 8'd1, "echo");
      check(get16(reply, 16) == 16'd120 && reply[34] == 8'd0 && reply[35] == 8'd0, "echo type and length");
      check(ones_sum(reply, 34, 100, 0) == 16'hFFFF, "echo checksum");
      for (int i = 4; i < 100; i++) check(reply[34 + i] == payload[i], $sformatf("echo byte %0d", i));
    end

    // a frame with a wrong fcs is dropped and counted
    payload = {};
    for (int i = 0; i < 32; i++) payload.push_back(8'(i));
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload)), 1'b1);
    repeat (2000) @(posedge clk_host);
    check(sent_frames.size() == 0, "a frame was sent for the bad-fcs frame");

    check(delivered == 3, $sformatf("%0d datagrams delivered", delivered));

    // back-to-back datagrams of 368 words at line rate
    gaps = {};
    burst(6, 368);
    repeat (20000) @(posedge clk_host);
    check(sent_frames.size() == 6, $sformatf("line rate: %0d of 6 frames sent", sent_frames.size()));
    longest_gap = 0;
    for (int i = 1; i < gaps.size(); i++) if (gaps[i] > longest_gap) longest_gap = gaps[i];
    check(longest_gap <= 14, $sformatf("line rate: gap of %0d bytes inside the burst", longest_gap));
    for (int d = 0; d < 6; d++) begin
      reply = take_frame("burst");
      if (reply.size() != 0)
        check({reply[42 + 4 * 100], reply[43 + 4 * 100], reply[44 + 4 * 100], reply[45 + 4 * 100]} == 32'(d * 1000 + 100),
              $sformatf("burst datagram %0d payload", d));
    end
    $display("line rate: 6 datagrams of 1,472 bytes, gaps of %0d to %0d bytes", shortest_gap, longest_gap);

    // five frames of 1,000 bytes while the host side holds off: three fit, two are dropped whole
    rx_ready <= 1'b0;
    count_before = eth_count[4];
    for (int i = 0; i < 5; i++) phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, pattern(1000, i))), 1'b0);
    repeat (200) @(posedge clk_host);
    rx_ready <= 1'b1;
    repeat (30000) @(posedge clk_host);
    check(eth_count[4] - count_before == 2, $sformatf("full: %0d frames dropped for a full buffer", eth_count[4] - count_before));
    for (int i = 0; i < 3; i++) check_looped(pattern(1000, i), $sformatf("full: frame %0d", i));
    check(sent_frames.size() == 0, "full: a dropped frame came through");
    $display("full: 3 of 5 frames kept whole, %0d dropped and counted", eth_count[4] - count_before);

    // 100 Mb/s status: frames refused and datagrams discarded, the transmitter silent
    status_nibble <= 4'b1011;
    phy_idle(100);
    repeat (50) @(posedge clk_host);
    check(eth_link == 4'b1011, $sformatf("speed: eth_link %b at 100 Mb/s", eth_link));
    count_before      = eth_count[3];
    sent_before = eth_count[14];
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, pattern(40, 7))), 1'b0);
    burst(1, 8);
    repeat (2000) @(posedge clk_host);
    check(eth_count[3] - count_before == 1, "speed: frame not refused");
    check(eth_count[14] - sent_before == 1, "speed: datagram not discarded");
    check(sent_frames.size() == 0 && current.size() == 0, "speed: transmitter not silent");
    status_nibble <= 4'b1101;
    phy_idle(100);
    $display("speed: refused at 100 Mb/s, transmitter silent");

    // a datagram whose last word carries the drop mark is discarded whole and counted
    sent_before = eth_count[14];
    tx_lock.get(1);
    for (int i = 0; i < 20; i++) begin
      udp_tx_valid    <= 1'b1;
      udp_tx_data     <= 32'(i);
      udp_tx_last     <= i == 19;
      udp_tx_drop     <= i == 19;
      udp_tx_dst_mac  <= HOST_MAC;
      udp_tx_dst_ip   <= HOST_IP;
      udp_tx_dst_port <= HOST_PORT;
      @(posedge clk_host);
      while (!udp_tx_ready) @(posedge clk_host);
    end
    udp_tx_valid <= 1'b0;
    udp_tx_drop  <= 1'b0;
    tx_lock.put(1);
    burst(1, 8);
    repeat (2000) @(posedge clk_host);
    check(eth_count[14] - sent_before == 1, "drop: datagram not counted as discarded");
    reply = take_frame("drop: next datagram");
    if (reply.size() != 0) check(get16(reply, 38) == 8 + 32, $sformatf("drop: frame of %0d bytes sent", get16(reply, 38)));
    check(sent_frames.size() == 0, "drop: the dropped datagram came through");
    $display("drop: marked datagram discarded and counted, next one sent");

    // soft reset in the middle of a frame: that frame is lost, the next one passes
    fork
      phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, pattern(600, 3))), 1'b0);
      begin
        repeat (300) @(posedge clk_host);
        soft_reset <= 1'b1;
        @(posedge clk_host);
        soft_reset <= 1'b0;
      end
    join
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, pattern(200, 4))), 1'b0);
    repeat (3000) @(posedge clk_host);
    check_looped(pattern(200, 4), "soft reset: next frame");
    check(sent_frames.size() == 0, "soft reset: the cut frame came through");
    $display("soft reset: cut frame dropped, next frame delivered");
    check(eth_link == 4'b1101, $sformatf("soft reset: eth_link %b", eth_link));

    check(delivered == 7, $sformatf("%0d datagrams delivered", delivered));
    check(shortest_gap >= 12, $sformatf("shortest gap %0d bytes", shortest_gap));
    check(eth_count[0] == 1, $sformatf("fcs errors %0d", eth_count[0]));
    check(eth_count[10] == 1 && eth_count[11] == 1, "arp and echo reply counts");
    check(eth_count[12] == 7 && eth_count[13] == 14, $sformatf("datagram counts %0d %0d", eth_count[12], eth_count[13]));
    check(eth_count[15] == 9, $sformatf("frames taken %0d", eth_count[15]));
    for (int i = 0; i < 16; i++) $display("count %2d: %0d", i, eth_count[i]);

    finish();
  end

endmodule
