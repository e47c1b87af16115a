`timescale 1ps/1ps
module dp16kd_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  reg clk = 1'b0;
  always #5000 clk = ~clk;

  reg [17:0] di_a = 18'd0, di_b = 18'd0;
  reg [13:0] ad_a = 14'd0, ad_b = 14'd0;
  reg        we_a = 1'b0, we_b = 1'b0, oce_b = 1'b1, rst_b = 1'b0;
  wire [17:0] narrow_a, narrow_b, modes_a, modes_b, wide_low, wide_high;

  // 18-bit writes on A seen as 9-bit words on B
  dp16kd_harness #(.WIDTH_A(18), .WIDTH_B(9)) narrow (
    .clk(clk), .di_a(di_a), .di_b(di_b), .ad_a(ad_a), .ad_b(ad_b), .ce_a(1'b1), .we_a(we_a),
    .ce_b(1'b1), .we_b(1'b0), .oce_b(oce_b), .rst_b(rst_b), .do_a(narrow_a), .do_b(narrow_b)
  );

  // write modes
  dp16kd_harness #(.WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("READBEFOREWRITE")) modes (
    .clk(clk), .di_a(di_a), .di_b(di_b), .ad_a(ad_a), .ad_b(ad_b), .ce_a(1'b1), .we_a(we_a),
    .ce_b(1'b1), .we_b(we_b), .oce_b(oce_b), .rst_b(rst_b), .do_a(modes_a), .do_b(modes_b)
  );

  // 36-bit pseudo dual port as synthesis maps it, A writes {DIB, DIA}, B reads {DOB, DOA}
  dp16kd_harness #(.WIDTH_A(36), .WIDTH_B(36), .REGMODE_B("OUTREG")) wide (
    .clk(clk), .di_a(di_a), .di_b(di_b), .ad_a(ad_a), .ad_b(ad_b), .ce_a(1'b1), .we_a(we_a),
    .ce_b(1'b1), .we_b(1'b0), .oce_b(oce_b), .rst_b(rst_b), .do_a(wide_low), .do_b(wide_high)
  );

  integer i;

  initial begin
    // 18-bit words with both byte enables, then one byte at a time
    for (i = 0; i < 16; i++) begin
      @(negedge clk);
      we_a = 1'b1;
      ad_a = {10'(i), 2'b00, 2'b11};
      di_a = {9'(i + 9'h100), 9'(i + 9'h040)};
    end
    @(negedge clk);
    ad_a = {10'd3, 2'b00, 2'b10};
    di_a = {9'h1AA, 9'h0BB};
    @(negedge clk);
    we_a = 1'b0;

    for (i = 0; i < 32; i++) begin
      @(negedge clk);
      ad_b = {11'(i), 3'b000};
      @(negedge clk);
      if (i == 7)
        check(narrow_b[8:0] == 9'h1AA, $sformatf("byte enable 1 wrote %h", narrow_b[8:0]));
      else if (i == 6)
        check(narrow_b[8:0] == 9'h043, "byte enable 0 low byte changed");
      else
        check(narrow_b[8:0] == (i % 2 ? 9'(i / 2 + 9'h100) : 9'(i / 2 + 9'h040)),
              $sformatf("9-bit word %0d read as %h", i, narrow_b[8:0]));
    end

    // WRITETHROUGH shows the new word, READBEFOREWRITE the old one, NORMAL keeps the last read
    @(negedge clk);
    we_a = 1'b1;
    ad_a = {10'd20, 4'b0011};
    di_a = 18'h12345;
    @(negedge clk);
    check(modes_a == 18'h12345, "WRITETHROUGH did not show the written word");
    di_a = 18'h2ABCD;
    we_a = 1'b0;
    we_b = 1'b1;
    ad_b = {10'd20, 4'b0011};
    di_b = 18'h00777;
    @(negedge clk);
    check(modes_b == 18'h12345, "READBEFOREWRITE did not show the old word");
    we_b = 1'b0;
    @(negedge clk);
    check(modes_b == 18'h00777, "port B write not read back");
    we_a = 1'b0;

    // 36-bit writes with byte enables on ADA[3:0], two-cycle read through OUTREG
    @(negedge clk);
    we_a = 1'b1;
    ad_a = {9'd9, 5'b01111};
    {di_b, di_a} = 36'h876543210;
    @(negedge clk);
    ad_a = {9'd9, 5'b01000};
    {di_b, di_a} = 36'hFFFFFFFFF;
    @(negedge clk);
    we_a = 1'b0;
    ad_b = {9'd9, 5'b00000};
    @(negedge clk);
    @(negedge clk);
    check({wide_high, wide_low} == 36'hFFE543210, $sformatf("36-bit word read as %h", {wide_high, wide_low}));

    rst_b = 1'b1;
    @(negedge clk);
    check({wide_high, wide_low} == 36'd0, "RSTB did not clear the output register");
    rst_b = 1'b0;

    if (errors == 0) $display("dp16kd_test: passed");
    else $fatal(1, "dp16kd_test: %0d failures", errors);
    $finish;
  end

endmodule

module dp16kd_harness #(
  parameter integer WIDTH_A = 18,
  parameter integer WIDTH_B = 18,
  parameter REGMODE_B = "NOREG",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL"
) (
  input         clk,
  input  [17:0] di_a, di_b,
  input  [13:0] ad_a, ad_b,
  input         ce_a, we_a, ce_b, we_b, oce_b, rst_b,
  output [17:0] do_a, do_b
);

  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .REGMODE_B(REGMODE_B),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B)
  ) ram (
    .DIA17(di_a[17]), .DIA16(di_a[16]), .DIA15(di_a[15]), .DIA14(di_a[14]), .DIA13(di_a[13]),
    .DIA12(di_a[12]), .DIA11(di_a[11]), .DIA10(di_a[10]), .DIA9(di_a[9]), .DIA8(di_a[8]),
    .DIA7(di_a[7]), .DIA6(di_a[6]), .DIA5(di_a[5]), .DIA4(di_a[4]), .DIA3(di_a[3]), .DIA2(di_a[2]),
    .DIA1(di_a[1]), .DIA0(di_a[0]), .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]),
    .ADA10(ad_a[10]), .ADA9(ad_a[9]), .ADA8(ad_a[8]), .ADA7(ad_a[7]), .ADA6(ad_a[6]),
    .ADA5(ad_a[5]), .ADA4(ad_a[4]), .ADA3(ad_a[3]), .ADA2(ad_a[2]), .ADA1(ad_a[1]), .ADA0(ad_a[0]),
    .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]),
    .DOA12(do_a[12]), .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]), .DOA8(do_a[8]),
    .DOA7(do_a[7]), .DOA6(do_a[6]), .DOA5(do_a[5]), .DOA4(do_a[4]), .DOA3(do_a[3]), .DOA2(do_a[2]),
    .DOA1(do_a[1]), .DOA0(do_a[0]), .DIB17(di_b[17]), .DIB16(di_b[16]), .DIB15(di_b[15]),
    .DIB14(di_b[14]), .DIB13(di_b[13]), .DIB12(di_b[12]), .DIB11(di_b[11]), .DIB10(di_b[10]),
    .DIB9(di_b[9]), .DIB8(di_b[8]), .DIB7(di_b[7]), .DIB6(di_b[6]), .DIB5(di_b[5]), .DIB4(di_b[4]),
    .DIB3(di_b[3]), .DIB2(di_b[2]), .DIB1(di_b[1]), .DIB0(di_b[0]), .ADB13(ad_b[13]),
    .ADB12(ad_b[12]), .ADB11(ad_b[11]), .ADB10(ad_b[10]), .ADB9(ad_b[9]), .ADB8(ad_b[8]),
    .ADB7(ad_b[7]), .ADB6(ad_b[6]), .ADB5(ad_b[5]), .ADB4(ad_b[4]), .ADB3(ad_b[3]), .ADB2(ad_b[2]),
    .ADB1(ad_b[1]), .ADB0(ad_b[0]), .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]),
    .DOB14(do_b[14]), .DOB13(do_b[13]), .DOB12(do_b[12]), .DOB11(do_b[11]), .DOB10(do_b[10]),
    .DOB9(do_b[9]), .DOB8(do_b[8]), .DOB7(do_b[7]), .DOB6(do_b[6]), .DOB5(do_b[5]), .DOB4(do_b[4]),
    .DOB3(do_b[3]), .DOB2(do_b[2]), .DOB1(do_b[1]), .DOB0(do_b[0]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clk), .WEA(we_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk), .WEB(we_b), .RSTB(rst_b), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0)
  );

endmodule
