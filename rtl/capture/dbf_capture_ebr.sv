module dbf_capture_ebr (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic [8:0]  rd_addr,
  output logic [35:0] rd_data
);

  // 512 x 36, one clock per port, output register on: data two read clocks after the address
  dbf_ebr_512x36 #(.REGMODE("OUTREG")) ram (
    .wr_clk, .wr_en, .wr_addr, .wr_data, .rd_clk, .rd_en(1'b1), .rd_addr, .rd_data
  );

endmodule
