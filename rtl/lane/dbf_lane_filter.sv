module dbf_lane_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_first,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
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

  logic [33:0] spectrum [512];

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
  logic [33:0] spectrum_data, spectrum_hold;
  logic [31:0] reference_data, reference_hold;

  always_ff @(posedge clk) begin
    if (ref_we) references[ref_addr] <= ref_data;
    reference_data <= references[{read_reference, bin}];
    reference_hold <= reference_data;
  end

  always_ff @(posedge clk) begin
    spectrum_data <= spectrum[{read_bank, bit_reverse(bin)}];
    spectrum_hold <= spectrum_data;
  end

  logic [1:0] first_line;

  always_ff @(posedge clk) begin
    if (rst) first_line <= '0;
    else first_line <= {first_line[0], reading && bin == 8'd0};
  end

  dbf_lane_cmul multiply (
    .clk, .rst,
    .in_first(first_line[1]),
    .in_re(spectrum_hold[33:17]), .in_im(spectrum_hold[16:0]),
    .coef_re(reference_hold[31:16]), .coef_im(reference_hold[15:0]),
    .out_first, .out_re, .out_im
  );

endmodule
