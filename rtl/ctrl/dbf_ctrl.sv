module dbf_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             trigger_async,

  // receiver fifos
  input  logic [3:0]       rxf_valid,
  input  logic [3:0][35:0] rxf_data,
  output logic [3:0]       rxf_pop,
  input  logic [3:0]       rx_locked,
  input  logic [3:0]       rx_ready,

  // element buses
  output logic             ebh_valid,
  output logic [3:0]       ebh_index,
  output logic [15:0]      ebh_i,
  output logic [15:0]      ebh_q,
  output logic [8:0]       ebh_addr,
  output logic [4:0]       ebh_wset,
  output logic             ebv_valid,
  output logic [3:0]       ebv_index,
  output logic [15:0]      ebv_i,
  output logic [15:0]      ebv_q,
  output logic [8:0]       ebv_addr,
  output logic [4:0]       ebv_wset,

  // line events
  output logic             line_start,
  output dbf_pkg::line_ctx_t line_ctx,
  output logic [8:0]       line_base,
  output logic [31:0]      line_sample,
  output logic             line_trigger,
  output logic             line_end_valid,
  output logic [3:0]       line_end_mask,
  output logic [15:0]      line_end_zeros,
  output logic [15:0]      line_end_flags,

  // host loads
  output logic             wt_we,
  output logic             wt_pol,
  output logic [11:0]      wt_addr,
  output logic [31:0]      wt_data,
  output logic             ref_we,
  output logic             ref_pol,
  output logic [11:0]      ref_addr,
  output logic [31:0]      ref_data,

  // receiver link control
  output logic [3:0][27:0] rx_lane_delay,
  output logic [3:0]       rx_resync,
  output logic [3:0]       rx_delay_manual,
  input  logic [3:0][31:0] rx_status,
  input  logic [3:0][63:0] rx_eye,

  // capture registers
  output logic             xreg_req,
  output logic             xreg_we,
  output logic [7:0]       xreg_addr,
  output logic [31:0]      xreg_wdata,
  input  logic             xreg_ack,
  input  logic [31:0]      xreg_rdata,
  input  logic [1:0]       xreg_status,

  output logic [3:0]       rl_out,

  // host register bus
  input  logic             clk_host,
  input  logic             rst_host,
  input  logic             hbus_req,
  input  logic             hbus_we,
  input  logic [23:0]      hbus_addr,
  input  logic [31:0]      hbus_wdata,
  output logic             hbus_ack,
  output logic [31:0]      hbus_rdata,
  output logic [1:0]       hbus_status,
  output logic             proc_div_toggle
);

  import dbf_pkg::*;

  // register decode
  logic             pbus_req, pbus_we, pbus_ack;
  logic [23:0]      pbus_addr;
  logic [31:0]      pbus_wdata, pbus_rdata;
  logic [1:0]       pbus_status;
  logic             lines_enable, clear_counters;
  logic [31:0]      trig_holdoff, trig_missing_limit;
  logic [4:0]       tick_phase, phase_value;
  logic             phase_write, phase_fixed;
  logic [15:0]      rephases;
  logic [15:0]      rejoin_frames;
  logic [3:0][31:0] desc_words;
  logic             desc_commit, queue_full;
  logic [2:0]       queue_level;
  logic [31:0]      prt_count, ignored_edges, missing_triggers, underruns;
  logic [4:0]       trig_phase;
  logic [15:0]      dwell_in_force;
  logic [3:0]       link_live, link_aligned, link_misaligned, line_mask;
  logic [3:0]       link_dwell_fail, link_dropped;
  logic [3:0][8:0]  link_latency;
  logic [3:0]       link_ack_valid;
  logic [3:0][7:0]  link_ack;
  logic [4:0]       bit_pattern;
  logic [31:0]      bit_period;
  logic             record_start;
  logic [1:0]       record_link;
  logic [3:0]       record_index;
  logic [15:0]      record_word;
  logic [3:0][15:0] records;
  logic [3:0]       link_status_valid;
  logic [3:0][3:0]  link_status_index;
  logic [3:0][15:0] link_status_word;

  dbf_proc_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .pbus_req           (pbus_req),
    .pbus_we            (pbus_we),
    .pbus_addr          (pbus_addr),
    .pbus_wdata         (pbus_wdata),
    .pbus_ack           (pbus_ack),
    .pbus_rdata         (pbus_rdata),
    .pbus_status        (pbus_status),
    .lines_enable       (lines_enable),
    .clear_counters     (clear_counters),
    .trig_holdoff       (trig_holdoff),
    .trig_missing_limit (trig_missing_limit),
    .phase_write        (phase_write),
    .phase_fixed        (phase_fixed),
    .phase_value        (phase_value),
    .tick_phase         (tick_phase),
    .rephases           (rephases),
    .rejoin_frames      (rejoin_frames),
    .bit_pattern        (bit_pattern),
    .bit_period         (bit_period),
    .xreg_req           (xreg_req),
    .xreg_we            (xreg_we),
    .xreg_addr          (xreg_addr),
    .xreg_wdata         (xreg_wdata),
    .xreg_ack           (xreg_ack),
    .xreg_rdata         (xreg_rdata),
    .xreg_status        (xreg_status),
    .desc_words         (desc_words),
    .desc_commit        (desc_commit),
    .queue_full         (queue_full),
    .queue_level        (queue_level),
    .wt_we              (wt_we),
    .wt_pol             (wt_pol),
    .wt_addr            (wt_addr),
    .wt_data            (wt_data),
    .ref_we             (ref_we),
    .ref_pol            (ref_pol),
    .ref_addr           (ref_addr),
    .ref_data           (ref_data),
    .rx_lane_delay      (rx_lane_delay),
    .rx_resync          (rx_resync),
    .rx_delay_manual    (rx_delay_manual),
    .rx_status          (rx_status),
    .rx_eye             (rx_eye),
    .record_start       (record_start),
    .record_link        (record_link),
    .record_index       (record_index),
    .record_word        (record_word),
    .records            (records),
    .prt_count          (prt_count),
    .ignored_edges      (ignored_edges),
    .missing_triggers   (missing_triggers),
    .link_locked        (rx_locked),
    .link_aligned       (link_aligned),
    .line_mask          (line_mask),
    .link_misaligned    (link_misaligned),
    .link_dwell_fail    (link_dwell_fail),
    .link_dropped       (link_dropped),
    .link_latency       (link_latency),
    .dwell_in_force     (dwell_in_force),
    .underruns          (underruns),
    .trigger_phase      (trig_phase)
  );

  // timebase
  logic        tick, trig_accept, trig_missing, trig_ignored, trig_rephase, trig_relearn;
  logic        tick_moved, tick_written;
  logic [5:0]  trig_shift;
  logic [31:0] sample_count, trig_base;

  dbf_timebase u_timebase (
    .clk              (clk),
    .rst              (rst),
    .trigger_async    (trigger_async),
    .phase_write      (phase_write),
    .phase_fixed      (phase_fixed),
    .phase_value      (phase_value),
    .holdoff          (trig_holdoff),
    .missing_limit    (trig_missing_limit),
    .bit_period       (bit_period),
    .clear_counters   (clear_counters),
    .tick             (tick),
    .sample_count     (sample_count),
    .tick_phase       (tick_phase),
    .trig_accept      (trig_accept),
    .trig_base        (trig_base),
    .trig_phase       (trig_phase),
    .trig_missing     (trig_missing),
    .trig_ignored     (trig_ignored),
    .trig_rephase     (trig_rephase),
    .trig_relearn     (trig_relearn),
    .trig_shift       (trig_shift),
    .tick_moved       (tick_moved),
    .tick_written     (tick_written),
    .ignored_edges    (ignored_edges),
    .missing_triggers (missing_triggers),
    .rephases         (rephases)
  );

  // alignment
  logic        le_valid, le_misaligned, le_dwell_mismatch;
  logic [3:0]  le_mask, acks_ok, force_drop;
  logic [2:0]  dwell_tag;
  logic [15:0] le_zeros;

  dbf_align u_align (
    .clk               (clk),
    .rst               (rst),
    .tick              (tick),
    .sample_count      (sample_count[15:0]),
    .trig_accept       (trig_accept),
    .trig_base         (trig_base[15:0]),
    .line_start        (line_start),
    .window_start      (line_ctx.window_start),
    .wset_h            (line_ctx.wset_h),
    .wset_v            (line_ctx.wset_v),
    .acks_ok           (acks_ok),
    .force_drop        (force_drop),
    .rephase           (tick_moved),
    .relearn           (trig_relearn),
    .shift             (trig_shift),
    .bit_pattern       (bit_pattern),
    .dwell_tag         (dwell_tag),
    .rejoin_frames     (rejoin_frames),
    .clear_counters    (clear_counters),
    .rxf_valid         (rxf_valid),
    .rxf_data          (rxf_data),
    .rxf_pop           (rxf_pop),
    .rx_locked         (rx_locked),
    .rx_ready          (rx_ready),
    .ebh_valid         (ebh_valid),
    .ebh_index         (ebh_index),
    .ebh_i             (ebh_i),
    .ebh_q             (ebh_q),
    .ebh_addr          (ebh_addr),
    .ebh_wset          (ebh_wset),
    .ebv_valid         (ebv_valid),
    .ebv_index         (ebv_index),
    .ebv_i             (ebv_i),
    .ebv_q             (ebv_q),
    .ebv_addr          (ebv_addr),
    .ebv_wset          (ebv_wset),
    .line_mask         (line_mask),
    .le_valid          (le_valid),
    .le_mask           (le_mask),
    .le_zeros          (le_zeros),
    .le_misaligned     (le_misaligned),
    .le_dwell_mismatch (le_dwell_mismatch),
    .link_live         (link_live),
    .link_aligned      (link_aligned),
    .link_misaligned   (link_misaligned),
    .link_dwell_fail   (link_dwell_fail),
    .link_latency      (link_latency),
    .link_ack_valid    (link_ack_valid),
    .link_ack          (link_ack),
    .link_status_valid (link_status_valid),
    .link_status_index (link_status_index),
    .link_status_word  (link_status_word)
  );

  // last complete health record of each receiver
  dbf_health_record u_records (
    .clk          (clk),
    .rst          (rst),
    .locked       (rx_locked & rx_ready),
    .status_valid (link_status_valid),
    .status_index (link_status_index),
    .status_word  (link_status_word),
    .read_start   (record_start),
    .read_link    (record_link),
    .read_index   (record_index),
    .read_word    (record_word),
    .records      (records)
  );

  // dwell scheduling
  logic            prt_send, prt_repeat, cur_valid, head_valid;
  logic [7:0]      cur_seq, head_seq, prt_next_seq;
  logic [15:0]     cur_dwell, head_dwell;
  logic [31:0]     cur_message, cur_first_prt, head_message, head_first_prt;
  logic [3:0]      acks_cur, acks_head;

  dbf_dwell u_dwell (
    .clk            (clk),
    .rst            (rst),
    .lines_enable   (lines_enable),
    .clear_counters (clear_counters),
    .trig_accept    (trig_accept),
    .trig_base      (trig_base),
    .trig_missing   (trig_missing),
    .trig_ignored   (trig_ignored),
    .trig_rephase   (trig_rephase),
    .tick_written   (tick_written),
    .desc_commit    (desc_commit),
    .desc_words     (desc_words),
    .queue_full     (queue_full),
    .queue_level    (queue_level),
    .link_locked    (rx_locked & rx_ready),
    .link_live      (link_live),
    .header_valid   (link_ack_valid),
    .header_ack     (link_ack),
    .acks_ok        (acks_ok),
    .force_drop     (force_drop),
    .link_dropped   (link_dropped),
    .dwell_tag      (dwell_tag),
    .line_mask      (line_mask),
    .line_start     (line_start),
    .line_ctx       (line_ctx),
    .line_base      (line_base),
    .line_sample    (line_sample),
    .line_trigger   (line_trigger),
    .le_valid       (le_valid),
    .le_mask        (le_mask),
    .le_zeros       (le_zeros),
    .le_misaligned  (le_misaligned),
    .le_dwell_mismatch (le_dwell_mismatch),
    .line_end_valid (line_end_valid),
    .line_end_mask  (line_end_mask),
    .line_end_zeros (line_end_zeros),
    .line_end_flags (line_end_flags),
    .wt_we          (wt_we),
    .wt_pol         (wt_pol),
    .wt_addr        (wt_addr),
    .ref_we         (ref_we),
    .ref_addr       (ref_addr),
    .prt_send       (prt_send),
    .prt_repeat     (prt_repeat),
    .prt_count      (prt_count),
    .prt_next_seq   (prt_next_seq),
    .cur_valid      (cur_valid),
    .cur_seq        (cur_seq),
    .cur_dwell      (cur_dwell),
    .cur_message    (cur_message),
    .cur_first_prt  (cur_first_prt),
    .head_valid     (head_valid),
    .head_seq       (head_seq),
    .head_dwell     (head_dwell),
    .head_message   (head_message),
    .head_first_prt (head_first_prt),
    .acks_cur       (acks_cur),
    .acks_head      (acks_head),
    .underruns      (underruns)
  );

  assign dwell_in_force = cur_valid ? cur_dwell : '0;

  // return lanes
  for (genvar k = 0; k < N_LINKS; k++) begin : g_return
    dbf_return_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .prt_send       (prt_send),
      .prt_repeat     (prt_repeat),
      .prt_count      (prt_count),
      .prt_next_seq   (prt_next_seq),
      .cur_valid      (cur_valid),
      .cur_seq        (cur_seq),
      .cur_dwell      (cur_dwell),
      .cur_message    (cur_message),
      .cur_first_prt  (cur_first_prt),
      .head_valid     (head_valid),
      .head_seq       (head_seq),
      .head_dwell     (head_dwell),
      .head_message   (head_message),
      .head_first_prt (head_first_prt),
      .acks_cur       (acks_cur[k]),
      .acks_head      (acks_head[k]),
      .rl_out         (rl_out[k])
    );
  end

  // host domain
  logic        local_req, local_we, local_ack;
  logic [7:0]  local_addr;
  logic [31:0] local_wdata, local_rdata;
  logic [1:0]  local_status;

  dbf_regbus_bridge u_bridge (
    .clk_host     (clk_host),
    .rst_host     (rst_host),
    .hbus_req     (hbus_req),
    .hbus_we      (hbus_we),
    .hbus_addr    (hbus_addr),
    .hbus_wdata   (hbus_wdata),
    .hbus_ack     (hbus_ack),
    .hbus_rdata   (hbus_rdata),
    .hbus_status  (hbus_status),
    .local_req    (local_req),
    .local_we     (local_we),
    .local_addr   (local_addr),
    .local_wdata  (local_wdata),
    .local_ack    (local_ack),
    .local_rdata  (local_rdata),
    .local_status (local_status),
    .clk_proc     (clk),
    .rst_proc     (rst),
    .pbus_req     (pbus_req),
    .pbus_we      (pbus_we),
    .pbus_addr    (pbus_addr),
    .pbus_wdata   (pbus_wdata),
    .pbus_ack     (pbus_ack),
    .pbus_rdata   (pbus_rdata),
    .pbus_status  (pbus_status)
  );

  // proc clock divided for the activity and frequency count of the host block
  logic [2:0] proc_divider;

  always_ff @(posedge clk) begin
    if (rst) begin
      proc_divider    <= '0;
      proc_div_toggle <= 1'b0;
    end else begin
      proc_divider <= proc_divider + 3'd1;
      if (proc_divider == '1) proc_div_toggle <= ~proc_div_toggle;
    end
  end

  // the host status block is answered by the host port, which never sends its
  // addresses here, so an access below 0x010000 gets a decode error
  always_ff @(posedge clk_host) begin
    if (rst_host) local_ack <= 1'b0;
    else local_ack <= local_req && !local_ack;
  end

  assign local_rdata  = '0;
  assign local_status = BUS_DECODE_ERROR;

endmodule
