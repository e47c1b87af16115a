  // storage seen as 2048 nine-bit cells, the layout of INITVAL and of every port width
  reg [8:0] cells [0:2047];

  wire [20479:0] initial_image = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // each 20-bit slot of an INITVAL row holds two cells in its low 18 bits
  integer cell_index;
  initial
    for (cell_index = 0; cell_index < 2048; cell_index = cell_index + 1)
      cells[cell_index] = initial_image[(cell_index / 2) * 20 + (cell_index % 2) * 9 +: 9];

  function automatic integer address_shift(input integer width);
    address_shift = width == 36 ? 5 : width == 18 ? 4 : width == 9 ? 3 : width == 4 ? 2 : width == 2 ? 1 : 0;
  endfunction

  function automatic integer cell_of(input integer width, input integer word, input integer bit_index);
    if (width >= 9) cell_of = word * (width / 9) + bit_index / 9;
    else cell_of = word / (8 / width);
  endfunction

  function automatic integer offset_of(input integer width, input integer word, input integer bit_index);
    if (width >= 9) offset_of = bit_index % 9;
    else offset_of = (word % (8 / width)) * width + bit_index;
  endfunction

  function automatic [35:0] read_cells(input integer width, input [13:0] address);
    integer word, b;
    reg [8:0] stored;
    read_cells = 36'd0;
    word = address >> address_shift(width);
    for (b = 0; b < width; b = b + 1) begin
      stored = cells[cell_of(width, word, b)];
      read_cells[b] = stored[offset_of(width, word, b)];
    end
  endfunction

  // byte enables act on nine-bit groups, the narrow widths ignore them
  task automatic store_cells(input integer width, input [13:0] address, input [35:0] data, input [3:0] enables);
    integer word, b, c, o;
    word = address >> address_shift(width);
    for (b = 0; b < width; b = b + 1)
      if (width < 18 || enables[b / 9]) begin
        c = cell_of(width, word, b);
        o = offset_of(width, word, b);
        cells[c][o] = data[b];
      end
  endtask

  // writes land after every read of the same edge, so a read at the written address returns the old data
  reg        toggle_0 = 1'b0, toggle_1 = 1'b0;
  reg        applied_0 = 1'b0, applied_1 = 1'b0;
  integer    width_0, width_1;
  reg [13:0] address_0, address_1;
  reg [35:0] data_0, data_1;
  reg [3:0]  enables_0, enables_1;

  task automatic write_port_0(input integer width, input [13:0] address, input [35:0] data, input [3:0] enables);
    width_0   <= width;
    address_0 <= address;
    data_0    <= data;
    enables_0 <= enables;
    toggle_0  <= ~toggle_0;
  endtask

  task automatic write_port_1(input integer width, input [13:0] address, input [35:0] data, input [3:0] enables);
    width_1   <= width;
    address_1 <= address;
    data_1    <= data;
    enables_1 <= enables;
    toggle_1  <= ~toggle_1;
  endtask

  always @(toggle_0 or toggle_1) begin
    if (toggle_0 != applied_0) begin
      store_cells(width_0, address_0, data_0, enables_0);
      applied_0 = toggle_0;
    end
    if (toggle_1 != applied_1) begin
      store_cells(width_1, address_1, data_1, enables_1);
      applied_1 = toggle_1;
    end
  end

  function automatic [2:0] chip_select(input [39:0] text);
    chip_select = {text[16], text[8], text[0]};
  endfunction
