`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  // the word taken on SCLK is shifted out from the following ECLK falling edge, D0 first
  reg [3:0] held = 4'd0;
  reg [3:0] shift = 4'd0;
  reg       out = 1'b0;
  reg       middle = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) held <= 4'd0;
    else held <= {D3, D2, D1, D0};

  // SCLK may change on a rising ECLK edge, so the phase seen at the last falling edge is used there
  always @(ECLK) begin
    if (ECLK) begin
      out <= middle ? shift[1] : shift[3];
    end else begin
      middle <= SCLK;
      if (SCLK) begin
        shift <= held;
        out   <= held[0];
      end else begin
        out <= shift[2];
      end
    end
  end

  assign Q = out;

endmodule
