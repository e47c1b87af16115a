module dbf_rx_port #(
  parameter int LINK = 0,
  parameter int ECLK_INDEX = 0
) (
  input  logic        clk_osc,
  input  logic        rst_osc,
  input  logic        clk_proc,
  input  logic        rst_proc,
  input  logic        pin_clk,
  input  logic [3:0]  pin_data,
  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_pop,
  output logic        locked,
  output logic        ready,
  input  logic [27:0] lane_delay,
  input  logic        delay_manual,
  input  logic        resync,
  input  logic        soft_reset,
  output logic        in_reset,
  output logic [31:0] status,
  output logic [63:0] eye_status,
  output logic        clk_active_toggle
);

  // resync request, proc to osc
  logic resync_pending = 1'b0, resync_request = 1'b0;
  logic resync_seen, resync_seen_last, resync_done, resync_osc;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      resync_pending <= 1'b0;
      resync_request <= 1'b0;
    end else begin
      if (resync) resync_pending <= 1'b1;
      if (!resync_request && !resync_done && (resync_pending || resync)) begin
        resync_request <= 1'b1;
        resync_pending <= 1'b0;
      end else if (resync_request && resync_done) begin
        resync_request <= 1'b0;
      end
    end
  end

  dbf_sync resync_to_osc (.clk(clk_osc), .rst(rst_osc), .d(resync_request), .q(resync_seen));
  dbf_sync resync_to_proc (.clk(clk_proc), .rst(rst_proc), .d(resync_seen), .q(resync_done));

  always_ff @(posedge clk_osc) begin
    if (rst_osc) resync_seen_last <= 1'b0;
    else resync_seen_last <= resync_seen;
  end

  assign resync_osc = resync_seen && !resync_seen_last;

  // edge clock synchronization, run on clk_osc
  logic eclk_stop, divider_reset, rx_hold;

  dbf_rx_clock_seq sequencer (
    .clk_osc, .rst_osc,
    .active_toggle(clk_active_toggle),
    .resync(resync_osc),
    .eclk_stop, .divider_reset, .rx_hold
  );

  // forwarded clock
  logic eclk, sclk;

`ifdef __ICARUS__
  // the placement attribute is left out for icarus, which cannot elaborate string parameters
  ECLKSYNCB eclk_sync (.ECLKI(pin_clk), .STOP(eclk_stop), .ECLKO(eclk));
`else
  // the edge clock is pinned because the two receivers of a side share the side's two dividers
  localparam string ECLK_SIDE = (LINK < 2) ? "X126" : "X0";
  localparam string ECLK_ROW  = (LINK == 1 || LINK == 2) ? "Y47" : "Y46";
  localparam string ECLK_BANK = (LINK == 0) ? "2" : (LINK == 1) ? "3" : (LINK == 2) ? "6" : "7";
  localparam string ECLK_BEL  = {ECLK_SIDE, "/", ECLK_ROW, "/ECLKSYNC", (ECLK_INDEX == 0) ? "0" : "1", "_BK", ECLK_BANK};

  (* BEL = ECLK_BEL *)
  ECLKSYNCB eclk_sync (.ECLKI(pin_clk), .STOP(eclk_stop), .ECLKO(eclk));
