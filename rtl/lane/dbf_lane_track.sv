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

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= '0;
      started <= 1'b0;
    end else begin
      count   <= position + 1'b1;
      started <= started_now;
    end
  end

  assign out_first = (position == 8'(LAG)) && started_now;

endmodule
