// Value-change dump of the unit alone, for the activity analysis of the workload run.
module activity_dump;

  string path;

  // The bench itself writes no file, so this module runs beside it as a second top and dumps only the unit.
  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, cdu_tb.dut);
    end
  end

endmodule