`endif

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  logic rst_rx, rst_activity;

  // a soft reset from the host is a level held for 16 host cycles, asserted asynchronously like rx_hold
  dbf_reset_sync rx_reset (.clk(sclk), .rst_async(rx_hold || soft_reset), .rst(rst_rx));

  assign in_reset = rst_rx;
  dbf_reset_sync activity_reset (.clk(sclk), .rst_async(divider_reset), .rst(rst_activity));

  // activity toggle, kept out of the rx reset so the detector still sees the clock while held.
  // It starts at 0 from configuration, because only the forwarded clock can reset it
  logic [7:0] activity;
  logic       active_toggle = 1'b0;

  assign clk_active_toggle = active_toggle;

  always_ff @(posedge sclk) begin
    if (rst_activity) begin
      activity          <= '0;
      active_toggle <= 1'b0;
    end else begin
      activity <= activity + 8'd1;
      if (activity == 8'hFF) active_toggle <= !active_toggle;
    end
  end

  // lane delays and delay mode, proc to rx
  logic [28:0]     delay_setting;
  logic [3:0][6:0] manual_taps, delay_target, delay_taps;
  logic            manual_rx, delay_loadn, delay_loaded;
  logic [3:0]      delay_move, delay_direction;

  dbf_link_handshake #(.WIDTH(29)) delay_crossing (
    .src_clk(clk_proc), .src_rst(rst_proc), .src_data({delay_manual, lane_delay}),
    .dst_clk(sclk), .dst_rst(rst_rx), .dst_data(delay_setting)
  );

  assign manual_taps = delay_setting[27:0];
  assign manual_rx   = delay_setting[28];

  dbf_rx_delay_ctrl delay_ctrl (
    .clk(sclk), .rst(rst_rx), .target(delay_target),
    .loadn(delay_loadn), .move(delay_move), .direction(delay_direction),
    .taps(delay_taps), .loaded(delay_loaded)
  );

  // data lanes
  logic [15:0] lane_bits;

  for (genvar l = 0; l < 4; l++) begin : lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pin_data[l]), .LOADN(delay_loadn), .MOVE(delay_move[l]), .DIRECTION(delay_direction[l]),
      .Z(delayed), .CFLAG()
    );

    IDDRX2F capture (
      .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
      .Q0(lane_bits[4*l]), .Q1(lane_bits[4*l+1]), .Q2(lane_bits[4*l+2]), .Q3(lane_bits[4*l+3])
    );
  end

  // eye training
  logic            locked_rx, deframe_enable, rst_deframe;
  logic [3:0][1:0] lane_slip;
  logic [63:0]     eye_rx;

  dbf_rx_train train (
    .clk(sclk), .rst(rst_rx), .manual(manual_rx), .manual_taps, .lane_bits,
    .taps(delay_taps), .taps_loaded(delay_loaded), .word_locked(locked_rx),
    .target(delay_target), .lane_slip, .deframe_enable, .eye_status(eye_rx)
  );

  always_ff @(posedge sclk) rst_deframe <= rst_rx || !deframe_enable;

  // word alignment, frame check and fifo
  logic        fifo_ready, fifo_write, fifo_commit, fifo_abort;
  logic [9:0]  fifo_room;
  logic [35:0] fifo_entry;
  logic [1:0]  bit_align;
  logic [15:0] crc_errors;

  dbf_rx_deframe deframe (
    .clk(sclk), .rst(rst_deframe), .lane_bits, .lane_slip,
    .fifo_ready, .fifo_room, .fifo_write, .fifo_entry, .fifo_commit, .fifo_abort,
    .locked(locked_rx), .bit_align, .crc_errors
  );

  dbf_rx_fifo fifo (
    .wr_clk(sclk), .wr_rst(rst_rx),
    .wr_en(fifo_write), .wr_data(fifo_entry), .wr_commit(fifo_commit), .wr_abort(fifo_abort),
    .wr_ready(fifo_ready), .wr_room(fifo_room),
    .rd_clk(clk_proc), .rd_rst(rst_proc),
    .rd_valid(fifo_valid), .rd_data(fifo_data), .rd_pop(fifo_pop), .rd_ready(ready)
  );

  // lock and status, rx to proc
  logic        locked_seen;
  logic [17:0] status_rx, status_proc;

  dbf_sync lock_sync (.clk(clk_proc), .rst(rst_proc), .d(locked_rx), .q(locked_seen));

  // the rx flops keep their last value when the forwarded clock stops, so lock is also gated by ready
  assign locked = locked_seen && ready;

  assign status_rx = {crc_errors, bit_align};

  dbf_link_handshake #(.WIDTH(18)) status_crossing (
    .src_clk(sclk), .src_rst(rst_rx), .src_data(status_rx),
    .dst_clk(clk_proc), .dst_rst(rst_proc), .dst_data(status_proc)
  );

  assign status = {status_proc[17:2], 13'b0, status_proc[1:0], locked};

  dbf_link_handshake #(.WIDTH(64)) eye_crossing (
    .src_clk(sclk), .src_rst(rst_rx), .src_data(eye_rx),
    .dst_clk(clk_proc), .dst_rst(rst_proc), .dst_data(eye_status)
  );

endmodule
