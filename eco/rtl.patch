diff -ruN a/rtl/llr_cell_distributor.sv b/rtl/llr_cell_distributor.sv
--- a/rtl/llr_cell_distributor.sv
+++ b/rtl/llr_cell_distributor.sv
@@ -5,6 +5,7 @@
   input  logic                   rst_n,
 
   input  logic [NUM_CLASSES-1:0] cell_want [4],
+  input  logic [NUM_CLASSES-1:0] cell_want_fill [4],
 
   input  logic [3:0]             cfg_write,
   input  logic [5:0]             cfg_addr,
@@ -46,9 +47,11 @@
 
   for (genvar port = 0; port < 4; port++) begin : g_port
     logic [NUM_CLASSES-1:0] want_q;
+    logic [NUM_CLASSES-1:0] fill_q;
     logic [NUM_CLASSES-1:0] video_classes;
     logic [NUM_CLASSES-1:0] wanted;
     logic [NUM_CLASSES-1:0] wanted_video;
+    logic [NUM_CLASSES-1:0] wanted_first;
     logic [NUM_CLASSES-1:0] candidates;
     logic [NUM_CLASSES-1:0] taken_below;
     logic [NUM_CLASSES-1:0] lowest;
@@ -58,12 +61,14 @@
     logic [3:0]             pick_class;
     logic [4:0]             shifted;
 
-    // cell_want registered at the partition boundary
+    // cell_want and cell_want_fill registered at the partition boundary
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         want_q <= '0;
+        fill_q <= '0;
       end else begin
         want_q <= cell_want[port];
+        fill_q <= cell_want_fill[port];
       end
     end
 
@@ -80,9 +85,13 @@
       end
     end
 
-    // lowest wanted video class with a cell queued, else lowest wanted class,
-    // so a video cell never waits behind backlogged data classes
-    assign wanted       = want_q & queue_ready[port];
+    // the classes of cell_want with a cell queued, else those of
+    // cell_want_fill (classes in restart filling their pools); among them the
+    // lowest video class, else the lowest class, so a video cell never waits
+    // behind backlogged data classes and a filling class never takes the turn
+    // of another class's cell
+    assign wanted_first = want_q & queue_ready[port];
+    assign wanted       = (|wanted_first) ? wanted_first : fill_q & queue_ready[port];
     assign wanted_video = wanted & video_classes;
     assign candidates   = (|wanted_video) ? wanted_video : wanted;
 
diff -ruN a/rtl/llr_cell_intake.sv b/rtl/llr_cell_intake.sv
--- a/rtl/llr_cell_intake.sv
+++ b/rtl/llr_cell_intake.sv
@@ -11,10 +11,12 @@
   input  logic [CLASS_BITS-1:0]                    cell_class,
   input  logic [127:0]                             cell_data,
   output logic [NUM_CLASSES-1:0]                   cell_want,
+  output logic [NUM_CLASSES-1:0]                   cell_want_fill,
 
   input  logic [SLOT_BITS-1:0]                     free_chunks,
   input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]     class_base,
   input  logic [NUM_CLASSES-1:0]                   class_restart,
+  input  logic [NUM_CLASSES-1:0]                   video_classes,
   input  logic [NUM_CLASSES-1:0]                   ring_room,
   output logic                                     allocate,
   input  logic [NUM_CLASSES-1:0]                   allocate_ok,
@@ -47,6 +49,25 @@
   localparam int TOTAL_BITS = COUNT_BITS + $clog2(NUM_CLASSES + 1) + 1;
   localparam logic [TOTAL_BITS-1:0] TOTAL_WANT = TOTAL_BITS'(14);
 
+  // while any class is video, the classes that are not video stop once they
+  // hold OTHER_WANT, in restart or not, so that their pools and a stale start
+  // leave a full pool's worth of the 14 to video classes even while resends
+  // or restart syncs hold the lane; for a first cell in restart a filling
+  // class counts one, so that no restart sync waits behind filled cells
+  localparam logic [TOTAL_BITS-1:0] OTHER_WANT = TOTAL_BITS'(9);
+
+  // a running class that is not video also takes a cell while the running
+  // classes that are not video hold fewer than RUNNING_KEEP, so that it keeps
+  // its rate beside the cells of classes in restart
+  localparam logic [TOTAL_BITS-1:0] RUNNING_KEEP = TOTAL_BITS'(3);
+
+  // a class in restart takes its first cell like any class; once it holds a
+  // cell it asks for more on cell_want_fill, which the top serves only in a
+  // turn where no class of cell_want has a cell queued, and only while few
+  // cells wait, so that filling classes take neither the hub turns nor the
+  // places that other classes need
+  localparam logic [TOTAL_BITS-1:0] RESTART_WANT = TOTAL_BITS'(5);
+
   // pin registers
   logic                  pin_valid;
   logic                  pin_last;
