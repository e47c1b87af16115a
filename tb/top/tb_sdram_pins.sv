module tb_sdram_pins #(
  parameter real CLOCK_FLIGHT = 1.0,
  parameter real DATA_FLIGHT  = 3.0
) (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output int          model_errors
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_case_pkg::*;

  localparam int  RECORDS = 4194304;
  localparam bit [31:0] FILL_TAG = 32'hC000_0000;

  // board
  real  clock_flight = CLOCK_FLIGHT;
  logic chip_clk;

  // the flight time can come from case.cfg, so the delay is not a constant; a zero flight takes no delay at
  // all, so that the bench never executes a #0
  /* verilator lint_off ZERODLY */
  always @(sdram_clk)
    if (clock_flight > 0.0) chip_clk <= #(clock_flight) sdram_clk;
    else chip_clk <= sdram_clk;
  /* verilator lint_on ZERODLY */

  sdram_model #(.NAME("sdram_low"), .T_BOARD(DATA_FLIGHT)) chip_low (
    .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[1:0]), .dq(sdram_dq[15:0])
  );

  sdram_model #(.NAME("sdram_high"), .T_BOARD(DATA_FLIGHT)) chip_high (
    .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[3:2]), .dq(sdram_dq[31:16])
  );

  int dump_errors = 0;

  assign model_errors = chip_low.errors + chip_high.errors + dump_errors;

  // memory index of word k of record r: bank r[1:0], row r[21:9], column {r[8:2], k}
  function automatic logic [24:0] memory_index(input int word_address);
    int record_address, bank, row, column;
    record_address = (word_address >> 3) % RECORDS;
    bank = record_address & 3;
    row = record_address >> 9;
    column = ((record_address >> 2) & 127) * 8 + (word_address & 7);
    return 25'(bank * 8388608 + row * 1024 + column);
  endfunction

  function automatic logic [31:0] memory_word(input int word_address);
    logic [24:0] index;
    index = memory_index(word_address);
    return {chip_high.memory[index], chip_low.memory[index]};
  endfunction

  // options from case.cfg, applied after the models have read their plusargs
  int dump_first = 0, dump_records = 0;

  initial begin : options
    longint stuck_word, stuck_bit, stuck_value, flight_ps;
    #0.001;
    flight_ps = config_value("sdram_clock_flight_ps", -1);
    if (flight_ps >= 0) clock_flight = real'(flight_ps) / 1000.0;
    flight_ps = config_value("sdram_data_flight_ps", -1);
    if (flight_ps >= 0) begin
      chip_low.t_board = real'(flight_ps) / 1000.0;
      chip_high.t_board = real'(flight_ps) / 1000.0;
    end
    $display("tb_sdram_pins: clock flight %.3f ns, data flight %.3f ns", clock_flight, chip_low.t_board);

    stuck_word = config_value("sdram_stuck_word", -1);
    stuck_bit = config_value("sdram_stuck_bit", 0);
    stuck_value = config_value("sdram_stuck_value", 0);
    if (stuck_word >= 0) begin
      if (stuck_bit < 16) begin
        chip_low.stuck_index = int'(memory_index(int'(stuck_word)));
        chip_low.stuck_bit = int'(stuck_bit);
        chip_low.stuck_value = int'(stuck_value);
      end else begin
        chip_high.stuck_index = int'(memory_index(int'(stuck_word)));
        chip_high.stuck_bit = int'(stuck_bit) - 16;
        chip_high.stuck_value = int'(stuck_value);
      end
      $display("tb_sdram_pins: bit %0d of word %07x stuck at %0d", stuck_bit, stuck_word, stuck_value);
    end

    // the dumped range starts with a known fill, so that a word the run never wrote is recognized
    dump_first = int'(config_value("sdram_dump_first", 0));
    dump_records = int'(config_value("sdram_dump_records", 0));
    for (int w = 8 * dump_first; w < 8 * (dump_first + dump_records); w++) begin
      chip_low.memory[memory_index(w)] = 16'(w);
      chip_high.memory[memory_index(w)] = FILL_TAG[31:16] | 16'((w >> 16) & 16'h01FF);
    end
  end

  task automatic dump(input string path, input int first_record, input int records);
    integer file;
    string  line;
    file = $fopen(path, "w");
    if (file == 0) begin
      dump_errors++;
      $display("FAIL sdram_dump: cannot write %s", path);
      return;
    end
    for (int r = first_record; r < first_record + records; r++) begin
      line = $sformatf("%06x", r % RECORDS);
      for (int k = 0; k < 8; k++) line = {line, $sformatf(" %08x", memory_word(8 * (r % RECORDS) + k))};
      $fdisplay(file, "%s", line);
    end
    $fclose(file);
    $display("tb_sdram_pins: %0d records from %06x written to %s", records, first_record, path);
  endtask

  // end of run: the dump that case.cfg asks for and the verdict on the memories, which the bench reports
  bit closed = 1'b0;

  task automatic close_run(output bit ok, output string detail);
    closed = 1'b1;
    if (dump_records > 0) dump(case_path("sdram_dump.txt"), dump_first, dump_records);
    ok = model_errors == 0;
    if (chip_low.errors + chip_high.errors == 0)
      detail = $sformatf("no error in either memory, %0d and %0d refreshes after initialization",
                         chip_low.refreshes, chip_high.refreshes);
    else
      detail = $sformatf("%0d errors in sdram_low (first %s), %0d in sdram_high (first %s)",
                         chip_low.errors, chip_low.first_error, chip_high.errors, chip_high.first_error);
    if (dump_errors != 0) detail = {detail, ", the dump failed"};
  endtask

  // a bench that never asked still gets the dump and the verdict line
  final begin
    bit    ok;
    string detail;
    if (!closed) begin
      close_run(ok, detail);
      $display("%s sdram_model: %s", ok ? "PASS" : "FAIL", detail);
    end
  end

endmodule
