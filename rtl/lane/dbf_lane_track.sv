module dbf_lane_track #(
  parameter int LAG = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_first,
  output logic [7:0] position,
  output logic       out_first
);

  logic [7:0] count;
  logic       started;
  logic       started_now;

  assign position = in_first ? 8'd0 : count;

  // a period is a real block only when a first marker opened it
  assign started_now = (position == 8'd0) ? in_first : started;

  // the count reloads through the registers' synchronous set and reset, and
  // reset loads the same value, because no position matters before the first
  // marker after reset
  always_ff @(posedge clk) begin
    if (rst || in_first) count <= 8'd1;
    else count <= count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) started <= 1'b0;
    else started <= started_now;
  end

  assign out_first = (position == 8'(LAG)) && started_now;

endmodule
