`timescale 1ps/1ps
module tb_eth_reject;

  `include "eth_bench.svh"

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
    phy_send(frame, 1'b0, pad);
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
    refused("runt", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(4), 1'b0)), 1, 1'b0);
    refused("long", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(1480), 1'b0)), 2);

    // ethernet stage
    refused("other mac", ipv4(48'h02DBF0000002, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0)), 5);
    refused("ipv4 to broadcast", ipv4(BROADCAST, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0)), 5);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0));
    set16(frame, 12, 16'h86DD);
    refused("ethertype", frame, 9);

    // ipv4 stage
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0));
    frame[14] = 8'h65;
    header_checksum(frame, 20);
    refused("version 6", frame, 6);
    body = udp(BOARD_PORT, filler(16), 1'b0);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, {8'h00, 8'h00, 8'h00, 8'h00, body});
    frame[14] = 8'h46;
    header_checksum(frame, 24);
    refused("options", frame, 7);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0));
    set16(frame, 20, 16'h2000);
    header_checksum(frame, 20);
    refused("more fragments", frame, 7);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0));
    frame[25] = frame[25] ^ 8'h01;
    refused("header checksum", frame, 6);
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0));
    set16(frame, 16, 16'd200);
    header_checksum(frame, 20);
    refused("total length past the frame", frame, 6);
    refused("other ip", ipv4(BOARD_MAC, 32'hC0A80165, 8'd17, udp(BOARD_PORT, filler(16), 1'b0)), 5);
    refused("protocol 6", ipv4(BOARD_MAC, BOARD_IP, 8'd6, filler(20)), 9);

    // udp
    frame = ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0));
    set16(frame, 38, 16'd20);
    refused("udp length", frame, 6);
    refused("udp port", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(16'hDBF1, filler(16), 1'b0)), 9);
    refused("udp checksum", ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b1)), 8);

    // icmp
    refused("icmp short", ipv4(BOARD_MAC, BOARD_IP, 8'd1, icmp(8'd8, 6, 1'b0)), 6);
    refused("icmp checksum", ipv4(BOARD_MAC, BOARD_IP, 8'd1, icmp(8'd8, 40, 1'b1)), 8);
    refused("icmp echo reply", ipv4(BOARD_MAC, BOARD_IP, 8'd1, icmp(8'd0, 40, 1'b0)), 9);

    // arp
    refused("arp hardware type", arp(BROADCAST, 16'h0006, 16'h0001, BOARD_IP), 9);
    refused("arp for another ip", arp(BROADCAST, 16'h0001, 16'h0001, 32'hC0A80165), 5);
    refused("arp reply", arp(BOARD_MAC, 16'h0001, 16'h0002, BOARD_IP), 9);

    // a good datagram still passes after every refusal
    phy_send(ipv4(BOARD_MAC, BOARD_IP, 8'd17, udp(BOARD_PORT, filler(16), 1'b0)));
    repeat (1500) @(posedge clk_host);
    check(delivered == 1, $sformatf("%0d datagrams delivered at the end", delivered));

    finish();
  end

endmodule
