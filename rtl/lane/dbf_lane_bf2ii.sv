module dbf_lane_bf2ii #(
  parameter int SPAN      = 64,
  parameter bit INVERSE   = 1'b0,
  parameter int IN_WIDTH  = 18,
  parameter int OUT_WIDTH = 17
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_first,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic                        out_first,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam int GUARD    = IN_WIDTH - OUT_WIDTH + 1;

  // range check on the sign bits, so that no carry chain is spent on it
  function automatic logic signed [OUT_WIDTH-1:0] clamp(input logic signed [IN_WIDTH-1:0] value);
    if (value[IN_WIDTH-1:OUT_WIDTH-1] == {GUARD{value[IN_WIDTH-1]}}) return value[OUT_WIDTH-1:0];
    return value[IN_WIDTH-1] ? {1'b1, {(OUT_WIDTH-1){1'b0}}} : {1'b0, {(OUT_WIDTH-1){1'b1}}};
  endfunction

  logic [7:0] position;
  logic       lag_first;

  dbf_lane_track #(.LAG(SPAN)) track (
    .clk, .rst, .in_first, .position, .out_first(lag_first)
  );

  // rotate the last quarter by -j (forward) or +j (inverse)
  logic signed [IN_WIDTH-1:0] turn_re, turn_im;
  logic               turn_second;

  always_ff @(posedge clk) begin
    if (position[SPAN_BIT] && position[SPAN_BIT+1]) begin
      turn_re <= INVERSE ? -in_im : in_im;
      turn_im <= INVERSE ? in_re : -in_re;
    end else begin
      turn_re <= in_re;
      turn_im <= in_im;
    end
    turn_second <= position[SPAN_BIT];
  end

  // the rounding constant is added ahead of the loop to keep one adder in it
  logic signed [IN_WIDTH-1:0] b_re, b_im;
  logic signed [IN_WIDTH:0]   minus_re, minus_im;
  logic                       b_second;

  always_ff @(posedge clk) begin
    b_re     <= turn_re;
    b_im     <= turn_im;
    minus_re <= (IN_WIDTH + 1)'(turn_re) - (IN_WIDTH + 1)'(1);
    minus_im <= (IN_WIDTH + 1)'(turn_im) - (IN_WIDTH + 1)'(1);
    b_second <= turn_second;
  end

  logic signed [IN_WIDTH-1:0] held_re, held_im;
  logic signed [IN_WIDTH+1:0] diff_re, diff_im;
  logic signed [IN_WIDTH-1:0] feed_re, feed_im;

  assign diff_re = (IN_WIDTH + 2)'(held_re) - (IN_WIDTH + 2)'(minus_re);
  assign diff_im = (IN_WIDTH + 2)'(held_im) - (IN_WIDTH + 2)'(minus_im);

  assign feed_re = b_second ? diff_re[IN_WIDTH:1] : b_re;
  assign feed_im = b_second ? diff_im[IN_WIDTH:1] : b_im;

  dbf_lane_delay #(.WIDTH(2 * IN_WIDTH), .DEPTH(SPAN)) feedback (
    .clk, .rst, .d({feed_re, feed_im}), .q({held_re, held_im})
  );

  // the rounding constant goes in as the carry of the sum's own adder
  logic signed [IN_WIDTH:0]   sum_re, sum_im;
  logic signed [IN_WIDTH-1:0] c_re, c_im;

  assign sum_re = (IN_WIDTH + 1)'(held_re) + (IN_WIDTH + 1)'(b_re) + (IN_WIDTH + 1)'(1);
  assign sum_im = (IN_WIDTH + 1)'(held_im) + (IN_WIDTH + 1)'(b_im) + (IN_WIDTH + 1)'(1);

  always_ff @(posedge clk) begin
    if (b_second) begin
      c_re <= sum_re[IN_WIDTH:1];
      c_im <= sum_im[IN_WIDTH:1];
    end else begin
      c_re <= held_re;
      c_im <= held_im;
    end
    out_re <= clamp(c_re);
    out_im <= clamp(c_im);
  end

  // first marker follows the data through four registers
  logic [3:0] first_line;

  always_ff @(posedge clk) begin
    if (rst) first_line <= '0;
    else first_line <= {first_line[2:0], lag_first};
  end

  assign out_first = first_line[3];

endmodule
