// yosys bit-wise multiplexer cell, left in the elaborated netlist by read_slang
module \$bwmux #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input  [WIDTH-1:0] S,
  output [WIDTH-1:0] Y
);

  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    assign Y[i] = S[i] ? B[i] : A[i];
  end

endmodule
