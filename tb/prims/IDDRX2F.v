`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // SCLK only changes on ECLK rising edges, so it is sampled on ECLK falling edges to find the word boundary
  reg [3:0] bits = 4'd0;
  reg [1:0] slot = 2'd0;
  reg [3:0] word = 4'd0;
  reg [3:0] q = 4'd0;
  reg       first_rise = 1'b0;

  always @(ECLK) begin
    if (ECLK) begin
      first_rise <= D;
      if (slot == 2'd1) begin
        bits[2] <= D;
        slot    <= 2'd2;
      end
    end else if (SCLK) begin
      bits[0] <= first_rise;
      bits[1] <= D;
      slot    <= 2'd1;
    end else if (slot == 2'd2) begin
      word <= {D, bits[2:0]};
      slot <= 2'd0;
    end
  end

  always @(posedge SCLK or posedge RST)
    if (RST) q <= 4'd0;
    else q <= word;

  always @(posedge ALIGNWD)
    if (!RST) $error("IDDRX2F %m: ALIGNWD is not modelled, use CLKDIVF ALIGNWD");

  assign {Q3, Q2, Q1, Q0} = q;

endmodule
