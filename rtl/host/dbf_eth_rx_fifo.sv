module dbf_eth_rx_fifo (
  // receive clock side
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        frame_start,
  input  logic        frame_valid,
  input  logic [7:0]  frame_byte,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic [10:0] frame_length,
  output logic        full_toggle,

  // host side, random read inside the oldest frame, data three cycles after the offset
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_frame_ready,
  input  logic [9:0]  rd_offset,
  output logic [31:0] rd_data,
  input  logic        rd_release,
  input  logic [10:0] rd_release_words
);

  localparam int DEPTH = 1024;

  function automatic logic [10:0] to_gray(input logic [10:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit as its own xor of the bits above it, so the synthesis makes shallow trees, not a chain
  function automatic logic [10:0] from_gray(input logic [10:0] g);
    logic [10:0] b;
    for (int i = 0; i < 11; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // pointers that cross are never reset: a receive reset drops only the frame being written,
  // a host reset skips every frame committed so far
  logic [10:0] commit = '0;
  logic [10:0] commit_published = '0;
  logic [10:0] commit_gray = '0;
  logic [10:0] read_published = '0;
  logic [10:0] read_gray = '0;
  logic        full_flag = 1'b0;
  logic [10:0] frame_base;

  assign full_toggle = full_flag;

  // write side
  typedef enum logic [1:0] {IDLE, FILL, FLUSH, HEADER} state_t;

  state_t      state;
  logic [10:0] write_ptr;
  logic [1:0]  lane;
  logic [23:0] partial;
  logic        overflow, good;
  logic [10:0] length;
  logic [10:0] read_seen;
  logic [10:0] read_gray_sync;

  dbf_sync #(.WIDTH(11)) read_pointer_sync (.clk(wr_clk), .rst(1'b0), .d(read_gray), .q(read_gray_sync));

  always_ff @(posedge wr_clk) read_seen <= from_gray(read_gray_sync);

  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        room;

  always_comb begin
    write_enable  = 1'b0;
    write_address = write_ptr[9:0];
    write_data    = {partial, frame_byte};
    case (state)
      FILL:   write_enable = frame_valid && lane == 2'd3;
      FLUSH: begin
        write_enable = lane != 2'd0;
        write_data   = {partial, 8'h00} << {~lane, 3'b000};
      end
      HEADER: begin
        write_enable  = 1'b1;
        write_address = commit[9:0];
        write_data    = {5'd0, write_ptr - commit, 5'd0, length};
      end
      default: ;
    endcase
  end

  // room is judged on the pointer of two cycles before, so two words are kept in hand
  logic [10:0] used;

  always_ff @(posedge wr_clk) begin
    used <= write_ptr - read_seen;
    room <= used < 11'(DEPTH - 2);
  end

  // the memory takes the write one cycle later, so the header lands one cycle after the commit
  // pointer moves, long before the pointer reaches the host side
  dbf_eth_ram memory (
    .wr_clk, .wr_en(write_enable && room && !overflow), .wr_addr(write_address), .wr_data(write_data),
    .rd_clk, .rd_addr(frame_base[9:0] + rd_offset), .rd_data
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      state     <= IDLE;
      write_ptr <= commit;
      lane      <= 2'd0;
      overflow  <= 1'b0;
    end else begin
      if (write_enable && !room) overflow <= 1'b1;

      case (state)
        IDLE:
          if (frame_start) begin
            state     <= FILL;
            write_ptr <= commit + 11'd1;
            lane      <= 2'd2;
            partial   <= '0;
            overflow  <= 1'b0;
          end

        FILL: begin
          if (frame_valid) begin
            partial <= {partial[15:0], frame_byte};
            lane    <= lane + 2'd1;
            if (lane == 2'd3) write_ptr <= write_ptr + 11'd1;
          end
          if (frame_end) begin
            good   <= frame_good;
            length <= frame_length;
            state  <= FLUSH;
          end
        end

        FLUSH: begin
          if (lane != 2'd0) write_ptr <= write_ptr + 11'd1;
          state <= good ? HEADER : IDLE;
          if (!good) write_ptr <= commit;
        end

        default: begin
          state <= IDLE;
          if (overflow || !room) begin
            full_flag <= ~full_flag;
            write_ptr <= commit;
          end else begin
            commit <= write_ptr;
          end
        end
      endcase
    end
  end

  // the published pointer steps by one so that a single gray bit changes at a time
  always_ff @(posedge wr_clk) begin
    if (commit_published != commit) begin
      commit_published <= commit_published + 11'd1;
      commit_gray      <= to_gray(commit_published + 11'd1);
    end
  end

  // host side
  logic [10:0] commit_gray_sync, commit_seen;

  dbf_sync #(.WIDTH(11)) commit_pointer_sync (.clk(rd_clk), .rst(1'b0), .d(commit_gray), .q(commit_gray_sync));

  always_ff @(posedge rd_clk) commit_seen <= from_gray(commit_gray_sync);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) frame_base <= commit_seen;
    else if (rd_release) frame_base <= frame_base + rd_release_words;
  end

  // registered, so it shows a release two cycles after rd_release
  always_ff @(posedge rd_clk) rd_frame_ready <= !rd_rst && frame_base != commit_seen;

  // the read pointer follows the frame base only once the base holds the commit pointer
  always_ff @(posedge rd_clk) begin
    if (!rd_rst && read_published != frame_base) begin
      read_published <= read_published + 11'd1;
      read_gray      <= to_gray(read_published + 11'd1);
    end
  end

endmodule
