module dbf_link_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data
);

  logic             request, acknowledge;
  logic             request_seen, acknowledge_seen;
  logic [WIDTH-1:0] held;

  // src_data is resent without end, so either side can be reset alone
  dbf_sync ack_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_seen));

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      held    <= '0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
      held    <= src_data;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // destination
  dbf_sync request_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_seen));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_data    <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      dst_data    <= held;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