@@ -243,34 +264,73 @@
   // want
   // a class counts a first beat in the pin register as allocated, and the
   // port keeps a second chunk free, so that a cell picked on a stale bit still
-  // fits; a class asks only for cells that its window lets it send, and one
-  // in restart only for the cell that lets its restart sync go, so that
-  // waiting cells never sit behind a closed window or a restart
-  logic [TOTAL_BITS-1:0] total_held;
+  // fits; a class asks only for cells that its window lets it send, so that
+  // waiting cells never sit behind a closed window
+  logic [TOTAL_BITS-1:0]                total_held;
+  logic [TOTAL_BITS-1:0]                other_held;
+  logic [TOTAL_BITS-1:0]                first_held;
+  logic [TOTAL_BITS-1:0]                running_held;
+  logic [NUM_CLASSES-1:0][COUNT_BITS:0] class_held;
+  logic [NUM_CLASSES-1:0]               pin_beat;
+  logic [NUM_CLASSES-1:0]               filling;
+  logic                                 video_any;
+  logic                                 total_room;
+  logic                                 other_room;
+  logic                                 first_room;
+  logic                                 keep_room;
+  logic                                 restart_room;
 
   always_comb begin
-    total_held = TOTAL_BITS'(cell_active) + TOTAL_BITS'(first_beat && pin_pending);
+    total_held      = '0;
+    other_held      = '0;
+    first_held      = '0;
+    running_held    = '0;
     for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
-      total_held = total_held + TOTAL_BITS'(pool_count[class_index]);
+      pin_beat[class_index]   = first_beat && pin_pending && pin_class == CLASS_BITS'(class_index);
+      class_held[class_index] = (COUNT_BITS+1)'(pool_count[class_index])
+                                + (COUNT_BITS+1)'(cell_active && cell_class_index == CLASS_INDEX_BITS'(class_index))
+                                + (COUNT_BITS+1)'(pin_beat[class_index]);
+      filling[class_index]    = class_restart[class_index] && class_held[class_index] != '0;
+      total_held              = total_held + TOTAL_BITS'(class_held[class_index]);
+      if (!video_classes[class_index]) begin
+        other_held = other_held + TOTAL_BITS'(class_held[class_index]);
+        first_held = first_held + (filling[class_index] ? TOTAL_BITS'(1) : TOTAL_BITS'(class_held[class_index]));
+        if (!class_restart[class_index]) begin
+          running_held = running_held + TOTAL_BITS'(class_held[class_index]);
+        end
+      end
     end
   end
 
+  assign video_any    = |video_classes;
+  assign total_room   = total_held < TOTAL_WANT;
+  assign other_room   = other_held < OTHER_WANT || !video_any;
+  assign first_room   = first_held < OTHER_WANT || !video_any;
+  assign keep_room    = running_held < RUNNING_KEEP;
+  assign restart_room = total_held < RESTART_WANT;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cell_want <= '0;
+      cell_want      <= '0;
+      cell_want_fill <= '0;
     end else begin
       for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
-        logic [COUNT_BITS:0] held;
-        logic                pin_beat;
         logic [SEQ_BITS-1:0] span;
