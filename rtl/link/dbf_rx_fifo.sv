module dbf_rx_fifo (
  // write side
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [35:0] wr_data,
  input  logic        wr_commit,
  input  logic        wr_abort,
  output logic        wr_ready,
  output logic [9:0]  wr_room,

  // read side, first-word fall-through
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [35:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_ready
);

  function automatic logic [9:0] to_gray(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // either reset flushes both sides
  logic any_rst, wr_flush, rd_flush;

  assign any_rst = wr_rst | rd_rst;

  dbf_reset_sync wr_flush_sync (.clk(wr_clk), .rst_async(any_rst), .rst(wr_flush));
  dbf_reset_sync rd_flush_sync (.clk(rd_clk), .rst_async(any_rst), .rst(rd_flush));

  logic rd_side_up, wr_side_up;

  dbf_sync rd_up_sync (.clk(wr_clk), .rst(wr_flush), .d(!rd_flush), .q(rd_side_up));
  dbf_sync wr_up_sync (.clk(rd_clk), .rst(rd_flush), .d(!wr_flush), .q(wr_side_up));

  assign wr_ready = !wr_flush && rd_side_up;
  assign rd_ready = !rd_flush && wr_side_up;

  (* ram_style = "block" *) logic [35:0] memory [512];

  // write pointers
  logic [9:0] wr_next, wr_target, wr_published, wr_gray;
  logic [9:0] rd_gray_sync, rd_seen;
  logic [9:0] rd_ptr, rd_gray, wr_gray_sync, wr_seen;

  always_ff @(posedge wr_clk) begin
    if (wr_en && wr_ready) memory[wr_next[8:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_next      <= '0;
      wr_target    <= '0;
      wr_published <= '0;
      wr_gray      <= '0;
    end else begin
      if (wr_abort) wr_next <= wr_target;
      else if (wr_en && wr_ready) wr_next <= wr_next + 10'd1;

      if (wr_commit) wr_target <= wr_next;

      // the published pointer moves one step per clock so a single gray bit changes at a time
      if (wr_published != wr_target) begin
        wr_published <= wr_published + 10'd1;
        wr_gray      <= to_gray(wr_published + 10'd1);
      end
    end
  end

  dbf_sync #(.WIDTH(10)) rd_pointer_sync (.clk(wr_clk), .rst(wr_flush), .d(rd_gray), .q(rd_gray_sync));

  always_ff @(posedge wr_clk) begin
    if (wr_flush) rd_seen <= '0;
    else rd_seen <= from_gray(rd_gray_sync);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_flush) wr_room <= '0;
    else wr_room <= 10'd512 - (wr_next - rd_seen);
  end

  // read side
  logic pop;

  dbf_sync #(.WIDTH(10)) wr_pointer_sync (.clk(rd_clk), .rst(rd_flush), .d(wr_gray), .q(wr_gray_sync));

  always_ff @(posedge rd_clk) begin
    if (rd_flush) wr_seen <= '0;
    else wr_seen <= from_gray(wr_gray_sync);
  end

  assign rd_valid = rd_ready && (rd_ptr != wr_seen);
  assign pop = rd_pop && rd_valid;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_ptr  <= rd_ptr + 10'd1;
      rd_gray <= to_gray(rd_ptr + 10'd1);
    end
  end

  // the memory is read every cycle at the next head, so rd_data always shows mem[rd_ptr]
  logic [8:0] rd_address;

  assign rd_address = pop ? rd_ptr[8:0] + 9'd1 : rd_ptr[8:0];

  always_ff @(posedge rd_clk) rd_data <= memory[rd_address];

endmodule
