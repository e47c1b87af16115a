`timescale 1ps/1ps
module tb_eth_reject;

  integer errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("error: %s", message);
    end
  endfunction

  // clocks
  reg clk_host = 1'b0;
  always #4000 clk_host = ~clk_host;

  wire eth_txc;
  assign #2000 eth_txc = clk_host;

  reg phy_clk = 1'b0;
  always #3999.6 phy_clk = ~phy_clk;

  wire rgmii_rxc;
  assign #2000 rgmii_rxc = phy_clk;

  reg        rst_host = 1'b1;
  reg        rgmii_rx_ctl = 1'b0;
  reg  [3:0] rgmii_rxd = 4'h0;
  wire       rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;

  localparam logic [47:0] BOARD_MAC  = 48'h02DBF0000001;
  localparam logic [31:0] BOARD_IP   = 32'hC0A80164;
  localparam logic [15:0] BOARD_PORT = 16'hDBF0;
  localparam logic [47:0] HOST_MAC   = 48'h0A1B2C3D4E5F;
  localparam logic [31:0] HOST_IP    = 32'hC0A80102;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam logic [47:0] BROADCAST  = 48'hFFFFFFFFFFFF;

  wire              udp_rx_valid, udp_rx_last;
  wire [31:0]       udp_rx_data, udp_rx_src_ip;
  wire [15:0]       udp_rx_bytes, udp_rx_src_port;
  wire [47:0]       udp_rx_src_mac;
  wire              udp_tx_ready;
  wire [3:0]        eth_link;
  wire [15:0][31:0] eth_count;

  dbf_eth dut (
    .clk_host, .rst_host, .eth_txc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .cfg_mac(BOARD_MAC), .cfg_ip(BOARD_IP), .cfg_port(BOARD_PORT),
    .udp_rx_valid, .udp_rx_data, .udp_rx_last, .udp_rx_bytes, .udp_rx_src_mac, .udp_rx_src_ip,
    .udp_rx_src_port, .udp_rx_ready(1'b1),
    .udp_tx_valid(1'b0), .udp_tx_data(32'h0), .udp_tx_last(1'b0), .udp_tx_dst_mac(48'h0), .udp_tx_dst_ip(32'h0),
    .udp_tx_dst_port(16'h0), .udp_tx_src_port(BOARD_PORT), .udp_tx_ready,
    .eth_link, .eth_count, .eth_count_clear(1'b0), .eth_rx_soft_reset(1'b0)
  );

  typedef byte unsigned bytes_t [$];

  // frame building
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++) c = (c >> 1) ^ ((c[0] ^ data[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count,
                                            input logic [31:0] start);
    logic [31:0] s = start;
    for (int i = 0; i < count; i += 2)
      s += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (s[31:16] != 0) s = s[15:0] + s[31:16];
    return s[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic void set16(ref bytes_t data, input int at, input logic [15:0] value);
    data[at]     = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void header_checksum(ref bytes_t f, input int length);
    set16(f, 24, 16'h0000);
    set16(f, 24, ~ones_sum(f, 14, length, 0));
  endfunction

  function automatic bytes_t ipv4(input logic [47:0] dst_mac, input logic [31:0] dst_ip,
                                  input logic [7:0] protocol, input bytes_t body);
    bytes_t f;
    put(f, dst_mac, 6); put(f, HOST_MAC, 6); put(f, 16'h0800, 2);
    put(f, 16'h4500, 2); put(f, 16'(20 + body.size()), 2); put(f, 16'h1234, 2); put(f, 16'h0000, 2);
    put(f, {8'd64, protocol}, 2); put(f, 16'h0000, 2); put(f, HOST_IP, 4); put(f, dst_ip, 4);
    header_checksum(f, 20);
    foreach (body[i]) f.push_back(body[i]);
    return f;
  endfunction

  function automatic bytes_t udp(input logic [15:0] dst_port, input bytes_t payload, input bit bad_sum);
    bytes_t u;
    logic [15:0] sum;
    put(u, HOST_PORT, 2); put(u, dst_port, 2); put(u, 16'(8 + payload.size()), 2); put(u, 16'h0000, 2);
    foreach (payload[i]) u.push_back(payload[i]);
    sum = ~ones_sum(u, 0, u.size(),
                    32'(HOST_IP[31:16]) + HOST_IP[15:0] + BOARD_IP[31:16] + BOARD_IP[15:0] + 17 + u.size());
    if (sum == 0) sum = 16'hFFFF;
    set16(u, 6, bad_sum ? sum ^ 16'h0100 : sum);
    return u;
  endfunction

  function automatic bytes_t icmp(input logic [7:0] kind, input int size, input bit bad_sum);
    bytes_t m;
    logic [15:0] sum;
    put(m, {kind, 8'h00}, 2); put(m, 16'h0000, 2);
    for (int i = 4; i < size; i++) m.push_back(8'(i * 5));
    sum = ~ones_sum(m, 0, m.size(), 0);
    set16(m, 2, bad_sum ? sum ^ 16'h0010 : sum);
    return m;
  endfunction

  function automatic bytes_t arp(input logic [47:0] dst_mac, input logic [15:0] hardware,
                                 input logic [15:0] operation, input logic [31:0] target);
    bytes_t f;
    put(f, dst_mac, 6); put(f, HOST_MAC, 6); put(f, 16'h0806, 2);
    put(f, {hardware, 32'h08000604, operation}, 8); put(f, HOST_MAC, 6); put(f, HOST_IP, 4);
    put(f, 48'h0, 6); put(f, target, 4);
    return f;
  endfunction

  function automatic bytes_t payload(input int size);
    bytes_t p;
    for (int i = 0; i < size; i++) p.push_back(8'(i * 11 + 3));
    return p;
  endfunction

  // phy side
  task automatic phy_send(input bytes_t frame, input bit pad);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    while (pad && frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
    foreach (wire_bytes[i]) begin
      @(posedge phy_clk);
      rgmii_rx_ctl <= 1'b1;
      rgmii_rxd    <= wire_bytes[i][3:0];
      @(negedge phy_clk);
      rgmii_rxd    <= wire_bytes[i][7:4];
    end
    phy_idle(12);
  endtask

  task automatic phy_idle(input int cycles);
    repeat (cycles) begin
      @(posedge phy_clk);
      rgmii_rx_ctl <= 1'b0;
      rgmii_rxd    <= 4'b1101;
    end
  endtask

  // frames leaving the board and datagrams delivered
  int sent = 0, delivered = 0;
  logic tx_ctl_low;

  always @(posedge rgmii_txc) tx_ctl_low <= rgmii_tx_ctl;
  always @(negedge rgmii_txc) if (tx_ctl_low && !rgmii_tx_ctl) sent++;
  always @(posedge clk_host) if (udp_rx_valid && udp_rx_last) delivered++;

  // one refused frame: exactly the named counter moves, nothing is delivered or sent
  task automatic refused(input string name, input bytes_t frame, input int counter, input bit pad = 1'b1);
    logic [15:0][31:0] previous;
    int sent_previous, delivered_previous;
    previous           = eth_count;
    sent_previous      = sent;
    delivered_previous = delivered;
    phy_send(frame, pad);
    repeat (1500) @(posedge clk_host);
    for (int i = 0; i < 10; i++)
      check(eth_count[i] - previous[i] == (i == counter ? 1 : 0),
            $sformatf("%s: counter %0d moved by %0d", name, i, eth_count[i] - previous[i]));
    check(delivered == delivered_previous, {name, ": datagram delivered"});
    check(sent == sent_previous, {name, ": frame sent"});
    $display("%s: refused under counter %0d", name, counter);
  endtask

  bytes_t frame, body;

  initial begin
    phy_idle(40);
    repeat (20) @(posedge clk_host);
    rst_host <= 1'b0;
    phy_idle(400);
    check(eth_link == 4'b1101, $sformatf("eth_link %b after in-band status", eth_link));

    // mac stage
    refused("runt", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(4), 1'b0)), 1, 1'b0);
    refused("long", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(1480), 1'b0)), 2);

    // ethernet stage
    refused("other mac", ipv4(48'h02DBF0000002, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0)), 5);
    refused("ipv4 to broadcast", ipv4(BROADCAST, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0)), 5);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0));
    set16(frame, 12, 16'h86DD);
    refused("ethertype", frame, 9);

    // ipv4 stage
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0));
    frame[14] = 8'h65;
    header_checksum(frame, 20);
    refused("version 6", frame, 6);
    body = udp(BOARD_PORT, payload(16), 1'b0);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, {8'h00, 8'h00, 8'h00, 8'h00, body});
    frame[14] = 8'h46;
    header_checksum(frame, 24);
    refused("options", frame, 7);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0));
    set16(frame, 20, 16'h2000);
    header_checksum(frame, 20);
    refused("more fragments", frame, 7);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0));
    frame[25] = frame[25] ^ 8'h01;
    refused("header checksum", frame, 6);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0));
    set16(frame, 16, 16'd200);
    header_checksum(frame, 20);
    refused("total length past the frame", frame, 6);
    refused("other ip", ipv4(BOARD_MAC, 32'hC0A80165, 8'd17, udp(BOARD_PORT, payload(16), 1'b0)), 5);
    refused("protocol 6", ipv4(BOARD_MAC, BOARD_IP, 8'd6, payload(20)), 9);

    // udp
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0));
    set16(frame, 38, 16'd20);
    refused("udp length", frame, 6);
    refused("udp port", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(16'hDBF1, payload(16), 1'b0)), 9);
    refused("udp checksum", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b1)), 8);

    // icmp
    refused("icmp short", ipv4(BOARD_MAC, BOARD_IP, 8'd1, icmp(8'd8, 6, 1'b0)), 6);
    refused("icmp checksum", ipv4(BOARD_MAC, BOARD_IP, 8'd1, icmp(8'd8, 40, 1'b1)), 8);
    refused("icmp echo reply", ipv4(BOARD_MAC, BOARD_IP, 8'd1, icmp(8'd0, 40, 1'b0)), 9);

    // arp
    refused("arp hardware type", arp(BROADCAST, 16'h0006, 16'h0001, BOARD_IP), 9);
    refused("arp for another ip", arp(BROADCAST, 16'h0001, 16'h0001, 32'hC0A80165), 5);
    refused("arp reply", arp(BOARD_MAC, 16'h0001, 16'h0002, BOARD_IP), 9);

    // a good datagram still passes after every refusal
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, payload(16), 1'b0)), 1'b1);
    repeat (1500) @(posedge clk_host);
    check(delivered == 1, $sformatf("%0d datagrams delivered at the end", delivered));

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
