// ============================================================================
// activity_tb.sv  sam_tb with a VCD dump of the device
// ============================================================================

`timescale 1ns/1ps

module activity_tb;

  sam_tb bench ();

  initial begin
    string file;

    if (!$value$plusargs("vcd=%s", file))
      file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
