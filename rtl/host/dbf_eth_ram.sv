module dbf_eth_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  // 1,024 x 32 from two blocks of 512 x 36, written one wr_clk edge after the inputs and read
  // three rd_clk edges after the address: the address is registered, and the block's output
  // register is used because its own clock-to-output takes most of a 6 ns cycle
  logic [31:0] lower_data, upper_data;
  logic [7:0]  spare;
  logic [1:0]  upper_read;
  logic [9:0]  read_address;

  always_ff @(posedge rd_clk) read_address <= rd_addr;

  // each block has its own write register, which shortens the write path and gives the two
  // blocks different nets, so that the placer does not stack one on the other
  logic [1:0]       write;
  logic [1:0][8:0]  write_address;
  logic [1:0][31:0] write_data;

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < 2; i++) begin
      write[i] <= wr_en && wr_addr[9] == 1'(i);
      if (wr_en && wr_addr[9] == 1'(i)) begin
        write_address[i] <= wr_addr[8:0];
        write_data[i]    <= wr_data;
      end
    end
  end

  always_ff @(posedge rd_clk) upper_read <= {upper_read[0], read_address[9]};

  assign rd_data = upper_read[1] ? upper_data : lower_data;

  for (genvar b = 0; b < 2; b++) begin : g_block
    logic [35:0] read_word;

    dbf_ebr_512x36 #(.REGMODE("OUTREG")) ram (
      .wr_clk, .wr_en(write[b]), .wr_addr(write_address[b]), .wr_data({4'b0, write_data[b]}),
      .rd_clk, .rd_en(1'b1), .rd_addr(read_address[8:0]), .rd_data(read_word)
    );

    assign spare[4 * b +: 4] = read_word[35:32];
    if (b == 0) begin : g_lower
      assign lower_data = read_word[31:0];
    end else begin : g_upper
      assign upper_data = read_word[31:0];
    end
  end

endmodule
