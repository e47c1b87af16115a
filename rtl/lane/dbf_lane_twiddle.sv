module dbf_lane_twiddle #(
  parameter int STAGE     = 0,
  parameter bit INVERSE   = 1'b0,
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 17
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_first,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic                        out_first,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  import dbf_lane_twiddle_pkg::*;

  localparam int QUARTER_BITS = 6 - 2 * STAGE;
  localparam int INDEX_BITS   = QUARTER_BITS + 2;

  logic [7:0] count;

  // the count reloads through the registers' set and reset, as in dbf_lane_track
  always_ff @(posedge clk) begin
    if (rst || in_first) count <= 8'd1;
    else count <= count + 1'b1;
  end

  // {re, im} by stage position from the generated tables, in EBRs for
  // stages 0 and 1 and in LUTs for the 16 entries of stage 2
  (* rom_style = STAGE < 2 ? "block" : "logic" *)
  logic [31:0] coefficients [2**INDEX_BITS];

  if (STAGE == 0) begin : g_table_0
    initial for (int i = 0; i < 256; i++) coefficients[i] = TWIDDLE_0[INVERSE][i];
  end else if (STAGE == 1) begin : g_table_1
    initial for (int i = 0; i < 64; i++) coefficients[i] = TWIDDLE_1[INVERSE][i];
  end else begin : g_table_2
    initial for (int i = 0; i < 16; i++) coefficients[i] = TWIDDLE_2[INVERSE][i];
  end

  logic [INDEX_BITS-1:0] index;
  logic [31:0]           entry;
  logic signed [15:0]    coef_re, coef_im;
  logic signed [16:0]    coef_diff, coef_sum;

  always_ff @(posedge clk) begin
    index              <= in_first ? '0 : count[INDEX_BITS-1:0];
    entry              <= coefficients[index];
    {coef_re, coef_im} <= entry;
  end

  // the three-multiplier product also reads d - c and c + d from a table
  if (IN_WIDTH <= 17) begin : g_sums
    (* rom_style = STAGE < 2 ? "block" : "logic" *)
    logic [33:0] sums [2**INDEX_BITS];
    logic [33:0] sums_entry;

    if (STAGE == 0) begin : g_table_0
      initial for (int i = 0; i < 256; i++) sums[i] = TWIDDLE_SUMS_0[INVERSE][i];
    end else if (STAGE == 1) begin : g_table_1
      initial for (int i = 0; i < 64; i++) sums[i] = TWIDDLE_SUMS_1[INVERSE][i];
    end else begin : g_table_2
      initial for (int i = 0; i < 16; i++) sums[i] = TWIDDLE_SUMS_2[INVERSE][i];
    end

    always_ff @(posedge clk) begin
      sums_entry            <= sums[index];
      {coef_diff, coef_sum} <= sums_entry;
    end
  end else begin : g_no_sums
    assign coef_diff = '0;
    assign coef_sum  = '0;
  end

  // data waits for its coefficient
  logic signed [IN_WIDTH-1:0] wait_re [3];
  logic signed [IN_WIDTH-1:0] wait_im [3];
  logic [2:0]         wait_first;

  always_ff @(posedge clk) begin
    wait_re[0] <= in_re;
    wait_im[0] <= in_im;
    for (int i = 1; i < 3; i++) begin
      wait_re[i] <= wait_re[i-1];
      wait_im[i] <= wait_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) wait_first <= '0;
    else wait_first <= {wait_first[1:0], in_first};
  end

  dbf_lane_cmul #(.IN_WIDTH(IN_WIDTH), .OUT_WIDTH(OUT_WIDTH)) multiply (
    .clk, .rst,
    .in_first(wait_first[2]), .in_re(wait_re[2]), .in_im(wait_im[2]),
    .coef_re, .coef_im, .coef_diff, .coef_sum,
    .out_first, .out_re, .out_im
  );

endmodule
