module dbf_eth_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] cfg_mac,
  input  logic [31:0] cfg_ip,
  input  logic        link_ok,

  input  logic        udp_tx_valid,
  input  logic [31:0] udp_tx_data,
  input  logic        udp_tx_last,
  input  logic        udp_tx_drop,
  input  logic [47:0] udp_tx_dst_mac,
  input  logic [31:0] udp_tx_dst_ip,
  input  logic [15:0] udp_tx_dst_port,
  input  logic [15:0] udp_tx_src_port,
  output logic        udp_tx_ready,

  // reply request from the receive side; an echo reply copies the request from the frame buffer
  input  logic        reply_request,
  input  logic        reply_echo,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_length,
  input  logic [15:0] reply_checksum,
  output logic [9:0]  reply_offset,
  input  logic [31:0] reply_data,
  output logic        reply_done,

  // byte stream to the transmit mac
  output logic        frame_ready,
  output logic [7:0]  frame_byte,
  output logic        frame_last,
  input  logic        frame_pull,

  // {datagrams discarded, datagrams sent, echo replies sent, arp replies sent}
  output logic [3:0]  event_pulse
);

  localparam int MAX_WORDS = 368;

  // datagram buffer, two slots of 512 words
  logic [1:0]  slot_full;
  logic        write_slot;
  logic [8:0]  write_count;
  logic [25:0] write_sum;
  logic        write_too_long, write_limit;
  logic        accept;
  logic [16:0] write_pair;

  // each accepted word and its addresses are registered before they are written, so the
  // host port's valid reaches only the input register. udp_tx_ready is a register too: it
  // falls after a last word and rises a cycle after the slot and the queue are free
  logic        taken, taken_last, taken_drop;
  logic [31:0] taken_data, taken_ip;
  logic [47:0] taken_mac;
  logic [15:0] taken_dst_port, taken_src_port;

  // a finished datagram waits here until the builder takes it
  logic        queued;
  logic [47:0] queue_mac;
  logic [31:0] queue_ip;
  logic [15:0] queue_dst_port, queue_src_port;
  logic [8:0]  queue_words;
  logic [26:0] queue_bias;
  logic [25:0] queue_sum;

  assign accept = udp_tx_valid && udp_tx_ready;

  always_ff @(posedge clk) begin
    udp_tx_ready   <= !rst && !slot_full[write_slot] && !queued && !(taken && taken_last) && !(accept && udp_tx_last);
    taken          <= accept && !rst;
    taken_data     <= udp_tx_data;
    write_pair     <= 17'(udp_tx_data[31:16]) + 17'(udp_tx_data[15:0]);
    taken_last     <= udp_tx_last;
    taken_drop     <= udp_tx_drop;
    taken_mac      <= udp_tx_dst_mac;
    taken_ip       <= udp_tx_dst_ip;
    taken_dst_port <= udp_tx_dst_port;
    taken_src_port <= udp_tx_src_port;
  end

  logic [8:0]  payload_index;
  logic [31:0] buffer_data;
  logic        send_slot;

  dbf_eth_ram buffer (
    .wr_clk(clk), .wr_en(taken && !write_limit && !write_too_long), .wr_addr({write_slot, write_count}),
    .wr_data(taken_data), .rd_clk(clk), .rd_addr({send_slot, payload_index}), .rd_data(buffer_data)
  );

  // frame builder
  typedef enum logic [2:0] {IDLE, PREPARE, READY, SEND, FINISH} state_t;
  typedef enum logic [1:0] {UDP, ARP, ECHO} kind_t;

  state_t      state;
  kind_t       kind;
  logic        prefer_datagram;
  logic [15:0] ip_id;
  logic        discard;

  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port, dst_port, udp_length, ip_length;
  logic [15:0] ip_checksum, transport_checksum;
  logic [10:0] frame_bytes, sent, final_sent;

  logic [12:0] step;
  logic [31:0] step_word;
  logic [19:0] ip_acc;
  logic [26:0] udp_acc;
  logic [16:0] ip_fold, udp_fold;
  logic [15:0] ip_final, udp_final;

  // the frame as 32-bit words from two bytes before the destination address: header words
  // 0 to 10 (0 to 9 for an echo reply), then the payload
  logic [8:0]  fetch;
  logic [8:0]  header_words;
  logic [31:0] header_word, header_q;
  logic [31:0] word_now, word_next;
  logic [1:0]  lane;
  logic [1:0]  fetch_live;
  logic        advance;

  // the word is an and-or of one-hot selected fields, three LUT levels instead of a deep case
  // word_select marks words 0 to 3 and the IPv4 layout of words 4 to 10, arp_select the ARP layout.
  // In PREPARE word_select turns as a ring of 13, bits 11 and 12 being the two steps without a word
  logic [12:0] word_select;
  logic [10:4] arp_select;
  logic        is_arp, is_echo;

  // local copies of the addresses, which change only by a register write, keep the host
  // port's registers out of the header multiplexer
  logic [47:0] board_mac;
  logic [31:0] board_ip;

  always_ff @(posedge clk) begin
    board_mac <= cfg_mac;
    board_ip  <= cfg_ip;
  end

  always_comb begin
    logic [10:4] ip, arp;
    ip  = word_select[10:4];
    arp = arp_select;
    header_word = ({32{word_select[0]}} & {16'h0000, dst_mac[47:32]})
                | ({32{word_select[1]}} & dst_mac[31:0])
                | ({32{word_select[2]}} & board_mac[47:16])
                | ({32{word_select[3]}} & {board_mac[15:0], 13'h0100, is_arp, is_arp, 1'b0})
                | ({32{ip[4]}} & {16'h4500, ip_length})
                | ({32{ip[5]}} & {ip_id, 16'h4000})
                | ({32{ip[6]}} & {8'd64, 3'b000, !is_echo, 3'b000, 1'b1, ip_checksum})
                | ({32{ip[7]}} & board_ip)
                | ({32{ip[8]}} & dst_ip)
                | ({32{ip[9] && !is_echo}} & {src_port, dst_port})
                | ({32{ip[9] && is_echo}} & {16'h0000, transport_checksum})
                | ({32{ip[10]}} & {udp_length, transport_checksum})
                | ({32{arp[4]}} & 32'h00010800)
                | ({32{arp[5]}} & 32'h06040002)
                | ({32{arp[6]}} & board_mac[47:16])
                | ({32{arp[7]}} & {board_mac[15:0], board_ip[31:16]})
                | ({32{arp[8]}} & {board_ip[15:0], dst_mac[47:32]})
                | ({32{arp[9]}} & dst_mac[31:0])
                | ({32{arp[10]}} & dst_ip);
  end

  logic in_header;

  always_ff @(posedge clk) begin
    header_q  <= header_word;
    in_header <= fetch < header_words;
  end

  // the choice of the next frame is registered, one cycle behind its inputs. A reply that is
  // finishing clears want_reply at once, because reply_request falls only after reply_done
  logic want_datagram, want_reply, reply_finishing;

  assign reply_finishing = !(state inside {IDLE, PREPARE, READY, SEND}) && kind != UDP;

  always_ff @(posedge clk) begin
    want_datagram <= queued && (!reply_request || prefer_datagram || !link_ok);
    want_reply    <= reply_request && !reply_done && !reply_finishing && !(queued && (prefer_datagram || !link_ok));
  end

  assign frame_ready  = state == READY || state == SEND;

  // payload reads run one word ahead, at the payload index of fetch + 1 (word 11 onwards in
  // the frame buffer for an echo reply), so the word is in place three cycles after the index moves

  always_ff @(posedge clk) begin
    event_pulse <= '0;
    reply_done  <= 1'b0;
    fetch_live  <= {fetch_live[0], 1'b0};
    advance     <= 1'b0;

    if (rst) begin
      slot_full       <= '0;
      write_slot      <= 1'b0;
      write_count     <= '0;
      write_sum       <= '0;
      write_too_long  <= 1'b0;
      write_limit     <= 1'b0;
      queued          <= 1'b0;
      state           <= IDLE;
      send_slot       <= 1'b0;
      prefer_datagram <= 1'b0;
      ip_id           <= '0;
      frame_last      <= 1'b0;
    end else begin
      // datagram input
      // the queue entry is loaded with every word, because no word is taken while it is full
      if (taken) begin
        write_count    <= write_count + 9'd1;
        write_sum      <= write_sum + 26'(write_pair);
        write_limit    <= write_count == 9'(MAX_WORDS - 1);
        queue_mac      <= taken_mac;
        queue_ip       <= taken_ip;
        queue_dst_port <= taken_dst_port;
        queue_src_port <= taken_src_port;
        queue_words    <= write_count + 9'd1;
        queue_bias     <= 27'({write_count, 2'b00}) + 27'd29;
        queue_sum      <= write_sum + 26'(write_pair);
        if (write_limit) write_too_long <= 1'b1;
        if (taken_last) begin
          write_count    <= '0;
          write_sum      <= '0;
          write_too_long <= 1'b0;
          write_limit    <= 1'b0;
          if (write_too_long || write_limit || taken_drop) begin
            event_pulse[3] <= 1'b1;
          end else begin
            slot_full[write_slot] <= 1'b1;
            queued                <= 1'b1;
            write_slot            <= ~write_slot;
          end
        end
      end

      case (state)
        IDLE: begin
          step               <= 13'd1;
          fetch              <= 9'd4;
          ip_checksum        <= '0;
          transport_checksum <= '0;
          ip_acc             <= '0;
          if (want_datagram) begin
            queued          <= 1'b0;
            kind            <= UDP;
            word_select     <= 13'd1 << 4;
            arp_select      <= '0;
            is_arp          <= 1'b0;
            is_echo         <= 1'b0;
            discard         <= !link_ok;
            state           <= link_ok ? PREPARE : FINISH;
            prefer_datagram <= 1'b0;
            dst_mac         <= queue_mac;
            dst_ip          <= queue_ip;
            src_port        <= queue_src_port;
            dst_port        <= queue_dst_port;
            udp_length      <= 16'({queue_words, 2'b00}) + 16'd8;
            ip_length       <= 16'({queue_words, 2'b00}) + 16'd28;
            frame_bytes     <= 11'({queue_words, 2'b00}) + 11'd41;
            header_words    <= 9'd11;
            udp_acc         <= 27'(queue_sum) + queue_bias;
          end else if (want_reply) begin
            kind            <= reply_echo ? ECHO : ARP;
            word_select     <= reply_echo ? 13'd1 << 4 : '0;
            arp_select      <= reply_echo ? '0 : 7'd1;
            is_arp          <= !reply_echo;
            is_echo         <= reply_echo;
            discard         <= !link_ok;
            state           <= link_ok ? PREPARE : FINISH;
            prefer_datagram <= 1'b1;
            dst_mac         <= reply_mac;
            dst_ip          <= reply_ip;
            ip_length       <= reply_length;
            frame_bytes     <= reply_echo ? 11'(reply_length) + 11'd13 : 11'd41;
            header_words    <= reply_echo ? 9'd10 : 9'd11;
            transport_checksum <= reply_checksum;
          end
        end

        // header words 4 to 10 pass once through the sums, then words 0 and 1 are loaded;
        // header_q follows fetch by one cycle and step_word by two
        PREPARE: begin
          step      <= step << 1;
          step_word <= header_q;
          if (|step[6:0]) fetch <= fetch + 9'd1;
          if (|step[9:0]) begin
            word_select <= {word_select[11], word_select[10] || arp_select[10], word_select[9:0], word_select[12]};
            arp_select  <= arp_select << 1;
          end
          if (|step[6:2])
            ip_acc <= ip_acc + 20'(step_word[31:16]) + 20'(step_word[15:0]);
          if (|step[8:5])
            udp_acc <= udp_acc + 27'(step_word[31:16]) + 27'(step_word[15:0]);
          if (step[8]) fetch <= '0;
          if (step[9]) begin
            ip_fold       <= 17'(ip_acc[15:0]) + 17'(ip_acc[19:16]);
            udp_fold      <= 17'(udp_acc[15:0]) + 17'(udp_acc[26:16]);
            fetch         <= 9'd1;
            payload_index <= 9'd2 - header_words;
            reply_offset  <= 10'd13 - 10'(header_words);
          end
          if (step[10]) begin
            ip_final  <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
            udp_final <= ~(udp_fold[15:0] + 16'(udp_fold[16]));
            word_now  <= header_q;
          end
          if (step[11]) begin
            word_next  <= header_q;
            frame_byte <= word_now[15:8];
            lane       <= 2'd3;
            sent       <= '0;
            frame_last <= 1'b0;
            final_sent <= frame_bytes - 11'd1;
          end
          if (step[12]) begin
            ip_checksum <= ip_final;
            // a computed sum of zero goes out as all ones, because zero means no checksum
            if (kind == UDP) transport_checksum <= udp_final == 16'h0000 ? 16'hFFFF : udp_final;
            state <= READY;
          end
        end

        READY, SEND:
          if (frame_pull) begin
            state      <= SEND;
            sent       <= sent + 11'd1;
            // frame_last is sent == frame_bytes, registered
            frame_last <= sent == final_sent;
            frame_byte <= word_now[{~lane, 3'b000} +: 8];
            lane       <= lane + 2'd1;
            advance    <= lane == 2'd3;
            if (lane == 2'd3) word_now <= word_next;
            if (frame_last) state <= FINISH;
          end

        default: begin
          state <= IDLE;
          if (kind == UDP) begin
            slot_full[send_slot] <= 1'b0;
            send_slot            <= ~send_slot;
            if (discard) event_pulse[3] <= 1'b1;
            else event_pulse[2] <= 1'b1;
          end else begin
            reply_done <= 1'b1;
            if (!discard) event_pulse[1:0] <= {kind == ECHO, kind == ARP};
          end
          if (kind != ARP && !discard) ip_id <= ip_id + 16'd1;
        end
      endcase

      // the fetch moves on the cycle after each fourth byte, and its word arrives two cycles later
      if (advance) begin
        fetch         <= fetch + 9'd1;
        word_select   <= {word_select[11:4], word_select[3] && !is_arp, word_select[2:0], 1'b0};
        arp_select    <= {arp_select[9:4], word_select[3] && is_arp};
        payload_index <= payload_index + 9'd1;
        reply_offset  <= reply_offset + 10'd1;
        fetch_live[0] <= 1'b1;
      end

      if (fetch_live[1]) word_next <= in_header ? header_q : is_echo ? reply_data : buffer_data;
    end
  end

endmodule
