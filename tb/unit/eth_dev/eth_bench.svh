// Shared by the Ethernet layer's benches (tb_eth_loop, tb_eth_reject), included inside the bench
// module: the error count, the clocks, the PHY-side pins, the addresses, the frame builders and
// the PHY's send tasks. Each bench connects dbf_eth itself.

  integer errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("error: %s", message);
    end
  endfunction

  // clocks: clk_host 125 MHz, eth_txc 2 ns later, the phy 100 ppm fast
  reg clk_host = 1'b0;
  always #4000 clk_host = ~clk_host;

  wire eth_txc;
  assign #2000 eth_txc = clk_host;

  reg phy_clk = 1'b0;
  always #3999.6 phy_clk = ~phy_clk;

  wire rgmii_rxc;
  assign #2000 rgmii_rxc = phy_clk;

  reg        rst_host = 1'b1;
  reg        rgmii_rx_ctl = 1'b0;
  reg  [3:0] rgmii_rxd = 4'h0;
  // in-band status between frames: 1000 Mb/s, full duplex, link up
  reg  [3:0] status_nibble = 4'b1101;
  wire       rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;

  localparam logic [47:0] BOARD_MAC  = 48'h02DBF0000001;
  localparam logic [31:0] BOARD_IP   = 32'hC0A80164;
  localparam logic [15:0] BOARD_PORT = 16'hDBF0;
  localparam logic [47:0] HOST_MAC   = 48'h0A1B2C3D4E5F;
  localparam logic [31:0] HOST_IP    = 32'hC0A80102;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam logic [47:0] BROADCAST  = 48'hFFFFFFFFFFFF;

  wire              udp_rx_valid, udp_rx_last;
  wire [31:0]       udp_rx_data, udp_rx_src_ip;
  wire [15:0]       udp_rx_bytes, udp_rx_src_port;
  wire [47:0]       udp_rx_src_mac;
  wire              udp_tx_ready;
  wire [3:0]        eth_link;
  wire [15:0][31:0] eth_count;

  typedef byte unsigned bytes_t [$];

  // frame building
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++) c = (c >> 1) ^ ((c[0] ^ data[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count,
                                            input logic [31:0] start);
    logic [31:0] s = start;
    for (int i = 0; i < count; i += 2)
      s += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (s[31:16] != 0) s = s[15:0] + s[31:16];
    return s[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic void set16(ref bytes_t data, input int at, input logic [15:0] value);
    data[at]     = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void header_checksum(ref bytes_t f, input int length);
    set16(f, 24, 16'h0000);
    set16(f, 24, ~ones_sum(f, 14, length, 0));
  endfunction

  function automatic bytes_t ipv4(input logic [47:0] dst_mac, input logic [31:0] dst_ip,
                                  input logic [7:0] protocol, input bytes_t body);
    bytes_t f;
    put(f, dst_mac, 6); put(f, HOST_MAC, 6); put(f, 16'h0800, 2);
    put(f, 16'h4500, 2); put(f, 16'(20 + body.size()), 2); put(f, 16'h1234, 2); put(f, 16'h0000, 2);
    put(f, {8'd64, protocol}, 2); put(f, 16'h0000, 2); put(f, HOST_IP, 4); put(f, dst_ip, 4);
    header_checksum(f, 20);
    foreach (body[i]) f.push_back(body[i]);
    return f;
  endfunction

  function automatic bytes_t udp(input logic [15:0] dst_port, input bytes_t data, input bit bad_sum = 1'b0);
    bytes_t u;
    logic [15:0] sum;
    put(u, HOST_PORT, 2); put(u, dst_port, 2); put(u, 16'(8 + data.size()), 2); put(u, 16'h0000, 2);
    foreach (data[i]) u.push_back(data[i]);
    sum = ~ones_sum(u, 0, u.size(),
                    32'(HOST_IP[31:16]) + HOST_IP[15:0] + BOARD_IP[31:16] + BOARD_IP[15:0] + 17 + u.size());
    if (sum == 0) sum = 16'hFFFF;
    set16(u, 6, bad_sum ? sum ^ 16'h0100 : sum);
    return u;
  endfunction

  function automatic bytes_t icmp(input logic [7:0] kind, input int size, input bit bad_sum);
    bytes_t m;
    logic [15:0] sum;
    put(m, {kind, 8'h00}, 2); put(m, 16'h0000, 2);
    for (int i = 4; i < size; i++) m.push_back(8'(i * 5));
    sum = ~ones_sum(m, 0, m.size(), 0);
    set16(m, 2, bad_sum ? sum ^ 16'h0010 : sum);
    return m;
  endfunction

  function automatic bytes_t arp(input logic [47:0] dst_mac, input logic [15:0] hardware,
                                 input logic [15:0] operation, input logic [31:0] target);
    bytes_t f;
    put(f, dst_mac, 6); put(f, HOST_MAC, 6); put(f, 16'h0806, 2);
    put(f, {hardware, 32'h08000604, operation}, 8); put(f, HOST_MAC, 6); put(f, HOST_IP, 4);
    put(f, 48'h0, 6); put(f, target, 4);
    return f;
  endfunction

  function automatic bytes_t filler(input int size);
    bytes_t p;
    for (int i = 0; i < size; i++) p.push_back(8'(i * 11 + 3));
    return p;
  endfunction

  // phy side: preamble, frame padded to 60 bytes unless told not to, fcs (spoilt if asked), then
  // 12 cycles of in-band status
  task automatic phy_send(input bytes_t frame, input bit bad_fcs = 1'b0, input bit pad = 1'b1);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    while (pad && frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame) ^ (bad_fcs ? 32'h1 : 32'h0);
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
    foreach (wire_bytes[i]) begin
      @(posedge phy_clk);
      rgmii_rx_ctl <= 1'b1;
      rgmii_rxd    <= wire_bytes[i][3:0];
      @(negedge phy_clk);
      rgmii_rxd    <= wire_bytes[i][7:4];
    end
    phy_idle(12);
  endtask

  task automatic phy_idle(input int cycles);
    repeat (cycles) begin
      @(posedge phy_clk);
      rgmii_rx_ctl <= 1'b0;
      rgmii_rxd    <= status_nibble;
    end
  endtask

  task automatic finish();
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  endtask

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $fatal(1);
  end
