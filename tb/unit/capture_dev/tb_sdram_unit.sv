`timescale 1ns/1ps

module tb_sdram_unit;

  localparam real PERIOD = 8.0;

  // clocks, the pin clock 180 degrees after clk_sdram
  logic clk_sdram = 1'b0;
  logic sdram_pin_clk = 1'b1;
  logic clk_host = 1'b0;
  logic rst_sdram = 1'b1;
  logic rst_host = 1'b1;

  always #(PERIOD / 2) clk_sdram = ~clk_sdram;
  always #(PERIOD / 2) sdram_pin_clk = ~sdram_pin_clk;
  initial begin
    #1.3;
    forever #(PERIOD / 2) clk_host = ~clk_host;
  end

  // board: clock flight to the memories, data flight back set in the models
  real clock_flight = 0.5;
  logic        sdram_clk, chip_clk;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  initial void'($value$plusargs("clock_flight=%f", clock_flight));
  always @(sdram_clk) chip_clk <= #(clock_flight) sdram_clk;

  // register bus
  logic        sbus_req = 1'b0, sbus_we = 1'b0;
  logic [23:0] sbus_addr = '0;
  logic [31:0] sbus_wdata = '0;
  logic        sbus_ack;
  logic [31:0] sbus_rdata;
  logic [1:0]  sbus_status;

  // ports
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

  dbf_sdram dut (
    .clk_sdram, .rst_sdram, .sdram_pin_clk, .clk_host, .rst_host,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq,
    .sbus_req, .sbus_we, .sbus_addr, .sbus_wdata, .sbus_ack, .sbus_rdata, .sbus_status,
    .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data,
    .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data,
    .capture_armed, .init_done, .refresh_count
  );

  sdram_model #(.NAME("sdram_low")) chip_low (
    .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[1:0]), .dq(sdram_dq[15:0])
  );

  sdram_model #(.NAME("sdram_high")) chip_high (
    .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[3:2]), .dq(sdram_dq[31:16])
  );

  int trace = -1;

  // expected contents by record, words never written are not checked
  logic [7:0][31:0] expected [int];
  logic [7:0]       known [int];
  int               errors = 0;
  int               words_checked = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("%.1f ns error: %s", $realtime, text);
  endtask

  function automatic logic [31:0] data_word(input int record, input int word, input int pass);
    return 32'(record * 32'h9E3779B1 + word * 32'h01000193 + pass * 32'h7F4A7C15) ^ 32'hA5A5_0000;
  endfunction

  // write port: requests queue behind each other, the data of every record is in the fifo first. The
  // head moves with a non-blocking update, so the controller samples wr_data of the cycle it pops
  logic [31:0] write_words [int];
  int          write_head = 0;
  int          write_tail = 0;
  int          writes_acked = 0;
  int          words_popped = 0;

  assign wr_data = write_words.exists(write_head) ? write_words[write_head] : 32'hDEAD_BEEF;

  always @(posedge clk_sdram) if (wr_pop) begin
    if (write_head == write_tail) error("write data popped from an empty fifo");
    else write_words.delete(write_head);
    write_head <= write_head + 1;
    words_popped++;
  end

  task automatic write_record(input int record, input logic [7:0] mask, input int pass);
    logic [7:0][31:0] words;
    for (int w = 0; w < 8; w++) begin
      words[w] = data_word(record, w, pass);
      write_words[write_tail] = words[w];
      write_tail++;
    end
    wr_req = 1'b1;
    wr_addr = 22'(record);
    wr_mask = mask;
    do begin
      @(posedge clk_sdram);
      #1;
    end while (!wr_ack);
    wr_req = 1'b0;
    if (record == trace) $display("%.1f ns write record %0d mask %h pass %0d acked", $realtime, record, mask, pass);
    if (!expected.exists(record)) begin
      expected[record] = '0;
      known[record] = '0;
    end
    for (int w = 0; w < 8; w++)
      if (mask[w]) begin
        expected[record][w] = words[w];
        known[record][w] = 1'b1;
      end
    writes_acked++;
  endtask

  // read port: the requester has room for every word it asked for
  // each read is checked against the contents when it was taken
  typedef struct {
    int               record;
    logic [7:0][31:0] words;
    logic [7:0]       valid;
  } read_entry_t;

  read_entry_t read_queue [$];
  int          reads_acked = 0;
  int          read_words = 0;
  int          read_word_index = 0;
  realtime     last_read_word = 0.0;

  always @(posedge clk_sdram) if (rd_valid) begin
    if (read_queue.size() == 0) error("read data with no read outstanding");
    else begin
      read_entry_t entry;
      entry = read_queue[0];
      if (entry.valid[read_word_index]) begin
        words_checked++;
        if (rd_data !== entry.words[read_word_index])
          error($sformatf("record %0d word %0d read %h, expected %h", entry.record, read_word_index, rd_data,
                          entry.words[read_word_index]));
      end
      read_word_index++;
      if (read_word_index == 8) begin
        read_word_index = 0;
        void'(read_queue.pop_front());
      end
    end
    read_words++;
    last_read_word = $realtime;
  end

  task automatic read_record(input int record);
    rd_req = 1'b1;
    rd_addr = 22'(record);
    do begin
      @(posedge clk_sdram);
      #1;
    end while (!rd_ack);
    rd_req = 1'b0;
    if (record == trace) $display("%.1f ns read record %0d acked", $realtime, record);
    if (known.exists(record)) read_queue.push_back('{record, expected[record], known[record]});
    else read_queue.push_back('{record, '0, '0});
    reads_acked++;
  endtask

  task automatic drain_reads();
    int timeout = 0;
    while (read_queue.size() != 0 && timeout < 10000) begin
      @(posedge clk_sdram);
      timeout++;
    end
    if (read_queue.size() != 0) error($sformatf("%0d reads never returned", read_queue.size()));
    #1;
  endtask

  task automatic drain_writes();
    int timeout = 0;
    while (write_head != write_tail && timeout < 10000) begin
      @(posedge clk_sdram);
      timeout++;
    end
    if (write_head != write_tail) error($sformatf("%0d write words never popped", write_tail - write_head));
    #1;
  endtask

  // pops and read words come in unbroken runs of whole records
  int pop_run = 0, read_run = 0;

  always @(posedge clk_sdram) begin
    if (wr_pop) pop_run++;
    else begin
      if (pop_run % 8 != 0) error($sformatf("run of %0d write pops", pop_run));
      pop_run = 0;
    end
    if (rd_valid) read_run++;
    else begin
      if (read_run % 8 != 0) error($sformatf("run of %0d read words", read_run));
      read_run = 0;
    end
  end

  // register access on clk_host
  task automatic register_access(input bit write, input logic [23:0] address, input logic [31:0] value,
                                 output logic [31:0] result, output logic [1:0] status);
    @(posedge clk_host);
    #1;
    sbus_we = write;
    sbus_addr = address;
    sbus_wdata = value;
    @(posedge clk_host);
    #1;
    sbus_req = 1'b1;
    do begin
      @(posedge clk_host);
      #1;
    end while (!sbus_ack);
    result = sbus_rdata;
    status = sbus_status;
    sbus_req = 1'b0;
    sbus_we = 1'b0;
  endtask

  // the tests
  string test = "sequential";
  int    records = 8192;
  int    seed = 1;

  function automatic real bandwidth(input int bytes, input realtime start, input realtime stop);
    return stop > start ? real'(bytes) / (stop - start) * 1.0e3 : 0.0;
  endfunction

  task automatic sequential_test();
    realtime start;
    start = $realtime;
    for (int r = 0; r < records; r++) write_record(r, 8'hFF, 0);
    drain_writes();
    $display("sequential writes: %0d records, %.1f MB/s", records,
             bandwidth(records * 32, start, $realtime));

    // address mapping in the memories: bank r[1:0], row r[21:9], column of word 0 r[8:2] x 8
    for (int r = 0; r < records; r += 7) begin
      int index;
      index = (r % 4) * 8388608 + (r / 512) * 1024 + ((r / 4) % 128) * 8;
      for (int k = 0; k < 8; k++) begin
        words_checked++;
        if ({chip_high.memory[index + k], chip_low.memory[index + k]} !== data_word(r, k, 0))
          error($sformatf("record %0d word %0d not at bank %0d row %0d column %0d", r, k, r % 4, r / 512,
                          ((r / 4) % 128) * 8 + k));
      end
    end
    start = $realtime;
    for (int r = 0; r < records; r++) read_record(r);
    drain_reads();
    $display("sequential reads: %0d records, %.1f MB/s", records, bandwidth(records * 32, start, last_read_word));
  endtask

  // random addresses over the whole memory, masks, and reads of records written at least a while ago
  task automatic random_test();
    int written [$];
    void'($urandom(seed));
    for (int n = 0; n < records; n++) begin
      int choice = $urandom_range(0, 9);
      if (choice < 5 || written.size() < 16) begin
        int record;
        logic [7:0] mask;
        // full records to new and written addresses, masked ones over written records so the masked
        // words are known and checked
        record = (choice == 0 || choice >= 3) && written.size() != 0 ? written[$urandom_range(0, written.size() - 1)]
                                                                  : int'($urandom_range(0, 4194303));
        mask = choice < 3 ? 8'hFF : 8'($urandom);
        write_record(record, mask, n);
        written.push_back(record);
      end else begin
        int pick = $urandom_range(0, written.size() - 9);
        read_record(written[pick]);
      end
    end
    drain_writes();
    drain_reads();
    for (int i = 0; i < written.size(); i++) read_record(written[i]);
    drain_reads();
  endtask

  // capture-rate writes in one process and reads as fast as they go in another, over refreshes
  task automatic stream_test();
    realtime start, stop;
    int      reads_before, written_before;
    for (int r = 0; r < 4096; r++) write_record(r, 8'hFF, 1);
    drain_writes();
    reads_before = reads_acked;
    written_before = writes_acked;
    start = $realtime;
    fork
      begin
        // one record per 200 ns is 160 MB/s
        for (int r = 4096; r < 4096 + records; r++) begin
          realtime due = start + (r - 4096) * 200.0;
          if ($realtime < due) #(due - $realtime);
          write_record(r, 8'hFF, 1);
        end
      end
      begin
        int r = 0;
        while (writes_acked - written_before < records) begin
          read_record(r);
          r = (r + 1) % 4096;
        end
      end
    join
    drain_reads();
    drain_writes();
    stop = $realtime;
    $display("streaming: %0d refreshes, writes %.1f MB/s, reads beside them %.1f MB/s over %.1f us",
             refresh_count, bandwidth((writes_acked - written_before) * 32, start, stop),
             bandwidth((reads_acked - reads_before) * 32, start, stop), (stop - start) / 1000.0);
  endtask

  // every record in a new row of bank 0, so no access can overlap the one before
  task automatic row_miss_test();
    realtime start;
    start = $realtime;
    for (int r = 0; r < records; r++) write_record(r * 2048 % 4194304, 8'hFF, 4);
    drain_writes();
    $display("row misses in one bank, writes: %0d records, %.1f MB/s", records,
             bandwidth(records * 32, start, $realtime));
    start = $realtime;
    for (int r = 0; r < records; r++) read_record(r * 2048 % 4194304);
    drain_reads();
    $display("row misses in one bank, reads: %0d records, %.1f MB/s", records,
             bandwidth(records * 32, start, last_read_word));
  endtask

  // writes as fast as they go, over refreshes
  task automatic write_rate_test();
    realtime start;
    start = $realtime;
    for (int r = 0; r < records; r++) write_record(r * 3 % 4194304, 8'hFF, 2);
    drain_writes();
    $display("write rate: %0d records, %0d refreshes, %.1f MB/s", records, refresh_count,
             bandwidth(records * 32, start, $realtime));
    start = $realtime;
    for (int r = 0; r < records; r++) read_record(r * 3 % 4194304);
    drain_reads();
    $display("read rate: %0d records, %.1f MB/s", records, bandwidth(records * 32, start, last_read_word));
  endtask

  // memory test engine through the register bus
  localparam logic [23:0] SDRAM_TEST = 24'h090000, SDRAM_TEST_ERRORS = 24'h090001, SDRAM_TEST_ADDRESS = 24'h090002;
  localparam logic [23:0] SDRAM_TEST_FIRST = 24'h090003, SDRAM_TEST_RECORDS = 24'h090004;
  localparam logic [23:0] SDRAM_STATUS = 24'h090008, SDRAM_REFRESH_MAX = 24'h09000A;

  function automatic logic [31:0] test_pattern(input logic [24:0] word, input bit inverted);
    logic [31:0] value = {word[6:0] ^ word[24:18], word};
    return inverted ? ~value : value;
  endfunction

  task automatic write_register(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] unused_data;
    logic [1:0]  status;
    register_access(1'b1, address, value, unused_data, status);
    if (status != 2'd0) error($sformatf("write of %h to %h returned status %0d", value, address, status));
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    logic [1:0] status;
    register_access(1'b0, address, '0, value, status);
    if (status != 2'd0) error($sformatf("read of %h returned status %0d", address, status));
  endtask

  // runs one memory test and returns SDRAM_TEST, the error count and the first failing address
  task automatic memory_test(input int first, input int count, input bit inverted, output logic [31:0] result,
                             output logic [31:0] failures, output logic [31:0] address);
    realtime start;
    string   polarity;
    write_register(SDRAM_TEST_FIRST, 32'(first));
    write_register(SDRAM_TEST_RECORDS, 32'(count));
    start = $realtime;
    write_register(SDRAM_TEST, {23'd0, inverted, 8'h01});
    do begin
      #10us;
      read_register(SDRAM_TEST, result);
    end while (result[1]);
    read_register(SDRAM_TEST_ERRORS, failures);
    read_register(SDRAM_TEST_ADDRESS, address);
    polarity = inverted ? ", inverted" : "";
    $display("memory test of %0d records from %0d%s: status %h, %0d errors, first at word %h, %.1f us",
             count, first, polarity, result, failures, address, ($realtime - start) / 1000.0);
  endtask

  // the engine over a range with and without a stuck bit, refused while a capture is armed
  task automatic memtest_test();
    logic [31:0] result, failures, address, status;
    logic [24:0] stuck_word;
    logic [31:0] good_value;
    int          stuck_bit, first, index;
    bit          planted;
    stuck_word = '0;
    stuck_bit = 0;
    planted = $value$plusargs("stuck_word=%h", stuck_word) != 0;
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    first = int'(stuck_word[24:3]) - records / 2;
    if (first < 0) first += 4194304;

    // the planted bit holds the opposite of its value in the pattern, in the memory of its half word
    if (planted) begin
      good_value = test_pattern(stuck_word, 1'b0);
      index = int'(stuck_word[4:3]) * 8388608 + int'(stuck_word[24:12]) * 1024 + int'(stuck_word[11:5]) * 8 +
              int'(stuck_word[2:0]);
      if (stuck_bit < 16) begin
        chip_low.stuck_index = index;
        chip_low.stuck_bit = stuck_bit;
        chip_low.stuck_value = int'(!good_value[stuck_bit]);
      end else begin
        chip_high.stuck_index = index;
        chip_high.stuck_bit = stuck_bit - 16;
        chip_high.stuck_value = int'(!good_value[stuck_bit]);
      end
      $display("bit %0d of word %h stuck at %0d, memory index %0d", stuck_bit, stuck_word, !good_value[stuck_bit], index);
    end

    // reset values and decode errors
    begin
      logic [31:0] value;
      logic [1:0]  code;
      read_register(SDRAM_TEST_RECORDS, value);
      if (value != 32'd4194304) error($sformatf("SDRAM_TEST_RECORDS resets to %0d", value));
      register_access(1'b0, 24'h090005, '0, value, code);
      if (code != 2'd2) error($sformatf("read of an unused offset returned status %0d", code));
      register_access(1'b1, SDRAM_TEST_ERRORS, 32'h5, value, code);
      if (code != 2'd2) error($sformatf("write to SDRAM_TEST_ERRORS returned status %0d", code));
    end

    // refused while armed
    capture_armed = 1'b1;
    repeat (20) @(posedge clk_sdram);
    write_register(SDRAM_TEST, 32'h1);
    read_register(SDRAM_TEST, result);
    if (!result[4] || result[1]) error($sformatf("test started while a capture was armed, SDRAM_TEST %h", result));
    read_register(SDRAM_STATUS, status);
    if (status[2:0] != 3'b101) error($sformatf("SDRAM_STATUS %h while armed", status));
    capture_armed = 1'b0;
    repeat (20) @(posedge clk_sdram);

    // both polarities over the range, which must be clean unless a bit is planted
    memory_test(first, records, 1'b0, result, failures, address);
    if (planted) begin
      if (!result[2] || !result[3] || failures == 0 || address[24:0] != stuck_word)
        error($sformatf("planted bit %0d of word %h not reported: status %h, %0d errors, address %h", stuck_bit,
                        stuck_word, result, failures, address));
      else $display("planted bit %0d of word %h found at %h", stuck_bit, stuck_word, address[24:0]);
    end else begin
      if (!result[2] || result[3] || failures != 0) error("memory test failed on a good memory");
      memory_test(first, records, 1'b1, result, failures, address);
      if (!result[2] || result[3] || failures != 0) error("inverted memory test failed on a good memory");
    end
    words_checked += 2 * records * 8;

    // a capture armed during a test aborts it
    if (!planted) begin
      write_register(SDRAM_TEST_FIRST, 32'd0);
      write_register(SDRAM_TEST_RECORDS, 32'd0);
      write_register(SDRAM_TEST, 32'h1);
      #20us;
      capture_armed = 1'b1;
      do begin
        #2us;
        read_register(SDRAM_TEST, result);
      end while (result[1]);
      if (!result[5] || result[3]) error($sformatf("test not aborted by an armed capture, SDRAM_TEST %h", result));
      else $display("memory test aborted by an armed capture, SDRAM_TEST %h", result);
      capture_armed = 1'b0;
      repeat (20) @(posedge clk_sdram);
    end

    // the ports work after a test
    for (int r = 0; r < 64; r++) write_record(r, 8'hFF, 3);
    drain_writes();
    for (int r = 0; r < 64; r++) read_record(r);
    drain_reads();
    read_register(SDRAM_REFRESH_MAX, status);
    $display("longest refresh interval %0d cycles", status);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace));
    $display("test %s, %0d records, seed %0d", test, records, seed);
    repeat (4) @(posedge clk_sdram);
    rst_sdram <= 1'b0;
    rst_host <= 1'b0;
    fork
      begin
        wait (init_done);
        $display("%.1f ns initialization done", $realtime);
      end
      begin
        #1.0ms;
        error("no init_done");
      end
    join_any
    disable fork;
    repeat (8) @(posedge clk_sdram);

    // requests change 1 ns after a clock edge, clear of the sampling edge
    #1;
    case (test)
      "sequential": sequential_test();
      "random": random_test();
      "stream": stream_test();
      "write_rate": write_rate_test();
      "memtest": memtest_test();
      "row_miss": row_miss_test();
      "mixed": begin
        random_test();
        records = records / 2;
        stream_test();
      end
      default: error($sformatf("unknown test %s", test));
    endcase

    repeat (50) @(posedge clk_sdram);
    if (words_popped != 8 * writes_acked)
      error($sformatf("%0d words popped for %0d records written", words_popped, writes_acked));
    $display("records written %0d, read %0d, words checked %0d, refreshes %0d, errors %0d, model errors %0d and %0d",
             writes_acked, reads_acked, words_checked, refresh_count, errors, chip_low.errors, chip_high.errors);
    if (errors == 0 && chip_low.errors == 0 && chip_high.errors == 0 && (words_checked > 0 || test == "memtest"))
      $display("PASS %s", test);
    else
      $display("FAIL %s", test);
    $finish;
  end

endmodule
