diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -135,7 +135,8 @@
       "+test=registers",
       "+test=outage",
       "+test=busy_class",
-      "+test=stale_ack"
+      "+test=stale_ack",
+      "+test=budget_writes"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/llr_far_end.sv b/tb/llr_far_end.sv
--- a/tb/llr_far_end.sv
+++ b/tb/llr_far_end.sv
@@ -245,26 +245,27 @@
       end else begin
         oldest_change = -1;
         for (int c = 0; c < CLASSES; c++)
-          if (unacked[c] && (oldest_change < 0 || change_cycle[c] < oldest_change)) begin
+          if (unacked[c] && !fe_hold_acks[LANE][c] && (oldest_change < 0 || change_cycle[c] < oldest_change)) begin
             oldest_change = change_cycle[c];
             a_class = c;
           end
         if (a_class == NONE && fe_stale_acks[LANE] && ($urandom % 2) == 0)
           a_class = $urandom % CLASSES;
+        if (a_class != NONE && a_class < CLASSES && fe_hold_acks[LANE][a_class]) a_class = NONE;
         // a chosen stale ack_a, in a cell that carries no NACK
         if (fe_stale_ack_a[LANE] >= 0) a_class = fe_stale_ack_a[LANE];
       end
 
       most = 0;
       for (int c = 0; c < CLASSES; c++)
-        if (c != a_class && deliveries[c] > most) begin
+        if (c != a_class && !fe_hold_acks[LANE][c] && deliveries[c] > most) begin
           most = deliveries[c];
           b_class = c;
         end
       if (b_class == NONE) begin
         oldest_change = -1;
         for (int c = 0; c < CLASSES; c++)
-          if (c != a_class && unacked[c] && (oldest_change < 0 || change_cycle[c] < oldest_change)) begin
+          if (c != a_class && unacked[c] && !fe_hold_acks[LANE][c] && (oldest_change < 0 || change_cycle[c] < oldest_change)) begin
             oldest_change = change_cycle[c];
             b_class = c;
           end
@@ -283,12 +284,12 @@
       end
 
       for (int c = CLASSES - 1; c >= 0; c--)
