`timescale 1ns/1ps

module tb_bit_trigger;

  localparam int PRT = 25000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic trigger_async = 1'b0;
  logic [31:0] bit_period = '0;

  always #5 clk = ~clk;

  logic        tick, trig_accept, trig_missing, trig_ignored, trig_rephase, tick_moved, trig_relearn, tick_written;
  logic [5:0]  trig_shift;
  logic [31:0] sample_count, trig_base, ignored_edges, missing_triggers;
  logic [4:0]  tick_phase, trig_phase;
  logic [15:0] rephases;

  dbf_timebase dut (
    .clk, .rst, .trigger_async,
    .phase_write (1'b0), .phase_fixed (1'b0), .phase_value (5'd0),
    .holdoff (32'd24000), .missing_limit (32'd0), .bit_period, .clear_counters (1'b0),
    .tick, .sample_count, .tick_phase,
    .trig_accept, .trig_base, .trig_phase, .trig_missing, .trig_ignored, .trig_rephase, .trig_relearn,
    .trig_shift, .tick_moved, .tick_written,
    .ignored_edges, .missing_triggers, .rephases
  );

  // accepted triggers by cycle, counted from the first edge
  int cycle = 0;
  int accepts[$];
  int rephase_count = 0;

  always @(posedge clk) begin
    cycle++;
    if (trig_accept) accepts.push_back(cycle);
    if (trig_rephase) rephase_count++;
  end

  int errors = 0, test_errors = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      test_errors++;
      if (errors <= 40) $display("error: %s: %s", test_name, what);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
  endtask

  task automatic end_test(input string detail);
    $display("test %s: %s, %s", test_name, test_errors == 0 ? "pass" : "FAIL", detail);
  endtask

  // a pin pulse of 50 ns that starts 3 ns after the edge that begins the given cycle
  task automatic pin_pulse_at(input int at_cycle);
    while (cycle < at_cycle) @(posedge clk);
    #3;
    trigger_async = 1'b1;
    #50;
    trigger_async = 1'b0;
  endtask

  task automatic pin_pulse();
    pin_pulse_at(cycle + 1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic restart();
    bit_period = '0;
    rst = 1'b1;
    wait_cycles(5);
    rst = 1'b0;
    accepts = {};
    rephase_count = 0;
  endtask

  function automatic int rounded(input int period);
    int floor;
    floor = period < PRT ? PRT : period;
    return (floor + 19) / 20 * 20;
  endfunction

  // first cycle at or after the given one on the sample grid that the first trigger placed
  function automatic int on_grid(input int at);
    return at + (20 - (at - accepts[0]) % 20) % 20;
  endfunction

  // two pin triggers, the second pin_offset cycles off a whole period, the period written at an offset after
  // the second, and then no pin edge. The first internal trigger comes at the first t0 of the sample grid at least
  // a period after the second pin trigger, and the others a rounded period apart
  task automatic carry_on(input string name, input int period, input int write_after, input int internal_count,
                          input int pin_offset = 0);
    int pin_t0, expected, first;
    begin_test(name);
    restart();
    wait_cycles(100);
    first = cycle + 1;
    pin_pulse_at(first);
    pin_pulse_at(first + PRT + pin_offset);
    wait_cycles(4);
    check(accepts.size() == 2, $sformatf("%0d pin triggers accepted, expected 2", accepts.size()));
    pin_t0 = accepts[accepts.size() - 1];
    check(pin_t0 - accepts[0] == PRT + pin_offset, $sformatf("pin triggers %0d cycles apart", pin_t0 - accepts[0]));
    wait_cycles(write_after);
    bit_period = period;
    wait_cycles(internal_count * rounded(period) + 100);
    check(accepts.size() == 2 + internal_count,
          $sformatf("%0d internal triggers, expected %0d", accepts.size() - 2, internal_count));
    expected = on_grid(pin_t0 + (period < PRT ? PRT : period));
    for (int k = 1; k <= internal_count && k + 1 < accepts.size(); k++) begin
      check(accepts[k + 1] == expected, $sformatf("internal trigger %0d at cycle %0d, expected %0d (%0d after the pin)",
                                                  k, accepts[k + 1], expected, accepts[k + 1] - pin_t0));
      expected += rounded(period);
    end
    check(rephase_count == 0, $sformatf("%0d re-phases", rephase_count));
    end_test($sformatf("period %0d written %0d cycles after a pin trigger %0d cycles off the grid, first internal trigger %0d cycles after it, then %0d apart",
                       period, write_after, pin_offset, accepts.size() > 2 ? accepts[2] - pin_t0 : -1, rounded(period)));
  endtask

  // pin edges while the internal trigger runs are ignored and do not move its grid
  task automatic pin_ignored();
    int pin_t0;
    begin_test("pin_ignored");
    restart();
    wait_cycles(100);
    pin_pulse();
    wait_cycles(8);
    pin_t0 = accepts[0];
    bit_period = PRT;
    wait_cycles(PRT / 2);
    pin_pulse();
    wait_cycles(PRT * 2);
    check(accepts.size() == 3, $sformatf("%0d triggers accepted, expected 3", accepts.size()));
    if (accepts.size() == 3)
      check(accepts[1] == pin_t0 + PRT && accepts[2] == pin_t0 + 2 * PRT,
            $sformatf("internal triggers %0d and %0d cycles after the pin", accepts[1] - pin_t0, accepts[2] - pin_t0));
    end_test("a pin edge half a period after the write left the grid unchanged");
  endtask

  // a write long after the last trigger fires at once on the next cycle of the tick grid
  task automatic late_write();
    int write_cycle;
    begin_test("late_write");
    restart();
    wait_cycles(100);
    pin_pulse();
    wait_cycles(3 * PRT);
    write_cycle = cycle;
    bit_period = PRT;
    wait_cycles(PRT + 50);
    check(accepts.size() == 3, $sformatf("%0d triggers accepted, expected 3", accepts.size()));
    if (accepts.size() == 3) begin
      check(accepts[1] - write_cycle <= 24 && (accepts[1] - accepts[0]) % 20 == 0,
            $sformatf("first internal trigger %0d cycles after the write, %0d after the pin", accepts[1] - write_cycle,
                      accepts[1] - accepts[0]));
      check(accepts[2] - accepts[1] == PRT, $sformatf("second internal trigger %0d cycles later", accepts[2] - accepts[1]));
    end
    end_test("the overdue trigger fires within a sample of the write and the grid follows it");
  endtask

  initial begin
    wait_cycles(5);
    rst = 1'b0;
    carry_on("grid_of_pin", PRT, 200, 3);
    carry_on("write_late_in_period", PRT, PRT - 300, 2);
    carry_on("period_rounded_up", PRT + 10, 5000, 2);
    carry_on("period_below_minimum", 1000, 100, 2);
    carry_on("long_period", 40_000, 17_000, 2);
    carry_on("pin_off_grid", PRT, 300, 2, 4);
    pin_ignored();
    late_write();
    if (errors == 0) $display("PASS tb_bit_trigger");
    else $display("FAIL tb_bit_trigger: %0d errors", errors);
    $finish;
  end

endmodule
