`timescale 1ns/1ps

module tb_health_record;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [3:0]       locked = '1, status_valid = '0;
  logic [3:0][3:0]  status_index = '0;
  logic [3:0][15:0] status_word = '0;
  logic             read_start = 1'b0;
  logic [1:0]       read_link = '0;
  logic [3:0]       read_index = '0;
  logic [15:0]      read_word;
  logic [3:0][15:0] records;

  dbf_health_record dut (.clk, .rst, .locked, .status_valid, .status_index, .status_word,
                         .read_start, .read_link, .read_index, .read_word, .records);

  string plant = "";
  int    errors = 0, test_errors;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("error: %s: %s", test_name, what);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    $display("test %s: %s", test_name, (errors == test_errors) ? "pass" : "FAIL");
  endtask

  // one status entry of a link, as the alignment unit hands it over once per frame
  task automatic status(input int link, input int index, input int serial);
    @(negedge clk);
    status_valid[link] = 1'b1;
    status_index[link] = 4'(index);
    status_word[link]  = {4'(link), 8'(serial), 4'(index)};
    @(negedge clk);
    status_valid[link] = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic run(input int link, input int first, input int last, input int serial, input int skip = -1);
    for (int i = first; i <= last; i++) if (i != skip) status(link, i % 16, serial);
  endtask

  function automatic logic [15:0] word_of(input int link, input int serial, input int index);
    return (serial < 0) ? 16'h0 : {4'(link), 8'(serial), 4'(index)};
  endfunction

  // a read of word 0 as the register block makes it: the word of one cycle is answered in the
  // next, which is the cycle of read_start; a status entry may be given in either cycle
  task automatic read_word0(input int link, input int serial, input int status_at = -1,
                            input int status_index_given = 15, input int status_serial = 0);
    @(negedge clk);
    read_link  = 2'(link);
    read_index = 4'd0;
    if (status_at == 0) begin
      status_valid[link] = 1'b1;
      status_index[link] = 4'(status_index_given);
      status_word[link]  = word_of(link, status_serial, status_index_given);
    end
    #1;
    check(read_word == word_of(link, serial, 0),
          $sformatf("link %0d word 0 reads %h, expected serial %0d", link, read_word, serial));
    @(negedge clk);
    status_valid[link] = 1'b0;
    read_start = 1'b1;
    if (status_at == 1) begin
      status_valid[link] = 1'b1;
      status_index[link] = 4'(status_index_given);
      status_word[link]  = word_of(link, status_serial, status_index_given);
    end
    @(negedge clk);
    read_start         = 1'b0;
    status_valid[link] = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // words 1 to 15 must come from the record of this serial
  task automatic expect_rest(input int link, input int serial);
    for (int i = 1; i < 16; i++) begin
      @(negedge clk);
      read_link = 2'(link);
      read_index = 4'(i);
      #1;
      check(read_word == word_of(link, serial, i),
            $sformatf("link %0d word %0d reads %h, expected serial %0d", link, i, read_word, serial));
    end
  endtask

  // the record read back from word 0 on must be the one of this serial, word by word
  task automatic expect_record(input int link, input int serial, input int count);
    check(int'(records[link]) == count, $sformatf("link %0d: %0d records, expected %0d", link, records[link], count));
    read_word0(link, serial);
    expect_rest(link, serial);
  endtask

  // record serial + 1 completes in the cycle status_at of a word 0 read that answers with serial
  task automatic race(input int status_at, input int serial, input int count);
    run(0, 0, 14, serial + 1);
    read_word0(0, serial, status_at, 15, serial + 1);
    check(int'(records[0]) == count - 2, $sformatf("record %0d not counted", serial + 1));
    expect_rest(0, serial);
    run(0, 0, 15, serial + 2);
    run(0, 0, 15, serial + 3);
    expect_rest(0, serial);
    expect_record(0, serial + 3, count);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    begin_test("none_before_the_first");
    for (int k = 0; k < 4; k++) expect_record(k, -1, 0);
    run(0, 3, 15, 1);
    expect_record(0, -1, 0);
    end_test();

    begin_test("complete_in_order");
    run(0, 0, 15, 2);
    expect_record(0, 2, 1);
    run(0, 0, 9, 3);
    expect_record(0, 2, 1);
    run(0, 10, 15, 3);
    expect_record(0, 3, 2);
    end_test();

    // a frame lost to a bad crc leaves a gap, and the record restarts at the next index 0
    begin_test("gap");
    run(1, 0, 15, 4, (plant == "no_gap") ? -1 : 8);
    expect_record(1, -1, 0);
    run(1, 0, 15, 5);
    expect_record(1, 5, 1);
    run(1, 0, 20, 6, 17);
    expect_record(1, 6, 2);
    end_test();

    // out of lock the partial record is dropped and the last complete one stays
    begin_test("link_loss");
    run(2, 0, 15, 7);
    run(2, 0, 6, 8);
    @(negedge clk);
    locked[2] = 1'b0;
    repeat (5) @(negedge clk);
    locked[2] = 1'b1;
    run(2, 7, 15, 8);
    expect_record(2, 7, 1);
    run(2, 0, 15, 9);
    expect_record(2, 9, 2);
    end_test();

    // an index 0 in the middle starts again
    begin_test("restart_at_zero");
    run(3, 0, 4, 10);
    run(3, 0, 15, 11);
    expect_record(3, 11, 1);
    run(3, 0, 12, 12);
    run(3, 0, 15, 13);
    expect_record(3, 13, 2);
    for (int k = 0; k < 3; k++) check(records[k] == 16'(k == 0 ? 2 : 2), $sformatf("link %0d count changed", k));
    end_test();

    // a record that completes while its words are read does not mix into them: words 1 to 15
    // stay with the record that word 0 came from until word 0 is read again
    begin_test("held_while_reading");
    run(0, 0, 15, 20);
    expect_record(0, 20, 3);
    run(0, 0, 15, 21);
    check(records[0] == 16'd4, "record 21 not counted");
    expect_rest(0, 20);
    run(0, 0, 15, 22);
    expect_rest(0, 20);
    expect_record(0, 22, 5);
    end_test();

    // the last word of a record in the cycle whose word 0 is answered, and in the cycle of
    // read_start itself: word 0 came from the record before, and so do words 1 to 15, also
    // after two more records
    begin_test("complete_before_word0_answer");
    race(0, 22, 8);
    end_test();

    begin_test("complete_at_word0_answer");
    race(1, 25, 11);
    end_test();

    // each link holds the record of its own last word 0 read, whatever the other links do
    begin_test("held_per_link");
    expect_rest(3, 13);
    expect_rest(1, 6);
    end_test();

    begin_test("reset");
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    for (int k = 0; k < 4; k++) expect_record(k, -1, 0);
    for (int k = 0; k < 4; k++) expect_rest(k, -1);
    end_test();

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
