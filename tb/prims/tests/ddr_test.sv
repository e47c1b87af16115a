`timescale 1ps/1ps
module ddr_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  localparam integer UI = 2000;

  // transmit side: 250 MHz edge clock, forwarded clock a quarter period later
  reg tx_eclk = 1'b0;
  always #(UI) tx_eclk = ~tx_eclk;

  reg tx_reset = 1'b1;
  wire tx_sclk;
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(tx_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  reg [3:0] tx_word = 4'd0;
  wire serial;
  ODDRX2F transmitter (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_reset),
    .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial)
  );

  wire forwarded_clock;
  assign #(UI / 2) forwarded_clock = tx_eclk;

  // words 0..N, a sequence where every word and every rotation differ
  function automatic [3:0] pattern(input integer index);
    pattern = 4'((index * 7 + (index >> 2) * 3 + 1) % 16);
  endfunction

  integer tx_index = 0;
  always @(posedge tx_sclk) begin
    tx_word <= pattern(tx_index);
    tx_index <= tx_index + 1;
  end

  // serial order at the pin: sample mid-bit, where the forwarded clock has its edges
  bit serial_bits [$];
  always @(forwarded_clock) if (!tx_reset) serial_bits.push_back(serial);

  // receive side
  reg rx_reset = 1'b1;
  wire rx_eclk, rx_sclk;
  wire [3:0] rx_word;
  ECLKSYNCB rx_sync (.ECLKI(forwarded_clock), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(rx_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk));
  IDDRX2F receiver (
    .D(serial), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_reset), .ALIGNWD(1'b0),
    .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0])
  );

  reg [3:0] rx_words [$];
  always @(posedge rx_sclk) if (!rx_reset) rx_words.push_back(rx_word);

  integer start, hits, offset, found;

  initial begin
    #20000;
    @(negedge tx_eclk);
    tx_reset = 1'b0;
    #7000;
    @(negedge rx_eclk);
    rx_reset = 1'b0;
    #400000;

    // bit order at the pin, D0 first in time
    found = -1;
    for (offset = 0; offset < 4 && found < 0; offset++)
      for (start = 0; start < 20 && found < 0; start++) begin
        hits = 0;
        for (integer w = 0; w < 40; w++)
          if ({serial_bits[40 + offset + 4 * w + 3], serial_bits[40 + offset + 4 * w + 2],
               serial_bits[40 + offset + 4 * w + 1], serial_bits[40 + offset + 4 * w]} == pattern(start + w))
            hits++;
        if (hits == 40) found = offset;
      end
    check(found >= 0, "ODDRX2F output is not D0, D1, D2, D3 of consecutive words");

    // the receiver sees every word in order with Q0 the first bit, at a boundary set by its own divider phase
    found = -1;
    for (offset = 0; offset < 4 && found < 0; offset++)
      for (start = 0; start < 30 && found < 0; start++) begin
        hits = 0;
        for (integer w = 0; w < 40; w++) begin
          reg [7:0] pair;
          pair = {pattern(start + w + 1), pattern(start + w)};
          if (rx_words[w + 10] == pair[offset +: 4]) hits++;
        end
        if (hits == 40) found = offset;
      end
    check(found >= 0, "IDDRX2F words do not follow the serial order");

    if (errors == 0) $display("ddr_test: passed");
    else $fatal(1, "ddr_test: %0d failures", errors);
    $finish;
  end

endmodule
