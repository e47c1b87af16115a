module dbf_rx_clock_seq #(
  parameter int STEP_CYCLES = 4,
  parameter int ABSENT_CYCLES = 255,
  parameter int PRESENT_TOGGLES = 4
) (
  input  logic clk_osc,
  input  logic rst_osc,
  input  logic active_toggle,     // from the rx domain, unsynchronized
  input  logic resync,            // clk_osc pulse
  output logic eclk_stop,
  output logic divider_reset,
  output logic rx_hold
);

  // activity detector
  logic       toggle_sync, toggle_last, toggle_edge;
  logic [7:0] quiet;
  logic [2:0] toggles;
  logic       clock_present;

  dbf_sync toggle_synchronizer (.clk(clk_osc), .rst(rst_osc), .d(active_toggle), .q(toggle_sync));

  always_ff @(posedge clk_osc) begin
    if (rst_osc) toggle_last <= 1'b0;
    else toggle_last <= toggle_sync;
  end

  assign toggle_edge = toggle_sync != toggle_last;

  always_ff @(posedge clk_osc) begin
    if (rst_osc) begin
      quiet         <= '0;
      toggles       <= '0;
      clock_present <= 1'b0;
    end else if (toggle_edge) begin
      quiet <= '0;
      if (toggles != 3'(PRESENT_TOGGLES)) toggles <= toggles + 3'd1;
      else clock_present <= 1'b1;
    end else if (quiet == 8'(ABSENT_CYCLES)) begin
      toggles       <= '0;
      clock_present <= 1'b0;
    end else begin
      quiet <= quiet + 8'd1;
    end
  end

  // edge clock synchronization sequence
  typedef enum logic [2:0] {WAIT_CLOCK, STOP_ECLK, RESET_DIVIDER, RELEASE_DIVIDER, RELEASE_ECLK, RUN} state_t;

  state_t     state;
  logic [3:0] step;

  always_ff @(posedge clk_osc) begin
    if (rst_osc) begin
      state         <= WAIT_CLOCK;
      step          <= '0;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b1;
      rx_hold       <= 1'b1;
    end else if (state != WAIT_CLOCK && (resync || !clock_present)) begin
      state   <= WAIT_CLOCK;
      step    <= '0;
      rx_hold <= 1'b1;
    end else begin
      step <= step + 4'd1;
      case (state)
        WAIT_CLOCK: begin
          eclk_stop     <= 1'b0;
          divider_reset <= 1'b0;
          step          <= '0;
          if (clock_present) state <= STOP_ECLK;
        end
        STOP_ECLK: begin
          eclk_stop <= 1'b1;
          if (step == 4'(STEP_CYCLES - 1)) begin
            state <= RESET_DIVIDER;
            step  <= '0;
          end
        end
        RESET_DIVIDER: begin
          divider_reset <= 1'b1;
          if (step == 4'(STEP_CYCLES - 1)) begin
            state <= RELEASE_DIVIDER;
            step  <= '0;
          end
        end
        RELEASE_DIVIDER: begin
          divider_reset <= 1'b0;
          if (step == 4'(STEP_CYCLES - 1)) begin
            state <= RELEASE_ECLK;
            step  <= '0;
          end
        end
        RELEASE_ECLK: begin
          eclk_stop <= 1'b0;
          if (step == 4'(STEP_CYCLES - 1)) state <= RUN;
        end
        default: rx_hold <= 1'b0;
      endcase
    end
  end

endmodule
