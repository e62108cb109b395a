diff -ruN a/rtl/llr_port.sv b/rtl/llr_port.sv
--- a/rtl/llr_port.sv
+++ b/rtl/llr_port.sv
@@ -331,6 +331,7 @@
     .result_hit                 (result_hit),
     .result_slot                (result_slot),
     .result_stamp               (result_stamp),
+    .tick_next                  (tick_next),
     .result_tag                 (result_tag),
     .nack_hit                   (nack_hit),
     .nack_slot                  (nack_slot),
diff -ruN a/rtl/llr_port_regs.sv b/rtl/llr_port_regs.sv
--- a/rtl/llr_port_regs.sv
+++ b/rtl/llr_port_regs.sv
@@ -79,8 +79,8 @@
     end
     for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
       if (cfg_write & cfg_addr == ADDR_BUDGET + 6'(class_index)) begin
-        // ages are counted modulo 256 ticks, and an expiry can be declared two
-        // ticks late, so larger budgets are held at 253
+        // a cell held past every budget reads 253 or 254 ticks old, so larger
+        // budgets are held at 253
         budget_ticks_next[class_index] = (cfg_wdata[7:0] > BUDGET_MAX) ? BUDGET_MAX : cfg_wdata[7:0];
       end
     end
diff -ruN a/rtl/llr_regfile.sv b/rtl/llr_regfile.sv
--- a/rtl/llr_regfile.sv
+++ b/rtl/llr_regfile.sv
@@ -30,7 +30,7 @@
   input  logic [31:0] cfg_rdata [4]
 );
 
-  localparam logic [31:0] ID_VALUE = {24'h4C5201, 8'(NUM_CLASSES)};
+  localparam logic [31:0] ID_VALUE = {24'h4C5202, 8'(NUM_CLASSES)};
 
   typedef enum logic [2:0] {
     READ_ZERO,
diff -ruN a/rtl/llr_resend_prefetch.sv b/rtl/llr_resend_prefetch.sv
--- a/rtl/llr_resend_prefetch.sv
+++ b/rtl/llr_resend_prefetch.sv
@@ -23,6 +23,7 @@
   input  logic                                   result_hit,
   input  logic [SLOT_BITS-1:0]                   result_slot,
   input  logic [7:0]                             result_stamp,
+  input  logic [7:0]                             tick_next,
   input  logic [CLASS_INDEX_BITS:0]              result_tag,
 
   output logic                                   nack_hit,
@@ -96,12 +97,19 @@
       nack_hit   <= 1'b0;
       nack_slot  <= '0;
       nack_stamp <= '0;
-    end else if (hdr_valid) begin
-      nack_hit <= 1'b0;
-    end else if (nack_result) begin
-      nack_hit   <= result_hit;
-      nack_slot  <= result_slot;
-      nack_stamp <= result_stamp;
+    end else begin
+      // the commit can come two ticks after the lookup, so the copy of the
+      // stamp is set back to an age of 253 once it reaches 254, as a slot's is
+      if (8'(tick_next - nack_stamp) >= 8'd254) begin
+        nack_stamp <= tick_next + 8'd3;
+      end
+      if (hdr_valid) begin
+        nack_hit <= 1'b0;
+      end else if (nack_result) begin
+        nack_hit   <= result_hit;
+        nack_slot  <= result_slot;
+        nack_stamp <= result_stamp;
+      end
     end
   end
 
diff -ruN a/rtl/llr_resend_queue.sv b/rtl/llr_resend_queue.sv
--- a/rtl/llr_resend_queue.sv
+++ b/rtl/llr_resend_queue.sv
@@ -164,6 +164,11 @@
                                 && resend_allowed(entry[index].class_index, entry[index].seq,
                                                   entry[index].stamp, live_length, class_oldest,
                                                   class_restart, budget_ticks, tick_next);
+      // an entry's copy of the stamp ages like the slot's, and is set back to
+      // an age of 253 once it reaches 254
+      if (8'(tick_next - entry[index].stamp) >= 8'd254) begin
+        entry_kept[index].stamp = tick_next + 8'd3;
+      end
     end
 
     // a timeout result that meets a nack is looked up again only while its
diff -ruN a/rtl/llr_slot_table.sv b/rtl/llr_slot_table.sv
--- a/rtl/llr_slot_table.sv
+++ b/rtl/llr_slot_table.sv
@@ -271,11 +271,26 @@
   end
 
   // stamps
+  // a stamp whose age has reached 254 ticks is set back to 253, so that a
+  // cell held past every budget never reads young again; the top seven bits
+  // also match an age of 253 when tick + 2 is even, and that rewrite keeps the
+  // stamp as it is; a first start takes the write in its cycle, and the
+  // rewrite follows a cycle later
+  logic [7:0] stale_stamp;
+  logic [7:0] stamp_data;
+
+  assign stale_stamp = tick + 8'd2;
+  assign stamp_data  = stamp_write ? stamp_value : tick + 8'd3;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stamp <= '0;
-    end else if (stamp_write) begin
-      stamp[stamp_slot] <= stamp_value;
+    end else begin
+      for (int slot = 0; slot < REPLAY_CELLS; slot++) begin
+        if (stamp_write ? stamp_slot == SLOT_BITS'(slot) : stamp[slot][7:1] == stale_stamp[7:1]) begin
+          stamp[slot] <= stamp_data;
+        end
+      end
     end
   end
 
