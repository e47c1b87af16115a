module dbf_lane_bf2ii #(
  parameter int SPAN    = 64,
  parameter bit INVERSE = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_first,
  input  logic signed [17:0]  in_re,
  input  logic signed [17:0]  in_im,
  output logic                out_first,
  output logic signed [16:0]  out_re,
  output logic signed [16:0]  out_im
);

  import dbf_lane_pkg::*;

  localparam int SPAN_BIT = $clog2(SPAN);

  logic [7:0] position;
  logic       lag_first;

  dbf_lane_track #(.LAG(SPAN)) track (
    .clk, .rst, .in_first, .position, .out_first(lag_first)
  );

  // rotate the last quarter by -j (forward) or +j (inverse)
  logic signed [17:0] turn_re, turn_im;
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
  logic signed [17:0] b_re, b_im;
  logic signed [18:0] minus_re, minus_im, plus_re, plus_im;
  logic               b_second;

  always_ff @(posedge clk) begin
    b_re     <= turn_re;
    b_im     <= turn_im;
    minus_re <= turn_re - 19'sd1;
    minus_im <= turn_im - 19'sd1;
    plus_re  <= turn_re + 19'sd1;
    plus_im  <= turn_im + 19'sd1;
    b_second <= turn_second;
  end

  logic signed [17:0] held_re, held_im;
  logic signed [19:0] diff_re, diff_im;
  logic signed [17:0] feed_re, feed_im;

  assign diff_re = 20'(held_re) - 20'(minus_re);
  assign diff_im = 20'(held_im) - 20'(minus_im);

  assign feed_re = b_second ? diff_re[18:1] : b_re;
  assign feed_im = b_second ? diff_im[18:1] : b_im;

  dbf_lane_delay #(.WIDTH(36), .DEPTH(SPAN)) feedback (
    .clk, .rst, .d({feed_re, feed_im}), .q({held_re, held_im})
  );

  logic signed [18:0] sum_re, sum_im;
  logic signed [17:0] c_re, c_im;

  assign sum_re = 19'(held_re) + plus_re;
  assign sum_im = 19'(held_im) + plus_im;

  always_ff @(posedge clk) begin
    if (b_second) begin
      c_re <= sum_re[18:1];
      c_im <= sum_im[18:1];
    end else begin
      c_re <= held_re;
      c_im <= held_im;
    end
    out_re <= sat17(24'(c_re));
    out_im <= sat17(24'(c_im));
  end

  // first marker follows the data through four registers
  logic [3:0] first_line;

  always_ff @(posedge clk) begin
    if (rst) first_line <= '0;
    else first_line <= {first_line[2:0], lag_first};
  end

  assign out_first = first_line[3];

endmodule
