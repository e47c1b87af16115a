module dbf_host_status #(
  parameter int WINDOW_CYCLES = 125000
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_service,

  input  logic             req,
  input  logic             we,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,
  output logic [1:0]       status,

  input  logic [3:0]       pll_locked,
  input  logic [4:0]       clock_toggle,
  input  logic [15:0]      domain_reset,
  output logic [15:0]      soft_reset,

  // ethernet layer
  output logic [47:0]      cfg_mac,
  output logic [31:0]      cfg_ip,
  output logic [15:0]      cfg_port,
  input  logic [3:0]       eth_link,
  input  logic [15:0][31:0] eth_count,
  output logic             eth_count_clear,

  // command channel
  input  logic             session_open,
  input  logic [15:0]      session_id,
  input  logic [31:0]      session_expected,
  input  logic [31:0]      session_ip,
  input  logic [15:0]      session_port,
  input  logic             lifetime_wait,
  input  logic [4:0][31:0] command_count,

  // health
  output logic [15:0]      health_interval,
  output logic [15:0]      health_port,
  input  logic [31:0]      health_reports,
  input  logic [7:0][31:0] health_snapshot,

  // readout
  output logic             ro_start,
  output logic [24:0]      ro_address,
  output logic [25:0]      ro_words,
  input  logic             ro_busy,
  input  logic [25:0]      ro_words_sent,

  // management
  output logic             mdio_start,
  output logic             mdio_write,
  output logic [4:0]       mdio_phy,
  output logic [4:0]       mdio_register,
  output logic [15:0]      mdio_wdata,
  input  logic             mdio_busy,
  input  logic             mdio_done,
  input  logic [15:0]      mdio_rdata,
  input  logic             phy_ready,
  input  logic             phy_reset_n,
  input  logic             phy_int_n
);

  import dbf_pkg::*;

  localparam logic [31:0] HOST_ID       = 32'hDBF00101;
  localparam int          PROC_DIVIDE   = 16;
  localparam logic [15:0] SOFT_RESETS   = 16'h0F3F;
  localparam int          START_GUARD   = 15;

  // synchronizers
  logic [3:0]  locked;
  logic [4:0]  toggles, toggles_last;
  logic [15:0] in_reset;
  logic        phy_int;

  dbf_sync #(.WIDTH(4)) u_locked (.clk(clk), .rst(rst), .d(pll_locked), .q(locked));
  dbf_sync #(.WIDTH(5)) u_toggles (.clk(clk), .rst(rst), .d(clock_toggle), .q(toggles));
  dbf_sync #(.WIDTH(16), .RESET_VALUE(SOFT_RESETS)) u_resets (
    .clk(clk), .rst(rst), .d(domain_reset & SOFT_RESETS), .q(in_reset)
  );
  dbf_sync #(.WIDTH(1)) u_phy_int (.clk(clk), .rst(rst), .d(!phy_int_n), .q(phy_int));

  // clock activity and proc clock count over 1 ms windows of clk_host
  logic [16:0] window;
  logic        window_end;
  logic [4:0]  seen, active;
  logic [15:0] edges;
  logic [31:0] proc_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      window       <= '0;
      window_end   <= 1'b0;
      toggles_last <= '0;
      seen         <= '0;
      active       <= '0;
      edges        <= '0;
      proc_cycles  <= '0;
    end else begin
      toggles_last <= toggles;
      // the last cycle of a window is marked a cycle ahead
      window_end   <= !window_end && window == 17'(WINDOW_CYCLES - 2);

      if (window_end) begin
        window      <= '0;
        active      <= seen | (toggles ^ toggles_last);
        seen        <= '0;
        proc_cycles <= 32'(edges) * 32'(PROC_DIVIDE / 2);
        edges       <= '0;
      end else begin
        window <= window + 17'd1;
        seen   <= seen | (toggles ^ toggles_last);
        if (toggles[4] != toggles_last[4]) edges <= edges + 16'd1;
      end
    end
  end

  // the master sets the address a cycle before its request, so the decode
  // is registered ahead of the request
  logic       page, at_mdio, at_start;
  logic [6:0] offset;

  always_ff @(posedge clk) begin
    page     <= addr[15:7] == '0;
    offset   <= addr[6:0];
    at_mdio  <= addr[6:0] == 7'h50;
    at_start <= addr[6:0] == 7'h62;
  end

  // writes take effect from the one-hot select of the answer stages, while
  // the master still holds the write data
  typedef enum int {
    W_SCRATCH, W_SOFT_RESET, W_MAC_HIGH, W_MAC_LOW, W_IP, W_PORT, W_ETH_CLEAR,
    W_INTERVAL, W_HEALTH_PORT, W_PHY_INT, W_RO_ADDRESS, W_RO_WORDS, W_RO_START, W_MDIO,
    W_COUNT
  } write_t;

  logic [W_COUNT-1:0] strobe;
  logic               readout_refused, mdio_refused;
  logic [127:0]       select;
  logic               select_req, select_we, select_refused, write_now;

  assign write_now = select_req && select_we && !select_refused;

  assign strobe[W_SCRATCH]     = write_now && select[7'h05];
  assign strobe[W_SOFT_RESET]  = write_now && select[7'h06];
  assign strobe[W_MAC_HIGH]    = write_now && select[7'h20];
  assign strobe[W_MAC_LOW]     = write_now && select[7'h21];
  assign strobe[W_IP]          = write_now && select[7'h22];
  assign strobe[W_PORT]        = write_now && select[7'h23];
  assign strobe[W_ETH_CLEAR]   = write_now && select[7'h25];
  assign strobe[W_INTERVAL]    = write_now && select[7'h30];
  assign strobe[W_HEALTH_PORT] = write_now && select[7'h31];
  assign strobe[W_PHY_INT]     = write_now && select[7'h52] && wdata[1];
  assign strobe[W_RO_ADDRESS]  = write_now && select[7'h60];
  assign strobe[W_RO_WORDS]    = write_now && select[7'h61];
  assign strobe[W_RO_START]    = write_now && select[7'h62] && wdata[0];
  assign strobe[W_MDIO]        = write_now && select[7'h50] && wdata[31];

  // command path registers
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch         <= '0;
      soft_reset      <= '0;
      cfg_mac         <= 48'h02DBF0000001;
      cfg_ip          <= 32'hC0A80164;
      cfg_port        <= 16'hDBF0;
      eth_count_clear <= 1'b0;
    end else begin
      soft_reset      <= strobe[W_SOFT_RESET] ? wdata[15:0] & SOFT_RESETS : '0;
      eth_count_clear <= rst_service || strobe[W_ETH_CLEAR];
      if (strobe[W_SCRATCH])  scratch        <= wdata;
      if (strobe[W_MAC_HIGH]) cfg_mac[47:32] <= wdata[15:0];
      if (strobe[W_MAC_LOW])  cfg_mac[31:0]  <= wdata;
      if (strobe[W_IP])       cfg_ip         <= wdata;
      if (strobe[W_PORT])     cfg_port       <= wdata[15:0];
    end
  end

  // host service registers
  logic       phy_int_seen, ro_words_zero;
  logic [3:0] start_guard;

  assign readout_refused = ro_busy || start_guard != '0 || ro_words_zero;
  assign mdio_refused    = mdio_busy || !phy_ready || mdio_start;

  always_ff @(posedge clk) begin
    if (rst_service) begin
      health_interval <= 16'd1000;
      health_port     <= '0;
      ro_start        <= 1'b0;
      ro_address      <= '0;
      ro_words        <= '0;
      ro_words_zero   <= 1'b1;
      start_guard     <= '0;
      mdio_start      <= 1'b0;
      mdio_write      <= 1'b0;
      mdio_phy        <= '0;
      mdio_register   <= '0;
      mdio_wdata      <= '0;
      phy_int_seen    <= 1'b0;
    end else begin
      ro_start   <= strobe[W_RO_START];
      mdio_start <= strobe[W_MDIO];
      if (start_guard != '0) start_guard <= start_guard - 4'd1;
      if (strobe[W_RO_START]) start_guard <= 4'(START_GUARD);
      if (phy_int || !strobe[W_PHY_INT]) phy_int_seen <= phy_int_seen || phy_int;
      else phy_int_seen <= 1'b0;

      if (strobe[W_INTERVAL])    health_interval <= wdata[15:0];
      if (strobe[W_HEALTH_PORT]) health_port     <= wdata[15:0];
      if (strobe[W_RO_ADDRESS])  ro_address      <= {wdata[24:3], 3'b000};
      if (strobe[W_RO_WORDS])    ro_words        <= {wdata[25:3], 3'b000};
      if (strobe[W_RO_WORDS])    ro_words_zero   <= wdata[25:3] == '0;
      if (strobe[W_MDIO]) begin
        mdio_write    <= wdata[26];
        mdio_phy      <= wdata[25:21];
        mdio_register <= wdata[20:16];
        mdio_wdata    <= wdata[15:0];
      end
    end
  end

  // register table
  logic [127:0][31:0] value;
  logic [127:0]       known, writable;

  always_comb begin
    value    = '0;
    known    = '0;
    writable = '0;

    value[7'h00] = HOST_ID;
    value[7'h01] = 32'(locked);
    value[7'h02] = 32'(active);
    value[7'h03] = 32'({in_reset[15:2], in_reset[1] | rst_service, in_reset[0]});
    value[7'h04] = proc_cycles;
    value[7'h05] = scratch;
    known[7'h06:7'h00]    = '1;
    writable[7'h06:7'h05] = '1;

    for (int i = 0; i < 8; i++) value[7'h10 + 7'(i)] = health_snapshot[i];
    known[7'h17:7'h10] = '1;

    value[7'h20] = 32'(cfg_mac[47:32]);
    value[7'h21] = cfg_mac[31:0];
    value[7'h22] = cfg_ip;
    value[7'h23] = 32'(cfg_port);
    value[7'h24] = 32'(eth_link);
    known[7'h25:7'h20]    = '1;
    writable[7'h23:7'h20] = '1;
    writable[7'h25]       = 1'b1;

    value[7'h30] = 32'(health_interval);
    value[7'h31] = 32'(health_port);
    value[7'h32] = health_reports;
    known[7'h32:7'h30]    = '1;
    writable[7'h31:7'h30] = '1;

    for (int i = 0; i < 16; i++) value[7'h40 + 7'(i)] = eth_count[i];
    known[7'h4F:7'h40] = '1;

    value[7'h50] = {5'd0, mdio_write, mdio_phy, mdio_register, mdio_wdata};
    value[7'h51] = {12'd0, phy_reset_n, phy_ready, mdio_done, mdio_busy, mdio_rdata};
    value[7'h52] = {30'd0, phy_int_seen, phy_int};
    known[7'h52:7'h50] = '1;
    writable[7'h50]    = 1'b1;
    writable[7'h52]    = 1'b1;

    value[7'h60] = 32'(ro_address);
    value[7'h61] = 32'(ro_words);
    value[7'h63] = {30'd0, !session_open, ro_busy || start_guard != '0};
    value[7'h64] = 32'(ro_words_sent);
    value[7'h68] = {session_id, 14'd0, lifetime_wait, session_open};
    value[7'h69] = session_expected;
    value[7'h6A] = session_ip;
    value[7'h6B] = 32'(session_port);
    known[7'h64:7'h60]    = '1;
    known[7'h6B:7'h68]    = '1;
    writable[7'h62:7'h60] = '1;

    for (int i = 0; i < 5; i++) value[7'h70 + 7'(i)] = command_count[i];
    known[7'h74:7'h70] = '1;
  end

  // answers in three stages from a one-hot select, the register within its
  // group of 16 and then the group, so that no stage has more than a few
  // levels of logic
  logic [7:0][31:0] group_value;
  logic             group_req, stage_error, group_error, select_allowed;
  logic             refused;

  assign refused = (at_mdio && wdata[31] && mdio_refused)
                || (at_start && wdata[0] && readout_refused);

  logic [7:0][31:0] gathered;

  always_comb begin
    gathered = '0;
    for (int i = 0; i < 128; i++) gathered[i / 16] = gathered[i / 16] | ({32{select[i]}} & value[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select       <= '0;
      select_req   <= 1'b0;
      select_we    <= 1'b0;
      select_refused <= 1'b0;
      stage_error  <= 1'b0;
      select_allowed <= 1'b0;
      group_value  <= '0;
      group_req    <= 1'b0;
      group_error  <= 1'b0;
      ack          <= 1'b0;
      rdata        <= '0;
      status       <= BUS_OK;
    end else begin
      select_req <= req;
      group_req  <= select_req;
      ack        <= group_req;

      if (req) begin
        for (int i = 0; i < 128; i++) select[i] <= page && offset == 7'(i);
        select_we      <= we;
        select_refused <= refused;
        stage_error    <= !page || (we && refused);
        select_allowed <= we ? writable[offset] : known[offset];
      end

      if (select_req) begin
        for (int g = 0; g < 8; g++) begin
          group_value[g] <= select_we ? '0 : gathered[g];
        end
        group_error <= stage_error || !select_allowed;
      end

      if (group_req) begin
        status <= group_error ? BUS_DECODE_ERROR : BUS_OK;
        rdata  <= group_error ? '0 : group_value[0] | group_value[1] | group_value[2] | group_value[3]
                                   | group_value[4] | group_value[5] | group_value[6] | group_value[7];
      end
    end
  end

endmodule
