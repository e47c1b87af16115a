module dbf_rx_delay_ctrl (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][6:0] target,
  output logic            loadn,
  output logic [3:0]      move,
  output logic [3:0]      direction
);

  logic [3:0][6:0] taps;
  logic [3:0]      want;
  logic [2:0]      phase;
  logic            loaded;

  // every lane steps at most one tap per 8 clocks, with DIRECTION steady around the MOVE pulse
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
      phase <= phase + 3'd1;
      for (int l = 0; l < 4; l++) begin
        case (phase)
          3'd0: begin
            direction[l] <= target[l] < taps[l];
            want[l]      <= target[l] != taps[l];
          end
          3'd1, 3'd2: move[l] <= want[l];
          3'd3: begin
            move[l] <= 1'b0;
            if (move[l]) taps[l] <= direction[l] ? taps[l] - 7'd1 : taps[l] + 7'd1;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
