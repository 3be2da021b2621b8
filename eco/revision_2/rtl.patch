diff -ru a/rtl/top/metal_revision.v b/rtl/top/metal_revision.v
--- a/rtl/top/metal_revision.v
+++ b/rtl/top/metal_revision.v
@@ -1,7 +1,7 @@
 // Metal revision field
 
 module metal_revision #(
-    parameter [3:0] REVISION = 4'd1
+    parameter [3:0] REVISION = 4'd2
 ) (
     output wire [3:0] revision
 );
diff -ru a/rtl/top/register_file.v b/rtl/top/register_file.v
--- a/rtl/top/register_file.v
+++ b/rtl/top/register_file.v
@@ -46,6 +46,7 @@
     reg          arm_requested;
     reg          refused;
     reg          error;
+    reg          pop_empty;
     reg          record_valid;
     reg          offer_seen;
     reg  [107:0] record_copy;
@@ -63,6 +64,7 @@
     wire         disarm_bit;
     wire         clear_error_bit;
     wire         pop_bit;
+    wire         empty_pop;
     wire         refusal;
     reg          arm_requested_next;
     reg  [31:0]  read_value;
@@ -103,6 +105,7 @@
     assign disarm_bit = control_write & reg_wdata[1];
     assign clear_error_bit = control_write & reg_wdata[2];
     assign pop_bit = control_write & reg_wdata[3];
+    assign empty_pop = pop_bit & ~record_valid;
 
     // Writable settings, clocked only by a write
     clock_gate u_settings_gate (
@@ -179,22 +182,28 @@
         end
     end
 
-    // Refusal and error flags
+    // Refusal, error and empty pop flags
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             refused <= 1'b0;
             error <= 1'b0;
+            pop_empty <= 1'b0;
         end else begin
             if (refusal) begin
                 refused <= 1'b1;
             end else if (arm_bit && !disarm_bit && !arm_requested) begin
                 refused <= 1'b0;
             end
-            if (refusal || (write_take && config_address && config_refused)) begin
+            if (refusal || (write_take && config_address && config_refused) || empty_pop) begin
                 error <= 1'b1;
             end else if (clear_error_bit) begin
                 error <= 1'b0;
             end
+            if (empty_pop) begin
+                pop_empty <= 1'b1;
+            end else if (clear_error_bit) begin
+                pop_empty <= 1'b0;
+            end
         end
     end
 
@@ -242,7 +251,7 @@
     );
 
     // Read data
