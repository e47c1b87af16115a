module dbf_rx_delay_ctrl (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][6:0] target,
  output logic            loadn,
  output logic [3:0]      move,
  output logic [3:0]      direction,
  output logic [3:0][6:0] taps,
  output logic            loaded
);

  logic [3:0] want;
  logic [1:0] phase;

  // every lane steps at most one tap per 4 clocks, with DIRECTION steady around the MOVE pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      loadn     <= 1'b0;
      loaded    <= 1'b0;
      phase     <= '0;
      move      <= '0;
      direction <= '0;
      taps      <= '0;
      want      <= '0;
    end else if (!loaded) begin
      loadn  <= 1'b1;
      loaded <= loadn;
    end else begin
      phase <= phase + 2'd1;
      for (int l = 0; l < 4; l++) begin
        case (phase)
          2'd0: begin
            direction[l] <= target[l] < taps[l];
            want[l]      <= target[l] != taps[l];
          end
          2'd1: move[l] <= want[l];
          2'd2: begin
            move[l] <= 1'b0;
            // one adder steps both ways, since adding all ones is a step down
            if (move[l]) taps[l] <= taps[l] + {{6{direction[l]}}, 1'b1};
          end
          default: ;
        endcase
      end
    end
  end

endmodule
