module dbf_capture_taps (
  input  logic             clk,
  input  logic             rst,

  // element buses
  input  logic             ebh_valid,
  input  logic [3:0]       ebh_index,
  input  logic [15:0]      ebh_i,
  input  logic [15:0]      ebh_q,
  input  logic [8:0]       ebh_addr,
  input  logic             ebv_valid,
  input  logic [3:0]       ebv_index,
  input  logic [15:0]      ebv_i,
  input  logic [15:0]      ebv_q,
  input  logic [8:0]       ebv_addr,

  // beam taps, one beam per cycle
  input  logic             bth_valid,
  input  logic [2:0]       bth_beam,
  input  logic [8:0]       bth_addr,
  input  logic [31:0]      bth_data,
  input  logic             btv_valid,
  input  logic [2:0]       btv_beam,
  input  logic [8:0]       btv_addr,
  input  logic [31:0]      btv_data,

  // gate frame streams
  input  logic             fbh_valid,
  input  logic             fbh_first,
  input  logic [15:0]      fbh_data,
  input  logic             fbv_valid,
  input  logic             fbv_first,
  input  logic [15:0]      fbv_data,

  // events
  output logic             sample_done,
  output logic [8:0]       sample_addr,
  output logic             gate_done,
  output logic [9:0]       gate_number,
  output logic             frame_start,
  output logic             frame_end,

  // word read by tap number, data two cycles later
  input  logic [5:0]       rd_tap,
  input  logic [1:0]       rd_bank,
  output logic [31:0]      rd_data
);

  import dbf_pkg::*;

  // every element and beam sample is kept for four sample periods, one ebr per source,
  // at {sample count mod 4, element or beam}
  logic [3:0][35:0] source_word;
  logic [8:0]       read_address;

  assign read_address = {3'd0, rd_bank, rd_tap[3:0]};

  dbf_capture_ebr u_element_h (
    .wr_clk(clk), .wr_en(ebh_valid), .wr_addr({3'd0, ebh_addr[1:0], ebh_index}), .wr_data({4'd0, ebh_i, ebh_q}),
    .rd_clk(clk), .rd_addr(read_address), .rd_data(source_word[0])
  );

  dbf_capture_ebr u_element_v (
    .wr_clk(clk), .wr_en(ebv_valid), .wr_addr({3'd0, ebv_addr[1:0], ebv_index}), .wr_data({4'd0, ebv_i, ebv_q}),
    .rd_clk(clk), .rd_addr(read_address), .rd_data(source_word[1])
  );

  dbf_capture_ebr u_beam_h (
    .wr_clk(clk), .wr_en(bth_valid), .wr_addr({3'd0, bth_addr[1:0], 1'b0, bth_beam}), .wr_data({4'd0, bth_data}),
    .rd_clk(clk), .rd_addr(read_address), .rd_data(source_word[2])
  );

  dbf_capture_ebr u_beam_v (
    .wr_clk(clk), .wr_en(btv_valid), .wr_addr({3'd0, btv_addr[1:0], 1'b1, btv_beam}), .wr_data({4'd0, btv_data}),
    .rd_clk(clk), .rd_addr(read_address), .rd_data(source_word[3])
  );

  // V beam 7 is normally the last tap of a sample to arrive; the sample is taken two cycles
  // later, so any other tap of it may come as late as that
  logic [1:0] done_pipe;

  // the address is held from a cycle before sample_done until the next sample's last tap,
  // so compares on it can be registered ahead of sample_done
  always_ff @(posedge clk) begin
    if (rst) done_pipe <= '0;
    else done_pipe <= {done_pipe[0], btv_valid && btv_beam == 3'd7};
    if (btv_valid && btv_beam == 3'd7) sample_addr <= btv_addr;
  end

  assign sample_done = done_pipe[1];

  // gate frames: word 0 header, then beam b I in word 1 + 2b and Q in word 2 + 2b
  logic [1:0][4:0] word;
  logic [1:0]      in_gate, complete;
  logic [1:0][9:0] gate;
  logic            h_word, v_word;

  assign h_word = fbh_valid && !fbh_first && in_gate[0];
  assign v_word = fbv_valid && !fbv_first && in_gate[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      word     <= '0;
      in_gate  <= '0;
      complete <= '0;
    end else begin
      if (fbh_valid) word[0] <= fbh_first ? 5'd1 : word[0] + 5'd1;
      if (fbv_valid) word[1] <= fbv_first ? 5'd1 : word[1] + 5'd1;
      if (fbh_valid && fbh_first) in_gate[0] <= fbh_data[15:12] == FRAME_GATE;
      if (fbv_valid && fbv_first) in_gate[1] <= fbv_data[15:12] == FRAME_GATE;

      if (gate_done) complete <= '0;
      else begin
        if (h_word && word[0] == 5'd16) complete[0] <= 1'b1;
        if (v_word && word[1] == 5'd16) complete[1] <= 1'b1;
      end
    end
    if (fbh_valid && fbh_first) gate[0] <= fbh_data[9:0];
    if (fbv_valid && fbv_first) gate[1] <= fbv_data[9:0];
  end

  // gate words in distributed memory at {gate parity, beam}, I and Q halves apart
  logic [15:0] gate_h_i [16], gate_h_q [16], gate_v_i [16], gate_v_q [16];
  logic [3:0]  h_entry, v_entry;

  assign h_entry = {gate[0][0], 3'((word[0] - 5'd1) >> 1)};
  assign v_entry = {gate[1][0], 3'((word[1] - 5'd1) >> 1)};

  always_ff @(posedge clk) begin
    if (h_word && word[0][0]) gate_h_i[h_entry] <= fbh_data;
    if (h_word && !word[0][0]) gate_h_q[h_entry] <= fbh_data;
    if (v_word && word[1][0]) gate_v_i[v_entry] <= fbv_data;
    if (v_word && !word[1][0]) gate_v_q[v_entry] <= fbv_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_done   <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      gate_done   <= complete == 2'b11 && !gate_done;
      frame_start <= fbh_valid && fbh_first && fbh_data[15:12] == FRAME_LINE_START;
      frame_end   <= fbh_valid && fbh_first && fbh_data[15:12] == FRAME_LINE_END;
    end
    gate_number <= gate[0];
  end

  // word read, two cycles like the ebr with its output register
  logic [1:0][2:0] source_pipe;
  logic [31:0]     gate_word, gate_word_2;
  logic [3:0]      gate_entry;

  assign gate_entry = {rd_bank[0], rd_tap[2:0]};

  always_ff @(posedge clk) begin
    source_pipe <= {source_pipe[0], rd_tap[5:3]};
    gate_word   <= rd_tap[3] ? {gate_v_i[gate_entry], gate_v_q[gate_entry]}
                             : {gate_h_i[gate_entry], gate_h_q[gate_entry]};
    gate_word_2 <= gate_word;
  end

  always_comb begin
    case (source_pipe[1])
      3'd0, 3'd1: rd_data = source_word[0][31:0];
      3'd2, 3'd3: rd_data = source_word[1][31:0];
      3'd4:       rd_data = source_word[2][31:0];
      3'd5:       rd_data = source_word[3][31:0];
      default:    rd_data = gate_word_2;
    endcase
  end

endmodule
