module dbf_out_framer #(
  parameter int START_DELAY = 3
) (
  input  logic        clk_proc,
  input  logic        rst_proc,
  input  logic        fb_valid,
  input  logic        fb_first,
  input  logic [15:0] fb_data,

  input  logic        clk_out,
  input  logic        rst_out,
  output logic [15:0] word,
  output logic        frame_start      // with the SYNC word on word
);

  import dbf_pkg::*;

  function automatic logic [3:0] to_gray(input logic [3:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] g);
    return {g[3], g[3] ^ g[2], g[3] ^ g[2] ^ g[1], g[3] ^ g[2] ^ g[1] ^ g[0]};
  endfunction

  // either reset flushes both sides
  logic any_rst, in_flush, out_flush, in_side_up, out_side_up, in_ready, out_ready;

  assign any_rst = rst_proc | rst_out;

  dbf_reset_sync in_flush_sync (.clk(clk_proc), .rst_async(any_rst), .rst(in_flush));
  dbf_reset_sync out_flush_sync (.clk(clk_out), .rst_async(any_rst), .rst(out_flush));

  dbf_sync out_up_sync (.clk(clk_proc), .rst(in_flush), .d(!out_flush), .q(out_side_up));
  dbf_sync in_up_sync (.clk(clk_out), .rst(out_flush), .d(!in_flush), .q(in_side_up));

  assign in_ready  = !in_flush && out_side_up;
  assign out_ready = !out_flush && in_side_up;

  // eight body slots of 32 words
  (* ram_style = "block" *) logic [15:0] memory [256];

  logic [3:0] slot_in, slot_in_gray, slot_out, slot_out_gray;
  logic [3:0] slot_out_sync, slot_out_seen, slot_in_sync, slot_in_seen;
  logic [4:0] body_word;
  logic       filling, slot_free, take_first, take_next;

  // proc side
  dbf_sync #(.WIDTH(4)) out_pointer_sync (.clk(clk_proc), .rst(in_flush), .d(slot_out_gray), .q(slot_out_sync));

  always_ff @(posedge clk_proc) begin
    if (in_flush) slot_out_seen <= '0;
    else slot_out_seen <= from_gray(slot_out_sync);
  end

  assign slot_free  = (slot_in - slot_out_seen) != 4'd8;
  assign take_first = fb_valid && fb_first && in_ready && slot_free;
  assign take_next  = fb_valid && !fb_first && filling;

  always_ff @(posedge clk_proc) begin
    if (take_first) memory[{slot_in[2:0], 5'd0}] <= fb_data;
    else if (take_next) memory[{slot_in[2:0], body_word}] <= fb_data;
  end

  always_ff @(posedge clk_proc) begin
    if (in_flush) begin
      filling      <= 1'b0;
      body_word    <= '0;
      slot_in      <= '0;
      slot_in_gray <= '0;
    end else if (take_first) begin
      filling   <= 1'b1;
      body_word <= 5'd1;
    end else if (fb_valid && fb_first) begin
      filling <= 1'b0;
    end else if (take_next) begin
      body_word <= body_word + 5'd1;
      if (body_word == 5'd16) begin
        filling      <= 1'b0;
        slot_in      <= slot_in + 4'd1;
        slot_in_gray <= to_gray(slot_in + 4'd1);
      end
    end
  end

  // out side
  dbf_sync #(.WIDTH(4)) in_pointer_sync (.clk(clk_out), .rst(out_flush), .d(slot_in_gray), .q(slot_in_sync));

  always_ff @(posedge clk_out) begin
    if (out_flush) slot_in_seen <= '0;
    else slot_in_seen <= from_gray(slot_in_sync);
  end

  logic       available, active;
  logic [4:0] index;
  logic [1:0] delay;
  logic [15:0] body, crc;

  assign available = out_ready && (slot_out != slot_in_seen);

  always_ff @(posedge clk_out) body <= memory[{slot_out[2:0], index}];

  // a line starts START_DELAY clocks after its first body is seen, and the following bodies
  // arrive exactly one period apart because clk_out is coherent with clk_proc
  always_ff @(posedge clk_out) begin
    if (out_flush) begin
      active        <= 1'b0;
      index         <= '0;
      delay         <= '0;
      slot_out      <= '0;
      slot_out_gray <= '0;
    end else if (!active) begin
      index <= '0;
      if (!available) begin
        delay <= '0;
      end else if (delay == 2'(START_DELAY - 1)) begin
        delay  <= '0;
        active <= 1'b1;
      end else begin
        delay <= delay + 2'd1;
      end
    end else begin
      index <= index + 5'd1;
      if (index == 5'd17) begin
        slot_out      <= slot_out + 4'd1;
        slot_out_gray <= to_gray(slot_out + 4'd1);
      end
      if (index == 5'(LINK_SLOTS - 1)) begin
        index <= '0;
        if (!available) active <= 1'b0;
      end
    end
  end

  // period words
  always_ff @(posedge clk_out) begin
    if (out_flush) begin
      word        <= LINK_IDLE;
      frame_start <= 1'b0;
      crc         <= 16'hFFFF;
    end else begin
      frame_start <= active && index == 5'd0;
      if (!active || index > 5'd18) begin
        word <= LINK_IDLE;
      end else if (index == 5'd0) begin
        word <= LINK_SYNC;
        crc  <= 16'hFFFF;
      end else if (index == 5'd18) begin
        word <= crc;
      end else begin
        word <= body;
        crc  <= crc16_word(crc, body);
      end
    end
  end

endmodule