-        pin_beat = first_beat && pin_pending && pin_class == CLASS_BITS'(class_index);
-        held     = (COUNT_BITS+1)'(pool_count[class_index])
-                   + (COUNT_BITS+1)'(cell_active && cell_class_index == CLASS_INDEX_BITS'(class_index))
-                   + (COUNT_BITS+1)'(pin_beat);
-        span     = allocated_seq[class_index] + SEQ_BITS'(pin_beat) - class_base[class_index];
-        cell_want[class_index] <= (class_restart[class_index] ? held == '0 : held < POOL_WANT)
-                                  && span < SEQ_BITS'(WINDOW) && total_held < TOTAL_WANT
-                                  && free_chunks >= SLOT_BITS'(2) && ring_room[class_index];
+        logic                room;
+        span = allocated_seq[class_index] + SEQ_BITS'(pin_beat[class_index]) - class_base[class_index];
+        room = class_held[class_index] < POOL_WANT && span < SEQ_BITS'(WINDOW)
+               && total_room && free_chunks >= SLOT_BITS'(2) && ring_room[class_index];
+        if (!video_classes[class_index]) begin
+          if (!class_restart[class_index]) begin
+            room = room && (other_room || keep_room);
+          end else if (!filling[class_index]) begin
+            room = room && first_room;
+          end else begin
+            room = room && other_room;
+          end
+        end
+        cell_want[class_index]      <= room && !filling[class_index];
+        cell_want_fill[class_index] <= room && filling[class_index] && restart_room;
       end
     end
   end
diff -ruN a/rtl/llr_clock_reset.sv b/rtl/llr_clock_reset.sv
--- a/rtl/llr_clock_reset.sv
+++ b/rtl/llr_clock_reset.sv
@@ -95,7 +95,9 @@
   );
 
   // core reset as seen by the slave, for its ready outputs
-  llr_reset_sync #(.SYNC_ASSERT(1'b0)) u_core_seen_sync (
+  // asserted on an axil_clk edge too, because the readies must change only
+  // after an edge of their own clock
+  llr_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_seen_sync (
     .clk       (axil_clk),
     .rst_n_in  (core_rst_n_pin),
     .scan_mode (scan_mode),
diff -ruN a/rtl/llr_hub_ingress.sv b/rtl/llr_hub_ingress.sv
--- a/rtl/llr_hub_ingress.sv
+++ b/rtl/llr_hub_ingress.sv
@@ -44,7 +44,9 @@
   assign take         = hub_in_valid & hub_in_ready;
 
   // beat register at the pins
-  // the cell framing counts beats, two a cell, so hub_in_last is not needed
+  // cells are framed by hub_in_last. a second beat that comes while a first
+  // is expected lost its first beat to a core reset, so it is taken and
+  // dropped without a count
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       expect_second <= 1'b0;
@@ -55,9 +57,9 @@
       ready_seen_q  <= '0;
     end else begin
       if (take) begin
-        expect_second <= ~expect_second;
+        expect_second <= ~hub_in_last;
       end
-      taken_q      <= take;
+      taken_q      <= take & (expect_second | ~hub_in_last);
       first_q      <= ~expect_second;
       port_q       <= hub_in_port;
       class_q      <= hub_in_class;
diff -ruN a/rtl/llr_port.sv b/rtl/llr_port.sv
--- a/rtl/llr_port.sv
+++ b/rtl/llr_port.sv
@@ -16,6 +16,7 @@
   output logic [1:0]              scan_out,
 
   output logic [NUM_CLASSES-1:0]  cell_want,
+  output logic [NUM_CLASSES-1:0]  cell_want_fill,
   input  logic                    cell_valid,
   input  logic                    cell_last,
   input  logic [3:0]              cell_class,
@@ -145,6 +146,7 @@
   logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_base;
   logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_next;
   logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_oldest;
+  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_oldest_next;
   logic [NUM_CLASSES-1:0]               sync_request;
   logic [NUM_CLASSES-1:0]               timeout_lookup;
   logic [NUM_CLASSES-1:0]               released;
@@ -219,6 +221,7 @@
     .class_base                 (class_base),
     .class_next                 (class_next),
     .class_oldest               (class_oldest),
+    .class_oldest_next          (class_oldest_next),
     .class_restart              (class_restart),
     .sync_request               (sync_request),
     .timeout_lookup             (timeout_lookup),
@@ -331,6 +334,7 @@
     .result_hit                 (result_hit),
     .result_slot                (result_slot),
     .result_stamp               (result_stamp),
+    .tick_next                  (tick_next),
     .result_tag                 (result_tag),
     .nack_hit                   (nack_hit),
     .nack_slot                  (nack_slot),
@@ -364,10 +368,9 @@
     .clk                   (core_clk),
     .rst_n                 (core_rst_n),
     .class_next            (class_next),
-    .class_oldest          (class_oldest),
+    .class_oldest_next     (class_oldest_next),
     .class_restart         (class_restart),
     .budget_ticks          (budget_ticks),
-    .released              (released),
     .tick_next             (tick_next),
     .nack_enqueue          (nack_enqueue),
     .nack_enqueue_class    (nack_enqueue_class),
@@ -403,9 +406,11 @@
     .cell_class      (cell_class),
     .cell_data       (cell_data),
     .cell_want       (cell_want),
+    .cell_want_fill  (cell_want_fill),
     .free_chunks     (free_chunks),
     .class_base      (class_base),
     .class_restart   (class_restart),
+    .video_classes   (video_classes),
     .ring_room       (ring_room),
     .allocate        (allocate),
     .allocate_ok     (allocate_ok),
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
@@ -8,10 +8,9 @@
   input  logic                                   rst_n,
 
   input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_next,
-  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest,
+  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest_next,
   input  logic [NUM_CLASSES-1:0]                 class_restart,
   input  logic [NUM_CLASSES-1:0][7:0]            budget_ticks,
-  input  logic [NUM_CLASSES-1:0]                 released,
   input  logic [7:0]                             tick_next,
 
   input  logic                                   nack_enqueue,
@@ -51,11 +50,14 @@
   // resend check: live, not restarting, younger than the budget next cycle
   // the class's values are selected first and compared once, and the live
   // length of every class is formed once for all entries
+  // oldest is taken as the tracker writes it at the coming edge, so that a
+  // release at that edge clears the entries it kills at the same edge and
+  // the pick needs no release stall for resends
   logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] live_length;
 
   always_comb begin
     for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
