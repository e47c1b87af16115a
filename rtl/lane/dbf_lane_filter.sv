module dbf_lane_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_first,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic [3:0]         ref_select,
  output logic               block_start,
  input  logic               ref_we,
  input  logic [11:0]        ref_addr,
  input  logic [31:0]        ref_data,
  output logic               out_first,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  import dbf_lane_pkg::*;

  // write side, bit-reversed order, one bank per block
  logic [7:0] write_count, write_position;
  logic       write_started, write_started_now;
  logic       write_bank;
  logic       write_bank_now;

  assign write_position    = in_first ? 8'd0 : write_count;
  assign write_started_now = (write_position == 8'd0) ? in_first : write_started;
  assign write_bank_now    = in_first ? !write_bank : write_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count   <= '0;
      write_started <= 1'b0;
      write_bank    <= 1'b0;
    end else begin
      write_count   <= write_position + 1'b1;
      write_started <= write_started_now;
      write_bank    <= write_bank_now;
    end
  end

  logic [35:0] spectrum [512];

  always_ff @(posedge clk) begin
    if (write_started_now) spectrum[{write_bank_now, write_position}] <= {in_re, in_im};
  end

  // read side, natural order, starts as the last bin is written
  logic       reading;
  logic [7:0] bin;
  logic       read_bank;
  logic [3:0] read_reference;

  assign block_start = write_started_now && write_position == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      bin     <= '0;
    end else if (block_start) begin
      reading <= 1'b1;
      bin     <= '0;
    end else if (reading) begin
      reading <= bin != 8'd255;
      bin     <= bin + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      read_bank      <= write_bank_now;
      read_reference <= ref_select;
    end
  end

  // spectrum and reference reads
  logic [31:0] references [4096];
  logic [35:0] spectrum_data, spectrum_hold;
  logic [31:0] reference_data, reference_hold;
  logic [11:0] reference_addr;

  assign reference_addr = {read_reference, bin};

  always_ff @(posedge clk) begin
    if (ref_we) references[ref_addr] <= ref_data;
    reference_data <= references[reference_addr];
  end

  // the EBR read is undefined when the host writes the bin being read on the
  // same edge, so the written word replaces the read word two cycles later,
  // where the multiplier's operand register takes it
  logic        collide_1, collide_2;
  logic [31:0] bypass_1, bypass_2;
  logic [31:0] reference_word;

  always_ff @(posedge clk) begin
    collide_1      <= ref_we && ref_addr == reference_addr;
    bypass_1       <= ref_data;
    collide_2      <= collide_1;
    bypass_2       <= bypass_1;
    reference_hold <= reference_data;
  end

  assign reference_word = collide_2 ? bypass_2 : reference_hold;

  always_ff @(posedge clk) begin
    spectrum_data <= spectrum[{read_bank, bit_reverse(bin)}];
    spectrum_hold <= spectrum_data;
  end

  logic [1:0] first_line;

  always_ff @(posedge clk) begin
    if (rst) first_line <= '0;
    else first_line <= {first_line[0], reading && bin == 8'd0};
  end

  dbf_lane_cmul #(.IN_WIDTH(18), .OUT_WIDTH(17)) multiply (
    .clk, .rst,
    .in_first(first_line[1]),
    .in_re(spectrum_hold[35:18]), .in_im(spectrum_hold[17:0]),
    .coef_re(reference_word[31:16]), .coef_im(reference_word[15:0]),
    .coef_diff('0), .coef_sum('0),
    .out_first, .out_re, .out_im
  );

endmodule
