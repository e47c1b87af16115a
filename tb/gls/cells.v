`timescale 1ps/1ps

// the yosys model of this pad compares T with z, which verilator does not take on a port
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidir_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

// the mdio pin's tristate stays a generic yosys cell in the netlist, and nextpnr folds it into the pin
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
