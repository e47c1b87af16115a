// stands in for dbf_lane in the harness self-test: plays the expected bodies
// back on their cycles, so a corrupted replay must make the comparison fail
module lane_replay #(parameter int POL = 0) (
  input  logic clk, rst,
  input  logic lf_valid, lf_first, lf_last, input logic [15:0] lf_i, lf_q,
  input  logic [2:0] lf_beam, lf_block, input logic [3:0] lf_reference,
  input  logic ref_we, input logic [11:0] ref_addr, input logic [31:0] ref_data,
  input  logic line_start, input dbf_pkg::line_ctx_t line_ctx,
  input  logic line_end_valid, input logic [3:0] line_end_mask, input logic [15:0] line_end_zeros,
  input  logic [15:0] line_end_flags,
  output logic fb_valid, fb_first, output logic [15:0] fb_data
);

  longint cycle = -1;
  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  initial begin
    int     file, count, corrupt, words;
    longint when;
    int     body [17];
    string  vectors;

    fb_valid = 1'b0;
    fb_first = 1'b0;
    fb_data  = '0;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
    void'($value$plusargs("vectors=%s", vectors));
    file = $fopen({vectors, "/expected.txt"}, "r");
    words = 0;
    while ($fscanf(file, "%d", when) == 1) begin
      for (int w = 0; w < 17; w++) count = $fscanf(file, "%h", body[w]);
      do @(negedge clk); while (cycle < when - 1);
      for (int w = 0; w < 17; w++) begin
        @(posedge clk);
        fb_valid <= 1'b1;
        fb_first <= (w == 0);
        fb_data  <= (words == corrupt) ? body[w][15:0] ^ 16'h0001 : body[w][15:0];
        words++;
      end
      @(posedge clk);
      fb_valid <= 1'b0;
      fb_first <= 1'b0;
    end
  end

endmodule
