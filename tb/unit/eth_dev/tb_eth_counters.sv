`timescale 1ns/1ps
module tb_eth_counters;

  integer errors = 0;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic              rst = 1'b1, clear = 1'b0;
  logic [15:0]       event_pulse = '0;
  logic [15:0][31:0] count;

  dbf_eth_counters dut (.clk, .rst, .event_pulse, .clear, .count);

  longint unsigned expected [16];
  int              since [16];

  task automatic settle();
    repeat (48) @(posedge clk);
  endtask

  task automatic compare(input string step);
    for (int i = 0; i < 16; i++) begin
      if (64'(count[i]) != expected[i]) begin
        errors++;
        $display("error: %s: counter %0d reads %h, expected %h", step, i, count[i], expected[i]);
      end
    end
  endtask

  // events at random, no closer than six cycles on one counter, so a turn of 16 cycles
  // never sees more than the three events a counter can keep. Inputs change on the falling edge
  task automatic burst(input int cycles, input int percent);
    for (int c = 0; c < cycles; c++) begin
      logic [15:0] pulses;
      @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        pulses[i] = since[i] >= 6 && $urandom_range(99) < percent;
        since[i]  = pulses[i] ? 1 : since[i] + 1;
        if (pulses[i] && expected[i] != 64'hFFFF_FFFF) expected[i]++;
      end
      event_pulse = pulses;
    end
    @(negedge clk);
    event_pulse = '0;
  endtask

  // counter values written into the ring while no event is pending, in the cycle in
  // which ring[i] holds counter i
  task automatic preload(input logic [15:0][31:0] values);
    settle();
    @(negedge clk);
    while (dut.phase != 4'd0) @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      dut.ring[i] = values[i];
      expected[i] = 64'(values[i]);
    end
  endtask

  initial begin
    logic [15:0][31:0] values;

    for (int i = 0; i < 16; i++) begin
      expected[i] = 0;
      since[i]    = 6;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    settle();
    compare("after reset");

    burst(3000, 30);
    settle();
    compare("random events");

    // carries out of the low half and into a full high half, and saturation
    for (int i = 0; i < 16; i++) begin
      case (i % 4)
        0: values[i] = 32'h0000_FFFF - 32'(i / 4);
        1: values[i] = 32'hFFFF_FFFF - 32'(i / 4);
        2: values[i] = 32'hFFFE_FFFF - 32'(i / 4);
        default: values[i] = 32'h7FFF_FFFD + 32'(i / 4);
      endcase
    end
    preload(values);
    burst(400, 40);
    settle();
    compare("near the carries");

    for (int i = 0; i < 16; i++) values[i] = 32'hFFFF_FFF0 + 32'(i);
    preload(values);
    burst(600, 50);
    settle();
    compare("saturation");

    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int i = 0; i < 16; i++) expected[i] = 0;
    settle();
    compare("clear");

    burst(1000, 20);
    settle();
    compare("after clear");

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
