module dbf_lane_cmul (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_first,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  input  logic signed [15:0] coef_re,
  input  logic signed [15:0] coef_im,
  output logic               out_first,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  import dbf_lane_pkg::*;

  // operands, three-multiplier form
  logic signed [16:0] a, b;
  logic signed [17:0] a_plus_b;
  logic signed [15:0] c;
  logic signed [16:0] d_minus_c, c_plus_d;

  always_ff @(posedge clk) begin
    a         <= in_re;
    b         <= in_im;
    a_plus_b  <= in_re + in_im;
    c         <= coef_re;
    d_minus_c <= coef_im - coef_re;
    c_plus_d  <= coef_re + coef_im;
  end

  // a second operand register with no other load can be placed beside the
  // multiplier, whose own input registers Yosys does not use
  logic signed [16:0] a_near, b_near;
  logic signed [17:0] a_plus_b_near;
  logic signed [15:0] c_near;
  logic signed [16:0] d_minus_c_near, c_plus_d_near;

  always_ff @(posedge clk) begin
    a_near         <= a;
    b_near         <= b;
    a_plus_b_near  <= a_plus_b;
    c_near         <= c;
    d_minus_c_near <= d_minus_c;
    c_plus_d_near  <= c_plus_d;
  end

  // products, one MULT18X18D each
  logic signed [33:0] k1, k2, k3;

  always_ff @(posedge clk) begin
    k1 <= a_plus_b_near * c_near;
    k2 <= a_near * d_minus_c_near;
    k3 <= b_near * c_plus_d_near;
  end

  logic signed [34:0] exact_re, exact_im;

  always_ff @(posedge clk) begin
    exact_re <= k1 - k3;
    exact_im <= k1 + k2;
  end

  // round at bit 15, then saturate
  logic signed [20:0] top_re, top_im;
  logic signed [21:0] half_re, half_im;
  logic signed [20:0] round_re, round_im;

  assign top_re   = exact_re[34:14];
  assign top_im   = exact_im[34:14];
  assign half_re  = top_re + 22'sd1;
  assign half_im  = top_im + 22'sd1;
  assign round_re = half_re[21:1];
  assign round_im = half_im[21:1];

  always_ff @(posedge clk) begin
    out_re <= sat17(24'(round_re));
    out_im <= sat17(24'(round_im));
  end

  logic [4:0] first_line;

  always_ff @(posedge clk) begin
    if (rst) first_line <= '0;
    else first_line <= {first_line[3:0], in_first};
  end

  assign out_first = first_line[4];

endmodule
