`timescale 1ps/1ps
module tb_rx_link #(
  parameter int LINK = 0
) (
  input  logic       trigger,
  input  logic       ret,
  output logic       pin_clk,
  output logic [3:0] pin_data,
  output longint     frames_sent,
  output int         dwell_ack
);

  import dbf_pkg::*;
  import tb_case_pkg::*;

  // frames leave this long after their sample is taken
  localparam longint FRAME_DELAY_PS = 300_000;

  longint sample_phase_ps, skew_ps, index_offset, ppm, run_until_ps;
  longint power_off_ps, power_on_ps, index_offset_after;
  real    bit_ps;

  // samples of the case
  localparam int MAX_SAMPLES = 1 << 16;
  logic [255:0] values [MAX_SAMPLES];
  logic [4:0]   flags [MAX_SAMPLES];
  bit           trigger_mark [MAX_SAMPLES];
  int           samples = 0;

  localparam int F_C = 0, F_D = 1, F_X = 2, F_T = 3, F_N = 4;

  // dwell messages held, oldest first, two at most
  localparam int HELD_MAX = 2;
  localparam int QUIET_TRIGGERS = 4;

  int held [$];
  int running = 0, running_before = 0;
  longint switch_sample = 0;
  int named = 0;
  bit named_valid = 1'b0;
  int quiet_triggers = 0;

  initial begin : load
    integer file, count;
    int n;
    string line, letters;
    logic [15:0] word [16];
    logic [4:0] bits;

    sample_phase_ps = config_value("sample_phase_ps", 0);
    skew_ps         = config_value($sformatf("rx%0d_skew_ps", LINK), 0);
    index_offset    = config_value($sformatf("rx%0d_index_offset", LINK), 0);
    ppm             = config_value($sformatf("rx%0d_ppm", LINK), 0);
    run_until_ps    = config_value("run_until_ps", 0);
    power_off_ps    = config_value($sformatf("rx%0d_power_off_ps", LINK), 0);
    power_on_ps     = config_value($sformatf("rx%0d_power_on_ps", LINK), 0);
    index_offset_after = config_value($sformatf("rx%0d_power_index_offset", LINK), index_offset);
    bit_ps          = 1.0e12 / (480.0e6 * (1.0 + ppm * 1.0e-6));

    file = $fopen(case_path($sformatf("rx%0d.txt", LINK)), "r");
    if (file == 0) $fatal(1, "tb: cannot open rx%0d.txt", LINK);
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0 && line.len() > 1 && line[0] != "#") begin
        count = $sscanf(line, "%d %s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", n, letters,
                        word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                        word[8], word[9], word[10], word[11], word[12], word[13], word[14], word[15]);
        if (count != 18 || n != samples) $fatal(1, "tb: rx%0d.txt line for sample %0d is malformed", LINK, samples);
        bits = '0;
        for (int i = 0; i < letters.len(); i++)
          case (letters[i])
            "C": bits[F_C] = 1'b1;
            "D": bits[F_D] = 1'b1;
            "X": bits[F_X] = 1'b1;
            "T": bits[F_T] = 1'b1;
            "N": bits[F_N] = 1'b1;
            default: ;
          endcase
        if (samples == MAX_SAMPLES) $fatal(1, "tb: rx%0d.txt has more than %0d samples", LINK, MAX_SAMPLES);
        values[samples] = {word[15], word[14], word[13], word[12], word[11], word[10], word[9], word[8],
                           word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
        flags[samples] = bits;
        trigger_mark[samples] = 1'b0;
        samples++;
      end
    end
    $fclose(file);
  end

  function automatic longint sample_time(input longint n);
    return n * SAMPLE_PS + sample_phase_ps + skew_ps;
  endfunction

  function automatic bit powered_at(input longint t);
    return power_off_ps == 0 || t < power_off_ps || t >= power_on_ps;
  endfunction

  // the first sample taken after each trigger edge carries the flag
  always @(posedge trigger) begin : mark
    longint n;
    n = ($time - sample_phase_ps - skew_ps) / SAMPLE_PS + 1;
    if (n < samples) trigger_mark[n] = 1'b1;
    if (powered_at($time)) switch_dwell(n);
  end

  function automatic bit stopped_at(input longint t);
    longint n;
    n = (t - sample_phase_ps - skew_ps) / SAMPLE_PS;
    return t >= sample_phase_ps + skew_ps && n < samples && flags[n][F_X];
  endfunction

  // frame of sample n, words 0 to 20
  logic [15:0] frame [21];

  // planted fault for the checks: +rx_flip=<link>:<sample> inverts the top bit of that sample's first
  // payload word under a good CRC
  int flip_sample = -1;

  initial begin : planted_fault
    string text;
    int link, sample;
    if ($value$plusargs("rx_flip=%s", text) && $sscanf(text, "%d:%d", link, sample) == 2 && link == LINK) begin
      flip_sample = sample;
      $display("tb: rx%0d sends sample %0d with its first payload word altered", LINK, sample);
    end
  end

  task automatic build_frame(input int n);
    logic [15:0] crc;
    logic [3:0]  status_index;
    bit          flag;
    status_index = 4'(n);
    flag = (trigger_mark[n] || flags[n][F_T]) && !flags[n][F_N];
    frame[0] = LINK_SYNC;
    frame[1] = {flag, dwell_code(8'(n >= switch_sample ? running : running_before)), status_index, 8'(dwell_ack)};
    frame[2] = 16'(n + (power_off_ps != 0 && sample_time(n) >= power_on_ps ? index_offset_after : index_offset));
    for (int w = 0; w < 16; w++) frame[3 + w] = values[n][16 * w +: 16];
    if (n == flip_sample) frame[3][15] = !frame[3][15];
    frame[19] = {4'(LINK), 4'h5, status_index, 4'hA};
    crc = 16'hFFFF;
    for (int w = 1; w < 20; w++) crc = crc16_word(crc, frame[w]);
    frame[20] = flags[n][F_C] ? crc ^ 16'h0001 : crc;
  endtask

  // transmitter: one word per four bits, frames as their samples become ready, at least two IDLEs between them
  int          next_sample = 0;
  int          frame_word = -1;
  int          idle_words = 0;
  logic [15:0] word = LINK_IDLE;
  real         start_ps;
  longint      bit_index = 0;

  // pins: each lane and the clock reach the port with their own delay and a fresh random jitter on every edge
  localparam real PIN_BASE_PS = 2000.0;
  localparam int  CLOCK_PIN = 4;

  real         lane_skew_ps [4];
  real         insertion_ps, jitter_ps;

  // default lane skews are a fixed spread within +-0.45 UI, different for every receiver and lane
  initial begin : pin_timing
    for (int l = 0; l < 4; l++)
      lane_skew_ps[l] = config_value($sformatf("rx%0d_lane%0d_skew_ps", LINK, l), ((LINK * 4 + l) * 389 + 211) % 1875 - 937);
    insertion_ps = config_value("rx_clock_insertion_ps", 1200);
    jitter_ps    = config_value("rx_jitter_ps", 150);
  end

  function automatic longint edge_delay(input real delay_ps);
    return longint'(PIN_BASE_PS + delay_ps + jitter_ps * ($urandom_range(1000, 0) / 1000.0 - 0.5));
  endfunction

  // edges on their way to the pins, lanes 0 to 3 and the clock, each pin's edges in time order because the
  // jitter is far below a bit time; a ring of 16 holds the six at most that one pin has in flight
  localparam int RING = 16;

  longint due_ps [5][RING];
  logic   due_level [5][RING];
  int     due_first [5] = '{default: 0}, due_count [5] = '{default: 0};
  logic   sent_level [5] = '{default: 1'b0};

  // spread of the delays given, for the end of run report
  longint delay_low [5] = '{default: 1 << 40}, delay_high [5] = '{default: -(1 << 40)};
  longint delayed_edges [5] = '{default: 0};

  task automatic send_level(input int pin, input logic level, input longint at);
    longint delay_ps;
    if (level === sent_level[pin]) return;
    sent_level[pin] = level;
    delay_ps = edge_delay(pin == CLOCK_PIN ? insertion_ps : lane_skew_ps[pin]);
    if (delay_ps < delay_low[pin]) delay_low[pin] = delay_ps;
    if (delay_ps > delay_high[pin]) delay_high[pin] = delay_ps;
    delayed_edges[pin]++;
    if (due_count[pin] == RING) $fatal(1, "tb: rx%0d pin %0d has more than %0d edges in flight", LINK, pin, RING);
    due_ps[pin][(due_first[pin] + due_count[pin]) & (RING - 1)] = at + delay_ps;
    due_level[pin][(due_first[pin] + due_count[pin]) & (RING - 1)] = level;
    due_count[pin]++;
  endtask

  task automatic next_word(input longint now);
    while (next_sample < samples && sample_time(next_sample) + FRAME_DELAY_PS <= now &&
           (flags[next_sample][F_D] || flags[next_sample][F_X]))
      next_sample++;
    if (frame_word >= 0 && frame_word < 20) begin
      frame_word++;
      word = frame[frame_word];
    end else if (idle_words >= 2 && next_sample < samples && sample_time(next_sample) + FRAME_DELAY_PS <= now) begin
      build_frame(next_sample);
      next_sample++;
      frames_sent++;
      frame_word = 0;
      idle_words = 0;
      word = frame[0];
    end else begin
      frame_word = -1;
      idle_words++;
      word = LINK_IDLE;
    end
  endtask

  // the four bits of a word, at the time of its first bit: a bit sets the lanes at its start and turns the
  // clock over at its middle, and a stopped link holds the clock low
  task automatic send_word();
    longint at;
    for (int b = 0; b < 4; b++) begin
      at = longint'(start_ps + bit_index * bit_ps);
      if (stopped_at(at)) begin
        send_level(CLOCK_PIN, 1'b0, at);
        frame_word = -1;
        idle_words = 0;
      end else begin
        if (b == 0) next_word(at);
        for (int l = 0; l < 4; l++) send_level(l, word[4 * l + 3 - b], at);
        send_level(CLOCK_PIN, !sent_level[CLOCK_PIN], longint'(start_ps + (bit_index + 0.5) * bit_ps));
      end
      bit_index++;
    end
  endtask

  // one process drives all five pins, waking for the next edge due or the next word
  initial begin : send
    longint word_ps, edge_ps;
    pin_clk = 1'b0;
    pin_data = 4'h0;
    frames_sent = 0;
    start_ps = 1_000_000.0 + LINK * 777.0;
    forever begin
      edge_ps = -1;
      for (int p = 0; p < 5; p++)
        if (due_count[p] > 0 && (edge_ps < 0 || due_ps[p][due_first[p]] < edge_ps)) edge_ps = due_ps[p][due_first[p]];
      word_ps = longint'(start_ps + bit_index * bit_ps);
      if (edge_ps >= 0 && edge_ps <= word_ps) begin
        if (edge_ps > $time) #(edge_ps - $time);
        for (int p = 0; p < 5; p++)
          if (due_count[p] > 0 && due_ps[p][due_first[p]] <= edge_ps) begin
            if (p == CLOCK_PIN) pin_clk = due_level[p][due_first[p]];
            else pin_data[p] = due_level[p][due_first[p]];
            due_first[p] = (due_first[p] + 1) & (RING - 1);
            due_count[p]--;
          end
      end else begin
        if (word_ps > $time) #(word_ps - $time);
        send_word();
      end
    end
  end

  final
    $display("tb: rx%0d pin delays in ps (lanes 0 to 3, clock): %0d to %0d, %0d to %0d, %0d to %0d, %0d to %0d, %0d to %0d over %0d %0d %0d %0d %0d edges",
             LINK, delay_low[0], delay_high[0], delay_low[1], delay_high[1], delay_low[2], delay_high[2],
             delay_low[3], delay_high[3], delay_low[4], delay_high[4], delayed_edges[0], delayed_edges[1],
             delayed_edges[2], delayed_edges[3], delayed_edges[4]);

  // return lane: sampled between clk_proc edges, eight samples per bit, realigned on every transition
  localparam int LOST_BITS = 128;

  logic [15:0] shift = '0;
  logic [15:0] message [7];
  int          message_words = -1, message_length = 0, bit_count = 0, same_samples = 0;
  logic        last_level = 1'b0;
  bit          lane_up = 1'b0;
  int          messages_applied = 0;
  int          ignore_seq, ignore_left;
  longint      ignore_until_ps, prt_loss_from_ps, prt_loss_until_ps;
  longint      ret_fail_ps, ret_return_ps;
  bit          ret_noise;
  integer      ack_log, dwell_log;

  // impairments of the return lane chosen by the case
  initial begin
    ignore_seq        = int'(config_value($sformatf("rx%0d_ignore_seq", LINK), -1));
    ignore_left       = int'(config_value($sformatf("rx%0d_ignore_count", LINK), 0));
    ignore_until_ps   = config_value($sformatf("rx%0d_ignore_until_ps", LINK), 0);
    prt_loss_from_ps  = config_value($sformatf("rx%0d_prt_loss_from_ps", LINK), 0);
    prt_loss_until_ps = config_value($sformatf("rx%0d_prt_loss_until_ps", LINK), 0);
    ret_fail_ps       = config_value($sformatf("rx%0d_ret_fail_ps", LINK), 0);
    ret_return_ps     = config_value($sformatf("rx%0d_ret_return_ps", LINK), 0);
    ret_noise         = config_value($sformatf("rx%0d_ret_noise", LINK), 0) != 0;
    ack_log   = $fopen(case_path($sformatf("rx%0d_ack.txt", LINK)), "w");
    dwell_log = $fopen(case_path($sformatf("rx%0d_dwell.txt", LINK)), "w");
  end

  function automatic int next_seq(input int seq);
    return seq == 255 ? 1 : seq + 1;
  endfunction

  function automatic int previous_seq(input int seq);
    return seq == 1 ? 255 : seq - 1;
  endfunction

  task automatic log_ack(input string event_name, input int seq);
    $fdisplay(ack_log, "%0d %s %0d %0d", $time, event_name, seq, dwell_ack);
    $fflush(ack_log);
  endtask

  function automatic bit holds(input int seq);
    foreach (held[i]) if (held[i] == seq) return 1'b1;
    return 1'b0;
  endfunction

  task automatic forget_messages(input string event_name, input int seq);
    dwell_ack = 0;
    held.delete();
    log_ack(event_name, seq);
  endtask

  // at a trigger, run the named dwell if its message is held, else the older message held, else none
  task automatic switch_dwell(input longint n);
    running_before = running;
    switch_sample = n;

    // four triggers in a row without a good PRT message count as a lost return lane
    quiet_triggers = named_valid ? 0 : quiet_triggers + 1;
    if (quiet_triggers == QUIET_TRIGGERS) begin
      quiet_triggers = 0;
      if (dwell_ack != 0 || held.size() > 0) forget_messages("quiet", 0);
    end

    if (named_valid && named == 0) running = 0;
    else if (named_valid && holds(named)) running = named;
    else running = held.size() > 0 ? held[0] : 0;
    while (held.size() > 0 && held[0] != running && holds(running)) void'(held.pop_front());
    $fdisplay(dwell_log, "%0d use %0d %0d", $time, running, named_valid ? named : -1);
    $fflush(dwell_log);
    named_valid = 1'b0;
  endtask

  function automatic bit lane_failed(input longint t);
    return ret_fail_ps != 0 && t >= ret_fail_ps && (ret_return_ps == 0 || t < ret_return_ps);
  endfunction

  // a failed pair either stays quiet or picks up noise that never forms a good message
  logic [15:0] noise = 16'hACE1;
  int          noise_cycles = 0;

  function automatic logic lane_level(input longint t);
    if (!powered_at(t)) return 1'b0;
    if (!lane_failed(t)) return ret;
    if (!ret_noise) return 1'b0;
    return noise[0];
  endfunction

  initial begin : receive
    logic level;
    bit was_powered;
    dwell_ack = 0;
    was_powered = 1'b1;
    #5000;
    forever begin
      #(CYCLE_PS);
      noise_cycles++;
      if (noise_cycles % RL_CYCLES_PER_BIT == 0) noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};

      // power cycle: the receiver comes back holding no message and running no dwell
      if (!powered_at($time)) was_powered = 1'b0;
      else if (!was_powered) begin
        was_powered = 1'b1;
        lane_up = 1'b0;
        message_words = -1;
        running = 0;
        running_before = 0;
        named_valid = 1'b0;
        quiet_triggers = 0;
        forget_messages("power", 0);
        $fdisplay(dwell_log, "%0d power 0 -1", $time);
        $fflush(dwell_log);
      end

      level = lane_level($time);
      if (level !== last_level) begin
        last_level = level;
        same_samples = 0;
        lane_up = 1'b1;
      end else begin
        same_samples++;
      end
      // a lane without transitions is lost, and the messages held with it
      if (lane_up && same_samples >= RL_CYCLES_PER_BIT * LOST_BITS) begin
        lane_up = 1'b0;
        message_words = -1;
        named_valid = 1'b0;
        quiet_triggers = 0;
        if (dwell_ack != 0 || held.size() > 0) forget_messages("lost", 0);
      end
      if (same_samples % 8 == 4) receive_bit(level === 1'b1);
    end
  end

  task automatic apply_message(input int seq, input bit in_force);
    bit take;
    if (dwell_ack == 0) take = in_force;
    else if (seq == next_seq(dwell_ack)) take = 1'b1;
    else if (seq == dwell_ack || seq == previous_seq(dwell_ack)) take = 1'b0;
    else begin
      // messages were missed that the board no longer sends, so start again from the one in force
      forget_messages("unexpected", seq);
      take = in_force;
    end
    if (!take) return;
    if (seq == ignore_seq && (ignore_left > 0 || $time < ignore_until_ps)) begin
      if (ignore_left > 0) ignore_left--;
      log_ack("ignore", seq);
      return;
    end
    dwell_ack = seq;
    if (held.size() == HELD_MAX) void'(held.pop_front());
    held.push_back(seq);
    messages_applied++;
    log_ack("apply", seq);
  endtask

  // a name other than none, the acknowledged dwell or the one before or after it means that
  // messages were lost on the lane, which the receiver treats as a lost lane
  task automatic prt_message(input int next_dwell);
    if ($time >= prt_loss_from_ps && $time < prt_loss_until_ps) return;
    if (dwell_ack != 0 && next_dwell != 0 && next_dwell != dwell_ack && next_dwell != next_seq(dwell_ack) &&
        next_dwell != previous_seq(dwell_ack)) begin
      named_valid = 1'b0;
      quiet_triggers = 0;
      forget_messages("far", next_dwell);
      return;
    end
    named = next_dwell;
    named_valid = 1'b1;
  endtask

  task automatic receive_bit(input bit value);
    logic [15:0] crc;
    shift = {shift[14:0], value};
    if (message_words < 0) begin
      if (shift == RL_SYNC) begin
        message_words = 0;
        bit_count = 0;
      end
      return;
    end
    bit_count++;
    if (bit_count < 16) return;
    bit_count = 0;
    message[message_words] = shift;
    message_words++;
    if (message_words == 1) begin
      message_length = (shift[15:12] == 4'd1) ? 4 : (shift[15:12] == 4'd2) ? 7 : 0;
      if (message_length == 0) message_words = -1;
      return;
    end
    if (message_words < message_length) return;

    crc = 16'hFFFF;
    for (int w = 0; w < message_length - 1; w++) crc = crc16_word(crc, message[w]);
    if (crc == message[message_length - 1]) begin
      if (message_length == 7) apply_message(int'(message[0][7:0]), message[0][8]);
      else prt_message(int'(message[0][7:0]));
    end
    message_words = -1;
    shift = '0;
  endtask

endmodule
