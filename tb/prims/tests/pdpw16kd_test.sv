`timescale 1ps/1ps
module pdpw16kd_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  reg clk = 1'b0;
  always #5000 clk = ~clk;

  reg [35:0] di = 36'd0;
  reg [8:0]  write_address = 9'd0, read_address = 9'd0;
  reg [3:0]  byte_enables = 4'd0;
  reg        write_enable = 1'b0, read_enable = 1'b1, out_enable = 1'b1, reset = 1'b0;
  wire [35:0] plain_out, registered_out;

  // one block without and one with the output register, both written alike
  PDPW16KD #(.DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("NOREG"),
             .INITVAL_00(320'h00C03_00401)
  ) plain (
    .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]), .DI30(di[30]), .DI29(di[29]),
    .DI28(di[28]), .DI27(di[27]), .DI26(di[26]), .DI25(di[25]), .DI24(di[24]), .DI23(di[23]), .DI22(di[22]),
    .DI21(di[21]), .DI20(di[20]), .DI19(di[19]), .DI18(di[18]), .DI17(di[17]), .DI16(di[16]), .DI15(di[15]),
    .DI14(di[14]), .DI13(di[13]), .DI12(di[12]), .DI11(di[11]), .DI10(di[10]), .DI9(di[9]), .DI8(di[8]),
    .DI7(di[7]), .DI6(di[6]), .DI5(di[5]), .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
    .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
    .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]),
    .ADW0(write_address[0]),
    .BE3(byte_enables[3]), .BE2(byte_enables[2]), .BE1(byte_enables[1]), .BE0(byte_enables[0]),
    .CEW(write_enable), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
    .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]), .ADR6(read_address[1]),
    .ADR5(read_address[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
    .CER(read_enable), .OCER(out_enable), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(reset),
    .DO35(plain_out[35]), .DO34(plain_out[34]), .DO33(plain_out[33]), .DO32(plain_out[32]), .DO31(plain_out[31]),
    .DO30(plain_out[30]), .DO29(plain_out[29]), .DO28(plain_out[28]), .DO27(plain_out[27]), .DO26(plain_out[26]),
    .DO25(plain_out[25]), .DO24(plain_out[24]), .DO23(plain_out[23]), .DO22(plain_out[22]), .DO21(plain_out[21]),
    .DO20(plain_out[20]), .DO19(plain_out[19]), .DO18(plain_out[18]), .DO17(plain_out[17]), .DO16(plain_out[16]),
    .DO15(plain_out[15]), .DO14(plain_out[14]), .DO13(plain_out[13]), .DO12(plain_out[12]), .DO11(plain_out[11]),
    .DO10(plain_out[10]), .DO9(plain_out[9]), .DO8(plain_out[8]), .DO7(plain_out[7]), .DO6(plain_out[6]),
    .DO5(plain_out[5]), .DO4(plain_out[4]), .DO3(plain_out[3]), .DO2(plain_out[2]), .DO1(plain_out[1]),
    .DO0(plain_out[0])
  );

  PDPW16KD #(.DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG")) registered (
    .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]), .DI30(di[30]), .DI29(di[29]),
    .DI28(di[28]), .DI27(di[27]), .DI26(di[26]), .DI25(di[25]), .DI24(di[24]), .DI23(di[23]), .DI22(di[22]),
    .DI21(di[21]), .DI20(di[20]), .DI19(di[19]), .DI18(di[18]), .DI17(di[17]), .DI16(di[16]), .DI15(di[15]),
    .DI14(di[14]), .DI13(di[13]), .DI12(di[12]), .DI11(di[11]), .DI10(di[10]), .DI9(di[9]), .DI8(di[8]),
    .DI7(di[7]), .DI6(di[6]), .DI5(di[5]), .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
    .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
    .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]),
    .ADW0(write_address[0]),
    .BE3(byte_enables[3]), .BE2(byte_enables[2]), .BE1(byte_enables[1]), .BE0(byte_enables[0]),
    .CEW(write_enable), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
    .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]), .ADR6(read_address[1]),
    .ADR5(read_address[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
    .CER(read_enable), .OCER(out_enable), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(reset),
    .DO35(registered_out[35]), .DO34(registered_out[34]), .DO33(registered_out[33]), .DO32(registered_out[32]),
    .DO31(registered_out[31]), .DO30(registered_out[30]), .DO29(registered_out[29]), .DO28(registered_out[28]),
    .DO27(registered_out[27]), .DO26(registered_out[26]), .DO25(registered_out[25]), .DO24(registered_out[24]),
    .DO23(registered_out[23]), .DO22(registered_out[22]), .DO21(registered_out[21]), .DO20(registered_out[20]),
    .DO19(registered_out[19]), .DO18(registered_out[18]), .DO17(registered_out[17]), .DO16(registered_out[16]),
    .DO15(registered_out[15]), .DO14(registered_out[14]), .DO13(registered_out[13]), .DO12(registered_out[12]),
    .DO11(registered_out[11]), .DO10(registered_out[10]), .DO9(registered_out[9]), .DO8(registered_out[8]),
    .DO7(registered_out[7]), .DO6(registered_out[6]), .DO5(registered_out[5]), .DO4(registered_out[4]),
    .DO3(registered_out[3]), .DO2(registered_out[2]), .DO1(registered_out[1]), .DO0(registered_out[0])
  );

  function automatic [35:0] content(input integer address);
    content = {address[8:0], 27'(address * 48271 + 12345)};
  endfunction

  reg [35:0] expected [0:511];
  reg [35:0] plain_history [$];
  reg [35:0] registered_history [$];
  integer i;

  always @(posedge clk) begin
    #1;
    plain_history.push_front(plain_out);
    registered_history.push_front(registered_out);
  end

  initial begin
    // INITVAL slots hold two nine-bit cells each, word 0 is cells 0 to 3
    @(negedge clk);
    read_address = 9'd0;
    @(negedge clk);
    check(plain_out == {9'h006, 9'h003, 9'h002, 9'h001}, $sformatf("INITVAL word 0 read as %h", plain_out));

    // fill with every byte enable pattern
    for (i = 0; i < 512; i++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = 9'(i);
      byte_enables = 4'hF;
      di = content(i);
      expected[i] = content(i);
    end
    for (i = 0; i < 64; i++) begin
      @(negedge clk);
      write_address = 9'(i * 8);
      byte_enables = 4'(i % 16);
      di = ~content(i * 8);
      for (integer b = 0; b < 4; b++)
        if (byte_enables[b]) expected[i * 8][b * 9 +: 9] = di[b * 9 +: 9];
    end
    @(negedge clk);
    write_enable = 1'b0;

    // read back, NOREG one cycle and OUTREG two cycles after the address
    for (i = 0; i < 512; i++) begin
      @(negedge clk);
      read_address = 9'(i);
      @(posedge clk);
      #2;
      if (i > 0) check(plain_history[0] == expected[i], $sformatf("NOREG word %0d", i));
      if (i > 1) check(registered_history[0] == expected[i - 1], $sformatf("OUTREG word %0d", i - 1));
    end

    // CER low holds the output
    @(negedge clk);
    read_address = 9'd5;
    @(negedge clk);
    read_enable = 1'b0;
    read_address = 9'd6;
    repeat (2) @(negedge clk);
    check(plain_out == expected[5], "CER low did not hold the output");
    read_enable = 1'b1;

    // read during a write to the same address returns the old word
    @(negedge clk);
    read_address = 9'd7;
    write_address = 9'd7;
    write_enable = 1'b1;
    byte_enables = 4'hF;
    di = 36'h123456789;
    @(negedge clk);
    write_enable = 1'b0;
    check(plain_out == expected[7], "read during write did not return the old word");
    @(negedge clk);
    check(plain_out == 36'h123456789, "written word not read back");

    // RST clears both stages
    reset = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(plain_out == 36'd0 && registered_out == 36'd0, "RST did not clear the outputs");
    reset = 1'b0;

    if (errors == 0) $display("pdpw16kd_test: passed");
    else $fatal(1, "pdpw16kd_test: %0d failures", errors);
    $finish;
  end

endmodule
