// Workload activity trace

module acr_activity_trace;

  acr_tb acr_tb ();

  string vcd_path = "activity.vcd";

  // The simulator dumps every signal that its tracing configuration leaves on, whatever the scope
  // given here, so the script that builds this top chooses the registers and enables in that file.
  initial begin
    void'($value$plusargs("vcd=%s", vcd_path));
    $dumpfile(vcd_path);
    $dumpvars(0, acr_tb.dut);
  end

endmodule
