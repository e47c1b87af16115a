`timescale 1ps/1ps
module tb_out_monitor #(
  parameter int POL = 0
) (
  input  logic         pin_clk,
  input  logic [3:0]   pin_data,
  output logic         frame_toggle,
  output longint       frame_time,
  output logic [15:0]  frame_header,
  output logic [271:0] frame_body,
  output logic         frame_crc_ok,
  output int           crc_errors,
  output int           order_errors,
  output int           framing_errors,
  output int           frames,
  output int           lines
);

  import dbf_pkg::*;
  import tb_case_pkg::*;

  integer dump;
  initial begin
    dump = $fopen(case_path(POL == 0 ? "out_h.txt" : "out_v.txt"), "w");
    if (dump == 0) $fatal(1, "tb: cannot write the output dump");
    frame_toggle = 1'b0;
    frame_time = 0;
    frame_header = '0;
    frame_body = '0;
    frame_crc_ok = 1'b0;
    crc_errors = 0;
    order_errors = 0;
    framing_errors = 0;
    frames = 0;
    lines = 0;
  end

  // both clock edges carry a bit, the clock sits in the middle of the data eye
  logic [3:0] lane_bits [4];
  longint     edge_time [4];
  longint     bit_number = 0;
  bit         locked = 1'b0;
  int         word_phase = 0;
  longint     word_number = 0, last_sync_word = 0;

  function automatic logic [15:0] assembled();
    logic [15:0] w;
    for (int l = 0; l < 4; l++) w[4 * l +: 4] = lane_bits[l];
    return w;
  endfunction

  // frame assembly
  logic [15:0] body [19];
  int          body_words = -1;
  longint      sync_time;

  // a stopped output clock (reference lost) ends the word alignment
  localparam longint CLOCK_GAP_PS = 50_000;
  longint last_edge_time = 0;

  always @(pin_clk) begin
    if (pin_clk === 1'b0 || pin_clk === 1'b1) begin
      if (locked && $time - last_edge_time > CLOCK_GAP_PS) begin
        locked = 1'b0;
        body_words = -1;
      end
      last_edge_time = $time;
      for (int l = 0; l < 4; l++) lane_bits[l] = {lane_bits[l][2:0], pin_data[l] === 1'b1};
      edge_time[bit_number % 4] = $time;
      bit_number++;
      if (!locked) begin
        if (assembled() == LINK_SYNC) begin
          locked = 1'b1;
          word_phase = 32'(bit_number % 4);
          word_number = 0;
          last_sync_word = 0;
          take_word(LINK_SYNC, edge_time[bit_number % 4]);
        end
      end else if (bit_number % 4 == word_phase) begin
        word_number++;
        take_word(assembled(), edge_time[bit_number % 4]);
      end
    end
  end

  // expected next frame: -1 a line-start, 0..1023 a gate, 1024 the line-end
  int expected = -1;

  task automatic take_word(input logic [15:0] w, input longint first_bit_time);
    if (body_words >= 0) begin
      body[body_words] = w;
      body_words++;
      if (body_words == 18) begin
        finish_frame();
        body_words = -1;
      end
      return;
    end
    if (w == LINK_SYNC) begin
      // the period grid restarts at each line-start frame, because it follows the trigger's cycle phase
      if (expected != -1 && (word_number - last_sync_word) % LINK_SLOTS != 0) begin
        framing_errors++;
        $display("tb: %s link SYNC at %0d ps is off the 24-word period", POL == 0 ? "H" : "V", first_bit_time);
      end
      last_sync_word = word_number;
      sync_time = first_bit_time;
      body_words = 0;
    end else if (w != LINK_IDLE) begin
      framing_errors++;
      if (framing_errors <= 10)
        $display("tb: %s link word %h at %0d ps outside a frame", POL == 0 ? "H" : "V", w, first_bit_time);
    end
  endtask

  task automatic finish_frame();
    logic [15:0] crc;
    logic [3:0]  kind;
    string       text;
    crc = 16'hFFFF;
    for (int w = 0; w < 17; w++) crc = crc16_word(crc, body[w]);
    frames++;
    if (crc != body[17]) begin
      crc_errors++;
      if (crc_errors <= 10) $display("tb: %s frame at %0d ps has a bad CRC", POL == 0 ? "H" : "V", sync_time);
    end

    text = $sformatf("%0d", sync_time);
    for (int w = 0; w < 17; w++) text = {text, $sformatf(" %04x", body[w])};
    $fdisplay(dump, "%s %0d", text, crc == body[17]);

    // line order: line-start, gates 0 to 1023, line-end
    kind = body[0][15:12];
    if (kind == FRAME_LINE_START) begin
      if (expected != -1) report_order("line-start frame inside a line");
      if (body[0][0] != 1'(POL)) report_order("line-start frame of the other polarization");
      expected = 0;
    end else if (kind == FRAME_GATE) begin
      if (expected < 0 || expected > 1023 || int'(body[0][9:0]) != expected) begin
        report_order($sformatf("gate %0d where %0d was due", body[0][9:0], expected));
        expected = -1;
      end else begin
        expected++;
      end
    end else if (kind == FRAME_LINE_END) begin
      if (expected != 1024) report_order("line-end frame before gate 1023");
      else lines++;
      expected = -1;
    end else begin
      report_order($sformatf("unknown frame type %0d", kind));
      expected = -1;
    end

    frame_time = sync_time;
    frame_header = body[0];
    for (int w = 0; w < 17; w++) frame_body[16 * w +: 16] = body[w];
    frame_crc_ok = crc == body[17];
    frame_toggle = ~frame_toggle;
  endtask

  task automatic report_order(input string message);
    order_errors++;
    if (order_errors <= 10) $display("tb: %s link at %0d ps: %s", POL == 0 ? "H" : "V", sync_time, message);
  endtask

  final $fclose(dump);

endmodule
