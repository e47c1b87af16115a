`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // 25 ps per tap unless +delayf_tap_ps=N is given
  integer tap_ps = 25;
  initial
    if (!$value$plusargs("delayf_tap_ps=%d", tap_ps)) tap_ps = 25;

  localparam integer START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  reg [6:0] taps = START[6:0];
  reg       at_limit = 1'b0;

  // LOADN low restores the parameter value, a MOVE rising edge steps by one tap
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) begin
      taps     <= START[6:0];
      at_limit <= 1'b0;
    end else if (DIRECTION) begin
      at_limit <= (taps <= 7'd1);
      if (taps != 7'd0) taps <= taps - 7'd1;
    end else begin
      at_limit <= (taps >= 7'd126);
      if (taps != 7'd127) taps <= taps + 7'd1;
    end
  end

  reg delayed = 1'b0;

`ifdef VERILATOR
  // each edge travels in a process of its own, because Verilator holds the always block for the whole
  // delay of an intra-assignment delay and would drop the edges that arrive meanwhile; zero taps pass the
  // edge at once, because the bench is built with --no-sched-zero-delay
  always @(A)
    fork
      automatic logic value = A;
      automatic integer delay_ps = taps * tap_ps;
      begin
        if (delay_ps > 0) #(delay_ps);
        delayed = value;
      end
    join_none
`else
  always @(A) delayed <= #(taps * tap_ps) A;
`endif

  assign Z = delayed;
  assign CFLAG = at_limit;

endmodule
