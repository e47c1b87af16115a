module dbf_beam_ebr #(
  parameter string REGMODE = "NOREG"
) (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // 512 x 32 on one clock, the block's four spare bits written as zero
  logic [35:0] read_word;

  assign rd_data = read_word[31:0];

  dbf_ebr_512x36 #(.REGMODE(REGMODE)) ram (
    .wr_clk(clk), .wr_en, .wr_addr, .wr_data({4'b0, wr_data}),
    .rd_clk(clk), .rd_en, .rd_addr, .rd_data(read_word)
  );

endmodule
