module dbf_beam_engine #(
  parameter int BEAM = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_valid,
  input  logic [3:0]  bus_index,
  input  logic [15:0] bus_i,
  input  logic [15:0] bus_q,
  input  logic [8:0]  bus_addr,
  input  logic [4:0]  bus_wset,

  input  logic        wt_we,
  input  logic [2:0]  wt_beam,
  input  logic [8:0]  wt_addr,
  input  logic [31:0] wt_data,

  output logic        out_valid,
  output logic [8:0]  out_addr,
  output logic [31:0] out_data
);

  localparam int ACC_WIDTH = 37;

  // weight memory
  logic        weight_we;
  logic [8:0]  weight_read_addr;
  logic [31:0] weight_read;

  assign weight_we = wt_we && wt_beam == 3'(BEAM);
  assign weight_read_addr = {bus_wset, bus_index};

  dbf_beam_ebr #(.REGMODE("OUTREG")) weights (
    .clk     (clk),
    .wr_en   (weight_we),
    .wr_addr (wt_addr),
    .wr_data (wt_data),
    .rd_en   (1'b1),
    .rd_addr (weight_read_addr),
    .rd_data (weight_read)
  );

  // the EBR read is undefined when the host writes the address being read on
  // the same edge, so the written word is substituted two cycles later
  logic        collide_1, collide_2;
  logic [31:0] bypass_1, bypass_2;

  always_ff @(posedge clk) begin
    collide_1 <= weight_we && wt_addr == weight_read_addr;
    bypass_1  <= wt_data;
    collide_2 <= collide_1;
    bypass_2  <= bypass_1;
  end

  // sample framing
  logic       run_1, first_1, last_1;
  logic [3:0] index_1;
  logic [8:0] addr_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_1 <= 1'b0;
    end else begin
      run_1 <= bus_valid && (bus_index == 4'd0 || (run_1 && bus_index == index_1 + 4'd1));
    end
    index_1 <= bus_index;
    addr_1  <= bus_addr;
  end

  assign first_1 = index_1 == 4'd0;
  assign last_1  = index_1 == 4'd15;

  // control pipeline, stages 2 to 8
  logic [8:2]      valid_pipe, last_pipe;
  logic [7:2]      first_pipe;
  logic [8:2][8:0] addr_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[7:2], run_1};
    first_pipe <= {first_pipe[6:2], first_1};
    last_pipe  <= {last_pipe[7:2], last_1};
    addr_pipe  <= {addr_pipe[7:2], addr_1};
  end

  // element delay to meet the weight
  logic signed [15:0] x_re_1, x_im_1, x_re_2, x_im_2, x_re_3, x_im_3;

  always_ff @(posedge clk) begin
    x_re_1 <= bus_i;
    x_im_1 <= bus_q;
    x_re_2 <= x_re_1;
    x_im_2 <= x_im_1;
    x_re_3 <= x_re_2;
    x_im_3 <= x_im_2;
  end

  // weight, stage 3
  logic signed [15:0] w_re_3, w_im_3;

  always_ff @(posedge clk) begin
    if (collide_2) {w_re_3, w_im_3} <= bypass_2;
    else {w_re_3, w_im_3} <= weight_read;
  end

  // pre-adders, stage 4
  logic signed [16:0] sum_x_4, sum_w_4, diff_w_4;
  logic signed [15:0] x_re_4, x_im_4, w_re_4;

  always_ff @(posedge clk) begin
    sum_x_4  <= 17'(x_re_3) + 17'(x_im_3);
    sum_w_4  <= 17'(w_re_3) + 17'(w_im_3);
    diff_w_4 <= 17'(w_im_3) - 17'(w_re_3);
    x_re_4   <= x_re_3;
    x_im_4   <= x_im_3;
    w_re_4   <= w_re_3;
  end

  // products, stages 5 to 7 inside the multipliers
  logic signed [35:0] common_7, re_term_7, im_term_7;

  dbf_beam_mult mult_common (
    .clk (clk),
    .a   (18'(w_re_4)),
    .b   (18'(sum_x_4)),
    .p   (common_7)
  );

  dbf_beam_mult mult_re (
    .clk (clk),
    .a   (18'(x_im_4)),
    .b   (18'(sum_w_4)),
    .p   (re_term_7)
  );

  dbf_beam_mult mult_im (
    .clk (clk),
    .a   (18'(x_re_4)),
    .b   (18'(diff_w_4)),
    .p   (im_term_7)
  );

  // complex product, stage 8
  logic signed [33:0] prod_re_8, prod_im_8;

  always_ff @(posedge clk) begin
    prod_re_8 <= 34'(common_7 - re_term_7);
    prod_im_8 <= 34'(common_7 + im_term_7);
  end

  // accumulate, stage 9
  // the sum starts at half an output step, so rounding is a plain truncation
  localparam logic signed [ACC_WIDTH-1:0] ROUND_HALF = ACC_WIDTH'(1) << 14;

  logic signed [ACC_WIDTH-1:0] acc_re, acc_im, sum_re, sum_im;
  logic signed [ACC_WIDTH-16:0] total_re_9, total_im_9;
  logic                        done_9;
  logic [8:0]                  addr_9;

  assign sum_re = acc_re + ACC_WIDTH'(prod_re_8);
  assign sum_im = acc_im + ACC_WIDTH'(prod_im_8);

  // the start value is loaded through the registers' synchronous set and
  // reset while the first element waits in stage 7, so no multiplexer sits in
  // front of the adder. The element leaving stage 8 on that edge belongs to
  // the previous sample, whose sum therefore goes to total_9 and not to acc.
  always_ff @(posedge clk) begin
    if (first_pipe[7]) begin
      acc_re <= ROUND_HALF;
      acc_im <= ROUND_HALF;
    end else if (valid_pipe[8]) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
    total_re_9 <= sum_re[ACC_WIDTH-1:15];
    total_im_9 <= sum_im[ACC_WIDTH-1:15];
    addr_9     <= addr_pipe[8];
  end

  always_ff @(posedge clk) begin
    if (rst) done_9 <= 1'b0;
    else done_9 <= valid_pipe[8] && last_pipe[8];
  end

  // rounded result, stage 10
  logic signed [ACC_WIDTH-16:0] round_re_10, round_im_10;
  logic                         done_10;
  logic [8:0]                   addr_10;

  always_ff @(posedge clk) begin
    round_re_10 <= total_re_9;
    round_im_10 <= total_im_9;
    addr_10     <= addr_9;
  end

  always_ff @(posedge clk) begin
    if (rst) done_10 <= 1'b0;
    else done_10 <= done_9;
  end

  // saturate, stage 11
  // range check on the sign bits, so that no carry chain is spent on it
  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-16:0] value);
    if (value[ACC_WIDTH-16:15] == {(ACC_WIDTH-30){value[ACC_WIDTH-16]}}) return value[15:0];
    return value[ACC_WIDTH-16] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(round_re_10), saturate(round_im_10)};
    out_addr <= addr_10;
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= done_10;
  end

endmodule