-    assign status_value = {25'd0, ack_sync, ~sample_alive_sync, record_valid, error, refused, armed_sync, arm_requested};
+    assign status_value = {24'd0, pop_empty, ack_sync, ~sample_alive_sync, record_valid, error, refused, armed_sync, arm_requested};
 
     always @(*) begin
         read_value = 32'd0;
--- a/tb/snowpack_trg_tb.sv
+++ b/tb/snowpack_trg_tb.sv
@@ -134,8 +134,13 @@
     // Call each long task from one place, which keeps the compiled bench small
     if (test != "resets") begin
       power_on_reset();
-      if (test == "control")
+      if (test == "control") begin
         check_registers();
+        empty_pops_due = 1;
+      end
+
+      // Pop twice where the next record already waits, which the qualifiers run has from its first session
+      second_pop_due = test == "qualifiers";
       foreach (sessions[index]) begin
         if (index > 0 && (test == "workload" || test == "idle"))
           break;
@@ -143,6 +148,8 @@
       end
       if (held_copy)
         fail("S4: the kept record was never popped");
+      if (empty_pops_due || second_pop_due)
+        fail("the run ended before its empty pops or its second POP");
     end
     case (test)
       "workload": workload_figures();
--- a/tb/snowpack_trg_tb_ports.svh
+++ b/tb/snowpack_trg_tb_ports.svh
@@ -30,7 +30,7 @@
 localparam logic [7:0] PRE = 8'h07;
 localparam logic [7:0] POST = 8'h08;
 localparam logic [7:0] RECORD0 = 8'h20;
-localparam logic [31:0] ID_VALUE = 32'h54524731;
+localparam logic [31:0] ID_VALUE = 32'h54524732;
 localparam logic [31:0] ARM = 1;
 localparam logic [31:0] DISARM = 2;
 localparam logic [31:0] CLEAR_ERROR = 4;
@@ -42,6 +42,7 @@
 localparam int RECORD_VALID = 4;
 localparam int SAMPLE_RESET = 5;
 localparam int ACKNOWLEDGED = 6;
+localparam int POP_EMPTY = 7;
 
 function automatic logic [31:0] write_mask(logic [7:0] address);
   if (address == TRIGGER)
--- a/tb/snowpack_trg_tb_records.svh
+++ b/tb/snowpack_trg_tb_records.svh
@@ -228,6 +228,10 @@
 longint held_index;
 logic [31:0] held_map;
 
+// Empty pops due in the first acquisition of a run, and a second POP due at the first pop with the next record waiting
+bit empty_pops_due = 0;
+bit second_pop_due = 0;
+
 function automatic int candidate_at(int session_index, longint index);
   int low;
   int high;
@@ -663,16 +667,33 @@
   logic [31:0] status;
   logic [31:0] word0;
   bit next_ready;
+  bit second;
   int popped;
   next_ready = trigger_first + records_taken < trigger_seen.size()
                && trigger_seen[trigger_first + records_taken].cycle + 24 < cycle;
   reg_write_word(CONTROL, POP);
   popped = reg_edge;
+
+  // write a second POP in the next transfer, before the waiting record can have been copied
+  second = second_pop_due && next_ready && !(sessions[current_session].flags & PROPERTY);
+  if (second) begin
+    second_pop_due = 0;
+    reg_write_word(CONTROL, POP);
+    note($sformatf("second POP %0d clk_reg cycles after the one that popped the record at sample %0d, with the next one complete",
+                   reg_edge - popped, last_record_index));
+  end
   if (verbose)
     note("pop");
   reg_read_word(STATUS, status);
   if (status[RECORD_VALID])
     fail("RECORD_VALID is still high right after POP");
+  if (second) begin
+    if (!status[POP_EMPTY] || !status[ERROR])
+      fail($sformatf("STATUS 0x%02h after a second POP that found no record, expected POP_EMPTY and ERROR", status));
+    reg_write_word(CONTROL, CLEAR_ERROR);
+  end else if (status[POP_EMPTY] || status[ERROR]) begin
+    fail($sformatf("STATUS 0x%02h after a POP that found a record, expected neither POP_EMPTY nor ERROR", status));
+  end
   reg_read_word(RECORD0, word0);
   if (word0 != 0) begin
     reg_read_word(STATUS, status);
@@ -691,6 +712,8 @@
       fail("the next complete record was not offered within 40 clk_reg cycles of the pop");
     else if (reg_edge - popped > 16)
       fail($sformatf("the next complete record was offered %0d clk_reg cycles after the pop", reg_edge - popped));
+    if (second)
+      note($sformatf("the waiting record read as offered %0d clk_reg cycles after the first POP", reg_edge - popped));
   end
 endtask
 
@@ -778,12 +801,52 @@
   reg_read_word(STATUS, status);
   if (!status[ERROR])
     fail({what, ": a settings write while armed did not set ERROR"});
+  if (status[POP_EMPTY])
+    fail({what, ": a settings write while armed set POP_EMPTY"});
   reg_write_word(CONTROL, CLEAR_ERROR);
   reg_read_word(STATUS, status);
   if (status[ERROR])
     fail({what, ": ERROR stayed after CLEAR_ERROR"});
 endtask
 
+// Empty pops while armed with the FIFO still empty, and CLEAR_ERROR alone and with a POP
+task automatic empty_pops_after_arm(int session_index);
+  logic [7:0] armed_status;
+  logic [7:0] flagged_status;
+  logic [31:0] status;
+  armed_status = 8'h43;
+  flagged_status = armed_status | 8'h88;
+  reg_read_word(STATUS, status);
+  note($sformatf("session %0d: empty POP with the FIFO empty, STATUS 0x%02h", session_index, status));
+  if (status[7:0] != armed_status)
+    fail($sformatf("session %0d: STATUS 0x%02h before the empty POP, expected 0x%02h", session_index, status, armed_status));
+  reg_write_word(CONTROL, POP);
+  reg_read_word(STATUS, status);
+  if (status[7:0] != flagged_status)
+    fail($sformatf("session %0d: STATUS 0x%02h after an empty POP while armed, expected 0x%02h", session_index, status,
+                   flagged_status));
+
+  // clear both with CLEAR_ERROR alone
+  reg_write_word(CONTROL, CLEAR_ERROR);
+  reg_read_word(STATUS, status);
+  if (status[7:0] != armed_status)
+    fail($sformatf("session %0d: STATUS 0x%02h after CLEAR_ERROR, expected 0x%02h", session_index, status, armed_status));
+
+  // set both in a write that also holds CLEAR_ERROR
+  reg_write_word(CONTROL, CLEAR_ERROR | POP);
+  reg_read_word(STATUS, status);
+  if (status[7:0] != flagged_status)
+    fail($sformatf("session %0d: STATUS 0x%02h after CLEAR_ERROR with an empty POP, expected 0x%02h", session_index,
+                   status, flagged_status));
+  reg_write_word(CONTROL, CLEAR_ERROR);
+  reg_read_word(STATUS, status);
+  if (status[7:0] != armed_status)
+    fail($sformatf("session %0d: STATUS 0x%02h after the last CLEAR_ERROR, expected 0x%02h", session_index, status,
+                   armed_status));
+  if (trigger_seen.size() != trigger_first)
+    fail($sformatf("session %0d: a trigger came before the empty pops ended, so the FIFO was not empty", session_index));
+endtask
+
 // Run one session of the case from arm to drained FIFO
 task automatic run_session(int session_index);
   session_t session;
@@ -817,6 +880,10 @@
     read_backpressure = 0;
     return;
   end
+  if (empty_pops_due && !held_copy) begin
+    empty_pops_due = 0;
+    empty_pops_after_arm(session_index);
+  end
   if (held_copy)
     release_held_copy(session_index);
 
--- a/tb/snowpack_trg_tb_resets.svh
+++ b/tb/snowpack_trg_tb_resets.svh
@@ -249,6 +249,8 @@
         || status[REFUSED] || status[SAMPLE_RESET])
       fail($sformatf("%s, after rst_reg_n: STATUS 0x%02h", what, status));
     reg_expect(BANK_MAP, 0, 32'hFFFF_FFFF, {what, ", registers after rst_reg_n"});
+    if (status[POP_EMPTY])
+      fail($sformatf("%s, after rst_reg_n: POP_EMPTY is set, STATUS 0x%02h", what, status));
     reg_expect(TRIGGER, 0, 32'hFFFF_FFFF, {what, ", registers after rst_reg_n"});
   end else begin
     if (status[6:0] != 0 && status[6:0] != 7'h04 && status[6:0] != 7'h0C)
@@ -472,6 +474,94 @@
   no_record_after_sample_reset();
 endtask
 
+// Arm and wait for a record, left unread
+task automatic arm_until_offered(string what);
+  logic [31:0] status;
+  bit armed;
+  arm_loose(armed);
+  status = 0;
+  for (int poll = 0; poll < 400 && !status[RECORD_VALID]; poll++)
+    reg_read_word(STATUS, status);
+  if (!status[RECORD_VALID])
+    fail({what, ": no record offered"});
+endtask
+
+// A POP taken at the first clk_reg edge of a sample reset, before the register side sees the reset, pops the record
+task automatic pop_as_sample_reset_starts();
+  logic [31:0] status;
+  realtime asserted;
+  realtime taken;
+  arm_until_offered("POP as the sample reset starts");
+  reg_lock.get(1);
+  if ($realtime != reg_free_time)
+    @(posedge clk_reg);
+  reg_req <= #(DRIVE_DELAY) 1;
+  reg_write <= #(DRIVE_DELAY) 1;
+  reg_addr <= #(DRIVE_DELAY) CONTROL;
+  reg_wdata <= #(DRIVE_DELAY) POP;
+  #(DRIVE_DELAY + 2.0);
+  asserted = $realtime;
+  fork
+    apply_reset(SAMPLE_KIND, 1);
+    begin
+      @(posedge clk_reg);
+      taken = $realtime;
+      @(posedge clk_reg or negedge rst_reg_n);
+      reg_req <= #(DRIVE_DELAY) 0;
+      reg_free_time = $realtime;
+      reg_lock.put(1);
+      reg_read_word(STATUS, status);
+      note($sformatf("rst_sample_n at %0t ps, POP of the offered record taken at %0t ps, then STATUS 0x%02h", asserted,
+                     taken, status));
+      if (status[POP_EMPTY] || status[ERROR] || status[RECORD_VALID])
+        fail($sformatf("STATUS 0x%02h after a POP at the first clk_reg edge of a sample reset, expected the record popped and neither POP_EMPTY nor ERROR",
+                       status));
+    end
+  join
+  check_after_reset(SAMPLE_KIND, "POP as the sample reset starts");
+endtask
+
+// A POP once the sample reset shows finds no record, and rst_reg_n clears the flags it set
+task automatic empty_pop_resets();
+  logic [31:0] status;
+  arm_until_offered("POP in the sample reset");
+  note("rst_sample_n with a record offered and unread, then a POP once SAMPLE_RESET reads 1");
+  fork
+    apply_reset(SAMPLE_KIND, 1);
+    begin
+      wait (!rst_sample_n);
+      status = 0;
+      for (int poll = 0; poll < 12 && !status[SAMPLE_RESET]; poll++)
+        reg_read_word(STATUS, status);
+      if (!status[SAMPLE_RESET] || status[RECORD_VALID])
+        fail($sformatf("STATUS 0x%02h in the sample reset, expected SAMPLE_RESET without RECORD_VALID", status));
+      reg_write_word(CONTROL, POP);
+      reg_read_word(STATUS, status);
+      note($sformatf("POP in the sample reset, then STATUS 0x%02h", status));
+      if (!status[POP_EMPTY] || !status[ERROR] || status[RECORD_VALID])
+        fail($sformatf("STATUS 0x%02h after a POP in the sample reset, expected POP_EMPTY and ERROR", status));
+    end
+  join
+
+  // the flags stay through the sample reset until CLEAR_ERROR
+  reg_read_word(STATUS, status);
+  if (!status[POP_EMPTY] || !status[ERROR])
+    fail($sformatf("STATUS 0x%02h after the sample reset, expected POP_EMPTY and ERROR kept", status));
+  reg_write_word(CONTROL, CLEAR_ERROR);
+  check_after_reset(SAMPLE_KIND, "empty POP");
+  reg_read_word(STATUS, status);
+  if (status[POP_EMPTY] || status[ERROR])
+    fail($sformatf("STATUS 0x%02h after CLEAR_ERROR, expected neither POP_EMPTY nor ERROR", status));
+
+  // set both again, then rst_reg_n
+  reg_write_word(CONTROL, POP);
+  reg_read_word(STATUS, status);
+  if (!status[POP_EMPTY] || !status[ERROR])
+    fail($sformatf("STATUS 0x%02h after an empty POP while idle, expected POP_EMPTY and ERROR", status));
+  apply_reset(REG_KIND, 1);
+  check_after_reset(REG_KIND, "empty POP");
+endtask
+
 // The resets run
 task automatic run_resets();
   bit armed;
@@ -554,6 +644,8 @@
   next_loose_record(0);
   note($sformatf("S3: first record after the sample reset is the new acquisition's, at sample %0d", loose_last));
   sample_reset_unread();
+  pop_as_sample_reset_starts();
+  empty_pop_resets();
 
   // a last clean acquisition
   arm_loose(armed);
--- a/tb/snowpack_trg_tb_runs.svh
+++ b/tb/snowpack_trg_tb_runs.svh
@@ -96,14 +96,23 @@
   reg_write_word(RECORD0, 32'hFFFF_FFFF);
   reg_expect(RECORD0, 0, 32'hFFFF_FFFF, "RECORD0 after a write");
 
-  // control bits that do nothing here
+  // an empty POP sets POP_EMPTY and ERROR alone, and CLEAR_ERROR clears both
   reg_write_word(CONTROL, POP);
+  reg_read_word(STATUS, status);
+  if (status[7:0] != 8'h88)
+    fail($sformatf("STATUS 0x%02h after POP while idle, expected POP_EMPTY and ERROR alone", status));
+  reg_write_word(CONTROL, CLEAR_ERROR);
+  reg_read_word(STATUS, status);
+  if (status[7:0] != 0)
+    fail($sformatf("STATUS 0x%02h after CLEAR_ERROR of an empty POP while idle", status));
+
+  // control bits that do nothing here
   reg_write_word(CONTROL, DISARM);
   reg_write_word(CONTROL, ARM | DISARM);
   reg_idle(20);
   reg_read_word(STATUS, status);
-  if (status[6:0] != 0)
-    fail($sformatf("STATUS 0x%02h after POP, DISARM and ARM with DISARM while idle", status));
+  if (status[7:0] != 0)
+    fail($sformatf("STATUS 0x%02h after DISARM and ARM with DISARM while idle", status));
   foreach (writable[entry])
     reg_write_word(writable[entry], 0);
   forget_registers();
--- a/model/snowpack_trg.py
+++ b/model/snowpack_trg.py
@@ -8,7 +8,7 @@
 SELECT_DELAY = 4
 WRITE_LATENCY = 9
 READ_LATENCY = 5
-ID_VALUE = 0x54524731
+ID_VALUE = 0x54524732
 
 # Register addresses
 ID = 0x00
@@ -34,6 +34,7 @@
 RECORD_VALID = 16
 SAMPLE_RESET = 32
 ACKNOWLEDGED = 64
+POP_EMPTY = 128
 
 
 def levels_address(channel):
