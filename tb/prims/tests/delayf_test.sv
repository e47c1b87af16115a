`timescale 1ps/1ps
module delayf_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  reg a = 1'b0, loadn = 1'b1, move = 1'b0, direction = 1'b0;
  wire z, cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) delay (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
  );

  longint launched, arrived;

  task automatic measure(output longint delay_ps);
    #10000;
    a = ~a;
    launched = $time;
    @(z);
    delay_ps = $time - launched;
  endtask

  task automatic step(input bit down);
    direction = down;
    #100 move = 1'b1;
    #1000 move = 1'b0;
    #100;
  endtask

  longint delay_ps;

  initial begin
    measure(delay_ps);
    check(delay_ps == 250, $sformatf("DEL_VALUE 10 gave %0d ps, expected 250", delay_ps));

    repeat (5) step(1'b0);
    measure(delay_ps);
    check(delay_ps == 375, $sformatf("15 taps gave %0d ps, expected 375", delay_ps));

    repeat (3) step(1'b1);
    measure(delay_ps);
    check(delay_ps == 300, $sformatf("12 taps gave %0d ps, expected 300", delay_ps));

    // upper limit
    repeat (200) step(1'b0);
    check(cflag, "CFLAG low at 127 taps");
    measure(delay_ps);
    check(delay_ps == 3175, $sformatf("127 taps gave %0d ps, expected 3175", delay_ps));

    // LOADN restores the parameter value
    loadn = 1'b0;
    #1000 loadn = 1'b1;
    check(!cflag, "CFLAG high after LOADN");
    measure(delay_ps);
    check(delay_ps == 250, $sformatf("after LOADN %0d ps, expected 250", delay_ps));

    // lower limit
    repeat (20) step(1'b1);
    check(cflag, "CFLAG low at 0 taps");
    measure(delay_ps);
    check(delay_ps == 0, $sformatf("0 taps gave %0d ps", delay_ps));

    if (errors == 0) $display("delayf_test: passed");
    else $fatal(1, "delayf_test: %0d failures", errors);
    $finish;
  end

endmodule
