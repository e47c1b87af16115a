module dbf_capture #(
  parameter int MEMORY_RECORDS = 4194304
) (
  input  logic               clk_proc,
  input  logic               rst_proc,
  input  logic               clk_sdram,
  input  logic               rst_sdram,

  // registers
  input  logic               xreg_req,
  input  logic               xreg_we,
  input  logic [7:0]         xreg_addr,
  input  logic [31:0]        xreg_wdata,
  output logic               xreg_ack,
  output logic [31:0]        xreg_rdata,
  output logic [1:0]         xreg_status,

  // element buses
  input  logic               ebh_valid,
  input  logic [3:0]         ebh_index,
  input  logic [15:0]        ebh_i,
  input  logic [15:0]        ebh_q,
  input  logic [8:0]         ebh_addr,
  input  logic               ebv_valid,
  input  logic [3:0]         ebv_index,
  input  logic [15:0]        ebv_i,
  input  logic [15:0]        ebv_q,
  input  logic [8:0]         ebv_addr,

  // beam taps
  input  logic               bth_valid,
  input  logic [2:0]         bth_beam,
  input  logic [8:0]         bth_addr,
  input  logic [31:0]        bth_data,
  input  logic               btv_valid,
  input  logic [2:0]         btv_beam,
  input  logic [8:0]         btv_addr,
  input  logic [31:0]        btv_data,

  // gate frame streams
  input  logic               fbh_valid,
  input  logic               fbh_first,
  input  logic [15:0]        fbh_data,
  input  logic               fbv_valid,
  input  logic               fbv_first,
  input  logic [15:0]        fbv_data,

  // line events
  input  logic               line_start,
  input  dbf_pkg::line_ctx_t line_ctx,
  input  logic [31:0]        line_sample,
  input  logic               line_trigger,
  input  logic               line_end_valid,
  input  logic [3:0]         line_end_mask,
  input  logic [15:0]        line_end_flags,

  output logic               capture_armed,

  // sdram write port, clk_sdram
  output logic               wr_req,
  output logic [21:0]        wr_addr,
  output logic [7:0]         wr_mask,
  input  logic               wr_ack,
  input  logic               wr_pop,
  output logic [31:0]        wr_data
);

  import dbf_pkg::*;

  localparam int LENGTH_MAX = 1249;

  logic clk, rst;

  assign clk = clk_proc;
  assign rst = rst_proc;

  // registers
  logic             arm_write, stop_write;
  logic             ring_mode, wait_trigger;
  logic [7:0][5:0]  taps_reg;
  logic [10:0]      length_reg;
  logic [16:0]      stop_dwell;
  logic [15:0]      post_lines;

  logic             armed, running, accepting, stopped, wrapped, lost_any;
  logic [21:0]      write_pointer;
  logic [31:0]      lines_queued, lost_count;
  logic             fifo_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      xreg_ack     <= 1'b0;
      xreg_rdata   <= '0;
      xreg_status  <= BUS_OK;
      arm_write    <= 1'b0;
      stop_write   <= 1'b0;
      ring_mode    <= 1'b0;
      wait_trigger <= 1'b0;
      taps_reg     <= {6'd7, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0};
      length_reg   <= 11'(LENGTH_MAX);
      stop_dwell   <= '0;
      post_lines   <= '0;
    end else begin
      xreg_ack   <= xreg_req;
      arm_write  <= 1'b0;
      stop_write <= 1'b0;
      if (xreg_req) begin
        xreg_rdata  <= '0;
        xreg_status <= BUS_OK;
        case (xreg_addr)
          8'h00: begin
            xreg_rdata <= {28'd0, wait_trigger, 1'b0, ring_mode, armed || running};
            if (xreg_we) begin
              arm_write    <= xreg_wdata[0];
              ring_mode    <= xreg_wdata[1];
              stop_write   <= xreg_wdata[2];
              wait_trigger <= xreg_wdata[3];
            end
          end
          8'h01: begin
            xreg_rdata <= {2'd0, taps_reg[3], 2'd0, taps_reg[2], 2'd0, taps_reg[1], 2'd0, taps_reg[0]};
            if (xreg_we) taps_reg[3:0] <= {xreg_wdata[29:24], xreg_wdata[21:16], xreg_wdata[13:8], xreg_wdata[5:0]};
          end
          8'h02: begin
            xreg_rdata <= {2'd0, taps_reg[7], 2'd0, taps_reg[6], 2'd0, taps_reg[5], 2'd0, taps_reg[4]};
            if (xreg_we) taps_reg[7:4] <= {xreg_wdata[29:24], xreg_wdata[21:16], xreg_wdata[13:8], xreg_wdata[5:0]};
          end
          8'h03: begin
            xreg_rdata <= {21'd0, length_reg};
            if (xreg_we) length_reg <= xreg_wdata[10:0];
          end
          8'h04: begin
            xreg_rdata <= {15'd0, stop_dwell};
            if (xreg_we) stop_dwell <= xreg_wdata[16:0];
          end
          8'h05: begin
            xreg_rdata <= {16'd0, post_lines};
            if (xreg_we) post_lines <= xreg_wdata[15:0];
          end
          8'h06: begin
            xreg_rdata <= {26'd0, fifo_ready, lost_any, wrapped, stopped, running, armed};
            if (xreg_we) xreg_status <= BUS_DECODE_ERROR;
          end
          8'h07: begin
            xreg_rdata <= {10'd0, write_pointer};
            if (xreg_we) xreg_status <= BUS_DECODE_ERROR;
          end
          8'h08: begin
            xreg_rdata <= lines_queued;
            if (xreg_we) xreg_status <= BUS_DECODE_ERROR;
          end
          8'h09: begin
            xreg_rdata <= lost_count;
            if (xreg_we) xreg_status <= BUS_DECODE_ERROR;
          end
          default: xreg_status <= BUS_DECODE_ERROR;
        endcase
      end
    end
  end

  // from a register, because armed falls as running rises and their OR would glitch into the sdram synchronizer
  always_ff @(posedge clk) begin
    if (rst) capture_armed <= 1'b0;
    else     capture_armed <= armed || running;
  end

  // settings of the capture in progress
  logic [7:0][5:0] taps;
  logic [10:0]     length;
  logic [10:0]     region;
  logic            ring;
  logic [7:0]      sample_slots, gate_slots;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sample_slots[s] = taps[s] < 6'd48;
      gate_slots[s]   = taps[s] >= 6'd48;
    end
  end

  assign region = length + 11'd1;

  // lines in flight, at most two
  typedef struct packed {
    logic        busy;
    logic        captured;
    logic        marked;
    logic        end_seen;
    logic        frames_seen;
    logic        frames_done;
    logic        samples_done;
    logic        cut;
    logic [21:0] base;
    logic [31:0] offset;
    logic [31:0] prt_count;
    logic [15:0] dwell;
    logic [31:0] sample;
    logic [3:0]  start_mask;
    logic [3:0]  end_mask;
    logic [15:0] end_flags;
  } line_t;

  line_t line [2];
  logic  newest, end_next, frame_next, frame_line;

  // tap collection
  logic        sample_done, gate_done, frame_start, frame_end;
  logic [8:0]  sample_addr;
  logic [9:0]  gate_number;
  logic [5:0]  rd_tap;
  logic [1:0]  rd_bank;
  logic [31:0] tap_word;

  dbf_capture_taps u_taps (
    .clk, .rst,
    .ebh_valid, .ebh_index, .ebh_i, .ebh_q, .ebh_addr,
    .ebv_valid, .ebv_index, .ebv_i, .ebv_q, .ebv_addr,
    .bth_valid, .bth_beam, .bth_addr, .bth_data,
    .btv_valid, .btv_beam, .btv_addr, .btv_data,
    .fbh_valid, .fbh_first, .fbh_data,
    .fbv_valid, .fbv_first, .fbv_data,
    .sample_done, .sample_addr, .gate_done, .gate_number, .frame_start, .frame_end,
    .rd_tap, .rd_bank, .rd_data(tap_word)
  );

  logic        start_now, take_line, stop_here, fits;
  logic [21:0] next_base, line_base;
  logic [31:0] next_offset;
  logic        stop_pending;
  logic [15:0] post_left;
  logic [10:0] length_now;

  // line events take one register stage, and the region checks are kept ready in registers,
  // because line starts are thousands of cycles apart
  logic        new_line, new_trigger, new_stop_dwell;
  line_ctx_t   new_ctx;
  logic [31:0] new_sample;
  logic [10:0] length_set;
  logic        fits_start, fits_next;

  always_ff @(posedge clk) begin
    if (rst) new_line <= 1'b0;
    else new_line <= line_start;
    new_trigger    <= line_trigger;
    new_ctx        <= line_ctx;
    new_sample     <= line_sample;
    new_stop_dwell <= stop_dwell[16] && line_ctx.dwell == stop_dwell[15:0];
    length_set     <= (length_reg == '0) ? 11'd1 : (length_reg > 11'(LENGTH_MAX)) ? 11'(LENGTH_MAX) : length_reg;
    fits_start     <= 23'(length_set) + 23'd1 <= 23'(MEMORY_RECORDS);
    fits_next      <= 23'(next_base) + 23'(length) + 23'd1 <= 23'(MEMORY_RECORDS);
  end

  // line start decision

  assign length_now = armed ? length_set : length;
  assign start_now  = new_line && armed && (!wait_trigger || new_trigger);
  always_ff @(posedge clk) stop_here <= stop_pending && post_left == '0;
  assign fits       = start_now ? fits_start : fits_next;
  assign take_line  = new_line && (start_now || (running && accepting && !stop_here))
                      && (fits || (start_now ? ring_mode : ring));
  assign line_base  = fits && !start_now ? next_base : '0;

  // burst requests
  typedef struct packed {
    logic        valid;
    logic [21:0] addr;
    logic [7:0]  mask;
    logic [1:0]  bank;
  } request_t;

  request_t sample_request, gate_request;
  logic     marker_request;
  logic     marker_line, marker_loss;
  logic     drop, marker_taken, lost_flag;

  // sample stream: the newest line whose sample B has reached the taps owns the stream
  logic        stream_line, stream_run;
  logic [10:0] stream_m;
  logic        stream_end, stream_last;

  // the gate number holds from its frame header, well before the gate is complete
  logic gate_in_range;

  always_ff @(posedge clk) gate_in_range <= 11'(gate_number) < length;

  // samples are 20 cycles apart, so the end checks of the stream can lag it by a cycle
  always_ff @(posedge clk) begin
    stream_end  <= stream_m == length;
    stream_last <= stream_m + 11'd1 == length;
  end
  logic [1:0]  start_match, sample_equal;

  // the address compare is registered ahead of sample_done, on the line sample of the next cycle
  always_ff @(posedge clk)
    for (int j = 0; j < 2; j++)
      sample_equal[j] <= (new_line && newest == 1'(j) ? new_sample[8:0] : line[j].sample[8:0]) == sample_addr;

  always_comb begin
    for (int j = 0; j < 2; j++)
      start_match[j] = line[j].busy && !line[j].samples_done && !(stream_run && stream_line == 1'(j))
                       && sample_equal[j] && !line[j].cut;
  end

  // a line is ready for its marker once its line end, line-end frame and sample stream are in;
  // the check is registered and taken again with the marked and busy bits of the cycle
  logic [1:0] ready_seen, line_ready, marker_claim;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++)
      ready_seen[j] <= line[j].end_seen && line[j].frames_done && line[j].samples_done
                       && !(new_line && newest == 1'(j));
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      line_ready[j]   = ready_seen[j] && line[j].busy && !line[j].marked;
      marker_claim[j] = line_ready[j] && line[j].captured;
    end
  end

  // serializer and fifo state
  logic [1:0] sample_bank;
  logic       lost_extra, sample_new, gate_new;
  logic [7:0] sample_mask;
  logic        take_sample, take_gate, marker_finish;
  logic        serial_busy, serial_gate, serial_marker, serial_line;
  logic [7:0]  serial_left;
  logic [1:0]  serial_bank;
  logic [2:0]  serial_slot;
  logic [8:0]  fifo_room;
  logic        room_ok;
  logic        fifo_wr, fifo_commit;
  logic [35:0] fifo_data;

  // main control
  logic       serial_idle;
  logic       stream_emit;
  logic [10:0] emit_m;
  logic       emit_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed          <= 1'b0;
      running        <= 1'b0;
      accepting      <= 1'b0;
      stopped        <= 1'b0;
      wrapped        <= 1'b0;
      lost_any       <= 1'b0;
      write_pointer  <= '0;
      lines_queued   <= '0;
      lost_count     <= '0;
      stop_pending   <= 1'b0;
      post_left      <= '0;
      next_base      <= '0;
      next_offset    <= '0;
      taps           <= '0;
      length         <= 11'd1;
      ring           <= 1'b0;
      for (int j = 0; j < 2; j++) line[j] <= '0;
      newest         <= 1'b0;
      end_next       <= 1'b0;
      frame_next     <= 1'b0;
      frame_line     <= 1'b0;
      stream_line    <= 1'b0;
      stream_run     <= 1'b0;
      stream_m       <= '0;
      stream_emit    <= 1'b0;
      emit_m         <= '0;
      emit_line      <= 1'b0;
      sample_request <= '0;
      gate_request   <= '0;
      marker_request <= 1'b0;
      marker_line    <= 1'b0;
      marker_loss    <= 1'b0;
      lost_flag      <= 1'b0;
    end else begin
      // arm and stop
      if (arm_write && !armed && !running) begin
        armed         <= 1'b1;
        stopped       <= 1'b0;
        wrapped       <= 1'b0;
        lost_any      <= 1'b0;
        write_pointer <= '0;
        lines_queued  <= '0;
        lost_count    <= '0;
        lost_flag     <= 1'b0;
      end
      if (stop_write && armed) begin
        armed   <= 1'b0;
        stopped <= 1'b1;
      end
      if (stop_write && running && !stop_pending) begin
        stop_pending <= 1'b1;
        post_left    <= post_lines;
      end

      // line start
      if (new_line) begin
        line[newest]            <= '0;
        line[newest].busy       <= 1'b1;
        line[newest].captured   <= take_line;
        line[newest].base       <= line_base;
        line[newest].offset     <= start_now ? '0 : next_offset;
        line[newest].prt_count  <= new_ctx.prt_count;
        line[newest].dwell      <= new_ctx.dwell;
        line[newest].sample     <= new_sample;
        line[newest].start_mask <= new_ctx.link_mask;
        newest                  <= ~newest;

        if (start_now) begin
          armed        <= 1'b0;
          running      <= 1'b1;
          accepting    <= 1'b1;
          taps         <= taps_reg;
          length       <= length_now;
          ring         <= ring_mode;
          stop_pending <= 1'b0;
        end

        if (take_line) begin
          next_base   <= line_base + 22'(length_now) + 22'd1;
          next_offset <= (start_now ? '0 : next_offset) + 32'(length_now) + 32'd1;
          if (!fits) wrapped <= 1'b1;
          if (stop_pending && !start_now) post_left <= post_left - 16'd1;
          if ((start_now ? ring_mode : ring) && new_stop_dwell
              && (start_now || !stop_pending)) begin
            stop_pending <= 1'b1;
            post_left    <= post_lines;
          end
        end else if (running && accepting) begin
          accepting <= 1'b0;
        end
      end

      // line end values, in line order
      if (line_end_valid) begin
        line[end_next].end_seen  <= 1'b1;
        line[end_next].end_mask  <= line_end_mask;
        line[end_next].end_flags <= line_end_flags;
        end_next                 <= ~end_next;
      end

      // gate frames, in line order
      if (frame_start) begin
        line[frame_next].frames_seen <= 1'b1;
        frame_line                   <= frame_next;
        frame_next                   <= ~frame_next;
      end
      if (frame_end) line[frame_line].frames_done <= 1'b1;

      // sample stream
      stream_emit <= 1'b0;
      if (sample_done) begin
        if (start_match != '0) begin
          if (stream_run && !stream_end) begin
            line[stream_line].cut          <= 1'b1;
            line[stream_line].samples_done <= 1'b1;
          end
          stream_line <= start_match[1];
          stream_run  <= 1'b1;
          stream_m    <= 11'd1;
          stream_emit <= 1'b1;
          emit_m      <= '0;
          emit_line   <= start_match[1];
          if (length == 11'd1) line[start_match[1]].samples_done <= 1'b1;
        end else if (stream_run && !stream_end) begin
          stream_m    <= stream_m + 11'd1;
          stream_emit <= 1'b1;
          emit_m      <= stream_m;
          emit_line   <= stream_line;
          if (stream_last) line[stream_line].samples_done <= 1'b1;
        end else begin
          stream_run <= 1'b0;
        end
      end

      // requests; a request still waiting when the next one comes is lost
      if (sample_new) begin
        sample_request.valid <= 1'b1;
        sample_request.addr  <= line[emit_line].base + 22'd1 + 22'(emit_m);
        sample_request.mask  <= sample_mask;
        sample_request.bank  <= sample_bank;
      end else if (take_sample) begin
        sample_request.valid <= 1'b0;
      end

      if (gate_new) begin
        gate_request.valid <= 1'b1;
        gate_request.addr  <= line[frame_line].base + 22'd1 + 22'(gate_number);
        gate_request.mask  <= gate_slots;
        gate_request.bank  <= {1'b0, gate_number[0]};
      end else if (take_gate) begin
        gate_request.valid <= 1'b0;
      end

      // marker once the line end, the line-end frame and the sample stream are all in
      if (marker_taken) begin
        marker_request <= 1'b0;
        marker_loss    <= lost_flag;
        if (!room_ok) line[marker_line].busy <= 1'b0;
      end
      for (int j = 0; j < 2; j++) begin
        if (line_ready[j] && !line[j].captured) line[j].busy <= 1'b0;
      end
      if (marker_claim != '0 && (!marker_request || marker_taken)) begin
        line[marker_claim[1] && !marker_claim[0]].marked <= 1'b1;
        marker_request <= 1'b1;
        marker_line    <= marker_claim[1] && !marker_claim[0];
      end
      if (marker_finish) begin
        line[serial_line].busy <= 1'b0;
        write_pointer          <= line[serial_line].base + 22'(region);
        lines_queued           <= lines_queued + 32'd1;
      end

      // end of the capture once no captured line is left
      if (running && !accepting && !(line[0].busy && line[0].captured) && !(line[1].busy && line[1].captured)) begin
        running <= 1'b0;
        stopped <= 1'b1;
      end

      // loss
      if (drop || lost_extra) begin
        lost_any  <= 1'b1;
        lost_flag <= 1'b1;
        if (lost_count != '1) lost_count <= lost_count + 32'd1;
      end else if (marker_taken && !drop) begin
        lost_flag <= 1'b0;
      end
    end
  end

  // the sample bank of a stream emission is that of the sample that caused it
  always_ff @(posedge clk) sample_bank <= sample_addr[1:0];

  // a request overwritten before the serializer took it is lost too

  assign sample_mask = sample_slots | (emit_m >= 11'(N_GATES) ? gate_slots : 8'd0);
  assign sample_new  = stream_emit && line[emit_line].captured && sample_mask != '0;
  assign gate_new    = gate_done && line[frame_line].captured && line[frame_line].frames_seen
                       && !line[frame_line].frames_done && gate_slots != '0 && gate_in_range;
  assign lost_extra  = (sample_new && sample_request.valid && !take_sample)
                       || (gate_new && gate_request.valid && !take_gate);

  // serializer: header word, then the masked words of the record, lowest slot first

  // six words of the burst before may still be on their way into the registered room check
  always_ff @(posedge clk) room_ok <= fifo_ready && fifo_room >= 9'd15;
  assign serial_idle   = !serial_busy;
  assign take_gate     = serial_idle && gate_request.valid;
  assign take_sample   = serial_idle && !gate_request.valid && sample_request.valid;
  assign marker_taken  = serial_idle && !gate_request.valid && !sample_request.valid && marker_request;
  assign drop          = (take_gate || take_sample || marker_taken) && !room_ok;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    for (int s = 0; s < 8; s++) if (bits[s]) return 3'(s);
    return 3'd0;
  endfunction

  // the slot in hand is a register, so each step decodes one slot and encodes the next
  logic [7:0] left_next, take_mask;

  assign left_next = serial_left & ~(8'd1 << serial_slot);
  assign take_mask = take_gate ? gate_request.mask : take_sample ? sample_request.mask : 8'hFF;

  // marker fields are copied when the marker is taken
  line_t mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_busy    <= 1'b0;
      serial_gate    <= 1'b0;
      serial_marker  <= 1'b0;
      serial_line    <= 1'b0;
      serial_left    <= '0;
      marker_finish  <= 1'b0;
    end else begin
      marker_finish <= 1'b0;
      if (serial_idle) begin
        if (take_gate || take_sample || marker_taken) begin
          serial_busy   <= room_ok;
          serial_gate   <= take_gate;
          serial_marker <= marker_taken;
          serial_line   <= marker_line;
          serial_bank   <= take_gate ? gate_request.bank : sample_request.bank;
          serial_left   <= take_mask;
          serial_slot   <= lowest(take_mask);
          mark          <= line[marker_line];
        end
      end else begin
        serial_left <= left_next;
        serial_slot <= lowest(left_next);
        if (left_next == '0) begin
          serial_busy   <= 1'b0;
          marker_finish <= serial_marker;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_tap  <= taps[serial_slot];
    rd_bank <= serial_bank;
  end

  // marker words
  logic [31:0] marker_word;

  always_ff @(posedge clk) begin
    case (serial_slot)
      3'd0: marker_word <= 32'hDBFC0000 | 32'(length);
      3'd1: marker_word <= mark.prt_count;
      3'd2: marker_word <= {16'd0, mark.dwell};
      3'd3: marker_word <= mark.sample;
      3'd4: marker_word <= {2'd0, taps[3], 2'd0, taps[2], 2'd0, taps[1], 2'd0, taps[0]};
      3'd5: marker_word <= {2'd0, taps[7], 2'd0, taps[6], 2'd0, taps[5], 2'd0, taps[4]};
      3'd6: marker_word <= {mark.end_flags, 6'd0, mark.cut, marker_loss, mark.end_mask, mark.start_mask};
      default: marker_word <= mark.offset;
    endcase
  end

  // fifo words, three cycles behind the slot choice to meet the tap memory read; the header
  // waits as long, so it never meets the last word of the burst before
  logic [2:0]  header_now, data_now, data_marker, data_zero, data_last;
  logic [2:0][30:0] header_word;
  logic [31:0] marker_word_2, marker_word_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_now <= '0;
      data_now   <= '0;
    end else begin
      header_now <= {header_now[1:0], serial_idle && (take_gate || take_sample || marker_taken) && room_ok};
      data_now   <= {data_now[1:0], serial_busy};
    end
    header_word   <= {header_word[1:0], marker_taken, take_mask,
                      take_gate ? gate_request.addr : take_sample ? sample_request.addr : line[marker_line].base};
    data_marker   <= {data_marker[1:0], serial_marker};
    data_zero     <= {data_zero[1:0], !serial_marker && !serial_gate && gate_slots[serial_slot]};
    data_last     <= {data_last[1:0], left_next == '0};
    marker_word_2 <= marker_word;
    marker_word_3 <= marker_word_2;
  end

  // one more register before the fifo memory, which lies on the far side of the unit
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr     <= 1'b0;
      fifo_commit <= 1'b0;
    end else begin
      fifo_wr     <= header_now[2] || data_now[2];
      fifo_commit <= data_now[2] && data_last[2];
    end
    fifo_data <= header_now[2] ? {1'b1, header_word[2][30], 4'd0, header_word[2][29:0]}
               : {4'd0, data_marker[2] ? marker_word_3 : data_zero[2] ? 32'd0 : tap_word};
  end

  // record fifo to the sdram domain
  logic        fifo_rd_valid, fifo_rd_pop, fifo_rd_ready;
  logic [35:0] fifo_rd_data;
  logic [10:0] room_full;

  dbf_capture_fifo #(.WIDTH(36), .BLOCKS(2)) u_fifo (
    .wr_clk(clk_proc), .wr_rst(rst_proc), .wr_en(fifo_wr), .wr_data(fifo_data), .wr_commit(fifo_commit),
    .wr_ready(fifo_ready), .wr_room(room_full),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_valid(fifo_rd_valid), .rd_data(fifo_rd_data),
    .rd_pop(fifo_rd_pop), .rd_ready(fifo_rd_ready), .rd_count()
  );

  assign fifo_room = room_full[10:9] != '0 ? 9'h1FF : room_full[8:0];

  dbf_capture_writer u_writer (
    .clk(clk_sdram), .rst(rst_sdram),
    .fifo_valid(fifo_rd_valid), .fifo_data(fifo_rd_data), .fifo_pop(fifo_rd_pop), .fifo_ready(fifo_rd_ready),
    .wr_req, .wr_addr, .wr_mask, .wr_ack, .wr_pop, .wr_data
  );

endmodule
