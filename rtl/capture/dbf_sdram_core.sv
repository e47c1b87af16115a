module dbf_sdram_core #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 937,
  parameter int READ_CAPTURE     = 4
) (
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  input  logic        clk_host,
  input  logic        rst_host,

  // inputs of the I/O registers
  output logic        io_cke,
  output logic        io_cs_n,
  output logic        io_ras_n,
  output logic        io_cas_n,
  output logic        io_we_n,
  output logic [1:0]  io_ba,
  output logic [12:0] io_a,
  output logic [3:0]  io_dqm,
  output logic [31:0] io_dq,
  output logic        io_dq_oe,
  input  logic [31:0] io_dq_in,

  // register bus from the host port, 0x090000..0x09FFFF
  input  logic        sbus_req,
  input  logic        sbus_we,
  input  logic [23:0] sbus_addr,
  input  logic [31:0] sbus_wdata,
  output logic        sbus_ack,
  output logic [31:0] sbus_rdata,
  output logic [1:0]  sbus_status,

  // capture writes, clk_sdram
  input  logic        wr_req,
  input  logic [21:0] wr_addr,
  input  logic [7:0]  wr_mask,
  output logic        wr_ack,
  output logic        wr_pop,
  input  logic [31:0] wr_data,

  // readout, clk_sdram
  input  logic        rd_req,
  input  logic [21:0] rd_addr,
  output logic        rd_ack,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        capture_armed,

  output logic        init_done,
  output logic [31:0] refresh_count
);

  // power reset of the memory, set from configuration and released with the first release of
  // the host reset. A later loss of the host pll's lock resets the domain like a soft reset,
  // because the memory keeps its initialization while its clock stops
  (* async_reg = "true" *) logic [1:0] power_sync = '1;
  logic rst_power;

  always_ff @(posedge clk_sdram) if (power_sync[1]) power_sync <= {power_sync[0], rst_host};

  assign rst_power = power_sync[1];

  // capture state from clk_proc
  logic armed;

  dbf_sync #(.WIDTH(1)) u_armed (.clk(clk_sdram), .rst(rst_sdram), .d(capture_armed), .q(armed));

  // register bridge, host to sdram domain
  logic        reg_req, reg_we, reg_ack;
  logic [23:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic        local_req, local_we;
  logic [7:0]  local_addr;
  logic [31:0] local_wdata;

  dbf_regbus_bridge u_bridge (
    .clk_host, .rst_host,
    .hbus_req(sbus_req), .hbus_we(sbus_we), .hbus_addr(sbus_addr), .hbus_wdata(sbus_wdata),
    .hbus_ack(sbus_ack), .hbus_rdata(sbus_rdata), .hbus_status(sbus_status),
    .local_req, .local_we, .local_addr, .local_wdata,
    .local_ack(1'b0), .local_rdata('0), .local_status(2'd0),
    .clk_proc(clk_sdram), .rst_proc(rst_sdram),
    .pbus_req(reg_req), .pbus_we(reg_we), .pbus_addr(reg_addr), .pbus_wdata(reg_wdata),
    .pbus_ack(reg_ack), .pbus_rdata(reg_rdata), .pbus_status(reg_status)
  );

  // memory test engine
  logic        want_ports, granted, quiet, refresh_max_clear;
  logic [15:0] refresh_max;
  logic        test_wr_req, test_rd_req;
  logic [21:0] test_wr_addr, test_rd_addr;
  logic [7:0]  test_wr_mask;
  logic [31:0] test_wr_data;

  logic        ctrl_wr_req, ctrl_rd_req, ctrl_wr_ack, ctrl_wr_pop, ctrl_rd_ack, ctrl_rd_valid;
  logic [21:0] ctrl_wr_addr, ctrl_rd_addr;
  logic [7:0]  ctrl_wr_mask;
  logic [31:0] ctrl_wr_data, ctrl_rd_data;

  dbf_sdram_test u_test (
    .clk(clk_sdram), .rst(rst_sdram),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .capture_armed(armed), .init_done, .refresh_count, .refresh_max, .refresh_max_clear,
    .want_ports, .granted,
    .wr_req(test_wr_req), .wr_addr(test_wr_addr), .wr_mask(test_wr_mask),
    .wr_ack(ctrl_wr_ack && granted), .wr_pop(ctrl_wr_pop && granted), .wr_data(test_wr_data),
    .rd_req(test_rd_req), .rd_addr(test_rd_addr),
    .rd_ack(ctrl_rd_ack && granted), .rd_valid(ctrl_rd_valid && granted), .rd_data(ctrl_rd_data)
  );

  // port mux: ownership changes only while the controller is quiet, and the
  // capture side is held off from the cycle the test asks for the ports
  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) granted <= 1'b0;
    else if (quiet && want_ports != granted) granted <= want_ports;
  end

  assign ctrl_wr_req  = granted ? test_wr_req  : wr_req && !want_ports;
  assign ctrl_wr_addr = granted ? test_wr_addr : wr_addr;
  assign ctrl_wr_mask = granted ? test_wr_mask : wr_mask;
  assign ctrl_wr_data = granted ? test_wr_data : wr_data;
  assign ctrl_rd_req  = granted ? test_rd_req  : rd_req && !want_ports;
  assign ctrl_rd_addr = granted ? test_rd_addr : rd_addr;

  assign wr_ack   = ctrl_wr_ack && !granted;
  assign wr_pop   = ctrl_wr_pop && !granted;
  assign rd_ack   = ctrl_rd_ack && !granted;
  assign rd_valid = ctrl_rd_valid && !granted;
  assign rd_data  = ctrl_rd_data;

  // controller
  dbf_sdram_ctrl #(
    .INIT_CYCLES(INIT_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL), .READ_CAPTURE(READ_CAPTURE)
  ) u_ctrl (
    .clk(clk_sdram), .rst(rst_sdram), .rst_power,
    .wr_req(ctrl_wr_req), .wr_addr(ctrl_wr_addr), .wr_mask(ctrl_wr_mask),
    .wr_ack(ctrl_wr_ack), .wr_pop(ctrl_wr_pop), .wr_data(ctrl_wr_data),
    .rd_req(ctrl_rd_req), .rd_addr(ctrl_rd_addr),
    .rd_ack(ctrl_rd_ack), .rd_valid(ctrl_rd_valid), .rd_data(ctrl_rd_data),
    .init_done, .quiet, .refresh_count, .refresh_max, .refresh_max_clear,
    .io_cke, .io_cs_n, .io_ras_n, .io_cas_n, .io_we_n, .io_ba, .io_a, .io_dqm, .io_dq, .io_dq_oe, .io_dq_in
  );

endmodule
