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

    // one EBR is 36 bits wide, and the bits above it go to a register chain
    localparam int RAM_WIDTH   = WIDTH > 36 ? 36 : WIDTH;
    localparam int EXTRA_WIDTH = WIDTH - RAM_WIDTH;

    // every line of 8 points or more is in block RAM, because distributed RAM
    // and its read multiplexers cost about 1,000 LUTs per lane
    (* ram_style = "block" *)
    logic [RAM_WIDTH-1:0] storage [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [RAM_WIDTH-1:0] read_data;

    always_ff @(posedge clk) begin
      if (rst) write_address <= '0;
      else write_address <= write_address + 1'b1;
    end

    // the read trails the write by DEPTH - 2 so that the memory and one
    // fabric register together give exactly DEPTH cycles
    always_ff @(posedge clk) begin
      storage[write_address] <= d[RAM_WIDTH-1:0];
      read_data <= storage[write_address - READ_OFFSET];
      q[RAM_WIDTH-1:0] <= read_data;
    end

    if (EXTRA_WIDTH > 0) begin : g_extra
      logic [EXTRA_WIDTH-1:0] extra [DEPTH];

      always_ff @(posedge clk) begin
        extra[0] <= d[WIDTH-1:RAM_WIDTH];
        for (int i = 1; i < DEPTH; i++) extra[i] <= extra[i-1];
      end

      assign q[WIDTH-1:RAM_WIDTH] = extra[DEPTH-1];
    end
  end

endmodule
