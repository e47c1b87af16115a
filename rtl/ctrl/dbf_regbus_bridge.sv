module dbf_regbus_bridge (
  input  logic        clk_host,
  input  logic        rst_host,

  input  logic        hbus_req,
  input  logic        hbus_we,
  input  logic [23:0] hbus_addr,
  input  logic [31:0] hbus_wdata,
  output logic        hbus_ack,
  output logic [31:0] hbus_rdata,
  output logic [1:0]  hbus_status,

  // status block in the host domain
  output logic        local_req,
  output logic        local_we,
  output logic [7:0]  local_addr,
  output logic [31:0] local_wdata,
  input  logic        local_ack,
  input  logic [31:0] local_rdata,
  input  logic [1:0]  local_status,

  input  logic        clk_proc,
  input  logic        rst_proc,

  output logic        pbus_req,
  output logic        pbus_we,
  output logic [23:0] pbus_addr,
  output logic [31:0] pbus_wdata,
  input  logic        pbus_ack,
  input  logic [31:0] pbus_rdata,
  input  logic [1:0]  pbus_status
);

  import dbf_pkg::*;

  localparam int TIMEOUT_CYCLES = 1024;

  // proc state seen from the host domain
  logic proc_in_reset, ack_seen;

  dbf_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_proc_reset (
    .clk (clk_host),
    .rst (rst_host),
    .d   (rst_proc),
    .q   (proc_in_reset)
  );

  dbf_sync #(.WIDTH(1)) u_ack (
    .clk (clk_host),
    .rst (rst_host),
    .d   (pbus_ack),
    .q   (ack_seen)
  );

  // host side
  typedef enum logic [1:0] { IDLE, LOCAL, PROC } state_t;

  state_t      state;
  logic        req_level;
  logic [23:0] held_addr;
  logic        held_we;
  logic [31:0] held_wdata;
  logic [10:0] waiting, waiting_next;
  logic        is_local, bad_local, timed_out;

  // the master sets the address a cycle before it raises the request and holds it until the
  // answer (its unit bench checks this), so the decode is registered from the address of the
  // cycle before and the answer is steered only by registers
  always_ff @(posedge clk_host) begin
    is_local  <= hbus_addr[23:16] == '0;
    bad_local <= hbus_addr[23:16] == '0 && hbus_addr[15:8] != '0;
  end

  // timed_out is high in the cycle in which waiting reaches TIMEOUT_CYCLES - 1
  assign waiting_next = waiting + 11'd1;

  assign local_req   = state == LOCAL;
  assign local_we    = held_we;
  assign local_addr  = held_addr[7:0];
  assign local_wdata = held_wdata;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      state       <= IDLE;
      req_level   <= 1'b0;
      hbus_ack    <= 1'b0;
      hbus_rdata  <= '0;
      hbus_status <= BUS_OK;
      waiting     <= '0;
      timed_out   <= 1'b0;
      held_addr   <= '0;
      held_we     <= 1'b0;
      held_wdata  <= '0;
    end else begin
      hbus_ack  <= 1'b0;
      timed_out <= 1'b0;

      case (state)
        IDLE: begin
          if (hbus_req && !hbus_ack) begin
            waiting   <= waiting_next;
            timed_out <= waiting_next == 11'(TIMEOUT_CYCLES - 1);
            if (bad_local) begin
              hbus_ack    <= 1'b1;
              hbus_rdata  <= '0;
              hbus_status <= BUS_DECODE_ERROR;
              waiting     <= '0;
              timed_out   <= 1'b0;
            end else if (is_local) begin
              state      <= LOCAL;
              held_addr  <= hbus_addr;
              held_we    <= hbus_we;
              held_wdata <= hbus_wdata;
            end else if (proc_in_reset) begin
              hbus_ack    <= 1'b1;
              hbus_rdata  <= '0;
              hbus_status <= BUS_DOMAIN_RESET;
              waiting     <= '0;
              timed_out   <= 1'b0;
            end else if (!ack_seen) begin
              state      <= PROC;
              req_level  <= 1'b1;
              held_addr  <= hbus_addr;
              held_we    <= hbus_we;
              held_wdata <= hbus_wdata;
            end else if (timed_out) begin
              // the previous access has not released its acknowledge yet
              hbus_ack    <= 1'b1;
              hbus_rdata  <= '0;
              hbus_status <= BUS_TIMEOUT;
              waiting     <= '0;
              timed_out   <= 1'b0;
            end
          end
        end

        LOCAL: begin
          if (local_ack) begin
            state       <= IDLE;
            hbus_ack    <= 1'b1;
            hbus_rdata  <= local_rdata;
            hbus_status <= local_status;
            waiting     <= '0;
            timed_out   <= 1'b0;
          end
        end

        PROC: begin
          waiting   <= waiting_next;
          timed_out <= waiting_next == 11'(TIMEOUT_CYCLES - 1);
          if (proc_in_reset || ack_seen || timed_out) begin
            state       <= IDLE;
            req_level   <= 1'b0;
            hbus_ack    <= 1'b1;
            hbus_rdata  <= (ack_seen && !proc_in_reset) ? pbus_rdata : '0;
            hbus_status <= proc_in_reset ? BUS_DOMAIN_RESET
                         : ack_seen      ? pbus_status
                         :                 BUS_TIMEOUT;
            waiting     <= '0;
            timed_out   <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // proc side: the request and its fields are held in the host domain while
  // req_level is high, so only the request itself is synchronized
  logic req_seen, armed;

  dbf_sync #(.WIDTH(1)) u_req (
    .clk (clk_proc),
    .rst (rst_proc),
    .d   (req_level),
    .q   (req_seen)
  );

  // after a proc reset a request is taken only once it has been seen low, so a
  // request already answered with a domain-in-reset status is never performed
  always_ff @(posedge clk_proc) begin
    if (rst_proc) armed <= 1'b0;
    else if (!req_seen) armed <= 1'b1;
  end

  assign pbus_req   = req_seen && armed;
  assign pbus_we    = held_we;
  assign pbus_addr  = held_addr;
  assign pbus_wdata = held_wdata;

endmodule
