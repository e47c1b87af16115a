module dbf_health_record (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       locked,
  input  logic [3:0]       status_valid,
  input  logic [3:0][3:0]  status_index,
  input  logic [3:0][15:0] status_word,

  // read_start: a read of word 0 of link read_link is answered in this cycle, with the word
  // that read_word gave in the cycle before
  input  logic             read_start,
  input  logic [1:0]       read_link,
  input  logic [3:0]       read_index,
  output logic [15:0]      read_word,
  output logic [3:0][15:0] records
);

  import dbf_pkg::*;

  logic [3:0][15:0] words;

  // the one of three banks that is neither a nor b (a != b)
  function automatic logic [1:0] third(input logic [1:0] a, input logic [1:0] b);
    return 2'd3 - a - b;
  endfunction

  for (genvar k = 0; k < N_LINKS; k++) begin : g_link
    // three banks: the record being gathered (fill), the last complete record (done) and the
    // record that a read of word 0 took (held), which words 1 to 15 return, so that the 16 words
    // read in order from word 0 come from one record. held may equal done; fill is never either.
    // A link's status words come at most one per frame, so two never come in adjacent cycles
    logic [15:0] memory [64];
    logic        building, start, next, complete, have, held_have, have_last;
    logic [1:0]  fill_bank, done_bank, held_bank, done_last, held_next;
    logic [3:0]  expect_index;
    logic        take;

    assign start    = status_valid[k] && status_index[k] == 4'd0;
    assign next     = status_valid[k] && building && status_index[k] == expect_index;
    assign complete = locked[k] && !start && next && expect_index == 4'd15;
    assign take     = read_start && read_link == 2'(k);

    // word 0 was read from the done bank of the cycle before, so that bank is the one held
    assign held_next = take ? done_last : held_bank;

    always_ff @(posedge clk) begin
      if (start || next) memory[{fill_bank, status_index[k]}] <= status_word[k];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        building     <= 1'b0;
        fill_bank    <= 2'd0;
        done_bank    <= 2'd1;
        held_bank    <= 2'd2;
        done_last    <= 2'd1;
        have         <= 1'b0;
        have_last    <= 1'b0;
        held_have    <= 1'b0;
        expect_index <= '0;
        records[k]   <= '0;
      end else begin
        done_last <= done_bank;
        have_last <= have;
        held_bank <= held_next;
        if (take) held_have <= have_last;

        if (complete) begin
          // the finished record becomes the last complete one, and gathering goes on in the
          // bank that is neither it nor the held one
          done_bank <= fill_bank;
          fill_bank <= third(fill_bank, held_next);
        end else if (take && done_last == fill_bank) begin
          // a record completed in the cycle of the word 0 read: the bank held is the one that
          // gathering was about to reuse, so gathering moves to the third bank
          fill_bank <= third(fill_bank, done_bank);
        end

        if (!locked[k]) begin
          building <= 1'b0;
        end else if (start) begin
          building     <= 1'b1;
          expect_index <= 4'd1;
        end else if (complete) begin
          building   <= 1'b0;
          have       <= 1'b1;
          records[k] <= records[k] + 16'd1;
        end else if (next) begin
          expect_index <= expect_index + 4'd1;
        end else if (status_valid[k]) begin
          building <= 1'b0;
        end
      end
    end

    // word 0 comes from the last complete record, words 1 to 15 from the record held
    always_comb begin
      if (read_index == 4'd0) words[k] = have ? memory[{done_bank, 4'd0}] : '0;
      else                    words[k] = held_have ? memory[{held_bank, read_index}] : '0;
    end
  end

  assign read_word = words[read_link];

endmodule
