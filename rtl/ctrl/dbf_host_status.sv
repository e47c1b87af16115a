module dbf_host_status (
  input  logic             clk,
  input  logic             rst,

  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,
  output logic [1:0]       status,

  input  logic [3:0]       pll_locked,
  input  logic [7:0]       clock_toggle,
  input  logic [7:0]       domain_reset,
  input  logic             proc_div_toggle,
  input  logic [7:0][31:0] health_snapshot
);

  import dbf_pkg::*;

  localparam logic [31:0] HOST_ID       = 32'hDBF00101;
  localparam int          WINDOW_CYCLES = 125000;
  localparam int          PROC_DIVIDE   = 16;

  // synchronizers
  logic [3:0] locked;
  logic [7:0] toggles, toggles_last, in_reset;
  logic       proc_div, proc_div_last;

  dbf_sync #(.WIDTH(4)) u_locked (.clk(clk), .rst(rst), .d(pll_locked), .q(locked));
  dbf_sync #(.WIDTH(8)) u_toggles (.clk(clk), .rst(rst), .d(clock_toggle), .q(toggles));
  dbf_sync #(.WIDTH(8), .RESET_VALUE('1)) u_resets (.clk(clk), .rst(rst), .d(domain_reset), .q(in_reset));
  dbf_sync #(.WIDTH(1)) u_proc_div (.clk(clk), .rst(rst), .d(proc_div_toggle), .q(proc_div));

  // clock activity and proc clock count over 1 ms windows of clk_host
  logic [16:0] window;
  logic [7:0]  seen, active;
  logic [15:0] edges;
  logic [31:0] proc_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      window        <= '0;
      toggles_last  <= '0;
      proc_div_last <= 1'b0;
      seen          <= '0;
      active        <= '0;
      edges         <= '0;
      proc_cycles   <= '0;
    end else begin
      toggles_last  <= toggles;
      proc_div_last <= proc_div;

      if (window == 17'(WINDOW_CYCLES - 1)) begin
        window      <= '0;
        active      <= seen | (toggles ^ toggles_last);
        seen        <= '0;
        proc_cycles <= 32'(edges) * 32'(PROC_DIVIDE / 2);
        edges       <= '0;
      end else begin
        window <= window + 17'd1;
        seen   <= seen | (toggles ^ toggles_last);
        if (proc_div != proc_div_last) edges <= edges + 16'd1;
      end
    end
  end

  // registers
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack     <= 1'b0;
      rdata   <= '0;
      status  <= BUS_OK;
      scratch <= '0;
    end else begin
      ack <= req && !ack;
      if (req && !ack) begin
        rdata  <= '0;
        status <= BUS_OK;
        if (we) begin
          if (addr == 8'h05) scratch <= wdata;
          else status <= BUS_DECODE_ERROR;
        end else begin
          case (addr) inside
            8'h00: rdata <= HOST_ID;
            8'h01: rdata <= 32'(locked);
            8'h02: rdata <= 32'(active);
            8'h03: rdata <= 32'(in_reset);
            8'h04: rdata <= proc_cycles;
            8'h05: rdata <= scratch;
            [8'h10:8'h17]: rdata <= health_snapshot[addr[2:0]];
            default: status <= BUS_DECODE_ERROR;
          endcase
        end
      end
    end
  end

endmodule
