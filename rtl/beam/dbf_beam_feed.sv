module dbf_beam_feed #(
  parameter int READ_LATENCY = 4
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       line_start,
  input  logic [8:0] line_base,
  input  logic [3:0] line_reference,

  output logic [8:0] rd_addr,
  output logic [2:0] rd_beam,

  output logic       lf_valid,
  output logic       lf_first,
  output logic       lf_last,
  output logic [2:0] lf_beam,
  output logic [2:0] lf_block,
  output logic [3:0] lf_reference
);

  import dbf_pkg::*;

  // the first read request is registered T_READ cycles after line_start, so
  // the slot leaves its wait three cycles earlier
  localparam int WAIT_CYCLES = T_READ - 3;
  localparam int BLOCK_STEP = BLOCK_GATES;
  localparam int READ_CYCLES = N_BEAMS * FFT_POINTS;

  // two line slots, taken in turn
  logic [1:0]       waiting, reading;
  logic [1:0][12:0] wait_count;
  logic [1:0][11:0] phase;
  logic [1:0][2:0]  block;
  logic [1:0][8:0]  block_base;
  logic [1:0][3:0]  slot_reference;
  logic             next_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting        <= '0;
      reading        <= '0;
      wait_count     <= '0;
      phase          <= '0;
      block          <= '0;
      block_base     <= '0;
      slot_reference <= '0;
      next_slot      <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (line_start && next_slot == 1'(s)) begin
          waiting[s]        <= 1'b1;
          reading[s]        <= 1'b0;
          wait_count[s]     <= 13'(WAIT_CYCLES);
          block[s]          <= '0;
          block_base[s]     <= line_base;
          slot_reference[s] <= line_reference;
        end else if (waiting[s]) begin
          wait_count[s] <= wait_count[s] - 13'd1;
          if (wait_count[s] == '0) begin
            waiting[s] <= 1'b0;
            reading[s] <= 1'b1;
            phase[s]   <= '0;
          end
        end else if (reading[s]) begin
          if (phase[s] == 12'(BLOCK_PERIOD - 1)) begin
            phase[s]      <= '0;
            block[s]      <= block[s] + 3'd1;
            block_base[s] <= block_base[s] + 9'(BLOCK_STEP);
          end else begin
            phase[s] <= phase[s] + 12'd1;
          end
          if (block[s] == 3'd7 && phase[s] == 12'(READ_CYCLES - 1)) reading[s] <= 1'b0;
        end
      end
      if (line_start) next_slot <= ~next_slot;
    end
  end

  // slots overlap in time but never in reads while line starts are at least
  // 20,108 cycles apart, and slot 0 wins if they ever do
  logic        active_0, active_1;
  logic [10:0] pick_phase;
  logic [2:0]  pick_block;
  logic [8:0]  pick_base;
  logic [3:0]  pick_reference;

  assign active_0 = reading[0] && !phase[0][11];
  assign active_1 = reading[1] && !phase[1][11];

  always_comb begin
    if (active_0) begin
      pick_phase     = phase[0][10:0];
      pick_block     = block[0];
      pick_base      = block_base[0];
      pick_reference = slot_reference[0];
    end else begin
      pick_phase     = phase[1][10:0];
      pick_block     = block[1];
      pick_base      = block_base[1];
      pick_reference = slot_reference[1];
    end
  end

  // read request
  logic       request_valid, request_first, request_last;
  logic [2:0] request_block;
  logic [3:0] request_reference;

  always_ff @(posedge clk) begin
    if (rst) request_valid <= 1'b0;
    else request_valid <= active_0 || active_1;
    request_first     <= pick_phase[7:0] == 8'd0;
    request_last      <= pick_phase[7:0] == 8'd255;
    request_block     <= pick_block;
    request_reference <= pick_reference;
    rd_beam           <= pick_phase[10:8];
    rd_addr           <= pick_base + 9'(pick_phase[7:0]);
  end

  // line feed side band, aligned with the transpose data
  logic [READ_LATENCY-1:0]      valid_pipe, first_pipe, last_pipe;
  logic [READ_LATENCY-1:0][2:0] beam_pipe, block_pipe;
  logic [READ_LATENCY-1:0][3:0] reference_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe     <= '0;
      first_pipe     <= '0;
      last_pipe      <= '0;
      beam_pipe      <= '0;
      block_pipe     <= '0;
      reference_pipe <= '0;
    end else begin
      valid_pipe     <= {valid_pipe[READ_LATENCY-2:0], request_valid};
      first_pipe     <= {first_pipe[READ_LATENCY-2:0], request_valid && request_first};
      last_pipe      <= {last_pipe[READ_LATENCY-2:0], request_valid && request_last};
      beam_pipe      <= {beam_pipe[READ_LATENCY-2:0], rd_beam};
      block_pipe     <= {block_pipe[READ_LATENCY-2:0], request_block};
      reference_pipe <= {reference_pipe[READ_LATENCY-2:0], request_reference};
    end
  end

  assign lf_valid     = valid_pipe[READ_LATENCY-1];
  assign lf_first     = first_pipe[READ_LATENCY-1];
  assign lf_last      = last_pipe[READ_LATENCY-1];
  assign lf_beam      = beam_pipe[READ_LATENCY-1];
  assign lf_block     = block_pipe[READ_LATENCY-1];
  assign lf_reference = reference_pipe[READ_LATENCY-1];

endmodule
