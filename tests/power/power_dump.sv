// Value dump of the unit's own nets over the power windows that the plusargs give.
`timescale 1ns/1ps
module power_dump;

  string dump_file;
  string window_text;
  real   edges[$];
  real   margin_ns;

  // WINDOW LIST
  // +power_windows is a comma-separated list of start and end times in ns. Each window is dumped from
  // +power_margin_ns before its start to as long after its end, so that the converter sees the state on both
  // edges whatever the order of events in those time steps.
  function automatic void read_windows();
    int start = 0;
    for (int i = 0; i <= window_text.len(); i++)
      if (i == window_text.len() || window_text[i] == ",") begin
        edges.push_back(window_text.substr(start, i - 1).atoreal());
        start = i + 1;
      end
  endfunction

  // WINDOW ORDER
  // The windows may be named in any order, and are dumped in the order of their start times.
  function automatic void sort_windows();
    real start;
    real finish;
    for (int i = 2; i < edges.size(); i += 2)
      for (int j = i; j > 0 && edges[j] < edges[j - 2]; j -= 2) begin
        start         = edges[j];
        finish        = edges[j + 1];
        edges[j]      = edges[j - 2];
        edges[j + 1]  = edges[j - 1];
        edges[j - 2]  = start;
        edges[j - 1]  = finish;
      end
  endfunction

  initial begin
    if (!$value$plusargs("power_dump=%s", dump_file) || !$value$plusargs("power_windows=%s", window_text))
      $fatal(1, "power_dump needs +power_dump=FILE and +power_windows=START,END,...");
    if (!$value$plusargs("power_margin_ns=%f", margin_ns))
      margin_ns = 1.0;
    read_windows();
    if (edges.size() == 0 || edges.size() % 2 != 0)
      $fatal(1, "power_dump: +power_windows=%s is not a list of start and end times", window_text);

    sort_windows();
    $dumpfile(dump_file);
    $dumpvars(1, cdu_tb.dut);
    $dumpoff;
    for (int i = 0; i < edges.size(); i += 2) begin
      if (edges[i] - margin_ns > $realtime)
        #(edges[i] - margin_ns - $realtime);
      $dumpon;
      // Overlapping windows are dumped as one.
      while (i + 2 < edges.size() && edges[i + 2] - margin_ns <= edges[i + 1] + margin_ns) begin
        if (edges[i + 3] < edges[i + 1])
          edges[i + 3] = edges[i + 1];
        i += 2;
      end
      #(edges[i + 1] + margin_ns - $realtime);
      $dumpoff;
    end
    $dumpflush;
  end

endmodule
