module dbf_lane_cmul #(
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 17
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_first,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  input  logic signed [15:0]          coef_re,
  input  logic signed [15:0]          coef_im,
  input  logic signed [16:0]          coef_diff,
  input  logic signed [16:0]          coef_sum,
  output logic                        out_first,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  // range check on the sign bits, so that no carry chain is spent on it
  function automatic logic signed [OUT_WIDTH-1:0] clamp(input logic signed [20:0] value);
    if (value[20:OUT_WIDTH-1] == {(22 - OUT_WIDTH){value[20]}}) return value[OUT_WIDTH-1:0];
    return value[20] ? {1'b1, {(OUT_WIDTH-1){1'b0}}} : {1'b0, {(OUT_WIDTH-1){1'b1}}};
  endfunction

  logic signed [34:0] exact_re, exact_im;

  if (IN_WIDTH <= 17) begin : g_three
    // operands, three-multiplier form, with d - c and c + d taken from the
    // twiddle tables
    logic signed [IN_WIDTH-1:0] a, b;
    logic signed [IN_WIDTH:0]   a_plus_b;
    logic signed [15:0]         c;
    logic signed [16:0]         d_minus_c, c_plus_d;

    always_ff @(posedge clk) begin
      a         <= in_re;
      b         <= in_im;
      a_plus_b  <= (IN_WIDTH + 1)'(in_re) + (IN_WIDTH + 1)'(in_im);
      c         <= coef_re;
      d_minus_c <= coef_diff;
      c_plus_d  <= coef_sum;
    end

    // a second operand register with no other load can be placed beside the
    // multiplier, whose own input registers Yosys does not use
    logic signed [IN_WIDTH-1:0] a_near, b_near;
    logic signed [IN_WIDTH:0]   a_plus_b_near;
    logic signed [15:0]         c_near;
    logic signed [16:0]         d_minus_c_near, c_plus_d_near;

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

    always_ff @(posedge clk) begin
      exact_re <= 35'(k1) - 35'(k3);
      exact_im <= 35'(k1) + 35'(k2);
    end

  end else begin : g_four
    // an 18-bit operand leaves no room for the sum of the three-multiplier form
    logic signed [IN_WIDTH-1:0] a, b;
    logic signed [15:0]         c, d;

    always_ff @(posedge clk) begin
      a <= in_re;
      b <= in_im;
      c <= coef_re;
      d <= coef_im;
    end

    // one copy of each operand per multiplier, so that every second register
    // has a single load; the reset on one copy of each pair only stops Yosys
    // from merging it with its twin
    logic signed [IN_WIDTH-1:0] a_for_c, a_for_d, b_for_c, b_for_d;
    logic signed [15:0]         c_for_a, c_for_b, d_for_a, d_for_b;

    always_ff @(posedge clk) begin
      a_for_c <= a;
      b_for_c <= b;
      c_for_a <= c;
      d_for_a <= d;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        a_for_d <= '0;
        b_for_d <= '0;
        c_for_b <= '0;
        d_for_b <= '0;
      end else begin
        a_for_d <= a;
        b_for_d <= b;
        c_for_b <= c;
        d_for_b <= d;
      end
    end

    // products, one MULT18X18D each
    logic signed [33:0] ac, bd, ad, bc;

    always_ff @(posedge clk) begin
      ac <= a_for_c * c_for_a;
      bd <= b_for_d * d_for_b;
      ad <= a_for_d * d_for_a;
      bc <= b_for_c * c_for_b;
    end

    always_ff @(posedge clk) begin
      exact_re <= 35'(ac) - 35'(bd);
      exact_im <= 35'(ad) + 35'(bc);
    end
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
    out_re <= clamp(round_re);
    out_im <= clamp(round_im);
  end

  logic [4:0] first_line;

  always_ff @(posedge clk) begin
    if (rst) first_line <= '0;
    else first_line <= {first_line[3:0], in_first};
  end

  assign out_first = first_line[4];

endmodule