-        if (held[c] != '0 && (!nacked[c] || nack_seq[c] != expected[c])) n_class = c;
+        if (held[c] != '0 && !fe_hold_acks[LANE][c] && (!nacked[c] || nack_seq[c] != expected[c])) n_class = c;
       // a repeat goes to the gap whose last NACK is oldest, so that no gap waits behind the others
       if (n_class == NONE)
         for (int c = 0; c < CLASSES; c++)
           if (held[c] != '0 && nacked[c] && nack_seq[c] == expected[c] && cycle - nack_cycle[c] >= 256 &&
-              !fe_repeat_off[LANE][c] &&
+              !fe_repeat_off[LANE][c] && !fe_hold_acks[LANE][c] &&
               (n_class == NONE || nack_cycle[c] < nack_cycle[n_class]))
             n_class = c;
       if (a_class == fe_stale_ack_a[LANE]) n_class = NONE;
diff -ruN a/tb/llr_tb_pkg.sv b/tb/llr_tb_pkg.sv
--- a/tb/llr_tb_pkg.sv
+++ b/tb/llr_tb_pkg.sv
@@ -46,6 +46,14 @@
   int budget[PORTS][CLASSES];
   int video_classes[PORTS];
 
+  // budget writes by port and class: the value, the first cycle in which it
+  // may apply and the cycle by which it surely applies
+  int budget_writes[PORTS][CLASSES];
+  int budget_value[longint];
+  longint budget_from[longint];
+  longint budget_until[longint];
+  longint counters_cleared[PORTS];
+
   // sender mirror
   int next_seq[PORTS][CLASSES];
   int first_count[PORTS][CLASSES];
@@ -135,6 +143,7 @@
   int resend_count[PORTS][CLASSES];
   longint nack_at[longint];
   longint resend_at[longint];
+  int resend_seq[longint];
 
   // ack timing seen by the far end
   int far_ack_latency_max;
@@ -250,6 +259,7 @@
   int fe_corrupt_nack[PORTS][CLASSES];
   int fe_corrupt_ack[PORTS][CLASSES];
   bit fe_repeat_off[PORTS][CLASSES];
+  bit fe_hold_acks[PORTS][CLASSES];
   int fe_cells_lost[PORTS];
   int fe_manual_cells[PORTS];
   bit fe_manual_corrupt[PORTS];
@@ -363,6 +373,7 @@
       fe_start_on_release[p] = 0;
       fe_stale_ack_a[p] = -1;
       hub_backlog[p] = 0;
+      counters_cleared[p] = 0;
       up_head[p] = 0;
       up_tail[p] = 0;
       for (int c = 0; c < CLASSES; c++) begin
@@ -371,6 +382,7 @@
         history_head[p*CLASSES+c] = 0;
         history_tail[p*CLASSES+c] = 0;
         budget[p][c] = 0;
+        budget_writes[p][c] = 0;
         next_seq[p][c] = 0;
         first_count[p][c] = 0;
         base_mirror[p][c] = 0;
@@ -392,6 +404,7 @@
         fe_corrupt_nack[p][c] = 0;
         fe_corrupt_ack[p][c] = 0;
         fe_repeat_off[p][c] = 0;
+        fe_hold_acks[p][c] = 0;
         hub_weight[p][c] = 0;
         nack_count[p][c] = 0;
         resend_count[p][c] = 0;
@@ -411,6 +424,38 @@
     return ((value % 64) + 64) % 64;
   endfunction
 
+  function automatic void budget_record(int port, int cls, int value, longint from, longint sure);
+    longint k;
+    k = key(port, cls, budget_writes[port][cls]++);
+    budget_value[k] = value;
+    budget_from[k] = from;
+    budget_until[k] = sure;
+    budget[port][cls] = value;
+  endfunction
+
+  // Budgets that may have been in force in some cycle of [t0, t1]: the
+  // lowest nonzero one, 0 for none, and the loosest one, 0 if expiry may
+  // have been off. A write's value may apply from its data handshake and
+  // surely applies from its response.
+  function automatic int budget_bound(int port, int cls, longint t0, longint t1, bit loosest);
+    int bound;
+    bit off;
+    bound = 0;
+    off = 0;
+    for (int i = -1; i < budget_writes[port][cls]; i++) begin
+      int value;
+      longint from;
+      longint to;
+      value = i < 0 ? 0 : budget_value[key(port, cls, i)];
+      from = i < 0 ? -1 : budget_from[key(port, cls, i)];
+      to = i + 1 < budget_writes[port][cls] ? budget_until[key(port, cls, i + 1)] : longint'(1) << 62;
+      if (from > t1 || to < t0) continue;
+      if (value == 0) off = 1;
+      else if (bound == 0 || (loosest ? value > bound : value < bound)) bound = value;
+    end
+    return loosest && off ? 0 : bound;
+  endfunction
+
   function automatic logic [31:0] crc32(input logic [7:0] bytes [36]);
     logic [31:0] crc;
     crc = 32'hFFFF_FFFF;
@@ -451,7 +496,9 @@
         last_base_move[p][c] = cycle;
         last_new_start[p][c] = cycle;
         epoch_start[(longint'(p * CLASSES + c) << 32) | longint'(epoch)] = first_count[p][c];
+        if (budget[p][c] != 0) budget_record(p, c, 0, cycle, cycle);
       end
+      counters_cleared[p] = cycle;
       starts[p] = 0;
       resends[p] = 0;
       syncs[p] = 0;
@@ -690,14 +737,20 @@
   function automatic void check_oldest(int port, int cls, int oldest, longint start);
     longint k;
     longint index_key;
+    longint due;
     if (budget[port][cls] == 0) return;
     if (mod64(oldest - base_mirror[port][cls]) >= mod64(next_seq[port][cls] - base_mirror[port][cls])) return;
     k = map_key(port, cls, epoch, oldest);
     if (!idx_map.exists(k)) return;
     index_key = key(port, cls, idx_map[k]);
-    if (start - cell_first_start[index_key] > 16 * budget[port][cls] + 160 + 16)
-      fail($sformatf("lane %0d class %0d: oldest %0d still live %0d cycles after its first start (budget %0d ticks)",
-                     port, cls, oldest, start - cell_first_start[index_key], budget[port][cls]));
+    // a cell already past a new budget has 160 cycles from the write
+    due = cell_first_start[index_key] + 16 * budget[port][cls];
+    if (budget_until[key(port, cls, budget_writes[port][cls] - 1)] > due)
+      due = budget_until[key(port, cls, budget_writes[port][cls] - 1)];
+    if (start > due + 160 + 16)
+      fail($sformatf("lane %0d class %0d: oldest %0d still live %0d cycles after its first start (budget %0d ticks, in force from cycle %0d)",
+                     port, cls, oldest, start - cell_first_start[index_key], budget[port][cls],
+                     budget_until[key(port, cls, budget_writes[port][cls] - 1)]));
   endfunction
 
   function automatic void close_sample(int port, int cls, int seq, bit resend, bit sync, realtime start_time);
@@ -718,10 +771,14 @@
   // the NACKed cell of a class is surely within its budget at a start
   function automatic bit resend_young(int port, int cls, longint start);
     longint k;
-    if (budget[port][cls] == 0) return 1;
+    longint first;
+    int lowest;
     k = map_key(port, cls, epoch, nack_wait_seq[port][cls]);
-    if (!idx_map.exists(k)) return 0;
-    return start + 2 - cell_first_start[key(port, cls, idx_map[k])] < 16 * (budget[port][cls] - 1);
+    if (!idx_map.exists(k)) return budget[port][cls] == 0;
+    first = cell_first_start[key(port, cls, idx_map[k])];
+    lowest = budget_bound(port, cls, first, start, 0);
+    if (lowest == 0) return 1;
+    return start + 2 - first < 16 * (lowest - 1);
   endfunction
 
   // a cell word group seen whole on a transmit lane
@@ -737,6 +794,7 @@
     longint index_key;
     int index;
     int settled;
+    int loosest;
 
     starts[port]++;
     close_sample(port, cls, seq, resend, sync, start_time);
@@ -829,6 +887,7 @@
 
     resends[port]++;
     resends_total++;
+    resend_seq[key(port, cls, resend_count[port][cls])] = seq;
     resend_at[key(port, cls, resend_count[port][cls]++)] = start;
     if (nack_wait_seq[port][cls] == seq) nack_wait_seq[port][cls] = -1;
     k = map_key(port, cls, epoch, seq);
@@ -844,9 +903,10 @@
     settled = settled_base(port, cls, start - ACK_SETTLE_CYCLES);
     if (settled >= 0 && mod64(seq - settled) >= mod64(next_seq[port][cls] - settled))
       fail($sformatf("lane %0d class %0d: resend of seq %0d after it was acknowledged (base %0d)", port, cls, seq, settled));
-    if (budget[port][cls] != 0 && start - cell_first_start[index_key] >= 16 * budget[port][cls])
+    loosest = budget_bound(port, cls, start - 4, start, 1);
+    if (loosest != 0 && start - cell_first_start[index_key] >= 16 * loosest)
       fail($sformatf("lane %0d class %0d: resend of seq %0d at age %0d, budget %0d cycles", port, cls, seq,
-                     start - cell_first_start[index_key], 16 * budget[port][cls]));
+                     start - cell_first_start[index_key], 16 * loosest));
     check_oldest(port, cls, oldest, start);
   endfunction
 
@@ -879,6 +939,7 @@
   function automatic void far_give_up(int port, int cls, int ep, int seq, longint header_start);
     longint k = map_key(port, cls, ep, seq);
     longint index_key;
+    int lowest;
     if (!idx_map.exists(k)) begin
       fail($sformatf("lane %0d class %0d: far end gave up seq %0d that was never sent", port, cls, seq));
       return;
@@ -887,11 +948,12 @@
       fail($sformatf("lane %0d class %0d: gave up cell %0d (seq %0d), expected cell %0d",
                      port, cls, idx_map[k], seq, delivered_next[port][cls]));
     index_key = key(port, cls, idx_map[k]);
-    if (budget[port][cls] == 0)
+    lowest = budget_bound(port, cls, cell_first_start[index_key], header_start, 0);
+    if (lowest == 0)
       fail($sformatf("lane %0d class %0d: oldest passed undelivered seq %0d with no budget set", port, cls, seq));
-    else if (header_start < cell_first_start[index_key] + 16 * budget[port][cls] - 15)
+    else if (header_start < cell_first_start[index_key] + 16 * lowest - 15)
       fail($sformatf("lane %0d class %0d: oldest passed live seq %0d at age %0d (budget %0d cycles)", port, cls, seq,
-                     header_start - cell_first_start[index_key], 16 * budget[port][cls]));
+                     header_start - cell_first_start[index_key], 16 * lowest));
     delivered_next[port][cls] = idx_map[k] + 1;
     given_up_total[port]++;
   endfunction
