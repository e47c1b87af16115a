module dbf_eth_counters (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       event_pulse,
  input  logic              clear,
  output logic [15:0][31:0] count
);

  // the counters circulate through one shared incrementer, one step per cycle, so no
  // wide multiplexer is needed; ring[0] holds counter `phase`, and the outputs are
  // copied whenever the ring is back in order (every 16 cycles)
  logic [15:0][31:0] ring;
  logic [15:0][1:0]  pending;
  logic [1:0]        head_pending, next_pending;
  logic [3:0]        phase, ahead;
  logic              sweep, copy;
  logic [15:0]       low_sum;
  logic              low_carry, high_full;
  logic [31:0]       head;

  // a counter keeps up to three events until two cycles before its turn, when they move through
  // next_pending to head_pending. The carry into the high half and a full high half are taken from
  // ring[1] a cycle ahead, so each half adds alone and the saturation needs no 33-bit carry
  always_comb begin
    low_sum = ring[0][15:0] + 16'(head_pending);
    if (sweep) head = '0;
    else if (low_carry && high_full) head = '1;
    else head = {ring[0][31:16] + 16'(low_carry), low_sum};
  end

  always_ff @(posedge clk) begin
    ring  <= {head, ring[15:1]};
    phase <= phase + 4'd1;
    // the copy is decided a cycle ahead, because its enable reaches all 512 output registers
    copy <= phase == 4'd15 && !rst && !clear;
    if (copy) count <= ring;

    ahead        <= ahead + 4'd1;
    next_pending <= pending[ahead];
    head_pending <= next_pending;
    low_carry    <= &ring[1][15:2] && 3'(ring[1][1:0]) + 3'(next_pending) >= 3'd4;
    high_full    <= &ring[1][31:16];
    for (int i = 0; i < 16; i++) begin
      if (4'(i) == ahead) pending[i] <= {1'b0, event_pulse[i]};
      else if (event_pulse[i] && pending[i] != 2'd3) pending[i] <= pending[i] + 2'd1;
    end

    // a clear writes zero into every counter on one turn of the ring
    if (phase == 4'd15) sweep <= 1'b0;
    if (rst || clear) begin
      phase        <= '0;
      ahead        <= 4'd2;
      sweep        <= 1'b1;
      pending      <= '0;
      next_pending <= '0;
      head_pending <= '0;
    end
  end

endmodule
