`timescale 1ps/1ps
module tb_fourstate_link #(
  parameter int     LINK     = 0,
  parameter longint START_PS = 3_000_000
) (
  output logic       pin_clk,
  output logic [3:0] pin_data
);

  // frames of zero samples without trigger, 3 IDLE words after each, one frame per 200 ns
  localparam logic [15:0] SYNC = 16'hB5C3, IDLE = 16'h3C3C;
  localparam real BIT_PS = 1.0e12 / 480.0e6;

  logic [15:0] words [24];
  logic [15:0] sample_index = 16'(LINK * 1000);
  logic [3:0]  status_index = '0;

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) c = (c[15] ^ word[i]) ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  task automatic build_frame();
    logic [15:0] crc;
    words[0] = SYNC;
    words[1] = {1'b0, 3'd0, status_index, 8'd0};
    words[2] = sample_index;
    for (int w = 3; w < 20; w++) words[w] = 16'h0000;
    crc = 16'hFFFF;
    for (int w = 1; w < 20; w++) crc = crc16_word(crc, words[w]);
    words[20] = crc;
    for (int w = 21; w < 24; w++) words[w] = IDLE;
    sample_index = sample_index + 16'd1;
    status_index = status_index + 4'd1;
  endtask

  // each bit from its own instant, the forwarded clock edge in the middle of the bit
  initial begin : send
    real next_ps;
    pin_clk = 1'b0;
    pin_data = '0;
    next_ps = real'(START_PS);
    forever begin
      build_frame();
      for (int w = 0; w < 24; w++)
        for (int b = 3; b >= 0; b--) begin
          #(next_ps - $realtime);
          for (int l = 0; l < 4; l++) pin_data[l] = words[w][4 * l + b];
          #(BIT_PS / 2.0);
          pin_clk = ~pin_clk;
          next_ps += BIT_PS;
        end
    end
  end

endmodule
