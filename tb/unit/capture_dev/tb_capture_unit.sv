`timescale 1ns/1ps

module tb_capture_unit #(
  parameter int MEMORY_RECORDS = 4194304,
  // 1: the SDRAM controller, two memories and the readout engine take the place of the write port model
  parameter bit FULL = 1'b0
);

  import dbf_pkg::*;

  localparam int T_GATE0_CYCLES = 10400;
  localparam int LINE_END_AT    = 30000;
  localparam int DELAY_SAMPLES  = 16;

  logic clk_proc = 1'b0;
  logic clk_sdram = 1'b0;
  logic sdram_pin_clk = 1'b1;
  logic clk_host = 1'b0;
  logic rst_proc = 1'b1;
  logic rst_sdram = 1'b1;
  logic rst_host = 1'b1;

  always #5 clk_proc = ~clk_proc;
  initial begin
    #1.7;
    fork
      forever #4 clk_sdram = ~clk_sdram;
      forever #4 sdram_pin_clk = ~sdram_pin_clk;
    join
  end
  initial begin
    #3.1;
    forever #4 clk_host = ~clk_host;
  end

  // registers
  logic        xreg_req = 1'b0, xreg_we = 1'b0;
  logic [7:0]  xreg_addr = '0;
  logic [31:0] xreg_wdata = '0;
  logic        xreg_ack;
  logic [31:0] xreg_rdata;
  logic [1:0]  xreg_status;

  // taps
  logic        ebh_valid = 1'b0, ebv_valid = 1'b0;
  logic [3:0]  ebh_index = '0, ebv_index = '0;
  logic [15:0] ebh_i = '0, ebh_q = '0, ebv_i = '0, ebv_q = '0;
  logic [8:0]  ebh_addr = '0, ebv_addr = '0;
  logic        bth_valid = 1'b0, btv_valid = 1'b0;
  logic [2:0]  bth_beam = '0, btv_beam = '0;
  logic [8:0]  bth_addr = '0, btv_addr = '0;
  logic [31:0] bth_data = '0, btv_data = '0;
  logic        fbh_valid = 1'b0, fbh_first = 1'b0, fbv_valid = 1'b0, fbv_first = 1'b0;
  logic [15:0] fbh_data = '0, fbv_data = '0;

  // line events
  logic        line_start = 1'b0;
  line_ctx_t   line_ctx = '0;
  logic [31:0] line_sample = '0;
  logic        line_trigger = 1'b0;
  logic        line_end_valid = 1'b0;
  logic [3:0]  line_end_mask = '0;
  logic [15:0] line_end_flags = '0;
  logic        capture_armed;

  // write port
  logic        wr_req, wr_ack, wr_pop;
  logic [21:0] wr_addr;
  logic [7:0]  wr_mask;
  logic [31:0] wr_data;
  logic        port_ack = 1'b0, port_pop = 1'b0;

  dbf_capture #(.MEMORY_RECORDS(MEMORY_RECORDS)) dut (
    .clk_proc, .rst_proc, .clk_sdram, .rst_sdram,
    .xreg_req, .xreg_we, .xreg_addr, .xreg_wdata, .xreg_ack, .xreg_rdata, .xreg_status,
    .ebh_valid, .ebh_index, .ebh_i, .ebh_q, .ebh_addr, .ebv_valid, .ebv_index, .ebv_i, .ebv_q, .ebv_addr,
    .bth_valid, .bth_beam, .bth_addr, .bth_data, .btv_valid, .btv_beam, .btv_addr, .btv_data,
    .fbh_valid, .fbh_first, .fbh_data, .fbv_valid, .fbv_first, .fbv_data,
    .line_start, .line_ctx, .line_sample, .line_trigger, .line_end_valid, .line_end_mask, .line_end_flags,
    .capture_armed, .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data
  );

  // readout at the Ethernet rate, used only with the controller
  logic        ro_start = 1'b0;
  logic [24:0] ro_address = '0;
  logic [25:0] ro_words = '0;
  logic        ro_busy;
  logic [25:0] ro_words_sent;
  logic        ro_valid, ro_last, ro_drop;
  logic [31:0] ro_data;
  logic        ro_ready = 1'b0;

  logic        sdram_ready;
  int          model_errors;
  logic [31:0] refreshes;

  if (FULL) begin : memory_system
    logic        rd_req, rd_ack, rd_valid;
    logic [21:0] rd_addr;
    logic [31:0] rd_data;
    logic        sdram_clk, chip_clk;
    logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        init_done, sbus_ack;
    logic [31:0] refresh_count, sbus_rdata;
    logic [1:0]  sbus_status;

    always @(sdram_clk) chip_clk <= #(1.0) sdram_clk;

    dbf_sdram sdram (
      .clk_sdram, .rst_sdram, .sdram_pin_clk, .clk_host, .rst_host,
      .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
      .sdram_dqm, .sdram_dq,
      .sbus_req(1'b0), .sbus_we(1'b0), .sbus_addr(24'd0), .sbus_wdata(32'd0), .sbus_ack, .sbus_rdata, .sbus_status,
      .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data,
      .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data,
      .capture_armed, .init_done, .refresh_count
    );

    sdram_model #(.NAME("sdram_low"), .T_BOARD(3.0)) chip_low (
      .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
      .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[1:0]), .dq(sdram_dq[15:0])
    );

    sdram_model #(.NAME("sdram_high"), .T_BOARD(3.0)) chip_high (
      .clk(chip_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
      .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm[3:2]), .dq(sdram_dq[31:16])
    );

    dbf_readout readout (
      .clk_host, .rst_host, .clk_sdram, .rst_sdram,
      .ro_start, .ro_address, .ro_words, .ro_busy, .ro_words_sent,
      .ro_valid, .ro_data, .ro_last, .ro_drop, .ro_ready,
      .rd_req, .rd_addr, .rd_ack, .rd_valid, .rd_data
    );
    assign sdram_ready = init_done;
    assign model_errors = chip_low.errors + chip_high.errors;
    assign refreshes = refresh_count;
  end else begin : port_model
    assign wr_ack = port_ack;
    assign wr_pop = port_pop;
    assign sdram_ready = 1'b1;
    assign model_errors = 0;
    assign refreshes = '0;
  end

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 30) $display("%.1f ns error: %s", $realtime, text);
  endtask

  // synthetic data of every tap, {I, Q}
  function automatic logic [31:0] element_value(input int polarization, input int element, input int sample);
    return 32'((sample * 2654435761 + element * 40503 + polarization * 97) ^ 32'h5A5A_1234);
  endfunction

  function automatic logic [31:0] beam_value(input int polarization, input int beam, input int sample);
    return 32'((sample * 2246822519 + beam * 3266489917 + polarization * 668265263) ^ 32'h0F0F_7777);
  endfunction

  function automatic logic [31:0] gate_value(input int polarization, input int beam, input int line, input int gate);
    return 32'((line * 374761393 + gate * 2654435769 + beam * 2246822519 + polarization * 1013904223) ^ 32'h3C3C_9191);
  endfunction

  // lines: PRT count, dwell and flags of line n
  int prt = 25000;
  int dwell_lines = 3;
  int trigger_dwell = -1;
  int line_count = 0;
  int line_base [int];
  int first_line_cycle = 2000;

  function automatic line_ctx_t context_of(input int line);
    line_ctx_t line_context = '0;
    line_context.prt_count = 32'(1000 + line);
    line_context.dwell = 16'(line / dwell_lines);
    line_context.wset_h = 5'(line);
    line_context.wset_v = 5'(line + 1);
    line_context.link_mask = line % 3 == 1 ? 4'b0100 : 4'b0000;
    line_context.flags = line % 5 == 2 ? 16'h0002 : 16'h0000;
    return line_context;
  endfunction

  function automatic logic [3:0] end_mask_of(input int line);
    return context_of(line).link_mask | (line % 4 == 3 ? 4'b1000 : 4'b0000);
  endfunction

  function automatic logic [15:0] end_flags_of(input int line);
    return context_of(line).flags | (line % 4 == 3 ? 16'h0010 : 16'h0000);
  endfunction

  // stimulus on clk_proc: element buses and beam taps every sample period, lines every PRT
  int cycle = 0;
  int sample = 100;

  always @(posedge clk_proc) begin
    int phase, delayed;
    cycle++;
    phase = cycle % 20;
    if (phase == 0) sample++;
    delayed = sample - DELAY_SAMPLES;

    ebh_valid <= phase < 16;
    ebh_index <= 4'(phase);
    ebh_addr <= 9'(delayed);
    {ebh_i, ebh_q} <= element_value(0, phase, delayed);
    ebv_valid <= phase >= 4;
    ebv_index <= 4'(phase - 4);
    ebv_addr <= 9'(delayed);
    {ebv_i, ebv_q} <= element_value(1, phase - 4, delayed);

    bth_valid <= phase >= 2 && phase < 10;
    bth_beam <= 3'(phase - 2);
    bth_addr <= 9'(delayed - 1);
    bth_data <= beam_value(0, phase - 2, delayed - 1);
    btv_valid <= phase >= 10 && phase < 18;
    btv_beam <= 3'(phase - 10);
    btv_addr <= 9'(delayed - 1);
    btv_data <= beam_value(1, phase - 10, delayed - 1);

    line_start <= 1'b0;
    line_trigger <= 1'b0;
    if (cycle >= first_line_cycle && (cycle - first_line_cycle) % prt == 0) begin
      int line;
      line = line_count;
      line_start <= 1'b1;
      line_ctx <= context_of(line);
      line_sample <= 32'(sample);
      line_trigger <= (line / dwell_lines) == trigger_dwell && line % dwell_lines == 0;
      line_base[line] = sample;
      line_count++;
    end

    line_end_valid <= 1'b0;
    for (int line = line_count - 3; line < line_count; line++)
      if (line >= 0 && cycle == first_line_cycle + line * prt + LINE_END_AT) begin
        line_end_valid <= 1'b1;
        line_end_mask <= end_mask_of(line);
        line_end_flags <= end_flags_of(line);
      end
  end

  // gate frame bodies: line start, 1,024 gates and line end of each line, 17 words from the header
  always @(posedge clk_proc) begin
    int word_index, body, line;
    logic [15:0] header;
    logic        active;
    active = 1'b0;
    for (int n = line_count - 3; n < line_count && !active; n++)
      if (n >= 0) begin
        int offset;
        offset = cycle - (first_line_cycle + n * prt) - (T_GATE0_CYCLES - 20);
        if (offset >= 0 && offset < 20 * 1026 && offset % 20 < 17) begin
          active = 1'b1;
          line = n;
          body = offset / 20;
          word_index = offset % 20;
        end
      end
    fbh_valid <= active;
    fbv_valid <= active;
    fbh_first <= active && word_index == 0;
    fbv_first <= active && word_index == 0;
    if (active) begin
      for (int p = 0; p < 2; p++) begin
        logic [15:0] value;
        if (body == 0) header = {4'd1, 11'd0, 1'(p)};
        else if (body == 1025) header = {4'd3, 11'd0, 1'(p)};
        else header = {4'd2, 2'd0, 10'(body - 1)};
        if (word_index == 0) value = header;
        else if (body == 0 || body == 1025) value = 16'(word_index * 11 + p);
        else begin
          logic [31:0] pair;
          pair = gate_value(p, (word_index - 1) / 2, line, body - 1);
          value = word_index % 2 == 1 ? pair[31:16] : pair[15:0];
        end
        if (p == 0) fbh_data <= value;
        else fbv_data <= value;
      end
    end
  end

  // write port as the controller presents it: an acknowledge, then 8 pops from 2 cycles later
  logic [7:0][31:0] memory [int];
  logic [7:0]       written [int];
  int               stall = 0;
  bit               ring = 1'b0;
  int               bursts = 0;

  typedef enum int {PORT_IDLE, PORT_STALL, PORT_GAP, PORT_POP} port_state_t;
  port_state_t port_state = PORT_IDLE;
  int          port_record = 0;
  logic [7:0]  port_mask = '0;
  int          port_wait = 0;
  int          port_word = 0;

  // a clocked process, so wr_req and wr_data are sampled as they were before the edge
  always @(posedge clk_sdram) begin
    case (port_state)
      PORT_IDLE:
        if (!FULL && wr_req && !rst_sdram) begin
          port_record <= int'(wr_addr);
          port_mask <= wr_mask;
          port_wait <= stall > 0 ? $urandom_range(0, stall) : 0;
          port_state <= PORT_STALL;
        end
      PORT_STALL:
        if (port_wait == 0) begin
          port_ack <= 1'b1;
          port_state <= PORT_GAP;
        end else port_wait <= port_wait - 1;
      PORT_GAP: begin
        port_ack <= 1'b0;
        port_pop <= 1'b1;
        port_word <= 0;
        port_state <= PORT_POP;
      end
      PORT_POP: begin
        if (!memory.exists(port_record)) begin
          memory[port_record] = '0;
          written[port_record] = '0;
        end
        if (port_mask[port_word]) begin
          if (written[port_record][port_word] && !ring)
            error($sformatf("record %0d word %0d written twice", port_record, port_word));
          memory[port_record][port_word] = wr_data;
          written[port_record][port_word] = 1'b1;
        end
        port_word <= port_word + 1;
        if (port_word == 7) begin
          port_pop <= 1'b0;
          bursts++;
          port_state <= PORT_IDLE;
        end
      end
      default: port_state <= PORT_IDLE;
    endcase
  end

  // register access
  bit register_busy = 1'b0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] result, input logic [1:0] expected_status = 2'd0);
    while (register_busy) @(posedge clk_proc);
    register_busy = 1'b1;
    @(posedge clk_proc);
    xreg_req <= 1'b1;
    xreg_we <= write;
    xreg_addr <= address;
    xreg_wdata <= value;
    @(posedge clk_proc);
    xreg_req <= 1'b0;
    while (!xreg_ack) @(posedge clk_proc);
    result = xreg_rdata;
    if (xreg_status != expected_status)
      error($sformatf("register %h returned status %0d, expected %0d", address, xreg_status, expected_status));
    register_busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused_data;
    register_access(1'b1, address, value, unused_data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  // expected contents of a captured line
  logic [7:0][5:0] taps;
  int              length;
  int              length_written;

  function automatic logic [31:0] slot_value(input int tap, input int line, input int m);
    int s = line_base[line] + m;
    if (tap < 16) return element_value(0, tap, s);
    if (tap < 32) return element_value(1, tap - 16, s);
    if (tap < 40) return beam_value(0, tap - 32, s);
    if (tap < 48) return beam_value(1, tap - 40, s);
    if (m >= 1024) return '0;
    if (tap < 56) return gate_value(0, tap - 48, line, m);
    return gate_value(1, tap - 56, line, m);
  endfunction

  int records_checked = 0;
  int markers_checked = 0;
  int markers_missing = 0;
  int markers_flagged = 0;

  // places the lines as the capture does, then checks every line still in memory and returns the
  // number of markers found
  task automatic check_capture(input int first_line, input int lines_expected, input bit loss_allowed,
                               output int lines_found, output int end_position);
    int position = 0;
    int preceding = 0;
    int region_start [$];
    int region_line [int];
    lines_found = 0;
    for (int n = first_line; n < first_line + lines_expected; n++) begin
      if (position + 1 + length > MEMORY_RECORDS) position = 0;
      for (int r = 0; r < region_start.size(); r++)
        if (region_start[r] >= position && region_start[r] < position + 1 + length) region_line.delete(region_start[r]);
      region_start.push_back(position);
      region_line[position] = n;
      position += 1 + length;
    end
    end_position = position;
    for (int n = first_line; n < first_line + lines_expected; n++) begin
      logic [7:0][31:0] marker, expected;
      logic [31:0]      word6;
      bit               lost, present;
      position = -1;
      foreach (region_line[p]) if (region_line[p] == n) position = p;
      preceding = (n - first_line) * (1 + length);
      if (position < 0) continue;
      present = memory.exists(position) && written[position] == 8'hFF;
      if (!present) begin
        if (!loss_allowed) error($sformatf("line %0d: no marker at record %0d", n, position));
        marker = '0;
        markers_missing++;
      end else marker = memory[position];
      word6 = {end_flags_of(n), 6'd0, 1'b0, marker[6][8], end_mask_of(n), context_of(n).link_mask};
      expected = {32'(preceding), word6, {2'd0, taps[7], 2'd0, taps[6], 2'd0, taps[5], 2'd0, taps[4]},
                  {2'd0, taps[3], 2'd0, taps[2], 2'd0, taps[1], 2'd0, taps[0]}, 32'(line_base[n]),
                  {16'd0, context_of(n).dwell}, context_of(n).prt_count, 32'hDBFC0000 + 32'(length)};
      if (present) begin
        markers_checked++;
        lines_found++;
        for (int w = 0; w < 8; w++)
          if (marker[w] !== expected[w])
            error($sformatf("line %0d marker at %0d word %0d is %h, expected %h", n, position, w, marker[w], expected[w]));
      end
      lost = marker[6][8];
      if (lost && !loss_allowed) error($sformatf("line %0d marker flags a record loss", n));
      if (lost) markers_flagged++;
      for (int m = 0; m < length; m++) begin
        int record = position + 1 + m;
        for (int s = 0; s < 8; s++) begin
          if (!memory.exists(record) || !written[record][s]) begin
            if (!loss_allowed) error($sformatf("line %0d record %0d slot %0d never written", n, m, s));
          end else begin
            records_checked += s == 0 ? 1 : 0;
            if (memory[record][s] !== slot_value(int'(taps[s]), n, m))
              error($sformatf("line %0d record %0d (address %0d) slot %0d tap %0d is %h, expected %h", n, m, record, s,
                              taps[s], memory[record][s], slot_value(int'(taps[s]), n, m)));
          end
        end
      end
    end
    position = 0;
    foreach (region_line[p]) if (p + 1 + length > position) position = p + 1 + length;
    if (memory.exists(position)) error($sformatf("a record follows the last expected region at %0d", position));
  endtask

  // readout datagrams, taken at about the Ethernet rate: one word in four cycles and a gap of 68 cycles
  // after each datagram for its headers, preamble and interframe gap
  int          host_cycle = 0;
  int          datagram_gap = 0;
  int          datagram_word = 0;
  int          datagram_words = 0;
  logic [24:0] readout_next = '0;
  int          readout_line = 0;
  int          readout_region = 0;
  int          readout_preceding = 0;
  int          words_received = 0;
  int          datagrams = 0;
  bit          check_readout_data = 1'b1;

  always @(posedge clk_host) begin
    host_cycle++;
    if (ro_valid && ro_ready) begin
      if (ro_drop) error("readout datagram closed by a drop word");
      if (datagram_word == 0) begin
        if (ro_data[24:0] !== readout_next || ro_data[31:25] != '0)
          error($sformatf("datagram address %h, expected %h", ro_data, readout_next));
      end else if (datagram_word == 1) begin
        datagram_words = int'(ro_data[15:0]);
        if (ro_data[31:16] != '0 || datagram_words == 0 || datagram_words > 256 || datagram_words % 8 != 0)
          error($sformatf("datagram length word %h", ro_data));
      end else begin
        int record, slot;
        logic [31:0] expected;
        record = int'(readout_next[24:3]) - readout_region;
        slot = int'(readout_next[2:0]);
        if (record == 0) begin
          case (slot)
            0: expected = 32'hDBFC0000 + 32'(length);
            1: expected = context_of(readout_line).prt_count;
            2: expected = {16'd0, context_of(readout_line).dwell};
            3: expected = 32'(line_base[readout_line]);
            4: expected = {2'd0, taps[3], 2'd0, taps[2], 2'd0, taps[1], 2'd0, taps[0]};
            5: expected = {2'd0, taps[7], 2'd0, taps[6], 2'd0, taps[5], 2'd0, taps[4]};
            6: expected = {end_flags_of(readout_line), 8'd0, end_mask_of(readout_line), context_of(readout_line).link_mask};
            default: expected = 32'(readout_preceding);
          endcase
          if (slot == 7 && check_readout_data) markers_checked++;
        end else begin
          expected = slot_value(int'(taps[slot]), readout_line, record - 1);
          if (slot == 7 && check_readout_data) records_checked++;
        end
        if (check_readout_data && ro_data !== expected)
          error($sformatf("line %0d record %0d (word address %h) slot %0d is %h, expected %h", readout_line, record,
                          readout_next, slot, ro_data, expected));
        readout_next = readout_next + 25'd1;
        words_received++;
      end
      datagram_word++;
      if (ro_last) begin
        if (datagram_word != datagram_words + 2) error($sformatf("datagram of %0d words, header says %0d data words",
                                                                 datagram_word, datagram_words));
        datagram_word = 0;
        datagram_gap = 68;
        datagrams++;
      end
    end
    if (datagram_gap > 0) datagram_gap--;
    ro_ready <= datagram_gap == 0 && host_cycle % 4 == 0;
  end

  // reads the region of every captured line once its marker is queued
  task automatic read_lines(input int first_line, input int lines);
    int position = 0;
    int polls;
    logic [31:0] queued;
    for (int k = 0; k < lines; k++) begin
      if (position + 1 + length > MEMORY_RECORDS) position = 0;
      polls = 0;
      do begin
        read_register(8'h08, queued);
        polls++;
        if (queued < 32'(k + 1)) #20us;
      end while (queued < 32'(k + 1) && polls < 1000);
      if (queued < 32'(k + 1)) begin
        error($sformatf("marker of capture line %0d never queued", k));
        return;
      end
      readout_line = first_line + k;
      readout_region = position;
      readout_preceding = k * (1 + length);
      readout_next = 25'(position * 8);
      words_received = 0;
      @(posedge clk_host);
      ro_address <= 25'(position * 8);
      ro_words <= 26'((1 + length) * 8);
      ro_start <= 1'b1;
      @(posedge clk_host);
      ro_start <= 1'b0;
      repeat (4) @(posedge clk_host);
      while (ro_busy) @(posedge clk_host);
      if (words_received != (1 + length) * 8 || ro_words_sent != 26'((1 + length) * 8))
        error($sformatf("line %0d: %0d words received, %0d sent", readout_line, words_received, ro_words_sent));
      position += 1 + length;
      if (k % 100 == 99) $display("%.1f us: %0d lines read, %0d errors", $realtime / 1000.0, k + 1, errors);
    end
  endtask

  // one capture: arm, run, stop, check
  string test = "one_shot";

  task automatic wait_line(input int line);
    while (line_count <= line) @(posedge clk_proc);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls = 0;
    do begin
      #20us;
      read_register(8'h06, status);
      polls++;
    end while (status[2:0] != 3'b100 && polls < 1000);
    if (status[2:0] != 3'b100) error($sformatf("capture never stopped, CAPTURE_STATUS %h", status));
  endtask

  initial begin
    logic [31:0] status, pointer, lines, lost;
    int          found, first_line, expected_lines, end_position;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("stall=%d", stall));
    length = 1249;
    void'($value$plusargs("length=%d", length));
    length_written = length;
    if (length == 0) length = 1;
    if (length > 1249) length = 1249;
    taps = {6'd63, 6'd48, 6'd40, 6'd33, 6'd31, 6'd16, 6'd5, 6'd0};
    if ($test$plusargs("compressed_taps")) taps = {6'd62, 6'd57, 6'd56, 6'd55, 6'd54, 6'd50, 6'd49, 6'd48};
    if ($test$plusargs("sample_taps")) taps = {6'd47, 6'd39, 6'd32, 6'd30, 6'd15, 6'd8, 6'd7, 6'd1};
    $display("test %s, length %0d", test, length);

    repeat (10) @(posedge clk_proc);
    rst_proc <= 1'b0;
    rst_sdram <= 1'b0;
    rst_host <= 1'b0;
    for (int poll = 0; poll < 20; poll++) begin
      repeat (50) @(posedge clk_proc);
      read_register(8'h06, status);
      if (status[5]) break;
    end
    if (!status[5]) error($sformatf("record FIFO not ready, CAPTURE_STATUS %h", status));

    write_register(8'h01, {2'd0, taps[3], 2'd0, taps[2], 2'd0, taps[1], 2'd0, taps[0]});
    write_register(8'h02, {2'd0, taps[7], 2'd0, taps[6], 2'd0, taps[5], 2'd0, taps[4]});
    write_register(8'h03, 32'(length_written));
    read_register(8'h03, status);
    if (status != 32'(length_written)) error($sformatf("CAPTURE_LENGTH reads %0d, written %0d", status, length_written));
    register_access(1'b0, 8'h0A, '0, status, 2'd2);
    register_access(1'b1, 8'h06, 32'h0, status, 2'd2);

    case (test)
      // armed between lines, starts at the next line, stopped during line 4 of the capture
      "one_shot", "loss": begin
        wait_line(0);
        write_register(8'h05, 32'd0);
        write_register(8'h00, 32'h1);
        first_line = line_count;
        if (!capture_armed) begin
          repeat (5) @(posedge clk_proc);
          if (!capture_armed) error("capture_armed low after arming");
        end
        wait_line(first_line + 3);
        repeat (100) @(posedge clk_proc);
        write_register(8'h00, 32'h4);
        expected_lines = 4;
      end

      // ring mode stopped by a dwell, two lines after it
      "stop_dwell": begin
        write_register(8'h04, 32'h1_0003);
        write_register(8'h05, 32'd2);
        wait_line(1);
        write_register(8'h00, 32'h3);
        first_line = line_count;
        expected_lines = 3 * dwell_lines + 3 - first_line;
      end

      // armed early, starts at the first line of the dwell whose descriptor has the capture trigger
      "trigger": begin
        trigger_dwell = 2;
        write_register(8'h05, 32'd1);
        wait_line(0);
        write_register(8'h00, 32'h9);
        first_line = 2 * dwell_lines;
        wait_line(first_line);
        repeat (100) @(posedge clk_proc);
        write_register(8'h00, 32'h4);
        expected_lines = 2;
      end

      // armed and disarmed by the stop bit before any line, then armed again
      "disarm": begin
        wait_line(0);
        write_register(8'h00, 32'h9);
        repeat (20) @(posedge clk_proc);
        write_register(8'h00, 32'h4);
        read_register(8'h06, status);
        if (status[0] || status[1] || !status[2]) error($sformatf("CAPTURE_STATUS %h after disarming", status));
        repeat (20) @(posedge clk_proc);
        if (capture_armed) error("capture_armed high after disarming");
        wait_line(1);
        write_register(8'h00, 32'h1);
        first_line = line_count;
        wait_line(first_line);
        repeat (100) @(posedge clk_proc);
        write_register(8'h00, 32'h4);
        expected_lines = 1;
      end

      // ring mode over a small memory, stopped after the capture has wrapped
      "ring_wrap": begin
        ring = 1'b1;
        write_register(8'h05, 32'd0);
        wait_line(0);
        write_register(8'h00, 32'h3);
        first_line = line_count;
        wait_line(first_line + 6);
        repeat (100) @(posedge clk_proc);
        write_register(8'h00, 32'h4);
        expected_lines = 7;
      end

      // one-shot over a small memory stops at the first line that does not fit
      "full": begin
        wait_line(0);
        write_register(8'h00, 32'h1);
        first_line = line_count;
        expected_lines = (MEMORY_RECORDS / (1 + length));
      end

      // ring capture over the whole memory with the controller, read back by the readout engine as it runs
      "full_memory": begin
        int line_total;
        ring = 1'b1;
        line_total = MEMORY_RECORDS / (1 + length) + 4;
        void'($value$plusargs("lines=%d", line_total));
        while (!sdram_ready) @(posedge clk_proc);
        write_register(8'h05, 32'd0);
        wait_line(0);
        write_register(8'h00, 32'h3);
        first_line = line_count;
        fork
          read_lines(first_line, line_total);
          begin
            wait_line(first_line + line_total - 1);
            repeat (100) @(posedge clk_proc);
            write_register(8'h00, 32'h4);
            wait_idle();
            $display("%.1f us: capture stopped", $realtime / 1000.0);
          end
        join

        // a readout across the end of memory continues at word 0
        check_readout_data = 1'b0;
        readout_next = 25'h1FFFFC0;
        words_received = 0;
        @(posedge clk_host);
        ro_address <= 25'h1FFFFC0;
        ro_words <= 26'd128;
        ro_start <= 1'b1;
        @(posedge clk_host);
        ro_start <= 1'b0;
        repeat (4) @(posedge clk_host);
        while (ro_busy) @(posedge clk_host);
        if (words_received != 128 || readout_next != 25'd64)
          error($sformatf("readout across the end: %0d words, next address %h", words_received, readout_next));
        expected_lines = line_total;
      end

      default: error($sformatf("unknown test %s", test));
    endcase

    wait_idle();
    repeat (2000) @(posedge clk_sdram);
    read_register(8'h06, status);
    read_register(8'h07, pointer);
    read_register(8'h08, lines);
    read_register(8'h09, lost);
    $display("CAPTURE_STATUS %h, CAPTURE_WRITE_POINTER %0d, CAPTURE_LINES %0d, CAPTURE_LOST %0d, bursts %0d",
             status, pointer, lines, lost, bursts);
    if (!status[2] || status[0] || status[1]) error($sformatf("CAPTURE_STATUS %h after the capture", status));
    if (capture_armed) error("capture_armed high after the capture");
    if (FULL) begin
      found = int'(lines);
      end_position = 0;
      for (int k = 0; k < expected_lines; k++) begin
        if (end_position + 1 + length > MEMORY_RECORDS) end_position = 0;
        end_position += 1 + length;
      end
      if (model_errors != 0) error($sformatf("%0d memory model errors", model_errors));
      $display("%0d datagrams, %0d refreshes", datagrams, refreshes);
    end else check_capture(first_line, expected_lines, test == "loss", found, end_position);
    if (lines != 32'(test == "ring_wrap" || FULL ? expected_lines : found)) error($sformatf("CAPTURE_LINES %0d, %0d lines in memory", lines, found));
    if (test == "ring_wrap" || test == "full_memory" ? !status[3] : status[3]) error($sformatf("wrap flag wrong, CAPTURE_STATUS %h", status));
    if (pointer != 32'(end_position)) error($sformatf("CAPTURE_WRITE_POINTER %0d, expected %0d", pointer, end_position));
    if (test == "loss" && (lost == 0 || markers_flagged == 0 && found > 1))
      error($sformatf("%0d records lost, %0d markers flag it", lost, markers_flagged));
    if (test != "loss" && lost != 0) error($sformatf("%0d records lost", lost));

    $display("lines %0d, markers checked %0d (%0d missing, %0d flag a loss), records checked %0d, errors %0d", found,
             markers_checked, markers_missing, markers_flagged, records_checked, errors);
    if (errors == 0 && markers_checked > 0) $display("PASS %s", test);
    else $display("FAIL %s", test);
    $finish;
  end

endmodule
