module dbf_readout (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        clk_sdram,
  input  logic        rst_sdram,

  // control from the host block
  input  logic        ro_start,
  input  logic [24:0] ro_address,
  input  logic [25:0] ro_words,
  output logic        ro_busy,
  output logic [25:0] ro_words_sent,

  // datagram payloads
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  output logic        ro_drop,
  input  logic        ro_ready,

  // sdram read port, clk_sdram
  output logic        rd_req,
  output logic [21:0] rd_addr,
  input  logic        rd_ack,
  input  logic        rd_valid,
  input  logic [31:0] rd_data
);

  localparam int DATAGRAM_WORDS = 256;

  // stream to the transmit arbiter through a register slice
  logic        src_valid, src_last, src_drop, src_ready, slice_empty;
  logic [31:0] src_data;

  dbf_skid #(.WIDTH(34)) u_slice (
    .clk(clk_host), .rst(rst_host),
    .in_valid(src_valid), .in_data({src_drop, src_last, src_data}), .in_ready(src_ready),
    .out_valid(ro_valid), .out_data({ro_drop, ro_last, ro_data}), .out_ready(ro_ready),
    .empty(slice_empty)
  );

  // start request registered off the host block
  logic        start_seen, start_nonzero;
  logic [24:3] start_address;
  logic [25:3] start_words;

  always_ff @(posedge clk_host) begin
    start_seen    <= ro_start && !rst_host;
    start_address <= ro_address[24:3];
    start_words   <= ro_words[25:3];
    start_nonzero <= ro_words[25:3] != '0;
  end

  // fifo sdram to host
  logic        fifo_wr_ready, fifo_valid, fifo_pop, fifo_ready;
  logic [9:0]  fifo_room, fifo_count;
  logic [31:0] fifo_data;

  dbf_capture_fifo #(.WIDTH(32)) u_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_en(rd_valid), .wr_data(rd_data), .wr_commit(rd_valid),
    .wr_ready(fifo_wr_ready), .wr_room(fifo_room),
    .rd_clk(clk_host), .rd_rst(rst_host), .rd_valid(fifo_valid), .rd_data(fifo_data),
    .rd_pop(fifo_pop), .rd_ready(fifo_ready), .rd_count(fifo_count)
  );

  // start handshake to the sdram side
  logic        start_req, start_ack, ack_seen;
  logic [21:0] start_record;
  logic [22:0] start_records;

  dbf_sync ack_sync (.clk(clk_host), .rst(rst_host), .d(start_ack), .q(ack_seen));

  dbf_readout_reader u_reader (
    .clk(clk_sdram), .rst(rst_sdram),
    .start_req, .start_ack, .start_record, .start_records,
    .rd_req, .rd_addr, .rd_ack, .rd_valid,
    .fifo_ready(fifo_wr_ready), .fifo_room
  );

  // datagrams: address word, count word, then the data words
  typedef enum logic [2:0] {IDLE, ADDRESS, COUNT, DATA, DROP} state_t;

  state_t      state;
  logic        busy;
  logic [24:0] address;
  logic [25:0] words_left;
  logic [8:0]  datagram, data_left;
  logic        enough, fifo_up, last_word;
  logic [1:0]  settle;

  // a datagram is begun once its address word has entered the slice and until its last word does
  logic        begun;

  assign begun = state == COUNT || (state == ADDRESS && src_ready)
              || (state == DATA && !(src_ready && fifo_valid && last_word));

  // datagram size and fill check are registered, and settle for two cycles after words_left moves
  always_ff @(posedge clk_host) begin
    datagram <= words_left > 26'(DATAGRAM_WORDS) ? 9'(DATAGRAM_WORDS) : 9'(words_left);
    enough   <= fifo_count >= 10'(datagram);
    fifo_up  <= fifo_ready;
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      state         <= IDLE;
      busy          <= 1'b0;
      ro_words_sent <= '0;
      start_req     <= 1'b0;
      words_left    <= '0;
      address       <= '0;
      data_left     <= '0;
      last_word     <= 1'b0;
      settle        <= '0;
    end else begin
      if (ack_seen) start_req <= 1'b0;
      if (settle != '0) settle <= settle - 2'd1;

      case (state)
        IDLE: begin
          if (busy && words_left == '0) busy <= 1'b0;
          else if (busy && settle == '0 && enough) state <= ADDRESS;
          else if (start_seen && !busy && !start_req && !ack_seen && fifo_up && start_nonzero) begin
            busy          <= 1'b1;
            ro_words_sent <= '0;
            start_req     <= 1'b1;
            start_record  <= start_address;
            start_records <= start_words;
            address       <= {start_address, 3'd0};
            words_left    <= {start_words, 3'd0};
            settle        <= 2'd3;
          end
        end
        ADDRESS: if (src_ready) state <= COUNT;
        COUNT: begin
          data_left <= datagram;
          last_word <= 1'b0;
          if (src_ready) state <= DATA;
        end
        DATA: begin
          if (src_ready && fifo_valid) begin
            data_left     <= data_left - 9'd1;
            last_word     <= data_left == 9'd2;
            ro_words_sent <= ro_words_sent + 26'd1;
            if (last_word) begin
              state      <= IDLE;
              address    <= address + 25'(datagram);
              words_left <= words_left - 26'(datagram);
              settle     <= 2'd3;
            end
          end
        end
        DROP: if (src_ready) state <= IDLE;
        default: state <= IDLE;
      endcase

      // an sdram reset flushes the fifo and ends the readout. A datagram already begun
      // is closed with a drop word, so the transmitter discards it and frees the arbiter
      if (!fifo_up && (busy || state != IDLE) && state != DROP) begin
        state      <= begun ? DROP : IDLE;
        busy       <= 1'b0;
        start_req  <= 1'b0;
        words_left <= '0;
      end
    end
  end

  // busy until the last word has left the slice
  assign ro_busy = busy || state != IDLE || !slice_empty;

  assign src_valid = state == ADDRESS || state == COUNT || state == DROP || (state == DATA && fifo_valid);
  assign src_data  = state == ADDRESS ? {7'd0, address}
                   : state == COUNT ? {16'd0, 7'd0, datagram}
                   : fifo_data;
  assign src_last  = (state == DATA && last_word) || state == DROP;
  assign src_drop  = state == DROP;
  assign fifo_pop  = state == DATA && src_ready;

endmodule
