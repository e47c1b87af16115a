module dbf_beam_transpose (
  input  logic                clk,

  input  logic [7:0]          wr_en,
  input  logic [7:0][8:0]     wr_addr,
  input  logic [7:0][31:0]    wr_data,

  input  logic [8:0]          rd_addr,
  input  logic [2:0]          rd_beam,
  output logic [31:0]         rd_data
);

  // one circular buffer per beam
  logic [7:0][31:0] buffer_out;

  for (genvar b = 0; b < 8; b++) begin : g_buffer
    dbf_beam_ebr #(.REGMODE("OUTREG")) buffer (
      .clk     (clk),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr[b]),
      .wr_data (wr_data[b]),
      .rd_en   (1'b1),
      .rd_addr (rd_addr),
      .rd_data (buffer_out[b])
    );
  end

  // beam select follows the two EBR stages
  logic [2:0] beam_1, beam_2;
  logic [1:0] beam_3;

  always_ff @(posedge clk) begin
    beam_1 <= rd_beam;
    beam_2 <= beam_1;
    beam_3 <= beam_2[2:1];
  end

  // 8 to 4, then 4 to 1
  logic [3:0][31:0] pair_out;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      pair_out[p] <= beam_2[0] ? buffer_out[2*p+1] : buffer_out[2*p];
  end

  always_ff @(posedge clk) rd_data <= pair_out[beam_3];

endmodule
