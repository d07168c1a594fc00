--- a/rtl/mvr.sv
+++ b/rtl/mvr.sv
@@ -189,6 +189,8 @@
   logic                   block_start;
   logic                   block_room;
   logic [7:0]             ctrl;
+  logic [REFS-1:0]        ref_mask;
+  logic                   read_idle;       // no reference read in this cycle
   logic                   ev_tag_mismatch;
   logic                   sym_allow;       // symbols may move in this cycle
 
@@ -222,8 +224,10 @@
     .block_start    (block_start),
     .block_room     (block_room),
     .ctrl           (ctrl),
+    .ref_mask       (ref_mask),
     .bank_ren       (bank_ren),
     .bank_raddr     (bank_raddr),
+    .read_idle      (read_idle),
     .rd_valid       (rd_valid),
     .rd_en          (rd_en),
     .rd_ref         (rd_ref),
@@ -424,6 +428,8 @@
     .reg_error      (reg_error),
     .reg_rdata      (reg_rdata),
     .ctrl           (ctrl),
+    .ref_mask       (ref_mask),
+    .read_idle      (read_idle),
     .ev_tag_mismatch(ev_tag_mismatch),
     .ev_overflow    (ev_overflow),
     .ev_bad_record  (ev_bad_record),
--- a/rtl/mvr_desc.sv
+++ b/rtl/mvr_desc.sv
@@ -21,9 +21,11 @@
   output logic              block_start,
   input  logic              block_room,
   input  logic [7:0]        ctrl,
+  input  logic [REFS-1:0]   ref_mask,
 
   output logic [STACK-1:0]  bank_ren,
   output logic [5:0]        bank_raddr,
+  output logic              read_idle,
 
   output logic              rd_valid,
   output logic              rd_en,
@@ -193,8 +195,16 @@
   end
 
   // BANK READS
+  // A masked reference keeps its read cycles, but its banks are not enabled.
+  logic [7:0] mask_by_ref;   // index 7 is never read
+  logic       read_enable;
+
+  assign mask_by_ref = {1'b0, ref_mask};
+  assign read_enable = reading & ~mask_by_ref[read_ref];
+  assign read_idle = ~reading;
+
   always_comb begin
-    if (!reading) begin
+    if (!read_enable) begin
       bank_ren = '0;
     end else if (PASSES == 1) begin
       bank_ren = '1;
@@ -230,7 +240,8 @@
     end
   end
 
-  assign rd_en = rd_valid;
+  // The mask loads only in a cycle without a read, so here it still holds the value that gated this read's banks.
+  assign rd_en = rd_valid & ~mask_by_ref[rd_ref];
 
   assign sched_idle = (queue_count == 2'd0) & ~active & ~rd_valid;
 
--- a/rtl/mvr_regs.sv
+++ b/rtl/mvr_regs.sv
@@ -12,6 +12,8 @@
   output logic [31:0]  reg_rdata,
 
   output logic [7:0]   ctrl,
+  output logic [6:0]   ref_mask,
+  input  logic         read_idle,
   input  logic         ev_tag_mismatch,
   input  logic         ev_overflow,
   input  logic         ev_bad_record,
@@ -96,6 +98,9 @@
     if (hit_symbols) begin
       read_value = symbols;
     end
+    if (hit_ref_mask) begin
+      read_value = {25'd0, ref_mask};
+    end
     if (hit_win_ctrl) begin
       read_value = {23'd0, win_ctrl};
     end
@@ -104,15 +109,39 @@
     end
   end
 
+  // REFERENCE MASK
+  // A mask write waits, with its acknowledge held back, until the schedule has a cycle without a read, so that one
+  // block never sees two masks. An AHB reset clears the bridge's held write, which drops a waiting one, and the
+  // acknowledge then only releases the bridge.
+  logic mask_wait;
+  logic mask_write;
+  logic mask_hold;
+
+  assign mask_write = (reg_req | mask_wait) & reg_write & hit_ref_mask;
+  assign mask_hold = mask_write & ~read_idle;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ref_mask <= '0;
+      mask_wait <= 1'b0;
+    end else begin
+      mask_wait <= mask_hold;
+      if (mask_write & read_idle) begin
+        ref_mask <= reg_wdata[6:0];
+      end
+    end
+  end
+
   // ANSWER
-  // Every access is answered in the next cycle except a WIN_CTRL write, which waits for the macro access.
+  // Every access is answered in the next cycle except a WIN_CTRL write, which waits for the macro access, and a
+  // REF_MASK write, which waits for a cycle without a read.
   always_ff @(posedge clk) begin
     if (rst) begin
       reg_ack <= 1'b0;
       reg_error <= 1'b0;
       reg_rdata <= '0;
     end else begin
-      reg_ack <= (reg_req & ~window_start) | (win_req & win_ack);
+      reg_ack <= (((reg_req & ~window_start) | mask_wait) & ~mask_hold) | (win_req & win_ack);
       reg_error <= reg_req & ~mapped;
       reg_rdata <= (reg_req & ~reg_write) ? read_value : '0;
     end
