`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  localparam integer HALF = (DIV == "2.0") ? 1 : (DIV == "4.0") ? 2 : 0;

  initial
    if (HALF == 0) $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);

  reg [1:0] count = 2'd0;
  reg       out = 1'b0;
  reg       align_seen = 1'b0;

  // an ALIGNWD pulse holds the divider for one CLKI cycle, moving the word boundary by two bits
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count      <= 2'd0;
      out        <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!ALIGNWD || align_seen) begin
        if (count == HALF - 1) begin
          count <= 2'd0;
          out   <= ~out;
        end else begin
          count <= count + 2'd1;
        end
      end
    end
  end

  assign CDIVX = out;

endmodule
