module dbf_return_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        prt_send,
  input  logic        prt_repeat,
  input  logic [31:0] prt_count,
  input  logic [7:0]  prt_next_seq,

  input  logic        cur_valid,
  input  logic [7:0]  cur_seq,
  input  logic [15:0] cur_dwell,
  input  logic [31:0] cur_message,
  input  logic [31:0] cur_first_prt,
  input  logic        head_valid,
  input  logic [7:0]  head_seq,
  input  logic [15:0] head_dwell,
  input  logic [31:0] head_message,
  input  logic [31:0] head_first_prt,
  input  logic        acks_cur,
  input  logic        acks_head,

  output logic        rl_out
);

  import dbf_pkg::*;

  // bit and word timing
  logic [2:0]  bit_cycle;
  logic [3:0]  bit_index;
  logic        word_end;
  logic [15:0] shifter;

  assign word_end = bit_cycle == 3'(RL_CYCLES_PER_BIT - 1) && bit_index == 4'd15;

  // message being sent, latched when it starts
  logic [7:0][15:0] words;
  logic [2:0]       word_index, last_index;
  logic             busy, gap;
  logic [15:0]      crc;
  logic             prt_pending;

  logic             start_prt, start_cur, start_head;
  logic             next_prt, next_cur, next_head;
  logic [7:0][15:0] prt_words, cur_words, head_words;

  // a new prt message first, then unacknowledged dwell messages, then copies
  // of the prt message while the repeat window is open; the choice is
  // registered a cycle ahead of the word end to keep the queue compares off
  // the message load
  assign next_cur  = !prt_pending && cur_valid && !acks_cur;
  assign next_head = !prt_pending && !next_cur && head_valid && !acks_head;
  assign next_prt  = prt_pending || (prt_repeat && !next_cur && !next_head);

  // next word of the message, settled long before the word end
  logic [15:0] next_word;
  logic        next_last;

  always_ff @(posedge clk) begin
    next_word <= words[word_index + 3'd1];
    next_last <= word_index + 3'd1 == last_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_prt  <= 1'b0;
      start_cur  <= 1'b0;
      start_head <= 1'b0;
    end else begin
      start_prt  <= next_prt;
      start_cur  <= next_cur;
      start_head <= next_head;
    end
  end

  // word 1 bit 8 marks a message that a receiver holding no message may
  // apply out of sequence: the dwell in force, or the queued dwell while none is
  assign prt_words  = {48'h0, 16'h0, prt_count[15:0], prt_count[31:16], {4'd1, 4'd0, prt_next_seq}, RL_SYNC};
  assign cur_words  = {16'h0, cur_first_prt[15:0], cur_first_prt[31:16], cur_message[15:0],
                       cur_message[31:16], cur_dwell, {4'd2, 3'd0, 1'b1, cur_seq}, RL_SYNC};
  assign head_words = {16'h0, head_first_prt[15:0], head_first_prt[31:16], head_message[15:0],
                       head_message[31:16], head_dwell, {4'd2, 3'd0, !cur_valid, head_seq}, RL_SYNC};

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_cycle   <= '0;
      bit_index   <= '0;
      shifter     <= RL_IDLE;
      rl_out      <= 1'b0;
      busy        <= 1'b0;
      gap         <= 1'b0;
      word_index  <= '0;
      last_index  <= '0;
      crc         <= '1;
      prt_pending <= 1'b0;
    end else begin
      if (prt_send) prt_pending <= 1'b1;

      bit_cycle <= bit_cycle + 3'd1;
      if (bit_cycle == 3'(RL_CYCLES_PER_BIT - 1)) begin
        bit_index <= bit_index + 4'd1;
        shifter   <= {shifter[14:0], 1'b0};
      end
      rl_out <= shifter[15];

      if (word_end) begin
        if (busy && word_index != last_index) begin
          word_index <= word_index + 3'd1;
          if (next_last) begin
            shifter <= crc;
            busy    <= 1'b0;
            gap     <= 1'b1;
          end else begin
            shifter <= next_word;
            crc     <= crc16_word(crc, next_word);
          end
        end else if (gap) begin
          // one idle word after each message lets the receiver's acknowledgement
          // arrive before the next choice, which avoids most repeated sends
          shifter <= RL_IDLE;
          gap     <= 1'b0;
        end else if (start_prt || start_cur || start_head) begin
          busy       <= 1'b1;
          word_index <= '0;
          crc        <= '1;
          shifter    <= RL_SYNC;
          if (start_prt) begin
            words       <= prt_words;
            last_index  <= 3'd4;
            prt_pending <= prt_send;
          end else begin
            words      <= start_cur ? cur_words : head_words;
            last_index <= 3'd7;
          end
        end else begin
          shifter <= RL_IDLE;
        end
      end
    end
  end

endmodule
