module dbf_out_link_ooc (
  input  logic       clk_proc,
  input  logic       out_sclk,
  input  logic       out_eclk,
  input  logic       rst_pin,
  input  logic       control_in,
  output logic       pin_clk,
  output logic [3:0] pin_data
);

  logic rst_proc, rst_out;

  dbf_reset_sync proc_reset (.clk(clk_proc), .rst_async(rst_pin), .rst(rst_proc));
  dbf_reset_sync out_reset (.clk(out_sclk), .rst_async(rst_pin), .rst(rst_out));

  // frame bodies every 20 cycles, data from a shift register
  logic [4:0]  cycle;
  logic [15:0] data;

  always_ff @(posedge clk_proc) begin
    data <= {data[14:0], control_in};
    if (rst_proc || cycle == 5'd19) cycle <= '0;
    else cycle <= cycle + 5'd1;
  end

  dbf_out_link link (
    .clk_proc, .rst_proc,
    .fb_valid(cycle < 5'd17), .fb_first(cycle == 5'd0), .fb_data(data),
    .out_sclk, .out_eclk, .rst_out,
    .pin_clk, .pin_data
  );

endmodule
