module dbf_timebase (
  input  logic        clk,
  input  logic        rst,

  input  logic        trigger_async,

  input  logic        phase_write,
  input  logic        phase_fixed,
  input  logic [4:0]  phase_value,

  input  logic [31:0] holdoff,
  input  logic [31:0] missing_limit,
  input  logic [31:0] bit_period,
  input  logic        clear_counters,

  output logic        tick,
  output logic [31:0] sample_count,
  output logic [4:0]  tick_phase,

  output logic        trig_accept,
  output logic [31:0] trig_base,
  output logic [4:0]  trig_phase,
  output logic        trig_missing,
  output logic        trig_ignored,
  output logic        trig_rephase,
  output logic        trig_relearn,
  output logic [5:0]  trig_shift,
  output logic        tick_moved,
  output logic        tick_written,

  output logic [31:0] ignored_edges,
  output logic [31:0] missing_triggers,
  output logic [15:0] rephases
);

  localparam logic [31:0] HOLDOFF_MIN = 32'd20600;
  localparam logic [4:0]  TICK_AFTER  = 5'd10;
  localparam logic [31:0] BIT_PERIOD_MIN = 32'd25000;

  // cycle phase, counted from the reset release
  logic [4:0] cycle_phase, cycle_phase_next;

  assign cycle_phase_next = (cycle_phase == 5'd19) ? 5'd0 : cycle_phase + 5'd1;

  // sample tick, on the cycle at which to_tick is 0. It is placed by loading
  // to_tick at an accepted trigger (place). A fixed write holds the tick off
  // (waiting) from the cycle after the write until the cycle phase reaches the
  // written value, so the compare starts from registers
  logic [4:0]  to_tick, to_tick_next, set_value, set_before;
  logic [31:0] count_1, count_2, count_3;
  logic        place, waiting, arrive, fixed, placed, returned;

  assign arrive = waiting && cycle_phase == set_before;

  always_comb begin
    if (arrive) to_tick_next = '0;
    else if (waiting || (phase_write && phase_fixed)) to_tick_next = 5'd31;
    else if (place) to_tick_next = TICK_AFTER;
    else if (to_tick == '0) to_tick_next = 5'd19;
    else to_tick_next = to_tick - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_phase  <= '0;
      to_tick      <= TICK_AFTER;
      tick         <= 1'b0;
      tick_phase   <= TICK_AFTER;
      sample_count <= '0;
      count_1      <= 32'd1;
      count_2      <= 32'd2;
      count_3      <= 32'd3;
    end else begin
      cycle_phase <= cycle_phase_next;
      to_tick     <= to_tick_next;
      tick        <= to_tick_next == '0;
      if (arrive) tick_phase <= set_value;
      else if (place) tick_phase <= (cycle_phase_next >= 5'd10) ? cycle_phase_next - 5'd10 : cycle_phase_next + 5'd10;
      // the count and the next three values, so that the base of a trigger is a selection
      if (tick) begin
        sample_count <= count_1;
        count_1      <= count_2;
        count_2      <= count_3;
        count_3      <= count_3 + 32'd1;
      end
    end
  end

  // a write of the phase chooses fixed or automatic placement, and after a
  // return to automatic the next trigger places the tick as after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fixed      <= 1'b0;
      placed     <= 1'b0;
      returned   <= 1'b0;
      waiting    <= 1'b0;
      set_value  <= '0;
      set_before <= 5'd19;
    end else begin
      if (phase_write) begin
        fixed    <= phase_fixed;
        placed   <= 1'b0;
        returned <= !phase_fixed;
      end else if (place) begin
        placed   <= 1'b1;
        returned <= 1'b0;
      end

      if (phase_write) begin
        waiting    <= phase_fixed;
        set_value  <= (phase_value > 5'd19) ? 5'd19 : phase_value;
        set_before <= (phase_value == 5'd0) ? 5'd19 : (phase_value > 5'd19) ? 5'd18 : phase_value - 5'd1;
      end else if (arrive) begin
        waiting <= 1'b0;
      end
    end
  end

  // trigger edge
  logic trigger_sync, trigger_last, rising;

  dbf_sync #(.WIDTH(1)) u_trigger_sync (
    .clk (clk),
    .rst (rst),
    .d   (trigger_async),
    .q   (trigger_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) trigger_last <= 1'b0;
    else trigger_last <= trigger_sync;
  end

  assign rising = trigger_sync & ~trigger_last;

  // internal trigger, with t0 on the cycle phase that an automatic placement keeps, so
  // it never re-phases; its period is rounded up to whole samples. The period counts from
  // the t0 of the last accepted trigger, pin or internal, so the internal triggers carry
  // on the grid of the pin trigger before them whenever the enabling write executes. It is
  // decided a cycle ahead, at to_tick of 12, to keep the compare off the accept path, and
  // the registered accept reloads the count with the two cycles since t0
  logic [31:0] bit_floor, bit_last, since_bit;
  logic        bit_on, bit_due, internal, edge_in;

  always_ff @(posedge clk) begin
    bit_floor <= (bit_period < BIT_PERIOD_MIN) ? BIT_PERIOD_MIN : bit_period;
    bit_last  <= bit_floor - 32'd2;
    if (rst) begin
      bit_on    <= 1'b0;
      bit_due   <= 1'b0;
      internal  <= 1'b0;
      since_bit <= '0;
    end else begin
      bit_on <= bit_period != '0;
      if (trig_accept) since_bit <= 32'd2;
      else if (internal) since_bit <= 32'd1;
      else if (since_bit != '1) since_bit <= since_bit + 32'd1;
      bit_due  <= bit_on && !internal && !trig_accept && since_bit >= bit_last;
      internal <= bit_on && bit_due && !internal && to_tick == TICK_AFTER + 5'd2;
    end
  end

  assign edge_in = bit_on ? internal : rising;

  // hold-off and missing-trigger timers
  logic [31:0] holdoff_last, missing_last;
  logic [31:0] since_accept, since_event;
  logic        accepted_once, holdoff_done, missing_due, missing_on;
  logic        accept, ignore, missing;
  logic        missing_pending, ignored_pending;

  always_ff @(posedge clk) begin
    holdoff_last <= ((holdoff < HOLDOFF_MIN) ? HOLDOFF_MIN : holdoff) - 32'd1;
    missing_last <= missing_limit - 32'd1;
    missing_on   <= missing_limit != '0;
  end

  assign accept  = edge_in && (!accepted_once || holdoff_done);
  assign ignore  = edge_in && !accept;
  assign missing = !accept && accepted_once && missing_on && missing_due;

  // both comparisons are registered a cycle ahead of the counters they test
  always_ff @(posedge clk) begin
    if (rst) begin
      since_accept  <= '0;
      since_event   <= '0;
      accepted_once <= 1'b0;
      holdoff_done  <= 1'b0;
      missing_due   <= 1'b0;
    end else begin
      if (accept) since_accept <= 32'd1;
      else if (since_accept != '1) since_accept <= since_accept + 32'd1;

      if (accept || missing) since_event <= 32'd1;
      else if (since_event != '1) since_event <= since_event + 32'd1;

      holdoff_done <= !accept && since_accept >= holdoff_last;
      missing_due  <= !accept && !missing && since_event >= missing_last;

      if (accept) accepted_once <= 1'b1;
    end
  end

  // keep-out: the first tick after t0 must come 3 to 17 cycles after it,
  // which is to_tick of 4 to 18 in the cycle before t0
  logic outside;

  assign outside = to_tick < 5'd4 || to_tick > 5'd18;
  assign place   = accept && !phase_write && !waiting && !fixed && (!placed || outside);

  // accepted trigger and the count of the first tick after it; with a fixed
  // phase a tick can fall in t0 itself, and then it is not the first after t0.
  // An automatic placement never puts a tick in t0, which keeps accept out of
  // the count's carry
  logic tick_at_t0;

  always_comb begin
    if (waiting) tick_at_t0 = arrive;
    else if (phase_write) tick_at_t0 = !phase_fixed && to_tick == 5'd1;
    else tick_at_t0 = fixed && to_tick == 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_accept     <= 1'b0;
      trig_base       <= '0;
      trig_phase      <= '0;
      trig_missing    <= 1'b0;
      trig_ignored    <= 1'b0;
      trig_rephase    <= 1'b0;
      trig_relearn    <= 1'b0;
      trig_shift      <= '0;
      tick_moved      <= 1'b0;
      tick_written    <= 1'b0;
      missing_pending <= 1'b0;
      ignored_pending <= 1'b0;
    end else begin
      trig_accept  <= accept;
      trig_rephase <= accept && !phase_write && outside && (fixed || placed);
      trig_relearn <= place && returned;
      trig_shift   <= 6'(to_tick) - 6'(TICK_AFTER + 5'd1);
      tick_moved   <= (phase_write && phase_fixed) || (place && placed);
      tick_written <= phase_write && phase_fixed;

      if (accept) begin
        trig_base    <= (tick && tick_at_t0) ? count_3 : (tick || tick_at_t0) ? count_2 : count_1;
        trig_phase   <= cycle_phase_next;
        trig_missing <= missing_pending;
        trig_ignored <= ignored_pending;
      end

      if (accept) missing_pending <= 1'b0;
      else if (missing) missing_pending <= 1'b1;

      if (accept) ignored_pending <= 1'b0;
      else if (ignore) ignored_pending <= 1'b1;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      ignored_edges    <= '0;
      missing_triggers <= '0;
      rephases         <= '0;
    end else begin
      if (trig_rephase && rephases != '1) rephases <= rephases + 16'd1;
      if (ignore && ignored_edges != '1) ignored_edges <= ignored_edges + 32'd1;
      if (missing && missing_triggers != '1) missing_triggers <= missing_triggers + 32'd1;
    end
  end

endmodule
