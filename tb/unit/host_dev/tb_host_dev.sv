`timescale 1ps/1ps
module tb_host_dev;

  import tb_eth_pkg::*;

  localparam longint CYCLE_PS = 8_000;
  localparam int     LIFETIME_CYCLES = 25_000;
  localparam longint LIFETIME_PS = LIFETIME_CYCLES * CYCLE_PS;
  localparam int     MS_CYCLES = 12_500;
  localparam logic [47:0] BOARD_MAC = 48'h02DB_F000_0001;
  localparam logic [31:0] BOARD_IP = 32'hC0A8_0164;
  localparam logic [15:0] BOARD_PORT = 16'hDBF0;

  logic clk_host = 1'b0, eth_txc = 1'b0, rst_host = 1'b1;

  always #(CYCLE_PS / 2) clk_host = ~clk_host;
  always @(clk_host) eth_txc <= #(CYCLE_PS / 4) clk_host;

  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic       write_toggle;
  logic [23:0] write_address;
  logic [31:0] write_data;

  tb_eth_host #(.PPM(100)) host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .proc_phase(0), .proc_edge_ps(0), .proc_reset(1'b0), .write_toggle, .write_address, .write_data
  );

  // resets of the port in the frame dump, for the replay
  task automatic log_reset();
    if (host.core.phy.dump != 0) $fdisplay(host.core.phy.dump, "%0d reset", $time);
  endtask

  // register accesses as the slaves saw them
  typedef struct {
    logic        write;
    logic [23:0] address;
    logic [31:0] data;
  } access_t;

  access_t accesses [$];
  logic [31:0] registers [logic [23:0]];

  function automatic logic [31:0] default_value(input logic [23:0] address);
    return {8'hA5, address};
  endfunction

  function automatic logic [1:0] slave_status(input logic [23:0] address);
    if (address >= 24'hF00000) return 2'd2;
    if (address >= 24'hE00000) return 2'd1;
    return 2'd0;
  endfunction

`ifdef SELF_TEST
  tb_eth_board #(.MAC(BOARD_MAC), .IP(BOARD_IP), .PORT(BOARD_PORT)) board (
    .clk_host, .eth_txc, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  initial board.lifetime_ps = LIFETIME_PS;

  task automatic reset_board();
    board.reset_port();
    log_reset();
  endtask

  function automatic int executed_count();
    return board.executed_ops;
  endfunction
