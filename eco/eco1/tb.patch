diff -ruN a/tb/cse_bench_pkg.sv b/tb/cse_bench_pkg.sv
--- a/tb/cse_bench_pkg.sv
+++ b/tb/cse_bench_pkg.sv
@@ -27,7 +27,9 @@
   localparam logic [4:0] REG_QUEUE_STATUS = 5'h14;
   localparam logic [4:0] REG_QUEUE_INDEX = 5'h18;
   localparam logic [4:0] REG_RESERVED = 5'h1C;
-  localparam logic [31:0] ID_VALUE = {16'h4353, 8'h00, 8'(LANES)};
+  localparam logic [7:0] INTERFACE_REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'h4353, INTERFACE_REVISION, 8'(LANES)};
+  localparam logic [31:0] ID_FIXED = 32'hFFFF_00FF;    // every ID bit but the revision
 
   // REPORT KINDS AND ERROR CODES
   localparam logic [1:0] KIND_PROGRESS = 2'd1;
@@ -56,7 +58,8 @@
   } descriptor_t;
 
   typedef struct packed {
-    logic [2:0]  zero;
+    logic [1:0]  zero;
+    logic        reissue_mark;
     logic [31:0] destination_stride;
     logic [31:0] source_stride;
     logic [31:0] remaining;
diff -ruN a/tb/cse_reference.svh b/tb/cse_reference.svh
--- a/tb/cse_reference.svh
+++ b/tb/cse_reference.svh
@@ -28,6 +28,9 @@
   int new_commands;
   int reissued_commands;
   int dropped_commands;
+  int marked_commands;
+  int marks_required;
+  int finished_reissues;           // reissues with a remaining count of 0
   int reports;
   int read_bursts;
   int read_beats;
@@ -43,6 +46,9 @@
     new_commands = 0;
     reissued_commands = 0;
     dropped_commands = 0;
+    marked_commands = 0;
+    marks_required = 0;
+    finished_reissues = 0;
     reports = 0;
     read_bursts = 0;
     read_beats = 0;
@@ -56,6 +62,13 @@
     $error("BENCH FAIL: %s", message);
   endfunction
 
+  // Every run reads ID first, so a wrong revision is counted without stopping the
+  // run, and the checks of the commands still show what else differs.
+  function void fail_revision(string message);
+    failures++;
+    $display("BENCH FAIL: %s", message);
+  endfunction
+
   function void core_reset();
     foreach (queues[queue])
       queues[queue].reset();
@@ -199,8 +212,12 @@
     if (address < REG_QUEUE_BASE) begin
       case (address)
         REG_ID:
-          if (!write)
-            check_read(address, read_data, slave_error, ID_VALUE, '1);
+          if (!write) begin
+            check_read(address, read_data, slave_error, ID_VALUE, ID_FIXED);
+            if (!slave_error && read_data[31:16] === 16'h4353 && read_data[15:8] !== INTERFACE_REVISION)
+              fail_revision($sformatf("ID reads %h, revision %0d in bits 15:8, expected %0d", read_data,
+                                      read_data[15:8], INTERFACE_REVISION));
+          end
         REG_FREE_SLOTS, REG_IDLE_LO, REG_IDLE_HI: begin
           if (!write && slave_error)
             fail($sformatf("read of %h completed with PSLVERR", address));
@@ -476,7 +493,7 @@
     queue = command.queue;
     state = queues[queue];
     if (command.zero !== '0)
-      fail($sformatf("command bits 255:253 are %b", command.zero));
+      fail($sformatf("command bits 255:254 are %b", command.zero));
     if (port != queue % LANES)
       fail($sformatf("queue %0d issued on port %0d", queue, port));
     if (state.closed) begin
@@ -515,12 +532,15 @@
     if (state.error_index >= 0 && index >= state.error_index)
       fail($sformatf("queue %0d: index %0d issued although its read failed at index %0d",
                      queue, index, state.error_index));
+    check_mark(state, index, command, command.epoch != state.epoch);
 
     if (state.tag_of_index.exists(index)) begin
       if (command.tag != state.tag_of_index[index])
         fail($sformatf("queue %0d: index %0d reissued with tag %0d, expected %0d",
                        queue, index, command.tag, state.tag_of_index[index]));
       progress = tag_saved[command.tag] ? state.descriptors[index].count - tag_saved_remaining[command.tag] : '0;
+      if (tag_saved[command.tag] && tag_saved_remaining[command.tag] == '0)
+        finished_reissues++;
       reissued_commands++;
       state.reissued++;
     end else if (!(straggler && state.issue_stopped)) begin
@@ -557,6 +577,39 @@
                      queue, index, command.tag, progress, differences));
   endfunction
 
+  // REISSUE MARK
+  // A command whose slot was taken just before the FAULT acted, and which was never
+  // offered, looks new at the ports. It may carry either mark as long as the marked
+  // commands of its epoch stay in front and within 8 indices of the restart point,
+  // unless a run has found where the set ends.
+  function void check_mark(queue_state state, int index, command_t command, bit old_epoch);
+    bit open;
+    int set_end;
+    bit required;
+    bit allowed;
+    open = old_epoch ? state.straggler_mark_open : state.mark_open;
+    set_end = old_epoch || state.fault_pending ? -1 : state.set_end;
+    required = state.tag_of_index.exists(index) || (open && index < set_end);
+    allowed = open && index < (set_end >= 0 ? set_end : state.set_limit);
+    if (required)
+      marks_required++;
+    if (command.reissue_mark === 1'b1)
+      marked_commands++;
+    if (command.reissue_mark !== 1'b0 && command.reissue_mark !== 1'b1)
+      fail($sformatf("queue %0d index %0d tag %0d: reissue mark (bit 253) is %b", command.queue, index,
+                     command.tag, command.reissue_mark));
+    else if (required && command.reissue_mark !== 1'b1)
+      fail($sformatf("queue %0d index %0d tag %0d: reissued command with reissue mark (bit 253) 0, expected 1",
+                     command.queue, index, command.tag));
+    else if (!allowed && command.reissue_mark === 1'b1)
+      fail($sformatf("queue %0d index %0d tag %0d: new command with reissue mark (bit 253) 1, expected 0",
+                     command.queue, index, command.tag));
+    if (command.reissue_mark !== 1'b1 && old_epoch)
+      state.straggler_mark_open = 1'b0;
+    else if (command.reissue_mark !== 1'b1)
+      state.mark_open = 1'b0;
+  endfunction
+
   // FIELD COMPARE
   function void compare_field(inout string differences, input string name, input logic [63:0] seen,
                               input logic [63:0] expected, input bit decimal);
@@ -607,6 +660,7 @@
         if (state.next_index < state.reissue_end)
           state.faults_in_reissue++;
         state.fault_pending = 1'b1;
+        state.set_end = -1;
         state.fault_time = $realtime;
         state.request_seen = 1'b0;
         state.fault_page = report.page;
@@ -650,11 +704,14 @@
     state.straggler_allowed = 1'b1;
     state.straggler_epoch = state.epoch;
     state.straggler_next = state.next_index;
+    state.straggler_mark_open = state.mark_open;
+    state.mark_open = response.success;
     state.epoch = !state.epoch;
     if (response.success) begin
       state.reissue_only = !state.enabled;
       oldest = oldest_live_index(queue);
       state.next_index = oldest >= 0 ? oldest : state.completed;
+      state.set_limit = state.next_index + QUEUE_INFLIGHT;
       state.reissue_end = state.next_index;
       foreach (tag_live[tag])
         if (tag_live[tag] && tag_queue[tag] == queue && tag_index[tag] >= state.reissue_end)
diff -ruN a/tb/cse_test.svh b/tb/cse_test.svh
--- a/tb/cse_test.svh
+++ b/tb/cse_test.svh
@@ -164,7 +164,7 @@
     end while (slave_error && tries < 60);
     if (slave_error)
       fail($sformatf("%s: the APB side still sees the core in reset", what));
-    else if (data !== ID_VALUE)
+    else if ((data & ID_FIXED) !== (ID_VALUE & ID_FIXED))
       fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
   endtask
 
@@ -571,6 +571,7 @@
     int expected_faults[$];
     int firsts[$];
     int first;
+    int finished;
 
     axi.latency_low = 20;
     axi.latency_high = 60;
@@ -1084,6 +1085,30 @@
         dispatcher.fault_latency.delete(queue);
     end
 
+    // REISSUE OF A FINISHED COMMAND
+    // Command 0 reports PROGRESS with nothing left and still waits for its DONE when
+    // command 1 faults, so it is reissued with a remaining count of 0.
+    note("Reissue of a finished command");
+    start_queue(5, 4);
+    dispatcher.fault_latency[5] = 100;
+    finished = reference.finished_reissues;
+    list = {};
+    list.push_back(plain_descriptor(10, 20, 1'b0, 1'b1));
+    list.push_back(fault_descriptor(5, 8, 1, 1'b1));
+    list.push_back(plain_descriptor());
+    post_list(5, list);
+    waited = 0;
+    while (dispatcher.commands_of(5) < 1 && waited < 3000)
+      tick(waited, 3000, "reissue of a finished command, command 0 out");
+    if (reference.queues[5].tag_of_index.exists(0))
+      dispatcher.inject(5 % PROGRESS_PORTS, make_report(KIND_PROGRESS, reference.queues[5].tag_of_index[0], '0));
+    group = {5};
+    wait_finished(group, 3000, "reissue of a finished command");
+    if (reference.queues[5].faults != 1 || reference.finished_reissues == finished)
+      fail($sformatf("reissue of a finished command: %0d faults and %0d reissues with nothing left, expected 1 and 1",
+                     reference.queues[5].faults, reference.finished_reissues - finished));
+    dispatcher.fault_latency.delete(5);
+
     check_quiescent("faults");
   endtask
 
@@ -1133,6 +1158,8 @@
     if (free != 32'd56 && free != 32'd57)
       fail($sformatf("%s: %0d free slots while the page request is out, expected 56 or 57", what, free));
     allocated = free == 32'd56;
+    if (!fail_page)
+      reference.queues[queue].set_end = allocated ? 9 : 8;
     note($sformatf("%s: descriptor 8 %s its slot at the FAULT", what, allocated ? "had" : "did not have"));
 
     group = {queue};
@@ -1309,7 +1336,7 @@
       apb_access(1'b0, REG_ID, '0, data, slave_error, cycles);
       tries++;
     end while (slave_error && tries < 60);
-    if (slave_error || data !== ID_VALUE)
+    if (slave_error || (data & ID_FIXED) !== (ID_VALUE & ID_FIXED))
       fail($sformatf("%s: first read of ID gave %h with error %b", what, data, slave_error));
     note($sformatf("%s: first read of ID after %0d refused, %0d pclk cycles", what, tries - 1, cycles));
   endtask
diff -ruN a/tb/queue_state.svh b/tb/queue_state.svh
--- a/tb/queue_state.svh
+++ b/tb/queue_state.svh
@@ -29,6 +29,12 @@
   int reissue_end;                 // one past the last index of the set being reissued
   bit reissue_only;                // disabled at the page response, so no new slot may follow
 
+  // REISSUE MARK
+  bit mark_open;                   // marked commands may still come in this epoch
+  bit straggler_mark_open;         // the same for the epoch before the page response
+  int set_limit;                   // one past the last index that the restart set can hold
+  int set_end;                     // one past the restart set if a run has found it, else -1
+
   bit closed;                      // seen idle while disabled or in error
   int reads_outstanding;           // beats
   descriptor_t descriptors[int];
@@ -76,6 +82,10 @@
     issue_stopped = 1'b0;
     reissue_end = 0;
     reissue_only = 1'b0;
+    mark_open = 1'b0;
+    straggler_mark_open = 1'b0;
+    set_limit = 0;
+    set_end = -1;
     closed = 1'b0;
     descriptors.delete();
     tag_of_index.delete();
diff -ruN a/tb/urmia_cse_tb.sv b/tb/urmia_cse_tb.sv
--- a/tb/urmia_cse_tb.sv
+++ b/tb/urmia_cse_tb.sv
@@ -477,6 +477,8 @@
              test, bus.cycle, reference.commands, reference.new_commands, reference.reissued_commands,
              reference.dropped_commands, reference.reports, reference.read_bursts, reference.page_requests);
     $display("FIGURE cycles %0d", bus.cycle);
+    $display("FIGURE marked_commands %0d", reference.marked_commands);
+    $display("FIGURE marks_required %0d", reference.marks_required);
     if (reference.failures + u_checks.failures == 0)
       $display("BENCH PASS");
     else
