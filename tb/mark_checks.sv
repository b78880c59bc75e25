// Bench check that a descriptor leaving decode with its slot is found by the slot lookup.
module mark_checks
  import cse_pkg::*;
#(
  parameter int NUM_LANES = 2
)(
  input logic clk,
  input logic core_running     // core surely out of reset
);
  timeunit 1ns;
  timeprecision 1ps;

  // A descriptor that holds its slot in decode is dropped when a DONE frees the
  // slot, so the lookup must still find the slot when it leaves. The reissue mark
  // then equals the lookup's answer alone. The lanes are read by name from the
  // bench's design instance, so this checker runs on the RTL only.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    always @(negedge clk) begin
      if (core_running && dut.g_lane[lane].u_lane.decode_advance
          && dut.g_lane[lane].u_lane.decode_allocated && !dut.g_lane[lane].u_lane.alloc_reissue) begin
        $error("BENCH FAIL: lane %0d: a descriptor leaves decode holding tag %0d, which the slot lookup does not find",
               lane, dut.g_lane[lane].u_lane.decode_tag);
      end
    end
  end

endmodule
