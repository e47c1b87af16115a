`timescale 1ps/1ps
module tb_out_link;

  import dbf_pkg::*;

  localparam int  LINE_FRAMES = 62;
  localparam real BIT_PS      = 1.0e12 / 480.0e6;

  logic clk_proc = 1'b0, out_sclk = 1'b0, out_eclk = 1'b0;
  logic rst_proc = 1'b1, rst_out = 1'b1;

  logic        fb_valid = 1'b0, fb_first = 1'b0;
  logic [15:0] fb_data = '0;
  logic        pin_clk;
  logic [3:0]  pin_data;

  dbf_out_link dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t ps: FAIL %s", $time, message);
  endtask

  // clk_proc and the output clocks are coherent, the phase between them is a plusarg
  always #5000 clk_proc = !clk_proc;

  initial begin : output_clocks
    real out_phase, next_edge;
    if (!$value$plusargs("out_phase_ps=%f", out_phase)) out_phase = 700.0;
    next_edge = out_phase;
    forever begin
      #(next_edge - $realtime);
      out_eclk = 1'b1;
      out_sclk = !out_sclk;
      next_edge += BIT_PS;
      #(next_edge - $realtime);
      out_eclk = 1'b0;
      next_edge += BIT_PS;
    end
  end

  // frame bodies from the lane side
  typedef logic [16:0][15:0] body_t;

  body_t body_queue [$];
  real   body_time [$];
  bit    body_needed [$];
  int    body_label [$];
  int    label = 0;
  bit    drop_window = 1'b0;
  bit    bad_crc_check;

  task automatic send_body(input bit needed);
    body_t body;
    for (int w = 0; w < 17; w++) body[w] = 16'($urandom);
    body_queue.push_back(body);
    body_needed.push_back(needed);
    body_label.push_back(label);
    // inputs change on the falling edge, so the rising edge that takes word 1 is half a cycle later
    for (int w = 0; w < 17; w++) begin
      @(negedge clk_proc);
      fb_valid = 1'b1;
      fb_first = (w == 0);
      fb_data  = body[w];
      if (w == 0) body_time.push_back($realtime + 5000.0);
    end
    @(negedge clk_proc);
    fb_valid = 1'b0;
    fb_first = 1'b0;
  endtask

  int line_number = 0;

  task automatic send_line(input int frames, input int reset_at, input bit reset_out_side);
    for (int f = 0; f < frames; f++) begin
      // bodies already in the link when the reset comes are lost with it
      if (f == reset_at - 2) drop_window = 1'b1;
      if (f == reset_at) begin
        fork
          begin
            if (reset_out_side) begin
              @(posedge out_sclk) rst_out <= 1'b1;
              repeat (7) @(posedge out_sclk);
              rst_out <= 1'b0;
            end else begin
              rst_proc <= 1'b1;
              repeat (6) @(posedge clk_proc);
              rst_proc <= 1'b0;
            end
          end
        join_none
      end
      if (f == reset_at + 4) drop_window = 1'b0;
      label = 1000 * line_number + f;
      send_body(!drop_window);
      repeat (2) @(negedge clk_proc);
    end
  endtask

  initial begin
    bad_crc_check = $test$plusargs("bad_crc_check");
    #200000;
    @(posedge clk_proc) rst_proc <= 1'b0;
    @(posedge out_sclk) rst_out <= 1'b0;
    #2000000;

    // lines at arbitrary cycles against the 20-cycle grid
    for (int line = 0; line < 6; line++) begin
      @(posedge clk_proc);
      repeat (100 + $urandom % 40) @(posedge clk_proc);
      line_number = line;
      case (line)
        2: send_line(LINE_FRAMES, 20, 1'b1);
        4: send_line(LINE_FRAMES, 30, 1'b0);
        default: send_line(LINE_FRAMES, -10, 1'b0);
      endcase
    end

    // a body presented in the first cycle after a proc reset must be refused
    repeat (100) @(posedge clk_proc);
    rst_proc <= 1'b1;
    repeat (5) @(posedge clk_proc);
    rst_proc <= 1'b0;
    send_body(1'b0);
    repeat (400) @(posedge clk_proc);
    finish_run();
  end

  // deserializer on both edges of the forwarded clock
  logic [3:0][3:0] nibble;
  int              bit_count = 0;
  int              word_phase = -1;
  logic [15:0]     rx_word;
  real             first_bit_time;
  real             word_start_time;

  always @(pin_clk) begin
    if (!rst_out || word_phase >= 0) begin
      for (int l = 0; l < 4; l++) nibble[l] = {nibble[l][2:0], pin_data[l]};
      bit_count++;
      if (bit_count % 4 == 1) word_start_time = $realtime;
      for (int l = 0; l < 4; l++) rx_word[4*l +: 4] = nibble[l];
      if (word_phase < 0 && rx_word == LINK_SYNC) begin
        word_phase = bit_count % 4;
        word_start_time = $realtime - 3.0 * BIT_PS;
      end
      if (word_phase >= 0 && bit_count % 4 == word_phase) take_word(rx_word, word_start_time);
      if (word_phase >= 0 && bit_count % 4 == (word_phase + 1) % 4) word_start_time = $realtime;
    end
  end

  // frame checker
  int          in_frame_word = -1;
  logic [15:0] frame_words [23];
  real         sync_time, last_sync_time = -1.0;
  int          words_since_sync = 0;
  int          frames_seen = 0, idle_periods = 0;
  real         latency_min = 1.0e9, latency_max = 0.0;
  real         phase_latency [int];
  int          run_length = 0, longest_run = 0;

  task automatic take_word(input logic [15:0] word, input real start_time);
    words_since_sync++;
    if (in_frame_word < 0) begin
      if (word == LINK_SYNC) begin
        in_frame_word = 0;
        // the capture edge is centred, so the first bit left the pins half a bit earlier
        sync_time = start_time - BIT_PS / 2.0;
        if (last_sync_time >= 0.0 && words_since_sync == 24) run_length++;
        else run_length = 1;
        if (last_sync_time >= 0.0 && words_since_sync < 24)
          fail($sformatf("frame after only %0d words", words_since_sync));
        if (run_length > longest_run) longest_run = run_length;
        words_since_sync = 0;
        last_sync_time = sync_time;
      end else if (word != LINK_IDLE) begin
        fail($sformatf("word %h outside a frame", word));
      end
    end else begin
      frame_words[in_frame_word] = word;
      in_frame_word++;
      if (in_frame_word == 23) begin
        in_frame_word = -1;
        check_frame();
      end else if (in_frame_word > 18 && word != LINK_IDLE) begin
        fail($sformatf("word %h in the idle tail", word));
      end
    end
  endtask

  task automatic check_frame();
    logic [15:0] crc;
    real         latency;
    bit          matched;
    int          missed;

    frames_seen++;
    crc = 16'hFFFF;
    for (int w = 0; w < 17; w++) crc = crc16_word(crc, frame_words[w]);
    if (bad_crc_check) crc ^= 16'h0001;
    if (crc != frame_words[17]) fail("crc mismatch");

    matched = 1'b0;
    while (!matched && body_queue.size() > 0) begin
      body_t body;
      real   sent;
      bit    needed, same;
      body   = body_queue.pop_front();
      sent   = body_time.pop_front();
      needed = body_needed.pop_front();
      missed = body_label.pop_front();
      same = 1'b1;
      for (int w = 0; w < 17; w++) if (body[w] != frame_words[w]) same = 1'b0;
      if (same) begin
        matched = 1'b1;
        latency = sync_time - sent;
        if (needed) begin
          int phase;
          phase = int'(sent) % 100000;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (!phase_latency.exists(phase)) phase_latency[phase] = latency;
          else if (latency > phase_latency[phase] + 2.0 || latency < phase_latency[phase] - 2.0)
            fail($sformatf("latency %0.1f ps, earlier %0.1f ps at the same phase", latency, phase_latency[phase]));
        end
      end else if (needed) begin
        fail($sformatf("needed frame body %0d never left the link", missed));
      end
    end
    if (!matched) fail("frame on the pins matches no body");
  endtask

  task automatic finish_run();
    foreach (body_needed[i]) if (body_needed[i]) fail($sformatf("needed frame body %0d still queued at the end", body_label[i]));
    if (longest_run < LINE_FRAMES) fail($sformatf("longest run of back-to-back frames %0d", longest_run));
    // the pins move in whole words, so across body phases the figure may differ by less than one word
    if (latency_max - latency_min >= 4.0 * BIT_PS)
      fail($sformatf("latency varies from %0.1f to %0.1f ps", latency_min, latency_max));
    if (phase_latency.num() < 3) fail($sformatf("only %0d body phases were seen", phase_latency.num()));
    foreach (phase_latency[p]) $display("out link: body phase %0d ps in the 100 ns period, latency %0.3f ns", p, phase_latency[p] / 1000.0);
    $display("out link: %0d frames, longest run %0d periods of 24 words", frames_seen, longest_run);
    $display("out link: fb_first to first SYNC bit at the pins %0.3f to %0.3f ns (%0.2f out_sclk cycles)",
             latency_min / 1000.0, latency_max / 1000.0, latency_min / (4.0 * BIT_PS));
    if (errors == 0) $display("PASS tb_out_link");
    else $fatal(1, "FAIL tb_out_link: %0d errors", errors);
    $finish;
  endtask

endmodule
