module dbf_lane_framer #(
  parameter int POL = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                line_start,
  input  dbf_pkg::line_ctx_t  line_ctx,
  input  logic [4:0]          line_id,
  input  logic                line_end_valid,
  input  logic [3:0]          line_end_mask,
  input  logic [15:0]         line_end_zeros,
  input  logic [15:0]         line_end_flags,
  input  logic                gate_we,
  input  logic [10:0]         gate_waddr,
  input  logic [31:0]         gate_wdata,
  output logic                fb_valid,
  output logic                fb_first,
  output logic [15:0]         fb_data
);

  import dbf_pkg::*;

  // issue runs this many cycles ahead of the frame body words
  localparam int ISSUE_LEAD  = 4;
  localparam int START_COUNT = T_GATE0 - CYCLES_PER_SAMPLE - ISSUE_LEAD - 1;
  localparam int LAST_BODY   = N_GATES + 1;

  typedef struct packed {
    logic        valid;
    logic [3:0]  mask;
    logic [15:0] zeros;
    logic [15:0] flags;
  } line_end_t;

  line_end_t arriving_end;

  assign arriving_end = {1'b1, line_end_mask, line_end_zeros, line_end_flags};

  // line waiting for its first frame
  logic       pending;
  logic [13:0] pending_count;
  line_ctx_t  pending_ctx;
  logic [4:0] pending_line;
  line_end_t  pending_end;

  // line being framed
  logic       running;
  logic [4:0] step;
  logic [10:0] body;
  line_ctx_t  running_ctx;
  line_end_t  running_end;
  logic [10:0] gate_base;
  logic [7:0] gate_row;
  logic       launch;

  assign launch = pending && pending_count == 14'(START_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_count <= '0;
      pending_end   <= '0;
    end else begin
      if (line_start) begin
        pending       <= 1'b1;
        pending_count <= 14'd1;
        pending_end   <= '0;
      end else begin
        if (launch) pending <= 1'b0;
        pending_count <= pending_count + 1'b1;
      end

      // an end report belongs to the oldest line still without one
      if (line_end_valid && !(running && !running_end.valid) && pending && !launch)
        pending_end <= arriving_end;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      pending_ctx  <= line_ctx;
      pending_line <= line_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      step        <= '0;
      body        <= '0;
      running_end <= '0;
    end else if (launch) begin
      running     <= 1'b1;
      step        <= '0;
      body        <= '0;
      running_end <= line_end_valid && !pending_end.valid ? arriving_end : pending_end;
    end else begin
      if (running) begin
        if (step == 5'(CYCLES_PER_SAMPLE - 1)) begin
          step <= '0;
          body <= body + 1'b1;
          if (body == 11'(LAST_BODY)) running <= 1'b0;
        end else begin
          step <= step + 1'b1;
        end
      end
      if (line_end_valid && running && !running_end.valid) running_end <= arriving_end;
    end
  end

  // gate g is entry 64*line + 1032*(g / 129) + g % 129 of the ring, plus 129 per beam
  always_ff @(posedge clk) begin
    if (launch) begin
      running_ctx  <= pending_ctx;
      gate_base    <= {pending_line, 6'd0};
      gate_row     <= '0;
    end else if (running && step == 5'(CYCLES_PER_SAMPLE - 1) && body != 11'd0) begin
      if (gate_row == 8'(BLOCK_GATES - 1)) begin
        gate_row  <= '0;
        gate_base <= gate_base + 11'(N_BEAMS * BLOCK_GATES - (BLOCK_GATES - 1));
      end else begin
        gate_row  <= gate_row + 1'b1;
        gate_base <= gate_base + 1'b1;
      end
    end
  end

  // address and word stage
  typedef enum logic [1:0] {BODY_START, BODY_GATE, BODY_END} body_kind_t;

  logic [2:0]  beam;
  logic [10:0] read_address;
  logic [2:0]  word_valid;
  logic [4:0]  word [4];
  body_kind_t  kind [4];
  logic [9:0]  gate [4];

  assign beam = 3'((step - 5'd1) >> 1);

  always_ff @(posedge clk) begin
    read_address <= gate_base + {1'b0, beam, 7'd0} + 11'(beam);
    word[0]      <= step;
    if (body == 11'd0) kind[0] <= BODY_START;
    else if (body == 11'(LAST_BODY)) kind[0] <= BODY_END;
    else kind[0] <= BODY_GATE;
    gate[0]      <= 10'(body - 11'd1);
    for (int i = 1; i < 4; i++) begin
      word[i] <= word[i-1];
      kind[i] <= kind[i-1];
      gate[i] <= gate[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) word_valid <= '0;
    else word_valid <= {word_valid[1:0], running && step <= 5'd16};
  end

  // gate buffer
  logic [31:0] gates [2048];
  logic [31:0] gate_data, gate_hold;

  always_ff @(posedge clk) begin
    if (gate_we) gates[gate_waddr] <= gate_wdata;
    gate_data <= gates[read_address];
    gate_hold <= gate_data;
  end

  // frame body words
  logic [15:0] start_word, end_word, gate_word;
  logic [4:0]  w;

  assign w = word[2];

  always_comb begin
    case (w)
      5'd0: start_word = {FRAME_LINE_START, 11'd0, 1'(POL)};
      5'd1: start_word = running_ctx.prt_count[31:16];
      5'd2: start_word = running_ctx.prt_count[15:0];
      5'd3: start_word = running_ctx.dwell;
      5'd4: start_word = {2'b00, running_ctx.reference, running_ctx.wset_v, running_ctx.wset_h};
      5'd5: start_word = {5'd0, running_ctx.link_mask, running_ctx.window_start};
      5'd6: start_word = running_ctx.flags;
      default: start_word = '0;
    endcase

    case (w)
      5'd0: end_word = {FRAME_LINE_END, 11'd0, 1'(POL)};
      5'd1: end_word = running_ctx.prt_count[31:16];
      5'd2: end_word = running_ctx.prt_count[15:0];
      5'd3: end_word = {12'd0, running_end.mask};
      5'd4: end_word = running_end.zeros;
      5'd5: end_word = running_end.flags;
      default: end_word = '0;
    endcase

    if (w == 5'd0) gate_word = {FRAME_GATE, 2'b00, gate[2]};
    else if (w[0]) gate_word = gate_hold[31:16];
    else gate_word = gate_hold[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid <= 1'b0;
      fb_first <= 1'b0;
    end else begin
      fb_valid <= word_valid[2];
      fb_first <= word_valid[2] && w == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (kind[2])
      BODY_START: fb_data <= start_word;
      BODY_END:   fb_data <= end_word;
      default:    fb_data <= gate_word;
    endcase
  end

endmodule
