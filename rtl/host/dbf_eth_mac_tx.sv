module dbf_eth_mac_tx (
  input  logic       clk,
  input  logic       rst,
  input  logic       eth_txc,

  input  logic       frame_ready,
  input  logic [7:0] frame_byte,
  input  logic       frame_last,
  output logic       frame_pull,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [5:0]  count;
  logic [31:0] crc;
  logic        tx_en;
  logic [7:0]  tx_byte;

  assign frame_pull = state == DATA;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= GAP;
      count <= '0;
      tx_en <= 1'b0;
      tx_byte <= '0;
    end else begin
      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          if (frame_ready) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= count == 6'd7 ? 8'hD5 : 8'h55;
          count   <= count + 6'd1;
          crc     <= '1;
          if (count == 6'd7) begin
            state <= DATA;
            count <= '0;
          end
        end

        DATA: begin
          tx_byte <= frame_byte;
          crc     <= crc_next(crc, frame_byte);
          if (count != 6'h3F) count <= count + 6'd1;
          if (frame_last) state <= count < 6'(MIN_BYTES - 1) ? PAD : FCS;
        end

        PAD: begin
          tx_byte <= 8'h00;
          crc     <= crc_next(crc, 8'h00);
          count   <= count + 6'd1;
          if (count == 6'(MIN_BYTES - 1)) state <= FCS;
          if (count == 6'(MIN_BYTES - 1)) count <= '0;
        end

        FCS: begin
          tx_byte <= ~crc[7:0];
          crc     <= {8'hFF, crc[31:8]};
          count   <= count + 6'd1;
          if (count[1:0] == 2'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        default: begin
          tx_en <= 1'b0;
          count <= count + 6'd1;
          if (count == 6'(GAP_BYTES - 1)) state <= IDLE;
        end
      endcase

      if (state == DATA && frame_last) count <= count < 6'(MIN_BYTES - 1) ? count + 6'd1 : '0;
    end
  end

  // data on clk_host edges, and the forwarded clock 2 ns later from the 90 degree copy
  for (genvar i = 0; i < 4; i++) begin : data_out
    ODDRX1F data_cell (.SCLK(clk), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F control_out (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));
  ODDRX1F clock_out (.SCLK(eth_txc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
