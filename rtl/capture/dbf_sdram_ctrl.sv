module dbf_sdram_ctrl #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 937,
  parameter int READ_CAPTURE     = 4,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 9,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int T_RFC            = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_power,

  input  logic        wr_req,
  input  logic [21:0] wr_addr,
  input  logic [7:0]  wr_mask,
  output logic        wr_ack,
  output logic        wr_pop,
  input  logic [31:0] wr_data,

  input  logic        rd_req,
  input  logic [21:0] rd_addr,
  output logic        rd_ack,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        init_done,
  output logic        quiet,
  output logic [31:0] refresh_count,
  output logic [15:0] refresh_max,
  input  logic        refresh_max_clear,

  // inputs of the I/O registers, so the pins follow one cycle later
  output logic        io_cke,
  output logic        io_cs_n,
  output logic        io_ras_n,
  output logic        io_cas_n,
  output logic        io_we_n,
  output logic [1:0]  io_ba,
  output logic [12:0] io_a,
  output logic [3:0]  io_dqm,
  output logic [31:0] io_dq,
  output logic        io_dq_oe,
  input  logic [31:0] io_dq_in
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;

  // burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_WORD = 13'h0033;

  localparam int BURST = 8;

  // command spacings in cycles; a write leaves two idle cycles after the last read word, so the
  // memory has released the bus (tHZ) before the write drives it
  localparam int WRITE_TO_PRECHARGE = BURST - 1 + T_WR;
  localparam int READ_TO_PRECHARGE  = BURST;
  localparam int READ_TO_WRITE      = BURST + 5;
  localparam int BURST_TO_BURST     = BURST;

  localparam int CAPTURE_DELAY = 3 + READ_CAPTURE;

  // a precharge must also cover tRC, because timers are loaded, not maximized,
  // and every spacing is at least 2 because timers load a cycle after their command
  if (T_RAS + T_RP < T_RC) begin : spacing_check
    $error("T_RAS + T_RP must cover T_RC");
  end
  if (T_RCD < 2 || T_RP < 2 || T_RRD < 2 || T_MRD < 2 || T_RFC < 2 || T_RAS < 2) begin : minimum_check
    $error("every command spacing must be at least 2 cycles");
  end

  typedef enum logic [3:0] {
    S_POWER, S_INIT_PRECHARGE, S_INIT_REFRESH, S_INIT_MODE, S_INIT_END,
    S_IDLE, S_CHECK, S_SERVE, S_REFRESH_PRECHARGE, S_REFRESH, S_RECOVER
  } state_t;

  state_t state;

  // the domain reset is asserted asynchronously, so it is taken through one register and
  // every register below sees a soft reset in the same cycle. Once the memory is initialized
  // only a power reset runs the power-up sequence again, and a soft reset (halt) stops new
  // commands while the refresh and bank timers keep running
  logic halt = 1'b1;
  logic restart;

  always_ff @(posedge clk) halt <= rst;

  assign restart = rst_power || (halt && !init_done);

  // next command of the request in service, one-hot, all low outside S_SERVE
  logic serve_precharge, serve_active, serve_burst;

  // per-bank and bus timers, each with a registered zero flag
  logic [3:0] act_wait [4], pre_wait [4], rw_wait [4];
  logic [3:0] rrd_wait, read_wait, write_wait, cmd_wait;
  logic [3:0] act_ready, pre_ready;
  logic       rrd_ready, cmd_ready;
  logic       read_ready_next, write_ready_next;
  logic       cur_act_ready, cur_pre_ready, cur_rw_ready, cur_bus_ready;

  // bank state
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];

  // requests registered at the input
  logic        wr_req_q, rd_req_q;
  logic [21:0] wr_addr_q, rd_addr_q;
  logic [7:0]  wr_mask_q;
  logic [3:0]  wr_row_equal, rd_row_equal;

  // request in service
  logic        cur_write;
  logic [1:0]  cur_bank;
  logic [12:0] cur_row;
  logic        cur_row_equal;
  logic [6:0]  cur_column;
  logic [7:0]  cur_mask;

  // init and refresh
  logic [14:0] init_count;
  logic [3:0]  init_refreshes;
  logic [9:0]  refresh_timer;
  logic [1:0]  refresh_pending;
  logic [15:0] refresh_since;
  logic        refresh_seen, refresh_counted;

  // command decision
  logic [3:0]  cmd;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic        take_write, take_read;
  logic        issue_active, issue_precharge, issue_write, issue_read, issue_refresh, issue_mode;
  logic        all_act_ready, open_pre_ready;
  logic        refresh_due, refresh_done;

  logic        issued_active, issued_precharge, issued_write, issued_read, issued_refresh, issued_mode;
  logic        issued_all, just_issued;
  logic [1:0]  issued_bank;

  assign refresh_due  = init_done && refresh_timer == 10'd0;
  assign refresh_done = state == S_REFRESH && issue_refresh;

  assign all_act_ready  = &act_ready;
  assign open_pre_ready = &(pre_ready | ~bank_open);

  // the service flags are low outside S_SERVE, so the bursts need no state decode
  logic issue_allowed, issue_burst, serve_precharge_go, serve_precharge_issue, refresh_go;

  assign issue_allowed      = !just_issued && !halt;
  assign serve_precharge_go    = serve_precharge && cur_pre_ready;
  assign serve_precharge_issue = issue_allowed && serve_precharge_go;
  assign refresh_go         = (state == S_INIT_REFRESH || state == S_REFRESH) && all_act_ready;

  assign take_write = state == S_IDLE && !halt && refresh_pending == 2'd0 && wr_req_q;
  assign take_read  = state == S_IDLE && !halt && refresh_pending == 2'd0 && rd_req_q && !wr_req_q;

  assign issue_active    = issue_allowed && serve_active && cur_act_ready && rrd_ready;
  assign issue_burst     = issue_allowed && serve_burst && cur_rw_ready && cur_bus_ready;
  assign issue_write     = issue_burst && cur_write;
  assign issue_read      = issue_burst && !cur_write;
  assign issue_refresh   = issue_allowed && refresh_go;
  assign issue_mode      = issue_allowed && state == S_INIT_MODE && all_act_ready;
  assign issue_precharge = issue_allowed && (serve_precharge_go || state == S_INIT_PRECHARGE ||
                           (state == S_REFRESH_PRECHARGE && open_pre_ready && bank_open != 4'd0) ||
                           (state == S_RECOVER && all_act_ready && &pre_ready));

  // command lines from the decision; bank and address follow the state alone,
  // because a NOP ignores them
  always_comb begin
    cmd = {state == S_POWER,
           !(issue_active || issue_precharge || issue_refresh || issue_mode),
           !(issue_read || issue_write || issue_refresh || issue_mode),
           !(issue_write || issue_precharge || issue_mode)};

    cmd_ba = state == S_INIT_MODE ? 2'd0 : cur_bank;
    if (state == S_INIT_MODE) cmd_a = MODE_WORD;
    else if (serve_active) cmd_a = cur_row;
    else if (serve_burst) cmd_a = {3'b000, cur_column, 3'b000};
    else if (serve_precharge) cmd_a = '0;
    else cmd_a = 13'h0400;
  end

  // timers load from the registered command, one cycle after it; no command
  // follows another in the next cycle, so the stale ready flags of that cycle are never used
  logic [3:0] act_load, pre_load, rw_load;
  logic [3:0] act_value [4];
  logic [3:0] pre_value [4];
  logic [3:0] act_ready_next, pre_ready_next, rw_ready_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      automatic logic this_bank = issued_bank == 2'(b);
      automatic logic precharged = issued_precharge && (issued_all || this_bank);
      act_load[b]  = issued_refresh || precharged || (issued_active && this_bank);
      act_value[b] = issued_refresh ? 4'(T_RFC - 2) : precharged ? 4'(T_RP - 2) : 4'(T_RC - 2);
      pre_load[b]  = this_bank && (issued_active || issued_write || issued_read);
      pre_value[b] = issued_active ? 4'(T_RAS - 2) : issued_write ? 4'(WRITE_TO_PRECHARGE - 2) : 4'(READ_TO_PRECHARGE - 2);
      rw_load[b]   = this_bank && issued_active;
      act_ready_next[b] = act_load[b] ? act_value[b] == 4'd0 : act_wait[b] <= 4'd1;
      pre_ready_next[b] = pre_load[b] ? pre_value[b] == 4'd0 : pre_wait[b] <= 4'd1;
      rw_ready_next[b]  = rw_load[b] ? T_RCD == 2 : rw_wait[b] <= 4'd1;
    end
    read_ready_next  = !(issued_write || issued_read) && read_wait <= 4'd1;
    write_ready_next = !(issued_write || issued_read) && write_wait <= 4'd1;
  end

  function automatic logic [3:0] count_down(input logic [3:0] value);
    return (value != 4'd0) ? value - 4'd1 : 4'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (restart) begin
      issued_active    <= 1'b0;
      issued_precharge <= 1'b0;
      issued_write     <= 1'b0;
      issued_read      <= 1'b0;
      issued_refresh   <= 1'b0;
      issued_mode      <= 1'b0;
      issued_all       <= 1'b0;
      issued_bank      <= '0;
      just_issued      <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= '0;
        pre_wait[b] <= '0;
        rw_wait[b]  <= '0;
      end
      act_ready   <= '1;
      pre_ready   <= '1;
      cur_act_ready <= 1'b1;
      cur_pre_ready <= 1'b1;
      cur_rw_ready  <= 1'b1;
      cur_bus_ready <= 1'b1;
      rrd_wait    <= '0;
      read_wait   <= '0;
      write_wait  <= '0;
      cmd_wait    <= '0;
      rrd_ready   <= 1'b1;
      cmd_ready   <= 1'b1;
    end else begin
      issued_active    <= issue_active;
      issued_precharge <= issue_precharge;
      issued_write     <= issue_write;
      issued_read      <= issue_read;
      issued_refresh   <= issue_refresh;
      issued_mode      <= issue_mode;
      issued_all       <= state != S_SERVE;
      issued_bank      <= cur_bank;
      just_issued      <= issue_active || issue_precharge || issue_write || issue_read || issue_refresh || issue_mode;

      for (int b = 0; b < 4; b++) begin
        act_wait[b]  <= act_load[b] ? act_value[b] : count_down(act_wait[b]);
        act_ready[b] <= act_ready_next[b];
        pre_wait[b]  <= pre_load[b] ? pre_value[b] : count_down(pre_wait[b]);
        pre_ready[b] <= pre_ready_next[b];
        rw_wait[b]   <= rw_load[b] ? 4'(T_RCD - 2) : count_down(rw_wait[b]);
      end

      // the bank in service changes only on a take, two cycles before its first command
      cur_act_ready <= act_ready_next[cur_bank];
      cur_pre_ready <= pre_ready_next[cur_bank];
      cur_rw_ready  <= rw_ready_next[cur_bank];

      rrd_wait  <= issued_active ? 4'(T_RRD - 2) : count_down(rrd_wait);
      rrd_ready <= issued_active ? T_RRD == 2 : rrd_wait <= 4'd1;

      if (issued_write || issued_read) begin
        read_wait  <= 4'(BURST_TO_BURST - 2);
        write_wait <= issued_read ? 4'(READ_TO_WRITE - 2) : 4'(BURST_TO_BURST - 2);
      end else begin
        read_wait  <= count_down(read_wait);
        write_wait <= count_down(write_wait);
      end
      cur_bus_ready <= cur_write ? write_ready_next : read_ready_next;

      cmd_wait  <= issued_mode ? 4'(T_MRD - 2) : count_down(cmd_wait);
      cmd_ready <= issued_mode ? T_MRD == 2 : cmd_wait <= 4'd1;
    end
  end

  // the input register shows a request one cycle late, so a request is still
  // seen two cycles after its take; the next take comes three cycles after at
  // the earliest (take, S_CHECK, burst in S_SERVE, S_IDLE), which the requester's
  // change in the cycle after the acknowledge reaches in time
  always_ff @(posedge clk) begin
    if (halt || rst_power) begin
      wr_req_q     <= 1'b0;
      rd_req_q     <= 1'b0;
      wr_addr_q    <= '0;
      rd_addr_q    <= '0;
      wr_mask_q    <= '0;
      wr_row_equal <= '0;
      rd_row_equal <= '0;
    end else begin
      wr_req_q  <= wr_req;
      rd_req_q  <= rd_req;
      wr_addr_q <= wr_addr;
      rd_addr_q <= rd_addr;
      wr_mask_q <= wr_mask;
      // rows compared on the way in; an ACTIVE changes a bank row three
      // cycles or more before the next take, so the compare is never stale there
      for (int b = 0; b < 4; b++) begin
        wr_row_equal[b] <= bank_row[b] == wr_addr[21:9];
        rd_row_equal[b] <= bank_row[b] == rd_addr[21:9];
      end
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (restart) begin
      state           <= S_POWER;
      serve_precharge <= 1'b0;
      serve_active    <= 1'b0;
      serve_burst     <= 1'b0;
      init_count      <= 15'(INIT_CYCLES - 1);
      init_refreshes  <= 4'(INIT_REFRESHES - 1);
      init_done       <= 1'b0;
      bank_open       <= '0;
      for (int b = 0; b < 4; b++) bank_row[b] <= '0;
      cur_write       <= 1'b0;
      cur_bank        <= '0;
      cur_row         <= '0;
      cur_row_equal   <= 1'b0;
      cur_column      <= '0;
      cur_mask        <= '0;
      wr_ack          <= 1'b0;
      rd_ack          <= 1'b0;
      refresh_timer   <= 10'(REFRESH_INTERVAL - 1);
      refresh_pending <= '0;
      refresh_count   <= '0;
      refresh_since   <= '0;
      refresh_seen    <= 1'b0;
      refresh_counted <= 1'b0;
      refresh_max     <= '0;
    end else begin
      wr_ack <= take_write;
      rd_ack <= take_read;

      if (take_write || take_read) begin
        cur_write  <= take_write;
        cur_bank   <= take_write ? wr_addr_q[1:0]  : rd_addr_q[1:0];
        cur_column <= take_write ? wr_addr_q[8:2]  : rd_addr_q[8:2];
        cur_row    <= take_write ? wr_addr_q[21:9] : rd_addr_q[21:9];
        cur_row_equal <= take_write ? wr_row_equal[wr_addr_q[1:0]] : rd_row_equal[rd_addr_q[1:0]];
        cur_mask   <= wr_mask_q;
      end

      if (issue_active) begin
        bank_open[cur_bank] <= 1'b1;
        bank_row[cur_bank]  <= cur_row;
      end
      if (issue_precharge) begin
        if (state == S_SERVE) bank_open[cur_bank] <= 1'b0;
        else bank_open <= '0;
      end

      // refresh interval, counted from the end of initialization
      if (init_done) begin
        refresh_timer <= refresh_due ? 10'(REFRESH_INTERVAL - 1) : refresh_timer - 10'd1;
        if (refresh_since != 16'hFFFF) refresh_since <= refresh_since + 16'd1;
      end

      if (refresh_due && !refresh_done && refresh_pending != 2'd3) refresh_pending <= refresh_pending + 2'd1;
      else if (refresh_done && !refresh_due) refresh_pending <= refresh_pending - 2'd1;

      if (refresh_max_clear) refresh_max <= '0;

      // statistics a cycle after the refresh
      refresh_counted <= refresh_done;
      if (refresh_counted) begin
        refresh_count <= refresh_count + 32'd1;
        refresh_since <= 16'd1;
        refresh_seen  <= 1'b1;
        if (refresh_seen && refresh_since > refresh_max && !refresh_max_clear) refresh_max <= refresh_since;
      end

      // the next command of the request, chosen in S_CHECK
      if (state == S_CHECK) begin
        serve_burst     <= bank_open[cur_bank] && cur_row_equal;
        serve_precharge <= bank_open[cur_bank] && !cur_row_equal;
        serve_active    <= !bank_open[cur_bank];
      end else begin
        serve_precharge <= serve_precharge && !serve_precharge_issue;
        serve_active    <= (serve_active && !issue_active) || serve_precharge_issue;
        serve_burst     <= (serve_burst && !issue_burst) || issue_active;
      end

      case (state)
        S_POWER:
          if (init_count == 15'd0) state <= S_INIT_PRECHARGE;
          else init_count <= init_count - 15'd1;

        S_INIT_PRECHARGE: state <= S_INIT_REFRESH;

        S_INIT_REFRESH:
          if (issue_refresh) begin
            init_refreshes <= init_refreshes - 4'd1;
            if (init_refreshes == 4'd0) state <= S_INIT_MODE;
          end

        S_INIT_MODE:
          if (issue_mode) state <= S_INIT_END;

        S_INIT_END:
          if (cmd_ready) begin
            state     <= S_IDLE;
            init_done <= 1'b1;
          end

        S_IDLE:
          if (refresh_pending != 2'd0) state <= S_REFRESH_PRECHARGE;
          else if (take_write || take_read) state <= S_CHECK;

        // the bank state of the request decides its first command
        S_CHECK: state <= S_SERVE;

        S_SERVE:
          if (issue_burst) state <= S_IDLE;

        S_REFRESH_PRECHARGE:
          if (bank_open == 4'd0) state <= S_REFRESH;

        S_REFRESH:
          if (issue_refresh) state <= S_IDLE;

        // rows left open by the soft reset are closed before any other command
        S_RECOVER:
          if (issue_precharge) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase

      // soft reset: the request in service is dropped, refresh keeps its schedule
      if (halt) begin
        state           <= S_RECOVER;
        serve_precharge <= 1'b0;
        serve_active    <= 1'b0;
        serve_burst     <= 1'b0;
        wr_ack          <= 1'b0;
        rd_ack          <= 1'b0;
      end
    end
  end

  // command pipeline: decision, then the register that feeds the I/O cells
  logic [3:0]  cmd_q;
  logic [1:0]  ba_q;
  logic [12:0] a_q;

  // a soft reset leaves this pipeline running, so a command already decided reaches the
  // pins whole and the bank timers that it loaded stay true
  always_ff @(posedge clk) begin
    if (restart) begin
      cmd_q    <= CMD_INHIBIT;
      ba_q     <= '0;
      a_q      <= '0;
      io_cke   <= 1'b0;
      io_cs_n  <= 1'b1;
      io_ras_n <= 1'b1;
      io_cas_n <= 1'b1;
      io_we_n  <= 1'b1;
      io_ba    <= '0;
      io_a     <= '0;
    end else begin
      cmd_q  <= cmd;
      ba_q   <= cmd_ba;
      a_q    <= cmd_a;
      io_cke <= 1'b1;
      {io_cs_n, io_ras_n, io_cas_n, io_we_n} <= cmd_q;
      io_ba  <= ba_q;
      io_a   <= a_q;
    end
  end

  // write data: eight pops from the cycle after the write command, one stage ahead of the pins
  logic       popping;
  logic [2:0] pop_index;
  logic [7:0] pop_mask;

  assign wr_pop = popping;

  always_ff @(posedge clk) begin
    if (restart) begin
      popping   <= 1'b0;
      pop_index <= '0;
      pop_mask  <= '0;
      io_dq     <= '0;
      io_dqm    <= '1;
      io_dq_oe  <= 1'b0;
    end else if (halt) begin
      // the requester is in reset, so the rest of a write burst is masked
      popping  <= 1'b0;
      io_dqm   <= '1;
      io_dq_oe <= 1'b0;
    end else begin
      if (issue_write) begin
        popping   <= 1'b1;
        pop_index <= '0;
        pop_mask  <= cur_mask;
      end else if (popping) begin
        pop_index <= pop_index + 3'd1;
        if (pop_index == 3'd7) popping <= 1'b0;
      end

      io_dq_oe <= popping;
      if (popping) begin
        io_dq  <= wr_data;
        io_dqm <= {4{!pop_mask[pop_index]}};
      end else begin
        io_dqm <= {4{!init_done}};
      end
    end
  end

  // read data: captured READ_CAPTURE cycles after the command leaves its I/O register
  logic [CAPTURE_DELAY-1:0] read_line;
  logic [2:0]               capture_left;
  logic                     capture_now;

  assign capture_now = read_line[CAPTURE_DELAY-1] || capture_left != 3'd0;

  always_ff @(posedge clk) begin
    if (restart || halt) begin
      read_line    <= '0;
      capture_left <= '0;
      rd_valid     <= 1'b0;
      rd_data      <= '0;
    end else begin
      read_line <= {read_line[CAPTURE_DELAY-2:0], issue_read};
      if (read_line[CAPTURE_DELAY-1]) capture_left <= 3'd7;
      else if (capture_left != 3'd0) capture_left <= capture_left - 3'd1;
      rd_valid <= capture_now;
      rd_data  <= io_dq_in;
    end
  end

  assign quiet = state == S_IDLE && !wr_req_q && !rd_req_q && !popping && read_line == '0 && !capture_now && !rd_valid;

endmodule
