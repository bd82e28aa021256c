// Register activity top

`timescale 1ns/1ps

module calw_me_activity_top;

  calw_me_tb bench ();

  // Load conditions and read qualifiers, written by scripts/register_activity.py
  calw_me_activity_probes probes ();

  // Dump what the generated trace configuration selects
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "build/activity/workload.vcd";
    $dumpfile(path);
    $dumpvars(0, calw_me_activity_top);
  end

endmodule
