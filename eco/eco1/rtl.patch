diff -ruN a/rtl/cse_lane.sv b/rtl/cse_lane.sv
--- a/rtl/cse_lane.sv
+++ b/rtl/cse_lane.sv
@@ -69,11 +69,12 @@
   localparam int LANE_QUEUES = (NUM_QUEUES - LANE + NUM_LANES - 1) / NUM_LANES;
   localparam int LOCAL_BITS = $clog2((NUM_QUEUES + NUM_LANES - 1) / NUM_LANES);
   localparam int ENTRY_BITS = 240;      // descriptor without its reserved bytes
-  localparam int COMMAND_FIELDS = 253;
+  localparam int COMMAND_FIELDS = 254;
   localparam int STAGES = 2;            // multiply, add
   localparam int PORT_GROUPS = 2;       // copies of the port register's select
 
   typedef struct packed {
+    logic                  reissued;
     logic [LOCAL_BITS-1:0] local_queue;
     logic [TAG_BITS-1:0]   tag;
     logic                  epoch;
@@ -266,6 +267,7 @@
   progress_digits_t                     progress;
   logic [31:0]                          remaining;
   logic [TAG_BITS-1:0]                  tag;
+  logic                                 reissued;          // the ring index already held its slot
 
   // MULTIPLY AND ADD STAGES
   logic                                 hold;              // command register full, stages stand still
@@ -570,6 +572,11 @@
   assign remaining = decode_counted ? decode_saved : decode_data[D_COUNT +: 32];
   assign tag = decode_allocated ? decode_tag : alloc_tag;
 
+  // The reissue mark follows the slot lookup. decode_reissue is not used, because it
+  // can miss the last index of a reissue range when an active queue's read of it is
+  // refused and made again. A descriptor waiting for its saved count holds its slot.
+  assign reissued = decode_allocated | alloc_reissue;
+
   // PER-QUEUE INDICES
   // A rewind moves the read and issue indices back to the restart point. The reissue
   // range then ends at the old issue index, or at the end of a reissue range that a
@@ -775,6 +782,7 @@
   end
 
   assign stage_input[0] = '{
+    reissued: reissued,
     local_queue: decode_queue,
     tag: tag,
     epoch: decode_epoch,
@@ -823,6 +831,7 @@
 
   // COMMAND
   assign new_command = {
+    stage[STAGES-1].reissued,
     stage[STAGES-1].destination_stride,
     stage[STAGES-1].source_stride,
     stage[STAGES-1].remaining,
@@ -893,6 +902,6 @@
   end
 
   assign cmd_valid = port_valid & !core_reset;
-  assign cmd_data = {3'b000, port_data};
+  assign cmd_data = {2'b00, port_data};
 
 endmodule
diff -ruN a/rtl/cse_pkg.sv b/rtl/cse_pkg.sv
--- a/rtl/cse_pkg.sv
+++ b/rtl/cse_pkg.sv
@@ -1,6 +1,9 @@
 // Shared sizes, field positions and codes of the command-stream engine.
 package cse_pkg;
 
+  // INTERFACE REVISION (ID bits 15:8)
+  localparam logic [7:0] INTERFACE_REVISION = 8'd1;
+
   // SIZES
   localparam int NUM_QUEUES = 64;
   localparam int QUEUE_BITS = 6;
@@ -47,7 +50,8 @@
   localparam int C_DST_ADDR = 93;          // 64 bits
   localparam int C_REMAINING = 157;        // 32 bits
   localparam int C_SRC_STRIDE = 189;       // 32 bits
-  localparam int C_DST_STRIDE = 221;       // 32 bits, bits 255:253 are zero
+  localparam int C_DST_STRIDE = 221;       // 32 bits
+  localparam int C_REISSUE = 253;          // 1 bit, bits 255:254 are zero
 
   // PROGRESS REPORT FIELDS
   localparam int R_KIND = 0;               // 2 bits
diff -ruN a/rtl/cse_regs.sv b/rtl/cse_regs.sv
--- a/rtl/cse_regs.sv
+++ b/rtl/cse_regs.sv
@@ -280,7 +280,7 @@
       selected_frozen <= queue_frozen[lookup_queue];
       selected_completion <= completion_index[lookup_queue];
       case (access_word[8:0])
-        REG_ID:             selected_global <= {16'h4353, 8'd0, 8'(NUM_LANES)};
+        REG_ID:             selected_global <= {16'h4353, INTERFACE_REVISION, 8'(NUM_LANES)};
         REG_FREE_SLOTS:     selected_global <= {25'd0, free_slot_count};
         REG_IDLE_LO:        selected_global <= queue_idle[31:0];
         REG_IDLE_HI:        selected_global <= queue_idle[63:32];
