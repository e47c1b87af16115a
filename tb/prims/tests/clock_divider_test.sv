`timescale 1ps/1ps
module clock_divider_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  reg pin_clk = 1'b0;
  always #2083 pin_clk = ~pin_clk;

  reg stop = 1'b1, divider_reset = 1'b1, align = 1'b0;
  wire eclk, sclk;

  ECLKSYNCB edge_sync (.ECLKI(pin_clk), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(align), .CDIVX(sclk));

  integer eclk_edges = 0, sclk_edges = 0, glitches = 0;
  longint eclk_rise = -1, eclk_high = 0;
  longint sclk_rise_times [$];

  always @(posedge eclk) begin
    eclk_edges++;
    eclk_rise = $time;
  end
  always @(negedge eclk) if ($time - eclk_rise < 2083) glitches++;
  always @(posedge sclk) begin
    sclk_edges++;
    sclk_rise_times.push_back($time);
  end

  initial begin
    // stopped edge clock
    #100000;
    check(eclk_edges == 0 && eclk == 1'b0, "ECLKO runs while STOP is high");

    stop = 1'b0;
    #100000;
    check(eclk_edges >= 23 && eclk_edges <= 25, $sformatf("%0d ECLKO edges in 100 ns later_rise STOP fell", eclk_edges));
    check(sclk_edges == 0 && sclk == 1'b0, "CDIVX runs during RST");

    // divide by two, rising edges on ECLKO rising edges
    @(negedge eclk);
    divider_reset = 1'b0;
    sclk_edges = 0;
    sclk_rise_times.delete();
    #1000000;
    check(sclk_edges == 120, $sformatf("%0d CDIVX edges in 1 us, expected 120", sclk_edges));
    foreach (sclk_rise_times[i])
      if (i > 0) check(sclk_rise_times[i] - sclk_rise_times[i - 1] == 8332,
                       $sformatf("CDIVX period %0d ps", sclk_rise_times[i] - sclk_rise_times[i - 1]));

    // ALIGNWD moves the CDIVX rising edge by one ECLKO period
    begin
      longint first_rise, later_rise;
      @(posedge sclk);
      first_rise = $time;
      @(negedge eclk);
      align = 1'b1;
      @(negedge eclk);
      align = 1'b0;
      repeat (4) @(posedge sclk);
      later_rise = $time;
      check(((later_rise - first_rise) % 8332) == 4166,
            $sformatf("ALIGNWD moved CDIVX by %0d ps, expected one ECLK period", (later_rise - first_rise) % 8332));
    end

    // STOP gates cleanly
    repeat (3) @(posedge eclk);
    #700;
    stop = 1'b1;
    #50000;
    eclk_edges = 0;
    #50000;
    check(eclk_edges == 0 && eclk == 1'b0, "ECLKO not stopped low");
    check(glitches == 0, $sformatf("%0d short ECLKO pulses", glitches));

    if (errors == 0) $display("clock_divider_test: passed");
    else $fatal(1, "clock_divider_test: %0d failures", errors);
    $finish;
  end

endmodule
