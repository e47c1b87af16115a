`timescale 1ns/1ps
module tb_sdram_reset;

  localparam real PERIOD = 8.0;
  localparam int  HOLD_CYCLES = 19;

  // clocks, the pin clock 180 degrees after clk_sdram
  logic clk_sdram = 1'b0, sdram_pin_clk = 1'b1, clk_host = 1'b0;
  logic rst_sdram = 1'b1, rst_host = 1'b1;

  always #(PERIOD / 2) clk_sdram = ~clk_sdram;
  always #(PERIOD / 2) sdram_pin_clk = ~sdram_pin_clk;
  initial begin
    #1.3;
    forever #(PERIOD / 2) clk_host = ~clk_host;
  end

  logic        sdram_clk, chip_clk;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  always @(sdram_clk) chip_clk <= #(1.0) sdram_clk;

  logic        sbus_ack;
  logic [31:0] sbus_rdata;
  logic [1:0]  sbus_status;
  logic        wr_req = 1'b0;
  logic [21:0] wr_addr = '0;
  logic        wr_ack, wr_pop;
  logic [31:0] wr_data;
  logic        rd_req = 1'b0;
  logic [21:0] rd_addr = '0;
  logic        rd_ack, rd_valid;
  logic [31:0] rd_data;
  logic        init_done;
  logic [31:0] refresh_count;

  dbf_sdram dut (
    .clk_sdram, .rst_sdram, .sdram_pin_clk, .clk_host, .rst_host,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq,
    .sbus_req(1'b0), .sbus_we(1'b0), .sbus_addr(24'd0), .sbus_wdata(32'd0), .sbus_ack, .sbus_rdata, .sbus_status,
    .wr_req, .wr_addr, .wr_mask(8'hFF), .wr_ack, .wr_pop, .wr_data,
    .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data,
    .capture_armed(1'b0), .init_done, .refresh_count
  );

  sdram_model #(.NAME("sdram_low"), .T_BOARD(3.0)) chip_low (
    .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[1:0]), .dq(sdram_dq[15:0])
  );

  sdram_model #(.NAME("sdram_high"), .T_BOARD(3.0)) chip_high (
    .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[3:2]), .dq(sdram_dq[31:16])
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%.3f ns error: %s", $realtime, message);
    end
  endtask

  function automatic logic [31:0] pattern(input logic [21:0] record, input int word, input int pass);
    return {record[15:0], 8'(pass), 5'd0, 3'(word)} ^ 32'h5AC3_96E1;
  endfunction

  // what each word may hold: the last value written, and the one before while a write to it was cut
  logic [31:0] value_new [logic [24:0]];
  logic [31:0] value_old [logic [24:0]];

  // write port: records taken in order, words popped in order
  logic [21:0] taken_record [$];
  int          taken_pass [$];
  int          pop_word = 0;
  int          pops = 0;

  assign wr_data = taken_record.size() != 0 ? pattern(taken_record[0], pop_word, taken_pass[0]) : 32'hDEAD_BEEF;

  always @(posedge clk_sdram) begin
    if (wr_pop) begin
      pops++;
      if (taken_record.size() == 0) check(1'b0, "pop with no record taken");
      else if (pop_word == 7) begin
        pop_word <= 0;
        taken_record.pop_front();
        taken_pass.pop_front();
      end else begin
        pop_word <= pop_word + 1;
      end
    end
  end

  // the requester is reset with the domain, so whatever it had in flight is forgotten
  bit in_reset = 1'b0;

  task automatic capture_write(input logic [21:0] record, input int pass);
    if (in_reset) return;
    @(negedge clk_sdram);
    wr_req  = 1'b1;
    wr_addr = record;
    do @(negedge clk_sdram); while (!wr_ack && !in_reset);
    wr_req = 1'b0;
    if (in_reset) return;
    taken_record.push_back(record);
    taken_pass.push_back(pass);
    for (int k = 0; k < 8; k++) begin
      automatic logic [24:0] index = {record, 3'(k)};
      value_old[index] = value_new.exists(index) ? value_new[index] : 32'hX;
      value_new[index] = pattern(record, k, pass);
    end
  endtask

  // read port: records in order, each word checked against what it may hold
  logic [21:0] read_queue [$];
  int          read_word = 0;
  int          words_read = 0;
  bit          allow_old = 1'b0;

  always @(posedge clk_sdram) begin
    if (rd_valid) begin
      if (read_queue.size() == 0) check(1'b0, "read data with no read taken");
      else begin
        automatic logic [24:0] index = {read_queue[0], 3'(read_word)};
        words_read++;
        if (value_new.exists(index))
          check(rd_data == value_new[index] || (allow_old && rd_data === value_old[index]),
                $sformatf("word %h read %h, written %h before %h", index, rd_data, value_new[index], value_old[index]));
        if (read_word == 7) begin
          read_word = 0;
          read_queue.pop_front();
        end else begin
          read_word++;
        end
      end
    end
  end

  task automatic readout_read(input logic [21:0] record);
    if (in_reset) return;
    @(negedge clk_sdram);
    rd_req  = 1'b1;
    rd_addr = record;
    do @(negedge clk_sdram); while (!rd_ack && !in_reset);
    rd_req = 1'b0;
    if (!in_reset) read_queue.push_back(record);
  endtask

  task automatic settle();
    wait (read_queue.size() == 0 && taken_record.size() == 0);
    repeat (20) @(posedge clk_sdram);
  endtask

  // soft reset as dbf_clocks gives it: asserted between edges, released on an edge
  longint reset_start [$], reset_end [$];
  logic [1:0] burst_at_reset [$];

  task automatic soft_reset();
    #(1.7);
    rst_sdram = 1'b1;
    in_reset = 1'b1;
    reset_start.push_back(longint'($realtime * 1000.0));
    burst_at_reset.push_back({wr_pop, rd_valid});
    wr_req = 1'b0;
    rd_req = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk_sdram);
    // the requester forgets what it had taken
    taken_record.delete();
    taken_pass.delete();
    pop_word = 0;
    read_queue.delete();
    read_word = 0;
    rst_sdram <= 1'b0;
    @(posedge clk_sdram);
    in_reset = 1'b0;
    reset_end.push_back(longint'($realtime * 1000.0));
  endtask

  // the pins during and after a soft reset: CKE high throughout, no command from the third cycle of the
  // hold to its end except the ones decided before it, and the precharge of every bank before any other
  logic [3:0] pin_command;
  int  hold_cycle = -1, commands_in_hold = 0, after_release = -1, recover_errors = 0, cke_low = 0;
  int  close_cycles = 0, close_worst = 0;

  assign pin_command = sdram_cs_n ? 4'b0111 : {1'b0, sdram_ras_n, sdram_cas_n, sdram_we_n};

  always @(posedge sdram_clk) begin
    if (init_done && !sdram_cke) cke_low++;
    if (rst_sdram && init_done) begin
      hold_cycle = hold_cycle < 0 ? 0 : hold_cycle + 1;
      close_cycles = hold_cycle + 1;
      if (hold_cycle >= 5 && pin_command != 4'b0111) commands_in_hold++;
      after_release = 0;
    end else if (after_release >= 0) begin
      hold_cycle = -1;
      close_cycles++;
      if (pin_command != 4'b0111) begin
        if (pin_command != 4'b0010 || !sdram_a[10]) begin
          recover_errors++;
          $display("%.3f ns error: command %b after a soft reset before the precharge of every bank", $realtime,
                   pin_command);
        end
        after_release = -1;
        if (close_cycles > close_worst) close_worst = close_cycles;
      end
    end
  end

  // mid-burst reset: armed for the given pop of a record, or the given read word
  bit          reset_armed = 1'b0;
  int          arm_pops = 0;
  int          arm_words = 0;

  initial begin
    forever begin
      @(posedge clk_sdram);
      if (reset_armed && ((arm_pops != 0 && pops == arm_pops) || (arm_words != 0 && words_read == arm_words))) begin
        reset_armed = 1'b0;
        soft_reset();
      end
    end
  end

  logic [31:0] refresh_before;
  int     first_cut;

  initial begin
    repeat (10) @(posedge clk_host);
    rst_host = 1'b0;
    repeat (10) @(posedge clk_sdram);
    rst_sdram <= 1'b0;
    wait (init_done);
    $display("init done at %.0f ns", $realtime);

    // region written and read back before any reset
    for (int r = 100; r < 132; r++) capture_write(22'(r), 0);
    for (int r = 100; r < 132; r++) readout_read(22'(r));
    settle();

    // reset with the controller idle; a write asked for in the first cycle after the release is served
    refresh_before = refresh_count;
    #(1.7);
    rst_sdram = 1'b1;
    reset_start.push_back(longint'($realtime * 1000.0));
    repeat (HOLD_CYCLES) @(posedge clk_sdram);
    rst_sdram <= 1'b0;
    reset_end.push_back(longint'($realtime * 1000.0));
    check(init_done, "init_done dropped by a soft reset");
    wr_req <= 1'b1;
    wr_addr <= 22'd300;
    do @(negedge clk_sdram); while (!wr_ack);
    wr_req = 1'b0;
    taken_record.push_back(22'd300);
    taken_pass.push_back(1);
    for (int k = 0; k < 8; k++) value_new[{22'd300, 3'(k)}] = pattern(22'd300, k, 1);
    $display("idle reset: the write asked for at the release taken after %0d cycles",
             longint'($realtime * 1000.0 - reset_end[0]) / 8000);
    readout_read(22'd300);
    for (int r = 100; r < 132; r++) readout_read(22'(r));
    settle();
    check(refresh_count >= refresh_before, "refresh count restarted");

    // reset at the third word of a write burst, in a run of rewrites
    first_cut = pops + 8 * 10 + 3;
    arm_pops = first_cut;
    arm_words = 0;
    reset_armed = 1'b1;
    for (int r = 100; r < 132 && !in_reset; r++) capture_write(22'(r), 2);
    wait (!reset_armed && !in_reset);
    $display("write reset: released at %0d ps, %0d words popped, write and read burst at the reset %b",
             reset_end[1], pops, burst_at_reset[0]);
    check(burst_at_reset[0] == 2'b10, "the write reset came outside a write burst");
    allow_old = 1'b1;
    for (int r = 100; r < 132; r++) readout_read(22'(r));
    settle();
    allow_old = 1'b0;

    // reset in a read burst, then every record read again
    for (int r = 100; r < 132; r++) capture_write(22'(r), 3);
    settle();
    arm_pops = 0;
    arm_words = words_read + 8 * 12 + 5;
    reset_armed = 1'b1;
    for (int r = 100; r < 132 && !in_reset; r++) readout_read(22'(r));
    wait (!reset_armed && !in_reset);
    $display("read reset: released at %0d ps, write and read burst at the reset %b", reset_end[2], burst_at_reset[1]);
    check(burst_at_reset[1] == 2'b01, "the read reset came outside a read burst");
    for (int r = 100; r < 132; r++) readout_read(22'(r));
    readout_read(22'd300);
    settle();

    // resets while writes and reads run side by side, spread over a millisecond, so refresh debt would show
    for (int r = 400; r < 844; r++) capture_write(22'(r), 0);
    settle();
    for (int n = 0; n < 6; n++) begin
      fork
        for (int r = 400; r < 460 && !in_reset; r++) capture_write(22'(r + 64 * n), 4 + n);
        for (int r = 100; r < 160 && !in_reset; r++) readout_read(22'(r % 132));
        begin
          repeat (200 + 37 * n) @(posedge clk_sdram);
          soft_reset();
        end
      join
      settle();
      repeat (20000) @(posedge clk_sdram);
    end
    allow_old = 1'b1;
    for (int r = 100; r < 132; r++) readout_read(22'(r));
    for (int r = 400; r < 844; r++) readout_read(22'(r));
    settle();

    $display("%0d soft resets, %0d refreshes, memory saw %0d", reset_start.size(), refresh_count, chip_low.refreshes);
    $display("longest refresh interval %0d cycles, every row closed at most %0d cycles after the reset began",
             dut.u_core.u_ctrl.refresh_max, close_worst);
    check(dut.u_core.u_ctrl.refresh_max <= 16'd1000, "a refresh interval longer than 1,000 cycles");
    check(refresh_count == chip_low.refreshes, "refresh count differs from the memory's");
    check(commands_in_hold == 0, $sformatf("%0d commands on the pins inside a hold", commands_in_hold));
    check(recover_errors == 0, "a command came before the precharge of every bank");
    check(cke_low == 0, $sformatf("CKE low for %0d cycles after initialization", cke_low));
    check(chip_low.errors == 0 && chip_high.errors == 0,
          $sformatf("%0d and %0d memory rule errors", chip_low.errors, chip_high.errors));
    if (errors == 0) $display("PASS tb_sdram_reset");
    else $display("FAIL tb_sdram_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_sdram_reset: time-out");
    $finish;
  end

endmodule
