module dbf_lane_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH <= 4) begin : g_shift
    logic [WIDTH-1:0] taps [DEPTH];

    always_ff @(posedge clk) begin
      taps[0] <= d;
      for (int i = 1; i < DEPTH; i++) taps[i] <= taps[i-1];
    end

    assign q = taps[DEPTH-1];

  end else begin : g_memory
    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam logic [ADDRESS_WIDTH-1:0] READ_OFFSET = ADDRESS_WIDTH'(DEPTH - 2);

    // only the longest lines go to block RAM, to keep the lane within 16 EBRs
    (* ram_style = DEPTH >= 128 ? "block" : "distributed" *)
    logic [WIDTH-1:0] storage [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [WIDTH-1:0] read_data;

    always_ff @(posedge clk) begin
      if (rst) write_address <= '0;
      else write_address <= write_address + 1'b1;
    end

    // the read trails the write by DEPTH - 2 so that the memory and one
    // fabric register together give exactly DEPTH cycles
    always_ff @(posedge clk) begin
      storage[write_address] <= d;
      read_data <= storage[write_address - READ_OFFSET];
      q <= read_data;
    end
  end

endmodule
