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

  always #20_000 clk_osc = ~clk_osc;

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
  wire  [31:0] sdram_dq;
  logic       clk_host, rst_host, eth_txc;
  logic       hbus_req = 1'b0, hbus_we = 1'b0;
  logic [23:0] hbus_addr = '0;
  logic [31:0] hbus_wdata = '0;
  logic       hbus_ack;
  logic [31:0] hbus_rdata;
  logic [1:0] hbus_status;

  dbf_core dut (
    .clk_ref, .clk_osc, .prt_trigger,
    .rx0_clk(rx_clk[0]), .rx1_clk(rx_clk[1]), .rx2_clk(rx_clk[2]), .rx3_clk(rx_clk[3]),
    .rx0_data(rx_data[0]), .rx1_data(rx_data[1]), .rx2_data(rx_data[2]), .rx3_data(rx_data[3]),
    .rx0_ret(rx_ret[0]), .rx1_ret(rx_ret[1]), .rx2_ret(rx_ret[2]), .rx3_ret(rx_ret[3]),
    .outh_clk, .outv_clk, .outh_data, .outv_data,
    .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(),
    .sdram_ba(), .sdram_a(), .sdram_dqm(), .sdram_dq,
    .clk_host, .rst_host, .eth_txc,
    .hbus_req, .hbus_we, .hbus_addr, .hbus_wdata, .hbus_ack, .hbus_rdata, .hbus_status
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

  // processing resets, for the checker
  integer reset_log;

  initial reset_log = $fopen(case_path("proc_reset.txt"), "w");

  always @(dut.rst_proc) begin
    $fdisplay(reset_log, "%0d %0d", $time, dut.rst_proc === 1'b1);
    $fflush(reset_log);
  end

  // cycle phase of the timebase, counted like the RTL from the proc reset release, for a fixed tick written as
  // tick:<slot>, where the slot is the clk_proc edge index mod 20
  int     proc_phase = 0;
  longint proc_edge_ps = 0;

  always @(posedge dut.clk_proc) begin
    proc_phase <= dut.rst_proc ? 0 : (proc_phase + 1) % 20;
    proc_edge_ps <= $time;
  end

  function automatic logic [31:0] tick_control_value(int slot);
    longint edge_index;
    if (dut.rst_proc !== 1'b0) $fatal(1, "tb: tick:%0d written with proc in reset", slot);
    if (proc_edge_ps % CYCLE_PS != 0) $fatal(1, "tb: clk_proc edge at %0d ps is off the 10 ns grid", proc_edge_ps);
    edge_index = proc_edge_ps / CYCLE_PS;
    return 32'h20 | 32'((proc_phase + slot - int'(edge_index % 20) + 20) % 20);
  endfunction

  // host bus
  localparam int RESET_ANSWER_CYCLES = 8;
  int host_accesses = 0, host_failures = 0;

  initial begin : host
    integer file, log, count, cycles;
    longint at;
    string line, data_text, expect_text;
    logic [23:0] address;
    logic [31:0] data, read_value, read_mask, read_data;
    bit is_read;
    int wanted;
    logic acked;
    logic [1:0] status_seen;

    file = $fopen(case_path("host.txt"), "r");
    if (file == 0) $fatal(1, "tb: cannot open host.txt");
    log = $fopen(case_path("host_ack.txt"), "w");
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0 && line.len() > 1 && line[0] != "#") begin
        expect_text = "";
        count = $sscanf(line, "%d %h %s", at, address, data_text);
        if (count != 3) $fatal(1, "tb: host.txt line '%s' is malformed", line);
        for (int i = 0; i + 7 <= line.len(); i++)
          if (line.substr(i, i + 6) == "expect=") count = $sscanf(line.substr(i, line.len() - 1), "%s", expect_text);
        wanted = expect_text == "expect=DOMAIN_RESET" ? 1 : expect_text == "expect=DECODE_ERROR" ? 2 :
                 expect_text == "expect=TIMEOUT" ? 3 : 0;
        if ($time < at) #(at - $time);
        // a read is written r:value:mask, and the bits under the mask must match
        is_read = data_text.len() > 2 && data_text.substr(0, 1) == "r:";
        if (is_read) begin
          data = '0;
          count = $sscanf(data_text.substr(2, data_text.len() - 1), "%h:%h", read_value, read_mask);
          if (count != 2) $fatal(1, "tb: host.txt read '%s' is malformed", data_text);
        end else if (data_text.len() > 5 && data_text.substr(0, 4) == "tick:") begin
          count = $sscanf(data_text.substr(5, data_text.len() - 1), "%d", read_value);
          if (count != 1) $fatal(1, "tb: host.txt tick '%s' is malformed", data_text);
          data = tick_control_value(int'(read_value));
        end else count = $sscanf(data_text, "%h", data);
        if (address == 24'h010002 && !is_read) holdoff_cycles = data;

        @(posedge clk_host);
        #1;
        hbus_req = 1'b1;
        hbus_we = !is_read;
        hbus_addr = address;
        hbus_wdata = data;
        cycles = 0;
        do begin
          @(posedge clk_host);
          cycles++;
        end while (!hbus_ack && cycles < 4096);
        acked = hbus_ack;
        status_seen = hbus_status;
        read_data = hbus_rdata;
        #1;
        hbus_req = 1'b0;
        hbus_we = 1'b0;

        host_accesses++;
        if (!acked) begin
          host_failures++;
          $display("tb: host write %06x at %0d ps got no acknowledge", address, $time);
          $fdisplay(log, "%0d %06x %08x 3", $time, address, data);
        end else begin
          $fdisplay(log, "%0d %06x %08x %0d", $time, address, is_read ? read_data : data, status_seen);
          if (int'(status_seen) != wanted) begin
            host_failures++;
            if (host_failures <= 10)
              $display("tb: host %s %06x at %0d ps returned status %0d, expected %0d", is_read ? "read" : "write",
                       address, $time, status_seen, wanted);
          end else if (is_read && wanted == 0 && (read_data & read_mask) != read_value) begin
            host_failures++;
            $display("tb: host read %06x at %0d ps gave %08x, expected %08x under mask %08x", address, $time,
                     read_data, read_value, read_mask);
          end
          // a domain in reset answers at once and never stalls the bus
          if (wanted == 1 && cycles > RESET_ANSWER_CYCLES) begin
            host_failures++;
            $display("tb: host access %06x at %0d ps took %0d host cycles with its domain in reset", address,
                     $time, cycles);
          end
        end
      end
    end
    $fclose(file);
    $fclose(log);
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

  // summary
  int checks_passed = 0, checks_failed = 0;

  task automatic verdict(input bit ok, input string name, input string detail);
    if (ok) checks_passed++;
    else checks_failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  longint run_until_ps;
  longint wall_start;

  initial begin : run
    longint lowest, highest, class_low [5], class_high [5];
    bit classes_ok;
    int expected_lines;

    run_until_ps = config_value("run_until_ps", 0);
    expected_lines = int'(config_value("lines", 1));
    if (run_until_ps <= 0) $fatal(1, "tb: case.cfg has no run_until_ps");
    #(run_until_ps);

    verdict(host_failures == 0 && host_accesses > 0, "host_acks",
            $sformatf("%0d accesses, %0d with a wrong status, value or delay", host_accesses, host_failures));
    verdict(crc_errors[0] == 0 && crc_errors[1] == 0 && frames[0] > 0 && frames[1] > 0, "frame_crc",
            $sformatf("%0d H and %0d V frames, %0d and %0d bad", frames[0], frames[1], crc_errors[0], crc_errors[1]));
    verdict(framing_errors[0] == 0 && framing_errors[1] == 0, "framing",
            $sformatf("%0d H and %0d V words out of place", framing_errors[0], framing_errors[1]));
    verdict(order_errors[0] == 0 && order_errors[1] == 0 && lines[0] >= 1 && lines[1] >= 1, "frame_order",
            $sformatf("%0d H and %0d V complete lines (case has %0d), %0d and %0d out of order",
                      lines[0], lines[1], expected_lines, order_errors[0], order_errors[1]));
    verdict(lockstep_errors == 0 && lockstep_pairs > 0, "lockstep",
            $sformatf("%0d periods paired, %0d mismatches", lockstep_pairs, lockstep_errors));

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