-      live_length[class_index] = class_next[class_index] - class_oldest[class_index];
+      live_length[class_index] = class_next[class_index] - class_oldest_next[class_index];
     end
   end
 
@@ -95,7 +97,7 @@
     head_valid = 1'b0;
     head_index = '0;
     for (int index = DEPTH - 1; index >= 0; index--) begin
-      if (entry[index].valid && !released[entry[index].class_index]) begin
+      if (entry[index].valid) begin
         head_valid = 1'b1;
         head_index = INDEX_BITS'(index);
       end
@@ -123,6 +125,7 @@
   logic                nack_take;
   logic                timeout_take;
   logic                timeout_allowed;
+  logic                nack_allowed;
   entry_t              new_entry;
 
   for (genvar index = 0; index < DEPTH; index++) begin : g_position
@@ -162,15 +165,22 @@
       entry_kept[index].valid = entry[index].valid
                                 && !(pick_resend && head_index == INDEX_BITS'(index))
                                 && resend_allowed(entry[index].class_index, entry[index].seq,
-                                                  entry[index].stamp, live_length, class_oldest,
+                                                  entry[index].stamp, live_length, class_oldest_next,
                                                   class_restart, budget_ticks, tick_next);
+      // an entry's copy of the stamp ages like the slot's, and is set back to
+      // an age of 253 once it reaches 254
+      if (8'(tick_next - entry[index].stamp) >= 8'd254) begin
+        entry_kept[index].stamp = tick_next + 8'd3;
+      end
     end
 
     // a timeout result that meets a nack is looked up again only while its
     // cell is still base and live; after base moves the timer has restarted
     timeout_allowed = resend_allowed(timeout_enqueue_class, timeout_enqueue_seq, timeout_enqueue_stamp,
-                                     live_length, class_oldest, class_restart, budget_ticks, tick_next);
-    nack_take       = nack_enqueue && !nack_duplicate && room;
+                                     live_length, class_oldest_next, class_restart, budget_ticks, tick_next);
+    nack_allowed    = resend_allowed(nack_enqueue_class, nack_enqueue_seq, nack_enqueue_stamp,
+                                     live_length, class_oldest_next, class_restart, budget_ticks, tick_next);
+    nack_take       = nack_enqueue && !nack_duplicate && room && nack_allowed;
     timeout_take    = timeout_enqueue && !nack_enqueue && !timeout_duplicate && room && timeout_allowed;
     timeout_retry   = timeout_enqueue && nack_enqueue && timeout_allowed;
 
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
 
