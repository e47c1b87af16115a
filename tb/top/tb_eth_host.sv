`timescale 1ps/1ps
module tb_eth_host #(
  parameter int          PPM         = 100,
  parameter bit          RUN_SCRIPT  = 1'b0,
  parameter logic [47:0] HOST_MAC    = 48'h02_00_00_00_00_10,
  parameter logic [31:0] HOST_IP     = 32'hC0A8_010A,
  parameter logic [15:0] HOST_PORT   = 16'd50000
) (
  output logic        rgmii_rxc,
  output logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_rxd,
  input  logic        rgmii_txc,
  input  logic        rgmii_tx_ctl,
  input  logic [3:0]  rgmii_txd,

  // cycle phase of clk_proc for tick:<slot> writes, as tb_top counts it
  input  int          proc_phase,
  input  longint      proc_edge_ps,
  input  logic        proc_reset,

  // every acknowledged write, for benches that follow register values
  output logic        write_toggle,
  output logic [23:0] write_address,
  output logic [31:0] write_data
);

  import tb_eth_pkg::*;

  tb_eth_host_core #(.PPM(PPM), .HOST_MAC(HOST_MAC), .HOST_IP(HOST_IP), .HOST_PORT(HOST_PORT)) core (.*);

  int host_accesses = 0, host_failures = 0;

  initial begin
    write_toggle = 1'b0;
    write_address = '0;
    write_data = '0;
  end

  // script of host.txt, consecutive due accesses batched into one command
  function automatic logic [31:0] tick_control_value(int slot);
    longint edge_index;
    if (proc_reset !== 1'b0) $fatal(1, "tb: tick:%0d written with proc in reset", slot);
    if (proc_edge_ps % 10_000 != 0) $fatal(1, "tb: clk_proc edge at %0d ps is off the 10 ns grid", proc_edge_ps);
    edge_index = proc_edge_ps / 10_000;
    return 32'h20 | 32'((proc_phase + slot - int'(edge_index % 20) + 20) % 20);
  endfunction

  bit script_done = 1'b0;

  // scenarios of host_events.txt, run between the accesses of host.txt
  longint event_at [$];
  string  event_name [$];

  // the scenarios run in a process of their own, which keeps each process's code small
  string scenario_request;
  bit    scenario_wanted = 1'b0;

  initial begin : scenarios
    forever begin
      wait (scenario_wanted);
      run_scenario(scenario_request);
      scenario_wanted = 1'b0;
    end
  end

  task automatic read_events(input string case_dir);
    integer file, count;
    string line, name;
    longint at;
    file = $fopen({case_dir, "/host_events.txt"}, "r");
    if (file == 0) return;
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0 && line.len() > 1 && line[0] != "#") begin
        if ($sscanf(line, "%d %s", at, name) != 2) $fatal(1, "tb: host_events.txt line '%s' is malformed", line);
        event_at.push_back(at);
        event_name.push_back(name);
      end
    end
    $fclose(file);
  endtask

  initial begin : script
    if (RUN_SCRIPT || $test$plusargs("host_script")) run_script();
  end

  task automatic run_script();
    string case_dir, line, data_text, expect_text;
    integer file, log, count;
    longint at;
    logic [23:0] address;
    logic [31:0] data, value, mask;
    operation_t op;
    operations_t batch;
    longint due [$];
    operation_t lines [$];
    words_t response;
    bit answered;
    int wanted;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb: no case directory, run with +case=DIR");
    file = $fopen({case_dir, "/host.txt"}, "r");
    if (file == 0) $fatal(1, "tb: cannot open host.txt");
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0 && line.len() > 1 && line[0] != "#") begin
        expect_text = "";
        count = $sscanf(line, "%d %h %s", at, address, data_text);
        if (count != 3) $fatal(1, "tb: host.txt line '%s' is malformed", line);
        for (int i = 0; i + 7 <= line.len(); i++)
          if (line.substr(i, i + 6) == "expect=") count = $sscanf(line.substr(i, line.len() - 1), "%s", expect_text);
        op.expect_status = expect_text == "expect=DOMAIN_RESET" ? 2'd1 : expect_text == "expect=DECODE_ERROR" ? 2'd2 :
                           expect_text == "expect=TIMEOUT" ? 2'd3 : 2'd0;
        op.address = address;
        op.expect_value = 0;
        op.expect_mask = 0;
        op.data = 0;
        op.write = 1'b1;
        if (data_text.len() > 2 && data_text.substr(0, 1) == "r:") begin
          op.write = 1'b0;
          count = $sscanf(data_text.substr(2, data_text.len() - 1), "%h:%h", value, mask);
          if (count != 2) $fatal(1, "tb: host.txt read '%s' is malformed", data_text);
          op.expect_value = value;
          op.expect_mask = mask;
        end else if (data_text.len() > 5 && data_text.substr(0, 4) == "tick:") begin
          // resolved when sent; the slot goes in data
          count = $sscanf(data_text.substr(5, data_text.len() - 1), "%d", value);
          if (count != 1) $fatal(1, "tb: host.txt tick '%s' is malformed", data_text);
          op.data = value;
          op.expect_mask = 32'hFFFF_FFFF;
        end else begin
          count = $sscanf(data_text, "%h", data);
          if (count != 1) $fatal(1, "tb: host.txt value '%s' is malformed", data_text);
          op.data = data;
        end
        lines.push_back(op);
        due.push_back(at);
      end
    end
    $fclose(file);
    read_events(case_dir);
    log = $fopen({case_dir, "/host_ack.txt"}, "w");

    core.arp_resolve(answered);
    if (!core.arp_ok) $fatal(1, "tb: the board answered no arp request");
    core.open_session(answered);
    if (!core.session_open) $fatal(1, "tb: no session opened");

    while (lines.size() > 0 || event_at.size() > 0) begin
      if (event_at.size() > 0 && (lines.size() == 0 || event_at[0] <= due[0])) begin
        if (event_at[0] > $time) #(event_at[0] - $time);
        void'(event_at.pop_front());
        scenario_request = event_name.pop_front();
        scenario_wanted = 1'b1;
        wait (!scenario_wanted);
        continue;
      end
      if (due[0] > $time) #(due[0] - $time);
      batch = {};
      while (lines.size() > 0 && due[0] <= $time && batch.size() < 64 &&
             !(event_at.size() > 0 && event_at[0] <= due[0])) begin
        op = lines.pop_front();
        void'(due.pop_front());
        if (op.write && op.expect_mask == 32'hFFFF_FFFF) begin
          op.data = tick_control_value(int'(op.data));
          op.expect_mask = 0;
        end
        batch.push_back(op);
      end
      core.execute(batch, response, answered);
      answered = core.execute_ok;
      response = core.last_response;
      foreach (batch[i]) begin
        host_accesses++;
        if (!answered) begin
          host_failures++;
          $fdisplay(log, "%0d %06x %08x 3", $time, batch[i].address, batch[i].data);
          continue;
        end
        wanted = int'(batch[i].expect_status);
        $fdisplay(log, "%0d %06x %08x %0d", $time, batch[i].address,
                  batch[i].write ? batch[i].data : response[3 + 2 * i], response[2 + 2 * i][1:0]);
        if (int'(response[2 + 2 * i][1:0]) != wanted) begin
          host_failures++;
          if (host_failures <= 10)
            $display("tb: host %s %06x at %0d ps returned status %0d, expected %0d", batch[i].write ? "write" : "read",
                     batch[i].address, $time, response[2 + 2 * i][1:0], wanted);
        end else if (!batch[i].write && wanted == 0 &&
                     (response[3 + 2 * i] & batch[i].expect_mask) != batch[i].expect_value) begin
          host_failures++;
          $display("tb: host read %06x at %0d ps gave %08x, expected %08x under mask %08x", batch[i].address, $time,
                   response[3 + 2 * i], batch[i].expect_value, batch[i].expect_mask);
        end
        if (batch[i].write && response[2 + 2 * i][1:0] == 2'd0) begin
          write_address = batch[i].address;
          write_data = batch[i].data;
          write_toggle = !write_toggle;
        end
      end
      $fflush(log);
    end
    $fclose(log);
    script_done = 1'b1;
  endtask

  // host channel scenarios: each prints one PASS or FAIL line named after the rule it exercises
  localparam logic [23:0] SCRATCH = 24'h000005, SESSION_STATUS = 24'h000068, SESSION_SEQUENCE = 24'h000069,
                          SESSION_HOST_PORT = 24'h00006B, COMMANDS_EXECUTED = 24'h000070;
  localparam longint QUIET_PS = 20_000_000;

  // the board's own lifetime and the stop of its oscillator for a board restart, which tb_top carries out
  longint board_lifetime_ps = 10_000_000;
  longint board_restart_ps = 2_000_000;
  bit     board_restart_toggle = 1'b0;

  // events run, and PASS or FAIL lines that failed
  int    scenarios_run = 0, scenario_failures = 0;
  string scenario_name = "";
  int    scenario_errors = 0, scenario_frame_errors = 0, scenario_response_errors = 0;

  task automatic begin_scenario(input string name);
    scenario_name = name;
    scenario_errors = 0;
    scenario_frame_errors = core.frame_errors;
    scenario_response_errors = core.response_errors;
  endtask

  task automatic expect_that(input bit condition, input string what);
    if (condition) return;
    scenario_errors++;
    if (scenario_errors <= 5) $display("tb_eth_host: %0d ps: %s: %s", $time, scenario_name, what);
  endtask

  task automatic end_scenario(input string detail);
    expect_that(core.frame_errors == scenario_frame_errors, "a frame from the board broke a rule");
    expect_that(core.response_errors == scenario_response_errors, "the host took a bad response");
    if (scenario_errors != 0) scenario_failures++;
    $display("%s %s: %s", scenario_errors == 0 ? "PASS" : "FAIL", scenario_name, detail);
  endtask

  function automatic operation_t access(input bit write, input logic [23:0] address, input logic [31:0] data = 0);
    /* verilator no_inline_task */
    operation_t op;
    op.write = write;
    op.address = address;
    op.data = write ? data : 32'h0;
    op.expect_status = 2'd0;
    op.expect_value = 0;
    op.expect_mask = 0;
    return op;
  endfunction

  function automatic operations_t list(input int count, input operation_t a, input operation_t b = access(1'b0, 24'h0),
                                      input operation_t c = access(1'b0, 24'h0));
    /* verilator no_inline_task */
    operations_t ops;
    ops.push_back(a);
    if (count > 1) ops.push_back(b);
    if (count > 2) ops.push_back(c);
    return ops;
  endfunction

  function automatic bit same_words(input words_t a, input words_t b);
    /* verilator no_inline_task */
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // one command in the session; the status and data of operation i are in answer[2 + 2i] and answer[3 + 2i]
  bit     answered = 1'b0;
  words_t answer;

  // the scenarios hand every command, datagram and wait for a response to one process, so that the host's tasks are
  // built once and not at each call
  typedef enum {EXECUTE, SEND, LISTEN} request_t;

  request_t    request;
  operations_t request_ops;
  logic [31:0] request_seq;
  logic [15:0] request_session, request_port;
  bit          request_open, request_earlier;
  longint      request_within;
  bit          requested = 1'b0;
  words_t      reply;

  initial begin : service
    words_t response;
    forever begin
      wait (requested);
      case (request)
        EXECUTE: begin
          core.execute(request_ops, response, answered);
          answered = core.execute_ok;
          answer = core.last_response;
        end
        SEND: core.raw_command(request_seq, request_session, request_open, request_ops, request_port);
        default: begin
          core.next_response(request_within, request_earlier, response);
          reply = response;
        end
      endcase
      requested = 1'b0;
    end
  end

  task automatic serve(input request_t kind);
    request = kind;
    requested = 1'b1;
    wait (!requested);
  endtask

  task automatic send(input logic [31:0] seq, input logic [15:0] id, input bit open, input operations_t ops,
                      input logic [15:0] port);
    request_seq = seq;
    request_session = id;
    request_open = open;
    request_ops = ops;
    request_port = port;
    serve(SEND);
  endtask

  task automatic listen(input longint within_ps, input bit earlier_host);
    request_within = within_ps;
    request_earlier = earlier_host;
    serve(LISTEN);
  endtask

  task automatic run(input operations_t ops);
    request_ops = ops;
    serve(EXECUTE);
    if (!answered) expect_that(1'b0, "a command of the host was not answered");
    else foreach (ops[i]) expect_that(answer[2 + 2 * i][1:0] == 2'd0, $sformatf("access to %06x got status %0d",
                                                                                  ops[i].address, answer[2 + 2 * i][1:0]));
  endtask

  // the command counters, SCRATCH and the expected number, as one command reads them
  typedef struct {
    logic [31:0] executed, repeated, dropped, refused, scratch, expected;
  } board_view_t;

  board_view_t view;

  task automatic look();
    operations_t ops;
    for (int i = 0; i < 4; i++) ops.push_back(access(1'b0, COMMANDS_EXECUTED + 24'(i)));
    ops.push_back(access(1'b0, SCRATCH));
    ops.push_back(access(1'b0, SESSION_SEQUENCE));
    run(ops);
    view = '{default: 32'hFFFF_FFFF};
    if (answered) view = '{answer[3], answer[5], answer[7], answer[9], answer[11], answer[13]};
  endtask

  // counts from one look to the next, the second look itself included in executed
  task automatic expect_counts(input board_view_t was, input int executed, input int repeated, input int dropped,
                               input int refused);
    expect_that(view.executed - was.executed == 32'(executed + 1) && view.repeated - was.repeated == 32'(repeated)
                && view.dropped - was.dropped == 32'(dropped) && view.refused - was.refused == 32'(refused),
                $sformatf("commands executed, repeated, dropped and refused went up by %0d, %0d, %0d and %0d, expected %0d, %0d, %0d and %0d",
                          view.executed - was.executed - 1, view.repeated - was.repeated,
                          view.dropped - was.dropped, view.refused - was.refused,
                          executed, repeated, dropped, refused));
  endtask


  task automatic expect_quiet(input string what);
    listen(QUIET_PS, 1'b0);
    expect_that(reply.size() == 0, $sformatf("%s was answered (%08x %08x)", what, reply.size() > 0 ? reply[0] : 0,
                                             reply.size() > 1 ? reply[1] : 0));
  endtask

  task automatic expect_refusal(input logic [31:0] seq, input logic [15:0] id, input string what);
    expect_that(reply.size() == 2 && reply[0] == seq && reply[1] == {id, 6'd0, 2'd1, 8'd0},
                $sformatf("%s: response %s, expected result 1 to %08x of session %04x", what,
                          reply.size() >= 2 ? $sformatf("%08x %08x of %0d words", reply[0], reply[1], reply.size()) : "none",
                          seq, id));
  endtask

  // a command is lost on its way and the host sends it again after its retry time
  task automatic scenario_datagram_loss();
    board_view_t was;
    int retransmissions;
    look();
    was = view;
    retransmissions = core.retransmissions;
    core.loss_next = 1;
    run(list(1, access(1'b1, SCRATCH, 32'h1055_0001)));
    look();
    expect_that(core.retransmissions == retransmissions + 1, $sformatf("%0d retransmissions",
                                                                      core.retransmissions - retransmissions));
    expect_counts(was, 1, 0, 0, 0);
    expect_that(view.scratch == 32'h1055_0001, $sformatf("SCRATCH reads %08x", view.scratch));
  endtask

  // the response is lost, and the repeated command gets the stored response without a second execution
  task automatic scenario_response_lost();
    board_view_t was;
    look();
    was = view;
    core.response_loss_next = 1;
    run(list(2, access(1'b1, SCRATCH, 32'h5E5E_0002), access(1'b0, COMMANDS_EXECUTED)));
    expect_that(answered && answer[5] == was.executed + 1, $sformatf("the stored response read %08x executed, expected %08x",
                                                                       answer[5], was.executed + 1));
    look();
    expect_counts(was, 1, 1, 0, 0);
  endtask

  // two copies of one command back to back: the second is a repeat and gets the stored response
  task automatic scenario_duplicate();
    board_view_t was;
    look();
    was = view;
    core.duplicate_next = 1;
    run(list(1, access(1'b1, SCRATCH, 32'hD0D0_0003)));
    listen(QUIET_PS, 1'b0);
    expect_that(reply.size() == 4 && reply[0] == core.next_seq - 1 && reply[1][15:0] == 16'h0001,
                "the copy got no stored response");
    look();
    expect_counts(was, 1, 1, 0, 0);
  endtask

  // a late copy of a command arrives after the next one was executed: two below the expected number it is dropped,
  // and a late copy of the last command gets the stored response again
  task automatic scenario_reordered();
    board_view_t was;
    operations_t first, second;
    logic [31:0] seq;
    words_t stored;
    look();
    was = view;
    first = list(1, access(1'b1, SCRATCH, 32'h0EDE_0004));
    second = list(1, access(1'b1, SCRATCH, 32'h0EDE_0005));
    seq = core.next_seq;
    run(first);
    run(second);
    stored = answer;
    send(seq, core.session, 1'b0, first, core.host_port);
    expect_quiet("a late copy two below the expected number");
    send(seq + 1, core.session, 1'b0, second, core.host_port);
    listen(QUIET_PS, 1'b0);
    expect_that(same_words(reply, stored), "a late copy of the last command did not get the stored response");
    look();
    expect_counts(was, 2, 1, 1, 0);
    expect_that(view.scratch == 32'h0EDE_0005, $sformatf("SCRATCH reads %08x", view.scratch));
  endtask

  // numbers two below, half the space below and one above the expected number are dropped
  task automatic scenario_stale_numbers();
    board_view_t was;
    logic [31:0] seq;
    look();
    was = view;
    seq = core.next_seq;
    send(seq - 2, core.session, 1'b0, list(1, access(1'b1, SCRATCH, 32'h57A1_0001)), core.host_port);
    send(seq - 32'h7FFF_FFFF, core.session, 1'b0, list(1, access(1'b1, SCRATCH, 32'h57A1_0002)), core.host_port);
    send(seq + 1, core.session, 1'b0, list(1, access(1'b1, SCRATCH, 32'h57A1_0003)), core.host_port);
    expect_quiet("a command with a stale or early number");
    look();
    expect_counts(was, 0, 0, 3, 0);
    expect_that(view.scratch == was.scratch, $sformatf("SCRATCH went from %08x to %08x", was.scratch, view.scratch));
  endtask

  // a copy of the open of the session in force is an old command of that session and does not set its number back
  task automatic scenario_old_open();
    board_view_t was;
    operations_t none;
    look();
    was = view;
    send(core.open_seq, core.session, 1'b1, none, core.host_port);
    expect_quiet("a late copy of the session's open");
    look();
    expect_counts(was, 0, 0, 1, 0);
    expect_that(view.expected == core.next_seq - 1, $sformatf("the board expected %08x during the look at %08x",
                                                              view.expected, core.next_seq - 1));
  endtask

  // a command of a session that the board does not hold gets result 1 and is not executed
  task automatic scenario_other_session();
    board_view_t was;
    logic [15:0] other;
    look();
    was = view;
    other = core.session ^ 16'h5A5A;
    send(core.next_seq, other, 1'b0, list(1, access(1'b1, SCRATCH, 32'h07E5_0007)), core.host_port);
    listen(QUIET_PS, 1'b0);
    expect_refusal(core.next_seq, other, "command of another session");
    look();
    expect_counts(was, 0, 0, 0, 1);
    expect_that(view.scratch == was.scratch, $sformatf("SCRATCH went from %08x to %08x", was.scratch, view.scratch));
  endtask

  // the host restarts on a new port while a command of its old session is in flight. It opens only once a
  // lifetime has passed, the old command arrives after the open and gets result 1 on the old port, and a command
  // of the old session that carries the new session's number is answered with the old identifier, which the host
  // must not take for its own answer
  task automatic scenario_host_restart();
    board_view_t was;
    operations_t none, held;
    logic [15:0] old_session, old_port_number;
    logic [31:0] old_seq, old_open;
    longint restart_at;
    int stale, opens;
    begin_scenario("restart_without_lifetime");
    run(list(1, access(1'b1, SCRATCH, 32'hA11D_0000)));
    look();
    was = view;
    old_session = core.session;
    old_port_number = core.host_port;
    old_seq = core.next_seq;
    old_open = core.open_seq;
    held = list(1, access(1'b1, SCRATCH, 32'hA11D_0001));

    core.restart();
    restart_at = $time;
    core.old_port = old_port_number;
    core.host_port = old_port_number + 16'd1;
    send(old_open, old_session, 1'b1, none, old_port_number);
    listen(QUIET_PS / 4, 1'b1);
    expect_that(reply.size() == 0, "a copy of the old open reached the board during the wait and was answered");
    opens = core.opens;
    run(list(3, access(1'b0, SCRATCH), access(1'b0, SESSION_HOST_PORT), access(1'b0, SESSION_STATUS)));
    expect_that(core.last_open_ps >= restart_at + core.lifetime_ps,
                $sformatf("opened %0d ps after the restart", core.last_open_ps - restart_at));
    expect_that(core.opens == opens + 1, $sformatf("%0d opens", core.opens - opens));
    end_scenario($sformatf("new session %04x opened %0d us after the restart, a copy of the old open during the wait dropped",
                           core.session, (core.last_open_ps - restart_at) / 1_000_000));

    begin_scenario("host_restart");
    expect_that(core.session != old_session, "session identifier reused");
    expect_that(answered && answer[3] == 32'hA11D_0000 && answer[5] == {16'h0, core.host_port} &&
                answer[7] == {core.session, 16'h0001},
                $sformatf("SCRATCH %08x, session host port %08x, session status %08x", answer[3], answer[5], answer[7]));
    send(old_seq, old_session, 1'b0, held, old_port_number);
    listen(QUIET_PS, 1'b1);
    expect_refusal(old_seq, old_session, "old command after the new open");
    listen(QUIET_PS / 4, 1'b0);
    expect_that(reply.size() == 0, "the refusal of the old command reached the new host");
    look();
    expect_that(view.scratch == 32'hA11D_0000, $sformatf("SCRATCH reads %08x after the old command", view.scratch));
    end_scenario($sformatf("old session %04x refused after the open of %04x, responses to port %0d, SCRATCH kept",
                           old_session, core.session, core.host_port));

    begin_scenario("response_without_session");
    stale = core.stale_responses;
    send(core.next_seq, old_session, 1'b0, held, core.host_port);
    run(list(1, access(1'b0, SCRATCH)));
    expect_that(answered && answer[3] == 32'hA11D_0000, $sformatf("the host took %08x for SCRATCH", answer[3]));
    expect_that(core.stale_responses == stale + 1, $sformatf("%0d responses of another session set aside",
                                                             core.stale_responses - stale));
    look();
    expect_counts(was, 4, 0, 1, 2);
    end_scenario("a refusal naming the old session and the host's number was set aside by the host");
    core.old_port = 16'h0;
  endtask

  // the oscillator stops, so the host PLL resets the host port while processing goes on. An open of the lost session
  // and its next command sent right after the return get no answer for the board's lifetime, then the command gets
  // result 1, and the host opens a new session only a lifetime after its last open of the old one
  task automatic scenario_board_restart();
    operations_t none, held;
    logic [15:0] old_session;
    logic [31:0] old_seq, old_open;
    longint stop_at, back_at, open_at, first_answer;
    int probes, refusals;
    begin_scenario("board_without_lifetime");
    run(list(1, access(1'b1, SCRATCH, 32'hB0A0_0001)));
    old_session = core.session;
    old_seq = core.next_seq;
    old_open = core.open_seq;
    held = list(1, access(1'b1, SCRATCH, 32'hB0A0_0002));

    // the probes start once the host PLL has locked again and the port has left its reset. The open goes out late
    // in the lifetime, so that a host that opened again at once after the refusal would do so within its own
    // lifetime of this open
    stop_at = $time;
    board_restart_toggle = !board_restart_toggle;
    #(board_restart_ps + 3_000_000);
    back_at = stop_at + board_restart_ps;
    open_at = 0;
    probes = 0;
    reply = {};
    while (reply.size() == 0 && $time < back_at + 3 * board_lifetime_ps) begin
      if (open_at == 0 && $time >= back_at + board_lifetime_ps * 7 / 10) begin
        send(old_open, old_session, 1'b1, none, core.host_port);
        core.last_open_ps = $time;
        open_at = $time;
      end
      send(old_seq, old_session, 1'b0, held, core.host_port);
      probes++;
      listen(2_000_000, 1'b0);
    end
    first_answer = $time;
    expect_that(reply.size() > 0, "no answer within three lifetimes of the oscillator's return");
    expect_that(first_answer >= back_at + board_lifetime_ps,
                $sformatf("first answer %0d ps after the oscillator returned, the lifetime is %0d ps",
                          first_answer - back_at, board_lifetime_ps));

    // a probe still on its way when the first answer came is answered too
    refusals = 0;
    while (reply.size() > 0) begin
      expect_refusal(old_seq, old_session, "command of the lost session after the lifetime");
      refusals++;
      listen(3_000_000, 1'b0);
    end
    end_scenario($sformatf("%0d probes, first answer %0d ns after the oscillator returned, %0d with result 1, the open sent %0d ns after the return did not reopen %04x",
                           probes, (first_answer - back_at) / 1000, refusals, (open_at - back_at) / 1000, old_session));

    begin_scenario("refusal_without_open_lifetime");
    run(list(2, access(1'b0, SCRATCH), access(1'b0, SESSION_STATUS)));
    expect_that(core.last_open_ps >= open_at + core.lifetime_ps,
                $sformatf("new open %0d ps after the open of the refused session", core.last_open_ps - open_at));
    expect_that(core.session != old_session, "session identifier reused");
    end_scenario($sformatf("new session %04x opened %0d us after the last open of %04x", core.session,
                           (core.last_open_ps - open_at) / 1_000_000, old_session));

    begin_scenario("board_restart");
    expect_that(answered && answer[3] == 32'h0 && answer[5] == {core.session, 16'h0001},
                $sformatf("SCRATCH %08x and session status %08x in the new session", answer[3], answer[5]));
    look();
    expect_that(view.refused == 32'(refusals + 1) && view.dropped == 32'(probes - refusals + 1) && view.executed == 32'd2,
                $sformatf("after the reset %0d commands executed, %0d dropped and %0d refused", view.executed,
                          view.dropped, view.refused));
    end_scenario($sformatf("host port reset for %0d us of oscillator stop, SCRATCH at its reset value, %0d dropped and %0d refused since",
                           board_restart_ps / 1_000_000, view.dropped, view.refused));
  endtask

  task automatic run_scenario(input string name);
    $display("tb_eth_host: %0d ps: scenario %s", $time, name);
    case (name)
      "datagram_loss":       begin begin_scenario(name); scenario_datagram_loss(); end_scenario("a lost command sent again after the retry time and executed once"); end
      "no_stored_response":  begin begin_scenario(name); scenario_response_lost(); end_scenario("a lost response given again from the stored response, the command executed once"); end
      "repeat_executes":     begin begin_scenario(name); scenario_duplicate(); end_scenario("a duplicated command executed once, the copy answered from the stored response"); end
      "reordering":          begin begin_scenario(name); scenario_reordered(); end_scenario("a late copy two below dropped, a late copy of the last command answered again"); end
      "small_sequence_space": begin begin_scenario(name); scenario_stale_numbers(); end_scenario("numbers 2 and 2^31 - 1 below and 1 above the expected one dropped"); end
      "open_in_force_reopens": begin begin_scenario(name); scenario_old_open(); end_scenario("a late copy of the open in force dropped, the expected number kept"); end
      "no_refusal":          begin begin_scenario(name); scenario_other_session(); end_scenario("a command of another session refused with result 1 and not executed"); end
      "host_restart":        scenario_host_restart();
      "board_restart":       scenario_board_restart();
      default: begin
        begin_scenario(name);
        expect_that(1'b0, "no such scenario");
        end_scenario("unknown");
      end
    endcase
    scenarios_run++;
  endtask

endmodule
