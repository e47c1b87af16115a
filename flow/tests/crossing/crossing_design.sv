// each PLANT_ define adds one fault to the correct design, and clk_a and clk_b are unrelated
module crossing_design (
  input  logic        clk_a_pin,
  input  logic        clk_b_pin,
  input  logic        clock_invert,
  input  logic        rst_pin,
  input  logic [15:0] source,
  input  logic        write,
  input  logic        read,
  output logic [15:0] bus_out,
  output logic [7:0]  fifo_out,
  output logic        level_out,
  output logic [3:0]  pointer_out,
  output logic        plant_out
);

  logic clk_a, clk_b, rst_a, rst_b;

  // out of context a clock port has no driver, and the routed dump would leave out the write clock
  // of the distributed ram. A gate in front gives every clock net a driver
  assign clk_a = clk_a_pin ^ clock_invert;
  assign clk_b = clk_b_pin ^ clock_invert;

  dbf_reset_sync reset_a (.clk(clk_a), .rst_async(rst_pin), .rst(rst_a));
  dbf_reset_sync reset_b (.clk(clk_b), .rst_async(rst_pin || rst_a), .rst(rst_b));

  // level through a two-stage synchronizer
  logic level_a;

  always_ff @(posedge clk_a) level_a <= rst_a ? 1'b0 : source[0];

`ifdef PLANT_LOGIC
  logic other_a;

  always_ff @(posedge clk_a) other_a <= rst_a ? 1'b0 : source[1];

  dbf_sync level_sync (.clk(clk_b), .rst(rst_b), .d(level_a ^ other_a), .q(level_out));
`else
  dbf_sync level_sync (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_out));
`endif

  // gray-coded counter
  logic [3:0] count_a, gray_a;

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      count_a <= '0;
      gray_a  <= '0;
    end else begin
      count_a <= count_a + {3'd0, write};
      gray_a  <= count_a ^ (count_a >> 1);
    end
  end

  dbf_sync #(.WIDTH(4)) pointer_sync (.clk(clk_b), .rst(rst_b), .d(gray_a), .q(pointer_out));

  // bus held by a four-phase handshake
  logic        request, acknowledge, request_seen, acknowledge_seen;
  logic [15:0] held;

  dbf_sync ack_sync (.clk(clk_a), .rst(rst_a), .d(acknowledge), .q(acknowledge_seen));

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      request <= 1'b0;
      held    <= '0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
      held    <= source;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  dbf_sync request_sync (.clk(clk_b), .rst(rst_b), .d(request), .q(request_seen));

`ifdef PLANT_SLOW
  // the held word addresses a cascade of distributed ram reads before it is taken, which synthesis
  // cannot shorten
  logic [3:0] table_write;
  logic [3:0] cascade [33];

  always_ff @(posedge clk_b) table_write <= table_write + 4'd1;

  assign cascade[0] = held[3:0];
  for (genvar i = 0; i < 32; i++) begin : g_cascade
    logic [3:0] lookup [16];

    always_ff @(posedge clk_b) lookup[table_write] <= source[3:0] ^ 4'(i);
    assign cascade[i+1] = lookup[cascade[i]];
  end

  logic [15:0] taken;

  assign taken = {held[15:4], cascade[32]};
`else
  logic [15:0] taken;

  assign taken = held;
`endif

  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      acknowledge <= 1'b0;
      bus_out     <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      bus_out     <= taken;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // distributed ram fifo, its data read in clk_b
  logic [7:0] memory [16];
  logic [3:0] write_address, read_address;

  always_ff @(posedge clk_a) begin
    if (write) memory[write_address] <= source[7:0];
    write_address <= rst_a ? 4'd0 : write_address + {3'd0, write};
  end

  always_ff @(posedge clk_b) begin
    read_address <= rst_b ? 4'd0 : read_address + {3'd0, read};
    fifo_out     <= memory[read_address];
  end

`ifdef PLANT_UNSYNC
  // clk_a counter bit used straight in clk_b
  always_ff @(posedge clk_b) plant_out <= count_a[2] & read;
`else
  assign plant_out = 1'b0;
`endif

endmodule
