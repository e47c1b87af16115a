`timescale 1ns/1ps

module tb_regbus;

  import dbf_pkg::*;

  logic clk_host = 1'b0;
  logic clk_proc_free = 1'b0;
  logic proc_clock_on = 1'b1;
  logic clk_proc;
  logic rst_host = 1'b1;
  logic rst_proc = 1'b1;

  always #4 clk_host = ~clk_host;
  always #5 clk_proc_free = ~clk_proc_free;
  assign clk_proc = clk_proc_free && proc_clock_on;

  // host bus master
  logic        hbus_req = 1'b0, hbus_we = 1'b0;
  logic [23:0] hbus_addr = '0;
  logic [31:0] hbus_wdata = '0;
  logic        hbus_ack;
  logic [31:0] hbus_rdata;
  logic [1:0]  hbus_status;

  logic        local_req, local_we, local_ack;
  logic [7:0]  local_addr;
  logic [31:0] local_wdata, local_rdata;
  logic [1:0]  local_status;
  logic        pbus_req, pbus_we, pbus_ack;
  logic [23:0] pbus_addr;
  logic [31:0] pbus_wdata, pbus_rdata;
  logic [1:0]  pbus_status;

  dbf_regbus_bridge bridge (
    .clk_host, .rst_host, .hbus_req, .hbus_we, .hbus_addr, .hbus_wdata, .hbus_ack, .hbus_rdata, .hbus_status,
    .local_req, .local_we, .local_addr, .local_wdata, .local_ack, .local_rdata, .local_status,
    .clk_proc, .rst_proc, .pbus_req, .pbus_we, .pbus_addr, .pbus_wdata, .pbus_ack, .pbus_rdata, .pbus_status
  );

  // host-domain port of the bridge, answered by a stand-in: reads give the address, writes a decode error
  always @(posedge clk_host) begin
    local_ack    <= local_req && !local_ack;
    local_rdata  <= {24'h5A5A00, local_addr};
    local_status <= local_we ? BUS_DECODE_ERROR : BUS_OK;
  end

  logic             lines_enable, clear_counters, desc_commit, queue_full;
  logic [31:0]      trig_holdoff, trig_missing_limit;
  logic [15:0]      rejoin_frames;
  logic [4:0]       tick_phase = 5'd0;
  logic             phase_write, phase_fixed;
  logic [4:0]       phase_value;
  logic [15:0]      rephases = '0;
  logic [3:0]       link_dwell_fail = '0, link_dropped = '0;
  logic [3:0][31:0] desc_words;
  logic [2:0]       queue_level;
  logic             wt_we, wt_pol, ref_we, ref_pol;
  logic [11:0]      wt_addr, ref_addr;
  logic [31:0]      wt_data, ref_data;
  logic [3:0][27:0] rx_lane_delay;
  logic [3:0]       rx_resync, rx_delay_manual;
  logic [4:0]       bit_pattern;
  logic [31:0]      bit_period;
  logic [1:0]       record_link;
  logic             record_start;
  int               record_starts = 0;
  logic [1:0]       record_start_link;
  logic [3:0]       record_index;
  logic [3:0][63:0] rx_eye = {64'h8A55_0102_0304_0506, 64'h0, 64'h0, 64'h8F30_8E31_0000_0042};
  logic [3:0][15:0] records = {16'd0, 16'd0, 16'd0, 16'd5};

  // capture port answered by a model with a programmable delay
  logic             xreg_req, xreg_we, xreg_ack = 1'b0;
  logic [7:0]       xreg_addr;
  logic [31:0]      xreg_wdata, xreg_rdata = '0;
  logic [1:0]       xreg_status = '0;

  always @(posedge clk_proc) if (record_start) begin
    record_starts++;
    record_start_link = record_link;
  end

  dbf_proc_regs regs (
    .clk(clk_proc), .rst(rst_proc),
    .pbus_req, .pbus_we, .pbus_addr, .pbus_wdata, .pbus_ack, .pbus_rdata, .pbus_status,
    .lines_enable, .clear_counters, .trig_holdoff, .trig_missing_limit, .phase_write, .phase_fixed, .phase_value,
    .rejoin_frames, .bit_pattern, .bit_period,
    .xreg_req, .xreg_we, .xreg_addr, .xreg_wdata, .xreg_ack, .xreg_rdata, .xreg_status,
    .desc_words, .desc_commit, .queue_full, .queue_level,
    .wt_we, .wt_pol, .wt_addr, .wt_data, .ref_we, .ref_pol, .ref_addr, .ref_data,
    .rx_lane_delay, .rx_resync, .rx_delay_manual, .rx_status({32'h0, 32'h0, 32'h0, 32'h0001_0003}),
    .rx_eye, .record_start, .record_link, .record_index, .record_word({10'b0, record_link, record_index}), .records,
    .prt_count(32'd77), .ignored_edges(32'd1), .missing_triggers(32'd2),
    .link_locked(4'hF), .link_aligned(4'h7), .line_mask(4'h8), .link_misaligned(4'h0),
    .link_dwell_fail, .link_dropped,
    .link_latency('{9'd4, 9'd3, 9'd2, 9'd1}), .dwell_in_force(16'd9), .underruns(32'd3), .trigger_phase(5'd7),
    .tick_phase, .rephases
  );

  // capture port: each strobe is answered after xreg_delay proc cycles, never if negative,
  // with its own serial number so that a late answer cannot pass for a new one
  int          xreg_delay = 2, xreg_strobes = 0, xreg_due = -1, xreg_wait = 0;
  logic [1:0]  xreg_answer = BUS_OK;
  logic        last_xreg_we;
  logic [7:0]  last_xreg_addr;
  logic [31:0] last_xreg_wdata;

  always @(posedge clk_proc) begin
    xreg_ack <= 1'b0;
    if (xreg_req) begin
      xreg_strobes++;
      last_xreg_we    = xreg_we;
      last_xreg_addr  = xreg_addr;
      last_xreg_wdata = xreg_wdata;
      xreg_due  = xreg_delay;
      xreg_wait = 0;
    end else if (xreg_due >= 0) begin
      xreg_wait++;
      if (xreg_wait >= xreg_due) begin
        xreg_ack    <= 1'b1;
        xreg_rdata  <= {8'hCA, last_xreg_addr, 16'(xreg_strobes)};
        xreg_status <= xreg_answer;
        xreg_due = -1;
      end
    end
  end

  // queue level as the dwell unit keeps it
  int level = 0;

  assign queue_level = 3'(level);
  assign queue_full  = level == 4;

  always @(posedge clk_proc) if (desc_commit) level <= level + 1;

  // weight port capture
  logic [11:0] last_wt_addr;
  logic        last_wt_pol;
  int          wt_writes = 0;

  always @(posedge clk_proc) begin
    if (wt_we) begin
      wt_writes++;
      last_wt_addr = wt_addr;
      last_wt_pol  = wt_pol;
    end
  end

  // phase port capture
  int          phase_writes = 0;
  logic        last_phase_fixed;
  logic [4:0]  last_phase_value;

  always @(posedge clk_proc) begin
    if (phase_write) begin
      phase_writes++;
      last_phase_fixed = phase_fixed;
      last_phase_value = phase_value;
    end
  end

  // access helpers
  string plant = "";
  int    errors = 0;
  int    test_errors;
  string test_name;

  task automatic access(input logic we, input logic [23:0] addr, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value, output int cycles);
    // the address and data a cycle ahead of the request, as the register master gives them,
    // unless they are already in place
    if (hbus_we !== we || hbus_addr !== addr || hbus_wdata !== data) begin
      hbus_we    <= we;
      hbus_addr  <= addr;
      hbus_wdata <= data;
      @(posedge clk_host);
    end
    hbus_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_host);
      cycles++;
    end while (!hbus_ack && cycles < 5000);
    status = hbus_status;
    value  = hbus_rdata;
    hbus_req <= 1'b0;
    @(posedge clk_host);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("error: %s: %s", test_name, what);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [23:0] addr, input logic [1:0] status, input logic [31:0] value);
    logic [1:0]  got_status;
    logic [31:0] got_value;
    int          cycles;
    access(1'b0, addr, '0, got_status, got_value, cycles);
    check(got_status == status && (status != BUS_OK || got_value == value),
          $sformatf("read %h gave %0d/%h, expected %0d/%h", addr, got_status, got_value, status, value));
  endtask

  task automatic expect_write(input logic [23:0] addr, input logic [31:0] data, input logic [1:0] status);
    logic [1:0]  got_status;
    logic [31:0] got_value;
    int          cycles;
    access(1'b1, addr, data, got_status, got_value, cycles);
    check(got_status == status, $sformatf("write %h gave %0d, expected %0d", addr, got_status, status));
  endtask

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    $display("test %s: %s", test_name, (errors == test_errors) ? "pass" : "FAIL");
  endtask

  logic [1:0]  status;
  logic [31:0] value;
  int          cycles;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    repeat (4) @(posedge clk_host);
    rst_host <= 1'b0;
    repeat (4) @(posedge clk_proc_free);
    rst_proc <= 1'b0;
    repeat (10) @(posedge clk_host);

    begin_test("host_port");
    expect_read(24'h000000, BUS_OK, 32'h5A5A_0000);
    expect_read(24'h000003, BUS_OK, 32'h5A5A_0003);
    expect_write(24'h000005, 32'h1234_5678, BUS_DECODE_ERROR);
    expect_read(24'h0000FF, BUS_OK, 32'h5A5A_00FF);
    expect_read(24'h000100, BUS_DECODE_ERROR, 0);
    end_test();

    begin_test("proc_registers");
    expect_read(24'h010000, BUS_OK, 32'hDBF00001);
    expect_read(24'h010002, BUS_OK, 32'd24000);
    expect_read(24'h01000D, BUS_OK, 32'd16);
    expect_write(24'h010002, 32'd30000, BUS_OK);
    expect_read(24'h010002, BUS_OK, 32'd30000);
    expect_read(24'h010005, BUS_OK, 32'd77);
    expect_read(24'h010008, BUS_OK, 32'h0000_087F);
    expect_read(24'h010009, BUS_OK, 32'd1);
    expect_read(24'h01000C, BUS_OK, 32'd4);
    expect_read(24'h010010, BUS_OK, 32'h0009_0000);
    expect_write(24'h100000, 32'h4030_2010, BUS_OK);
    expect_read(24'h100000, BUS_OK, 32'h4030_2010);
    check(rx_lane_delay[0] == {7'h40, 7'h30, 7'h20, 7'h10}, "lane delays");
    expect_read(24'h100001, BUS_OK, 32'h0001_0003);
    expect_read(24'h010012, BUS_OK, 7);
    expect_read(24'h010013, BUS_OK, 0);
    expect_read(24'h010014, BUS_DECODE_ERROR, 0);
    expect_write(24'h010005, 32'h1, BUS_DECODE_ERROR);
    expect_read(24'h020000, BUS_DECODE_ERROR, 0);
    expect_read(24'h0A0000, BUS_DECODE_ERROR, 0);
    end_test();

    begin_test("capture_port");
    xreg_strobes = 0;
    expect_read(24'h070006, BUS_OK, 32'hCA06_0001);
    check(!last_xreg_we && last_xreg_addr == 8'h06, "read strobe fields");
    expect_write(24'h0700AB, 32'h1357_9BDF, BUS_OK);
    check(last_xreg_we && last_xreg_addr == 8'hAB && last_xreg_wdata == 32'h1357_9BDF, "write strobe fields");
    xreg_delay  = 40;
    xreg_answer = BUS_DECODE_ERROR;
    expect_write(24'h0700FF, 32'h0, BUS_DECODE_ERROR);
    xreg_answer = BUS_OK;
    expect_read(24'h070003, BUS_OK, 32'hCA03_0004);
    expect_read(24'h070100, BUS_DECODE_ERROR, 0);
    expect_write(24'h07FFFF, 32'h0, BUS_DECODE_ERROR);
    check(xreg_strobes == 4, $sformatf("%0d strobes for 4 accesses in the capture range", xreg_strobes));
    xreg_delay = 2;
    end_test();

    // an answer later than the host time-out is dropped, and the next capture access waits for it
    begin_test("capture_late_answer");
    xreg_strobes = 0;
    xreg_delay   = 1500;
    access(1'b0, 24'h070010, '0, status, value, cycles);
    check(status == BUS_TIMEOUT && cycles >= 1024 && cycles < 1030, $sformatf("status %0d after %0d cycles", status, cycles));
    xreg_delay = 2;
    expect_read(24'h010000, BUS_OK, 32'hDBF00001);
    access(1'b0, 24'h070011, '0, status, value, cycles);
    check(status == BUS_OK && value == 32'hCA11_0002, $sformatf("status %0d value %h after the late answer", status, value));
    check(xreg_strobes == 2, $sformatf("%0d strobes", xreg_strobes));
    xreg_delay = -1;
    access(1'b1, 24'h070012, 32'h5, status, value, cycles);
    check(status == BUS_TIMEOUT, $sformatf("status %0d with no answer", status));
    access(1'b1, 24'h070013, 32'h5, status, value, cycles);
    check(status == BUS_TIMEOUT && xreg_strobes == 3, $sformatf("status %0d, %0d strobes, while the answer is owed",
                                                                 status, xreg_strobes));
    expect_read(24'h010002, BUS_OK, 32'd30000);
    // a proc reset clears the owed answer
    xreg_delay = 2;
    rst_proc <= 1'b1;
    repeat (6) @(posedge clk_host);
    rst_proc <= 1'b0;
    repeat (10) @(posedge clk_host);
    expect_read(24'h070014, BUS_OK, 32'hCA14_0004);
    expect_write(24'h010002, 32'd30000, BUS_OK);
    end_test();

    begin_test("bit_registers");
    expect_write(24'h080001, 32'hFFFF_FFF5, BUS_OK);
    expect_read(24'h080001, BUS_OK, 32'h15);
    check(bit_pattern == 5'h15, "pattern port");
    expect_write(24'h080002, 32'd30001, BUS_OK);
    expect_read(24'h080002, BUS_OK, 32'd30001);
    check(bit_period == 32'd30001, "trigger period port");
    for (int offset = 0; offset < 8; offset++)
      if (offset != 1 && offset != 2) begin
        expect_read(24'h080000 + 24'(offset), BUS_DECODE_ERROR, 0);
        expect_write(24'h080000 + 24'(offset), 32'h1, BUS_DECODE_ERROR);
      end
    expect_read(24'h080101, BUS_DECODE_ERROR, 0);
    expect_write(24'h080001, 32'h0, BUS_OK);
    expect_write(24'h080002, 32'h0, BUS_OK);
    end_test();

    begin_test("link_registers");
    expect_write(24'h100002, 32'h2, BUS_OK);
    check(rx_delay_manual == 4'h1 && rx_resync == 4'h0, "manual delay on link 0");
    expect_read(24'h100002, BUS_OK, 32'h2);
    expect_write(24'h130002, 32'h3, BUS_OK);
    check(rx_delay_manual == 4'h9, "manual delay on link 3");
    expect_read(24'h130002, BUS_OK, 32'h2);
    expect_write(24'h100002, 32'h1, BUS_OK);
    check(rx_delay_manual == 4'h8, "manual delay cleared on link 0");
    expect_read(24'h100003, BUS_OK, 32'h0000_0042);
    expect_read(24'h100004, BUS_OK, 32'h8F30_8E31);
    expect_read(24'h130003, BUS_OK, 32'h0304_0506);
    expect_read(24'h130004, BUS_OK, 32'h8A55_0102);
    expect_write(24'h100003, 32'h0, BUS_DECODE_ERROR);
    expect_read(24'h100005, BUS_OK, 32'd5);
    expect_read(24'h110005, BUS_OK, 32'd0);
    // a read of health record word 0, and only that, tells the record unit to hold the record
    expect_read(24'h100010, BUS_OK, 32'h00);
    check(record_starts == 1 && record_start_link == 2'd0, $sformatf("%0d record starts after word 0 of link 0",
                                                                     record_starts));
    expect_read(24'h12001F, BUS_OK, 32'h2F);
    expect_read(24'h13001A, BUS_OK, 32'h3A);
    expect_write(24'h100010, 32'h0, BUS_DECODE_ERROR);
    expect_read(24'h120011, BUS_OK, 32'h21);
    check(record_starts == 1, $sformatf("%0d record starts after reads of other words and a write", record_starts));
    expect_read(24'h120010, BUS_OK, 32'h20);
    check(record_starts == 2 && record_start_link == 2'd2, $sformatf("%0d record starts after word 0 of link 2",
                                                                     record_starts));
    expect_read(24'h100006, BUS_DECODE_ERROR, 0);
    expect_read(24'h10000F, BUS_DECODE_ERROR, 0);
    expect_read(24'h100020, BUS_DECODE_ERROR, 0);
    end_test();

    // the board places the tick itself, so TIMEBASE_PHASE only reports it
    begin_test("timebase_phase_read_only");
    tick_phase = 5'd13;
    rephases   = 16'h1234;
    repeat (4) @(posedge clk_proc_free);
    expect_read(24'h010004, BUS_OK, 32'h1234_000D);
    expect_write(24'h010004, 32'h0000_0005, BUS_DECODE_ERROR);
    expect_read(24'h010004, BUS_OK, 32'h1234_000D);
    tick_phase = 5'd19;
    rephases   = 16'hFFFF;
    repeat (4) @(posedge clk_proc_free);
    expect_read(24'h010004, BUS_OK, 32'hFFFF_0013);
    link_dwell_fail = 4'h6;
    link_dropped    = 4'h9;
    repeat (4) @(posedge clk_proc_free);
    expect_read(24'h010008, BUS_OK, 32'h0096_087F);
    link_dwell_fail = 4'h0;
    link_dropped    = 4'h0;
    end_test();

    // TICK_CONTROL keeps bits 5:0 as written and sends one write pulse to the
    // timebase, which saturates the phase itself; TIMEBASE_PHASE[5] follows bit 5
    begin_test("tick_control");
    tick_phase = 5'd19;
    rephases   = 16'h0002;
    phase_writes = 0;
    expect_write(24'h010013, 32'h0000_002D, BUS_OK);
    check(phase_writes == 1 && last_phase_fixed && last_phase_value == 5'd13,
          $sformatf("%0d phase writes, fixed %0d value %0d", phase_writes, last_phase_fixed, last_phase_value));
    expect_read(24'h010013, BUS_OK, 32'h0000_002D);
    expect_read(24'h010004, BUS_OK, 32'h0002_0033);
    check(phase_writes == 1 && phase_fixed && phase_value == 5'd13, "phase port changed after the write");
    expect_write(24'h010013, 32'hFFFF_FFD9, BUS_OK);
    check(phase_writes == 2 && !last_phase_fixed && last_phase_value == 5'd25,
          $sformatf("%0d phase writes, fixed %0d value %0d", phase_writes, last_phase_fixed, last_phase_value));
    expect_read(24'h010013, BUS_OK, (plant == "phase_saturated") ? 32'h0000_0013 : 32'h0000_0019);
    expect_read(24'h010004, BUS_OK, 32'h0002_0013);
    expect_write(24'h010013, 32'h0000_003F, BUS_OK);
    check(phase_writes == 3 && last_phase_fixed && last_phase_value == 5'd31, "write of 0x3F");
    expect_read(24'h010013, BUS_OK, 32'h0000_003F);
    expect_read(24'h010004, BUS_OK, 32'h0002_0033);
    expect_write(24'h010002, 32'd24000, BUS_OK);
    expect_write(24'h010004, 32'h0000_0000, BUS_DECODE_ERROR);
    expect_write(24'h010014, 32'h0000_0000, BUS_DECODE_ERROR);
    check(phase_writes == 3, $sformatf("%0d phase writes after reads and other writes, expected 3", phase_writes));
    rst_proc <= 1'b1;
    repeat (6) @(posedge clk_host);
    rst_proc <= 1'b0;
    repeat (10) @(posedge clk_host);
    check(!phase_fixed && phase_value == 5'd0 && phase_writes == 3, "phase port after a proc reset");
    expect_read(24'h010013, BUS_OK, 32'h0000_0000);
    expect_read(24'h010004, BUS_OK, 32'h0002_0013);
    tick_phase = 5'd0;
    rephases   = 16'h0000;
    end_test();

    begin_test("weight_write");
    expect_write(24'h030123, 32'hAAAA_5555, BUS_OK);
    check(wt_writes == 1 && last_wt_pol && last_wt_addr == 12'h123 && wt_data == 32'hAAAA_5555, "weight port");
    expect_write(24'h031000, 32'h0, BUS_DECODE_ERROR);
    check(wt_writes == 1, "write outside the weight range reached the port");
    end_test();

    begin_test("queue_full");
    for (int d = 0; d < 4; d++) begin
      expect_write(24'h060000, 32'(d), BUS_OK);
      expect_write(24'h060004, 32'h0, BUS_OK);
    end
    expect_read(24'h060005, BUS_OK, 32'h14);
    expect_write(24'h060004, 32'h0, BUS_DECODE_ERROR);
    check(level == 4, "commit into a full queue");
    end_test();

    begin_test("proc_in_reset");
    rst_proc <= 1'b1;
    repeat (6) @(posedge clk_host);
    access(1'b0, 24'h010000, '0, status, value, cycles);
    check(status == BUS_DOMAIN_RESET && cycles < 8, $sformatf("status %0d after %0d cycles", status, cycles));
    expect_read(24'h000003, BUS_OK, 32'h5A5A_0003);
    expect_read(24'h000000, BUS_OK, 32'h5A5A_0000);
    end_test();

    // a write issued at each host cycle around the end of a proc reset is
    // either performed and acknowledged, or refused and not performed
    begin_test("first_cycle_after_reset");
    for (int offset = 0; offset < 12; offset++) begin
      rst_proc   <= 1'b1;
      hbus_we    <= 1'b1;
      hbus_addr  <= 24'h010003;
      hbus_wdata <= 32'(100 + offset);
      repeat (6) @(posedge clk_host);
      @(posedge clk_proc_free);
      rst_proc <= 1'b0;
      @(posedge clk_host);
      repeat (offset) @(posedge clk_host);
      access(1'b1, 24'h010003, 32'(100 + offset), status, value, cycles);
      repeat (10) @(posedge clk_host);
      if (plant == "expect_survive")
        check(status == BUS_OK, $sformatf("offset %0d write refused", offset));
      if (status == BUS_OK)
        expect_read(24'h010003, BUS_OK, 32'(100 + offset));
      else if (status == BUS_DOMAIN_RESET)
        expect_read(24'h010003, BUS_OK, 32'd0);
      else
        check(1'b0, $sformatf("offset %0d status %0d", offset, status));
    end
    end_test();

    // proc reset while a request waits for its acknowledge
    begin_test("reset_mid_access");
    proc_clock_on <= 1'b0;
    hbus_we    <= 1'b1;
    hbus_addr  <= 24'h010003;
    hbus_wdata <= 32'd555;
    @(posedge clk_host);
    hbus_req   <= 1'b1;
    repeat (20) @(posedge clk_host);
    rst_proc <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_host);
      cycles++;
    end while (!hbus_ack && cycles < 5000);
    check(hbus_status == BUS_DOMAIN_RESET, $sformatf("status %0d", hbus_status));
    hbus_req <= 1'b0;
    proc_clock_on <= 1'b1;
    repeat (10) @(posedge clk_proc_free);
    rst_proc <= 1'b0;
    repeat (10) @(posedge clk_host);
    expect_read(24'h010003, BUS_OK, 32'd0);
    end_test();

    begin_test("timeout");
    proc_clock_on <= 1'b0;
    access(1'b0, 24'h010000, '0, status, value, cycles);
    check(status == BUS_TIMEOUT && cycles >= 1024 && cycles < 1030, $sformatf("status %0d after %0d cycles", status, cycles));
    expect_read(24'h000000, BUS_OK, 32'h5A5A_0000);
    proc_clock_on <= 1'b1;
    repeat (10) @(posedge clk_host);
    expect_read(24'h010000, BUS_OK, 32'hDBF00001);
    end_test();

    if (errors == 0) $display("PASS");
    else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "tb_regbus failed");
    end
    $finish;
  end

endmodule
