module dbf_timebase (
  input  logic        clk,
  input  logic        rst,

  input  logic        trigger_async,

  input  logic [4:0]  phase,
  input  logic [31:0] holdoff,
  input  logic [31:0] missing_limit,
  input  logic        clear_counters,

  output logic        tick,
  output logic [31:0] sample_count,

  output logic        trig_accept,
  output logic [31:0] trig_base,
  output logic [4:0]  trig_phase,
  output logic        trig_missing,
  output logic        trig_ignored,

  output logic [31:0] ignored_edges,
  output logic [31:0] missing_triggers
);

  localparam logic [31:0] HOLDOFF_MIN = 32'd20600;

  // sample tick
  // tick_next holds the compare for the coming cycle, so that trig_base needs no compare in its path
  logic [4:0] cycle_phase, cycle_phase_next, cycle_phase_after, phase_limited, phase_clamped;
  logic       tick_next;

  assign phase_clamped     = (phase > 5'd19) ? 5'd19 : phase;
  assign cycle_phase_next  = (cycle_phase == 5'd19) ? 5'd0 : cycle_phase + 5'd1;
  assign cycle_phase_after = (cycle_phase_next == 5'd19) ? 5'd0 : cycle_phase_next + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_phase   <= '0;
      phase_limited <= phase_clamped;
      tick_next     <= (phase_clamped == 5'd1);
      tick          <= 1'b0;
      sample_count  <= '0;
    end else begin
      cycle_phase   <= cycle_phase_next;
      phase_limited <= phase_clamped;
      tick_next     <= (cycle_phase_after == phase_limited);
      tick          <= tick_next;
      if (tick) sample_count <= sample_count + 32'd1;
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

  assign accept  = rising && (!accepted_once || holdoff_done);
  assign ignore  = rising && !accept;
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

  // accepted trigger and the count of the first tick after it
  always_ff @(posedge clk) begin
    if (rst) begin
      trig_accept     <= 1'b0;
      trig_base       <= '0;
      trig_phase      <= '0;
      trig_missing    <= 1'b0;
      trig_ignored    <= 1'b0;
      missing_pending <= 1'b0;
      ignored_pending <= 1'b0;
    end else begin
      trig_accept <= accept;

      // trig_accept is high in the next cycle t0, so look one cycle ahead for
      // the count and tick state of t0
      if (accept) begin
        trig_base    <= sample_count + 32'(tick) + 32'(tick_next) + 32'd1;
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
    end else begin
      if (ignore && ignored_edges != '1) ignored_edges <= ignored_edges + 32'd1;
      if (missing && missing_triggers != '1) missing_triggers <= missing_triggers + 32'd1;
    end
  end

endmodule
