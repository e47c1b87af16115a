module dbf_lane_bf2i #(
  parameter int SPAN  = 128,
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_first,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic [7:0] position;
  logic       lag_first;
  logic       second;

  dbf_lane_track #(.LAG(SPAN)) track (
    .clk, .rst, .in_first, .position, .out_first(lag_first)
  );

  assign second = position[$clog2(SPAN)];

  // feedback through the delay line
  logic signed [WIDTH:0] held_re, held_im;
  logic signed [WIDTH:0] feed_re, feed_im;

  always_comb begin
    if (second) begin
      feed_re = held_re - in_re;
      feed_im = held_im - in_im;
    end else begin
      feed_re = (WIDTH + 1)'(in_re);
      feed_im = (WIDTH + 1)'(in_im);
    end
  end

  dbf_lane_delay #(.WIDTH(2 * WIDTH + 2), .DEPTH(SPAN)) feedback (
    .clk, .rst, .d({feed_re, feed_im}), .q({held_re, held_im})
  );

  always_ff @(posedge clk) begin
    if (second) begin
      out_re <= held_re + in_re;
      out_im <= held_im + in_im;
    end else begin
      out_re <= held_re;
      out_im <= held_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) out_first <= 1'b0;
    else out_first <= lag_first;
  end

endmodule