`else
  // register slaves with a random latency
  logic        pbus_req, pbus_we, pbus_ack = 1'b0, sbus_req, sbus_we, sbus_ack = 1'b0;
  logic [23:0] pbus_addr, sbus_addr;
  logic [31:0] pbus_wdata, pbus_rdata = '0, sbus_wdata, sbus_rdata = '0;
  logic [1:0]  pbus_status = '0, sbus_status = '0;
  int          slave_latency_max = 6;
  int          bus_errors = 0;

  // readout source
  logic        ro_valid = 1'b0, ro_last = 1'b0, ro_drop = 1'b0, ro_ready, ro_start, ro_busy = 1'b0;
  logic [31:0] ro_data = '0;
  logic [24:0] ro_address;
  logic [25:0] ro_words, ro_words_sent = '0;
  logic [15:0] soft_reset;
  logic        mdc, phy_reset_n;
  wire         mdio;

  pullup (mdio);

  dbf_host #(.HOST_LIFETIME_CYCLES(LIFETIME_CYCLES), .MS_CYCLES(MS_CYCLES), .PHY_RESET_CYCLES(100), .PHY_WAIT_CYCLES(100)) dut (
    .clk_host, .rst_host, .eth_txc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n, .phy_int_n(1'b1),
    .pbus_req, .pbus_we, .pbus_addr, .pbus_wdata, .pbus_ack, .pbus_rdata, .pbus_status,
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .ro_valid, .ro_data, .ro_last, .ro_drop, .ro_ready, .ro_start, .ro_address, .ro_words, .ro_busy, .ro_words_sent,
    .pll_locked(4'hF), .clock_toggle(5'h0), .domain_reset(16'h0), .soft_reset
  );

  task automatic reset_board();
    @(posedge clk_host);
    rst_host <= 1'b1;
    repeat (20) @(posedge clk_host);
    rst_host <= 1'b0;
    log_reset();
  endtask

  function automatic int executed_count();
    return accesses.size();
  endfunction

  // one slave per bus; req is held until the one-cycle ack. The slaves and the readout source sample and drive
  // on the falling edge, so no input of the port changes at the rising edge that samples it.
  task automatic serve(input bit sdram_side);
    int wait_cycles;
    logic [23:0] address;
    logic [31:0] data;
    logic write;
    @(negedge clk_host);
    forever begin
      if (sdram_side ? sbus_req !== 1'b1 : pbus_req !== 1'b1) begin
        @(negedge clk_host);
        continue;
      end
      address = sdram_side ? sbus_addr : pbus_addr;
      data = sdram_side ? sbus_wdata : pbus_wdata;
      write = sdram_side ? sbus_we : pbus_we;
      if (sdram_side != (address[23:16] == 8'h09)) begin
        bus_errors++;
        $display("tb: %06x on the %s bus", address, sdram_side ? "sdram" : "proc");
      end
      wait_cycles = $urandom_range(slave_latency_max);
      repeat (wait_cycles) begin
        @(negedge clk_host);
        if ((sdram_side ? {sbus_req, sbus_we, sbus_addr, sbus_wdata} : {pbus_req, pbus_we, pbus_addr, pbus_wdata}) !=
            {1'b1, write, address, data}) begin
          bus_errors++;
          $display("tb: request to %06x changed before its acknowledge", address);
        end
      end
      accesses.push_back('{write, address, data});
      if (sdram_side) begin
        sbus_ack = 1'b1;
        sbus_status = slave_status(address);
        sbus_rdata = write || slave_status(address) != 0 ? 32'h0 :
                     registers.exists(address) ? registers[address] : default_value(address);
      end else begin
        pbus_ack = 1'b1;
        pbus_status = slave_status(address);
        pbus_rdata = write || slave_status(address) != 0 ? 32'h0 :
                     registers.exists(address) ? registers[address] : default_value(address);
      end
      if (write && slave_status(address) == 0) registers[address] = data;
      @(negedge clk_host);
      if (sdram_side) sbus_ack = 1'b0;
      else pbus_ack = 1'b0;
      // the master drops req at the edge that takes the ack, so this sample is a new request or none
    end
  endtask

  initial serve(1'b0);
  initial serve(1'b1);

  // readout: datagram payloads of up to 256 words behind a two-word header
  int  readout_stall_percent = 0;

  initial void'($value$plusargs("readout_stall=%d", readout_stall_percent));
  bit  readout_abort = 1'b0;

  function automatic logic [31:0] readout_word(input logic [24:0] address);
    return {7'h5A, address} ^ 32'hA5A5_0000;
  endfunction

  initial begin : readout_source
    logic [24:0] address;
    logic [25:0] left;
    int n;
    bit taken;
    forever begin
      @(negedge clk_host);
      if (!start_seen) continue;
      start_seen = 1'b0;
      address = start_address;
      left = start_words;
      ro_busy = 1'b1;
      ro_words_sent = '0;
      while (left > 0 && !readout_abort) begin
        n = left > 256 ? 256 : int'(left);
        for (int i = -2; i < n; i++) begin
          while (int'($urandom_range(99)) < readout_stall_percent) begin
            ro_valid = 1'b0;
            ro_last = 1'b0;
            @(negedge clk_host);
          end
          ro_valid = 1'b1;
          ro_data = i == -2 ? 32'(address) : i == -1 ? 32'(n) : readout_word(address + 25'(i));
          ro_last = i == n - 1;
          // ro_ready stands still from one rising edge to the next
          do begin
            taken = ro_ready === 1'b1;
            @(negedge clk_host);
          end while (!taken);
        end
        ro_valid = 1'b0;
        ro_last = 1'b0;
        address += 25'(n);
        left -= 26'(n);
        ro_words_sent = ro_words_sent + 26'(n);
      end
      ro_busy = 1'b0;
    end
  end

  // the start pulse as the port sent it
  bit          start_seen = 1'b0;
  logic [24:0] start_address;
  logic [25:0] start_words;

  always @(posedge clk_host)
    if (ro_start === 1'b1) begin
      start_seen <= 1'b1;
      start_address <= ro_address;
      start_words <= ro_words;
    end
`endif

  // checks
  int checks_passed = 0, checks_failed = 0;
  string test_name = "";
  int test_errors = 0;

  task automatic fail(input string text);
    test_errors++;
    if (test_errors <= 10) $display("error: %s: %s", test_name, text);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    host.core.frame_errors = 0;
    host.core.response_errors = 0;
  endtask

  task automatic end_test(input string detail);
    if (host.core.frame_errors != 0) fail($sformatf("%0d frames from the board broke a rule", host.core.frame_errors));
    if (host.core.response_errors != 0) fail($sformatf("%0d bad responses", host.core.response_errors));
    if (test_errors == 0) begin
      checks_passed++;
      $display("PASS %s: %s", test_name, detail);
    end else begin
      checks_failed++;
      $display("FAIL %s: %s", test_name, detail);
    end
  endtask

  // random operations on the register slaves, with the expected outcome from a shadow of the registers
  logic [31:0] shadow [logic [23:0]];

  function automatic logic [23:0] random_address(input bit with_errors);
    int pick;
    pick = $urandom_range(99);
    if (with_errors && pick < 5) return 24'hF00000 | 24'($urandom_range(255));
    if (with_errors && pick < 10) return 24'hE00000 | 24'($urandom_range(255));
    if (pick < 30) return 24'h090000 | 24'($urandom_range(63));
    return 24'h010000 | 24'($urandom_range(63));
  endfunction

  function automatic operations_t random_ops(input int count, input bit with_errors);
    operations_t ops;
    operation_t op;
    for (int i = 0; i < count; i++) begin
      op.write = 1'($urandom_range(1));
      op.address = random_address(with_errors);
      op.data = $urandom;
      op.expect_status = slave_status(op.address);
      op.expect_mask = 32'hFFFF_FFFF;
      op.expect_value = 0;
      ops.push_back(op);
    end
    return ops;
  endfunction

  function automatic logic [31:0] value_of(input logic [23:0] address);
    return shadow.exists(address) ? shadow[address] : default_value(address);
  endfunction

  // expected read values follow the shadow in operation order
  task automatic check_outcome(input operations_t ops, input words_t response);
    logic [31:0] expected;
    for (int i = 0; i < ops.size(); i++) begin
      if (response[2 + 2 * i][1:0] != ops[i].expect_status)
        fail($sformatf("operation %0d on %06x: status %0d, expected %0d", i, ops[i].address,
                       response[2 + 2 * i][1:0], ops[i].expect_status));
      if (ops[i].expect_status != 0) begin
        if (response[3 + 2 * i] != 0) fail($sformatf("operation %0d with status %0d returned %08x", i,
                                                    ops[i].expect_status, response[3 + 2 * i]));
        continue;
      end
      if (ops[i].write) shadow[ops[i].address] = ops[i].data;
      else begin
        expected = value_of(ops[i].address);
        if (response[3 + 2 * i] != expected)
          fail($sformatf("read %0d of %06x gave %08x, expected %08x", i, ops[i].address, response[3 + 2 * i], expected));
      end
    end
  endtask

  // each operation reaches the slave exactly once and in order
  task automatic check_accesses(input operations_t ops, input int first);
