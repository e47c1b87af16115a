module tb_capture_smoke;

  import dbf_pkg::*;

  localparam int MEMORY_RECORDS = 3000;
  localparam int BUS_OFFSET     = 7;
  localparam int N_LINES        = 6;
  localparam int LENGTH         = 1100;

  // clocks: clk_host has its own phase against clk_sdram
  logic clk_proc = 1'b0, clk_sdram = 1'b0, clk_host = 1'b0;
  logic rst_proc = 1'b1, rst_sdram = 1'b1, rst_host = 1'b1;

  always #5 clk_proc = ~clk_proc;
  always #4 clk_sdram = ~clk_sdram;
  initial begin
    #1.3;
    forever #4 clk_host = ~clk_host;
  end

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] h;
    h = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    return h ^ (h >> 12);
  endfunction

  // dut
  logic        xreg_req = 1'b0, xreg_we = 1'b0, xreg_ack;
  logic [7:0]  xreg_addr = '0;
  logic [31:0] xreg_wdata = '0, xreg_rdata;
  logic [1:0]  xreg_status;

  logic        ebh_valid = 1'b0, ebv_valid = 1'b0;
  logic [3:0]  ebh_index = '0, ebv_index = '0;
  logic [15:0] ebh_i = '0, ebh_q = '0, ebv_i = '0, ebv_q = '0;
  logic [8:0]  ebh_addr = '0, ebv_addr = '0;
  logic        bth_valid = 1'b0, btv_valid = 1'b0;
  logic [2:0]  bth_beam = '0, btv_beam = '0;
  logic [8:0]  bth_addr = '0, btv_addr = '0;
  logic [31:0] bth_data = '0, btv_data = '0;
  logic        fbh_valid = 1'b0, fbh_first = 1'b0, fbv_valid = 1'b0, fbv_first = 1'b0;
  logic [15:0] fbh_data = '0, fbv_data = '0;
  logic        line_start = 1'b0, line_trigger = 1'b0, line_end_valid = 1'b0;
  line_ctx_t   line_ctx = '0;
  logic [31:0] line_sample = '0;
  logic [3:0]  line_end_mask = '0;
  logic [15:0] line_end_flags = '0;
  logic        capture_armed;

  logic        wr_req, wr_ack = 1'b0, wr_pop = 1'b0;
  logic [21:0] wr_addr;
  logic [7:0]  wr_mask;
  logic [31:0] wr_data;

  logic        ro_start = 1'b0, ro_busy, ro_valid, ro_last, ro_drop, ro_ready = 1'b0;
  logic [24:0] ro_address = '0;
  logic [25:0] ro_words = '0, ro_words_sent;
  logic [31:0] ro_data;
  logic        rd_req, rd_ack = 1'b0, rd_valid = 1'b0;
  logic [21:0] rd_addr;
  logic [31:0] rd_data = '0;

  dbf_capture #(.MEMORY_RECORDS(MEMORY_RECORDS)) dut (.*);

  dbf_readout u_readout (.*);

  // stimulus time base
  int cycle = 0;

  always @(posedge clk_proc) if (!rst_proc) cycle <= cycle + 1;

  // element buses, V four cycles behind H
  always @(posedge clk_proc) begin
    int k, x, e;
    k = cycle - BUS_OFFSET;
    ebh_valid <= 1'b0;
    ebv_valid <= 1'b0;
    if (k >= 0) begin
      x = k / 20;
      e = k % 20;
      if (e < 16) begin
        ebh_valid <= 1'b1;
        ebh_index <= 4'(e);
        ebh_addr  <= 9'(x);
        {ebh_i, ebh_q} <= mix(32'h100 + 32'(e), 32'(x));
      end
      if (e >= 4) begin
        ebv_valid <= 1'b1;
        ebv_index <= 4'(e - 4);
        ebv_addr  <= 9'(x);
        {ebv_i, ebv_q} <= mix(32'h110 + 32'(e - 4), 32'(x));
      end
    end
  end

  // beam taps, at the beamformer latency
  always @(posedge clk_proc) begin
    int kh, kv;
    kh = cycle - BUS_OFFSET - 28;
    kv = cycle - BUS_OFFSET - 32;
    bth_valid <= kh >= 0 && kh % 20 < 8;
    btv_valid <= kv >= 0 && kv % 20 < 8;
    if (kh >= 0 && kh % 20 < 8) begin
      bth_beam <= 3'(kh % 20);
      bth_addr <= 9'(kh / 20);
      bth_data <= mix(32'h200 + 32'(kh % 20), 32'(kh / 20));
    end
    if (kv >= 0 && kv % 20 < 8) begin
      btv_beam <= 3'(kv % 20);
      btv_addr <= 9'(kv / 20);
      btv_data <= mix(32'h208 + 32'(kv % 20), 32'(kv / 20));
    end
  end

  // line schedule: sample B of each line and its line start
  int b_of [N_LINES] = '{40, 1290, 2540, 3790, 5040, 6090};
  int start_of [N_LINES];
  logic [15:0] dwell_of [N_LINES] = '{16'd7, 16'd7, 16'd8, 16'd9, 16'd9, 16'd9};
  logic        trigger_of [N_LINES] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};

  initial begin
    for (int n = 0; n < N_LINES; n++) start_of[n] = BUS_OFFSET + 20 * b_of[n] - 330;
  end

  int line_log;

  always @(posedge clk_proc) begin
    line_start     <= 1'b0;
    line_end_valid <= 1'b0;
    for (int n = 0; n < N_LINES; n++) begin
      if (cycle == start_of[n]) begin
        line_start             <= 1'b1;
        line_trigger           <= trigger_of[n];
        line_sample            <= 32'(b_of[n]);
        line_ctx               <= '0;
        line_ctx.prt_count     <= 32'(1000 + n);
        line_ctx.dwell         <= dwell_of[n];
        line_ctx.link_mask     <= 4'(n);
        line_ctx.window_start  <= 7'(n * 10);
      end
      if (cycle == start_of[n] + 30000) begin
        line_end_valid <= 1'b1;
        line_end_mask  <= 4'(n) | 4'b1000;
        line_end_flags <= 16'(n * 3 + 1);
      end
    end
  end

  // gate frame streams: line-start frame, 1,024 gate frames, line-end frame
  always @(posedge clk_proc) begin
    int p, w, g, b;
    fbh_valid <= 1'b0;
    fbh_first <= 1'b0;
    for (int n = 0; n < N_LINES; n++) begin
      p = (cycle - (start_of[n] + T_GATE0 - 20)) / 20;
      w = (cycle - (start_of[n] + T_GATE0 - 20)) % 20;
      if (cycle >= start_of[n] + T_GATE0 - 20 && p <= N_GATES + 1 && w < 17) begin
        g = p - 1;
        b = (w - 1) / 2;
        fbh_valid <= 1'b1;
        fbh_first <= w == 0;
        if (p == 0) fbh_data <= w == 0 ? {FRAME_LINE_START, 12'd0} : 16'(w);
        else if (p == N_GATES + 1) fbh_data <= w == 0 ? {FRAME_LINE_END, 12'd0} : 16'(w);
        else if (w == 0) fbh_data <= {FRAME_GATE, 2'b00, 10'(g)};
        else if (w % 2 == 1) fbh_data <= 16'((mix(32'h300 + 32'(16 * n + b), 32'(g)) >> 16));
        else fbh_data <= 16'(mix(32'h300 + 32'(16 * n + b), 32'(g)));
      end
    end
  end

  always @(posedge clk_proc) begin
    int p, w, g, b;
    fbv_valid <= 1'b0;
    fbv_first <= 1'b0;
    for (int n = 0; n < N_LINES; n++) begin
      p = (cycle - (start_of[n] + T_GATE0 - 20)) / 20;
      w = (cycle - (start_of[n] + T_GATE0 - 20)) % 20;
      if (cycle >= start_of[n] + T_GATE0 - 20 && p <= N_GATES + 1 && w < 17) begin
        g = p - 1;
        b = (w - 1) / 2;
        fbv_valid <= 1'b1;
        fbv_first <= w == 0;
        if (p == 0) fbv_data <= w == 0 ? {FRAME_LINE_START, 12'd1} : 16'(w);
        else if (p == N_GATES + 1) fbv_data <= w == 0 ? {FRAME_LINE_END, 12'd1} : 16'(w);
        else if (w == 0) fbv_data <= {FRAME_GATE, 2'b00, 10'(g)};
        else if (w % 2 == 1) fbv_data <= 16'((mix(32'h300 + 32'(16 * n + 8 + b), 32'(g)) >> 16));
        else fbv_data <= 16'(mix(32'h300 + 32'(16 * n + 8 + b), 32'(g)));
      end
    end
  end

  // memory stand-in, unwritten words read as a fill pattern
  int unsigned memory [int];
  bit          stall = 1'b0;

  function automatic logic [31:0] fill(input int address);
    return 32'hF000_0000 ^ 32'(address);
  endfunction

  // the testbench side of every handshake moves on the falling edge; like the controller, the
  // stand-in takes the next write while the words of the one before are still being popped
  int          pop_address [$];
  logic [7:0]  pop_mask [$];
  int          since_ack = 0;
  bit          reading = 1'b0;
  int          read_address;

  initial begin
    int address;
    @(negedge rst_sdram);
    forever begin
      @(negedge clk_sdram);
      wr_ack = 1'b0;
      rd_ack = 1'b0;
      since_ack++;
      if (wr_req && !stall && pop_address.size() < 2 && since_ack > 1) begin
        pop_address.push_back(int'(wr_addr) * 8);
        pop_mask.push_back(wr_mask);
        wr_ack = 1'b1;
        since_ack = 0;
      end else if (rd_req && !wr_req && pop_address.size() == 0 && !reading && since_ack > 1) begin
        read_address = int'(rd_addr) * 8;
        rd_ack = 1'b1;
        since_ack = 0;
        reading = 1'b1;
      end
    end
  end

  initial begin
    @(negedge rst_sdram);
    forever begin
      @(negedge clk_sdram);
      wr_pop = 1'b0;
      if (pop_address.size() != 0 && since_ack >= 2) begin
        for (int k = 0; k < 8; k++) begin
          wr_pop = 1'b1;
          if (pop_mask[0][k]) memory[pop_address[0] + k] = wr_data;
          @(negedge clk_sdram);
        end
        wr_pop = 1'b0;
        void'(pop_address.pop_front());
        void'(pop_mask.pop_front());
      end
    end
  end

  initial begin
    @(negedge rst_sdram);
    forever begin
      @(negedge clk_sdram);
      if (reading) begin
        repeat (9) @(negedge clk_sdram);
        for (int k = 0; k < 8; k++) begin
          rd_valid = 1'b1;
          rd_data  = memory.exists(read_address + k) ? memory[read_address + k] : fill(read_address + k);
          @(negedge clk_sdram);
        end
        rd_valid = 1'b0;
        reading  = 1'b0;
      end
    end
  end

  // register access
  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge clk_proc);
    xreg_req   = 1'b1;
    xreg_we    = we;
    xreg_addr  = addr;
    xreg_wdata = data;
    @(negedge clk_proc);
    xreg_req = 1'b0;
    while (!xreg_ack) @(negedge clk_proc);
    value = xreg_rdata;
    if (xreg_status != BUS_OK) begin
      $display("FAIL register %02x status %0d", addr, xreg_status);
      failures++;
    end
  endtask

  // readout: check every datagram against the memory stand-in
  int failures = 0;
  int datagrams = 0;

  task automatic readout(input int first_word, input int words);
    int expect_address, count, index;
    @(negedge clk_host);
    ro_address = 25'(first_word);
    ro_words   = 26'(words);
    ro_start   = 1'b1;
    @(negedge clk_host);
    ro_start = 1'b0;
    expect_address = first_word;
    index = 0;
    count = 0;
    forever begin
      @(negedge clk_host);
      if (!ro_busy && !ro_valid) break;
      // let the transmit side pause now and then
      ro_ready = ($urandom % 8) != 0;
      if (ro_valid && ro_ready) begin
        if (index == 0) begin
          if (ro_data != 32'(expect_address)) begin
            $display("FAIL datagram %0d address %08x, expected %08x", datagrams, ro_data, expect_address);
            failures++;
          end
        end else if (index == 1) begin
          count = int'(ro_data);
          if (count != ((words - (expect_address - first_word)) > 256 ? 256 : words - (expect_address - first_word))) begin
            $display("FAIL datagram %0d count %0d", datagrams, count);
            failures++;
          end
        end else begin
          int a;
          a = expect_address + index - 2;
          if (ro_data != (memory.exists(a) ? memory[a] : fill(a))) begin
            $display("FAIL readout word %0d: %08x", a, ro_data);
            failures++;
          end
        end
        if (ro_last != (index >= 2 && index == count + 1)) begin
          $display("FAIL ro_last at word %0d of datagram %0d", index, datagrams);
          failures++;
        end
        index++;
        if (ro_last) begin
          expect_address += count;
          datagrams++;
          index = 0;
        end
      end
    end
    ro_ready = 1'b0;
    if (expect_address != first_word + words || ro_words_sent != 26'(words)) begin
      $display("FAIL readout ended at %0d with %0d words sent, expected %0d", expect_address, ro_words_sent, words);
      failures++;
    end
  endtask

  // readout cut by an sdram reset in its second datagram: the datagram must end in a drop word
  task automatic readout_cut(input int words);
    int index, drops, sent_datagrams;
    bit cut;
    @(negedge clk_host);
    ro_address = '0;
    ro_words   = 26'(words);
    ro_start   = 1'b1;
    @(negedge clk_host);
    ro_start = 1'b0;
    index = 0;
    drops = 0;
    sent_datagrams = 0;
    cut = 1'b0;
    forever begin
      @(negedge clk_host);
      if (cut && !ro_busy && !ro_valid) break;
      ro_ready = ($urandom % 8) != 0;
      if (ro_valid && ro_ready) begin
        if (ro_drop && !ro_last) begin
          $display("FAIL drop word without last");
          failures++;
        end
        index++;
        if (ro_last) begin
          if (ro_drop) drops++;
          else sent_datagrams++;
          index = 0;
        end
        if (!cut && sent_datagrams == 1 && index == 100) begin
          cut = 1'b1;
          fork
            begin
              @(posedge clk_sdram);
              rst_sdram <= 1'b1;
              repeat (16) @(posedge clk_sdram);
              rst_sdram <= 1'b0;
            end
          join_none
        end
      end
    end
    ro_ready = 1'b0;
    if (drops != 1 || sent_datagrams != 1 || ro_words_sent >= 26'(words)) begin
      $display("FAIL cut readout: %0d whole datagrams, %0d dropped, %0d words sent", sent_datagrams, drops,
               ro_words_sent);
      failures++;
    end else $display("cut readout: datagram 2 closed by a drop word after %0d words", ro_words_sent);
  endtask

  // sequence
  string dir;
  bit    loss;
  logic [31:0] value;

  initial begin
    int file;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir=");
    loss = $test$plusargs("loss");
    repeat (20) @(posedge clk_proc);
    rst_sdram <= 1'b0;
    rst_host  <= 1'b0;
    repeat (5) @(posedge clk_proc);
    rst_proc <= 1'b0;
    repeat (20) @(posedge clk_proc);

    // slots 0 to 7: H element 0, H element 3, V element 4, H beam 1, compressed H 0,
    // V element 15, compressed V 6, V beam 7
    reg_access(1'b1, 8'h01, 32'h21140300, value);
    reg_access(1'b1, 8'h02, 32'h2F3E1F30, value);
    reg_access(1'b1, 8'h03, 32'(LENGTH), value);
    reg_access(1'b1, 8'h04, 32'h00010009, value);
    reg_access(1'b1, 8'h05, 32'd1, value);
    reg_access(1'b1, 8'h00, 32'h0000000B, value);
    reg_access(1'b0, 8'h06, 32'd0, value);
    if (value[0] !== 1'b1 || capture_armed !== 1'b1) begin
      $display("FAIL not armed, status %08x", value);
      failures++;
    end

    // in the loss run the memory stops taking writes for 60 us during line 3
    if (loss) begin
      while (cycle < start_of[3] + 12000) @(posedge clk_proc);
      stall = 1'b1;
      while (cycle < start_of[3] + 18000) @(posedge clk_proc);
      stall = 1'b0;
    end

    // readout of the first region while line 4 is written
    while (cycle < start_of[4] + 8000) @(posedge clk_proc);
    if (!loss) readout(0, 8 * (LENGTH + 1));

    while (cycle < start_of[N_LINES - 1] + 32000) @(posedge clk_proc);
    reg_access(1'b0, 8'h06, 32'd0, value);
    file = $fopen({dir, "/registers.txt"}, "w");
    $fwrite(file, "status %08x\n", value);
    reg_access(1'b0, 8'h07, 32'd0, value);
    $fwrite(file, "write_pointer %08x\n", value);
    reg_access(1'b0, 8'h08, 32'd0, value);
    $fwrite(file, "lines %08x\n", value);
    reg_access(1'b0, 8'h09, 32'd0, value);
    $fwrite(file, "lost %08x\n", value);
    $fwrite(file, "armed_out %0d\n", capture_armed);
    $fclose(file);

    if (!loss) readout(0, 8 * MEMORY_RECORDS);

    // a reset of the sdram domain in the middle of a datagram, then a whole readout again
    if (!loss) begin
      readout_cut(1024);
      repeat (200) @(posedge clk_host);
      readout(0, 8 * (LENGTH + 1));
    end

    file = $fopen({dir, "/lines.txt"}, "w");
    for (int n = 0; n < N_LINES; n++)
      $fwrite(file, "%0d %0d %0d %0d %0d %0d %0d\n", b_of[n], 1000 + n, dwell_of[n], trigger_of[n], n,
              n | 8, n * 3 + 1);
    $fclose(file);
    file = $fopen({dir, "/memory.txt"}, "w");
    foreach (memory[a]) $fwrite(file, "%0d %08x\n", a, memory[a]);
    $fclose(file);

    $display("tb_capture_smoke: %0d datagrams checked, %0d failures", datagrams, failures);
    if (failures != 0) $fatal(1, "FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
