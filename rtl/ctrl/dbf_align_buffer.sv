module dbf_align_buffer (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,

  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  logic [35:0] memory [512];

  // clear valid bits at configuration so that no entry reads as written
  initial begin
    for (int i = 0; i < 512; i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
