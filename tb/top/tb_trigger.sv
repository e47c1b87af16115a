`timescale 1ps/1ps
module tb_trigger (
  output logic trigger
);

  import tb_case_pkg::*;

  initial begin : drive
    integer file, log, count;
    longint at, width;
    string line;
    longint pulse_at [$], pulse_width [$];

    trigger = 1'b0;
    file = $fopen(case_path("trigger.txt"), "r");
    if (file == 0) $fatal(1, "tb: cannot open trigger.txt");
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count > 0 && line.len() > 1 && line[0] != "#" && $sscanf(line, "%d %d", at, width) == 2) begin
        pulse_at.push_back(at);
        pulse_width.push_back(width);
      end
    end
    $fclose(file);

    log = $fopen(case_path("trig_seen.txt"), "w");
    foreach (pulse_at[i]) begin
      #(pulse_at[i] - $time);
      trigger = 1'b1;
      $fdisplay(log, "%0d %0d", $time, pulse_width[i]);
      $fflush(log);
      #(pulse_width[i]);
      trigger = 1'b0;
    end
    $fclose(log);
  end

endmodule
