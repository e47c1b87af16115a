module dbf_host_reader #(
  parameter int AW = 9
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  input  logic [AW-1:0] base,
  input  logic [AW-1:0] words,
  output logic          busy,

  output logic [AW-1:0] rd_addr,
  input  logic [31:0]   rd_data,

  output logic          valid,
  output logic [31:0]   data,
  output logic          last,
  input  logic          ready
);

  // reads are issued while the four words of queue and output register have room for them.
  // Every arriving word is written into the queue, so its enables never see ready, and the
  // output register takes it from the read port directly when the queue holds nothing older
  logic [AW-1:0]   remaining;
  logic            more, rd_en, pop, arrive, move, take;
  logic [2:0]      claimed, queued;
  logic [1:0]      issued, issued_last;
  logic [3:0][31:0] queue;
  logic [3:0]      queue_last;
  logic [1:0]      head, tail;

  assign rd_en  = more && claimed != 3'd4;
  assign pop    = valid && ready;
  assign arrive = issued[1];
  assign busy   = more || claimed != '0;
  assign move   = !valid || pop;
  assign take   = move && (queued != '0 || arrive);

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining   <= '0;
      more        <= 1'b0;
      rd_addr     <= '0;
      claimed     <= '0;
      queued      <= '0;
      issued      <= '0;
      issued_last <= '0;
      queue       <= '0;
      queue_last  <= '0;
      head        <= '0;
      tail        <= '0;
      valid       <= 1'b0;
      data        <= '0;
      last        <= 1'b0;
    end else begin
      if (start && !busy) begin
        remaining <= words;
        more      <= words != '0;
        rd_addr   <= base;
      end else if (rd_en) begin
        remaining <= remaining - 1'b1;
        more      <= remaining != AW'(1);
        rd_addr   <= rd_addr + 1'b1;
      end

      issued      <= {issued[0], rd_en};
      issued_last <= {issued_last[0], rd_en && remaining == AW'(1)};
      claimed     <= claimed + 3'(rd_en) - 3'(pop);
      queued      <= queued + 3'(arrive) - 3'(take);

      if (arrive) begin
        queue[tail]      <= rd_data;
        queue_last[tail] <= issued_last[1];
        tail             <= tail + 2'd1;
      end
      if (move) begin
        valid <= queued != '0 || arrive;
        data  <= queued != '0 ? queue[head] : rd_data;
        last  <= queued != '0 ? queue_last[head] : issued_last[1];
      end
      if (take) head <= head + 2'd1;
    end
  end

endmodule
