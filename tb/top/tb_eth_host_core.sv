`timescale 1ps/1ps
module tb_eth_host_core #(
  parameter int          PPM         = 100,
  parameter logic [47:0] HOST_MAC    = 48'h02_00_00_00_00_10,
  parameter logic [31:0] HOST_IP     = 32'hC0A8_010A,
  parameter logic [15:0] HOST_PORT   = 16'd50000
) (
  output logic        rgmii_rxc,
  output logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_rxd,
  input  logic        rgmii_txc,
  input  logic        rgmii_tx_ctl,
  input  logic [3:0]  rgmii_txd
);

  import tb_eth_pkg::*;

  tb_eth_phy #(.PPM(PPM)) phy (.*);

  localparam longint POLL_PS = 64_000;

  // board address, learnt by arp
  logic [31:0] board_ip   = 32'hC0A8_0164;
  logic [15:0] board_port = 16'hDBF0;
  logic [47:0] board_mac  = 48'h0;
  logic [47:0] expect_board_mac = 48'h02DB_F000_0001;
  logic [15:0] host_port  = HOST_PORT;

  // host rules, times in ps
  longint lifetime_ps   = 64'd2_000_000_000_000;
  longint retry_ps      = 200_000_000;
  int     open_retries  = 4;
  longint give_up_ps    = 0;

  // impairments, percent per frame
  int loss_percent = 0, response_loss_percent = 0, duplicate_percent = 0, reorder_percent = 0;
  int bad_fcs_percent = 0, runt_percent = 0;
  int gap_bytes = 12;

  // impairments of the next frames only, each count taken one frame at a time
  int loss_next = 0, response_loss_next = 0, duplicate_next = 0;

  // session
  bit          session_open = 1'b0;
  logic [15:0] session = 16'h0;
  logic [31:0] next_seq = 32'h0;
  logic [31:0] open_seq = 32'h0;
  longint      last_open_ps = -64'd1_000_000_000_000_000;
  longint      restart_ps = -64'd1_000_000_000_000_000;

  // counts
  int commands_sent = 0, retransmissions = 0, responses_accepted = 0, refusals = 0, opens = 0;
  int response_errors = 0, frame_errors = 0, unexpected_frames = 0, stale_responses = 0;
  longint worst_turnaround_ps = 0;

  // a planted host fault, to see the scenarios fail: "session" takes responses of any session, "restart_wait" and
  // "refusal_wait" open without the lifetime wait after a restart or a refusal
  string plant = "";

  initial begin
    void'($value$plusargs("host_plant=%s", plant));
    void'($value$plusargs("host_loss=%d", loss_percent));
    void'($value$plusargs("host_response_loss=%d", response_loss_percent));
    void'($value$plusargs("host_duplicate=%d", duplicate_percent));
    void'($value$plusargs("host_reorder=%d", reorder_percent));
    void'($value$plusargs("host_bad_fcs=%d", bad_fcs_percent));
    void'($value$plusargs("host_runt=%d", runt_percent));
    void'($value$plusargs("host_gap=%d", gap_bytes));
    void'($value$plusargs("host_lifetime_ps=%d", lifetime_ps));
    void'($value$plusargs("host_retry_ps=%d", retry_ps));
  end

  function automatic bit chance(input int percent);
    return percent > 0 && int'($urandom_range(99)) < percent;
  endfunction

  task automatic error(input string text);
    frame_errors++;
    if (frame_errors <= 20) $display("tb_eth_host: %0d ps: %s", $time, text);
  endtask

  // frames from the board, sorted by kind; responses to the port of the host before a restart are kept apart
  logic [15:0] old_port = 16'h0;
  bytes_t old_response_in [$];
  bytes_t arp_in [$], icmp_in [$], response_in [$], health_in [$], readout_in [$];
  longint response_in_ps [$], health_in_ps [$], readout_in_ps [$];
  int     arp_count = 0, icmp_count = 0, health_count = 0, readout_count = 0, response_count = 0;

  initial begin : dispatch
    bytes_t raw;
    frame_t f;
    longint at;
    forever begin
      while (phy.received.size() == 0) #(POLL_PS);
      raw = phy.received.pop_front();
      at = phy.received_ps.pop_front();
      f = parse_frame(raw);
      if (f.error != "") begin
        error($sformatf("frame from the board: %s", f.error));
        continue;
      end
      if (f.dst_mac != HOST_MAC) begin
        error($sformatf("frame to %012x, not to the host", f.dst_mac));
        continue;
      end
      if (board_mac != 48'h0 && f.src_mac != board_mac) error($sformatf("frame from %012x, board is %012x", f.src_mac, board_mac));
      if (f.ethertype == ETHERTYPE_ARP) begin
        arp_in.push_back(raw);
        arp_count++;
        continue;
      end
      if (f.ip_header_bytes != 20) error($sformatf("ip header of %0d bytes", f.ip_header_bytes));
      if (f.src_ip != board_ip || f.dst_ip != HOST_IP)
        error($sformatf("ip %08x to %08x, expected %08x to %08x", f.src_ip, f.dst_ip, board_ip, HOST_IP));
      if (f.protocol == 8'd1) begin
        icmp_in.push_back(raw);
        icmp_count++;
      end else if (f.src_port == board_port) begin
        if (old_port != 16'h0 && f.dst_port == old_port) begin
          old_response_in.push_back(raw);
          continue;
        end
        if (f.dst_port != host_port) error($sformatf("response to port %0d", f.dst_port));
        response_count++;
        if (response_loss_next > 0) begin
          response_loss_next--;
          continue;
        end
        if (chance(response_loss_percent)) continue;
        response_in.push_back(raw);
        response_in_ps.push_back(at);
      end else if (f.src_port == board_port + 16'd1) begin
        health_in.push_back(raw);
        health_in_ps.push_back(at);
        health_count++;
      end else if (f.src_port == board_port + 16'd2) begin
        if (f.dst_port != host_port) error($sformatf("readout to port %0d", f.dst_port));
        readout_in.push_back(raw);
        readout_in_ps.push_back(at);
        readout_count++;
      end else begin
        unexpected_frames++;
        error($sformatf("udp from port %0d to %0d", f.src_port, f.dst_port));
      end
    end
  end

  // sending, with the impairments
  bytes_t held_frame;
  bit     holding = 1'b0;

  task automatic put_frame(input bytes_t frame);
    bytes_t copy, runt;
    if (chance(bad_fcs_percent)) begin
      copy = frame;
      append_fcs(copy, 1'b1);
      phy.send(copy, gap_bytes);
    end
    if (chance(runt_percent)) begin
      for (int i = 0; i < 40; i++) runt.push_back(frame[i]);
      append_fcs(runt);
      phy.send(runt, gap_bytes);
    end
    append_fcs(frame);
    if (loss_next > 0) loss_next--;
    else if (!chance(loss_percent)) phy.send(frame, gap_bytes);
    if (duplicate_next > 0) begin
      duplicate_next--;
      phy.send(frame, gap_bytes);
    end else if (chance(duplicate_percent)) phy.send(frame, gap_bytes);
    if (holding) begin
      phy.send(held_frame, gap_bytes);
      holding = 1'b0;
    end
    if (chance(reorder_percent)) begin
      held_frame = frame;
      holding = 1'b1;
    end
  endtask

  task automatic send_words(input words_t words);
    bytes_t payload;
    payload = words_to_bytes(words);
    put_frame(udp_frame(board_mac, HOST_MAC, HOST_IP, board_ip, host_port, board_port, payload, plain_ip()));
  endtask

  // a datagram outside the session's own flow, from the given source port
  task automatic raw_command(input logic [31:0] seq, input logic [15:0] id, input bit open, input operations_t ops,
                             input logic [15:0] port);
    bytes_t payload;
    payload = words_to_bytes(command_words(seq, id, open, ops));
    put_frame(udp_frame(board_mac, HOST_MAC, HOST_IP, board_ip, port, board_port, payload, plain_ip()));
  endtask

  // the next response to this host or to the earlier host's port within the time, or an empty list
  task automatic next_response(input longint within_ps, input bit earlier_host, output words_t words);
    longint deadline;
    bytes_t raw;
    words = {};
    deadline = $time + within_ps;
    while ((earlier_host ? old_response_in.size() : response_in.size()) == 0 && $time < deadline) #(POLL_PS);
    if (earlier_host) begin
      if (old_response_in.size() == 0) return;
      raw = old_response_in.pop_front();
    end else begin
      if (response_in.size() == 0) return;
      raw = response_in.pop_front();
      void'(response_in_ps.pop_front());
    end
    words = bytes_to_words(parse_frame(raw).payload);
  endtask

  // arp
  // results also kept here for callers that cannot take output arguments
  bit     arp_ok = 1'b0, execute_ok = 1'b0;
  int     transact_result = -1;
  words_t transact_response, last_response;

  task automatic arp_resolve(output bit ok);
    bytes_t raw, request;
    frame_t f;
    longint deadline;
    int attempt;
    arp_ok = 1'b0;
    attempt = 0;
    while (attempt < 4 && !arp_ok) begin
      attempt++;
      arp_in = {};
      request = arp_frame(BROADCAST_MAC, HOST_MAC, 16'd1, HOST_MAC, HOST_IP, 48'h0, board_ip);
      append_fcs(request);
      phy.send(request, gap_bytes);
      deadline = $time + retry_ps;
      while (!arp_ok && $time < deadline) begin
        #(POLL_PS);
        while (arp_in.size() > 0 && !arp_ok) begin
          raw = arp_in.pop_front();
          f = parse_frame(raw);
          if (f.arp_operation != 16'd2 || f.arp_sender_ip != board_ip || f.arp_target_mac != HOST_MAC ||
              f.arp_target_ip != HOST_IP)
            error($sformatf("arp reply op %0d sender %012x %08x target %012x %08x", f.arp_operation, f.arp_sender_mac,
                            f.arp_sender_ip, f.arp_target_mac, f.arp_target_ip));
          else begin
            if (f.src_mac != f.arp_sender_mac) error("arp reply from another mac than it names");
            if (expect_board_mac != 48'h0 && f.arp_sender_mac != expect_board_mac)
              error($sformatf("board mac %012x, expected %012x", f.arp_sender_mac, expect_board_mac));
            board_mac = f.arp_sender_mac;
            arp_ok = 1'b1;
          end
        end
      end
    end
    ok = arp_ok;
  endtask

  // command and response; result is 0 or 1, -1 when nothing came back in time
  function automatic string check_response(input bytes_t raw, input logic [31:0] seq, input bit open,
                                           input operations_t ops, output int result);
    frame_t f;
    words_t words;
    int n;
    f = parse_frame(raw);
    words = bytes_to_words(f.payload);
    result = -1;
    if (f.payload.size() % 4 != 0 || words.size() < 2) return $sformatf("response of %0d bytes", f.payload.size());
    n = ops.size();
    result = int'(words[1][9:8]);
    if (words[1][15:10] != 6'd0) return $sformatf("response word 1 is %08x", words[1]);
    if (result > 1) return $sformatf("response result %0d", result);
    if (result == 1) return (words.size() == 2 && words[1][7:0] == 8'd0) ? "" :
                            $sformatf("refusal of %0d words naming %0d operations", words.size(), words[1][7:0]);
    if (words[1][7:0] != 8'(n)) return $sformatf("response names %0d operations, command had %0d", words[1][7:0], n);
    if (words.size() != 2 + 2 * n) return $sformatf("response of %0d words for %0d operations", words.size(), n);
    for (int i = 0; i < n; i++) begin
      if (words[2 + 2 * i][31:2] != 30'd0) return $sformatf("operation %0d status word %08x", i, words[2 + 2 * i]);
      if (ops[i].write && words[3 + 2 * i] != 32'h0) return $sformatf("write %0d returned data %08x", i, words[3 + 2 * i]);
    end
    return "";
  endfunction

  task automatic transact(input bit open, input operations_t ops, input int tries, output int result,
                          output words_t response);
    words_t command;
    bytes_t raw;
    frame_t f;
    words_t words;
    longint sent_ps, deadline;
    string problem;
    logic [31:0] lag;
    result = -1;
    transact_result = -1;
    command = command_words(next_seq, session, open, ops);
    sent_ps = $time;
    for (int attempt = 0; attempt < tries && result < 0; attempt++) begin
      send_words(command);
      if (open) last_open_ps = $time;
      commands_sent++;
      if (attempt > 0) retransmissions++;
      deadline = $time + retry_ps;
      while (result < 0 && $time < deadline) begin
        if (response_in.size() == 0) begin
          #(POLL_PS);
          continue;
        end
        raw = response_in.pop_front();
        void'(response_in_ps.pop_front());
        f = parse_frame(raw);
        words = bytes_to_words(f.payload);
        if (words.size() < 2 || (words[1][31:16] != session && plant != "session") || words[0] != next_seq) begin
          // late copies of the two answers before are fine, anything else was never asked for
          lag = next_seq - (words.size() > 0 ? words[0] : 32'h0);
          if (words.size() >= 2 && words[1][31:16] == session && (lag == 1 || lag == 2)) stale_responses++;
          else if (words.size() >= 2 && words[1][31:16] != session) stale_responses++;
          else begin
            response_errors++;
            error($sformatf("response %08x of session %04x, waiting for %08x of %04x", words.size() > 0 ? words[0] : 0,
                            words.size() > 1 ? words[1][31:16] : 0, next_seq, session));
          end
          continue;
        end
        problem = check_response(raw, next_seq, open, ops, result);
        if (problem != "") begin
          response_errors++;
          error($sformatf("response to %08x: %s", next_seq, problem));
          result = -1;
          continue;
        end
        response = words;
        transact_result = result;
        transact_response = words;
        if ($time - sent_ps > worst_turnaround_ps) worst_turnaround_ps = $time - sent_ps;
      end
    end
  endtask

  task automatic open_session(output bit ok);
    words_t response;
    operations_t none;
    int result;
    ok = 1'b0;
    session_open = 1'b0;
    if (plant != "restart_wait" && longint'($time) < restart_ps + lifetime_ps) #(restart_ps + lifetime_ps - $time);
    while (!session_open) begin
      session = 16'($urandom);
      next_seq = $urandom;
      opens++;
      open_seq = next_seq;
      transact(1'b1, none, open_retries, result, response);
      if (transact_result == 0) begin
        session_open = 1'b1;
        next_seq++;
      end else if (transact_result == 1) begin
        response_errors++;
        error($sformatf("open of session %04x refused", session));
      end
      if (give_up_ps != 0 && $time > give_up_ps) break;
    end
    ok = session_open;
  endtask

  task automatic restart();
    session_open = 1'b0;
    restart_ps = $time;
  endtask

  // one command with its operations executed in the session, reopening after a refusal
  task automatic execute(input operations_t ops, output words_t response, output bit ok);
    int result;
    bit opened;
    ok = 1'b0;
    execute_ok = 1'b0;
    last_response = {};
    forever begin
      if (!session_open) begin
        open_session(opened);
        if (!session_open) return;
      end
      transact(1'b0, ops, 1 << 30, result, response);
      if (transact_result == 0) begin
        responses_accepted++;
        next_seq++;
        ok = 1'b1;
        execute_ok = 1'b1;
        last_response = transact_response;
        response = transact_response;
        return;
      end
      if (transact_result < 0) return;
      refusals++;
      session_open = 1'b0;
      if (plant != "refusal_wait" && longint'($time) < last_open_ps + lifetime_ps) #(last_open_ps + lifetime_ps - $time);
    end
  endtask

endmodule
