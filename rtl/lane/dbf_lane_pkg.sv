package dbf_lane_pkg;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) bit_reverse[i] = value[7-i];
  endfunction

  function automatic logic signed [16:0] sat17(input logic signed [23:0] value);
    if (value > 24'sd65535) return 17'sd65535;
    if (value < -24'sd65536) return -17'sd65536;
    return value[16:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) return 16'sd32767;
    if (value < -17'sd32768) return -16'sd32768;
    return value[15:0];
  endfunction

endpackage
