module dbf_align_link (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  output logic        fifo_pop,
  input  logic        locked,

  input  logic        trig_accept,
  input  logic [15:0] base,
  input  logic        base_seen,
  input  logic [8:0]  since_base,
  input  logic [15:0] read_count,
  input  logic [15:0] rejoin_frames,
  input  logic        ack_ok,
  input  logic        force_drop,

  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [35:0] write_data,

  output logic        live,
  output logic        live_next,
  output logic        aligned,
  output logic        misaligned,
  output logic [8:0]  latency,

  output logic [7:0]  ack,
  output logic        status_valid,
  output logic [3:0]  status_index,
  output logic [15:0] status_word
);

  localparam logic [8:0] LATENCY_TOLERANCE = 9'd10;
  localparam logic [8:0] LATENCY_MAX       = 9'd280;
  localparam logic [5:0] SILENCE_LIMIT     = 6'd50;

  localparam logic [3:0] TAG_HEADER = 4'd1;
  localparam logic [3:0] TAG_SAMPLE = 4'd2;
  localparam logic [3:0] TAG_STATUS = 4'd3;

  typedef enum logic [2:0] {
    DOWN,
    LOCKED,
    MEASURE,
    PROVE,
    CANDIDATE,
    LIVE
  } state_t;

  state_t state, state_next;

  // fifo entry register
  logic        entry_valid;
  logic [35:0] entry;

  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk) begin
    if (rst) entry_valid <= 1'b0;
    else entry_valid <= fifo_valid;
    entry <= fifo_data;
  end

  logic        header, sample, status, flagged;
  logic [15:0] index;

  assign header  = entry_valid && entry[35:32] == TAG_HEADER;
  assign sample  = entry_valid && entry[35:32] == TAG_SAMPLE;
  assign status  = entry_valid && entry[35:32] == TAG_STATUS;
  assign index   = entry[31:16];
  assign flagged = header && entry[15];

  // frame continuity and silence
  logic [15:0] last_index;
  logic        have_last, contiguous;
  logic [5:0]  silence;
  logic        silent;

  assign contiguous = have_last && index == last_index + 16'd1;
  assign silent     = silence > SILENCE_LIMIT;

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      have_last <= 1'b0;
      silence   <= '0;
    end else begin
      if (header) begin
        last_index <= index;
        have_last  <= 1'b1;
      end
      if (header) silence <= '0;
      else if (!silent) silence <= silence + 6'd1;
    end
  end

  // trigger latency check
  logic [15:0] offset, offset_new;
  logic [8:0]  latency_low, latency_high;
  logic        check_pending, in_range, in_window, overdue, measure_ok, measure_overdue;

  assign offset_new      = base - index;
  assign in_range        = base_seen && since_base <= LATENCY_MAX;
  assign in_window       = base_seen && since_base >= latency_low && since_base <= latency_high;
  assign overdue         = base_seen && since_base > latency_high;
  assign measure_ok      = flagged && in_range;
  assign measure_overdue = base_seen && since_base > LATENCY_MAX;

  logic [15:0] clean_count;
  logic        clean_done;

  assign clean_done = clean_count >= rejoin_frames;

  logic check_now, check_pass, check_fail;

  assign check_now  = check_pending && !trig_accept && (flagged || overdue);
  assign check_pass = check_now && flagged && in_window;
  assign check_fail = check_now && !check_pass;

  logic remeasure, restart_clean;

  always_comb begin
    state_next    = state;
    remeasure     = 1'b0;
    restart_clean = 1'b0;

    if (!locked) begin
      state_next = DOWN;
    end else if (force_drop && state > LOCKED) begin
      state_next = LOCKED;
    end else begin
      case (state)
        DOWN: state_next = LOCKED;

        LOCKED: if (trig_accept) state_next = MEASURE;

        MEASURE: begin
          if (trig_accept) state_next = MEASURE;
          else if (measure_ok) begin
            state_next = PROVE;
            remeasure  = 1'b1;
          end else if (measure_overdue) state_next = LOCKED;
        end

        PROVE, CANDIDATE: begin
          if (silent) state_next = LOCKED;
          else if (trig_accept && state == CANDIDATE && ack_ok) state_next = LIVE;
          else if (check_pass && clean_done) state_next = CANDIDATE;
          else if (check_fail && measure_ok) begin
            state_next = PROVE;
            remeasure  = 1'b1;
          end else if (check_fail) state_next = LOCKED;
          else if (header && !contiguous) begin
            state_next    = PROVE;
            restart_clean = 1'b1;
          end
        end

        LIVE: if (silent || check_fail) state_next = LOCKED;

        default: state_next = DOWN;
      endcase
    end
  end

  assign misaligned = state == LIVE && check_fail && locked && !force_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= DOWN;
      check_pending <= 1'b0;
      clean_count   <= '0;
      offset        <= '0;
      latency       <= '0;
      latency_low   <= '0;
      latency_high  <= '0;
    end else begin
      state <= state_next;

      if (trig_accept && state_next >= PROVE) check_pending <= 1'b1;
      else if (check_now || state_next < PROVE) check_pending <= 1'b0;

      if (remeasure) begin
        offset       <= offset_new;
        latency      <= since_base;
        latency_low  <= (since_base > LATENCY_TOLERANCE) ? since_base - LATENCY_TOLERANCE : '0;
        latency_high <= since_base + LATENCY_TOLERANCE;
      end

      if (remeasure || restart_clean) clean_count <= '0;
      else if (header && contiguous && clean_count != '1) clean_count <= clean_count + 16'd1;
    end
  end

  assign live      = state == LIVE;
  assign live_next = state_next == LIVE;
  assign aligned   = state == CANDIDATE || state == LIVE;

  // de-skew write
  logic [15:0] frame_count;
  logic [2:0]  channel;
  logic        frame_write;
  logic [15:0] lead;
  logic        lead_ok;

  assign lead    = frame_count - read_count;
  assign lead_ok = lead[15:6] == '0 && lead[5:0] != '0 && lead[5:0] != '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_write  <= 1'b0;
      write_enable <= 1'b0;
      channel      <= '0;
    end else begin
      if (header) begin
        frame_count <= index + (remeasure ? offset_new : offset);
        frame_write <= state_next >= PROVE;
        channel     <= '0;
      end else if (sample) begin
        channel <= channel + 3'd1;
      end

      write_enable  <= sample && frame_write && lead_ok;
      write_address <= {frame_count[5:0], channel};
      write_data    <= {1'b1, frame_count[8:6], entry[31:0]};
    end
  end

  // receiver dwell acknowledge and status words
  always_ff @(posedge clk) begin
    if (rst) begin
      ack          <= '0;
      status_valid <= 1'b0;
      status_index <= '0;
      status_word  <= '0;
    end else begin
      status_valid <= status;
      if (header) begin
        ack          <= entry[7:0];
        status_index <= entry[11:8];
      end
      if (status) status_word <= entry[15:0];
    end
  end

endmodule
