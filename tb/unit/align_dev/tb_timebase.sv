`timescale 1ns/1ps

module tb_timebase;

  localparam int PRT       = 25000;
  localparam int TICK_AFTER = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic trigger_async = 1'b0;
  logic clear_counters = 1'b0;

  always #5 clk = ~clk;

  logic        tick, trig_accept, trig_missing, trig_ignored, trig_rephase;
  logic [31:0] sample_count, trig_base, ignored_edges, missing_triggers;
  logic [4:0]  tick_phase, trig_phase;
  logic [15:0] rephases;

  dbf_timebase dut (
    .clk, .rst, .trigger_async,
    .phase_write (1'b0), .phase_fixed (1'b0), .phase_value (5'd0),
    .holdoff (32'd24000), .missing_limit (32'd0), .clear_counters,
    .tick, .sample_count, .tick_phase,
    .trig_accept, .trig_base, .trig_phase, .trig_missing, .trig_ignored, .trig_rephase, .tick_moved,
    .ignored_edges, .missing_triggers, .rephases
  );

  // cycle log, sampled before each edge
  int cycle = 0;
  int release_cycle = -1;
  int t0 = -1;
  int accepts = 0;
  int rephase_alone = 0;
  int ticks[$];
  int tick_counts[$];
  logic        rst_last = 1'b1, tick_last = 1'b0;
  logic        accept_rephase, tick_moved;
  logic [31:0] accept_base;
  logic [4:0]  accept_phase;

  always @(posedge clk) begin
    cycle++;
    if (rst_last && !rst) release_cycle = cycle;
    rst_last = rst;
    if (tick_last) tick_counts.push_back(int'(sample_count));
    tick_last = tick;
    if (tick) ticks.push_back(cycle);
    if (trig_rephase && !trig_accept) rephase_alone++;
    if (trig_accept) begin
      t0             = cycle;
      accept_rephase = trig_rephase;
      accept_base    = trig_base;
      accept_phase   = trig_phase;
      accepts++;
    end
  end

  string plant = "";
  int    errors = 0;
  int    test_errors;
  string test_name;
  int    rephase_count;
  int    last_distance;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("error: %s: %s", test_name, what);
    end
  endtask

  function automatic int first_tick_after(int c);
    foreach (ticks[i]) if (ticks[i] > c) return i;
    return -1;
  endfunction

  task automatic restart();
    @(negedge clk);
    rst = 1'b1;
    repeat (5) @(negedge clk);
    ticks.delete();
    tick_counts.delete();
    accepts = 0;
    rephase_count = 0;
    rst = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // raise the pin a fraction of a cycle after an edge
  task automatic pulse_at(input int c, input bit late);
    while (cycle < c - 1) @(posedge clk);
    if (late) #9;
    else #1;
    trigger_async = 1'b1;
    repeat (5) @(posedge clk);
    trigger_async = 1'b0;
  endtask

  task automatic wait_accept(input int count);
    int limit;
    limit = cycle + 100;
    while (accepts < count && cycle < limit) @(posedge clk);
    check(accepts == count, "trigger not accepted");
    repeat (60) @(posedge clk);
  endtask

  // the first accepted trigger after a reset places the tick without a flag;
  // a later one re-phases only if the next tick is outside 3 to 17 cycles
  task automatic expect_trigger(input bit first_after_reset, output int first_tick);
    int old_next, distance, first, index, expected_first, expected_phase;
    bit placed, flagged;

    // the tick grid as it stood before t0
    old_next = -1;
    foreach (ticks[i]) if (ticks[i] < t0) old_next = ticks[i] + 20;
    distance = old_next - t0;
    if (distance == 0) distance = 20;
    last_distance = distance;
    flagged = !first_after_reset && (distance < 3 || distance > 17);
    placed  = first_after_reset || flagged;
    if (flagged) rephase_count++;
    expected_first = placed ? t0 + TICK_AFTER : t0 + distance;
    if (plant == "tick_after_11" && placed) expected_first = t0 + TICK_AFTER + 1;
    expected_phase = (int'(accept_phase) + expected_first - t0) % 20;

    index = first_tick_after(t0);
    first = (index < 0) ? -1 : ticks[index];
    first_tick = first;
    check(first == expected_first,
          $sformatf("first tick after t0 %0d at %0d, expected %0d", t0, first, expected_first));
    check(accept_rephase == flagged, $sformatf("rephase flag %0d, distance %0d", accept_rephase, distance));
    check(int'(rephases) == rephase_count, $sformatf("%0d rephases, expected %0d", rephases, rephase_count));
    check(int'(tick_phase) == expected_phase, $sformatf("tick phase %0d, expected %0d", tick_phase, expected_phase));
    check(int'(accept_phase) == (t0 - release_cycle) % 20,
          $sformatf("trigger phase %0d at %0d cycles after the release", accept_phase, t0 - release_cycle));
    if (index >= 0 && index < tick_counts.size())
      check(accept_base == 32'(tick_counts[index]),
            $sformatf("trigger base %0d, count after the tick %0d", accept_base, tick_counts[index]));
    else
      check(1'b0, "no count after the first tick");

    // one short or long sample period where the tick moved, 20 cycles elsewhere
    for (int i = 1; i < ticks.size(); i++)
      if (ticks[i] > t0 - 100 && ticks[i] <= t0 + 60 && !(placed && ticks[i] == first))
        check(ticks[i] - ticks[i - 1] == 20, $sformatf("tick interval %0d at %0d", ticks[i] - ticks[i - 1], ticks[i]));
  endtask

  initial begin
    int first_t0, first_tick, second_tick, delta;
    bit late;
    bit phase_seen[20];
    bit distance_seen[21];

    void'($value$plusargs("plant=%s", plant));

    // every phase of the first trigger against the reset release, with the pin
    // edge early and late in its cycle, then a later trigger at every distance
    // from the tick and a third a whole number of samples after it
    test_name = "first_and_later";
    test_errors = errors;
    for (int run = 0; run < 40; run++) begin
      late  = run[0];
      delta = run % 20;
      restart();

      pulse_at(release_cycle + 200 + run / 2, late);
      wait_accept(1);
      phase_seen[accept_phase] = 1'b1;
      expect_trigger(1'b1, first_tick);
      first_t0 = t0;

      pulse_at(first_t0 - 2 + PRT + delta, !late);
      wait_accept(2);
      expect_trigger(1'b0, second_tick);
      distance_seen[last_distance % 20] = 1'b1;

      pulse_at(t0 - 2 + PRT, late);
      wait_accept(3);
      expect_trigger(1'b0, second_tick);
    end
    foreach (phase_seen[p]) check(phase_seen[p], $sformatf("no first trigger at phase %0d", p));
    for (int d = 0; d < 20; d++) check(distance_seen[d], $sformatf("no later trigger at distance %0d", d));
    $display("test %s: %s", test_name, (errors == test_errors) ? "pass" : "FAIL");

    // three re-phases in a row, then a clear
    test_name = "rephase_count";
    test_errors = errors;
    restart();
    pulse_at(cycle + 100, 1'b0);
    wait_accept(1);
    expect_trigger(1'b1, first_tick);
    for (int i = 0; i < 3; i++) begin
      pulse_at(t0 - 2 + PRT + 10, 1'b0);
      wait_accept(i + 2);
      check(accept_rephase, $sformatf("trigger %0d moved by half a sample did not re-phase", i + 2));
      expect_trigger(1'b0, first_tick);
    end
    check(rephases == 16'd3, $sformatf("%0d rephases, expected 3", rephases));
    @(negedge clk);
    clear_counters = 1'b1;
    @(negedge clk);
    clear_counters = 1'b0;
    repeat (2) @(posedge clk);
    check(rephases == 16'd0, "clear left the rephase count");
    $display("test %s: %s", test_name, (errors == test_errors) ? "pass" : "FAIL");

    test_name = "rephase_pulse";
    check(rephase_alone == 0, $sformatf("trig_rephase high without trig_accept in %0d cycles", rephase_alone));
    $display("test %s: %s", test_name, (rephase_alone == 0) ? "pass" : "FAIL");

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