`ifndef SELF_TEST
    if (accesses.size() != first + ops.size()) begin
      fail($sformatf("%0d register accesses for %0d operations", accesses.size() - first, ops.size()));
      return;
    end
    foreach (ops[i])
      if (accesses[first + i].address != ops[i].address || accesses[first + i].write != ops[i].write ||
          (ops[i].write && accesses[first + i].data != ops[i].data))
        fail($sformatf("access %0d is %s %06x %08x, operation was %s %06x %08x", i,
                       accesses[first + i].write ? "write" : "read", accesses[first + i].address, accesses[first + i].data,
                       ops[i].write ? "write" : "read", ops[i].address, ops[i].data));
`else
    if (executed_count() != first + ops.size())
      fail($sformatf("%0d operations executed for %0d", executed_count() - first, ops.size()));
`endif
  endtask

  task automatic run_ops(input operations_t ops, output bit ok);
    words_t response;
    int first;
    first = executed_count();
    host.core.execute(ops, response, ok);
    if (!ok) begin
      fail("command not answered");
      return;
    end
    check_outcome(ops, response);
    check_accesses(ops, first);
  endtask

  // raw datagrams beside the host's own session
  task automatic raw_command(input logic [31:0] seq, input logic [15:0] session, input bit open, input operations_t ops);
    host.core.send_words(command_words(seq, session, open, ops));
  endtask

  // the next response within the time, or an empty list
  task automatic next_response(input longint within_ps, output words_t words);
    longint deadline;
    bytes_t raw;
    frame_t f;
    words = {};
    deadline = $time + within_ps;
    while (host.core.response_in.size() == 0 && $time < deadline) #(64_000);
    if (host.core.response_in.size() == 0) return;
    raw = host.core.response_in.pop_front();
    void'(host.core.response_in_ps.pop_front());
    f = parse_frame(raw);
    words = bytes_to_words(f.payload);
  endtask

  task automatic expect_silence(input longint span_ps, input string what);
    words_t words;
    next_response(span_ps, words);
    if (words.size() != 0) fail($sformatf("%s was answered (%08x %08x)", what, words[0], words[1]));
  endtask

  task automatic expect_answer(input logic [31:0] seq, input logic [15:0] session, input int result, input int n,
                               input string what, output words_t words);
    next_response(200_000_000, words);
    if (words.size() < 2) begin
      fail($sformatf("%s got no response", what));
      return;
    end
    if (words[0] != seq || words[1][31:16] != session || int'(words[1][9:8]) != result ||
        int'(words[1][7:0]) != (result == 1 ? 0 : n) || words.size() != (result == 1 ? 2 : 2 + 2 * n))
      fail($sformatf("%s: response %08x %08x, expected sequence %08x, session %04x, result %0d, %0d operations", what,
                     words[0], words[1], seq, session, result, n));
  endtask

  // tests
  task automatic test_arp();
    bit ok;
    bytes_t frame;
    begin_test("arp");
    host.core.arp_resolve(ok);
    if (!ok) fail("no arp reply");
    if (host.core.board_mac != BOARD_MAC) fail($sformatf("board mac %012x", host.core.board_mac));
    frame = arp_frame(BROADCAST_MAC, host.core.HOST_MAC, 16'd1, host.core.HOST_MAC, host.core.HOST_IP, 48'h0, BOARD_IP + 1);
    append_fcs(frame);
    host.core.phy.send(frame);
    #(20_000_000);
    if (host.core.arp_in.size() != 0) fail("arp request for another address was answered");
    end_test($sformatf("board mac %012x", host.core.board_mac));
  endtask

  task automatic test_icmp();
    bytes_t data, frame, raw;
    frame_t f;
    longint deadline;
    begin_test("icmp_echo");
    for (int i = 0; i < 56; i++) data.push_back(8'(i * 7 + 1));
    frame = icmp_echo_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, 16'h4242, 16'd7, data);
    append_fcs(frame);
    host.core.phy.send(frame);
    deadline = $time + 50_000_000;
    while (host.core.icmp_in.size() == 0 && $time < deadline) #(64_000);
    if (host.core.icmp_in.size() == 0) fail("no echo reply");
    else begin
      raw = host.core.icmp_in.pop_front();
      f = parse_frame(raw);
      if (f.icmp_type != 0 || f.icmp_code != 0 || f.icmp_identifier != 16'h4242 || f.icmp_sequence != 16'd7)
        fail($sformatf("echo reply type %0d code %0d id %04x seq %0d", f.icmp_type, f.icmp_code, f.icmp_identifier,
                       f.icmp_sequence));
      if (f.payload != data) fail("echo reply data differs");
    end
    end_test("56 data bytes echoed");
  endtask

  task automatic test_session_commands(input int commands);
    bit ok;
    int total;
    begin_test("commands");
    total = 0;
    host.core.open_session(ok);
    if (!ok) fail("session not opened");
    for (int c = 0; c < commands && ok; c++) begin
      operations_t ops;
      ops = random_ops(c == 0 ? 64 : c == 1 ? 1 : $urandom_range(1, 64), 1'b1);
      run_ops(ops, ok);
      total += ops.size();
    end
    end_test($sformatf("%0d commands, %0d operations, session %04x", commands, total, host.core.session));
  endtask

  task automatic test_repeat_and_older();
    bit ok;
    operations_t ops;
    words_t first, again;
    int earlier;
    begin_test("repeat_and_older");
    ops = random_ops(8, 1'b0);
    run_ops(ops, ok);
    earlier = executed_count();
    raw_command(host.core.next_seq - 1, host.core.session, 1'b0, ops);
    expect_answer(host.core.next_seq - 1, host.core.session, 0, 8, "repeat", again);
    if (executed_count() != earlier) fail("repeat executed again");
    raw_command(host.core.next_seq - 2, host.core.session, 1'b0, ops);
    expect_silence(20_000_000, "command two below the expected number");
    raw_command(host.core.next_seq - 32'h7FFF_FFFF, host.core.session, 1'b0, ops);
    expect_silence(20_000_000, "command half the space behind");
    raw_command(host.core.next_seq + 1, host.core.session, 1'b0, ops);
    expect_silence(20_000_000, "command one above the expected number");
    if (executed_count() != earlier) fail("a dropped command was executed");
    ops = random_ops(4, 1'b0);
    run_ops(ops, ok);
    end_test("repeat answered from the stored response, older and later numbers dropped");
  endtask

  task automatic test_other_session();
    bit ok;
    operations_t ops, none;
    words_t words;
    int earlier;
    logic [15:0] other;
    begin_test("other_session");
    ops = random_ops(3, 1'b0);
    earlier = executed_count();
    other = host.core.session ^ 16'h5A5A;
    raw_command(host.core.next_seq, other, 1'b0, ops);
    expect_answer(host.core.next_seq, other, 1, 3, "command of another session", words);
    if (executed_count() != earlier) fail("command of another session executed");
    run_ops(ops, ok);
    end_test("result 1, not executed, session in force unchanged");
  endtask

  // an open with the identifier in force is an ordinary command of that session
  task automatic test_open_in_force();
    bit ok;
    operations_t ops, none;
    words_t words;
    logic [31:0] open_seq;
    begin_test("open_in_force");
    host.core.open_session(ok);
    open_seq = host.core.next_seq - 1;
    raw_command(open_seq, host.core.session, 1'b1, none);
    expect_answer(open_seq, host.core.session, 0, 0, "repeated open", words);
    ops = random_ops(5, 1'b0);
    run_ops(ops, ok);
    raw_command(open_seq, host.core.session, 1'b1, none);
    expect_silence(20_000_000, "old open of the session in force");
    ops = random_ops(5, 1'b0);
    run_ops(ops, ok);
    end_test("repeat gets the stored response, an older open is dropped and does not set the number back");
  endtask

  task automatic test_sequence_wrap();
    bit ok;
    operations_t ops, none;
    words_t words;
    logic [15:0] id;
    begin_test("sequence_wrap");
    id = host.core.session + 16'd1;
    raw_command(32'hFFFF_FFFE, id, 1'b1, none);
    expect_answer(32'hFFFF_FFFE, id, 0, 0, "open below the wrap", words);
    host.core.session = id;
    host.core.next_seq = 32'hFFFF_FFFF;
    host.core.session_open = 1'b1;
    for (int i = 0; i < 3; i++) begin
      ops = random_ops(2, 1'b0);
      run_ops(ops, ok);
    end
    if (host.core.next_seq != 32'd2) fail($sformatf("host at %08x after the wrap", host.core.next_seq));
    raw_command(32'hFFFF_FFFF, id, 1'b0, ops);
    expect_silence(20_000_000, "command two behind across the wrap");
    end_test("numbers FFFFFFFF, 0 and 1 executed, FFFFFFFF then dropped");
  endtask

  // the open waits for the command in execution, and the old session is refused after it
  task automatic test_open_during_command();
    operations_t ops, none;
    words_t words;
    logic [15:0] old_session, new_session;
    logic [31:0] seq;
    int earlier;
    begin_test("open_during_command");
    old_session = host.core.session;
    seq = host.core.next_seq;
    ops = random_ops(64, 1'b0);
    earlier = executed_count();
    raw_command(seq, old_session, 1'b0, ops);
    new_session = old_session ^ 16'h0F0F;
    raw_command(32'h1000, new_session, 1'b1, none);
    raw_command(seq + 1, old_session, 1'b0, ops);
    expect_answer(seq, old_session, 0, 64, "command in execution", words);
    if (words.size() >= 2) check_outcome(ops, words);
    expect_answer(32'h1000, new_session, 0, 0, "open", words);
    expect_answer(seq + 1, old_session, 1, 64, "command of the old session", words);
    check_accesses(ops, earlier);
    host.core.session = new_session;
    host.core.next_seq = 32'h1001;
    host.core.session_open = 1'b1;
    end_test("64 operations finished, then the open, then result 1");
  endtask

  // network faults on every command, each operation still executed exactly once
  task automatic test_impairments(input int commands);
    bit ok;
    int total;
    begin_test("impairments");
    host.core.loss_percent = 20;
    host.core.response_loss_percent = 20;
    host.core.duplicate_percent = 20;
    host.core.reorder_percent = 20;
    host.core.bad_fcs_percent = 20;
    host.core.runt_percent = 20;
    host.core.retry_ps = 40_000_000;
    total = 0;
    for (int c = 0; c < commands; c++) begin
      operations_t ops;
      ops = random_ops($urandom_range(1, 16), 1'b1);
      run_ops(ops, ok);
      total += ops.size();
    end
    host.core.loss_percent = 0;
    host.core.response_loss_percent = 0;
    host.core.duplicate_percent = 0;
    host.core.reorder_percent = 0;
    host.core.bad_fcs_percent = 0;
    host.core.runt_percent = 0;
    if (host.core.holding) begin
      host.core.phy.send(host.core.held_frame);
      host.core.holding = 1'b0;
    end
    #(20_000_000);
    host.core.response_in = {};
    host.core.response_in_ps = {};
    end_test($sformatf("%0d commands, %0d operations, %0d retransmissions, %0d late responses", commands, total,
                       host.core.retransmissions, host.core.stale_responses));
  endtask

  // a reset of the board: no answer for the lifetime, then result 1, and the host opens again
  task automatic test_board_reset();
    bit ok;
    operations_t ops, none;
    words_t words;
    longint reset_at, answered_at;
    logic [15:0] id;
    logic [31:0] open_seq;
    begin_test("board_reset");
    // an open in flight across the reset must not reopen the lost session
    id = host.core.session;
    open_seq = host.core.next_seq;
    reset_board();
    reset_at = $time;
    raw_command(open_seq, id, 1'b1, none);
    expect_silence(LIFETIME_PS / 2, "open sent during the lifetime");
    ops = random_ops(4, 1'b0);
    words = {};
    while (words.size() == 0 && $time < reset_at + 2 * LIFETIME_PS) begin
      raw_command(open_seq, id, 1'b0, ops);
      next_response(LIFETIME_PS / 16, words);
    end
    answered_at = $time;
    if (words.size() == 0) fail("no answer after the lifetime");
    else begin
      if (answered_at - reset_at < LIFETIME_PS)
        fail($sformatf("answered %0d ps after the reset, lifetime is %0d ps", answered_at - reset_at, LIFETIME_PS));
      if (words[1][9:8] != 2'd1) fail($sformatf("command of the lost session got result %0d", words[1][9:8]));
    end
    host.core.session_open = 1'b0;
    run_ops(ops, ok);
    end_test($sformatf("first answer %0d us after the reset, result 1, new session %04x", (answered_at - reset_at) / 1_000_000,
                       host.core.session));
  endtask

  task automatic test_host_restart();
    bit ok;
    operations_t ops;
    longint restart_at;
    logic [15:0] earlier;
    begin_test("host_restart");
    earlier = host.core.session;
    host.core.restart();
    restart_at = $time;
    ops = random_ops(6, 1'b0);
    run_ops(ops, ok);
    if (host.core.session == earlier) fail("session identifier reused");
    if (host.core.last_open_ps < restart_at + LIFETIME_PS) fail("open sent within the lifetime of the restart");
    end_test($sformatf("open %0d us after the restart", (host.core.last_open_ps - restart_at) / 1_000_000));
  endtask

  // frames the board must drop
  task automatic test_bad_frames();
    bit ok;
    operations_t ops;
    bytes_t frame, big;
    ip_options_t o;
    int earlier;
    begin_test("bad_frames");
    ops = random_ops(2, 1'b0);
    earlier = executed_count();
    for (int kind = 0; kind < 9; kind++) begin
      o = plain_ip();
      case (kind)
        0: o.bad_ip_checksum = 1'b1;
        1: o.fragment = 16'h2000;
        2: o.fragment = 16'h0010;
        3: o.option_words = 1;
        4: o.bad_udp_checksum = 1'b1;
        5: o.extra_length = 8;
        default: ;
      endcase
      frame = udp_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, host.core.host_port, BOARD_PORT,
                        words_to_bytes(command_words(host.core.next_seq, host.core.session, 1'b0, ops)), o);
      if (kind == 6) begin
        for (int i = 0; i < 40; i++) big.push_back(frame[i]);
        frame = big;
      end
      if (kind == 8) while (frame.size() < 1600) frame.push_back(8'h00);
      append_fcs(frame, kind == 7);
      host.core.phy.send(frame);
    end
    expect_silence(20_000_000, "a bad frame");
    if (executed_count() != earlier) fail("a bad frame was executed");
    run_ops(ops, ok);
    end_test("ip checksum, fragments, options, udp checksum, length, runt, fcs, oversize dropped");
  endtask

  // no udp checksum is valid, and frames back to back at the minimum gap are all taken
  task automatic test_back_to_back();
    bit ok;
    operations_t ops;
    bytes_t frame, data;
    ip_options_t o;
    words_t words;
    int earlier;
    begin_test("back_to_back");
    ops = random_ops(2, 1'b0);
    earlier = executed_count();
    o = plain_ip();
    o.no_udp_checksum = 1'b1;
    frame = arp_frame(BROADCAST_MAC, host.core.HOST_MAC, 16'd1, host.core.HOST_MAC, host.core.HOST_IP, 48'h0, BOARD_IP);
    append_fcs(frame);
    host.core.phy.send(frame, 12);
    host.core.arp_in = {};
    host.core.icmp_in = {};
    for (int i = 0; i < 4; i++) data.push_back(8'(i));
    frame = icmp_echo_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, 16'd1, 16'd1, data);
    append_fcs(frame);
    host.core.phy.send(frame, 12);
    frame = udp_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, host.core.host_port, BOARD_PORT,
                      words_to_bytes(command_words(host.core.next_seq, host.core.session, 1'b0, ops)), o);
    append_fcs(frame);
    host.core.phy.send(frame, 12);
    frame = icmp_echo_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, 16'd1, 16'd2, data);
    append_fcs(frame);
    host.core.phy.send(frame, 12);
    expect_answer(host.core.next_seq, host.core.session, 0, 2, "command without udp checksum", words);
    if (words.size() >= 2) check_outcome(ops, words);
    host.core.next_seq++;
    #(10_000_000);
    if (host.core.arp_in.size() != 1 || host.core.icmp_in.size() != 2)
      fail($sformatf("%0d arp and %0d echo replies to frames at the minimum gap", host.core.arp_in.size(), host.core.icmp_in.size()));
    check_accesses(ops, earlier);
    end_test("arp, echo, command and echo at a 12-byte gap all answered");
  endtask


`ifndef SELF_TEST
  // register access through the host's session
  localparam logic [23:0] ETH_COUNT = 24'h40, HEALTH_INTERVAL = 24'h30, HEALTH_REPORTS = 24'h32;
  localparam logic [23:0] READOUT_ADDRESS = 24'h60, READOUT_WORDS = 24'h61, READOUT_CONTROL = 24'h62;
  localparam logic [23:0] READOUT_STATUS = 24'h63, READOUT_SENT = 24'h64;

  function automatic operation_t op_of(input bit write, input logic [23:0] address, input logic [31:0] data = 0);
    operation_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.expect_status = 0;
    op.expect_mask = 0;
    op.expect_value = 0;
    return op;
  endfunction

  task automatic host_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                             output logic [31:0] value, output logic [1:0] status);
    operations_t ops;
    words_t response;
    bit ok;
    ops.push_back(op_of(write, address, data));
    host.core.execute(ops, response, ok);
    value = 0;
    status = 2'd3;
    if (!host.core.execute_ok) fail($sformatf("access to %06x not answered", address));
    else begin
      value = host.core.last_response[3];
      status = host.core.last_response[2][1:0];
    end
  endtask

  task automatic read_counters(output logic [31:0] counts [16]);
    operations_t ops;
    words_t response;
    bit ok;
    for (int i = 0; i < 16; i++) ops.push_back(op_of(1'b0, ETH_COUNT + 24'(i)));
    host.core.execute(ops, response, ok);
    for (int i = 0; i < 16; i++) counts[i] = host.core.execute_ok ? host.core.last_response[3 + 2 * i] : 32'h0;
    if (!host.core.execute_ok) fail("counters not read");
  endtask

  // frames that fail the receive checks, each under its counter
  task automatic test_counters();
    logic [31:0] earlier [16], later [16];
    int wanted [16];
    int earlier_count;
    operations_t ops;
    bytes_t frame, cut;
    ip_options_t o;
    bit ok;
    begin_test("counters");
    read_counters(earlier);
    ops = random_ops(1, 1'b0);
    for (int i = 0; i < 16; i++) wanted[i] = 0;
    for (int kind = 0; kind < 9; kind++) begin
      o = plain_ip();
      case (kind)
        0: o.bad_ip_checksum = 1'b1;
        1: o.fragment = 16'h2000;
        2: o.option_words = 2;
        3: o.bad_udp_checksum = 1'b1;
        4: o.extra_length = 8;
        default: ;
      endcase
      frame = udp_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, kind == 8 ? BOARD_IP + 1 : BOARD_IP,
                        host.core.host_port, BOARD_PORT,
                        words_to_bytes(command_words(host.core.next_seq, host.core.session, 1'b0, ops)), o);
      if (kind == 5) begin
        cut = {};
        for (int i = 0; i < 50; i++) cut.push_back(frame[i]);
        frame = cut;
      end
      if (kind == 6) while (frame.size() < 1530) frame.push_back(8'h00);
      append_fcs(frame, kind == 7);
      earlier_count = executed_count();
      host.core.phy.send(frame);
      #(5_000_000);
      if (executed_count() != earlier_count) begin
        fail($sformatf("bad frame of kind %0d executed", kind));
        host.core.next_seq++;
      end
    end
    wanted[6] = 2;
    wanted[7] = 1 + 1;
    wanted[8] = 1;
    wanted[1] = 1;
    wanted[2] = 1;
    wanted[0] = 1;
    wanted[5] = 1;
    #(5_000_000);
    host.core.phy.link_status = 4'b1011;
    #(1_000_000);
    frame = udp_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, host.core.host_port, BOARD_PORT,
                      words_to_bytes(command_words(host.core.next_seq, host.core.session, 1'b0, ops)), plain_ip());
    append_fcs(frame);
    earlier_count = executed_count();
    host.core.phy.send(frame);
    wanted[3] = 1;
    #(5_000_000);
    if (executed_count() != earlier_count) begin
      fail("frame at 100 Mb/s in-band status executed");
      host.core.next_seq++;
    end
    host.core.phy.link_status = 4'b1101;
    #(1_000_000);
    expect_silence(1_000_000, "a bad frame");
    read_counters(later);
    foreach (wanted[i])
      if (i <= 9 && later[i] - earlier[i] != 32'(wanted[i]))
        fail($sformatf("counter %0d rose by %0d, expected %0d", i, later[i] - earlier[i], wanted[i]));
    end_test($sformatf("counters 0 to 9 rose by %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", later[0] - earlier[0],
                       later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3], later[4] - earlier[4],
                       later[5] - earlier[5], later[6] - earlier[6], later[7] - earlier[7], later[8] - earlier[8],
                       later[9] - earlier[9]));
  endtask

  // health reports: 93 words from the registers, to the session host, with the snapshot
  function automatic logic [23:0] health_address(input int word);
    logic [23:0] control [10] = '{24'h010005, 24'h010008, 24'h010009, 24'h01000A, 24'h01000B, 24'h01000C,
                                  24'h010006, 24'h010007, 24'h010011, 24'h010010};
    int k, offset;
    if (word >= 7 && word <= 16) return control[word - 7];
    k = (word - 17) / 19;
    offset = (word - 17) % 19;
    return 24'h100000 + 24'(k) * 24'h10000 + (offset == 0 ? 24'h1 : offset <= 16 ? 24'(offset + 15) : 24'(offset - 14));
  endfunction

  function automatic logic [15:0] saturated(input logic [31:0] value);
    return value > 32'hFFFF ? 16'hFFFF : value[15:0];
  endfunction

  task automatic test_health();
    bytes_t raw;
    frame_t f;
    words_t words;
    logic [31:0] value, expected, snapshot [8];
    logic [1:0] status;
    longint times [$];
    int reports;
    begin_test("health");
    host.core.health_in = {};
    host.core.health_in_ps = {};
    host_access(1'b1, HEALTH_INTERVAL, 32'd1, value, status);
    #(5 * MS_CYCLES * CYCLE_PS);
    host_access(1'b1, HEALTH_INTERVAL, 32'd0, value, status);
    #(2 * MS_CYCLES * CYCLE_PS);
    reports = host.core.health_in.size();
    if (reports < 4) fail($sformatf("%0d health reports in 5 intervals", reports));
    for (int r = 0; r < reports; r++) begin
      raw = host.core.health_in.pop_front();
      times.push_back(host.core.health_in_ps.pop_front());
      f = parse_frame(raw);
      words = bytes_to_words(f.payload);
      if (f.dst_port != host.core.host_port) fail($sformatf("health report to port %0d", f.dst_port));
      if (words.size() != 93) begin
        fail($sformatf("health report of %0d words", words.size()));
        continue;
      end
      if (r > 0 && words[0] != snapshot[0] + 1) fail($sformatf("report number %0d after %0d", words[0], snapshot[0]));
      snapshot[0] = words[0];
      if (words[1] != 32'h0) fail($sformatf("health item status %08x", words[1]));
      if (words[2] != 32'hF || words[4] != 32'h0 || words[6] != 32'hD)
        fail($sformatf("PLL_LOCK %08x, DOMAIN_RESET %08x, ETH_LINK %08x", words[2], words[4], words[6]));
      for (int w = 7; w < 93; w++) begin
        expected = value_of(health_address(w));
        if (words[w] != expected) begin
          fail($sformatf("report word %0d is %08x, register %06x holds %08x", w, words[w], health_address(w), expected));
          break;
        end
      end
      if (r > 0 && (times[r] - times[r - 1] > MS_CYCLES * CYCLE_PS + 20_000_000 ||
                    times[r] - times[r - 1] < MS_CYCLES * CYCLE_PS - 20_000_000))
        fail($sformatf("reports %0d ps apart", times[r] - times[r - 1]));
    end
    for (int i = 0; i < 8; i++) host_access(1'b0, 24'h10 + 24'(i), 0, snapshot[i], status);
    expected = value_of(24'h010005);
    if (snapshot[0] != expected) fail($sformatf("snapshot word 0 %08x, PRT_COUNT %08x", snapshot[0], expected));
    if (snapshot[1] != value_of(24'h010008)) fail($sformatf("snapshot word 1 %08x", snapshot[1]));
    for (int k = 0; k < 4; k++)
      if (snapshot[2 + k] != {16'h0, value_of(24'h100001 + 24'(k) * 24'h10000)[31:16]})
        fail($sformatf("snapshot word %0d %08x", 2 + k, snapshot[2 + k]));
    if (snapshot[6] != {saturated(value_of(24'h010006)), saturated(value_of(24'h010007))})
      fail($sformatf("snapshot word 6 %08x", snapshot[6]));
    if (snapshot[7] != value_of(24'h010011)) fail($sformatf("snapshot word 7 %08x", snapshot[7]));
    host_access(1'b0, HEALTH_REPORTS, 0, value, status);
    end_test($sformatf("%0d reports at 1 ms of %0d cycles, HEALTH_REPORTS %0d, snapshot checked", reports, MS_CYCLES,
                       value));
  endtask

  // readout datagrams with their addresses, and the rate on the wire
  task automatic readout(input logic [24:0] address, input int words_total, output longint first_ps, output longint last_ps,
                         output int datagrams);
    bytes_t raw;
    frame_t f;
    words_t words;
    logic [31:0] value;
    logic [1:0] status;
    logic [24:0] next_address;
    int left, n;
    longint deadline;
    host.core.readout_in = {};
    host.core.readout_in_ps = {};
    host_access(1'b1, READOUT_ADDRESS, 32'(address), value, status);
    host_access(1'b1, READOUT_WORDS, 32'(words_total), value, status);
    host_access(1'b1, READOUT_CONTROL, 32'd1, value, status);
    if (status != 0) fail($sformatf("readout start refused with status %0d", status));
    if (ro_address != address || int'(ro_words) != words_total)
      fail($sformatf("readout engine started at %07x for %0d words", ro_address, ro_words));
    next_address = address;
    left = words_total;
    datagrams = 0;
    first_ps = 0;
    last_ps = 0;
    deadline = $time + 64'(words_total) * 40_000 + 50_000_000;
    while (left > 0 && $time < deadline) begin
      if (host.core.readout_in.size() == 0) begin
        #(64_000);
        continue;
      end
      raw = host.core.readout_in.pop_front();
      last_ps = host.core.readout_in_ps.pop_front();
      if (datagrams == 0) first_ps = last_ps;
      datagrams++;
      f = parse_frame(raw);
      words = bytes_to_words(f.payload);
      n = left > 256 ? 256 : left;
      if (words.size() != n + 2 || words[0] != 32'(next_address) || words[1] != 32'(n)) begin
        fail($sformatf("readout datagram %0d: %0d words, header %08x %08x, expected %0d words from %07x", datagrams,
                       words.size(), words.size() > 0 ? words[0] : 0, words.size() > 1 ? words[1] : 0, n, next_address));
        break;
      end
      for (int i = 0; i < n; i++)
        if (words[2 + i] != readout_word(next_address + 25'(i))) begin
          fail($sformatf("readout word %0d of %07x is %08x", i, next_address, words[2 + i]));
          break;
        end
      next_address += 25'(n);
      left -= n;
    end
    if (left > 0) fail($sformatf("%0d readout words missing", left));
    #(2_000_000);
    host_access(1'b0, READOUT_STATUS, 0, value, status);
    if (value[0]) fail("readout still busy");
    host_access(1'b0, READOUT_SENT, 0, value, status);
    if (value != 32'(words_total)) fail($sformatf("READOUT_SENT %0d of %0d", value, words_total));
  endtask

  task automatic test_readout();
    longint first_ps, last_ps;
    int datagrams, words_total;
    real rate;
    begin_test("readout");
    readout(25'h0012348, 1000, first_ps, last_ps, datagrams);
    words_total = 256 * 64;
    readout(25'h1000000, words_total, first_ps, last_ps, datagrams);
    // from the end of the first datagram to the end of the last
    rate = real'(words_total - 256) * 32.0 / (real'(last_ps - first_ps) * 1.0e-12) / 1.0e9;
    $display("readout: %0d data words in %0d datagrams, %0.3f Gb/s of data words (%0.3f Gb/s with headers), line 1 Gb/s",
             words_total, datagrams, rate, rate * 1066.0 / 1024.0);
    if (rate < 0.85) fail($sformatf("readout at %0.3f Gb/s", rate));
    end_test($sformatf("1000 words from 0x12348 and %0d words at %0.3f Gb/s of data, beside 1 Gb/s", words_total, rate));
  endtask

  // a response waits only for the datagram in progress, and health reports go before readout
  task automatic test_order();
    operations_t ops;
    words_t response;
    bytes_t frame;
    logic [31:0] value;
    logic [1:0] status;
    longint sent_ps, response_ps, health_ps;
    int between, health_before;
    begin_test("transmit_order");
    host.core.readout_in = {};
    host.core.readout_in_ps = {};
    host_access(1'b1, READOUT_ADDRESS, 32'h0, value, status);
    host_access(1'b1, READOUT_WORDS, 32'(256 * 200), value, status);
    sent_ps = $time;
    host_access(1'b1, READOUT_CONTROL, 32'd1, value, status);
    if ($time - sent_ps > 50_000_000) fail($sformatf("start of the readout answered after %0d ns", ($time - sent_ps) / 1000));
    #(20_000_000);
    if (host.core.readout_in.size() == 0 || !ro_busy) fail("readout not running when the command is sent");
    ops = random_ops(1, 1'b0);
    host.core.response_in = {};
    host.core.response_in_ps = {};
    frame = udp_frame(BOARD_MAC, host.core.HOST_MAC, host.core.HOST_IP, BOARD_IP, host.core.host_port, BOARD_PORT,
                      words_to_bytes(command_words(host.core.next_seq, host.core.session, 1'b0, ops)), plain_ip());
    append_fcs(frame);
    host.core.phy.send(frame);
    while (host.core.phy.sending || host.core.phy.send_queue.size() > 0) #(8_000);
    sent_ps = $time;
    while (host.core.response_in.size() == 0 && $time < sent_ps + 100_000_000) #(8_000);
    if (host.core.response_in.size() == 0) fail("no response during the readout");
    else begin
      response_ps = host.core.response_in_ps[0];
      if (!ro_busy) fail("readout ended before the response");
      response = bytes_to_words(parse_frame(host.core.response_in[0]).payload);
      if (response.size() == 4) check_outcome(ops, response);
      else fail($sformatf("response of %0d words", response.size()));
      host.core.response_in = {};
      host.core.response_in_ps = {};
      host.core.next_seq++;
      between = 0;
      foreach (host.core.readout_in_ps[i])
        if (host.core.readout_in_ps[i] > sent_ps && host.core.readout_in_ps[i] < response_ps) between++;
      // the one on the wire, the one in the transmit buffer and the one the arbiter has begun
      if (between > 3) fail($sformatf("%0d readout datagrams between the command and its response", between));
    end
    health_before = host.core.health_in.size();
    host_access(1'b1, HEALTH_INTERVAL, 32'd1, value, status);
    #(3 * MS_CYCLES * CYCLE_PS + 20_000_000);
    host_access(1'b1, HEALTH_INTERVAL, 32'd0, value, status);
    if (host.core.health_in.size() - health_before < 2)
      fail($sformatf("%0d health reports during the readout", host.core.health_in.size() - health_before));
    while (ro_busy) #(1_000_000);
    #(5_000_000);
    end_test($sformatf("%0d readout datagrams ended between the command and its response %0d ns later, %0d health reports during the readout",
                       between, (response_ps - sent_ps) / 1000, host.core.health_in.size() - health_before));
    host.core.health_in = {};
    host.core.readout_in = {};
    host.core.health_in_ps = {};
    host.core.readout_in_ps = {};
  endtask
`endif

  initial begin : main
    int commands;
    commands = 40;
    void'($value$plusargs("commands=%d", commands));
    host.core.lifetime_ps = LIFETIME_PS;
    host.core.retry_ps = 100_000_000;
    repeat (50) @(posedge clk_host);
    rst_host = 1'b0;
    log_reset();
    #(20_000_000);
    host.core.phy.check_timing = 1'b1;

    // host.core.txt through the host model alone
    if ($test$plusargs("host_script")) begin
      wait (host.script_done);
      begin_test("host_script");
      if (host.host_accesses == 0 || host.host_failures != 0)
        fail($sformatf("%0d of %0d accesses with a wrong status or value", host.host_failures, host.host_accesses));
      end_test($sformatf("%0d accesses in %0d commands, %0d retransmissions", host.host_accesses, host.core.responses_accepted,
                         host.core.retransmissions));
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $finish;
    end

    test_arp();
    test_icmp();
    test_session_commands(commands);
    test_repeat_and_older();
    test_other_session();
    test_open_in_force();
    test_sequence_wrap();
    test_open_during_command();
    test_bad_frames();
    test_back_to_back();
`ifndef SELF_TEST
    test_counters();
    test_health();
    test_readout();
    test_order();
`endif
    test_impairments(commands);
    test_board_reset();
    test_host_restart();

    begin_test("rgmii_timing");
    if (host.core.phy.setup_errors + host.core.phy.hold_errors + host.core.phy.period_errors + host.core.phy.preamble_errors +
        host.core.phy.gap_errors + host.core.phy.nibble_errors + host.core.phy.error_bytes != 0)
      fail($sformatf("setup %0d, hold %0d, period %0d, preamble %0d, gap %0d, unknown %0d, error %0d",
                     host.core.phy.setup_errors, host.core.phy.hold_errors, host.core.phy.period_errors, host.core.phy.preamble_errors,
                     host.core.phy.gap_errors, host.core.phy.nibble_errors, host.core.phy.error_bytes));
    if (host.core.phy.received_frames == 0) fail("no frame from the board");
    end_test($sformatf("%0d frames from the board, worst setup %0d ps and hold %0d ps at rgmii_txc, shortest gap %0d bytes, phy at %0.0f ppm",
                       host.core.phy.received_frames, host.core.phy.worst_setup_ps, host.core.phy.worst_hold_ps, host.core.phy.shortest_gap,
                       host.core.phy.ppm));
`ifndef SELF_TEST
    begin_test("register_bus");
    if (bus_errors != 0) fail($sformatf("%0d handshake or routing errors", bus_errors));
    end_test($sformatf("%0d accesses on pbus and sbus", accesses.size()));
`endif
    $display("tb: simulated %0d us", $time / 1_000_000);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  initial begin
    longint limit_us;
    limit_us = 60_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1_000_000);
    $display("FAIL time_limit: still running after %0d us", limit_us);
    $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
    $finish;
  end

endmodule
