`timescale 1ps/1ps
module mult18x18d_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  reg clk = 1'b0;
  always #5000 clk = ~clk;

  reg [17:0] a = 18'd0, b = 18'd0;
  reg        signed_a = 1'b1, signed_b = 1'b1, enable = 1'b1, reset = 1'b0;
  wire [35:0] direct, piped;

  mult18x18d_harness direct_unit (
    .clk(clk), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b), .enable(enable), .reset(reset), .p(direct)
  );

  // input, pipeline and output registers on CLK0, CE0 and RST0
  mult18x18d_harness #(.INPUT_CLOCK("CLK0"), .PIPELINE_CLOCK("CLK0"), .OUTPUT_CLOCK("CLK0")) piped_unit (
    .clk(clk), .a(a), .b(b), .signed_a(signed_a), .signed_b(signed_b), .enable(enable), .reset(reset), .p(piped)
  );

  function automatic [35:0] reference(input [17:0] x, input [17:0] y, input bit sx, input bit sy);
    longint xv, yv;
    xv = sx ? longint'($signed(x)) : longint'(x);
    yv = sy ? longint'($signed(y)) : longint'(y);
    reference = 36'(xv * yv);
  endfunction

  reg [35:0] expected [$];
  integer i;

  initial begin
    for (i = 0; i < 2000; i++) begin
      @(negedge clk);
      a = (i < 4) ? {18{i[0]}} ^ 18'h20000 : 18'($urandom);
      b = (i < 4) ? {18{i[1]}} ^ 18'h20000 : 18'($urandom);
      signed_a = (i / 500) % 2 == 0;
      signed_b = (i / 1000) % 2 == 0;
      #1;
      check(direct == reference(a, b, signed_a, signed_b),
            $sformatf("%h x %h (signed %0d %0d) gave %h", a, b, signed_a, signed_b, direct));
      expected.push_back(reference(a, b, signed_a, signed_b));
      if (expected.size() > 4) void'(expected.pop_front());
      if (i >= 3) check(piped == expected[0], $sformatf("registered product %h, expected %h", piped, expected[0]));
    end

    // CE0 low holds every stage
    @(negedge clk);
    enable = 1'b0;
    a = 18'h00003;
    repeat (4) @(negedge clk);
    check(piped == expected[1], "CE0 low did not hold the output");
    enable = 1'b1;

    reset = 1'b1;
    @(negedge clk);
    check(piped == 36'd0, "RST0 did not clear the output register");

    if (errors == 0) $display("mult18x18d_test: passed");
    else $fatal(1, "mult18x18d_test: %0d failures", errors);
    $finish;
  end

endmodule

module mult18x18d_harness #(
  parameter INPUT_CLOCK = "NONE",
  parameter PIPELINE_CLOCK = "NONE",
  parameter OUTPUT_CLOCK = "NONE"
) (
  input         clk,
  input  [17:0] a, b,
  input         signed_a, signed_b, enable, reset,
  output [35:0] p
);

  MULT18X18D #(
    .REG_INPUTA_CLK(INPUT_CLOCK), .REG_INPUTB_CLK(INPUT_CLOCK), .REG_PIPELINE_CLK(PIPELINE_CLOCK),
    .REG_OUTPUT_CLK(OUTPUT_CLOCK)
  ) multiplier (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk), .CE3(1'b0), .CE2(1'b0), .CE1(1'b0), .CE0(enable),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(reset),
    .SRIA17(1'b0), .SRIA16(1'b0), .SRIA15(1'b0), .SRIA14(1'b0), .SRIA13(1'b0), .SRIA12(1'b0), .SRIA11(1'b0),
    .SRIA10(1'b0), .SRIA9(1'b0), .SRIA8(1'b0), .SRIA7(1'b0), .SRIA6(1'b0), .SRIA5(1'b0), .SRIA4(1'b0),
    .SRIA3(1'b0), .SRIA2(1'b0), .SRIA1(1'b0), .SRIA0(1'b0),
    .SRIB17(1'b0), .SRIB16(1'b0), .SRIB15(1'b0), .SRIB14(1'b0), .SRIB13(1'b0), .SRIB12(1'b0), .SRIB11(1'b0),
    .SRIB10(1'b0), .SRIB9(1'b0), .SRIB8(1'b0), .SRIB7(1'b0), .SRIB6(1'b0), .SRIB5(1'b0), .SRIB4(1'b0),
    .SRIB3(1'b0), .SRIB2(1'b0), .SRIB1(1'b0), .SRIB0(1'b0),
    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]),
    .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
    .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
    .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]),
    .P2(p[2]), .P1(p[1]), .P0(p[0])
  );

endmodule
