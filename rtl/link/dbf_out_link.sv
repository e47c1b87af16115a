module dbf_out_link (
  input  logic        clk_proc,
  input  logic        rst_proc,
  input  logic        fb_valid,
  input  logic        fb_first,
  input  logic [15:0] fb_data,
  input  logic        out_sclk,
  input  logic        out_eclk,
  input  logic        rst_out,
  output logic        pin_clk,
  output logic [3:0]  pin_data
);

  logic [15:0] word;

  dbf_out_framer framer (
    .clk_proc, .rst_proc, .fb_valid, .fb_first, .fb_data,
    .clk_out(out_sclk), .rst_out, .word
  );

  logic eclk;

  ECLKSYNCB eclk_sync (.ECLKI(out_eclk), .STOP(1'b0), .ECLKO(eclk));

  // lane l sends word[4l+3] first
  for (genvar l = 0; l < 4; l++) begin : lane
    ODDRX2F serialize (
      .SCLK(out_sclk), .ECLK(eclk), .RST(rst_out),
      .D0(word[4*l+3]), .D1(word[4*l+2]), .D2(word[4*l+1]), .D3(word[4*l]),
      .Q(pin_data[l])
    );
  end

  // the forwarded clock rises with the first bit of each nibble, and 42 taps of about 25 ps
  // move its edges to the middle of the bits
  logic clock_pattern;

  ODDRX2F clock_out (
    .SCLK(out_sclk), .ECLK(eclk), .RST(rst_out),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(clock_pattern)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(42)) clock_delay (
    .A(clock_pattern), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(pin_clk), .CFLAG()
  );

endmodule
