`ifndef LANE_UNDER_TEST
`define LANE_UNDER_TEST dbf_lane
`endif

module tb_lane;
  import dbf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5000 clk = ~clk;

  logic        lf_valid = 0, lf_first = 0, lf_last = 0;
  logic [15:0] lf_i = 0, lf_q = 0;
  logic [2:0]  lf_beam = 0, lf_block = 0;
  logic [3:0]  lf_reference = 0;
  logic        ref_we = 0;
  logic [11:0] ref_addr = 0;
  logic [31:0] ref_data = 0;
  logic        line_start = 0;
  line_ctx_t   line_ctx = '0;
  logic        line_end_valid = 0;
  logic [3:0]  line_end_mask = 0;
  logic [15:0] line_end_zeros = 0, line_end_flags = 0;
  logic        fb_valid, fb_first;
  logic [15:0] fb_data;

  `LANE_UNDER_TEST #(.POL(0)) dut (
    .clk, .rst,
    .lf_valid, .lf_first, .lf_last, .lf_i, .lf_q, .lf_beam, .lf_block, .lf_reference,
    .ref_we, .ref_addr, .ref_data,
    .line_start, .line_ctx,
    .line_end_valid, .line_end_mask, .line_end_zeros, .line_end_flags,
    .fb_valid, .fb_first, .fb_data
  );

  // cycle n is the clock period that starts at rising edge n after reset
  longint cycle = -1;
  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  string vectors;
  int    seen;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "tb_lane: +vectors=DIR is required");
    seen = $fopen({vectors, "/fb_seen.txt"}, "w");
    if (seen == 0) $fatal(1, "tb_lane: cannot write %s/fb_seen.txt", vectors);
  end

  // inputs change and outputs are read at the falling edge, away from the
  // rising edge, so the result does not depend on process order
  always @(negedge clk) begin
    if (!rst && cycle >= 0 && fb_valid) $fwrite(seen, "%0d %0d %04x\n", cycle, fb_first, fb_data);
  end

  // drive stimulus events on their cycles
  initial begin
    int       stimulus, run_file, count;
    longint   run_cycles, when;
    string    kind;
    int       a, b, c, d, e, f, g, h;
    bit       pending;

    #1;
    stimulus = $fopen({vectors, "/stimulus.txt"}, "r");
    run_file = $fopen({vectors, "/run_cycles.txt"}, "r");
    if (stimulus == 0 || run_file == 0) $fatal(1, "tb_lane: vectors missing in %s", vectors);
    count = $fscanf(run_file, "%d", run_cycles);

    repeat (10) @(posedge clk);
    rst <= 1'b0;

    pending = $fscanf(stimulus, "%d %s", when, kind) == 2;
    forever begin
      @(negedge clk);
      lf_valid       <= 1'b0;
      lf_first       <= 1'b0;
      lf_last        <= 1'b0;
      ref_we         <= 1'b0;
      line_start     <= 1'b0;
      line_end_valid <= 1'b0;

      while (pending && cycle >= 0 && when == cycle) begin
        case (kind)
          "R": begin
            count = $fscanf(stimulus, "%h %h", a, b);
            ref_we   <= 1'b1;
            ref_addr <= a[11:0];
            ref_data <= b;
          end
          "S": begin
            count = $fscanf(stimulus, "%h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h);
            line_start                <= 1'b1;
            line_ctx.prt_count        <= a;
            line_ctx.dwell            <= b[15:0];
            line_ctx.wset_h           <= c[4:0];
            line_ctx.wset_v           <= d[4:0];
            line_ctx.reference        <= e[3:0];
            line_ctx.window_start     <= f[6:0];
            line_ctx.link_mask        <= g[3:0];
            line_ctx.flags            <= h[15:0];
          end
          "F": begin
            count = $fscanf(stimulus, "%d %d %h %h %d %d %h", a, b, c, d, e, f, g);
            lf_valid     <= 1'b1;
            lf_first     <= a[0];
            lf_last      <= b[0];
            lf_i         <= c[15:0];
            lf_q         <= d[15:0];
            lf_beam      <= e[2:0];
            lf_block     <= f[2:0];
            lf_reference <= g[3:0];
          end
          "E": begin
            count = $fscanf(stimulus, "%h %h %h", a, b, c);
            line_end_valid <= 1'b1;
            line_end_mask  <= a[3:0];
            line_end_zeros <= b[15:0];
            line_end_flags <= c[15:0];
          end
          default: $fatal(1, "tb_lane: unknown event %s at cycle %0d", kind, when);
        endcase
        pending = $fscanf(stimulus, "%d %s", when, kind) == 2;
      end

      if (pending && cycle >= 0 && when <= cycle) $fatal(1, "tb_lane: stimulus out of order at cycle %0d", when);
      if (cycle >= run_cycles) begin
        $fclose(seen);
        $display("tb_lane: ran %0d cycles", run_cycles);
        $finish;
      end
    end
  end

endmodule
