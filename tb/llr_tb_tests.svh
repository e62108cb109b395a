// run selection by +test=NAME

task automatic configure_clocks();
  if (test_name == "nack_phases") begin
    rx_period[1] = 6.668;
    rx_period[2] = 7.519;
  end
  if (test_name == "crc_expiry") rx_period[3] = 6.668;
  if (test_name == "registers")
    for (int p = 0; p < PORTS; p++) fe_rx_on[p] = 0;
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "nack_phases": test_nack_phases();
    "dominant_class": test_dominant_class();
    "crc_expiry": test_crc_expiry();
    "lost_last": test_lost_last();
    "stalled_port": test_stalled_port();
    "resets": test_resets();
    "registers": test_registers();
    "outage": test_outage();
    "busy_class": test_busy_class();
    "stale_ack": test_stale_ack();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// sustained full load on every port and class, video on three lanes,
// acknowledgments at the longest round trip
task automatic test_workload();
  logic [63:0] maps [4] = '{64'h00FF_00FF_00FF_00FF, 64'hFFFF_0000_F0F0_0F0F, 64'h0, 64'h8888_8888_8888_8888};
  for (int p = 0; p < PORTS; p++) begin
    set_video_classes(p, 'b11);
    set_map(p, maps[p]);
    slot_check_on[p] = 1;
    fe_delay[p] = 110;
    fe_loss_permille[p] = 4;
    fe_crc_permille[p] = 4;
    fe_up_permille[p] = 500;
    hub_backlog[p] = 16;
  end
  all_classes_weight(2);
  for (int p = 0; p < PORTS; p++) hub_weight[p][1] = 1;
  check_lane_rate = 1;
  hub_on = 1;
  wait_cycles(14000);
  drain(8000);
  check_counters();
  latency_probe(CLASSES - 1);
endtask

// NACKs on idle lanes at every phase of rx_clk against core_clk, with all,
// alternate, no and half video slots and no video cell ready
task automatic test_nack_phases();
  logic [63:0] maps [4] = '{'1, 64'hAAAA_AAAA_AAAA_AAAA, 64'h0, 64'hFFFF_0000_FFFF_0000};
  int episodes = 50;
  for (int p = 0; p < PORTS; p++) begin
    set_timeout(p, 5000);
    set_map(p, maps[p]);
    slot_check_on[p] = 1;
    fe_up_permille[p] = 200;
  end
  for (int k = 0; k < episodes; k++) begin
    int cls;
    cls = 1 + k % (CLASSES - 1);
    for (int p = 0; p < PORTS; p++) begin
      fe_delay[p] = $urandom % 40;
      fe_lose_new[p][cls] = 1;
      hub.send(p, cls);
      hub.send(p, cls);
    end
    drain(3000, 0);
    wait_cycles($urandom % 37);
  end
  check_counters();
  if (latency_discarded != 0) fail($sformatf("%0d NACKs on idle lanes were not answered by their resend first", latency_discarded));
  if (latency_samples < episodes * PORTS)
    fail($sformatf("only %0d of %0d NACKs gave a latency sample", latency_samples, episodes * PORTS));
  for (int b = 0; b < 8; b++)
    if (phase_bins[b] == 0) fail($sformatf("no NACK ended in phase eighth %0d of the core period", b));
  for (int b = 0; b < 10; b++)
    if (tick_bins[b] == 0) fail($sformatf("no NACK on a video lane ended %0d cycles after a ten-cycle step of its idle lane", b));
  $display("INFO NACKs by cycle within the idle lane's ten-cycle step: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", tick_bins[0],
           tick_bins[1], tick_bins[2], tick_bins[3], tick_bins[4], tick_bins[5], tick_bins[6], tick_bins[7], tick_bins[8], tick_bins[9]);

  // resends held behind video cells on every lane while the NACKs repeat,
  // one lane at a time so that the hub keeps a backlog of video cells
  for (int p = 0; p < PORTS; p++) begin
    set_video_classes(p, 1 << (CLASSES - 1));
    set_map(p, '1);
    hub_backlog[p] = 8;
  end
  hub_on = 1;
  for (int p = 0; p < PORTS; p++) held_resends(p);
  hub_on = 0;
  drain(4000);
  check_counters();
  deep_nack(0, 6);
  check_counters();

  // again with one class fewer, so that the queue has a free position when
  // the NACKs repeat and must still refuse each repeat, whatever position
  // holds its resend
  hub_on = 1;
  for (int p = 0; p < PORTS; p++) held_resends(p, CLASSES > 3 ? CLASSES - 2 : CLASSES - 1);
  hub_on = 0;
  drain(4000);
  check_counters();

  // a repeat for the resend in the queue's last position, which only a pick
  // in the cycle of its enqueue leaves room for
  if (CLASSES > 8) begin
    hub_backlog[1] = 12;
    hub_on = 1;
    for (int offset = 10; offset <= 14; offset++) last_position_repeat(1, offset);
    hub_on = 0;
    drain(4000);
    check_counters();
  end
endtask

// A NACK for a cell 29 sequences above base. The class first settles at a
// base with low bits 3, so base and oldest lie in the last slot of the first
// chunk of its ring, then sends a whole window with its 30th cell lost. Every
// receive cell with an acknowledgment of the class fails its CRC, so base
// stays put, and the far end's repeated NACK reaches the port with the lost
// cell in the ninth chunk of the ring.
task automatic deep_nack(int lane, int cls);
  int sent;
  int nacks;
  int resent;
  longint deadline;

  while (next_seq[lane][cls] % 4 != 3) begin
    hub.send(lane, cls);
    sent = first_count[lane][cls];
    while (first_count[lane][cls] == sent) @(posedge core_clk);
  end
  drain(3000, 0);

  sent = first_count[lane][cls];
  nacks = nack_count[lane][cls];
  resent = resend_count[lane][cls];
  fe_corrupt_ack[lane][cls] = 1000;
  for (int i = 0; i < 32; i++) hub.send(lane, cls);
  deadline = cycle + 2000;
  while (first_count[lane][cls] != sent + 29 && cycle < deadline) @(posedge core_clk);
  fe_lose_new[lane][cls] = 1;
  while (nack_count[lane][cls] == nacks && cycle < deadline) @(posedge core_clk);
  fe_corrupt_ack[lane][cls] = 0;
  if (nack_count[lane][cls] == nacks || mod64(nack_wait_seq[lane][cls] - base_mirror[lane][cls]) != 29)
    fail($sformatf("lane %0d class %0d: no NACK 29 above base (%0d NACKs, base %0d, next %0d)", lane, cls,
                   nack_count[lane][cls] - nacks, base_mirror[lane][cls], next_seq[lane][cls]));
  while (resend_count[lane][cls] == resent && cycle < deadline) @(posedge core_clk);
  if (resend_count[lane][cls] == resent) fail($sformatf("lane %0d class %0d: the deep NACK was not answered", lane, cls));
  drain(3000);
endtask

// In every class but the video class the first of two cells is lost, and
// the NACKs come while the lane carries only video cells, so the resends stay
// queued together until the far end has repeated every NACK. The video stream
// then stops: the resends must follow the video cells still in the block, and
// each lost cell goes out once for all the NACKs that came while it was
// queued. The class cells reach the far end late, so that the video stream
// holds the lane before the first NACK, and class 1 goes ahead of the others,
// so that class 0's request waits behind another. On lane 3 class 3 has a
// budget that runs out while its resend is held, so that resend must never
// start. With fewer classes the queue is not full when the NACKs repeat.
task automatic held_resends(int lane, int classes = CLASSES - 1);
  int video;
  int budgeted;
  int sent [CLASSES];
  int nacks [CLASSES];
  int resent [CLASSES];
  int video_left;
  bit all_repeated;
  bit any_resent;
  longint stop;
  longint deadline;

  video = CLASSES - 1;
  budgeted = lane == 3 && classes > 3 ? 3 : -1;
  if (budgeted >= 0) begin
    set_budget(lane, budgeted, 20);
    set_timeout(lane, 600);
  end

  // a class still in restart sends a cell first, so that its echo does not
  // hold its lost cell back until the other resends have gone
  deadline = cycle + 3000;
  for (int c = 0; c < classes; c++)
    if (restart_mirror[lane][c]) begin
      hub.send(lane, c);
      while ((restart_mirror[lane][c] || hub_count(lane * CLASSES + c) != 0) && cycle < deadline) @(posedge core_clk);
    end

  // class 1 goes out first, so that its NACK is queued ahead of class 0's
  fe_delay[lane] = 220;
  deadline = cycle + 3000;
  for (int c = 0; c < classes; c++) begin
    sent[c] = first_count[lane][c];
    nacks[c] = nack_count[lane][c];
    resent[c] = resend_count[lane][c];
    fe_lose_new[lane][c] = 1;
  end
  hub.send(lane, 1);
  hub.send(lane, 1);
  while (first_count[lane][1] != sent[1] + 2 && cycle < deadline) @(posedge core_clk);
  for (int c = 0; c < classes; c++)
    if (c != 1) begin
      hub.send(lane, c);
      hub.send(lane, c);
    end
  for (int c = 0; c < classes; c++)
    while (first_count[lane][c] != sent[c] + 2 && cycle < deadline) @(posedge core_clk);
  fe_delay[lane] = 20;
  hub_weight[lane][video] = 1;

  // every NACK once, then its repeat no sooner than 256 cycles later
  do begin
    @(posedge core_clk);
    all_repeated = 1;
    any_resent = 0;
    for (int c = 0; c < classes; c++) begin
      if (nack_count[lane][c] < nacks[c] + 2) all_repeated = 0;
      if (resend_count[lane][c] != resent[c]) any_resent = 1;
    end
  end while (!all_repeated && !any_resent && cycle < deadline);
  stop = cycle;
  video_left = hub_count(lane * CLASSES + video);
  hub_weight[lane][video] = 0;
  for (int c = 0; c < classes; c++)
    if (nack_count[lane][c] < nacks[c] + 2 || resend_count[lane][c] != resent[c]) begin
      fail($sformatf("lane %0d class %0d: %0d NACKs and %0d resends while video cells held the lane, expected 2 or more and 0",
                     lane, c, nack_count[lane][c] - nacks[c], resend_count[lane][c] - resent[c]));
      return;
    end

  // the resends go, oldest request first, once the video cells in the block have started
  for (int c = 0; c < classes; c++) begin
    if (c == budgeted) continue;
    while (resend_count[lane][c] == resent[c] && cycle < stop + 10 * (video_left + classes) + 80) @(posedge core_clk);
    if (resend_count[lane][c] == resent[c])
      fail($sformatf("lane %0d class %0d: no resend within %0d cycles of the video stream's end (%0d video cells left)",
                     lane, c, 10 * (video_left + classes) + 80, video_left));
  end
  for (int c = 0; c < classes; c++)
    while (delivered_next[lane][c] != sent[c] + 2 && cycle < deadline + 2000) @(posedge core_clk);
  wait_cycles(300);
  if (budgeted >= 0) begin
    if (resend_count[lane][budgeted] != resent[budgeted])
      fail($sformatf("lane %0d class %0d: a resend held past the budget started", lane, budgeted));
    if (given_up_total[lane] == 0) fail($sformatf("lane %0d class %0d: the held cell did not expire", lane, budgeted));
    set_timeout(lane, 5000);
  end

  // the requests were queued in the order of each class's first NACK, and go oldest first
  for (int c = 0; c < classes; c++)
    for (int d = 0; d < classes; d++)
      if (resend_count[lane][c] != resent[c] && resend_count[lane][d] != resent[d] &&
          nack_at[key(lane, c, nacks[c])] < nack_at[key(lane, d, nacks[d])] &&
          resend_at[key(lane, c, resent[c])] > resend_at[key(lane, d, resent[d])])
        fail($sformatf("lane %0d: resend of class %0d, first NACKed at cycle %0d, went after that of class %0d, first NACKed at %0d",
                       lane, c, nack_at[key(lane, c, nacks[c])], d, nack_at[key(lane, d, nacks[d])]));

  // a NACK that the port may have taken after the resend started can draw another
  for (int c = 0; c < classes; c++) begin
    int late;
    longint first_resend;
    if (resend_count[lane][c] == resent[c]) continue;
    first_resend = resend_at[key(lane, c, resent[c])];
    late = 0;
    for (int i = nacks[c]; i < nack_count[lane][c]; i++)
      if (nack_at[key(lane, c, i)] >= first_resend - 20) late++;
    if (resend_count[lane][c] - resent[c] > 1 + late)
      fail($sformatf("lane %0d class %0d: %0d resends of one lost cell NACKed %0d times, %0d of them after the resend started",
                     lane, c, resend_count[lane][c] - resent[c], nack_count[lane][c] - nacks[c], late));
  end
endtask

// Eight classes each lose the first of two cells while video cells hold the
// lane, so the resend queue fills in the order of the first NACKs. The far
// end holds back every repeat until the video stream has run out, then sends
// one receive cell whose only NACK repeats that of the class queued last and
// which ends at an offset from the first resend's expected start. The first
// pick frees a queue position, so around it the repeat finds room and must
// still be refused. The offsets put the repeat's enqueue on every cycle
// around that pick.
task automatic last_position_repeat(int lane, int offset);
  int video;
  int sent [CLASSES];
  int nacks [CLASSES];
  int resent [CLASSES];
  int first;
  int last;
  int repeats;
  int left;
  bit all_nacked;
  longint last_start;
  longint expected;
  longint deadline;

  video = CLASSES - 1;
  deadline = cycle + 5000;
  $display("INFO lane %0d: repeated NACK for the last queued resend %0d cycles before the first resend's expected start, from cycle %0d",
           lane, offset, cycle);

  // the class cells reach the far end late, behind the video stream
  fe_delay[lane] = 220;
  for (int c = 0; c < video; c++) begin
    sent[c] = first_count[lane][c];
    nacks[c] = nack_count[lane][c];
    resent[c] = resend_count[lane][c];
    fe_lose_new[lane][c] = 1;
    fe_repeat_off[lane][c] = 1;
    hub.send(lane, c);
    hub.send(lane, c);
  end
  for (int c = 0; c < video; c++)
    while (first_count[lane][c] != sent[c] + 2 && cycle < deadline) @(posedge core_clk);
  fe_delay[lane] = 20;
  hub_weight[lane][video] = 1;

  do begin
    @(posedge core_clk);
    all_nacked = 1;
    for (int c = 0; c < video; c++)
      if (nack_count[lane][c] == nacks[c]) all_nacked = 0;
  end while (!all_nacked && cycle < deadline);
  for (int c = 0; c < video; c++)
    if (nack_count[lane][c] != nacks[c] + 1 || resend_count[lane][c] != resent[c]) begin
      fail($sformatf("lane %0d class %0d: %0d NACKs and %0d resends while video cells held the lane, expected 1 and 0 (offset %0d)",
                     lane, c, nack_count[lane][c] - nacks[c], resend_count[lane][c] - resent[c], offset));
      hub_weight[lane][video] = 0;
      for (int d = 0; d < video; d++) fe_repeat_off[lane][d] = 0;
      return;
    end
  first = 0;
  last = 0;
  for (int c = 1; c < video; c++) begin
    if (nack_at[key(lane, c, nacks[c])] < nack_at[key(lane, first, nacks[first])]) first = c;
    if (nack_at[key(lane, c, nacks[c])] > nack_at[key(lane, last, nacks[last])]) last = c;
  end

  // the far end may repeat 256 cycles after the last class's NACK was built
  while (cycle < nack_at[key(lane, last, nacks[last])] + 256 && cycle < deadline) @(posedge core_clk);
  fe_rx_on[lane] = 0;
  while (fe_rx_pos[lane] >= 0 && cycle < deadline) @(posedge core_clk);
  hub_weight[lane][video] = 0;
  last_start = last_start_cycle[lane];
  while (last_start_cycle[lane] == last_start && cycle < deadline) @(posedge core_clk);
  left = hub_count(lane * CLASSES + video);
  if (left < 6) begin
    fail($sformatf("lane %0d: only %0d video cells left to hold the resends (offset %0d)", lane, left, offset));
    fe_rx_on[lane] = 1;
    for (int c = 0; c < video; c++) fe_repeat_off[lane][c] = 0;
    return;
  end
  expected = last_start_cycle[lane] + 10 * (left + 1);
  while (cycle < expected - offset - 40) @(posedge core_clk);
  repeats = nack_count[lane][last];
  fe_repeat_off[lane][last] = 0;
  fe_manual_cells[lane] = 1;

  for (int c = 0; c < video; c++)
    while (delivered_next[lane][c] != sent[c] + 2 && cycle < deadline) @(posedge core_clk);
  for (int c = 0; c < video; c++) fe_repeat_off[lane][c] = 0;
  fe_rx_on[lane] = 1;

  if (nack_count[lane][last] != repeats + 1)
    fail($sformatf("lane %0d class %0d: the repeated NACK was not taken (offset %0d)", lane, last, offset));
  if (resend_count[lane][first] == resent[first])
    fail($sformatf("lane %0d class %0d: no resend (offset %0d)", lane, first, offset));
  else if (resend_at[key(lane, first, resent[first])] != expected)
    fail($sformatf("lane %0d class %0d: first resend started at cycle %0d, %0d after the slot of the last video cell (offset %0d)",
                   lane, first, resend_at[key(lane, first, resent[first])],
                   resend_at[key(lane, first, resent[first])] - expected + 10, offset));
  for (int c = 0; c < video; c++) begin
    if (delivered_next[lane][c] != sent[c] + 2)
      fail($sformatf("lane %0d class %0d: lost cell not delivered (offset %0d)", lane, c, offset));
    if (resend_count[lane][c] - resent[c] != 1)
      fail($sformatf("lane %0d class %0d: %0d resends of one lost cell, whose NACK was repeated while its resend was queued (offset %0d)",
                     lane, c, resend_count[lane][c] - resent[c], offset));
  end
  wait_cycles(100);
endtask

// on every lane one class at 90 % at the longest round trip, with a sparse
// video stream on a dense map
task automatic test_dominant_class();
  for (int p = 0; p < PORTS; p++) begin
    fe_delay[p] = 110;
    set_video_classes(p, 1 << (CLASSES - 1));
    set_map(p, 64'hFFFF_FFFF_FFFF_FFC0);
    hub_weight[p][2] = 18;
    hub_weight[p][0] = 1;
    hub_weight[p][CLASSES - 1] = 1;
    hub_backlog[p] = 16;
    slot_check_on[p] = 1;
  end
  check_lane_rate = 1;
  hub_on = 1;
  wait_cycles(12000);
  drain(8000);
  check_counters();
  for (int p = 0; p < PORTS; p++)
    if (first_count[p][CLASSES - 1] < 5) fail($sformatf("lane %0d: the sparse video stream sent fewer than 5 cells", p));
  latency_probe(4);
endtask

// video map rewrites on lanes 2 and 3 in mid-traffic: a low word alone, a
// commit, and a commit withdrawn by a low-word write
task automatic map_rewrite();
  logic [31:0] value;
  // isolated video slots at uneven spacing, so that the data cells between them give away the slot pointer
  logic [63:0] first_map = 64'h0010_0402_0204_1089;
  logic [63:0] second_map = 64'h2004_0100_8081_0422;
  logic [63:0] third_map = 64'h0800_8010_0402_0204;
  int locked;

  for (int p = 2; p < 4; p++) begin
    set_video_classes(p, 1 << (CLASSES - 1));
    set_map(p, first_map);
    hub_weight[p][0] = 1;
    hub_weight[p][CLASSES - 1] = 1;
    hub_backlog[p] = 24;
    fe_delay[p] = 40;
  end
  for (int p = 0; p < PORTS; p++) slot_check_on[p] = 1;
  check_lane_rate = 1;
  hub_on = 1;

  // lock onto the slot pointer of lanes 2 and 3
  locked = 0;
  for (int t = 0; t < 60 && !locked; t++) begin
    wait_cycles(100);
    locked = $countones(slot_candidates[2]) == 1 && $countones(slot_candidates[3]) == 1;
  end
  if (!locked) fail("slot pointer of lanes 2 and 3 not found from the video cells");

  // a low word alone changes nothing for two frames
  for (int p = 2; p < 4; p++) reg_write(port_reg(p, MAP_LO), second_map[31:0]);
  wait_cycles(1400);
  for (int p = 2; p < 4; p++) begin
    expect_reg(port_reg(p, MAP_ACT_LO), first_map[31:0], '1, "MAP_ACT_LO after a low-word write");
    expect_reg(port_reg(p, STATUS), 0, 32'h1_0000, "STATUS map commit pending after a low-word write");
  end

  // the high word commits at the next frame
  for (int p = 2; p < 4; p++) begin
    map_next[p] = second_map;
    map_commit_lo[p] = cycle;
    map_withdrawn[p] = 0;
    map_change_pending[p] = 1;
    reg_write(port_reg(p, MAP_HI), second_map[63:32], 4'hF, p - 2);
    map_commit_hi[p] = axil.write_done_cycle + 8;
  end
  wait_cycles(1500);
  for (int p = 2; p < 4; p++) begin
    if (map_frames_new[p] == 0) fail($sformatf("lane %0d: the committed video map never took effect", p));
    expect_reg(port_reg(p, MAP_ACT_LO), second_map[31:0], '1, "MAP_ACT_LO after the commit");
    expect_reg(port_reg(p, MAP_ACT_HI), second_map[63:32], '1, "MAP_ACT_HI after the commit");
  end

  // a commit withdrawn by a low-word write early in a frame
  for (int p = 2; p < 4; p++) begin
    int slot;
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      slot = -1;
      for (int s = 0; s < 64; s++) if (slot_candidates[p][s]) slot = s;
      waited++;
    end while (!(slot >= 2 && slot <= 6 && $countones(slot_candidates[p]) == 1) && waited < 2000);
    map_next[p] = {third_map[63:32], second_map[31:0]};
    map_commit_lo[p] = cycle;
    map_withdrawn[p] = 0;
    map_change_pending[p] = 1;
    reg_write(port_reg(p, MAP_HI), third_map[63:32]);
    map_commit_hi[p] = axil.write_done_cycle + 8;
    map_withdraw_lo[p] = cycle;
    reg_write(port_reg(p, MAP_LO), second_map[31:0]);
    map_withdraw_hi[p] = axil.write_done_cycle + 8;
    map_withdrawn[p] = 1;
    expect_reg(port_reg(p, STATUS), 0, 32'h1_0000, "STATUS map commit pending after a withdrawal");
  end
  wait_cycles(1500);
  for (int p = 2; p < 4; p++) begin
    expect_reg(port_reg(p, MAP_ACT_HI), second_map[63:32], '1, "MAP_ACT_HI after a withdrawn commit");
    if (map_change_pending[p]) fail($sformatf("lane %0d: withdrawn map change still pending in the bench", p));
  end

  drain(8000);
  for (int p = 2; p < 4; p++)
    if (video_slot_hits[p] == 0) fail($sformatf("lane %0d: no video cell went out while one was waiting", p));
endtask

// CRC errors, NACK-bearing and cut cells among them, with expiry and stale
// acknowledgments on lanes 0 to 2; an ACK between a NACK and its resend on lane 3
task automatic test_crc_expiry();
  for (int p = 0; p < 3; p++) begin
    set_budget(p, 3, 20);
    for (int c = 0; c < CLASSES; c++) hub_weight[p][c] = 1;
    hub_weight[p][3] = 4;
    fe_crc_permille[p] = 40;
    fe_loss_permille[p] = 20;
    fe_stale_acks[p] = 1;
    fe_cut_permille[p] = 40;
    fe_long_permille[p] = 40;
    hub_backlog[p] = 8;
    for (int c = 0; c < CLASSES; c++) fe_corrupt_nack[p][c] = 2;
  end
  fe_cut_permille[3] = 10;

  set_timeout(3, 350);
  set_video_classes(3, 1 << (CLASSES - 1));
  set_map(3, '1);
  fe_delay[3] = 100;
  hub_on = 1;

  fork
    // a lost cell whose NACK-bearing receive cells all fail their CRC expires
    for (int k = 0; k < 6; k++) begin
      int given;
      int lane;
      longint deadline;
      lane = k % 3;
      given = given_up_total[lane];
      wait_cycles(150);
      fe_lose_new[lane][3] = 1;
      fe_corrupt_nack[lane][3] = 4;
      hub.send(lane, 3);
      hub.send(lane, 3);
      deadline = cycle + 3000;
      while (given_up_total[lane] == given && cycle < deadline) @(posedge core_clk);
    end

    // the first NACK is corrupted, the timeout resend delivers the cell,
    // the repeated NACK is held behind video cells until the ACK arrives
    for (int k = 0; k < 3; k++) begin
      int resent;
      int sent;
      resent = resends[3];
      sent = first_count[3][1];
      fe_lose_new[3][1] = 1;
      fe_corrupt_nack[3][1] = 1;
      hub.send(3, 1);
      hub.send(3, 1);
      while (!(resends[3] > resent)) @(posedge core_clk);
      for (int i = 0; i < 20; i++) hub.send(3, CLASSES - 1);
      while (!(delivered_next[3][1] == sent + 2)) @(posedge core_clk);
      wait_cycles(600);
    end
  join
  hub_on = 0;
  wait_cycles(2000);
  drain(10000);
  nacks_exact = 0;
  check_counters();
  if (ack_before_resend == 0) fail("no acknowledgment arrived between a NACK and its resend");
  for (int p = 0; p < 3; p++) begin
    if (given_up_total[p] == 0) fail($sformatf("lane %0d: no cell expired", p));
    if (rx_cuts[p] == 0) fail($sformatf("lane %0d: no receive cell was cut short", p));
    if (rx_cuts_last[p] == 0) fail($sformatf("lane %0d: no receive cell was cut in place of its last byte", p));
  end
  latency_probe(5);
endtask

// lost last cells recovered by the timeout: the last of a burst on lane 1, a
// single cell with a budget and a lost last acknowledgment on lane 2, and
// timeouts meeting acknowledgments and starts on lane 0, where the last cell
// of a burst is lost once the lane is quiet; on lane 3 restart syncs that no
// echo answers run SYNCS past its lower segment
task automatic test_lost_last();
  set_timeout(3, 60);
  fe_stop_acks[3] = 1;
  for (int c = 0; c < CLASSES; c++) hub.send(3, c);
  set_budget(2, 4, 100);
  set_timeout(0, 90);
  set_budget(0, 2, 12);
  hub_weight[0][2] = 1;
  hub_weight[0][5] = 1;
  hub_backlog[0] = 3;
  fe_delay[0] = 60;
  fe_loss_permille[0] = 10;
  hub_on = 1;

  fork
    // lost last cell of a burst, recovered by the timeout
    for (int k = 0; k < 4; k++) begin
      int sent;
      sent = first_count[1][2];
      for (int i = 0; i < 4; i++) hub.send(1, 2);
      while (!(first_count[1][2] == sent + 4)) @(posedge core_clk);
      fe_lose_new[1][2] = 1;
      hub.send(1, 2);
      while (!(delivered_next[1][2] == sent + 5)) @(posedge core_clk);
      if (timer_gap[1][2] < 600 || timer_gap[1][2] > 640)
        fail($sformatf("lane 1: timeout resend %0d cycles after its base last moved, TIMEOUT is 600", timer_gap[1][2]));
      wait_cycles(200);
    end

    // the receive cell with a class's last acknowledgment fails its CRC; the
    // timeout resend is a duplicate that makes the far end acknowledge again
    for (int k = 0; k < 2; k++) begin
      int sent;
      longint deadline;
      sent = first_count[2][6];
      for (int i = 0; i < 3; i++) hub.send(2, 6);
      while (delivered_next[2][6] != sent + 3) @(posedge core_clk);
      fe_corrupt_ack[2][6] = 1;
      deadline = cycle + 1200;
      while ((fe_corrupt_ack[2][6] != 0 || base_mirror[2][6] != next_seq[2][6]) && cycle < deadline) @(posedge core_clk);
      if (fe_corrupt_ack[2][6] != 0) fail("lane 2: no acknowledgment of class 6 was there to corrupt");
      else if (base_mirror[2][6] != next_seq[2][6])
        fail("lane 2: class 6 did not recover a lost last acknowledgment within twice TIMEOUT");
      wait_cycles(100);
    end

    // a single corrupted cell with no later cell, within its budget
    for (int k = 0; k < 3; k++) begin
      int sent;
      sent = first_count[2][4];
      fe_lose_new[2][4] = 1;
      hub.send(2, 4);
      while (!(delivered_next[2][4] == sent + 1)) @(posedge core_clk);
      if (given_up_total[2] != 0) fail("lane 2: a lost single cell was given up instead of resent on timeout");
      // the first cell follows the restart, whose waiting time the timer keeps
      if (k > 0 && (timer_gap[2][4] < 590 || timer_gap[2][4] > 640))
        fail($sformatf("lane 2: timeout resend %0d cycles after its cell first started, TIMEOUT is 600", timer_gap[2][4]));
      wait_cycles(100);
    end

    // every class of lane 3 repeats its restart sync each TIMEOUT
    begin
      while (syncs[3] < 2100 && cycle < 40000) @(posedge core_clk);
      $display("INFO lane 3: %0d restart syncs by cycle %0d", syncs[3], cycle);
      if (syncs[3] < 2100) fail($sformatf("lane 3: only %0d restart syncs by cycle 40000", syncs[3]));
      fe_stop_acks[3] = 0;
      set_timeout(3, 600);
    end
  join
  hub_on = 0;
  drain(10000);

  // lost last cell of a class without a budget on the quiet lane 0
  for (int k = 0; k < 2; k++) begin
    int sent;
    longint deadline;
    sent = first_count[0][3];
    hub.send(0, 3);
    hub.send(0, 3);
    deadline = cycle + 2000;
    while (first_count[0][3] != sent + 2 && cycle < deadline) @(posedge core_clk);
    fe_lose_new[0][3] = 1;
    hub.send(0, 3);
    while (delivered_next[0][3] != sent + 3 && cycle < deadline) @(posedge core_clk);
    if (delivered_next[0][3] != sent + 3)
      fail("lane 0: the lost last cell of class 3 was not resent within 2000 cycles");
    else if (timer_gap[0][3] < 90 || timer_gap[0][3] > 130)
      fail($sformatf("lane 0: timeout resend %0d cycles after its base last moved, TIMEOUT is 90", timer_gap[0][3]));
    wait_cycles(200);
  end
  drain(3000);
  nacks_exact = 0;
  check_counters();
  latency_probe(5);
endtask

// lane 0 stops acknowledging while lanes 1 to 3 run at full rate
task automatic test_stalled_port();
  all_classes_weight(1);
  for (int p = 0; p < PORTS; p++) begin
    set_video_classes(p, 0);
    fe_delay[p] = 60;
  end
  hub_backlog[0] = 40;
  check_lane_rate = 1;
  up_exact = 0;
  for (int p = 0; p < PORTS; p++) fe_up_permille[p] = 900;
  hub_on = 1;
  wait_cycles(1500);
  fe_stop_acks[0] = 1;
  up_ready_permille = 80;
  for (int p = 0; p < PORTS; p++) port_ready_fell[p] = 0;
  wait_cycles(6000);
  if (!port_ready_fell[0]) fail("hub_in_port_ready[0] never fell with lane 0 unacknowledged");
  for (int p = 1; p < PORTS; p++)
    if (port_ready_fell[p]) fail($sformatf("hub_in_port_ready[%0d] fell while only lane 0 was stalled", p));
  fe_stop_acks[0] = 0;
  hub_backlog[0] = 12;
  up_ready_permille = 1000;
  wait_cycles(2000);
  if (up_drops[0] + up_drops[1] + up_drops[2] + up_drops[3] == 0) fail("the upstream buffer never refused a cell");
  drain(10000);
  check_counters();
  latency_probe(2);
endtask

// each reset alone in mid-traffic and mid-cell
task automatic test_resets();
  logic [31:0] value;
  logic [31:0] scratch_old = 32'h1234_5678;
  logic [31:0] scratch_new = 32'hCAFE_F00D;

  reg_write(SCRATCH, scratch_old);
  set_timeout(1, 900);
  all_classes_weight(1);
  for (int p = 0; p < PORTS; p++) begin
    fe_up_permille[p] = 500;
    fe_loss_permille[p] = 5;
  end
  hub_on = 1;
  wait_cycles(2000);

  // slave reset with a write in flight
  crc_exact = 0;
  acks_exact = 0;
  nacks_exact = 0;
  up_exact = 0;
  fork
    reg_write(SCRATCH, scratch_new, 4'hF, 1);
    begin
      @(posedge axil_clk);
      @(negedge axil_clk);
      axil_rst_n = 0;
      repeat (5) @(posedge axil_clk);
    end
  join
  if (!axil.aborted) fail("the slave reset met no write in flight");

  // the read is offered in the first cycle after the slave's reset ends
  @(negedge axil_clk);
  axil_rst_n = 1;
  axil.read(12'(SCRATCH), value, 1);
  if (value !== scratch_old && value !== scratch_new)
    fail($sformatf("SCRATCH reads %08h after a slave reset during its write", value));
  expect_reg(port_reg(1, TIMEOUT), 900, 32'hFFFF, "TIMEOUT after a slave reset");
  wait_cycles(1000);

  // each receive lane reset in mid-cell, a cell with a payload starting in the
  // first cycle after the lane's reset ends, which must reach the hub
  up_exact = 1;
  for (int n = 0; n < 4; n++) begin
    while (!(fe_rx_pos[n] >= 15 && fe_rx_pos[n] <= 25)) @(posedge core_clk);
    @(negedge rx_clk[n]);
    rx_rst_n[n] = 0;
    repeat (6) @(posedge rx_clk[n]);
    fe_start_on_release[n] = 1;
    @(negedge rx_clk[n]);
    rx_rst_n[n] = 1;
    wait_cycles(600);
  end

  // core reset in mid-cell, a hub cell and an access waiting at its end
  up_exact = 0;
  while (!(fe_tx_words[0] >= 3 && fe_tx_words[0] <= 6)) @(posedge core_clk);
  #(core_period / 4.0);
  core_rst_n = 0;
  core_reset_begin();
  wait_cycles(30);
  hub.send(2, 1);
  fork
    expect_reg(port_reg(0, TIMEOUT), 600, 32'hFFFF, "TIMEOUT right after a core reset");
    begin
      @(negedge core_clk);
      core_rst_n = 1;
      core_reset_end();
    end
  join
  for (int p = 0; p < PORTS; p++) begin
    video_classes[p] = 1;
    for (int c = 0; c < CLASSES; c++) budget[p][c] = 0;
  end
  wait_cycles(4000);

  drain(10000);
  clear_counters();
  crc_exact = 1;
  acks_exact = 1;
  nacks_exact = 1;
  up_exact = 1;
  for (int p = 0; p < PORTS; p++) begin
    fe_up_permille[p] = 300;
    fe_loss_permille[p] = 5;
  end
  hub_on = 1;
  wait_cycles(2500);
  drain(8000);
  check_counters();
  latency_probe(3);
endtask

// receive cells with a bad CRC, timed so that their count lands near an access
task automatic crc_error_near(int port, int offset, output longint event_cycle);
  fe_manual_corrupt[port] = 1;
  fe_manual_cells[port] = 1;
  while (!(fe_rx_pos[port] == 0)) @(posedge core_clk);
  event_cycle = cycle + int'(40.0 * rx_period[port] / core_period) + offset;
endtask

task automatic counter_sweep(string what, int mode);
  logic [31:0] value;
  int previous;
  int first;
  int last;
  previous = -1;
  for (int offset = -24; offset <= 24; offset += 3) begin
    longint event_cycle;
    int expected_low;
    reg_write(port_reg(1, CRC_ERRORS), 0);
    crc_error_near(1, 0, event_cycle);
    while (cycle < event_cycle + offset) @(posedge core_clk);
    case (mode)
      0: reg_write(port_reg(1, CRC_ERRORS), 0);
      1: reg_write(COMMAND, 32'h2);
      default: reg_read(port_reg(1, CRC_ERRORS), value);
    endcase
    wait_cycles(120);
    if (mode < 2) reg_read(port_reg(1, CRC_ERRORS), value);
    else begin
      logic [31:0] settled_value;
      reg_read(port_reg(1, CRC_ERRORS), settled_value);
      if (settled_value != 1) fail($sformatf("%s: CRC_ERRORS is %0d after one error, read while counting", what, settled_value));
    end
    if (value > 1) fail($sformatf("%s at offset %0d: CRC_ERRORS reads %0d for one error", what, offset, value));
    if (offset == -24) first = value;
    last = value;
    if (previous >= 0 && ((mode < 2 && value > previous) || (mode == 2 && value < previous)))
      fail($sformatf("%s at offset %0d: count %0d after %0d at an earlier offset", what, offset, value, previous));
    previous = value;
  end
  if (mode < 2 && (first != 1 || last != 0))
    fail($sformatf("%s: an error well after the clear was lost or one well before it survived (%0d, %0d)", what, first, last));
  if (mode == 2 && (first != 0 || last != 1))
    fail($sformatf("%s: reads well before and after the error gave %0d and %0d", what, first, last));
endtask

// every register's reset value and access type, and counters meeting accesses
task automatic test_registers();
  logic [31:0] value;
  int unmapped [] = '{'h00C, 'h034, 'h0FC, 'h11C, 'h160, 'h1A0, 'h1FC, 'h500, 'hFFC};

  // reset values
  expect_reg(ID, 32'h4C52_0100 | CLASSES, '1, "ID");
  expect_reg(SCRATCH, 0, '1, "SCRATCH");
  expect_reg(HUB_STATUS, 32'hF, 32'hF, "HUB_STATUS");
  expect_reg(COMMAND, 0, '1, "COMMAND");
  for (int n = 0; n < 4; n++) begin
    expect_reg(HUB_DROPS + 4 * n, 0, '1, "HUB_DROPS");
    expect_reg(UP_DROPS + 4 * n, 0, '1, "UP_DROPS");
  end
  for (int p = 0; p < PORTS; p++) begin
    expect_reg(port_reg(p, MAP_LO), 0, '1, "MAP_LO");
    expect_reg(port_reg(p, MAP_HI), 0, '1, "MAP_HI");
    expect_reg(port_reg(p, MAP_ACT_LO), 0, '1, "MAP_ACT_LO");
    expect_reg(port_reg(p, MAP_ACT_HI), 0, '1, "MAP_ACT_HI");
    expect_reg(port_reg(p, VIDEO_CLASSES), 1, '1, "VIDEO_CLASSES");
    expect_reg(port_reg(p, TIMEOUT), 600, 32'hFFFF, "TIMEOUT");
    expect_reg(port_reg(p, STATUS), (1 << CLASSES) - 1, 32'h1_0000 | ((1 << CLASSES) - 1), "STATUS");
    for (int c = 0; c < 10; c++) expect_reg(port_reg(p, BUDGET + 4 * c), 0, 32'hFF, "BUDGET");
    for (int r = 'h80; r <= 'h9C; r += 4) expect_reg(port_reg(p, r), 0, '1, "counter");
  end
  foreach (unmapped[i]) expect_reg(unmapped[i], 0, '1, "unmapped address");

  // read-write, strobes, read-only, write-only and unmapped writes
  reg_write(SCRATCH, 32'hA5A5_5A5A);
  expect_reg(SCRATCH, 32'hA5A5_5A5A, '1, "SCRATCH");
  reg_write(SCRATCH, 32'h1122_3344, 4'b0101);
  expect_reg(SCRATCH, 32'hA522_5A44, '1, "SCRATCH after a strobed write");
  reg_write(SCRATCH + 2, 32'h0F0F_0F0F, 4'b1000);
  expect_reg(SCRATCH, 32'h0F22_5A44, '1, "SCRATCH written at an unaligned address");
  reg_write(ID, 32'hFFFF_FFFF);
  expect_reg(ID, 32'h4C52_0100 | CLASSES, '1, "ID after a write");
  reg_write(HUB_STATUS, 32'h0);
  expect_reg(HUB_STATUS, 32'hF, 32'hF, "HUB_STATUS after a write");
  reg_write(COMMAND, 32'h0);
  expect_reg(COMMAND, 0, '1, "COMMAND");
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hFFFF_FFFF);
    expect_reg(unmapped[i], 0, '1, "unmapped address after a write");
  end
  for (int p = 0; p < PORTS; p++) begin
    reg_write(port_reg(p, VIDEO_CLASSES), 32'hFFFF_FFFF);
    expect_reg(port_reg(p, VIDEO_CLASSES), (1 << CLASSES) - 1, '1, "VIDEO_CLASSES");
    reg_write(port_reg(p, VIDEO_CLASSES), 32'h1);
    reg_write(port_reg(p, TIMEOUT), 32'h1234_ABCD);
    expect_reg(port_reg(p, TIMEOUT), 32'hABCD, 32'hFFFF, "TIMEOUT");
    reg_write(port_reg(p, TIMEOUT), 32'h0000_0100, 4'b0010);
    expect_reg(port_reg(p, TIMEOUT), 32'h01CD, 32'hFFFF, "TIMEOUT after a strobed write");
    reg_write(port_reg(p, TIMEOUT), 600);
    for (int c = 0; c < 10; c++) begin
      reg_write(port_reg(p, BUDGET + 4 * c), 32'hFFFF_FF00 | (c + 16 * p + 1));
      expect_reg(port_reg(p, BUDGET + 4 * c), c < CLASSES ? (c + 16 * p + 1) : 0, 32'hFF, "BUDGET");
      reg_write(port_reg(p, BUDGET + 4 * c), 0);
    end
    // budgets above 253 ticks are held at 253
    reg_write(port_reg(p, BUDGET + 4), 254);
    expect_reg(port_reg(p, BUDGET + 4), 253, 32'hFF, "BUDGET written 254");
    reg_write(port_reg(p, BUDGET + 4), 255);
    expect_reg(port_reg(p, BUDGET + 4), 253, 32'hFF, "BUDGET written 255");
    reg_write(port_reg(p, BUDGET + 4), 253);
    expect_reg(port_reg(p, BUDGET + 4), 253, 32'hFF, "BUDGET written 253");
    reg_write(port_reg(p, BUDGET + 4), 0);
    reg_write(port_reg(p, MAP_ACT_LO), 32'hFFFF_FFFF);
    reg_write(port_reg(p, MAP_ACT_HI), 32'hFFFF_FFFF);
    reg_write(port_reg(p, STATUS), 32'h0);
    expect_reg(port_reg(p, MAP_ACT_LO), 0, '1, "MAP_ACT_LO after a write");
    expect_reg(port_reg(p, MAP_ACT_HI), 0, '1, "MAP_ACT_HI after a write");
    expect_reg(port_reg(p, STATUS), (1 << CLASSES) - 1, (1 << CLASSES) - 1, "STATUS after a write");
    reg_write(port_reg(p, MAP_LO), 32'h1357_9BDF);
    expect_reg(port_reg(p, MAP_LO), 32'h1357_9BDF, '1, "MAP_LO");
    expect_reg(port_reg(p, MAP_ACT_LO), 0, '1, "MAP_ACT_LO before the commit");
    set_map(p, {32'h2468_ACE0, 32'h1357_9BDF});
    expect_reg(port_reg(p, MAP_HI), 32'h2468_ACE0, '1, "MAP_HI");
    expect_reg(port_reg(p, STATUS), 0, 32'h1_0000, "STATUS commit pending after the map took effect");
  end

  // write and read of one register in one cycle
  axil.write_and_read(12'(SCRATCH), 32'h7777_0001, 12'(SCRATCH), value);
  if (value !== 32'h7777_0001) fail($sformatf("read in the cycle of a write returns %08h", value));
  axil.write_and_read(12'(port_reg(2, TIMEOUT)), 32'd777, 12'(port_reg(2, TIMEOUT)), value);
  if (value[15:0] !== 16'd777) fail($sformatf("TIMEOUT read in the cycle of its write returns %0d", value[15:0]));

  // counters count exactly, then clears, commands and reads meet counting
  for (int p = 0; p < PORTS; p++) fe_rx_on[p] = 0;
  wait_cycles(200);
  for (int k = 0; k < 3; k++) begin
    longint event_cycle;
    crc_error_near(1, 0, event_cycle);
    wait_cycles(80);
  end
  wait_cycles(100);
  expect_reg(port_reg(1, CRC_ERRORS), 3, '1, "CRC_ERRORS after three bad cells");
  expect_reg(port_reg(0, CRC_ERRORS), 0, '1, "CRC_ERRORS of another port");
  axil.write_and_read(12'(port_reg(1, CRC_ERRORS)), 32'hFFFF_FFFF, 12'(port_reg(1, CRC_ERRORS)), value);
  if (value !== 0) fail($sformatf("CRC_ERRORS read in the cycle of its clear returns %0d", value));
  counter_sweep("clear-on-write", 0);
  counter_sweep("COMMAND", 1);
  counter_sweep("read while counting", 2);

  // commands clear their own port only, and bit 4 the block counters only
  reg_write(COMMAND, 32'hF);
  for (int p = 0; p < PORTS; p++) begin
    longint event_cycle;
    hub.send(p, CLASSES);
    crc_error_near(p, 0, event_cycle);
  end
  wait_cycles(200);
  reg_write(COMMAND, 32'h10);
  for (int p = 0; p < PORTS; p++) begin
    expect_reg(HUB_DROPS + 4 * p, 0, '1, "HUB_DROPS after COMMAND bit 4");
    expect_reg(port_reg(p, CRC_ERRORS), 1, '1, "CRC_ERRORS after COMMAND bit 4");
  end
  reg_write(COMMAND, 32'h4);
  expect_reg(port_reg(2, CRC_ERRORS), 0, '1, "CRC_ERRORS after COMMAND bit 2");
  expect_reg(port_reg(3, CRC_ERRORS), 1, '1, "CRC_ERRORS of port 3 after COMMAND bit 2");
  for (int p = 0; p < PORTS; p++) hub.send(p, CLASSES);
  wait_cycles(100);
  expect_reg(HUB_DROPS + 4 * 3, 1, '1, "HUB_DROPS after a cell of an invalid class");
  for (int p = 0; p < PORTS; p++) fe_rx_on[p] = 1;

  // traffic, video map rewrites, and counters checked against the lanes
  clear_counters();
  for (int p = 0; p < 2; p++) begin
    set_video_classes(p, 1);
    map_active[p] = {32'h2468_ACE0, 32'h1357_9BDF};
    slot_check_on[p] = 1;
    for (int c = 0; c < 3; c++) hub_weight[p][c] = 1;
  end
  map_rewrite();
  check_counters();
endtask

// an outage on each lane in turn pushes a budgeted class a whole window
// ahead; other budgeted classes lose cells at random
function automatic bit window_expired(int port, int cls);
  return mod64(next_seq[port][cls] - base_mirror[port][cls]) == 32 &&
         cycle > last_new_start[port][cls] + 16 * budget[port][cls] + 160;
endfunction

task automatic test_outage();
  for (int p = 0; p < PORTS; p++) begin
    set_budget(p, 2, 10);
    set_budget(p, 0, 6);
    set_budget(p, 1, 30);
    set_timeout(p, 200);
    hub_weight[p][2] = 4;
    for (int c = 0; c < 4; c++) hub_weight[p][c] += 1;
    hub_backlog[p] = 40;
    fe_loss_permille[p] = 15;
  end
  check_lane_rate = 1;
  hub_on = 1;
  wait_cycles(1000);

  // class 2 fills its window behind the lower classes at a pace the traffic
  // sets, so the outage lasts 800 cycles and then holds until the window is
  // full and its last cell has expired; only then must the first class 2 cell
  // after the outage be a sync cell a whole window ahead
  for (int p = 0; p < PORTS; p++) begin
    fe_outage_from[p] = cycle;
    fe_outage_to[p] = cycle + 4000;
    wait_cycles(800);
    while (!window_expired(p, 2) && cycle < fe_outage_from[p] + 3000) wait_cycles(10);
    if (!window_expired(p, 2))
      fail($sformatf("lane %0d: class 2 has no expired full window after a %0d-cycle outage (next %0d, base %0d, last new cell at %0d)",
                     p, cycle - fe_outage_from[p], next_seq[p][2], base_mirror[p][2], last_new_start[p][2]));
    $display("INFO lane %0d outage of %0d cycles", p, cycle - fe_outage_from[p]);
    fe_outage_to[p] = cycle;
    wait_cycles(400);
  end
  wait_cycles(1000);
  drain(10000);
  nacks_exact = 0;
  check_counters();
  for (int p = 0; p < PORTS; p++)
    if (far_step32[p] == 0) fail($sformatf("lane %0d: no sync cell moved the far end a whole window", p));
  latency_probe(5);
endtask

// a busy class behind seven one-cell classes
task automatic test_busy_class();
  for (int p = 0; p < PORTS; p++) begin
    set_video_classes(p, 0);
    fe_delay[p] = 110;
    hub_weight[p][CLASSES - 1] = 40;
    for (int c = 0; c < CLASSES - 1; c++) hub_weight[p][c] = 1;
    hub_backlog[p] = 16;
  end
  check_lane_rate = 1;
  hub_on = 1;
  wait_cycles(12000);
  drain(8000);
  check_counters();
  latency_probe(2);
endtask

// A resend of class 3 on lane 0 is held behind video cells while two class 1
// cells wait. The receive lane then goes quiet, the video stream runs out,
// and one receive cell with a stale ack_a of class 3 ends at an offset from
// the resend's expected start. A stale acknowledgment releases nothing, so
// the resend must start in the slot after the last video cell, whatever the
// offset. The offsets put the stale acknowledgment's commit on every cycle
// around the resend's pick.
task automatic stale_ack_episode(int offset);
  int video;
  int sent;
  int ones;
  int nacks;
  int resent;
  longint deadline;
  longint last_start;
  longint expected;
  int left;

  video = CLASSES - 1;
  deadline = cycle + 4000;
  $display("INFO stale acknowledgment %0d cycles before the resend's expected start, from cycle %0d", offset, cycle);
  sent = first_count[0][3];
  ones = first_count[0][1];
  nacks = nack_count[0][3];
  resent = resend_count[0][3];

  // the second of three cells is lost, and its NACK comes behind the video stream
  fe_delay[0] = 150;
  hub.send(0, 3);
  while (first_count[0][3] != sent + 1 && cycle < deadline) @(posedge core_clk);
  fe_lose_new[0][3] = 1;
  hub.send(0, 3);
  hub.send(0, 3);
  while (first_count[0][3] != sent + 3 && cycle < deadline) @(posedge core_clk);
  fe_delay[0] = 20;
  hub_weight[0][video] = 1;
  hub.send(0, 1);
  hub.send(0, 1);
  while (nack_count[0][3] == nacks && cycle < deadline) @(posedge core_clk);

  // at the next video start the cells left give the resend's start
  fe_rx_on[0] = 0;
  hub_weight[0][video] = 0;
  last_start = last_start_cycle[0];
  while (last_start_cycle[0] == last_start && cycle < deadline) @(posedge core_clk);
  left = hub_count(video);
  if (left < 6) begin
    fail($sformatf("lane 0: only %0d video cells left to hold the resend (offset %0d)", left, offset));
    return;
  end
  expected = last_start_cycle[0] + 10 * (left + 1);
  while (cycle < expected - offset - 40) @(posedge core_clk);
  fe_stale_ack_a[0] = 3;
  fe_manual_cells[0] = 1;

  while (resend_count[0][3] == resent && cycle < deadline) @(posedge core_clk);
  fe_stale_ack_a[0] = -1;
  fe_rx_on[0] = 1;
  if (resend_count[0][3] == resent)
    fail($sformatf("lane 0 class 3: no resend (offset %0d)", offset));
  else if (resend_at[key(0, 3, resent)] != expected)
    fail($sformatf("lane 0 class 3: resend started at cycle %0d, %0d after the slot of the last video cell (offset %0d)",
                   resend_at[key(0, 3, resent)], resend_at[key(0, 3, resent)] - expected + 10, offset));
  while ((delivered_next[0][3] != sent + 3 || first_count[0][1] != ones + 2) && cycle < deadline) @(posedge core_clk);
  if (delivered_next[0][3] != sent + 3 || first_count[0][1] != ones + 2)
    fail($sformatf("lane 0: class 3 or class 1 cells not through after the stale acknowledgment (offset %0d)", offset));
  wait_cycles(200);
endtask

task automatic test_stale_ack();
  set_timeout(0, 5000);
  set_video_classes(0, 1 << (CLASSES - 1));
  set_map(0, '1);
  hub_backlog[0] = 12;
  hub_on = 1;

  // every class in use ends its restart first
  hub.send(0, 1);
  hub.send(0, CLASSES - 1);
  drain(3000, 0);
  hub_on = 1;
  for (int offset = 6; offset <= 17; offset++) stale_ack_episode(offset);
  hub_on = 0;
  drain(4000);
  check_counters();
  latency_probe(2);
endtask
