`timescale 1ps/1ps
package tb_case_pkg;

  localparam longint CYCLE_PS = 10_000;
  localparam longint SAMPLE_PS = 200_000;

  string case_dir = "";

  function automatic string case_path(input string name);
    if (case_dir == "" && !$value$plusargs("case=%s", case_dir))
      $fatal(1, "tb: no case directory, run with +case=DIR");
    return {case_dir, "/", name};
  endfunction

  // integer value of a key in case.cfg, or the default when the key is absent
  function automatic longint config_value(input string key, input longint default_value);
    integer file, count;
    string line, name, text;
    longint value;
    config_value = default_value;
    file = $fopen(case_path("case.cfg"), "r");
    if (file == 0) $fatal(1, "tb: cannot open %s", case_path("case.cfg"));
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0 && line.len() > 0 && line[0] != "#") begin
        count = $sscanf(line, "%s %s", name, text);
        if (count == 2 && name == key && $sscanf(text, "%d", value) == 1) config_value = value;
      end
    end
    $fclose(file);
  endfunction

endpackage
