package dbf_pkg;

  // rates and sizes
  localparam int CYCLES_PER_SAMPLE = 20;
  localparam int N_LINKS           = 4;
  localparam int N_ELEMENTS        = 16;
  localparam int N_BEAMS           = 8;
  localparam int N_WEIGHT_SETS     = 32;
  localparam int N_REFERENCES      = 16;
  localparam int FFT_POINTS        = 256;
  localparam int BLOCK_GATES       = 129;
  localparam int N_BLOCKS          = 8;
  localparam int N_GATES           = 1024;
  localparam int WINDOW_START_MAX  = 91;
  localparam int TRANSPOSE_DEPTH   = 512;
  localparam int DESKEW_DEPTH      = 64;
  localparam int D_ALIGN           = 16;
  localparam int MIN_PRT_CYCLES    = 25000;

  // data widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int FFT_WIDTH    = 17;
  localparam int TWIDDLE_WIDTH = 16;

  // line schedule, cycles after the trigger cycle
  localparam int T_READ         = 7400;
  localparam int BLOCK_PERIOD   = 2580;
  localparam int BEAM_SLOT      = 256;
  localparam int T_GATE0        = 10400;
  localparam int LANE_LATENCY_MAX = 950;

  // link words
  localparam logic [15:0] LINK_SYNC = 16'hB5C3;
  localparam logic [15:0] LINK_IDLE = 16'h3C3C;
  localparam int          LINK_SLOTS = 24;
  localparam logic [15:0] RL_SYNC = 16'h7E81;
  localparam logic [15:0] RL_IDLE = 16'h5555;
  localparam int          RL_CYCLES_PER_BIT = 8;

  localparam logic [3:0] FRAME_LINE_START = 4'd1;
  localparam logic [3:0] FRAME_GATE       = 4'd2;
  localparam logic [3:0] FRAME_LINE_END   = 4'd3;

  // register bus status
  localparam logic [1:0] BUS_OK             = 2'd0;
  localparam logic [1:0] BUS_DOMAIN_RESET   = 2'd1;
  localparam logic [1:0] BUS_DECODE_ERROR   = 2'd2;
  localparam logic [1:0] BUS_TIMEOUT        = 2'd3;

  // status flag bits of line frames
  localparam int FLAG_PRT_MISMATCH   = 0;
  localparam int FLAG_UNDERRUN       = 1;
  localparam int FLAG_MISSING_TRIG   = 2;
  localparam int FLAG_IGNORED_EDGE   = 3;
  localparam int FLAG_MISALIGNED     = 4;
  localparam int FLAG_WEIGHT_IN_USE  = 5;
  localparam int FLAG_REF_IN_USE     = 6;
  localparam int FLAG_DWELL_MISMATCH = 7;
  localparam int FLAG_DROPPED        = 8;
  localparam int FLAG_REPHASE        = 9;

  typedef struct packed {
    logic [31:0] prt_count;
    logic [15:0] dwell;
    logic [4:0]  wset_h;
    logic [4:0]  wset_v;
    logic [3:0]  reference;
    logic [6:0]  window_start;
    logic [3:0]  link_mask;
    logic [15:0] flags;
  } line_ctx_t;

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) begin
      if (c[15] ^ word[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // dwell in use as carried in H0[14:12]: 0 for none, otherwise 1 to 7, so
  // that any three consecutive sequence numbers (1 to 255, wrapping) differ.
  // The modulo by 7 folds octal digits, because 8 is 1 modulo 7, to avoid a
  // divider
  function automatic logic [2:0] dwell_code(input logic [7:0] seq);
    logic [7:0] below;
    logic [4:0] digits;
    logic [3:0] folded;
    below  = seq - 8'd1;
    digits = 5'(below[2:0]) + 5'(below[5:3]) + 5'(below[7:6]);
    folded = 4'(digits[2:0]) + 4'(digits[4:3]);
    if (folded >= 4'd7) folded = folded - 4'd7;
    return (seq == '0) ? 3'd0 : folded[2:0] + 3'd1;
  endfunction

endpackage
