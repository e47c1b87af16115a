module dbf_eth_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] cfg_mac,
  input  logic [31:0] cfg_ip,
  input  logic [15:0] cfg_port,

  // frame buffer read port
  input  logic        fifo_ready,
  output logic [9:0]  fifo_offset,
  input  logic [31:0] fifo_data,
  output logic        fifo_release,
  output logic [10:0] fifo_release_words,

  output logic        udp_rx_valid,
  output logic [31:0] udp_rx_data,
  output logic        udp_rx_last,
  output logic [15:0] udp_rx_bytes,
  output logic [47:0] udp_rx_src_mac,
  output logic [31:0] udp_rx_src_ip,
  output logic [15:0] udp_rx_src_port,
  input  logic        udp_rx_ready,

  // reply request, held until reply_done; an echo reply reads the frame through reply_offset meanwhile,
  // and reply_checksum is already the checksum of the reply
  output logic        reply_request,
  output logic        reply_echo,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_length,
  output logic [15:0] reply_checksum,
  input  logic [9:0]  reply_offset,
  input  logic        reply_done,

  // {frames taken, datagrams received, other port or protocol, checksum, fragment or options,
  //  ipv4 header, address}
  output logic [6:0]  event_pulse
);

  localparam logic [9:0] PAYLOAD_WORD = 10'd12;

  typedef enum logic [3:0] {IDLE, SCAN, DRAIN, PSEUDO, TOTAL, FOLD, CHECK, DECIDE, DISPATCH, DELIVER, REPLY}
    state_t;

  state_t state;

  // scan
  logic [9:0]  read_index, issue_index, read_index_q, data_index;
  logic        issue_live, read_live, data_live, word_live;
  logic        scan_more;
  logic [31:0] word;

  // the position of the word in the frame is decoded a cycle ahead
  logic [11:0] word_field;
  logic        word_ip_header, word_transport;
  logic [10:0] words, words_last;
  logic [10:0] frame_length;

  logic [47:0] dst_mac;
  logic [15:0] ethertype;
  logic [7:0]  version_ihl;
  logic [15:0] total_length;
  logic        fragment;
  logic [7:0]  protocol;
  logic [31:0] dst_ip;
  logic [15:0] dst_port;
  logic [15:0] udp_length, udp_checksum;
  logic [15:0] icmp_type_code, icmp_checksum, echo_checksum;
  logic [31:0] arp_format, arp_operation, arp_target_ip;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;

  // the transport bytes left, as whole words and a tail of 0 to 3 bytes
  logic [15:0] payload_left;
  logic [13:0] full_words;
  logic [1:0]  tail_bytes;
  logic        words_many, words_one, first_full;
  logic        length_min, length_fits;
  logic [16:0] ip_pair, transport_pair;
  logic        ip_pair_live, transport_pair_live;
  logic [19:0] ip_sum;
  logic [25:0] transport_sum;

  logic [18:0] pseudo_a, pseudo_b;
  logic [25:0] udp_sum;
  logic [16:0] ip_fold, transport_fold, udp_fold;

  logic [31:0] word_mask;

  // field checks, each registered before the decision so that it sees single bits
  logic own_mac, broadcast, arp_type, ipv4_type, arp_format_ok, arp_for_us, arp_request;
  logic version_ok, options, length_ok, ip_for_us, udp, icmp, udp_length_ok, port_ok;
  logic no_udp_checksum, icmp_length_ok, echo_request, ip_checksum_ok, icmp_checksum_ok, udp_checksum_ok;
  logic [5:0] mac_bytes;
  logic [3:0] arp_ip_bytes, ip_bytes;
  logic       echo_wrap, udp_empty, udp_short, udp_length_min, udp_length_match;
  logic [16:0] length_end;
  logic [8:0] udp_words;
  logic [15:0] udp_bytes;

  function automatic logic [31:0] tail_mask(input logic [1:0] bytes);
    case (bytes)
      2'd1:    return 32'hFF000000;
      2'd2:    return 32'hFFFF0000;
      2'd3:    return 32'hFFFFFF00;
      default: return '0;
    endcase
  endfunction

  function automatic logic fold_is_ones(input logic [16:0] folded);
    return folded[15:0] + 16'(folded[16]) == 16'hFFFF;
  endfunction

  // delivery
  logic [8:0]  remaining;
  logic        more, last_issue;
  logic [2:0]  credits;
  logic [31:0] last_mask;
  logic [9:0]  deliver_offset;
  logic [2:0]  inflight, inflight_last;
  logic [2:0]  held;
  logic [1:0]  head, tail;
  logic [3:0][32:0] queue;
  logic        pop, issue;
  logic [32:0] arriving;
  logic        slice_ready, slice_empty, last_taken;

  // a read is issued only against a free queue entry (credits), so four entries and three
  // cycles of read latency give three words in four cycles
  assign pop   = held != 3'd0 && slice_ready;
  assign issue = state == DELIVER && more && credits != 3'd0;

  // the last word keeps only the payload bytes, and an empty datagram arrives as one zero word
  assign arriving = {inflight_last[2], inflight_last[2] ? fifo_data & last_mask : fifo_data};

  // the words leave through a register slice, so udp_rx_ready reaches nothing beyond it
  dbf_skid #(.WIDTH(33)) slice (
    .clk, .rst,
    .in_valid(held != 3'd0), .in_data(queue[head]), .in_ready(slice_ready),
    .out_valid(udp_rx_valid), .out_data({udp_rx_last, udp_rx_data}), .out_ready(udp_rx_ready),
    .empty(slice_empty)
  );

  always_comb begin
    case (state)
      DELIVER: fifo_offset = deliver_offset;
      REPLY:   fifo_offset = reply_offset;
      SCAN:    fifo_offset = read_index;
      default: fifo_offset = '0;
    endcase
  end

  // classification
  typedef enum logic [2:0] {DROP, ARP, ECHO, UDP} action_t;

  action_t    action;
  logic       released;
  logic [4:0] verdict;

  always_ff @(posedge clk) begin
    fifo_release <= 1'b0;
    released     <= fifo_release;
    event_pulse  <= '0;
    issue_live   <= 1'b0;
    read_live    <= issue_live;
    read_index_q <= issue_index;
    data_live    <= read_live;
    data_index   <= read_index_q;
    word_live      <= data_live;
    word           <= fifo_data;
    word_ip_header <= data_index >= 10'd5 && data_index <= 10'd9;
    word_transport <= data_index >= 10'd10;
    for (int i = 0; i < 12; i++) word_field[i] <= data_index == 10'(i);
    ip_pair_live <= 1'b0;
    transport_pair_live <= 1'b0;

    if (rst) begin
      state         <= IDLE;
      read_index    <= '0;
      reply_request <= 1'b0;
      held          <= '0;
      head          <= '0;
      tail          <= '0;
      inflight      <= '0;
      inflight_last <= '0;
    end else begin
      case (state)
        IDLE:
          if (fifo_ready && !fifo_release && !released) begin
            state         <= SCAN;
            read_index    <= 10'd1;
            scan_more     <= 1'b1;
            issue_live    <= 1'b1;
            issue_index   <= '0;
            words         <= 11'd32;
            words_last    <= 11'd31;
          end

        SCAN: begin
          if (scan_more) begin
            read_index  <= read_index + 10'd1;
            scan_more   <= 11'(read_index) != words_last;
            issue_live  <= 1'b1;
            issue_index <= read_index;
          end else if (!issue_live && !read_live && !data_live && !word_live) begin
            state <= DRAIN;
          end
        end

        DRAIN:
          if (!ip_pair_live && !transport_pair_live) state <= PSEUDO;

        PSEUDO: begin
          pseudo_a        <= 19'(udp_rx_src_ip[31:16]) + 19'(udp_rx_src_ip[15:0]) + 19'(dst_ip[31:16]);
          pseudo_b        <= 19'(dst_ip[15:0]) + 19'd17 + 19'(udp_length);
          // the address compares are taken a byte at a time and finished in TOTAL
          for (int i = 0; i < 6; i++) mac_bytes[i] <= dst_mac[8 * i +: 8] == cfg_mac[8 * i +: 8];
          for (int i = 0; i < 4; i++) begin
            arp_ip_bytes[i] <= arp_target_ip[8 * i +: 8] == cfg_ip[8 * i +: 8];
            ip_bytes[i]     <= dst_ip[8 * i +: 8] == cfg_ip[8 * i +: 8];
          end
          broadcast       <= dst_mac == '1;
          arp_type        <= ethertype == 16'h0806;
          ipv4_type       <= ethertype == 16'h0800;
          arp_format_ok   <= arp_format == 32'h00010800 && arp_operation[31:16] == 16'h0604;
          arp_request     <= arp_operation[15:0] == 16'd1;
          version_ok      <= version_ihl[7:4] == 4'd4;
          options         <= version_ihl[3:0] != 4'd5;
          length_ok       <= length_min && length_fits;
          udp             <= protocol == 8'd17;
          icmp            <= protocol == 8'd1;
          udp_length_min   <= udp_length >= 16'd8;
          udp_length_match <= udp_length == payload_left;
          port_ok         <= dst_port == cfg_port;
          no_udp_checksum <= udp_checksum == 16'd0;
          icmp_length_ok  <= total_length >= 16'd28;
          echo_request    <= icmp_type_code == 16'h0800;
          echo_wrap       <= icmp_checksum > 16'hF7FF;
          udp_empty       <= udp_length == 16'd8;
          udp_short       <= udp_length <= 16'd12;
          udp_words       <= 9'((udp_length - 16'd5) >> 2);
          udp_bytes       <= udp_length - 16'd8;
          state           <= TOTAL;
        end

        TOTAL: begin
          own_mac        <= &mac_bytes;
          arp_for_us     <= &arp_ip_bytes;
          ip_for_us      <= &ip_bytes;
          udp_length_ok  <= udp_length_min && udp_length_match;
          // type 8 becomes type 0, so the request checksum grows by 0x0800 with end-around carry
          echo_checksum  <= 16'(17'(icmp_checksum) + 17'h0800 + 17'(echo_wrap));
          udp_sum        <= transport_sum + 26'(pseudo_a) + 26'(pseudo_b);
          ip_fold        <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
          transport_fold <= 17'(transport_sum[15:0]) + 17'(transport_sum[25:16]);
          state          <= FOLD;
        end

        FOLD: begin
          udp_fold         <= 17'(udp_sum[15:0]) + 17'(udp_sum[25:16]);
          ip_checksum_ok   <= fold_is_ones(ip_fold);
          icmp_checksum_ok <= fold_is_ones(transport_fold);
          state            <= CHECK;
        end

        CHECK: begin
          udp_checksum_ok <= no_udp_checksum || fold_is_ones(udp_fold);
          state           <= DECIDE;
        end

        DECIDE: begin
          verdict <= '0;
          action  <= DROP;
          if (!own_mac && !broadcast) begin
            verdict[0] <= 1'b1;
          end else if (arp_type) begin
            if (!arp_format_ok) verdict[4] <= 1'b1;
            else if (!arp_for_us) verdict[0] <= 1'b1;
            else if (!arp_request) verdict[4] <= 1'b1;
            else action <= ARP;
          end else if (ipv4_type) begin
            if (!own_mac) verdict[0] <= 1'b1;
            else if (!version_ok) verdict[1] <= 1'b1;
            else if (options || fragment) verdict[2] <= 1'b1;
            else if (!ip_checksum_ok || !length_ok) verdict[1] <= 1'b1;
            else if (!ip_for_us) verdict[0] <= 1'b1;
            else if (udp) begin
              if (!udp_length_ok) verdict[1] <= 1'b1;
              else if (!port_ok) verdict[4] <= 1'b1;
              else if (!udp_checksum_ok) verdict[3] <= 1'b1;
              else action <= UDP;
            end else if (icmp) begin
              if (!icmp_length_ok) verdict[1] <= 1'b1;
              else if (!icmp_checksum_ok) verdict[3] <= 1'b1;
              else if (!echo_request) verdict[4] <= 1'b1;
              else action <= ECHO;
            end else begin
              verdict[4] <= 1'b1;
            end
          end else begin
            verdict[4] <= 1'b1;
          end
          state <= DISPATCH;
        end

        DISPATCH: begin
          case (action)
            ARP, ECHO: begin
              state          <= REPLY;
              reply_request  <= 1'b1;
              reply_echo     <= action == ECHO;
              reply_mac      <= udp_rx_src_mac;
              reply_ip       <= action == ECHO ? udp_rx_src_ip : arp_sender_ip;
              reply_length   <= total_length;
              reply_checksum <= echo_checksum;
              if (action == ARP) reply_mac <= arp_sender_mac;
            end
            UDP: begin
              state         <= DELIVER;
              deliver_offset <= PAYLOAD_WORD;
              remaining      <= udp_empty ? 9'd1 : udp_words;
              last_issue     <= udp_short;
              more           <= 1'b1;
              credits        <= 3'd4;
              last_taken     <= 1'b0;
              udp_rx_bytes   <= udp_bytes;
              last_mask      <= udp_empty ? '0 : udp_length[1:0] == 2'd0 ? '1
                                                         : tail_mask(udp_length[1:0]);
            end
            default: begin
              state              <= IDLE;
              fifo_release       <= 1'b1;
              fifo_release_words <= words;
              event_pulse        <= {1'b1, 1'b0, verdict};
            end
          endcase
        end

        REPLY:
          if (reply_done) begin
            reply_request      <= 1'b0;
            state              <= IDLE;
            fifo_release       <= 1'b1;
            fifo_release_words <= words;
            event_pulse[6]     <= 1'b1;
          end

        DELIVER: begin
          credits <= credits - 3'(issue) + 3'(pop);
          if (issue) begin
            remaining      <= remaining - 9'd1;
            last_issue     <= remaining == 9'd2;
            more           <= !last_issue;
            deliver_offset <= deliver_offset + 10'd1;
          end
          // the frame is released once its last word has left the slice
          if (pop && queue[head][32]) last_taken <= 1'b1;
          if (last_taken && slice_empty) begin
            state              <= IDLE;
            fifo_release       <= 1'b1;
            fifo_release_words <= words;
            event_pulse[6:5]   <= 2'b11;
          end
        end

        default: state <= IDLE;
      endcase

      // the frame buffer answers three cycles after the offset
      inflight      <= {inflight[1:0], issue};
      inflight_last <= {inflight_last[1:0], issue && last_issue};
      if (inflight[2]) begin
        queue[tail] <= arriving;
        tail        <= tail + 2'd1;
      end
      if (pop) head <= head + 2'd1;
      held <= held + 3'(inflight[2]) - 3'(pop);
    end

    // field capture during the scan
    if (word_live) begin
      if (word_transport) begin
        transport_pair      <= 17'(word[31:16] & word_mask[31:16]) + 17'(word[15:0] & word_mask[15:0]);
        transport_pair_live <= 1'b1;
        word_mask           <= words_many ? '1 : words_one ? tail_mask(tail_bytes) : '0;
        words_many          <= full_words >= 14'd3;
        words_one           <= full_words == 14'd2;
        if (full_words != '0) full_words <= full_words - 14'd1;
        else tail_bytes <= 2'd0;
      end
      if (word_ip_header) begin
        ip_pair      <= 17'(word[31:16]) + 17'(word[15:0]);
        ip_pair_live <= 1'b1;
      end
      // one-hot fields, each with its own enable
      if (word_field[0]) begin
        words        <= word[26:16];
        words_last   <= word[26:16] - 11'd1;
        frame_length <= word[10:0];
      end
      if (word_field[1]) dst_mac[47:32] <= word[15:0];
      if (word_field[2]) dst_mac[31:0]  <= word;
      if (word_field[3]) udp_rx_src_mac[47:16] <= word;
      if (word_field[4]) begin
        udp_rx_src_mac[15:0] <= word[31:16];
        ethertype            <= word[15:0];
      end
      if (word_field[5]) begin
        version_ihl  <= word[31:24];
        total_length <= word[15:0];
        arp_format   <= word;
      end
      if (word_field[6]) begin
        fragment      <= word[13] || word[12:0] != '0;
        arp_operation <= word;
        payload_left  <= total_length - 16'd20;
        length_min    <= total_length >= 16'd20;
        length_end    <= 17'(total_length) + 17'd14;
      end
      if (word_field[7]) begin
        protocol              <= word[23:16];
        length_fits           <= length_end <= 17'(frame_length);
        arp_sender_mac[47:16] <= word;
        full_words            <= payload_left[15:2];
        words_many            <= payload_left[15:2] >= 14'd2;
        words_one             <= payload_left[15:2] == 14'd1;
        tail_bytes            <= payload_left[1:0];
        first_full            <= payload_left >= 16'd4;
      end
      if (word_field[8]) begin
        udp_rx_src_ip        <= word;
        word_mask            <= first_full ? '1 : tail_mask(tail_bytes);
        arp_sender_mac[15:0] <= word[31:16];
        arp_sender_ip[31:16] <= word[15:0];
      end
      if (word_field[9]) begin
        dst_ip              <= word;
        arp_sender_ip[15:0] <= word[31:16];
      end
      if (word_field[10]) begin
        udp_rx_src_port <= word[31:16];
        dst_port        <= word[15:0];
        icmp_type_code  <= word[31:16];
        icmp_checksum   <= word[15:0];
      end
      if (word_field[11]) begin
        udp_length    <= word[31:16];
        udp_checksum  <= word[15:0];
        arp_target_ip <= word;
      end
    end

    if (ip_pair_live) ip_sum <= ip_sum + 20'(ip_pair);
    if (transport_pair_live) transport_sum <= transport_sum + 26'(transport_pair);
    if (state == IDLE) begin
      ip_sum        <= '0;
      transport_sum <= '0;
    end
  end

endmodule
