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
  input  logic [3:0][31:0] rx_status,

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
  logic [31:0] read_value;
  logic        read_ok, write_ok;
  logic        write_control, write_holdoff, write_missing, write_phase, write_rejoin;
  logic        write_stage, write_commit, write_weight, write_reference;
  logic        write_delay, write_resync;
  logic [1:0]  link;

  assign link = page[1:0];

  always_comb begin
    read_value      = '0;
    read_ok         = 1'b0;
    write_ok        = 1'b0;
    write_control   = 1'b0;
    write_holdoff   = 1'b0;
    write_missing   = 1'b0;
    write_phase     = 1'b0;
    write_rejoin    = 1'b0;
    write_stage     = 1'b0;
    write_commit    = 1'b0;
    write_weight    = 1'b0;
    write_reference = 1'b0;
    write_delay     = 1'b0;
    write_resync    = 1'b0;

    case (page)
      8'h01: if (offset[15:8] == '0) begin
        case (offset[7:0])
          8'h00: begin read_ok = 1'b1; read_value = PROC_ID; end
          8'h01: begin read_ok = 1'b1; write_ok = 1'b1; write_control = 1'b1;
                       read_value = {31'b0, lines_enable}; end
          8'h02: begin read_ok = 1'b1; write_ok = 1'b1; write_holdoff = 1'b1;
                       read_value = trig_holdoff; end
          8'h03: begin read_ok = 1'b1; write_ok = 1'b1; write_missing = 1'b1;
                       read_value = trig_missing_limit; end
          8'h04: begin read_ok = 1'b1; read_value = {rephases, 10'b0, phase_fixed, tick_phase}; end
          8'h05: begin read_ok = 1'b1; read_value = prt_count; end
          8'h06: begin read_ok = 1'b1; read_value = ignored_edges; end
          8'h07: begin read_ok = 1'b1; read_value = missing_triggers; end
          8'h08: begin read_ok = 1'b1;
                       read_value = {8'b0, link_dropped, link_dwell_fail, link_misaligned, line_mask,
                                     link_aligned, link_locked}; end
          8'h09, 8'h0A, 8'h0B, 8'h0C: begin read_ok = 1'b1;
                       read_value = 32'(link_latency[offset[1:0] - 2'd1]); end
          8'h0D: begin read_ok = 1'b1; write_ok = 1'b1; write_rejoin = 1'b1;
                       read_value = 32'(rejoin_frames); end
          8'h10: begin read_ok = 1'b1;
                       read_value = {dwell_in_force, 12'b0, 1'b0, queue_level}; end
          8'h11: begin read_ok = 1'b1; read_value = underruns; end
          8'h12: begin read_ok = 1'b1; read_value = 32'(trigger_phase); end
          8'h13: begin read_ok = 1'b1; write_ok = 1'b1; write_phase = 1'b1;
                       read_value = {26'b0, phase_fixed, phase_value}; end
          default: ;
        endcase
      end

      8'h02, 8'h03: if (offset[15:12] == '0) begin write_ok = 1'b1; write_weight = 1'b1; end

      8'h04, 8'h05: if (offset[15:12] == '0) begin write_ok = 1'b1; write_reference = 1'b1; end

      8'h06: if (offset[15:4] == '0) begin
        case (offset[3:0])
          4'h0, 4'h1, 4'h2, 4'h3: begin read_ok = 1'b1; write_ok = 1'b1; write_stage = 1'b1;
                                        read_value = desc_words[offset[1:0]]; end
          // a commit into a full queue is refused with a decode error
          4'h4: begin write_ok = !queue_full; write_commit = 1'b1; end
          4'h5: begin read_ok = 1'b1; read_value = {27'b0, queue_full, 1'b0, queue_level}; end
          default: ;
        endcase
      end

      8'h10, 8'h11, 8'h12, 8'h13: if (offset[15:2] == '0) begin
        case (offset[1:0])
          2'd0: begin read_ok = 1'b1; write_ok = 1'b1; write_delay = 1'b1;
                      read_value = {1'b0, rx_lane_delay[link][27:21], 1'b0, rx_lane_delay[link][20:14],
                                    1'b0, rx_lane_delay[link][13:7], 1'b0, rx_lane_delay[link][6:0]}; end
          2'd1: begin read_ok = 1'b1; read_value = rx_status[link]; end
          2'd2: begin read_ok = 1'b1; write_ok = 1'b1; write_resync = 1'b1; end
          default: ;
        endcase
      end

      default: ;
    endcase
  end

  // access and response
  logic do_write;

  assign do_write = start && pbus_we && write_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      pbus_ack    <= 1'b0;
      pbus_rdata  <= '0;
      pbus_status <= BUS_OK;
    end else if (start) begin
      pbus_ack    <= 1'b1;
      pbus_rdata  <= pbus_we ? '0 : read_value;
      pbus_status <= (pbus_we ? write_ok : read_ok) ? BUS_OK : BUS_DECODE_ERROR;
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
        if (write_resync)  rx_resync[link] <= pbus_wdata[0];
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
