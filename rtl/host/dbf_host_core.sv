module dbf_host_core #(
  parameter int HOST_LIFETIME_CYCLES = 250_000_000,
  parameter int MS_CYCLES            = 125_000,
  parameter int PHY_RESET_CYCLES     = 1_500_000,
  parameter int PHY_WAIT_CYCLES      = 1_250_000,
  parameter int MDC_DIVIDE           = 64
) (
  input  logic              clk_host,
  input  logic              rst_host,

  // udp layer
  input  logic              udp_rx_valid,
  input  logic [31:0]       udp_rx_data,
  input  logic              udp_rx_last,
  input  logic [15:0]       udp_rx_bytes,
  input  logic [47:0]       udp_rx_src_mac,
  input  logic [31:0]       udp_rx_src_ip,
  input  logic [15:0]       udp_rx_src_port,
  output logic              udp_rx_ready,

  output logic              udp_tx_valid,
  output logic [31:0]       udp_tx_data,
  output logic              udp_tx_last,
  output logic              udp_tx_drop,
  output logic [47:0]       udp_tx_dst_mac,
  output logic [31:0]       udp_tx_dst_ip,
  output logic [15:0]       udp_tx_dst_port,
  output logic [15:0]       udp_tx_src_port,
  input  logic              udp_tx_ready,

  output logic [47:0]       cfg_mac,
  output logic [31:0]       cfg_ip,
  output logic [15:0]       cfg_port,
  input  logic [3:0]        eth_link,
  input  logic [15:0][31:0] eth_count,
  output logic              eth_count_clear,
  output logic              eth_rx_soft_reset,

  // register bus
  output logic              pbus_req,
  output logic              pbus_we,
  output logic [23:0]       pbus_addr,
  output logic [31:0]       pbus_wdata,
  input  logic              pbus_ack,
  input  logic [31:0]       pbus_rdata,
  input  logic [1:0]        pbus_status,
  output logic              sbus_req,
  output logic              sbus_we,
  output logic [23:0]       sbus_addr,
  output logic [31:0]       sbus_wdata,
  input  logic              sbus_ack,
  input  logic [31:0]       sbus_rdata,
  input  logic [1:0]        sbus_status,

  // readout
  input  logic              ro_valid,
  input  logic [31:0]       ro_data,
  input  logic              ro_last,
  input  logic              ro_drop,
  output logic              ro_ready,
  output logic              ro_start,
  output logic [24:0]       ro_address,
  output logic [25:0]       ro_words,
  input  logic              ro_busy,
  input  logic [25:0]       ro_words_sent,

  input  logic [3:0]        pll_locked,
  input  logic [4:0]        clock_toggle,
  input  logic [15:0]       domain_reset,
  output logic [15:0]       soft_reset,
  output logic              rst_service,

  // phy management
  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_oe,
  input  logic              mdio_in,
  output logic              phy_reset_n,
  input  logic              phy_int_n
);

  localparam int SERVICE_RESET_CYCLES = 16;

  // host service reset, started between datagrams so that the transmitter
  // never sees a health or readout datagram cut short
  logic       service_busy, service_pending, service_hold;
  logic [4:0] service_count;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      service_pending <= 1'b0;
      service_hold    <= 1'b1;
      service_count   <= '0;
      rst_service     <= 1'b1;
    end else begin
      service_hold <= service_pending || service_count != '0 || rst_service;
      if (soft_reset[1]) service_pending <= 1'b1;
      if (service_pending && service_hold && !service_busy) begin
        service_pending <= 1'b0;
        service_count   <= 5'(SERVICE_RESET_CYCLES);
      end else if (service_count != '0) begin
        service_count <= service_count - 5'd1;
      end
      rst_service <= service_count != '0;
    end
  end

  assign eth_rx_soft_reset = soft_reset[2];

  // command channel
  logic        cmd_req, cmd_lock, cmd_we, cmd_ack;
  logic [23:0] cmd_addr;
  logic [31:0] cmd_wdata, bus_rdata;
  logic [1:0]  bus_status;
  logic        resp_valid, resp_last, resp_ready;
  logic [31:0] resp_data;
  logic [47:0] resp_dst_mac, session_mac;
  logic [31:0] resp_dst_ip, session_ip, session_expected;
  logic [15:0] resp_dst_port, session_port, session_id;
  logic        session_open, lifetime_wait;
  logic [4:0][31:0] command_count;

  dbf_host_command #(.LIFETIME_CYCLES(HOST_LIFETIME_CYCLES)) u_command (
    .clk              (clk_host),
    .rst              (rst_host),
    .clear_counters   (rst_service),
    .rx_valid         (udp_rx_valid),
    .rx_data          (udp_rx_data),
    .rx_last          (udp_rx_last),
    .rx_bytes         (udp_rx_bytes),
    .rx_src_mac       (udp_rx_src_mac),
    .rx_src_ip        (udp_rx_src_ip),
    .rx_src_port      (udp_rx_src_port),
    .rx_ready         (udp_rx_ready),
    .bus_req          (cmd_req),
    .bus_lock         (cmd_lock),
    .bus_we           (cmd_we),
    .bus_addr         (cmd_addr),
    .bus_wdata        (cmd_wdata),
    .bus_ack          (cmd_ack),
    .bus_rdata        (bus_rdata),
    .bus_status       (bus_status),
    .tx_valid         (resp_valid),
    .tx_data          (resp_data),
    .tx_last          (resp_last),
    .tx_ready         (resp_ready),
    .tx_dst_mac       (resp_dst_mac),
    .tx_dst_ip        (resp_dst_ip),
    .tx_dst_port      (resp_dst_port),
    .session_open     (session_open),
    .session_id       (session_id),
    .session_expected (session_expected),
    .session_mac      (session_mac),
    .session_ip       (session_ip),
    .session_port     (session_port),
    .lifetime_wait    (lifetime_wait),
    .counters         (command_count)
  );

  // register master
  logic        health_req, health_ack;
  logic [23:0] health_addr;
  logic        local_req, local_we, local_ack;
  logic [15:0] local_addr;
  logic [31:0] local_wdata, local_rdata;
  logic [1:0]  local_status;

  dbf_host_master u_master (
    .clk          (clk_host),
    .rst          (rst_host),
    .rst_service  (rst_service),
    .cmd_req      (cmd_req),
    .cmd_lock     (cmd_lock),
    .cmd_we       (cmd_we),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_ack      (cmd_ack),
    .health_req   (health_req),
    .health_addr  (health_addr),
    .health_ack   (health_ack),
    .rdata        (bus_rdata),
    .status       (bus_status),
    .local_req    (local_req),
    .local_we     (local_we),
    .local_addr   (local_addr),
    .local_wdata  (local_wdata),
    .local_ack    (local_ack),
    .local_rdata  (local_rdata),
    .local_status (local_status),
    .pbus_req     (pbus_req),
    .pbus_we      (pbus_we),
    .pbus_addr    (pbus_addr),
    .pbus_wdata   (pbus_wdata),
    .pbus_ack     (pbus_ack),
    .pbus_rdata   (pbus_rdata),
    .pbus_status  (pbus_status),
    .sbus_req     (sbus_req),
    .sbus_we      (sbus_we),
    .sbus_addr    (sbus_addr),
    .sbus_wdata   (sbus_wdata),
    .sbus_ack     (sbus_ack),
    .sbus_rdata   (sbus_rdata),
    .sbus_status  (sbus_status)
  );

  // health
  logic [15:0]      health_interval, health_port;
  logic [31:0]      health_reports;
  logic [7:0][31:0] health_snapshot;
  logic             health_valid, health_last, health_ready;
  logic [31:0]      health_data;

  dbf_host_health #(.MS_CYCLES(MS_CYCLES)) u_health (
    .clk          (clk_host),
    .rst          (rst_service),
    .interval     (health_interval),
    .session_open (session_open),
    .bus_req      (health_req),
    .bus_addr     (health_addr),
    .bus_ack      (health_ack),
    .bus_rdata    (bus_rdata),
    .bus_status   (bus_status),
    .tx_valid     (health_valid),
    .tx_data      (health_data),
    .tx_last      (health_last),
    .tx_ready     (health_ready),
    .reports_sent (health_reports),
    .snapshot     (health_snapshot)
  );

  // management
  logic        mdio_start, mdio_write, mdio_busy, mdio_done, phy_ready;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_wdata, mdio_rdata;

  dbf_host_mdio #(
    .MDC_DIVIDE       (MDC_DIVIDE),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES  (PHY_WAIT_CYCLES)
  ) u_mdio (
    .clk         (clk_host),
    .rst         (rst_host),
    .rst_service (rst_service),
    .start       (mdio_start),
    .write       (mdio_write),
    .phy         (mdio_phy),
    .register    (mdio_register),
    .wdata       (mdio_wdata),
    .busy        (mdio_busy),
    .done        (mdio_done),
    .rdata       (mdio_rdata),
    .phy_reset_n (phy_reset_n),
    .phy_ready   (phy_ready),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_in)
  );

  // registers
  dbf_host_status #(.WINDOW_CYCLES(MS_CYCLES)) u_status (
    .clk              (clk_host),
    .rst              (rst_host),
    .rst_service      (rst_service),
    .req              (local_req),
    .we               (local_we),
    .addr             (local_addr),
    .wdata            (local_wdata),
    .ack              (local_ack),
    .rdata            (local_rdata),
    .status           (local_status),
    .pll_locked       (pll_locked),
    .clock_toggle     (clock_toggle),
    .domain_reset     (domain_reset),
    .soft_reset       (soft_reset),
    .cfg_mac          (cfg_mac),
    .cfg_ip           (cfg_ip),
    .cfg_port         (cfg_port),
    .eth_link         (eth_link),
    .eth_count        (eth_count),
    .eth_count_clear  (eth_count_clear),
    .session_open     (session_open),
    .session_id       (session_id),
    .session_expected (session_expected),
    .session_ip       (session_ip),
    .session_port     (session_port),
    .lifetime_wait    (lifetime_wait),
    .command_count    (command_count),
    .health_interval  (health_interval),
    .health_port      (health_port),
    .health_reports   (health_reports),
    .health_snapshot  (health_snapshot),
    .ro_start         (ro_start),
    .ro_address       (ro_address),
    .ro_words         (ro_words),
    .ro_busy          (ro_busy),
    .ro_words_sent    (ro_words_sent),
    .mdio_start       (mdio_start),
    .mdio_write       (mdio_write),
    .mdio_phy         (mdio_phy),
    .mdio_register    (mdio_register),
    .mdio_wdata       (mdio_wdata),
    .mdio_busy        (mdio_busy),
    .mdio_done        (mdio_done),
    .mdio_rdata       (mdio_rdata),
    .phy_ready        (phy_ready),
    .phy_reset_n      (phy_reset_n),
    .phy_int_n        (phy_int_n)
  );

  // transmit order
  dbf_host_tx u_tx (
    .clk             (clk_host),
    .rst             (rst_host),
    .cfg_port        (cfg_port),
    .health_port     (health_port),
    .session_open    (session_open),
    .session_mac     (session_mac),
    .session_ip      (session_ip),
    .session_port    (session_port),
    .service_hold    (service_hold),
    .resp_valid      (resp_valid),
    .resp_data       (resp_data),
    .resp_last       (resp_last),
    .resp_ready      (resp_ready),
    .resp_dst_mac    (resp_dst_mac),
    .resp_dst_ip     (resp_dst_ip),
    .resp_dst_port   (resp_dst_port),
    .health_valid    (health_valid),
    .health_data     (health_data),
    .health_last     (health_last),
    .health_ready    (health_ready),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_last         (ro_last),
    .ro_drop         (ro_drop),
    .ro_ready        (ro_ready),
    .udp_tx_valid    (udp_tx_valid),
    .udp_tx_data     (udp_tx_data),
    .udp_tx_last     (udp_tx_last),
    .udp_tx_drop     (udp_tx_drop),
    .udp_tx_dst_mac  (udp_tx_dst_mac),
    .udp_tx_dst_ip   (udp_tx_dst_ip),
    .udp_tx_dst_port (udp_tx_dst_port),
    .udp_tx_src_port (udp_tx_src_port),
    .udp_tx_ready    (udp_tx_ready),
    .service_busy    (service_busy)
  );

endmodule
