`timescale 1ns/1ps

module tb_host_core;

  import dbf_pkg::*;

  localparam int LIFETIME = 3000;
  localparam int MS       = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  // udp ports
  logic              rx_valid = 1'b0, rx_last = 1'b0, rx_ready;
  logic [31:0]       rx_data = '0, rx_src_ip = 32'hC0A80105;
  logic [15:0]       rx_bytes = '0, rx_src_port = 16'd40000;
  logic [47:0]       rx_src_mac = 48'h0200_0000_0005;
  logic              tx_valid, tx_last, tx_drop, tx_ready;
  logic [31:0]       tx_data, tx_dst_ip;
  logic [47:0]       tx_dst_mac;
  logic [15:0]       tx_dst_port, tx_src_port;
  logic [47:0]       cfg_mac;
  logic [31:0]       cfg_ip;
  logic [15:0]       cfg_port;
  logic [15:0][31:0] eth_count;
  logic              eth_count_clear, eth_rx_soft_reset;

  // register slaves
  logic        pbus_req, pbus_we, pbus_ack = 1'b0;
  logic [23:0] pbus_addr;
  logic [31:0] pbus_wdata, pbus_rdata = '0;
  logic [1:0]  pbus_status = '0;
  logic        sbus_req, sbus_we, sbus_ack = 1'b0;
  logic [23:0] sbus_addr;
  logic [31:0] sbus_wdata, sbus_rdata = '0;
  logic [1:0]  sbus_status = '0;

  // readout source
  logic        ro_valid = 1'b0, ro_last = 1'b0, ro_drop = 1'b0, ro_ready, ro_start, ro_busy = 1'b0;
  logic [31:0] ro_data = '0;
  logic [24:0] ro_address;
  logic [25:0] ro_words, ro_words_sent = '0;

  logic [15:0] soft_reset;
  logic        mdc, mdio_out, mdio_oe, phy_reset_n;
  logic        phy_int_n = 1'b1;
  logic        phy_drive = 1'b0, phy_bit = 1'b1;
  logic        mdio_in;

  assign mdio_in = mdio_oe ? mdio_out : phy_drive ? phy_bit : 1'b1;
  assign eth_count = '{default: 32'd7};

  dbf_host_core #(
    .HOST_LIFETIME_CYCLES (LIFETIME),
    .MS_CYCLES            (MS),
    .PHY_RESET_CYCLES     (200),
    .PHY_WAIT_CYCLES      (100),
    .MDC_DIVIDE           (8)
  ) dut (
    .clk_host(clk), .rst_host(rst), .rst_service(),
    .udp_rx_valid(rx_valid), .udp_rx_data(rx_data), .udp_rx_last(rx_last), .udp_rx_bytes(rx_bytes),
    .udp_rx_src_mac(rx_src_mac), .udp_rx_src_ip(rx_src_ip), .udp_rx_src_port(rx_src_port),
    .udp_rx_ready(rx_ready),
    .udp_tx_valid(tx_valid), .udp_tx_data(tx_data), .udp_tx_last(tx_last), .udp_tx_drop(tx_drop), .udp_tx_dst_mac(tx_dst_mac),
    .udp_tx_dst_ip(tx_dst_ip), .udp_tx_dst_port(tx_dst_port), .udp_tx_src_port(tx_src_port),
    .udp_tx_ready(tx_ready),
    .cfg_mac, .cfg_ip, .cfg_port, .eth_link(4'b1101), .eth_count, .eth_count_clear, .eth_rx_soft_reset,
    .pbus_req, .pbus_we, .pbus_addr, .pbus_wdata, .pbus_ack, .pbus_rdata, .pbus_status,
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .ro_valid, .ro_data, .ro_last, .ro_drop, .ro_ready, .ro_start, .ro_address, .ro_words, .ro_busy, .ro_words_sent,
    .pll_locked(4'b0111), .clock_toggle('0), .domain_reset(16'h0030), .soft_reset,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n, .phy_int_n
  );

  int errors = 0;
  string test_name = "";

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("error: %s: %s", test_name, what);
    end
  endtask

  // proc-side slave: registers answer after a few cycles, 0x0F0000 never answers,
  // 0x010005 reads as the PRT count, 0x100010 + k*0x10000 + i as a health record
  logic [31:0] pregs [int];
  int          pbus_writes = 0;
  int          pbus_wait = 0;

  always @(negedge clk) begin
    pbus_ack = 1'b0;
    pbus_wait = pbus_req ? pbus_wait + 1 : 0;
    if (pbus_addr[23:16] != 8'h0F && pbus_wait == 5) begin
      pbus_ack    = 1'b1;
      pbus_status = BUS_OK;
      pbus_rdata  = '0;
      if (pbus_we) begin
        pregs[int'(pbus_addr)] = pbus_wdata;
        pbus_writes++;
      end else if (pbus_addr >= 24'h100000) begin
        if (pbus_addr[15:0] == 16'h0001) pbus_rdata = {16'(pbus_addr[17:16]) + 16'd9, 16'h0001};
        else if (pbus_addr[15:4] == 12'h001) pbus_rdata = {4'h0, pbus_addr[19:16], 24'(pbus_addr[3:0])};
        else if (pbus_addr[15:0] == 16'h0003) pbus_status = BUS_DECODE_ERROR;
        else pbus_rdata = 32'hE0E0_0000 | 32'(pbus_addr[15:0]);
      end else if (pbus_addr == 24'h010005) pbus_rdata = 32'd4242;
      else if (pbus_addr == 24'h010006) pbus_rdata = 32'd70000;
      else if (pbus_addr == 24'h010007) pbus_rdata = 32'd12;
      else if (pregs.exists(int'(pbus_addr))) pbus_rdata = pregs[int'(pbus_addr)];
    end
  end

  logic [31:0] sregs [int];
  int          sbus_wait = 0;

  always @(negedge clk) begin
    sbus_ack = 1'b0;
    sbus_wait = sbus_req ? sbus_wait + 1 : 0;
    if (sbus_wait == 3) begin
      sbus_ack    = 1'b1;
      sbus_status = BUS_OK;
      if (sbus_we) sregs[int'(sbus_addr)] = sbus_wdata;
      sbus_rdata = sregs.exists(int'(sbus_addr)) ? sregs[int'(sbus_addr)] : 32'h0;
    end
  end

  // readout source: datagrams of up to 16 data words from ro_address on
  int ro_datagrams = 0;
  int ro_next = 0, ro_left = 0, ro_word = 0;
  bit ro_taken = 1'b0;

  always @(negedge clk) begin
    automatic int n = ro_left > 16 ? 16 : ro_left;
    if (ro_taken) begin
      if (ro_last) begin
        ro_next += n;
        ro_left -= n;
        ro_word = 0;
        ro_datagrams++;
        ro_words_sent = ro_words_sent + 26'(n);
      end else begin
        ro_word++;
      end
    end
    if (ro_start) begin
      ro_next = int'(ro_address);
      ro_left = int'(ro_words);
      ro_word = 0;
    end
    n = ro_left > 16 ? 16 : ro_left;
    ro_busy  = ro_left > 0;
    ro_valid = ro_left > 0;
    ro_data  = ro_word == 0 ? 32'(ro_next) : ro_word == 1 ? 32'(n) : 32'hAA000000 + 32'(ro_next + ro_word - 2);
    ro_last  = ro_word == n + 1;
    #1;
    ro_taken = ro_valid && ro_ready;
  end

  // transmit side with back-pressure
  typedef struct {
    int          first;
    int          words;
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    longint      at;
  } datagram_t;

  logic [31:0] tx_words [$];
  datagram_t   sent [$];
  int          tx_first = 0;
  bit          tx_throttle = 1'b0, tx_stop = 1'b0;
  int unsigned tx_seed = 5;

  bit stop_now = 1'b0, throttle_now = 1'b0;

  assign tx_ready = !stop_now && (!throttle_now || tx_seed[3:0] < 4'd3);

  always @(negedge clk) begin
    tx_seed = tx_seed * 1103515245 + 12345;
    stop_now = tx_stop;
    throttle_now = tx_throttle;
    #1;
    if (tx_valid && tx_ready) begin
      check(!tx_drop, "datagram word marked for drop");
      tx_words.push_back(tx_data);
      if (tx_last) begin
        datagram_t d;
        d.first    = tx_first;
        d.words    = tx_words.size() - tx_first;
        d.dst_mac  = tx_dst_mac;
        d.dst_ip   = tx_dst_ip;
        d.dst_port = tx_dst_port;
        d.src_port = tx_src_port;
        d.at       = longint'($time);
        sent.push_back(d);
        tx_first = tx_words.size();
      end
    end
  end

  // the host block decodes the address a cycle before the request and writes
  // a cycle after it, so the master must hold both from a cycle before the
  // request until the answer
  logic [15:0] address_before = '0;
  logic        local_busy = 1'b0;
  logic [31:0] wdata_held = '0;
  int          hold_errors = 0;

  always @(negedge clk) begin
    if (dut.local_req && dut.local_addr != address_before) hold_errors++;
    if (local_busy && dut.local_wdata != wdata_held) hold_errors++;
    if (dut.local_req) begin
      local_busy = 1'b1;
      wdata_held = dut.local_wdata;
    end
    if (dut.local_ack) local_busy = 1'b0;
    address_before = dut.local_addr;
  end

  // the bridges register their address decode, so the pbus and sbus address and write data must
  // also hold from the cycle before the request until the request falls
  logic [23:0] bus_address_before [2];
  logic [31:0] bus_wdata_before [2];
  logic [1:0]  bus_we_before;

  always @(negedge clk) begin
    if (pbus_req && {pbus_we, pbus_addr, pbus_wdata} != {bus_we_before[0], bus_address_before[0], bus_wdata_before[0]})
      hold_errors++;
    if (sbus_req && {sbus_we, sbus_addr, sbus_wdata} != {bus_we_before[1], bus_address_before[1], bus_wdata_before[1]})
      hold_errors++;
    bus_address_before = '{pbus_addr, sbus_addr};
    bus_wdata_before   = '{pbus_wdata, sbus_wdata};
    bus_we_before      = {sbus_we, pbus_we};
  end

  // soft reset pulses seen
  logic [15:0] soft_seen = '0;

  always @(negedge clk) soft_seen = soft_seen | soft_reset;

  // phy: answers a clause 22 read of register r with 0x1234 + r
  logic [45:0] mdio_history = '0;

  always @(posedge mdc) begin
    automatic logic [45:0] history = {mdio_history[44:0], mdio_in};
    mdio_history <= history;
    if (history[45:14] == '1 && history[13:12] == 2'b01 && history[11:10] == 2'b10) begin
      automatic logic [15:0] answer = 16'h1234 + 16'(history[4:0]);
      @(posedge mdc);
      #10 phy_drive <= 1'b1;
      phy_bit <= 1'b0;
      for (int b = 15; b >= 0; b--) begin
        @(posedge mdc);
        #10 phy_bit <= answer[b];
      end
      @(posedge mdc);
      #10 phy_drive <= 1'b0;
    end
  end

  // host side
  int command_seq = 0;

  // every stimulus changes at the falling edge, and a transfer is decided by
  // valid and ready there, which hold until the rising edge that takes it
  int mark = 0;

  task automatic send(input logic [31:0] words [$], input int bytes);
    mark = sent.size();
    for (int i = 0; i < words.size(); i++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_data  = words[i];
      rx_last  = i == words.size() - 1;
      rx_bytes = 16'(bytes);
      #1;
      while (!rx_ready) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_last  = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [15:0] id, input bit open, input int n);
    return {id, 7'd0, open, 8'(n)};
  endfunction

  task automatic command(input logic [31:0] seq, input logic [15:0] id, input bit open,
                         input logic [31:0] ops [$]);
    logic [31:0] words [$];
    words.push_back(seq);
    words.push_back(header(id, open, ops.size() / 2));
    foreach (ops[i]) words.push_back(ops[i]);
    send(words, 4 * words.size());
  endtask

  // waits for the next datagram, returns its index or -1
  task automatic next_datagram(output int index, input int cycles);
    repeat (cycles) begin
      if (sent.size() > mark) break;
      @(negedge clk);
    end
    index = sent.size() > mark ? mark : -1;
    if (index >= 0) mark++;
  endtask

  task automatic expect_response(input logic [31:0] seq, input logic [15:0] id, input int result,
                                 input int n, output int index);
    next_datagram(index, 4000);
    while (index >= 0 && sent[index].src_port != cfg_port) next_datagram(index, 4000);
    check(index >= 0, $sformatf("no response to %0d", seq));
    if (index >= 0) begin
      automatic datagram_t d = sent[index];
      check(tx_words[d.first] == seq, $sformatf("response sequence %0d, expected %0d", tx_words[d.first], seq));
      check(tx_words[d.first + 1] == {id, 6'd0, 2'(result), 8'(n)},
            $sformatf("response header %h", tx_words[d.first + 1]));
      check(d.words == (result == 1 ? 2 : 2 + 2 * n), $sformatf("response of %0d words", d.words));
      check(d.dst_port == rx_src_port && d.dst_ip == rx_src_ip && d.dst_mac == rx_src_mac,
            "response not sent to the command's source");
      check(d.src_port == cfg_port, "response not sent from the command port");
    end
  endtask

  task automatic expect_silence(input int cycles);
    int index;
    next_datagram(index, cycles);
    check(index < 0, "unexpected datagram");
  endtask

  function automatic logic [31:0] op(input bit write, input logic [23:0] address);
    return {write, 7'd0, address};
  endfunction

  // one register access as its own command, returns {status, data}
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int index;
    command_seq++;
    command(command_seq, 16'h1234, 1'b0, '{op(write, address), data});
    expect_response(command_seq, 16'h1234, 0, 1, index);
    status = index >= 0 ? tx_words[sent[index].first + 2][1:0] : 2'd3;
    value  = index >= 0 ? tx_words[sent[index].first + 3] : '0;
  endtask

  task automatic read_expect(input logic [23:0] address, input logic [31:0] expected, input string what);
    logic [1:0] status;
    logic [31:0] value;
    access(1'b0, address, '0, status, value);
    check(status == BUS_OK && value == expected,
          $sformatf("%s reads %h status %0d, expected %h", what, value, status, expected));
  endtask

  task automatic write_ok(input logic [23:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    check(status == BUS_OK, $sformatf("write to %h status %0d", address, status));
  endtask

  task automatic begin_test(input string name);
    test_name = name;
  endtask

  task automatic end_test();
    if (errors == 0) $display("test %s: ok", test_name);
    else $display("test %s: %0d errors so far", test_name, errors);
  endtask

  initial begin
    int index, count;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] ops [$];

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    begin_test("phy_reset");
    check(!phy_reset_n, "phy_reset_n released early");
    repeat (200) @(posedge clk);
    check(phy_reset_n, "phy_reset_n still low");
    end_test();

    begin_test("lifetime");
    command(32'd5, 16'h1234, 1'b1, '{});
    expect_silence(LIFETIME);
    end_test();

    begin_test("no_session");
    command(32'd6, 16'h1234, 1'b0, '{op(1'b0, 24'h000000), 32'd0});
    expect_response(32'd6, 16'h1234, 1, 0, index);
    end_test();

    begin_test("open");
    command_seq = 100;
    command(command_seq, 16'h1234, 1'b1, '{});
    expect_response(command_seq, 16'h1234, 0, 0, index);
    read_expect(24'h000068, {16'h1234, 16'h0001}, "SESSION_STATUS");
    end_test();

    begin_test("operations");
    command_seq++;
    ops = '{op(1'b1, 24'h000005), 32'hCAFE0001, op(1'b0, 24'h000005), 32'd0,
            op(1'b1, 24'h010001), 32'h00000001, op(1'b0, 24'h010001), 32'd0,
            op(1'b1, 24'h090002), 32'h5D5D0002, op(1'b0, 24'h090002), 32'd0,
            op(1'b0, 24'h000000), 32'd0, op(1'b0, 24'h000100), 32'd0,
            op(1'b1, 24'h000000), 32'd1, op(1'b0, 24'h0F0000), 32'd0};
    command(command_seq, 16'h1234, 1'b0, ops);
    expect_response(command_seq, 16'h1234, 0, 10, index);
    if (index >= 0) begin
      automatic int f = sent[index].first + 2;
      automatic logic [31:0] expected [20] = '{0, 0, 0, 32'hCAFE0001, 0, 0, 0, 1, 0, 0, 0, 32'h5D5D0002,
                                              0, 32'hDBF00101, 2, 0, 2, 0, 3, 0};
      for (int i = 0; i < 20; i++)
        check(tx_words[f + i] == expected[i], $sformatf("response word %0d is %h, expected %h", i + 2,
                                                          tx_words[f + i], expected[i]));
    end
    count = pbus_writes;
    end_test();

    begin_test("repeat");
    command(command_seq, 16'h1234, 1'b0, ops);
    expect_response(command_seq, 16'h1234, 0, 10, index);
    check(pbus_writes == count, "repeated command executed again");
    if (index >= 0) check(tx_words[sent[index].first + 5] == 32'hCAFE0001, "stored response differs");
    end_test();

    begin_test("older_and_ahead");
    command(command_seq - 1, 16'h1234, 1'b0, '{op(1'b1, 24'h010001), 32'd9});
    command(command_seq + 5, 16'h1234, 1'b0, '{op(1'b1, 24'h010001), 32'd9});
    expect_silence(300);
    check(pbus_writes == count, "older or ahead command executed");
    end_test();

    begin_test("other_session");
    command(command_seq + 1, 16'h7777, 1'b0, '{op(1'b1, 24'h010001), 32'd9});
    expect_response(command_seq + 1, 16'h7777, 1, 0, index);
    check(pbus_writes == count, "command of another session executed");
    end_test();

    begin_test("malformed");
    send('{32'd200, header(16'h1234, 1'b0, 1), op(1'b0, 24'h0), 32'd0}, 14);
    send('{32'd201, header(16'h1234, 1'b1, 1), op(1'b0, 24'h0), 32'd0}, 16);
    send('{32'd202, header(16'h1234, 1'b0, 65)}, 8);
    send('{32'd203}, 4);
    expect_silence(300);
    read_expect(24'h000074, 32'd4, "COMMANDS_MALFORMED");
    read_expect(24'h000072, 32'd3, "COMMANDS_DROPPED");
    read_expect(24'h000073, 32'd2, "COMMANDS_REFUSED");
    read_expect(24'h000071, 32'd1, "COMMANDS_REPEATED");
    end_test();

    begin_test("health");
    write_ok(24'h000030, 32'd1);
    next_datagram(index, 3 * MS);
    while (index >= 0 && sent[index].src_port != cfg_port + 16'd1) next_datagram(index, 3 * MS);
    check(index >= 0, "no health report");
    if (index >= 0) begin
      automatic int f = sent[index].first;
      check(sent[index].words == 93, $sformatf("health report of %0d words", sent[index].words));
      check(sent[index].dst_port == rx_src_port, "health report not sent to the session host");
      check(tx_words[f + 1] == 32'h0820_8200, $sformatf("item status %h", tx_words[f + 1]));
      check(tx_words[f + 7] == 32'd4242, "PRT_COUNT in the report");
      check(tx_words[f + 17] == 32'h0009_0001, "link 0 STATUS in the report");
      check(tx_words[f + 18] == 32'h0000_0000 && tx_words[f + 33] == 32'h0000_000F, "link 0 health record");
      check(tx_words[f + 34] == 32'h0, "failed eye read not zero");
      check(tx_words[f + 35] == 32'hE0E0_0004, "link 0 eye lanes 2 and 3");
      check(tx_words[f + 17 + 3 * 19] == 32'h000C_0001, "link 3 STATUS in the report");
    end
    begin
      automatic longint first = index >= 0 ? sent[index].at : 0;
      next_datagram(index, 3 * MS);
      while (index >= 0 && sent[index].src_port != cfg_port + 16'd1) next_datagram(index, 3 * MS);
      check(index >= 0 && sent[index].at - first > longint'(8 * MS - 200) && sent[index].at - first < longint'(8 * MS + 200),
            $sformatf("reports %0d ns apart, interval %0d ns", index >= 0 ? sent[index].at - first : 0, 8 * MS));
    end
    write_ok(24'h000030, 32'd0);
    repeat (2 * MS) @(posedge clk);
    read_expect(24'h000010, 32'd4242, "HEALTH_SNAPSHOT 0");
    read_expect(24'h000012, 32'd9, "HEALTH_SNAPSHOT 2");
    read_expect(24'h000016, {16'hFFFF, 16'd12}, "HEALTH_SNAPSHOT 6");
    end_test();

    begin_test("readout_order");
    write_ok(24'h000060, 32'h0000_0100);
    write_ok(24'h000061, 32'd64);
    count = sent.size();
    command_seq++;
    tx_stop = 1'b1;
    command(command_seq, 16'h1234, 1'b0, '{op(1'b1, 24'h000062), 32'd1, op(1'b1, 24'h000030), 32'd1});
    repeat (3 * MS) @(posedge clk);
    tx_stop = 1'b0;
    tx_throttle = 1'b1;
    command_seq++;
    command(command_seq, 16'h1234, 1'b0, '{op(1'b0, 24'h000063), 32'd0});
    repeat (3 * MS) @(posedge clk);
    tx_throttle = 1'b0;
    write_ok(24'h000030, 32'd0);
    repeat (MS) @(posedge clk);
    // the first readout datagram can take the transmitter before the response
    // is complete, and every later choice goes by priority
    begin
      automatic int response = -1, health = -1, second_readout = -1, readouts = 0;
      for (int i = count; i < sent.size(); i++) begin
        if (sent[i].src_port == cfg_port && response < 0) response = i;
        if (sent[i].src_port == cfg_port + 16'd1 && health < 0) health = i;
        if (sent[i].src_port == cfg_port + 16'd2) begin
          readouts++;
          if (readouts == 2) second_readout = i;
        end
      end
      check(response >= 0 && health > response && second_readout > health,
            $sformatf("response %0d, health report %0d, second readout %0d", response - count,
                      health - count, second_readout - count));
    end
    begin
      automatic int readouts = 0, words = 0;
      automatic bit response_seen = 0;
      for (int i = count; i < sent.size(); i++) begin
        if (sent[i].src_port == cfg_port + 16'd2) begin
          check(tx_words[sent[i].first] == 32'h100 + 32'(16 * readouts), "readout address word");
          check(sent[i].dst_port == rx_src_port, "readout not sent to the session host");
          readouts++;
          words += sent[i].words - 2;
        end
        if (sent[i].src_port == cfg_port && tx_words[sent[i].first] == command_seq) response_seen = 1;
      end
      check(readouts == 4 && words == 64, $sformatf("%0d readout datagrams of %0d words", readouts, words));
      check(response_seen, "response missing during readout");
    end
    end_test();

    begin_test("refusals");
    write_ok(24'h000061, 32'd0);
    access(1'b1, 24'h000062, 32'd1, status, value);
    check(status == BUS_DECODE_ERROR, "readout of 0 words started");
    access(1'b1, 24'h000023, 32'h0000_DBF8, status, value);
    check(status == BUS_OK && sent[mark - 1].src_port == 16'hDBF8, "response not from the new UDP_PORT");
    write_ok(24'h000023, 32'h0000_DBF0);
    read_expect(24'h000023, 32'h0000_DBF0, "UDP_PORT");
    end_test();

    begin_test("mdio");
    write_ok(24'h000050, {1'b1, 4'd0, 1'b0, 5'd1, 5'd2, 16'd0});
    repeat (70 * 8) @(posedge clk);
    read_expect(24'h000051, {12'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'h1236}, "MDIO_STATUS after a read");
    phy_int_n <= 1'b0;
    repeat (5) @(posedge clk);
    phy_int_n <= 1'b1;
    read_expect(24'h000052, 32'd2, "PHY_INTERRUPT");
    end_test();

    begin_test("soft_reset");
    write_ok(24'h000030, 32'd77);
    write_ok(24'h000006, 32'h0000_FFFF);
    check(soft_seen == 16'h0F3F, $sformatf("soft reset pulses %h", soft_seen));
    read_expect(24'h000030, 32'd1000, "HEALTH_INTERVAL after the service reset");
    read_expect(24'h000005, 32'hCAFE0001, "SCRATCH after the service reset");
    // the command that writes SOFT_RESET is counted before the clear
    read_expect(24'h000070, 32'd2, "COMMANDS_EXECUTED after the service reset");
    end_test();

    begin_test("soft_reset_during_report");
    write_ok(24'h000030, 32'd1);
    count = sent.size();
    while (!(tx_valid && tx_src_port == cfg_port + 16'd1)) @(negedge clk);
    repeat (20) @(negedge clk);
    tx_stop = 1'b1;
    command_seq++;
    command(command_seq, 16'h1234, 1'b0, '{op(1'b1, 24'h000006), 32'h0000_0002});
    repeat (500) @(negedge clk);
    tx_stop = 1'b0;
    repeat (2 * MS) @(negedge clk);
    check(sent.size() >= count + 2 && sent[count].src_port == cfg_port + 16'd1 && sent[count].words == 93,
          "health report cut by the service reset");
    if (sent.size() >= count + 2) check(sent[count + 1].src_port == cfg_port, "response not after the report");
    read_expect(24'h000030, 32'd1000, "HEALTH_INTERVAL after the service reset");
    end_test();

    begin_test("host_block_hold");
    check(hold_errors == 0, $sformatf("%0d cycles with a bus address or data moving", hold_errors));
    end_test();

    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("error: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
