`timescale 1ns/1ps

// The bench, with the value changes of one level's own nets over a time window. The level is
// chosen by plusarg because $dumpvars takes its scope as a hierarchical name, not a string.
module quick_power_tb;
  pme_tb pme_tb ();

  real from_ns;
  real to_ns;
  string file_name;
  string level;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("window_vcd=%s", file_name) || !$value$plusargs("window_level=%s", level)) begin
      $fatal(1, "quick_power_tb: +window_from_ns, +window_to_ns, +window_vcd and +window_level are needed");
    end
    if (to_ns <= from_ns) begin
      $fatal(1, "quick_power_tb: empty window from %0f to %0f ns", from_ns, to_ns);
    end
    if (level != "pme" && level != "pme_slice") begin
      $fatal(1, "quick_power_tb: unknown level %s", level);
    end
    $dumpfile(file_name);
    #(from_ns);
    $display("WINDOW start %0f ns", $realtime);
    if (level == "pme") begin
      $dumpvars(1, pme_tb.dut);
    end else begin
      $dumpvars(1, pme_tb.dut.u_slice0);
    end
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("WINDOW end %0f ns", $realtime);
  end
endmodule
