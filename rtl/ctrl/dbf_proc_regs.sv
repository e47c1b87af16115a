module dbf_proc_regs (
  input  logic             clk,
  input  logic             rst,

  // register bus, level handshake
  input  logic             pbus_req,
  input  logic             pbus_we,
  input  logic [23:0]      pbus_addr,
  input  logic [31:0]      pbus_wdata,
  output logic             pbus_ack,
  output logic [31:0]      pbus_rdata,
  output logic [1:0]       pbus_status,

  // control
  output logic             lines_enable,
  output logic             clear_counters,
  output logic [31:0]      trig_holdoff,
  output logic [31:0]      trig_missing_limit,
  output logic             phase_write,
  output logic             phase_fixed,
  output logic [4:0]       phase_value,
  output logic [15:0]      rejoin_frames,

  // built-in test
  output logic [4:0]       bit_pattern,
  output logic [31:0]      bit_period,

  // capture registers, answered outside
  output logic             xreg_req,
  output logic             xreg_we,
  output logic [7:0]       xreg_addr,
  output logic [31:0]      xreg_wdata,
  input  logic             xreg_ack,
  input  logic [31:0]      xreg_rdata,
  input  logic [1:0]       xreg_status,

  // dwell queue
  output logic [3:0][31:0] desc_words,
  output logic             desc_commit,
  input  logic             queue_full,
  input  logic [2:0]       queue_level,

  // host loads
  output logic             wt_we,
  output logic             wt_pol,
  output logic [11:0]      wt_addr,
  output logic [31:0]      wt_data,
  output logic             ref_we,
  output logic             ref_pol,
  output logic [11:0]      ref_addr,
  output logic [31:0]      ref_data,

  // receiver links
  output logic [3:0][27:0] rx_lane_delay,
  output logic [3:0]       rx_resync,
  output logic [3:0]       rx_delay_manual,
  input  logic [3:0][31:0] rx_status,
  input  logic [3:0][63:0] rx_eye,
  output logic             record_start,
  output logic [1:0]       record_link,
  output logic [3:0]       record_index,
  input  logic [15:0]      record_word,
  input  logic [3:0][15:0] records,

  // status sources
  input  logic [31:0]      prt_count,
  input  logic [31:0]      ignored_edges,
  input  logic [31:0]      missing_triggers,
  input  logic [3:0]       link_locked,
  input  logic [3:0]       link_aligned,
  input  logic [3:0]       line_mask,
  input  logic [3:0]       link_misaligned,
  input  logic [3:0]       link_dwell_fail,
  input  logic [3:0]       link_dropped,
  input  logic [3:0][8:0]  link_latency,
  input  logic [15:0]      dwell_in_force,
  input  logic [31:0]      underruns,
  input  logic [4:0]       trigger_phase,
  input  logic [4:0]       tick_phase,
  input  logic [15:0]      rephases
);

  import dbf_pkg::*;

  localparam logic [31:0] PROC_ID = 32'hDBF00001;

  logic [7:0]  page;
  logic [15:0] offset;
  logic        start;

  assign page   = pbus_addr[23:16];
  assign offset = pbus_addr[15:0];
  assign start  = pbus_req && !pbus_ack;

  // decode
  logic [31:0] read_value, read_value_next;
  logic        read_ok_next, write_ok_next, write_control_next, write_holdoff_next, write_missing_next;
  logic        write_phase_next, write_rejoin_next, write_stage_next, write_commit_next, write_weight_next;
  logic        write_reference_next, write_delay_next, write_link_control_next, write_bit_pattern_next;
  logic        write_bit_period_next, external_next, record_first_next;
  logic        read_ok, write_ok;
  logic        write_control, write_holdoff, write_missing, write_phase, write_rejoin;
  logic        write_stage, write_commit, write_weight, write_reference;
  logic        write_delay, write_link_control, write_bit_pattern, write_bit_period;
  logic        external, record_first;
  logic [1:0]  link;

  assign link         = page[1:0];
  assign record_link  = link;
  assign record_index = offset[3:0];

  always_comb begin
    read_value_next      = '0;
    read_ok_next         = 1'b0;
    write_ok_next        = 1'b0;
    write_control_next   = 1'b0;
    write_holdoff_next   = 1'b0;
    write_missing_next   = 1'b0;
    write_phase_next     = 1'b0;
    write_rejoin_next    = 1'b0;
    write_stage_next     = 1'b0;
    write_commit_next    = 1'b0;
    write_weight_next    = 1'b0;
    write_reference_next = 1'b0;
    write_delay_next     = 1'b0;
    write_link_control_next = 1'b0;
    write_bit_pattern_next  = 1'b0;
    write_bit_period_next   = 1'b0;
    external_next        = 1'b0;
    record_first_next    = 1'b0;

    case (page)
      8'h01: if (offset[15:8] == '0) begin
        case (offset[7:0])
          8'h00: begin read_ok_next = 1'b1; read_value_next = PROC_ID; end
          8'h01: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_control_next = 1'b1;
                       read_value_next = {31'b0, lines_enable}; end
          8'h02: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_holdoff_next = 1'b1;
                       read_value_next = trig_holdoff; end
          8'h03: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_missing_next = 1'b1;
                       read_value_next = trig_missing_limit; end
          8'h04: begin read_ok_next = 1'b1; read_value_next = {rephases, 10'b0, phase_fixed, tick_phase}; end
          8'h05: begin read_ok_next = 1'b1; read_value_next = prt_count; end
          8'h06: begin read_ok_next = 1'b1; read_value_next = ignored_edges; end
          8'h07: begin read_ok_next = 1'b1; read_value_next = missing_triggers; end
          8'h08: begin read_ok_next = 1'b1;
                       read_value_next = {8'b0, link_dropped, link_dwell_fail, link_misaligned, line_mask,
                                     link_aligned, link_locked}; end
          8'h09, 8'h0A, 8'h0B, 8'h0C: begin read_ok_next = 1'b1;
                       read_value_next = 32'(link_latency[offset[1:0] - 2'd1]); end
          8'h0D: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_rejoin_next = 1'b1;
                       read_value_next = 32'(rejoin_frames); end
          8'h10: begin read_ok_next = 1'b1;
                       read_value_next = {dwell_in_force, 12'b0, 1'b0, queue_level}; end
          8'h11: begin read_ok_next = 1'b1; read_value_next = underruns; end
          8'h12: begin read_ok_next = 1'b1; read_value_next = 32'(trigger_phase); end
          8'h13: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_phase_next = 1'b1;
                       read_value_next = {26'b0, phase_fixed, phase_value}; end
          default: ;
        endcase
      end

      8'h02, 8'h03: if (offset[15:12] == '0) begin write_ok_next = 1'b1; write_weight_next = 1'b1; end

      8'h04, 8'h05: if (offset[15:12] == '0) begin write_ok_next = 1'b1; write_reference_next = 1'b1; end

      8'h06: if (offset[15:4] == '0) begin
        case (offset[3:0])
          4'h0, 4'h1, 4'h2, 4'h3: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_stage_next = 1'b1;
                                        read_value_next = desc_words[offset[1:0]]; end
          // a commit into a full queue is refused with a decode error
          4'h4: begin write_ok_next = !queue_full; write_commit_next = 1'b1; end
          4'h5: begin read_ok_next = 1'b1; read_value_next = {27'b0, queue_full, 1'b0, queue_level}; end
          default: ;
        endcase
      end

      8'h07: external_next = offset[15:8] == '0;

      8'h08: if (offset[15:8] == '0) begin
        case (offset[7:0])
          8'h01: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_bit_pattern_next = 1'b1;
                       read_value_next = 32'(bit_pattern); end
          8'h02: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_bit_period_next = 1'b1;
                       read_value_next = bit_period; end
          default: ;
        endcase
      end

      8'h10, 8'h11, 8'h12, 8'h13: if (offset[15:5] == '0) begin
        if (offset[4]) begin
          read_ok_next      = 1'b1;
          read_value_next   = 32'(record_word);
          record_first_next = offset[3:0] == 4'd0;
        end else begin
          case (offset[3:0])
            4'd0: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_delay_next = 1'b1;
                        read_value_next = {1'b0, rx_lane_delay[link][27:21], 1'b0, rx_lane_delay[link][20:14],
                                      1'b0, rx_lane_delay[link][13:7], 1'b0, rx_lane_delay[link][6:0]}; end
            4'd1: begin read_ok_next = 1'b1; read_value_next = rx_status[link]; end
            4'd2: begin read_ok_next = 1'b1; write_ok_next = 1'b1; write_link_control_next = 1'b1;
                        read_value_next = {30'b0, rx_delay_manual[link], 1'b0}; end
            4'd3: begin read_ok_next = 1'b1; read_value_next = rx_eye[link][31:0]; end
            4'd4: begin read_ok_next = 1'b1; read_value_next = rx_eye[link][63:32]; end
            4'd5: begin read_ok_next = 1'b1; read_value_next = 32'(records[link]); end
            default: ;
          endcase
        end
      end

      default: ;
    endcase
  end


  // the bus fields are held for cycles before the synchronized request, so the decode is
  // registered and still valid when the request is seen
  always_ff @(posedge clk) begin
    read_value         <= read_value_next;
    read_ok            <= read_ok_next;
    write_ok           <= write_ok_next;
    write_control      <= write_control_next;
    write_holdoff      <= write_holdoff_next;
    write_missing      <= write_missing_next;
    write_phase        <= write_phase_next;
    write_rejoin       <= write_rejoin_next;
    write_stage        <= write_stage_next;
    write_commit       <= write_commit_next;
    write_weight       <= write_weight_next;
    write_reference    <= write_reference_next;
    write_delay        <= write_delay_next;
    write_link_control <= write_link_control_next;
    write_bit_pattern  <= write_bit_pattern_next;
    write_bit_period   <= write_bit_period_next;
    external           <= external_next;
    record_first       <= record_first_next;
  end

  // access and response
  logic do_write;

  assign do_write = start && !external && pbus_we && write_ok;

  // a read of health record word 0 makes words 1 to 15 return the same record
  assign record_start = start && !pbus_we && record_first;

  // capture accesses go out as one strobe and wait for the answer. A request withdrawn by
  // the host time-out drops its late answer, and no new strobe leaves until that has come
  logic sent, outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      xreg_req    <= 1'b0;
      xreg_we     <= 1'b0;
      sent        <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      xreg_req <= start && external && !sent && !outstanding;
      if (start && external && !sent && !outstanding) begin
        sent        <= 1'b1;
        outstanding <= 1'b1;
      end else begin
        if (xreg_ack) outstanding <= 1'b0;
        if (!pbus_req) sent <= 1'b0;
      end
    end
    if (start && external && !sent && !outstanding) begin
      xreg_we    <= pbus_we;
      xreg_addr  <= offset[7:0];
      xreg_wdata <= pbus_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pbus_ack    <= 1'b0;
      pbus_rdata  <= '0;
      pbus_status <= BUS_OK;
    end else if (start && !external) begin
      pbus_ack    <= 1'b1;
      pbus_rdata  <= pbus_we ? '0 : read_value;
      pbus_status <= (pbus_we ? write_ok : read_ok) ? BUS_OK : BUS_DECODE_ERROR;
    end else if (start && sent && outstanding && xreg_ack) begin
      pbus_ack    <= 1'b1;
      pbus_rdata  <= pbus_we ? '0 : xreg_rdata;
      pbus_status <= xreg_status;
    end else if (!pbus_req) begin
      pbus_ack <= 1'b0;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_enable       <= 1'b0;
      clear_counters     <= 1'b0;
      trig_holdoff       <= 32'd24000;
      trig_missing_limit <= '0;
      phase_write        <= 1'b0;
      phase_fixed        <= 1'b0;
      phase_value        <= '0;
      rejoin_frames      <= 16'd16;
      desc_words         <= '0;
      desc_commit        <= 1'b0;
      rx_lane_delay      <= '0;
      rx_resync          <= '0;
      rx_delay_manual    <= '0;
      bit_pattern        <= '0;
      bit_period         <= '0;
    end else begin
      clear_counters <= do_write && write_control && pbus_wdata[1];
      desc_commit    <= do_write && write_commit;
      rx_resync      <= '0;
      phase_write    <= do_write && write_phase;

      if (do_write) begin
        if (write_control) lines_enable <= pbus_wdata[0];
        if (write_holdoff) trig_holdoff <= pbus_wdata;
        if (write_missing) trig_missing_limit <= pbus_wdata;
        if (write_phase) begin
          phase_fixed <= pbus_wdata[5];
          phase_value <= pbus_wdata[4:0];
        end
        if (write_rejoin)  rejoin_frames <= pbus_wdata[15:0];
        if (write_stage)   desc_words[offset[1:0]] <= pbus_wdata;
        if (write_delay)
          rx_lane_delay[link] <= {pbus_wdata[30:24], pbus_wdata[22:16], pbus_wdata[14:8], pbus_wdata[6:0]};
        if (write_link_control) begin
          rx_resync[link]       <= pbus_wdata[0];
          rx_delay_manual[link] <= pbus_wdata[1];
        end
        if (write_bit_pattern) bit_pattern <= pbus_wdata[4:0];
        if (write_bit_period)  bit_period <= pbus_wdata;
      end
    end
  end

  // weight and reference write ports
  always_ff @(posedge clk) begin
    if (rst) begin
      wt_we  <= 1'b0;
      ref_we <= 1'b0;
    end else begin
      wt_we  <= do_write && write_weight;
      ref_we <= do_write && write_reference;
    end
    wt_pol   <= page[0];
    wt_addr  <= offset[11:0];
    wt_data  <= pbus_wdata;
    ref_pol  <= page[0];
    ref_addr <= offset[11:0];
    ref_data <= pbus_wdata;
  end

endmodule
