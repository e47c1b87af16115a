module dbf_lane_fft #(
  parameter bit INVERSE = 1'b0,
  parameter int WIDTH   = 17
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_first,
  input  logic signed [16:0]      in_re,
  input  logic signed [16:0]      in_im,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // synthesized netlists of both directions in place of the RTL
  if (INVERSE) begin : g_inverse
    dbf_lane_fft_inverse netlist (.clk, .rst, .in_first, .in_re, .in_im, .out_first, .out_re, .out_im);
  end else begin : g_forward
    dbf_lane_fft_forward netlist (.clk, .rst, .in_first, .in_re, .in_im, .out_first, .out_re, .out_im);
  end

endmodule
