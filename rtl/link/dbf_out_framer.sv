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
  output logic [15:0] word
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
  logic        write_enable;
  logic [7:0]  write_address, read_address;
  logic [35:0] stored, read_data;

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

  assign write_enable  = take_first || take_next;
  assign write_address = {slot_in[2:0], take_first ? 5'd0 : body_word};

  // the word goes in both halves, so the order of the two DO halves on silicon does not matter
  assign stored = {2'b00, fb_data, 2'b00, fb_data};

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

  // the block RAM output register is used because the array's own clock-to-out leaves no time
  // for the crc, so a body word is addressed two clocks before it is sent
  assign read_address = {slot_out[2:0], (active && index != 5'(LINK_SLOTS - 1)) ? index + 5'd1 : 5'd0};
  assign body = read_data[15:0];

  PDPW16KD #(
    .DATA_WIDTH_W(36), .DATA_WIDTH_R(36),
    .REGMODE("OUTREG"), .RESETMODE("SYNC"), .GSR("DISABLED")
  ) memory (
    .CLKW(clk_proc), .CEW(write_enable), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
    .ADW8(1'b0), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
    .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]),
    .ADW1(write_address[1]), .ADW0(write_address[0]),
    .DI35(stored[35]), .DI34(stored[34]), .DI33(stored[33]), .DI32(stored[32]), .DI31(stored[31]), .DI30(stored[30]),
    .DI29(stored[29]), .DI28(stored[28]), .DI27(stored[27]), .DI26(stored[26]), .DI25(stored[25]), .DI24(stored[24]),
    .DI23(stored[23]), .DI22(stored[22]), .DI21(stored[21]), .DI20(stored[20]), .DI19(stored[19]), .DI18(stored[18]),
    .DI17(stored[17]), .DI16(stored[16]), .DI15(stored[15]), .DI14(stored[14]), .DI13(stored[13]), .DI12(stored[12]),
    .DI11(stored[11]), .DI10(stored[10]), .DI9(stored[9]), .DI8(stored[8]), .DI7(stored[7]), .DI6(stored[6]),
    .DI5(stored[5]), .DI4(stored[4]), .DI3(stored[3]), .DI2(stored[2]), .DI1(stored[1]), .DI0(stored[0]),

    .CLKR(clk_out), .CER(1'b1), .OCER(1'b1), .RST(1'b0), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
    .ADR13(1'b0), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
    .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]), .ADR6(read_address[1]),
    .ADR5(read_address[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
    .DO35(read_data[35]), .DO34(read_data[34]), .DO33(read_data[33]), .DO32(read_data[32]), .DO31(read_data[31]), .DO30(read_data[30]),
    .DO29(read_data[29]), .DO28(read_data[28]), .DO27(read_data[27]), .DO26(read_data[26]), .DO25(read_data[25]), .DO24(read_data[24]),
    .DO23(read_data[23]), .DO22(read_data[22]), .DO21(read_data[21]), .DO20(read_data[20]), .DO19(read_data[19]), .DO18(read_data[18]),
    .DO17(read_data[17]), .DO16(read_data[16]), .DO15(read_data[15]), .DO14(read_data[14]), .DO13(read_data[13]), .DO12(read_data[12]),
    .DO11(read_data[11]), .DO10(read_data[10]), .DO9(read_data[9]), .DO8(read_data[8]), .DO7(read_data[7]), .DO6(read_data[6]),
    .DO5(read_data[5]), .DO4(read_data[4]), .DO3(read_data[3]), .DO2(read_data[2]), .DO1(read_data[1]), .DO0(read_data[0])
  );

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
      word <= LINK_IDLE;
      crc  <= 16'hFFFF;
    end else begin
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