diff -ruN a/rtl/llr_tracker.sv b/rtl/llr_tracker.sv
--- a/rtl/llr_tracker.sv
+++ b/rtl/llr_tracker.sv
@@ -40,6 +40,7 @@
   output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_base,
   output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_next,
   output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest,
+  output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest_next,
   output logic [NUM_CLASSES-1:0]                 class_restart,
   output logic [NUM_CLASSES-1:0]                 sync_request,
   output logic [NUM_CLASSES-1:0]                 timeout_lookup,
@@ -291,7 +292,7 @@
       if (base_moved[class_index]) begin
         timer_next[class_index] = '0;
       end else if (counting[class_index]) begin
-        if (timer[class_index] == timeout_last) begin
+        if (timer[class_index] >= timeout_last) begin
           timer_next[class_index] = '0;
           if (class_restart[class_index] || !base_live[class_index]) begin
             sync_request_next[class_index] = 1'b1;
@@ -319,6 +320,8 @@
     end
   end
 
+  assign class_oldest_next = oldest_next;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       class_base     <= '0;
diff -ruN a/rtl/llr_upstream_buffer.sv b/rtl/llr_upstream_buffer.sv
--- a/rtl/llr_upstream_buffer.sv
+++ b/rtl/llr_upstream_buffer.sv
@@ -93,14 +93,12 @@
         row             <= '0;
         drop_event      <= 1'b0;
       end else begin
-        drop_event <= 1'b0;
+        // a refused cell counts only once its CRC has passed
+        drop_event <= commit_q & dropping;
 
         if (valid_q) begin
           beat_index <= beat_index + 2'd1;
           dropping   <= drop_now;
-          if (beat_index == 2'd0 && drop_now) begin
-            drop_event <= 1'b1;
-          end
           if (!drop_now) begin
             row_pending <= 1'b1;
             row         <= {write_tail, beat_index};
diff -ruN a/rtl/marinduque_llr.sv b/rtl/marinduque_llr.sv
--- a/rtl/marinduque_llr.sv
+++ b/rtl/marinduque_llr.sv
@@ -76,6 +76,7 @@
 
   // partition side
   logic [NUM_CLASSES-1:0] cell_want [4];
+  logic [NUM_CLASSES-1:0] cell_want_fill [4];
   logic [3:0]             cell_valid;
   logic [3:0]             cell_last;
   logic [3:0]             cell_class [4];
@@ -230,6 +231,7 @@
     .clk           (clk),
     .rst_n         (region_rst_n[2]),
     .cell_want     (cell_want),
+    .cell_want_fill (cell_want_fill),
     .cfg_write     (cfg_write),
     .cfg_addr      (cfg_addr),
     .cfg_wdata     (cfg_wdata[NUM_CLASSES-1:0]),
@@ -397,6 +399,7 @@
     .scan_in         (port_scan_in[0]),
     .scan_out        (port_scan_out[0]),
     .cell_want       (cell_want[0]),
+    .cell_want_fill  (cell_want_fill[0]),
     .cell_valid      (cell_valid[0]),
     .cell_last       (cell_last[0]),
     .cell_class      (cell_class[0]),
@@ -434,6 +437,7 @@
     .scan_in         (port_scan_in[1]),
     .scan_out        (port_scan_out[1]),
     .cell_want       (cell_want[1]),
+    .cell_want_fill  (cell_want_fill[1]),
     .cell_valid      (cell_valid[1]),
     .cell_last       (cell_last[1]),
     .cell_class      (cell_class[1]),
@@ -471,6 +475,7 @@
     .scan_in         (port_scan_in[2]),
     .scan_out        (port_scan_out[2]),
     .cell_want       (cell_want[2]),
+    .cell_want_fill  (cell_want_fill[2]),
     .cell_valid      (cell_valid[2]),
     .cell_last       (cell_last[2]),
     .cell_class      (cell_class[2]),
@@ -508,6 +513,7 @@
     .scan_in         (port_scan_in[3]),
     .scan_out        (port_scan_out[3]),
     .cell_want       (cell_want[3]),
+    .cell_want_fill  (cell_want_fill[3]),
     .cell_valid      (cell_valid[3]),
     .cell_last       (cell_last[3]),
     .cell_class      (cell_class[3]),
