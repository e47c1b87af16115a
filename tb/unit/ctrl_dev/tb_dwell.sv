`timescale 1ns/1ps

module tb_dwell;

  import dbf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // dut
  logic             trig_accept = 1'b0;
  logic [31:0]      trig_base = '0;
  logic             desc_commit = 1'b0;
  logic [3:0][31:0] desc_words = '0;
  logic             queue_full;
  logic [2:0]       queue_level;
  logic [3:0]       link_locked = '1;
  logic [3:0]       link_live;
  logic [3:0]       header_valid = '0;
  logic [3:0][7:0]  header_ack = '0;
  logic [3:0]       acks_ok, force_drop;
  logic [3:0]       line_mask;
  logic             line_start;
  line_ctx_t        line_ctx;
  logic [8:0]       line_base;
  logic             le_valid = 1'b0;
  logic             line_end_valid;
  logic [3:0]       line_end_mask;
  logic [15:0]      line_end_zeros, line_end_flags;
  logic             wt_we = 1'b0, wt_pol = 1'b0, ref_we = 1'b0;
  logic [11:0]      wt_addr = '0, ref_addr = '0;
  logic             prt_send, cur_valid, head_valid;
  logic [7:0]       cur_seq, head_seq;
  logic [15:0]      cur_dwell, head_dwell;
  logic [31:0]      prt_count, cur_message, cur_first_prt, head_message, head_first_prt, underruns;
  logic [3:0]       acks_cur, acks_head, rl_out;

  dbf_dwell dut (
    .clk, .rst, .lines_enable(1'b1), .clear_counters(1'b0),
    .trig_accept, .trig_base, .trig_missing(1'b0), .trig_ignored(1'b0),
    .desc_commit, .desc_words, .queue_full, .queue_level,
    .link_locked, .link_live, .header_valid, .header_ack, .acks_ok, .force_drop,
    .line_mask, .line_start, .line_ctx, .line_base,
    .le_valid, .le_mask(4'h0), .le_zeros(16'h0), .le_misaligned(1'b0),
    .line_end_valid, .line_end_mask, .line_end_zeros, .line_end_flags,
    .wt_we, .wt_pol, .wt_addr, .ref_we, .ref_addr,
    .prt_send, .prt_count,
    .cur_valid, .cur_seq, .cur_dwell, .cur_message, .cur_first_prt,
    .head_valid, .head_seq, .head_dwell, .head_message, .head_first_prt,
    .acks_cur, .acks_head, .underruns
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    dbf_return_lane lane (
      .clk, .rst, .prt_send, .prt_count,
      .cur_valid, .cur_seq, .cur_dwell, .cur_message, .cur_first_prt,
      .head_valid, .head_seq, .head_dwell, .head_message, .head_first_prt,
      .acks_cur(acks_cur[k]), .acks_head(acks_head[k]), .rl_out(rl_out[k])
    );
  end

  // link states as the alignment unit keeps them
  logic [3:0] candidate = '0;
  logic [3:0] live = '0;

  assign link_live = live;

  always_ff @(posedge clk) begin
    if (rst) begin
      live      <= '0;
    end else if (trig_accept) begin
      for (int k = 0; k < 4; k++) begin
        if (!link_locked[k]) live[k] <= 1'b0;
        else if (force_drop[k]) live[k] <= 1'b0;
        else if (!live[k] && candidate[k] && acks_ok[k]) live[k] <= 1'b1;
      end
    end
  end

  always_comb begin
    line_mask = ~live;
  end

  // receiver models: word decoder, dwell message rules and acknowledgement
  string plant = "";
  bit    trace;
  int    errors = 0;
  int    bit_phase = 0;

  logic [3:0][7:0]  rx_ack;
  logic [3:0][15:0] rx_dwell, rx_prev;
  logic [3:0]       rx_prev_valid;
  logic [3:0]       rx_lane_ok;
  logic [3:0]       rx_header_hold;
  logic [3:0][7:0]  rx_drop_seq;
  logic [3:0][31:0] rx_prt;
  int               rx_prt_messages [4];
  int               rx_crc_errors [4];
  int               rx_out_of_order [4];
  int               rx_in_force_seen [4];

  logic [3:0][15:0] word_shift;
  logic [3:0][15:0] message [8];
  int               word_count [4];
  int               bit_count [4];
  int               expected_words [4];

  task automatic deliver(input int k);
    logic [15:0] crc;
    logic [7:0]  seq;
    logic        first;
    int          last;

    last = expected_words[k] - 1;
    crc = 16'hFFFF;
    for (int w = 1; w < last; w++) crc = crc16_word(crc, message[w][k]);
    if (crc != message[last][k]) begin
      rx_crc_errors[k]++;
      return;
    end

    if (message[1][k][15:12] == 4'd1) begin
      rx_prt[k] = {message[2][k], message[3][k]};
      rx_prt_messages[k]++;
      return;
    end

    seq   = message[1][k][7:0];
    first = message[1][k][8];
    if (first) rx_in_force_seen[k]++;
    if (!rx_lane_ok[k] || seq == rx_drop_seq[k]) return;

    if (rx_ack[k] == 8'd0) begin
      if (first || plant == "apply_any") begin
        rx_ack[k]        = seq;
        rx_dwell[k]      = message[2][k];
        rx_prev_valid[k] = 1'b0;
      end
    end else if (seq == ((rx_ack[k] == 8'd255) ? 8'd1 : rx_ack[k] + 8'd1)) begin
      rx_prev[k]       = rx_dwell[k];
      rx_prev_valid[k] = 1'b1;
      rx_ack[k]        = seq;
      rx_dwell[k]      = message[2][k];
    end else if (seq != rx_ack[k]) begin
      rx_out_of_order[k]++;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      bit_phase <= 0;
      for (int k = 0; k < 4; k++) begin
        word_count[k] = 0;
        bit_count[k]  = 0;
      end
    end else begin
      bit_phase <= (bit_phase + 1) % 8;
      if (bit_phase == 4) begin
        for (int k = 0; k < 4; k++) begin
          word_shift[k] = {word_shift[k][14:0], rl_out[k]};
          bit_count[k]++;
          if (bit_count[k] == 16) begin
            bit_count[k] = 0;
            if (word_count[k] == 0) begin
              if (word_shift[k] == RL_SYNC) begin
                message[0][k] = word_shift[k];
                word_count[k] = 1;
              end
            end else begin
              message[word_count[k]][k] = word_shift[k];
              if (word_count[k] == 1) expected_words[k] = (word_shift[k][15:12] == 4'd1) ? 5 : 8;
              word_count[k]++;
              if (word_count[k] == expected_words[k]) begin
                deliver(k);
                word_count[k] = 0;
              end
            end
          end
        end
      end
    end
  end

  // headers every sample period carry each receiver's acknowledgement
  int header_timer = 0;

  always @(posedge clk) begin
    header_valid <= '0;
    header_timer <= (header_timer + 1) % 20;
    if (header_timer == 0) begin
      for (int k = 0; k < 4; k++) begin
        header_valid[k] <= link_locked[k] && !rx_header_hold[k];
        header_ack[k]   <= rx_ack[k];
      end
    end
  end

  // line starts
  int         lines = 0;
  line_ctx_t  last_ctx;
  logic [3:0] last_mask;

  always @(posedge clk) begin
    if (line_start) begin
      lines++;
      last_ctx  = line_ctx;
      last_mask = line_ctx.link_mask;
      if (trace) $display("%0t line %0d dwell %0d prt %0d flags %h mask %h", $time, lines, line_ctx.dwell, line_ctx.prt_count, line_ctx.flags, line_ctx.link_mask);
      // every unmasked receiver holds the message of the dwell in force
      for (int k = 0; k < 4; k++) begin
        if (!line_ctx.link_mask[k] && rx_lane_ok[k]) begin
          if (!(rx_ack[k] == cur_seq && rx_dwell[k] == cur_dwell)
              && !(head_valid && rx_ack[k] == head_seq && rx_prev_valid[k] && rx_prev[k] == cur_dwell)) begin
            $display("error: receiver %0d live at line %0d without dwell %0d", k, lines, cur_dwell);
            errors++;
          end
        end
      end
    end
  end

  // stimulus helpers
  int        test_errors;
  string     test_name;
  logic [31:0] next_first_prt = '0;

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = errors;
    rst = 1'b1;
    trig_accept = 1'b0;
    desc_commit = 1'b0;
    candidate = '0;
    link_locked = '1;
    wt_we = 1'b0;
    ref_we = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rx_ack[k] = '0;
      rx_dwell[k] = '0;
      rx_prev[k] = '0;
      rx_prev_valid[k] = 1'b0;
      rx_lane_ok[k] = 1'b1;
      rx_header_hold[k] = 1'b0;
      rx_drop_seq[k] = '0;
      rx_prt_messages[k] = 0;
      rx_crc_errors[k] = 0;
      rx_out_of_order[k] = 0;
      rx_in_force_seen[k] = 0;
    end
    lines = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic end_test();
    for (int k = 0; k < 4; k++) begin
      if (rx_crc_errors[k] != 0) begin
        $display("error: receiver %0d saw %0d return lane crc errors", k, rx_crc_errors[k]);
        errors++;
      end
      if (rx_out_of_order[k] != 0 && plant == "") begin
        $display("error: receiver %0d saw %0d dwell messages out of sequence", k, rx_out_of_order[k]);
        errors++;
      end
    end
    $display("test %s: %s", test_name, (errors == test_errors) ? "pass" : "FAIL");
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("error: %s: %s", test_name, what);
      errors++;
    end
  endtask

  task automatic commit(input logic [15:0] dwell, input logic [15:0] prts, input logic [31:0] first_prt,
                        input logic [4:0] wset = 5'd0, input logic [3:0] reference = 4'd0);
    desc_words[0] <= {5'b0, 7'd10, reference, dwell};
    desc_words[1] <= first_prt;
    desc_words[2] <= {6'b0, wset, wset, prts};
    desc_words[3] <= {16'hC0DE, dwell};
    desc_commit   <= 1'b1;
    @(posedge clk);
    desc_commit   <= 1'b0;
    @(posedge clk);
  endtask

  task automatic trigger();
    trig_accept <= 1'b1;
    trig_base   <= trig_base + 32'd1250;
    @(posedge clk);
    trig_accept <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // bring every listed link live: nothing is queued yet, so acks_ok holds
  task automatic join_all(input logic [3:0] links);
    candidate = links;
    trigger();
    wait_cycles(4);
    check(live == links, "links did not join");
  endtask

  // tests
  initial begin
    void'($value$plusargs("plant=%s", plant));
    trace = $test$plusargs("trace");

    // two dwells follow each other with every receiver acknowledging
    begin_test("normal_change");
    join_all(4'hF);
    commit(16'd100, 16'd2, 32'd1);
    commit(16'd101, 16'd1, 32'd3);
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd100 && !last_ctx.flags[FLAG_UNDERRUN], "first dwell not taken");
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd100 && last_ctx.prt_count == 32'd2, "second prt of the first dwell");
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd101 && last_ctx.flags == '0 && live == 4'hF, "second dwell not taken cleanly");
    wait_cycles(2000);
    check(rx_prt[0] == 32'd3 && rx_prt_messages[0] == 4, "prt messages");
    end_test();

    // a descriptor committed just before a boundary repeats the dwell once
    begin_test("late_descriptor");
    join_all(4'hF);
    commit(16'd200, 16'd1, 32'd1);
    wait_cycles(4000);
    trigger();
    wait_cycles(4000);
    commit(16'd201, 16'd1, 32'd2);
    trigger();
    check(last_ctx.dwell == 16'd200 && last_ctx.flags[FLAG_UNDERRUN], "late descriptor was taken");
    check(live == 4'hF, "a link was dropped for a late descriptor");
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd201 && !last_ctx.flags[FLAG_UNDERRUN], "descriptor not taken after the repeat");
    check(last_ctx.flags[FLAG_PRT_MISMATCH] && last_ctx.prt_count == 32'd2, "count not re-anchored after the repeat");
    check(live == 4'hF, "a link was dropped");
    end_test();

    // receiver 2 never gets the next message: one repeat, then it is dropped
    begin_test("lost_message");
    join_all(4'hF);
    commit(16'd300, 16'd1, 32'd1);
    wait_cycles(4000);
    trigger();
    rx_drop_seq[2] = 8'd2;
    commit(16'd301, 16'd1, 32'd2);
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd300 && last_ctx.flags[FLAG_UNDERRUN], "dwell not repeated");
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd301 && live == 4'hB && last_ctx.link_mask == 4'h4,
          "unacknowledged receiver not dropped at the second boundary");
    check(underruns == 32'd1, "underrun count");
    rx_drop_seq[2] = 8'd0;
    candidate = 4'hF;
    wait_cycles(4000);
    trigger();
    check(live == 4'hF, "receiver did not rejoin once it acknowledged");
    end_test();

    // a rejoining link with the queued message only is held back when a
    // boundary at the same trigger brings a further queued dwell
    begin_test("rejoin_across_boundary");
    join_all(4'h7);
    commit(16'd400, 16'd1, 32'd1);
    wait_cycles(4000);
    trigger();
    commit(16'd401, 16'd1, 32'd2);
    wait_cycles(4000);
    candidate = 4'hF;
    commit(16'd402, 16'd1, 32'd3);
    @(posedge clk);
    // the third dwell's message has not gone out yet
    check(rx_ack[3] == 8'd2, "receiver 3 should hold the first queued message only");
    trigger();
    check(last_ctx.dwell == 16'd401, "boundary not taken");
    check(!live[3], "link unmasked without the queued dwell's message");
    wait_cycles(4000);
    trigger();
    check(live == 4'hF, "link did not rejoin after acknowledging");
    end_test();

    // a live receiver whose acknowledgement falls back is masked at the next line start
    begin_test("lane_loss_before_trigger");
    join_all(4'hF);
    commit(16'd500, 16'd4, 32'd1);
    wait_cycles(4000);
    trigger();
    rx_lane_ok[1] = 1'b0;
    rx_ack[1] = 8'd0;
    wait_cycles(100);
    trigger();
    check(!live[1] && live == 4'hD, "receiver without the dwell in force kept live");
    check(last_ctx.dwell == 16'd500 && !last_ctx.flags[FLAG_UNDERRUN], "dwell changed");
    rx_lane_ok[1] = 1'b1;
    candidate = 4'hF;
    wait_cycles(4000);
    trigger();
    check(live == 4'hF, "receiver did not rejoin after its lane came back");
    end_test();

    // a restarted receiver applies only the message marked in force
    begin_test("in_force_flag");
    join_all(4'hF);
    commit(16'd600, 16'd1, 32'd1);
    wait_cycles(4000);
    trigger();
    commit(16'd601, 16'd1, 32'd2);
    wait_cycles(100);
    rx_ack[0] = 8'd0;
    rx_lane_ok[0] = 1'b1;
    link_locked[0] = 1'b0;
    wait_cycles(20);
    link_locked[0] = 1'b1;
    trigger();
    check(!live[0], "restarted link kept live");
    candidate = 4'hF;
    wait_cycles(4000);
    check(rx_in_force_seen[0] > 0, "no message marked in force");
    check(rx_ack[0] == 8'd2 && rx_prev_valid[0] && rx_prev[0] == 16'd600, "restarted receiver did not catch up in order");
    trigger();
    check(live == 4'hF && last_ctx.dwell == 16'd601, "restarted receiver did not rejoin");
    end_test();

    // a receiver that forgot its messages while the board still reads its old
    // acknowledgement must not apply the queued message out of sequence
    begin_test("stale_view_restart");
    join_all(4'hF);
    commit(16'd650, 16'd3, 32'd1);
    wait_cycles(4000);
    trigger();
    wait_cycles(200);
    rx_header_hold[0] = 1'b1;
    wait_cycles(40);
    rx_ack[0] = 8'd0;
    commit(16'd651, 16'd1, 32'd4);
    wait_cycles(3000);
    rx_header_hold[0] = 1'b0;
    wait_cycles(100);
    trigger();
    check(last_ctx.dwell == 16'd650, "dwell changed early");
    candidate = 4'hF;
    wait_cycles(4000);
    trigger();
    check(live == 4'hF, "receiver did not rejoin");
    end_test();

    // a commit in the trigger cycle of a boundary is queued behind the taken descriptor
    begin_test("commit_at_trigger");
    join_all(4'hF);
    commit(16'd700, 16'd1, 32'd1);
    wait_cycles(4000);
    trigger();
    commit(16'd701, 16'd1, 32'd2);
    wait_cycles(4000);
    desc_words[0] <= {5'b0, 7'd10, 4'd0, 16'd702};
    desc_words[1] <= 32'd3;
    desc_words[2] <= {6'b0, 10'd0, 16'd1};
    desc_commit <= 1'b1;
    trig_accept <= 1'b1;
    trig_base   <= trig_base + 32'd1250;
    @(posedge clk);
    desc_commit <= 1'b0;
    trig_accept <= 1'b0;
    @(posedge clk);
    check(last_ctx.dwell == 16'd701 && queue_level == 3'd1 && head_dwell == 16'd702, "queue after a commit at the trigger");
    wait_cycles(4000);
    trigger();
    check(last_ctx.dwell == 16'd702 && !last_ctx.flags[FLAG_UNDERRUN] && live == 4'hF, "committed descriptor lost");
    end_test();

    // sequence numbers run 1 to 255 and skip 0 on the wrap
    begin_test("sequence_wrap");
    join_all(4'hF);
    for (int d = 0; d < 260; d++) begin
      commit(16'(1000 + d), 16'd1, 32'(d + 1));
      wait_cycles(2600);
      trigger();
      if (last_ctx.dwell != 16'(1000 + d) || live != 4'hF) begin
        check(1'b0, $sformatf("dwell %0d not taken cleanly", d));
        break;
      end
      if (d == 254) check(cur_seq == 8'd255, "sequence 255");
      if (d == 255) check(cur_seq == 8'd1, "sequence after 255");
    end
    end_test();

    // host writes to a set or reference of a line in flight flag its line end
    begin_test("in_use_flags");
    join_all(4'hF);
    commit(16'd800, 16'd2, 32'd1, 5'd7, 4'd3);
    wait_cycles(4000);
    trigger();
    wait_cycles(100);
    wt_addr <= {3'd0, 5'd7, 4'd2};
    wt_pol  <= 1'b1;
    wt_we   <= 1'b1;
    @(posedge clk);
    wt_we   <= 1'b0;
    wt_addr <= {3'd0, 5'd8, 4'd2};
    @(posedge clk);
    wait_cycles(25000 - 102);
    trigger();
    ref_addr <= {4'd3, 8'd9};
    ref_we   <= 1'b1;
    @(posedge clk);
    ref_we   <= 1'b0;
    wait(line_end_valid);
    @(negedge clk);
    check(line_end_flags == 16'h0060, $sformatf("first line flags %h", line_end_flags));
    wait(!line_end_valid);
    wait(line_end_valid);
    @(negedge clk);
    check(line_end_flags == 16'h0040, $sformatf("second line flags %h", line_end_flags));
    end_test();

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    if (errors != 0) $fatal(1, "tb_dwell failed");
    $finish;
  end

endmodule