diff -ruN a/tb/llr_tb_tests.svh b/tb/llr_tb_tests.svh
--- a/tb/llr_tb_tests.svh
+++ b/tb/llr_tb_tests.svh
@@ -23,6 +23,7 @@
     "outage": test_outage();
     "busy_class": test_busy_class();
     "stale_ack": test_stale_ack();
+    "budget_writes": test_budget_writes();
     default: fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
@@ -845,7 +846,7 @@
   int unmapped [] = '{'h00C, 'h034, 'h0FC, 'h11C, 'h160, 'h1A0, 'h1FC, 'h500, 'hFFC};
 
   // reset values
-  expect_reg(ID, 32'h4C52_0100 | CLASSES, '1, "ID");
+  expect_reg(ID, 32'h4C52_0200 | CLASSES, '1, "ID");
   expect_reg(SCRATCH, 0, '1, "SCRATCH");
   expect_reg(HUB_STATUS, 32'hF, 32'hF, "HUB_STATUS");
   expect_reg(COMMAND, 0, '1, "COMMAND");
@@ -874,7 +875,7 @@
   reg_write(SCRATCH + 2, 32'h0F0F_0F0F, 4'b1000);
   expect_reg(SCRATCH, 32'h0F22_5A44, '1, "SCRATCH written at an unaligned address");
   reg_write(ID, 32'hFFFF_FFFF);
-  expect_reg(ID, 32'h4C52_0100 | CLASSES, '1, "ID after a write");
+  expect_reg(ID, 32'h4C52_0200 | CLASSES, '1, "ID after a write");
   reg_write(HUB_STATUS, 32'h0);
   expect_reg(HUB_STATUS, 32'hF, 32'hF, "HUB_STATUS after a write");
   reg_write(COMMAND, 32'h0);
@@ -1126,3 +1127,460 @@
   check_counters();
   latency_probe(2);
 endtask
+
+// releases counted in EXPIRED of a port above a base count: for the n-th,
+// the start of the last read without it and the end of the first read with it
+longint expired_absent[64];
+longint expired_shown[64];
+int expired_extra;
+
+task automatic watch_expired(int port, int base, int total, longint stop);
+  logic [31:0] value;
+  longint start;
+  for (int n = 1; n <= total; n++) begin
+    expired_absent[n] = -1;
+    expired_shown[n] = -1;
+  end
+  expired_extra = 0;
+  while (cycle < stop) begin
+    start = cycle;
+    reg_read(port_reg(port, EXPIRED), value);
+    for (int n = 1; n <= total; n++)
+      if (int'(value) - base >= n) begin
+        if (expired_shown[n] < 0) expired_shown[n] = cycle;
+      end else
+        expired_absent[n] = start;
+    if (int'(value) - base - total > expired_extra) expired_extra = int'(value) - base - total;
+  end
+endtask
+
+task automatic check_release(string what, int n, longint earliest, longint latest);
+  if (expired_absent[n] < 0)
+    $display("INFO %s: counted in EXPIRED by cycle %0d, at the first read, allowed from cycle %0d to %0d", what,
+             expired_shown[n], earliest, latest);
+  else
+    $display("INFO %s: counted in EXPIRED after cycle %0d and by cycle %0d, allowed from cycle %0d to %0d", what,
+             expired_absent[n], expired_shown[n], earliest, latest);
+  if (expired_shown[n] < 0)
+    fail($sformatf("%s: not counted in EXPIRED by cycle %0d, due from cycle %0d to %0d", what, cycle, earliest, latest));
+  else if (expired_shown[n] < earliest)
+    fail($sformatf("%s: counted in EXPIRED by cycle %0d, %0d cycles before it may be released (from cycle %0d to %0d)",
+                   what, expired_shown[n], earliest - expired_shown[n], earliest, latest));
+  if (expired_absent[n] > latest)
+    fail($sformatf("%s: not yet counted in EXPIRED at cycle %0d, %0d cycles after it was due (from cycle %0d to %0d)",
+                   what, expired_absent[n], expired_absent[n] - latest, earliest, latest));
+endtask
+
+// a class of a lane out of restart with nothing outstanding
+task automatic settle_class(int lane, int cls);
+  longint deadline;
+  int sent;
+  sent = first_count[lane][cls];
+  hub.send(lane, cls);
+  deadline = cycle + 3000;
+  while ((first_count[lane][cls] == sent || delivered_next[lane][cls] != first_count[lane][cls] ||
+          base_mirror[lane][cls] != next_seq[lane][cls]) && cycle < deadline)
+    @(posedge core_clk);
+  if (base_mirror[lane][cls] != next_seq[lane][cls] || first_count[lane][cls] == sent)
+    fail($sformatf("lane %0d class %0d: the first cell was not acknowledged within 3000 cycles", lane, cls));
+endtask
+
+// count cells of a class sent from the hub and wait for their first starts
+task automatic send_cells(int lane, int cls, int count, output longint starts []);
+  int first;
+  longint deadline;
+  first = first_count[lane][cls];
+  starts = new[count];
+  for (int i = 0; i < count; i++) hub.send(lane, cls);
+  deadline = cycle + 200 * count + 1000;
+  while (first_count[lane][cls] < first + count && cycle < deadline) @(posedge core_clk);
+  for (int i = 0; i < count; i++)
+    if (first_count[lane][cls] > first + i) starts[i] = cell_first_start[key(lane, cls, first + i)];
+    else begin
+      starts[i] = cycle;
+      fail($sformatf("lane %0d class %0d: cell %0d of %0d never started", lane, cls, i, count));
+    end
+endtask
+
+// budget writes on the lanes in turn, each a case of its own below, and the
+// ID of revision 02
+task automatic test_budget_writes();
+  test_budget_raise();
+  test_budget_raise_queued();
+  test_budget_lower();
+  test_budget_zero();
+  test_id();
+endtask
+
+// Class 2 of lane 0 holds four cells at a budget of 0 while the far end
+// withholds its acknowledgments, and the timeout resends the oldest. At 272
+// ticks after the first start, when an age read modulo 256 ticks would be 16,
+// three younger cells are 20 ticks old and the budget is raised to 40 ticks.
+// The four are past every budget: they must never be resent after the write
+// and must be counted in EXPIRED within 160 cycles of it. The three must
+// expire no sooner than 40 ticks after their first start (16 * 40 - 15
+// cycles) and no later than 160 cycles after 16 * 40.
+task automatic test_budget_raise();
+  int lane;
+  int cls;
+  int held;
+  int young;
+  int raised;
+  int first;
+  int resent;
+  int expired;
+  longint old_starts [];
+  longint young_starts [];
+  longint planned;
+  longint taken;
+  longint written;
+  logic [31:0] value;
+
+  lane = 0;
+  cls = 2;
+  held = 4;
+  young = 3;
+  raised = 40;
+  set_timeout(lane, 200);
+  settle_class(lane, cls);
+  reg_read(port_reg(lane, EXPIRED), value);
+  expired = int'(value);
+
+  fe_hold_acks[lane][cls] = 1;
+  first = first_count[lane][cls];
+  resent = resend_count[lane][cls];
+  send_cells(lane, cls, held, old_starts);
+  planned = old_starts[0] + 16 * (256 + 16);
+  while (cycle < planned - 16 * 20) @(posedge core_clk);
+  send_cells(lane, cls, young, young_starts);
+  while (cycle < planned) @(posedge core_clk);
+
+  if (resend_count[lane][cls] - resent < 10)
+    fail($sformatf("lane %0d class %0d: only %0d timeout resends of the held cells at a budget of 0", lane, cls,
+                   resend_count[lane][cls] - resent));
+  reg_read(port_reg(lane, EXPIRED), value);
+  if (int'(value) != expired) fail($sformatf("EXPIRED[%0d] went from %0d to %0d at a budget of 0", lane, expired, value));
+  expired = int'(value);
+  resent = resend_count[lane][cls];
+
+  set_budget(lane, cls, raised);
+  taken = axil.write_taken_cycle;
+  written = axil.write_done_cycle;
+  $display("INFO budget of lane %0d class %0d raised to %0d ticks at cycle %0d, held cells %0d ticks old, young cells %0d ticks old",
+           lane, cls, raised, written, (written - old_starts[held - 1]) / 16, (written - young_starts[0]) / 16);
+  if (written - old_starts[held - 1] < 16 * 256 || written - young_starts[0] >= 16 * (raised - 1))
+    fail("budget_raise: the write did not land between the held cells' 256th tick and the young cells' budget");
+
+  watch_expired(lane, expired, held + young, young_starts[young - 1] + 16 * raised + 160 + 100);
+  for (int i = 0; i < held; i++)
+    check_release($sformatf("lane %0d class %0d held cell %0d, %0d cycles old at the write", lane, cls, i,
+                            written - old_starts[i]), i + 1, taken, written + 160);
+  for (int i = 0; i < young; i++)
+    check_release($sformatf("lane %0d class %0d young cell %0d, first started at cycle %0d", lane, cls, i, young_starts[i]),
+                  held + i + 1, young_starts[i] + 16 * raised - 15, young_starts[i] + 16 * raised + 160);
+  if (expired_extra != 0)
+    fail($sformatf("EXPIRED[%0d] counted %0d releases more than the %0d cells held", lane, expired_extra, held + young));
+  for (int r = resent; r < resend_count[lane][cls]; r++)
+    if (resend_at[key(lane, cls, r)] > written)
+      fail($sformatf("lane %0d class %0d: seq %0d resent at cycle %0d, %0d cycles after the budget write, %0d cycles after its first start",
+                     lane, cls, resend_seq[key(lane, cls, r)], resend_at[key(lane, cls, r)],
+                     resend_at[key(lane, cls, r)] - written,
+                     resend_at[key(lane, cls, r)] - cell_first_start[key(lane, cls, idx_map[map_key(lane, cls, epoch,
+                                                                                                  resend_seq[key(lane, cls, r)])])]));
+
+  fe_hold_acks[lane][cls] = 0;
+  set_timeout(lane, 600);
+  drain(4000);
+  check_counters();
+  latency_probe(5);
+endtask
+
+// new cells of a class lost one at a time, whatever the random losses give
+task automatic lose_cells(int lane, int cls, int count, int gap);
+  for (int i = 0; i < count; i++) begin
+    fe_lose_new[lane][cls] = 1;
+    wait_cycles(gap);
+  end
+endtask
+
+// Class 2 of lane 1 holds two cells at a budget of 0 with its
+// acknowledgments withheld, and from 272 ticks after the first start minus
+// 600 cycles the video class holds the lane, so the timeout resend of the
+// oldest stays queued for hundreds of cycles. The video stream then stops,
+// and the budget is raised to 40 ticks a few cycles before the lane comes
+// free. The queued resend is of a cell past every budget, so it must never
+// start, and both cells must be counted in EXPIRED within 160 cycles of the
+// write.
+task automatic test_budget_raise_queued();
+  int lane;
+  int cls;
+  int video;
+  int held;
+  int raised;
+  int resent;
+  int expired;
+  int left;
+  longint old_starts [];
+  longint planned;
+  longint last_start;
+  longint free_at;
+  longint taken;
+  longint written;
+  logic [31:0] value;
+
+  lane = 1;
+  cls = 2;
+  video = CLASSES - 1;
+  held = 2;
+  raised = 40;
+  set_timeout(lane, 200);
+  set_video_classes(lane, 1 << video);
+  set_map(lane, '1);
+  settle_class(lane, video);
+  settle_class(lane, cls);
+  reg_read(port_reg(lane, EXPIRED), value);
+  expired = int'(value);
+
+  fe_hold_acks[lane][cls] = 1;
+  send_cells(lane, cls, held, old_starts);
+  planned = old_starts[0] + 16 * (256 + 16);
+  while (cycle < planned - 600) @(posedge core_clk);
+
+  // the video stream holds the lane over several timeouts
+  resent = resend_count[lane][cls];
+  hub_backlog[lane] = 12;
+  hub_weight[lane][video] = 1;
+  hub_on = 1;
+  wait_cycles(600);
+  if (resend_count[lane][cls] != resent)
+    fail($sformatf("lane %0d class %0d: %0d resends while the video stream held the lane", lane, cls,
+                   resend_count[lane][cls] - resent));
+
+  // at the next video start the cells left give the cycle at which the lane comes free
+  hub_weight[lane][video] = 0;
+  last_start = last_start_cycle[lane];
+  while (last_start_cycle[lane] == last_start) @(posedge core_clk);
+  left = hub_count(lane * CLASSES + video);
+  free_at = last_start_cycle[lane] + 10 * (left + 1);
+  while (cycle < free_at - 20) @(posedge core_clk);
+  resent = resend_count[lane][cls];
+  set_budget(lane, cls, raised);
+  taken = axil.write_taken_cycle;
+  written = axil.write_done_cycle;
+  $display("INFO budget of lane %0d class %0d raised to %0d ticks at cycle %0d (data at %0d), lane free from cycle %0d, held cells %0d ticks old",
+           lane, cls, raised, written, taken, free_at, (written - old_starts[held - 1]) / 16);
+  if (taken + 4 > free_at || free_at - taken > 30)
+    fail($sformatf("budget_raise_queued: the write data, taken at cycle %0d, did not come just before the lane came free at cycle %0d",
+                   taken, free_at));
+
+  watch_expired(lane, expired, held, written + 400);
+  for (int i = 0; i < held; i++)
+    check_release($sformatf("lane %0d class %0d held cell %0d, %0d cycles old at the write", lane, cls, i,
+                            written - old_starts[i]), i + 1, taken, written + 160);
+  if (expired_extra != 0)
+    fail($sformatf("EXPIRED[%0d] counted %0d releases more than the %0d cells held", lane, expired_extra, held));
+  for (int r = resent; r < resend_count[lane][cls]; r++)
+    if (resend_at[key(lane, cls, r)] > taken)
+      fail($sformatf("lane %0d class %0d: seq %0d resent at cycle %0d, %0d cycles after the budget write, %0d cycles after its first start",
+                     lane, cls, resend_seq[key(lane, cls, r)], resend_at[key(lane, cls, r)], resend_at[key(lane, cls, r)] - taken,
+                     resend_at[key(lane, cls, r)] - old_starts[0]));
+
+  fe_hold_acks[lane][cls] = 0;
+  set_timeout(lane, 600);
+  drain(4000);
+  check_counters();
+  latency_probe(5);
+endtask
+
+// traffic with losses on classes 5 to 7 of every lane, below the classes
+// under test in priority
+task automatic background_traffic();
+  for (int p = 0; p < PORTS; p++) begin
+    hub_weight[p][5] = 1;
+    hub_weight[p][6] = 1;
+    hub_weight[p][7] = 1;
+    fe_delay[p] = 60;
+    fe_loss_permille[p] = 10;
+  end
+  hub_on = 1;
+endtask
+
+// Class 1 of lane 1 holds three cells, the first lost, at a budget of 100
+// ticks while the far end withholds its acknowledgments and NACKs, and two
+// younger cells follow. At 44 ticks after the first start the budget falls
+// to 20 ticks: the three are past it and must be counted in EXPIRED within
+// 160 cycles of the write, the two at their own budget end, and none before
+// the write. Class 2 of lane 3 carries traffic with losses at 60 ticks and
+// is lowered to 8, so that cells expire only after the write.
+task automatic test_budget_lower();
+  int lane;
+  int cls;
+  int held;
+  int young;
+  int lowered;
+  int expired;
+  int given;
+  longint old_starts [];
+  longint young_starts [];
+  longint planned;
+  longint taken;
+  longint written;
+  logic [31:0] value;
+
+  lane = 1;
+  cls = 1;
+  held = 3;
+  young = 2;
+  lowered = 20;
+  set_budget(lane, cls, 100);
+  set_timeout(lane, 3000);
+  set_budget(3, 2, 60);
+  background_traffic();
+  hub_weight[3][2] = 4;
+  fe_delay[3] = 110;
+  fe_loss_permille[3] = 30;
+  settle_class(lane, cls);
+  wait_cycles(1000);
+  given = given_up_total[3];
+
+  reg_read(port_reg(lane, EXPIRED), value);
+  expired = int'(value);
+  fe_hold_acks[lane][cls] = 1;
+  fe_lose_new[lane][cls] = 1;
+  send_cells(lane, cls, held, old_starts);
+  planned = old_starts[0] + 16 * 44;
+  while (cycle < planned - 120) @(posedge core_clk);
+  send_cells(lane, cls, young, young_starts);
+  while (cycle < planned) @(posedge core_clk);
+  reg_read(port_reg(lane, EXPIRED), value);
+  if (int'(value) != expired)
+    fail($sformatf("EXPIRED[%0d] went from %0d to %0d with every cell below its budget of 100 ticks", lane, expired, value));
+  expired = int'(value);
+
+  set_budget(lane, cls, lowered);
+  taken = axil.write_taken_cycle;
+  written = axil.write_done_cycle;
+  $display("INFO budget of lane %0d class %0d lowered to %0d ticks at cycle %0d, held cells %0d ticks old, young cells %0d ticks old",
+           lane, cls, lowered, written, (written - old_starts[held - 1]) / 16, (written - young_starts[0]) / 16);
+  if (written - old_starts[held - 1] < 16 * lowered || written - young_starts[0] >= 16 * (lowered - 1))
+    fail("budget_lower: the write did not land between the held cells' and the young cells' budget end");
+  watch_expired(lane, expired, held + young, young_starts[young - 1] + 16 * lowered + 160 + 100);
+  for (int i = 0; i < held; i++)
+    check_release($sformatf("lane %0d class %0d held cell %0d, %0d cycles old at the write", lane, cls, i,
+                            written - old_starts[i]), i + 1, taken, written + 160);
+  for (int i = 0; i < young; i++)
+    check_release($sformatf("lane %0d class %0d young cell %0d, first started at cycle %0d", lane, cls, i, young_starts[i]),
+                  held + i + 1, young_starts[i] + 16 * lowered - 15, young_starts[i] + 16 * lowered + 160);
+  if (expired_extra != 0)
+    fail($sformatf("EXPIRED[%0d] counted %0d releases more than the %0d cells held", lane, expired_extra, held + young));
+
+  // the far end learns of the releases from the next cell of the class
+  fe_hold_acks[lane][cls] = 0;
+  hub.send(lane, cls);
+
+  if (given_up_total[3] != given)
+    fail($sformatf("lane 3 class 2: %0d cells given up at a budget of 60 ticks", given_up_total[3] - given));
+  set_budget(3, 2, 8);
+  lose_cells(3, 2, 4, 600);
+  if (given_up_total[3] == given) fail("lane 3 class 2: no cell given up after the budget fell to 8 ticks");
+  $display("INFO lane 3 class 2: %0d cells given up after the budget fell to 8 ticks", given_up_total[3] - given);
+
+  hub_on = 0;
+  drain(10000);
+  nacks_exact = 0;
+  check_counters();
+  latency_probe(5);
+endtask
+
+// Class 3 of lane 2 holds three cells, the first lost, at a budget of 20
+// ticks while the far end withholds its acknowledgments and NACKs, and the
+// timeout resends the oldest every 200 cycles. At 8 ticks the budget is set
+// to 0: nothing may expire after that, and the oldest is resent beyond its
+// old budget. Class 2 of lane 3 carries traffic with losses at 8 ticks, so
+// that cells expire, and is set to 0 in mid-traffic.
+task automatic test_budget_zero();
+  int lane;
+  int cls;
+  int expired;
+  int given;
+  int resent;
+  int late;
+  longint old_starts [];
+  longint written;
+  logic [31:0] value;
+
+  lane = 2;
+  cls = 3;
+  set_budget(lane, cls, 20);
+  set_timeout(lane, 200);
+  set_budget(3, 2, 8);
+  background_traffic();
+  hub_weight[3][2] = 4;
+  fe_delay[3] = 110;
+  fe_loss_permille[3] = 30;
+  settle_class(lane, cls);
+  lose_cells(3, 2, 2, 500);
+
+  reg_read(port_reg(lane, EXPIRED), value);
+  expired = int'(value);
+  given = given_up_total[lane];
+  resent = resend_count[lane][cls];
+  fe_hold_acks[lane][cls] = 1;
+  fe_lose_new[lane][cls] = 1;
+  send_cells(lane, cls, 3, old_starts);
+  while (cycle < old_starts[0] + 16 * 8) @(posedge core_clk);
+  set_budget(lane, cls, 0);
+  written = axil.write_done_cycle;
+  if (written - old_starts[0] >= 16 * 19) fail("budget_zero: the write did not land before the held cells' budget end");
+  while (cycle < old_starts[0] + 16 * 20 + 160 + 1200) @(posedge core_clk);
+  reg_read(port_reg(lane, EXPIRED), value);
+  if (int'(value) != expired)
+    fail($sformatf("EXPIRED[%0d] went from %0d to %0d after the budget was set to 0", lane, expired, value));
+  if (given_up_total[lane] != given)
+    fail($sformatf("lane %0d class %0d: %0d cells given up after the budget was set to 0", lane, cls, given_up_total[lane] - given));
+  late = 0;
+  for (int r = resent; r < resend_count[lane][cls]; r++)
+    if (resend_at[key(lane, cls, r)] - old_starts[0] >= 16 * 20 + 160) late++;
+  if (late == 0)
+    fail($sformatf("lane %0d class %0d: no resend of the oldest held cell after its age passed the old budget (%0d resends)",
+                   lane, cls, resend_count[lane][cls] - resent));
+  $display("INFO lane %0d class %0d: %0d resends of the oldest held cell after its age passed the old budget", lane, cls, late);
+  fe_hold_acks[lane][cls] = 0;
+
+  // lane 3 in mid-traffic: expiries before the write, none after it
+  given = given_up_total[3];
+  if (given == 0) fail("lane 3 class 2: no cell given up at a budget of 8 ticks");
+  set_budget(3, 2, 0);
+  wait_cycles(8);
+  reg_read(port_reg(3, EXPIRED), value);
+  expired = int'(value);
+  resent = resend_count[3][2];
+  lose_cells(3, 2, 4, 600);
+  reg_read(port_reg(3, EXPIRED), value);
+  if (int'(value) != expired)
+    fail($sformatf("EXPIRED[3] went from %0d to %0d after the budget of class 2 was set to 0 in mid-traffic", expired, value));
+  late = 0;
+  for (int r = resent; r < resend_count[3][2]; r++)
+    if (resend_at[key(3, 2, r)] - cell_first_start[key(3, 2, idx_map[map_key(3, 2, epoch, resend_seq[key(3, 2, r)])])] >= 16 * 8)
+      late++;
+  if (late == 0) fail("lane 3 class 2: no cell resent beyond the old budget of 8 ticks after it was set to 0");
+  $display("INFO lane 3 class 2: %0d resends beyond the old budget after it was set to 0", late);
+
+  hub_on = 0;
+  drain(10000);
+  nacks_exact = 0;
+  check_counters();
+  latency_probe(6);
+endtask
+
+// the identification register: revision 02 and the number of classes
+task automatic test_id();
+  logic [31:0] value;
+  reg_read(ID, value);
+  if (value !== (32'h4C52_0200 | CLASSES))
+    fail($sformatf("ID reads %08h, expected %08h (revision 02, %0d classes)", value, 32'h4C52_0200 | CLASSES, CLASSES));
+  reg_write(ID, 32'h0000_0000);
+  reg_read(ID, value);
+  if (value !== (32'h4C52_0200 | CLASSES))
+    fail($sformatf("ID reads %08h after a write of 0, expected %08h", value, 32'h4C52_0200 | CLASSES));
+endtask
diff -ruN a/tb/marinduque_llr_tb.sv b/tb/marinduque_llr_tb.sv
--- a/tb/marinduque_llr_tb.sv
+++ b/tb/marinduque_llr_tb.sv
@@ -277,9 +277,13 @@
     video_classes[port] = mask;
   endtask
 
+  // a budget above 253 ticks is stored as 253
   task automatic set_budget(int port, int cls, int ticks);
+    int stored;
     reg_write(port_reg(port, BUDGET + 4 * cls), ticks);
-    budget[port][cls] = ticks;
+    stored = ticks & 'hFF;
+    if (stored > 253) stored = 253;
+    budget_record(port, cls, stored, axil.write_taken_cycle, axil.write_done_cycle);
   endtask
 
   task automatic set_timeout(int port, int cycles);
@@ -340,6 +344,7 @@
       fe_outage_from[p] = -1;
       fe_outage_to[p] = -1;
       fe_max_idle[p] = 3;
+      for (int c = 0; c < CLASSES; c++) fe_hold_acks[p][c] = 0;
       hub_backlog[p] = 12;
       video_classes[p] = 1;
       map_active[p] = '0;
@@ -402,6 +407,7 @@
   task automatic clear_counters();
     reg_write(COMMAND, 32'h1F);
     for (int p = 0; p < PORTS; p++) begin
+      counters_cleared[p] = axil.write_taken_cycle;
       starts[p] = 0;
       resends[p] = 0;
       syncs[p] = 0;
@@ -424,7 +430,7 @@
     for (int p = 0; p < PORTS; p++) begin
       bit any_budget;
       any_budget = 0;
-      for (int c = 0; c < CLASSES; c++) if (budget[p][c] != 0) any_budget = 1;
+      for (int c = 0; c < CLASSES; c++) if (budget_bound(p, c, counters_cleared[p], cycle, 0) != 0) any_budget = 1;
       expect_reg(port_reg(p, CELLS_SENT), starts[p], '1, $sformatf("CELLS_SENT[%0d]", p));
       expect_reg(port_reg(p, RESENDS), resends[p], '1, $sformatf("RESENDS[%0d]", p));
       expect_reg(port_reg(p, SYNCS), syncs[p], '1, $sformatf("SYNCS[%0d]", p));
diff -ruN a/tests/cdc/cdc_tb.sv b/tests/cdc/cdc_tb.sv
--- a/tests/cdc/cdc_tb.sv
+++ b/tests/cdc/cdc_tb.sv
@@ -526,8 +526,8 @@
     repeat (40) @(posedge core_clk);
 
     axil_read(12'h000, read_value);
-    if (read_value !== {24'h4C5201, 8'(CLASSES)}) begin
-      report_error($sformatf("ID reads %h, expected 4C5201%02h", read_value, CLASSES));
+    if (read_value !== {24'h4C5202, 8'(CLASSES)}) begin
+      report_error($sformatf("ID reads %h, expected 4C5202%02h", read_value, CLASSES));
     end
 
     // traffic
diff -ruN a/tests/model/test_budget_write.py b/tests/model/test_budget_write.py
--- a/tests/model/test_budget_write.py
+++ b/tests/model/test_budget_write.py
@@ -0,0 +1,202 @@
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+
+import llr_model as llr  # noqa: E402
+
+CLS = 2
+RELEASE_LIMIT = 160
+
+
+def ticks(cycle):
+    return cycle // llr.TICK_CYCLES
+
+
+class Ledger:
+    """True ages of one class's cells, from the port's own record of starts."""
+
+    def __init__(self, port, cls=CLS):
+        first = {}
+        self.resends = {}
+        for cell in port.starts:
+            if cell.kind != "data" or cell.cls != cls:
+                continue
+            if cell.resend:
+                self.resends.setdefault(cell.payload, []).append(cell.start)
+            else:
+                first.setdefault(cell.payload, cell.start)
+        self.first = first
+        self.expired = {payload: cycle for cycle, why, c, _, payload in port.releases
+                        if why == "expired" and c == cls}
+
+    def age(self, payload, cycle):
+        return ticks(cycle) - ticks(self.first[payload])
+
+    # first cycle at which the cell's age is at least budget
+    def budget_end(self, payload, budget):
+        return (ticks(self.first[payload]) + budget) * llr.TICK_CYCLES
+
+
+def run_to(link, cycle):
+    return link.run(cycle - link.cycle)
+
+
+def held_link(revision, old_cells=6, young_cells=4, young_at=4400, write_at=5200):
+    """Class 2 at budget 0 with every acknowledgment lost after the handshake."""
+    port = llr.Port(revision=revision)
+    for index in range(old_cells):
+        port.offer(CLS, ("old", index))
+    link = llr.Link(port, drop_reply=lambda reply, index: not reply.restart_echo)
+    run_to(link, young_at)
+    for index in range(young_cells):
+        port.offer(CLS, ("young", index))
+    run_to(link, write_at)
+    return link
+
+
+def raise_budget(revision):
+    link = held_link(revision)
+    write = link.cycle
+    link.port.write_budget(CLS, 100)
+    link.run(3000)
+    return link, write
+
+
+def test_raise_from_zero_releases_cells_held_past_every_budget():
+    link, write = raise_budget(revision=2)
+    ledger = Ledger(link.port)
+    old = [payload for payload in ledger.first if payload[0] == "old"]
+    young = [payload for payload in ledger.first if payload[0] == "young"]
+
+    assert len(old) == 6 and len(young) == 4
+    assert all(ledger.age(payload, write) > 255 for payload in old)
+    assert all(ledger.age(payload, write) < 100 for payload in young)
+    assert not any(ledger.expired.get(payload, write) < write for payload in ledger.first)
+
+    for payload in old:
+        assert all(start <= write for start in ledger.resends.get(payload, []))
+        assert write < ledger.expired[payload] <= write + RELEASE_LIMIT
+
+    for payload in young:
+        end = ledger.budget_end(payload, 100)
+        assert all(start < end for start in ledger.resends.get(payload, []))
+        assert end <= ledger.expired[payload] <= end + RELEASE_LIMIT
+
+    assert link.port.counters["EXPIRED"] == 10
+    assert not link.port.classes[CLS].held
+
+
+def test_raise_from_zero_sees_wrapped_ages_in_revision_01():
+    link, write = raise_budget(revision=1)
+    ledger = Ledger(link.port)
+    late = [payload for payload in ledger.first if payload[0] == "old"
+            and (ledger.expired.get(payload, link.cycle) > write + RELEASE_LIMIT
+                 or any(start > write for start in ledger.resends.get(payload, [])))]
+
+    assert late
+
+
+def traffic_link(budget, cells=200, silent=(900, 1900)):
+    """Class 2 in full flow, with every acknowledgment lost for a while."""
+    budgets = [0] * 8
+    budgets[CLS] = budget
+    port = llr.Port(budgets=budgets)
+    for index in range(cells):
+        port.offer(CLS, (CLS, index))
+    lost = lambda reply, index: (not reply.restart_echo
+                                 and silent[0] <= index * llr.RX_CELL_CYCLES < silent[1])
+    return llr.Link(port, drop_reply=lost)
+
+
+def lower_budget(silent, write, budget):
+    link = run_to(traffic_link(200, silent=silent), write)
+    held = [cell.payload for cell in link.port.classes[CLS].held.values()]
+    link.port.write_budget(CLS, budget)
+    link.run(4000)
+    ledger = Ledger(link.port)
+    past = [payload for payload in held if ledger.age(payload, write) >= budget]
+    return link, ledger, past
+
+
+def test_lowered_budget_applies_to_held_cells_at_once():
+    write = 1500
+    link, ledger, past = lower_budget((1250, 2250), write, 12)
+
+    def budget_at(cycle):
+        return 200 if cycle < write else 12
+
+    assert len(past) >= 10
+    for payload in past:
+        assert write <= ledger.expired[payload] <= write + RELEASE_LIMIT
+
+    for payload, cycle in ledger.expired.items():
+        assert ledger.age(payload, cycle) >= budget_at(cycle)
+        assert cycle <= max(write, ledger.budget_end(payload, 12)) + RELEASE_LIMIT
+    for payload, starts in ledger.resends.items():
+        for start in starts:
+            assert ledger.age(payload, start) < budget_at(start)
+
+    report = link.report()
+    delivered = set(report["deliveries"][CLS])
+    assert delivered | set(ledger.expired) == {(CLS, index) for index in range(200)}
+    assert report["counters"]["EXPIRED"] == len(ledger.expired)
+    state = link.port.classes[CLS]
+    assert state.base == state.next == 200 % llr.SEQ_MOD
+
+
+# one release per visit of the class falls behind when a write puts a whole
+# window past the budget at once
+def test_lowered_budget_releases_a_full_window_one_cell_a_visit():
+    write = 1500
+    link, ledger, past = lower_budget((900, 1900), write, 20)
+    classes = len(link.port.budgets)
+
+    assert len(past) == llr.WINDOW
+    releases = sorted(ledger.expired[payload] for payload in past)
+    for count, cycle in enumerate(releases, 1):
+        assert cycle <= write + 3 * classes + 3 + classes * (count - 1)
+    assert releases[0] <= write + RELEASE_LIMIT
+
+
+def test_budget_of_zero_written_in_traffic_stops_expiry():
+    control = run_to(traffic_link(30), 6000)
+    assert control.port.counters["EXPIRED"] > 0
+
+    link = run_to(traffic_link(30), 1000)
+    assert link.port.counters["EXPIRED"] == 0
+    link.port.write_budget(CLS, 0)
+    run_to(link, 6000)
+    ledger = Ledger(link.port)
+
+    assert link.port.counters["EXPIRED"] == 0
+    assert any(ledger.age(payload, start) >= 30
+               for payload, starts in ledger.resends.items() for start in starts)
+    assert link.far_end.deliveries[CLS] == [(CLS, index) for index in range(200)]
+
+
+def test_write_is_held_at_253():
+    port = llr.Port()
+    port.write_budget(CLS, 254)
+    port.write_budget(CLS + 1, 0x1FE)
+    port.write_budget(CLS + 2, 17)
+    assert port.budgets[CLS:CLS + 3] == [253, 253, 17]
+
+
+def test_held_cell_reads_253_or_254_ticks():
+    port = llr.Port(budgets=[0] * 8)
+    port.offer(CLS, "held")
+    link = llr.Link(port, drop_reply=lambda reply, index: not reply.restart_echo)
+    run_to(link, 1000)
+    held = link.port.classes[CLS].held[0]
+    first = Ledger(link.port).first["held"]
+    ages = set()
+    for _ in range(300 * llr.TICK_CYCLES):
+        link.step()
+        cycle = link.cycle
+        age = llr.stamp_age(held.stamp, cycle)
+        if ticks(cycle) - ticks(first) >= 253:
+            ages.add(age)
+        else:
+            assert age == ticks(cycle) - ticks(first)
+    assert ages == {253, 254}
diff -ruN a/tests/unit/top/tests.svh b/tests/unit/top/tests.svh
--- a/tests/unit/top/tests.svh
+++ b/tests/unit/top/tests.svh
@@ -625,7 +625,7 @@
   logic [31:0] value;
   reset_all(0);
   axil_read(12'h000, value);
-  check_equal("ID", value, {24'h4C5201, 8'(NUM_CLASSES)});
+  check_equal("ID", value, {24'h4C5202, 8'(NUM_CLASSES)});
   axil_read(12'h004, value);
   check_equal("SCRATCH after reset", value, 0);
   axil_read(12'h0F0, value);
@@ -659,7 +659,7 @@
   check_equal("writes at the partitions", dut.u_port_0.cfg_writes + dut.u_port_1.cfg_writes, 4);
   axil_write(12'h000, 32'h0, 4'b1111);
   axil_read(12'h000, value);
-  check_equal("ID after a write", value, {24'h4C5201, 8'(NUM_CLASSES)});
+  check_equal("ID after a write", value, {24'h4C5202, 8'(NUM_CLASSES)});
 
   // address and data in separate cycles, either first, with a read offered
   // between them: the read may go first, the write must land once
@@ -717,7 +717,7 @@
       waited++;
     end
     if (!have_b || !have_r) fail($sformatf("split write with a read (order %0d) did not complete", order));
-    check_equal("ID read between a split write", read_value, {24'h4C5201, 8'(NUM_CLASSES)});
+    check_equal("ID read between a split write", read_value, {24'h4C5202, 8'(NUM_CLASSES)});
     s_axil_awvalid = 1'b0;
     s_axil_wvalid  = 1'b0;
     s_axil_arvalid = 1'b0;
