module dbf_host_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // 512 x 32, read every cycle through the output register, two cycles from
  // address to data; no user reads a word in the cycle it is written
  logic [35:0] read_word;

  assign rd_data = read_word[31:0];

  dbf_ebr_512x36 #(.REGMODE("OUTREG")) ram (
    .wr_clk(clk), .wr_en, .wr_addr, .wr_data({4'b0, wr_data}),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr, .rd_data(read_word)
  );

endmodule
