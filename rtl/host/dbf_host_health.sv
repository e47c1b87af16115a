module dbf_host_health #(
  parameter int MS_CYCLES = 125000
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0]      interval,
  input  logic             session_open,

  // register master, reads only
  output logic             bus_req,
  output logic [23:0]      bus_addr,
  input  logic             bus_ack,
  input  logic [31:0]      bus_rdata,
  input  logic [1:0]       bus_status,

  output logic             tx_valid,
  output logic [31:0]      tx_data,
  output logic             tx_last,
  input  logic             tx_ready,

  output logic [31:0]      reports_sent,
  output logic [7:0][31:0] snapshot
);

  import dbf_pkg::*;

  localparam int REPORT_WORDS = 93;

  typedef enum logic [1:0] { HOST, CONTROL, LINK } group_t;
  typedef enum logic [2:0] { IDLE, READ, NUMBER, ITEMS, SEND, SENDING } state_t;

  state_t state;
  group_t group;
  logic [4:0] index;
  logic [1:0] link;

  // millisecond ticks
  logic [$clog2(MS_CYCLES)-1:0] ms_count;
  logic [15:0] elapsed;
  logic        tick, due, starting, ms_wrap;

  assign starting = state == IDLE && due;

  // the count restarts with each report, so reports start exactly the
  // interval apart; ms_wrap marks the last count, decided a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      ms_count <= '0;
      ms_wrap  <= 1'b0;
      tick     <= 1'b0;
    end else begin
      tick     <= ms_wrap && !starting;
      ms_wrap  <= !ms_wrap && !starting && ms_count == ($clog2(MS_CYCLES))'(MS_CYCLES - 2);
      ms_count <= ms_wrap || starting ? '0 : ms_count + 1'b1;
    end
  end

  // read list
  logic [7:0]  host_offset, control_offset, link_offset;
  logic [23:0] address;
  logic        launch;
  logic        last_read, group_end;

  always_comb begin
    case (index[2:0])
      3'd0: host_offset = 8'h01;
      3'd1: host_offset = 8'h02;
      3'd2: host_offset = 8'h03;
      3'd3: host_offset = 8'h04;
      default: host_offset = 8'h24;
    endcase

    case (index[3:0])
      4'd0: control_offset = 8'h05;
      4'd1: control_offset = 8'h08;
      4'd2: control_offset = 8'h09;
      4'd3: control_offset = 8'h0A;
      4'd4: control_offset = 8'h0B;
      4'd5: control_offset = 8'h0C;
      4'd6: control_offset = 8'h06;
      4'd7: control_offset = 8'h07;
      4'd8: control_offset = 8'h11;
      default: control_offset = 8'h10;
    endcase

    if (index == 5'd0) link_offset = 8'h01;
    else if (index <= 5'd16) link_offset = 8'h0F + 8'(index);
    else link_offset = 8'(index) - 8'd14;

    case (group)
      HOST:    address = {16'h0000, host_offset};
      CONTROL: address = {16'h0100, control_offset};
      default: address = {4'h1, 2'b00, link, 8'h00, link_offset};
    endcase

  end

  // report memory
  logic        mem_we;
  logic [6:0]  mem_waddr, mem_raddr, word;
  logic [31:0] mem_wdata, mem_rdata, value;
  logic        sender_busy;

  dbf_host_ram u_memory (
    .clk     (clk),
    .wr_en   (mem_we),
    .wr_addr ({2'b00, mem_waddr}),
    .wr_data (mem_wdata),
    .rd_addr ({2'b00, mem_raddr}),
    .rd_data (mem_rdata)
  );

  dbf_host_reader #(.AW(7)) u_sender (
    .clk     (clk),
    .rst     (rst),
    .start   (state == SEND),
    .base    (7'd0),
    .words   (7'(REPORT_WORDS)),
    .busy    (sender_busy),
    .rd_addr (mem_raddr),
    .rd_data (mem_rdata),
    .valid   (tx_valid),
    .data    (tx_data),
    .last    (tx_last),
    .ready   (tx_ready)
  );

  // each answer is taken a cycle after it arrives, with the test for a count above 16 bits
  logic        got, value_wide;
  logic [1:0]  got_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      got        <= 1'b0;
      got_status <= BUS_OK;
      value      <= '0;
      value_wide <= 1'b0;
    end else begin
      got        <= bus_ack;
      got_status <= bus_status;
      value      <= bus_status == BUS_OK ? bus_rdata : '0;
      value_wide <= bus_status == BUS_OK && bus_rdata[31:16] != '0;
    end
  end

  function automatic logic [15:0] saturate16(input logic wide, input logic [15:0] count);
    return wide ? 16'hFFFF : count;
  endfunction

  logic [31:0]      number;
  logic [1:0]       current, worst;
  logic             item_end;
  logic [27:0]      items;

  // item status, shifted in from the top as each item ends
  assign worst    = got_status > current ? got_status : current;
  logic [3:0]       slot;

  // the read in progress is classified while its answer is awaited, because
  // the list moves only when an answer is taken
  always_ff @(posedge clk) begin
    last_read <= group == LINK && link == 2'd3 && index == 5'd18;
    group_end <= (group == HOST && index == 5'd4) || (group == CONTROL && index == 5'd9)
              || (group == LINK && index == 5'd18);
    item_end  <= (group == HOST && index == 5'd4) || (group == CONTROL && index == 5'd9)
              || (group == LINK && (index == 5'd0 || index == 5'd16 || index == 5'd18));
    slot <= '0;
    if (group == CONTROL) begin
      case (index[3:0])
        4'd0: slot <= 4'd1;
        4'd1: slot <= 4'd2;
        4'd6: slot <= 4'd7;
        4'd7: slot <= 4'd8;
        4'd8: slot <= 4'd9;
        default: ;
      endcase
    end
    if (group == LINK && index == 5'd0) slot <= 4'd3 + 4'(link);
  end
  logic [7:0][31:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      group        <= HOST;
      index        <= '0;
      link         <= '0;
      current      <= BUS_OK;
      elapsed      <= '0;
      due          <= 1'b0;
      bus_req      <= 1'b0;
      bus_addr     <= '0;
      launch       <= 1'b0;
      word         <= '0;
      mem_we       <= 1'b0;
      mem_waddr    <= '0;
      mem_wdata    <= '0;
      number       <= '0;
      items        <= '0;
      pending      <= '0;
      snapshot     <= '0;
      reports_sent <= '0;
    end else begin
      mem_we   <= 1'b0;
      due      <= interval != '0 && elapsed >= interval;
      bus_addr <= address;
      launch   <= 1'b0;
      if (launch) bus_req <= 1'b1;
      if (tick && elapsed != '1) elapsed <= elapsed + 16'd1;

      case (state)
        IDLE: begin
          if (due) begin
            due     <= 1'b0;
            elapsed <= '0;
            group   <= HOST;
            index   <= '0;
            link    <= '0;
            current <= BUS_OK;
            word    <= 7'd2;
            items   <= '0;
            launch  <= 1'b1;
            state   <= READ;
          end
        end

        READ: begin
          if (bus_ack) bus_req <= 1'b0;

          if (got) begin
            launch    <= !last_read;
            mem_we    <= 1'b1;
            mem_waddr <= word;
            mem_wdata <= value;
            word      <= word + 7'd1;
            if (item_end) begin
              items   <= {worst, items[27:2]};
              current <= BUS_OK;
            end else begin
              current <= worst;
            end

            case (slot)
              4'd1: pending[0] <= value;
              4'd2: pending[1] <= value;
              4'd3: pending[2] <= {16'd0, value[31:16]};
              4'd4: pending[3] <= {16'd0, value[31:16]};
              4'd5: pending[4] <= {16'd0, value[31:16]};
              4'd6: pending[5] <= {16'd0, value[31:16]};
              4'd7: pending[6][31:16] <= saturate16(value_wide, value[15:0]);
              4'd8: pending[6][15:0] <= saturate16(value_wide, value[15:0]);
              4'd9: pending[7] <= value;
              default: ;
            endcase

            if (last_read) begin
              state <= NUMBER;
            end else if (group_end) begin
              index <= '0;
              if (group == HOST) group <= CONTROL;
              else if (group == CONTROL) group <= LINK;
              else link <= link + 2'd1;
            end else begin
              index <= index + 5'd1;
            end
          end
        end

        NUMBER: begin
          mem_we    <= 1'b1;
          mem_waddr <= 7'd0;
          mem_wdata <= number;
          state     <= ITEMS;
        end

        ITEMS: begin
          mem_we    <= 1'b1;
          mem_waddr <= 7'd1;
          mem_wdata <= 32'(items);
          number    <= number + 32'd1;
          snapshot  <= pending;
          if (session_open) state <= SEND;
          else state <= IDLE;
        end

        SEND: state <= SENDING;

        SENDING: begin
          if (!sender_busy) begin
            if (reports_sent != '1) reports_sent <= reports_sent + 32'd1;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
