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
  input  logic        rephase,
  input  logic        relearn,
  input  logic [5:0]  shift,
  input  logic [2:0]  dwell_tag,

  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [35:0] write_data,

  output logic        live,
  output logic        live_next,
  output logic        aligned,
  output logic        misaligned,
  output logic        dwell_mismatch,
  output logic [8:0]  latency,

  output logic        ack_valid,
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
    MEASURING,
    CHECKING,
    CANDIDATE,
    LIVE,
    LEAVING
  } state_t;

  state_t state, state_next;

  // fifo entry register, with the latency flags of the pop cycle
  logic [31:0] entry;
  logic [8:0]  latency_low, latency_high, entry_since;
  logic        in_range, in_window, overdue, measure_overdue;

  assign fifo_pop = fifo_valid;

  logic header, sample, status, flagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      header          <= 1'b0;
      sample          <= 1'b0;
      status          <= 1'b0;
      flagged         <= 1'b0;
      in_range        <= 1'b0;
      in_window       <= 1'b0;
      overdue         <= 1'b0;
      measure_overdue <= 1'b0;
    end else begin
      header          <= fifo_valid && fifo_data[35:32] == TAG_HEADER;
      sample          <= fifo_valid && fifo_data[35:32] == TAG_SAMPLE;
      status          <= fifo_valid && fifo_data[35:32] == TAG_STATUS;
      flagged         <= fifo_valid && fifo_data[35:32] == TAG_HEADER && fifo_data[15];
      in_range        <= !trig_accept && base_seen && since_base <= LATENCY_MAX;
      in_window       <= !trig_accept && base_seen && since_base >= latency_low && since_base <= latency_high;
      overdue         <= !trig_accept && base_seen && since_base > latency_high;
      measure_overdue <= !trig_accept && base_seen && since_base > LATENCY_MAX;
    end
    entry       <= fifo_data[31:0];
    entry_since <= since_base;
  end

  logic [15:0] index;

  assign index = entry[31:16];

  // frame continuity and silence
  logic [15:0] next_index;
  logic        have_last, contiguous;
  logic [5:0]  silence;
  logic        silent;

  assign contiguous = have_last && index == next_index;

  // silent is the registered form of silence > SILENCE_LIMIT, to keep the
  // compare off the state logic
  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      have_last <= 1'b0;
      silence   <= '0;
      silent    <= 1'b0;
    end else begin
      if (header) begin
        next_index <= index + 16'd1;
        have_last  <= 1'b1;
      end
      if (header) silence <= '0;
      else if (!silent) silence <= silence + 6'd1;
      silent <= !header && silence >= SILENCE_LIMIT;
    end
  end

  // trigger latency check
  logic [15:0] offset;
  logic [8:0]  measured;
  logic        check_pending, relearn_pending, measure_ok, load_latency;

  assign measure_ok = flagged && in_range;

  logic [15:0] clean_count;
  logic        clean_done, clean_restart, clean_step;

  always_ff @(posedge clk) begin
    clean_done <= clean_count >= rejoin_frames;
  end

  logic check_now, check_pass, check_fail, relatch;

  assign check_now  = check_pending && !trig_accept && (flagged || overdue);
  assign check_pass = check_now && flagged && in_window;
  assign check_fail = check_now && !check_pass;
  assign relatch    = check_pass && relearn_pending;

  // a live link must run the dwell in force
  logic dwell_fail;

  assign dwell_fail = check_now && flagged && state == LIVE && entry[14:12] != dwell_tag;

  logic remeasure, restart_clean, armed, armed_next;

  always_comb begin
    state_next    = state;
    armed_next    = armed;
    remeasure     = 1'b0;
    restart_clean = 1'b0;

    if (!locked || (rephase && state != DOWN)) begin
      state_next = DOWN;
    end else if (force_drop && state == LIVE) begin
      state_next = LEAVING;
    end else if (force_drop && state != DOWN) begin
      state_next = DOWN;
    end else begin
      case (state)
        DOWN: begin
          state_next = MEASURING;
          armed_next = 1'b0;
        end

        MEASURING: begin
          if (trig_accept) armed_next = 1'b1;
          else if (armed && measure_ok) begin
            state_next = CHECKING;
            remeasure  = 1'b1;
          end else if (measure_overdue) armed_next = 1'b0;
        end

        CHECKING, CANDIDATE: begin
          if (silent) state_next = DOWN;
          else if (trig_accept && state == CANDIDATE && ack_ok) state_next = LIVE;
          else if (check_pass && clean_done) state_next = CANDIDATE;
          else if (check_fail && measure_ok) begin
            state_next = CHECKING;
            remeasure  = 1'b1;
          end else if (check_fail) state_next = DOWN;
          else if (header && !contiguous) begin
            state_next    = CHECKING;
            restart_clean = 1'b1;
          end
        end

        LIVE: if (silent || check_fail || dwell_fail) state_next = DOWN;

        // a link dropped at a trigger still writes the frames of the line before, up to its flagged header
        LEAVING: if (silent || check_now) state_next = DOWN;

        default: state_next = DOWN;
      endcase
    end
  end

  assign misaligned     = state == LIVE && check_fail && locked && !force_drop && !rephase;
  assign dwell_mismatch = dwell_fail && !check_fail && locked && !force_drop && !rephase;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= DOWN;
      armed         <= 1'b0;
      check_pending   <= 1'b0;
      relearn_pending <= 1'b0;
      load_latency    <= 1'b0;
      measured        <= '0;
      clean_count   <= '0;
      clean_restart <= 1'b0;
      clean_step    <= 1'b0;
      offset        <= '0;
      latency       <= '0;
      latency_low   <= '0;
      latency_high  <= '0;
    end else begin
      state <= state_next;
      armed <= armed_next;

      if (trig_accept && state_next >= CHECKING) check_pending <= 1'b1;
      else if (check_now || state_next < CHECKING) check_pending <= 1'b0;

      if (trig_accept && state_next >= CHECKING) relearn_pending <= relearn;
      else if (check_now || state_next < CHECKING) relearn_pending <= 1'b0;

      // a placement after a return to automatic moves the tick by the shift the timebase
      // reports, so the latency moves with it, and the next flagged header is checked
      // against that and then taken as the new latency. A measured latency is loaded a
      // cycle after its header, to keep the state logic off these enables
      if (remeasure) offset <= base - index;
      load_latency <= remeasure || relatch;
      measured     <= entry_since;
      if (load_latency) begin
        latency      <= measured;
        latency_low  <= (measured > LATENCY_TOLERANCE) ? measured - LATENCY_TOLERANCE : '0;
        latency_high <= measured + LATENCY_TOLERANCE;
      end else if (trig_accept && relearn && state >= CHECKING) begin
        latency      <= latency + 9'(signed'(shift));
        latency_low  <= latency_low + 9'(signed'(shift));
        latency_high <= latency_high + 9'(signed'(shift));
      end

      clean_restart <= remeasure || restart_clean;
      clean_step    <= header && contiguous;
      if (clean_restart) clean_count <= '0;
      else if (clean_step && clean_count != '1) clean_count <= clean_count + 16'd1;
    end
  end

  assign live      = state == LIVE;
  assign live_next = state_next == LIVE;
  assign aligned   = state == CANDIDATE || state == LIVE;

  // de-skew write
  // the fifo hands over only the head of a frame if the forwarded clock stops while the frame
  // is published, so the samples are held until the status entry and written all or none
  logic [15:0] frame_count;
  logic [3:0]  received;
  logic        frame_write;
  logic [31:0] staged [8];
  logic [15:0] lead;
  logic        lead_ok, complete;

  assign lead     = frame_count - read_count;
  assign lead_ok  = lead[15:6] == '0 && lead[5:0] != '0 && lead[5:0] != '1;
  assign complete = status && frame_write && received == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_write <= 1'b0;
      received    <= '0;
    end else if (header) begin
      frame_count <= remeasure ? base : index + offset;
      frame_write <= state_next >= CHECKING;
      received    <= '0;
    end else if (sample && received != 4'd9) begin
      received <= received + 4'd1;
    end
    if (sample && !received[3]) staged[received[2:0]] <= entry;
  end

  // write-out, one cycle ahead of the next frame's samples
  logic [8:0]  out_count;
  logic [2:0]  out_channel;
  logic        out_active, out_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_active   <= 1'b0;
      out_write    <= 1'b0;
      out_channel  <= '0;
      write_enable <= 1'b0;
    end else begin
      if (complete) begin
        out_active  <= 1'b1;
        out_write   <= lead_ok;
        out_count   <= frame_count[8:0];
        out_channel <= '0;
      end else if (out_active) begin
        out_channel <= out_channel + 3'd1;
        if (out_channel == 3'd7) out_active <= 1'b0;
      end

      write_enable <= out_active && out_write;
    end
    write_address <= {out_count[5:0], out_channel};
    write_data    <= {1'b1, out_count[8:6], staged[out_channel]};
  end

  // receiver dwell acknowledge and status words, the acknowledgement forgotten out of lock
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid    <= 1'b0;
      ack          <= '0;
      status_valid <= 1'b0;
      status_index <= '0;
      status_word  <= '0;
    end else begin
      ack_valid    <= header && locked;
      status_valid <= status && locked;
      if (!locked) ack <= '0;
      else if (header) ack <= entry[7:0];
      if (header) status_index <= entry[11:8];
      if (status) status_word <= entry[15:0];
    end
  end

endmodule
