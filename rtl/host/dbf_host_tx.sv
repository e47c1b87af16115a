module dbf_host_tx (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] cfg_port,
  input  logic [15:0] health_port,
  input  logic        session_open,
  input  logic [47:0] session_mac,
  input  logic [31:0] session_ip,
  input  logic [15:0] session_port,
  input  logic        service_hold,

  // responses to the command's sender
  input  logic        resp_valid,
  input  logic [31:0] resp_data,
  input  logic        resp_last,
  output logic        resp_ready,
  input  logic [47:0] resp_dst_mac,
  input  logic [31:0] resp_dst_ip,
  input  logic [15:0] resp_dst_port,

  input  logic        health_valid,
  input  logic [31:0] health_data,
  input  logic        health_last,
  output logic        health_ready,

  input  logic        ro_valid,
  input  logic [31:0] ro_data,
  input  logic        ro_last,
  input  logic        ro_drop,
  output logic        ro_ready,

  output logic        udp_tx_valid,
  output logic [31:0] udp_tx_data,
  output logic        udp_tx_last,
  output logic        udp_tx_drop,
  output logic [47:0] udp_tx_dst_mac,
  output logic [31:0] udp_tx_dst_ip,
  output logic [15:0] udp_tx_dst_port,
  output logic [15:0] udp_tx_src_port,
  input  logic        udp_tx_ready,

  output logic        service_busy
);

  typedef enum logic [1:0] { IDLE, RESPONSE, HEALTH, READOUT } source_t;

  // the choice is made in one cycle and the destination loaded in the next,
  // before the first word passes; the words leave through a register slice
  source_t     source;
  logic        loading, in_ready, chosen_valid, chosen_last, chosen_drop, out_empty;
  logic [31:0] chosen_data;

  always_comb begin
    case (source)
      RESPONSE: begin
        chosen_valid = resp_valid && !loading;
        chosen_data  = resp_data;
        chosen_last  = resp_last;
        chosen_drop  = 1'b0;
      end
      HEALTH: begin
        chosen_valid = health_valid && !loading;
        chosen_data  = health_data;
        chosen_last  = health_last;
        chosen_drop  = 1'b0;
      end
      READOUT: begin
        chosen_valid = ro_valid && !loading;
        chosen_data  = ro_data;
        chosen_last  = ro_last;
        chosen_drop  = ro_drop;
      end
      default: begin
        chosen_valid = 1'b0;
        chosen_data  = '0;
        chosen_last  = 1'b0;
        chosen_drop  = 1'b0;
      end
    endcase
  end

  dbf_skid #(.WIDTH(34)) u_slice (
    .clk, .rst,
    .in_valid(chosen_valid), .in_data({chosen_drop, chosen_last, chosen_data}), .in_ready,
    .out_valid(udp_tx_valid), .out_data({udp_tx_drop, udp_tx_last, udp_tx_data}), .out_ready(udp_tx_ready),
    .empty(out_empty)
  );

  assign resp_ready   = source == RESPONSE && !loading && in_ready;
  assign health_ready = source == HEALTH && !loading && in_ready;
  assign ro_ready     = source == READOUT && !loading && in_ready;
  assign service_busy = source == HEALTH || source == READOUT;

  // the next choice waits until the last word has left the slice,
  // so a session opened meanwhile changes only the next datagram
  always_ff @(posedge clk) begin
    if (rst) begin
      source          <= IDLE;
      loading         <= 1'b0;
      udp_tx_dst_mac  <= '0;
      udp_tx_dst_ip   <= '0;
      udp_tx_dst_port <= '0;
      udp_tx_src_port <= '0;
    end else begin
      loading <= 1'b0;

      if (source == IDLE && out_empty) begin
        if (resp_valid) begin
          source  <= RESPONSE;
          loading <= 1'b1;
        end else if (session_open && !service_hold && health_valid) begin
          source  <= HEALTH;
          loading <= 1'b1;
        end else if (session_open && !service_hold && ro_valid) begin
          source  <= READOUT;
          loading <= 1'b1;
        end
      end else if (chosen_valid && in_ready && chosen_last) begin
        source <= IDLE;
      end

      if (loading) begin
        case (source)
          RESPONSE: begin
            udp_tx_dst_mac  <= resp_dst_mac;
            udp_tx_dst_ip   <= resp_dst_ip;
            udp_tx_dst_port <= resp_dst_port;
            udp_tx_src_port <= cfg_port;
          end
          HEALTH: begin
            udp_tx_dst_mac  <= session_mac;
            udp_tx_dst_ip   <= session_ip;
            udp_tx_dst_port <= health_port != '0 ? health_port : session_port;
            udp_tx_src_port <= cfg_port + 16'd1;
          end
          default: begin
            udp_tx_dst_mac  <= session_mac;
            udp_tx_dst_ip   <= session_ip;
            udp_tx_dst_port <= session_port;
            udp_tx_src_port <= cfg_port + 16'd2;
          end
        endcase
      end
    end
  end

endmodule
