`timescale 1ps/1ps
module tb_sdram_smoke;

  // clocks: clk_sdram, the pin clock 180 degrees later, clk_host at its own phase
  logic clk_sdram = 1'b0, sdram_pin_clk = 1'b0, clk_host = 1'b0;
  always #4000 clk_sdram = ~clk_sdram;
  always @(clk_sdram) sdram_pin_clk <= #4000 clk_sdram;
  initial begin
    #1300;
    forever #4000 clk_host = ~clk_host;
  end

  logic rst_sdram = 1'b1, rst_host = 1'b1;

  // dut ports
  logic        sbus_req = 1'b0, sbus_we = 1'b0;
  logic [23:0] sbus_addr = '0;
  logic [31:0] sbus_wdata = '0;
  logic        sbus_ack;
  logic [31:0] sbus_rdata;
  logic [1:0]  sbus_status;

  logic        wr_req = 1'b0;
  logic [21:0] wr_addr = '0;
  logic [7:0]  wr_mask = '0;
  logic        wr_ack, wr_pop;
  logic [31:0] wr_data;

  logic        rd_req = 1'b0;
  logic [21:0] rd_addr = '0;
  logic        rd_ack, rd_valid;
  logic [31:0] rd_data;

  logic        capture_armed = 1'b0;
  logic        init_done;
  logic [31:0] refresh_count;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  dbf_sdram dut (
    .clk_sdram, .rst_sdram, .sdram_pin_clk, .clk_host, .rst_host,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data,
    .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data,
    .capture_armed, .init_done, .refresh_count
  );

  tb_sdram_memory memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("error at %0t ps: %s", $time, message);
    end
  endtask

  // shadow of what the capture port wrote
  logic [31:0] shadow [logic [24:0]];

  function automatic logic [31:0] capture_word(input logic [21:0] record, input int word, input int pass);
    return {record[15:0], 8'(pass), 5'd0, 3'(word)} ^ 32'h3C5A_0F96;
  endfunction

  // records taken by the write port, popped in order; pointers move with the clock edge
  logic [21:0] taken_record [$];
  int          taken_pass [$];
  int          pop_record = 0;
  int          pop_word = 0;

  assign wr_data = pop_record < taken_record.size() ? capture_word(taken_record[pop_record], pop_word, taken_pass[pop_record])
                                                    : 32'hDEAD_BEEF;

  always @(posedge clk_sdram) begin
    if (wr_pop) begin
      check(pop_record < taken_record.size(), "pop with no record taken");
      pop_word <= (pop_word + 1) % 8;
      if (pop_word == 7) pop_record <= pop_record + 1;
    end
  end

  task automatic capture_write(input logic [21:0] record, input logic [7:0] mask, input int pass);
    @(negedge clk_sdram);
    wr_req  = 1'b1;
    wr_addr = record;
    wr_mask = mask;
    taken_record.push_back(record);
    taken_pass.push_back(pass);
    do @(negedge clk_sdram); while (!wr_ack);
    wr_req = 1'b0;
    for (int k = 0; k < 8; k++)
      if (mask[k]) shadow[{record, 3'(k)}] = capture_word(record, k, pass);
  endtask

  // reads in order, checked against the shadow
  bit          expect_fault;
  int          readback_errors = 0;
  logic [21:0] read_queue [$];
  int          read_word = 0;
  int          words_read = 0;

  always @(posedge clk_sdram) begin
    if (rd_valid) begin
      check(read_queue.size() != 0, "read data with no read taken");
      if (read_queue.size() != 0) begin
        automatic logic [24:0] address = {read_queue[0], 3'(read_word)};
        if (shadow.exists(address) && rd_data != shadow[address]) begin
          if (expect_fault) readback_errors++;
          else check(1'b0, $sformatf("word %h read %h expected %h", address, rd_data, shadow[address]));
        end
        words_read++;
        if (read_word == 7) begin
          read_queue.pop_front();
          read_word = 0;
        end else begin
          read_word++;
        end
      end
    end
  end

  task automatic readout_read(input logic [21:0] record);
    @(negedge clk_sdram);
    rd_req  = 1'b1;
    rd_addr = record;
    read_queue.push_back(record);
    do @(negedge clk_sdram); while (!rd_ack);
    rd_req = 1'b0;
  endtask

  // register access from the host side
  task automatic bus(input bit write, input logic [23:0] address, input logic [31:0] value,
                     output logic [31:0] data, output logic [1:0] status);
    @(negedge clk_host);
    sbus_we    = write;
    sbus_addr  = address;
    sbus_wdata = value;
    @(negedge clk_host);
    sbus_req   = 1'b1;
    do @(negedge clk_host); while (!sbus_ack);
    data   = sbus_rdata;
    status = sbus_status;
    sbus_req = 1'b0;
  endtask

  task automatic reg_write(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] status;
    bus(1'b1, address, value, data, status);
    check(status == 2'd0, $sformatf("write %h status %0d", address, status));
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] data);
    logic [1:0] status;
    bus(1'b0, address, '0, data, status);
    check(status == 2'd0, $sformatf("read %h status %0d", address, status));
  endtask

  task automatic run_test(input logic [21:0] first, input logic [22:0] records, input bit invert,
                          output logic [31:0] result, output logic [31:0] test_errors, output logic [31:0] address);
    reg_write(24'h090003, {10'd0, first});
    reg_write(24'h090004, {9'd0, records});
    reg_write(24'h090000, {23'd0, invert, 8'h01});
    do begin
      repeat (200) @(posedge clk_host);
      reg_read(24'h090000, result);
    end while (result[1]);
    reg_read(24'h090001, test_errors);
    reg_read(24'h090002, address);
  endtask

  // capture at 160 MB/s, one record per 25 cycles, beside sequential readout in other rows
  task automatic mixed_traffic(input int write_first, input int read_first);
    bit  writing = 1'b1;
    int  reads = 0;
    time start_time = $time;
    fork
      begin
        for (int r = write_first; r < write_first + 512; r++) begin
          automatic time due = $time + 25 * 8000;
          capture_write(22'(r), 8'hFF, 6);
          while ($time < due) @(negedge clk_sdram);
        end
        writing = 1'b0;
      end
      while (writing) begin
        readout_read(22'(read_first + reads % 1024));
        reads++;
      end
    join
    wait (read_queue.size() == 0 && pop_record == taken_record.size());
    $display("readout at record %0d beside a 160 MB/s capture at record %0d: %0d records in %0d cycles, %0.0f MB/s",
             read_first, write_first, reads, ($time - start_time) / 8000,
             reads * 32.0 / (real'($time - start_time) / 1.0e6));
    check(reads * 32.0 / (real'($time - start_time) / 1.0e6) > 118.0, "readout beside the capture below the Ethernet rate");
  endtask

  logic [31:0] value, test_errors, fail_address;
  logic [1:0]  status;
  int          expected_errors;

  initial begin
    expect_fault = $test$plusargs("stuck_bit");

    // register access during reset answers with the domain-in-reset status
    repeat (20) @(posedge clk_host);
    rst_host = 1'b0;
    repeat (10) @(posedge clk_host);
    bus(1'b0, 24'h090008, '0, value, status);
    check(status == 2'd1, $sformatf("status %0d while the sdram domain is in reset", status));
    @(posedge clk_sdram);
    rst_sdram = 1'b0;

    wait (init_done);
    $display("init done at %0t ps", $time);
    reg_read(24'h090008, value);
    check(value[0], "SDRAM_STATUS init done");
    bus(1'b0, 24'h090010, '0, value, status);
    check(status == 2'd2, "undefined register answers with a decode error");
    bus(1'b1, 24'h090001, 32'h5, value, status);
    check(status == 2'd2, "write to a read-only register answers with a decode error");

    // sequential records across a row boundary, then rows that miss in one bank
    for (int r = 500; r < 530; r++) capture_write(22'(r), 8'hFF, 0);
    for (int r = 0; r < 6; r++) capture_write(22'(r * 2048 + 3), 8'hFF, 0);
    // masked rewrite of two records in separate bursts, as the capture unit does
    capture_write(22'd510, 8'h0F, 1);
    capture_write(22'd510, 8'hC0, 2);
    for (int r = 500; r < 530; r++) readout_read(22'(r));
    for (int r = 0; r < 6; r++) readout_read(22'(r * 2048 + 3));

    // writes and reads interleaved, turnaround both ways
    fork
      for (int r = 600; r < 640; r++) capture_write(22'(r), 8'hFF, 3);
      begin
        repeat (30) @(posedge clk_sdram);
        for (int r = 500; r < 540; r++) readout_read(22'(r % 530));
      end
    join
    repeat (100) @(posedge clk_sdram);
    for (int r = 600; r < 640; r++) readout_read(22'(r));
    repeat (100) @(posedge clk_sdram);
    check(read_queue.size() == 0, "reads outstanding");
    $display("capture port: %0d words read back, %0d wrong", words_read, readback_errors);
    if (expect_fault) check(readback_errors > 0, "planted stuck bit not seen on the capture port");

    // bus time per burst: sequential writes, sequential reads, then both at once in other rows
    begin
      time start_time;
      real per_burst;
      start_time = $time;
      for (int r = 4096; r < 5120; r++) capture_write(22'(r), 8'hFF, 5);
      wait (pop_record == taken_record.size());
      per_burst = real'($time - start_time) / 8000.0 / 1024.0;
      $display("sequential writes: %0.2f cycles per burst", per_burst);
      check(per_burst < 8.4, "sequential writes slower than 8.4 cycles per burst");
      start_time = $time;
      for (int r = 4096; r < 5120; r++) readout_read(22'(r));
      wait (read_queue.size() == 0);
      per_burst = real'($time - start_time) / 8000.0 / 1024.0;
      $display("sequential reads: %0.2f cycles per burst", per_burst);
      check(per_burst < 8.4, "sequential reads slower than 8.4 cycles per burst");
      mixed_traffic(8192, 4096);
      mixed_traffic(8704, 4098);
    end

    // memory test over 2 rows of every bank, both polarities, then a refused start
    run_test(22'd1000, 23'd2100, 1'b0, value, test_errors, fail_address);
    $display("memory test: status %h errors %0d first failing word %h", value, test_errors, fail_address);
    if (!expect_fault) begin
      check(value[2] && !value[3] && test_errors == 0, "memory test passes");
      run_test(22'h3FFF00, 23'd512, 1'b1, value, test_errors, fail_address);
      $display("memory test, inverted, across the end of memory: status %h errors %0d", value, test_errors);
      check(value[2] && !value[3] && test_errors == 0, "inverted memory test passes");
    end else begin
      // a data bit stuck at 1 fails every word whose pattern has it at 0
      expected_errors = 0;
      for (int w = 1000 * 8; w < 3100 * 8; w++) if (!w[5]) expected_errors++;
      check(value[3] && test_errors == expected_errors && fail_address == 25'd8000,
            $sformatf("planted stuck bit: %0d errors, %0d expected", test_errors, expected_errors));
    end

    capture_armed = 1'b1;
    repeat (10) @(posedge clk_sdram);
    reg_write(24'h090000, 32'h1);
    reg_read(24'h090000, value);
    check(value[4] && !value[1], $sformatf("start refused while a capture is armed (status %h)", value));
    capture_armed = 1'b0;

    // the capture port still works after the test gave it back
    capture_write(22'd77, 8'hFF, 4);
    readout_read(22'd77);
    repeat (40) @(posedge clk_sdram);

    reg_read(24'h090009, value);
    $display("refreshes %0d, longest gap seen by the memory %0t ps", value, memory.refresh_gap_max);
    check(value > 0 && value == memory.refreshes, $sformatf("refresh count %0d, memory saw %0d", value, memory.refreshes));
    reg_read(24'h09000A, value);
    $display("longest refresh interval %0d cycles", value);
    check(value != 0 && value <= 976, "longest refresh interval within 7.8125 us");

    check(memory.errors == 0, $sformatf("%0d memory rule errors", memory.errors));
    if (errors == 0) $display("PASS tb_sdram_smoke");
    else $display("FAIL tb_sdram_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL tb_sdram_smoke: time-out");
    $finish;
  end

endmodule
