`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // gate on the falling edge so the output stops low after a whole high phase
  reg enable = 1'b0;

  always @(negedge ECLKI)
    enable <= ~STOP;

  assign ECLKO = ECLKI & enable;

endmodule
