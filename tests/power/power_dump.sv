// ============================================================================
// power_dump.sv : value change dump of the design under test
// ============================================================================

// A second top beside the locked bench, so that the bench stays as it is
module power_dump;

  string file_name = "activity.vcd";

  // The bench's flag marks the command stream that its throughput figure
  // counts, so the throughput window can be cut from this dump
  initial begin
    void'($value$plusargs("activity=%s", file_name));
    $dumpfile(file_name);
    $dumpvars(0, snoop_tb.dut);
    $dumpvars(0, snoop_tb.record_accepts);
  end

endmodule
