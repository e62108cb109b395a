package llr_tb_pkg;

  localparam int PORTS = 4;
  localparam int CLASSES = llr_pkg::NUM_CLASSES;
  localparam int NONE = 15;
  localparam int READY_CYCLES = 40;
  localparam int ACK_SETTLE_CYCLES = 40;
  localparam int ROOM_LIMIT = CLASSES > 8 ? 40 : 48;
  localparam int QUIET_CYCLES = 512;

  typedef struct {
    longint       arrive;
    longint       start_cycle;
    longint       end_cycle;
    int           epoch;
    logic [31:0]  header;
    logic [255:0] payload;
  } tx_cell_t;

  typedef struct {
    longint at;
    int     port;
    int     cls;
    int     base;
    bit     echo;
  } base_event_t;

  // time base
  longint cycle;
  realtime core_period = 6.666;
  realtime last_core_edge;
  int error_count;
  bit core_in_reset = 1;
  longint core_release_cycle;
  realtime core_release_time;
  int epoch;

  // run controls
  string test_name = "workload";
  int trace_lane = -1;
  bit check_lane_rate;
  bit acks_exact = 1;
  bit nacks_exact = 1;
  bit crc_exact = 1;
  bit up_exact = 1;
  int budget[PORTS][CLASSES];
  int video_classes[PORTS];

  // sender mirror
  int next_seq[PORTS][CLASSES];
  int first_count[PORTS][CLASSES];
  int base_mirror[PORTS][CLASSES];
  bit restart_mirror[PORTS][CLASSES];
  longint echo_cycle[PORTS][CLASSES];
  bit data_seen[PORTS][CLASSES];
  int base_delayed[PORTS][CLASSES];
  bit restart_delayed[PORTS][CLASSES];
  base_event_t base_events[$];
  longint open_since[PORTS][CLASSES];

  // cells by global index, key = (port*CLASSES+class) << 32 | index
  logic [255:0] cell_payload[longint];
  longint cell_first_start[longint];
  int cell_seq[longint];
  int cell_epoch[longint];
  int idx_map[longint];
  int epoch_start[longint];

  // hub side
  // queues are kept in associative arrays with head and tail counts, one
  // queue a key, since arrays of queues lost entries in some builds

  // hub cells taken and not yet started, by port and class
  logic [255:0] hub_payload[longint];
  longint hub_take_at[longint];
  int hub_head[PORTS*CLASSES];
  int hub_tail[PORTS*CLASSES];
  int hub_drops[PORTS];

  // delivery
  int delivered_next[PORTS][CLASSES];
  int delivered_total;
  int given_up_total[PORTS];

  // lane counts since the last clear
  int starts[PORTS];
  int resends[PORTS];
  int syncs[PORTS];
  int crc_errors[PORTS];
  int nacks_expected[PORTS];
  int acks_expected[PORTS];
  int up_cells[PORTS];
  int up_offered[PORTS];
  int up_uncertain[PORTS];
  int up_drops[PORTS];
  int resends_total;

  // lane timing
  longint last_start_cycle[PORTS];
  realtime last_start_time[PORTS];
  bit waited_throughout[PORTS];
  int lane_interval_max;
  int lane_interval_count;

  // retransmit_cycles is the largest latency, in core periods rounded up, from
  // the rx_clk edge that samples the last byte of a good receive cell carrying
  // an accepted NACK to the core_clk edge that puts the resent header on the
  // lane. A NACK counts only with the lane free: no word of a cell on the lane
  // at that rx_clk edge (the last start at least 10 core periods earlier), and
  // the resend of that sequence the next cell to start on the lane.
  bit sample_open[PORTS];
  int sample_class[PORTS];
  int sample_seq[PORTS];
  realtime sample_rx_time[PORTS];
  int latency_max;
  int latency_samples;
  int latency_discarded;
  int phase_bins[8];
  int tick_bins[10];

  // NACKed sequences still waiting for their resend, -1 for none
  int nack_wait_seq[PORTS][CLASSES];
  longint nack_wait_cycle[PORTS][CLASSES];
  longint last_base_move[PORTS][CLASSES];
  longint last_new_start[PORTS][CLASSES];
  int timer_gap[PORTS][CLASSES];
  bit restart_sync_seen[PORTS][CLASSES];
  bit restart_late_reported[PORTS][CLASSES];
  int ack_before_resend;
  int far_step32[PORTS];

  // accepted NACKs and resends by port and class, with their cycles by
  // key(port, class, count)
  int nack_count[PORTS][CLASSES];
  int resend_count[PORTS][CLASSES];
  longint nack_at[longint];
  longint resend_at[longint];

  // ack timing seen by the far end
  int far_ack_latency_max;

  // video slot pointer: bit s of slot_candidates set while slot s can be current
  logic [63:0] slot_candidates[PORTS];
  logic [63:0] map_active[PORTS];
  logic [63:0] map_next[PORTS];
  longint map_commit_lo[PORTS];
  longint map_commit_hi[PORTS];
  longint map_withdraw_lo[PORTS];
  longint map_withdraw_hi[PORTS];
  bit map_change_pending[PORTS];
  bit map_withdrawn[PORTS];
  bit frame_old_ok[PORTS];
  bit frame_new_ok[PORTS];
  bit slot_check_on[PORTS];
  int map_frames_new[PORTS];
  int video_slot_hits[PORTS];

  // good payload cells expected upstream, by lane; one received around a
  // reset is optional, since it may be lost without a count
  logic [255:0] up_payload[longint];
  bit up_optional[longint];
  int up_head[PORTS];
  int up_tail[PORTS];

  // base moves as seen at the receive pins, by port and class
  longint history_at[longint];
  int history_base[longint];
  int history_head[PORTS*CLASSES];
  int history_tail[PORTS*CLASSES];

  function automatic longint entry_key(int queue, int index);
    return (longint'(queue) << 32) | longint'(index);
  endfunction

  function automatic int hub_count(int queue);
    return hub_tail[queue] - hub_head[queue];
  endfunction

  function automatic longint hub_front_take(int queue);
    return hub_take_at[entry_key(queue, hub_head[queue])];
  endfunction

  function automatic void hub_push(int queue, logic [255:0] payload, longint at);
    hub_payload[entry_key(queue, hub_tail[queue])] = payload;
    hub_take_at[entry_key(queue, hub_tail[queue])] = at;
    hub_tail[queue]++;
  endfunction

  function automatic logic [255:0] hub_pop(int queue);
    longint k;
    logic [255:0] value;
    k = entry_key(queue, hub_head[queue]);
    value = hub_payload[k];
    hub_payload.delete(k);
    hub_take_at.delete(k);
    hub_head[queue]++;
    return value;
  endfunction

  function automatic int up_count(int port);
    return up_tail[port] - up_head[port];
  endfunction

  function automatic void up_push(int port, logic [255:0] payload, bit optional);
    up_payload[entry_key(port, up_tail[port])] = payload;
    up_optional[entry_key(port, up_tail[port])] = optional;
    up_tail[port]++;
  endfunction

  function automatic void up_pop(int port);
    up_payload.delete(entry_key(port, up_head[port]));
    up_optional.delete(entry_key(port, up_head[port]));
    up_head[port]++;
  endfunction

  function automatic int up_missing(int port);
    int total;
    total = 0;
    for (int i = up_head[port]; i < up_tail[port]; i++) if (!up_optional[entry_key(port, i)]) total++;
    return total;
  endfunction

  function automatic void history_push(int queue, longint at, int value);
    history_at[entry_key(queue, history_tail[queue])] = at;
    history_base[entry_key(queue, history_tail[queue])] = value;
    history_tail[queue]++;
    if (history_tail[queue] - history_head[queue] > 100) begin
      history_at.delete(entry_key(queue, history_head[queue]));
      history_base.delete(entry_key(queue, history_head[queue]));
      history_head[queue]++;
    end
  endfunction

  function automatic void fail(string msg);
    error_count++;
    $error("cycle %0d: %s", cycle, msg);
  endfunction

  // far-end knobs, one entry a lane
  int fe_delay[PORTS];
  int fe_loss_permille[PORTS];
  int fe_crc_permille[PORTS];
  int fe_up_permille[PORTS];
  bit fe_stop_acks[PORTS];
  bit fe_stale_acks[PORTS];
  bit fe_rx_on[PORTS];
  longint fe_outage_from[PORTS];
  longint fe_outage_to[PORTS];
  int fe_lose_new[PORTS][CLASSES];
  int fe_corrupt_nack[PORTS][CLASSES];
  int fe_corrupt_ack[PORTS][CLASSES];
  bit fe_repeat_off[PORTS][CLASSES];
  int fe_cells_lost[PORTS];
  int fe_manual_cells[PORTS];
  bit fe_manual_corrupt[PORTS];
  int fe_max_idle[PORTS];
  int fe_cut_permille[PORTS];
  int fe_long_permille[PORTS];
  bit fe_payload_next[PORTS];
  int rx_cuts[PORTS];
  int rx_cuts_last[PORTS];
  int fe_rx_pos[PORTS];
  int fe_inbox_count[PORTS];
  int fe_tx_words[PORTS];
  bit fe_start_on_release[PORTS];
  int fe_stale_ack_a[PORTS];

  // hub traffic knobs
  bit hub_on;
  int hub_weight[PORTS][CLASSES];
  int hub_backlog[PORTS];
  int hub_gap_permille = 100;
  int hub_bad_class_permille;
  int up_ready_permille = 1000;

  // every variable starts from a known value, whatever the simulator fills in
  function automatic void init_state();
    cycle = 0;
    core_period = 6.666;
    last_core_edge = 0;
    error_count = 0;
    core_in_reset = 1;
    core_release_cycle = 0;
    core_release_time = 0;
    epoch = 0;
    check_lane_rate = 0;
    acks_exact = 1;
    nacks_exact = 1;
    crc_exact = 1;
    up_exact = 1;
    delivered_total = 0;
    resends_total = 0;
    lane_interval_max = 0;
    lane_interval_count = 0;
    latency_max = 0;
    latency_samples = 0;
    latency_discarded = 0;
    ack_before_resend = 0;
    far_ack_latency_max = 0;
    hub_on = 0;
    hub_gap_permille = 0;
    hub_bad_class_permille = 0;
    up_ready_permille = 1000;
    for (int b = 0; b < 8; b++) phase_bins[b] = 0;
    for (int b = 0; b < 10; b++) tick_bins[b] = 0;
    for (int p = 0; p < PORTS; p++) begin
      video_classes[p] = 1;
      hub_drops[p] = 0;
      given_up_total[p] = 0;
      far_step32[p] = 0;
      starts[p] = 0;
      resends[p] = 0;
      syncs[p] = 0;
      crc_errors[p] = 0;
      nacks_expected[p] = 0;
      acks_expected[p] = 0;
      up_cells[p] = 0;
      up_offered[p] = 0;
      up_uncertain[p] = 0;
      up_drops[p] = 0;
      last_start_cycle[p] = -1;
      last_start_time[p] = 0;
      waited_throughout[p] = 0;
      sample_open[p] = 0;
      sample_class[p] = 0;
      sample_seq[p] = 0;
      sample_rx_time[p] = 0;
      slot_candidates[p] = '1;
      map_active[p] = '0;
      map_next[p] = '0;
      map_commit_lo[p] = 0;
      map_commit_hi[p] = 0;
      map_withdraw_lo[p] = 0;
      map_withdraw_hi[p] = 0;
      map_change_pending[p] = 0;
      map_withdrawn[p] = 0;
      frame_old_ok[p] = 1;
      frame_new_ok[p] = 0;
      slot_check_on[p] = 0;
      map_frames_new[p] = 0;
      video_slot_hits[p] = 0;
      fe_delay[p] = 20;
      fe_loss_permille[p] = 0;
      fe_crc_permille[p] = 0;
      fe_up_permille[p] = 0;
      fe_stop_acks[p] = 0;
      fe_stale_acks[p] = 0;
      fe_rx_on[p] = 1;
      fe_outage_from[p] = -1;
      fe_outage_to[p] = -1;
      fe_cells_lost[p] = 0;
      fe_manual_cells[p] = 0;
      fe_manual_corrupt[p] = 0;
      fe_max_idle[p] = 1;
      fe_cut_permille[p] = 0;
      fe_long_permille[p] = 0;
      fe_payload_next[p] = 0;
      rx_cuts[p] = 0;
      rx_cuts_last[p] = 0;
      fe_rx_pos[p] = -1;
      fe_inbox_count[p] = 0;
      fe_tx_words[p] = 0;
      fe_start_on_release[p] = 0;
      fe_stale_ack_a[p] = -1;
      hub_backlog[p] = 0;
      up_head[p] = 0;
      up_tail[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        hub_head[p*CLASSES+c] = 0;
        hub_tail[p*CLASSES+c] = 0;
        history_head[p*CLASSES+c] = 0;
        history_tail[p*CLASSES+c] = 0;
        budget[p][c] = 0;
        next_seq[p][c] = 0;
        first_count[p][c] = 0;
        base_mirror[p][c] = 0;
        restart_mirror[p][c] = 1;
        echo_cycle[p][c] = -1;
        data_seen[p][c] = 0;
        base_delayed[p][c] = 0;
        restart_delayed[p][c] = 1;
        open_since[p][c] = -1;
        delivered_next[p][c] = 0;
        nack_wait_seq[p][c] = -1;
        nack_wait_cycle[p][c] = 0;
        last_base_move[p][c] = 0;
        last_new_start[p][c] = 0;
        timer_gap[p][c] = -1;
        restart_sync_seen[p][c] = 0;
        restart_late_reported[p][c] = 0;
        fe_lose_new[p][c] = 0;
        fe_corrupt_nack[p][c] = 0;
        fe_corrupt_ack[p][c] = 0;
        fe_repeat_off[p][c] = 0;
        hub_weight[p][c] = 0;
        nack_count[p][c] = 0;
        resend_count[p][c] = 0;
      end
    end
  endfunction

  function automatic longint key(int port, int cls, int index);
    return (longint'(port * CLASSES + cls) << 32) | longint'(index);
  endfunction

  function automatic longint map_key(int port, int cls, int ep, int seq);
    return (longint'(port * CLASSES + cls) << 32) | (longint'(ep) << 6) | longint'(seq);
  endfunction

  function automatic int mod64(int value);
    return ((value % 64) + 64) % 64;
  endfunction

  function automatic logic [31:0] crc32(input logic [7:0] bytes [36]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 36; i++) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] random_payload();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // core reset: the block loses every cell it holds and every class restarts
  function automatic void core_reset_begin();
    core_in_reset = 1;
    epoch++;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        while (hub_count(p*CLASSES+c) > 0) void'(hub_pop(p*CLASSES+c));
        history_head[p*CLASSES+c] = history_tail[p*CLASSES+c];
        next_seq[p][c] = 0;
        base_mirror[p][c] = 0;
        base_delayed[p][c] = 0;
        restart_mirror[p][c] = 1;
        restart_delayed[p][c] = 1;
        open_since[p][c] = -1;
        data_seen[p][c] = 0;
        echo_cycle[p][c] = -1;
        nack_wait_seq[p][c] = -1;
        restart_sync_seen[p][c] = 0;
        restart_late_reported[p][c] = 0;
        last_base_move[p][c] = cycle;
        last_new_start[p][c] = cycle;
        epoch_start[(longint'(p * CLASSES + c) << 32) | longint'(epoch)] = first_count[p][c];
      end
      starts[p] = 0;
      resends[p] = 0;
      syncs[p] = 0;
      crc_errors[p] = 0;
      nacks_expected[p] = 0;
      acks_expected[p] = 0;
      up_cells[p] = 0;
      up_offered[p] = 0;
      up_uncertain[p] = 0;
      up_drops[p] = 0;
      hub_drops[p] = 0;
      rx_cuts[p] = 0;
      sample_open[p] = 0;
      waited_throughout[p] = 0;
      slot_candidates[p] = '1;
      map_active[p] = '0;
      map_change_pending[p] = 0;
    end
    base_events.delete();
  endfunction

  function automatic void core_reset_end();
    core_in_reset = 0;
    core_release_cycle = cycle;
    core_release_time = $realtime;
  endfunction

  function automatic int outstanding(int port);
    int total = 0;
    for (int c = 0; c < CLASSES; c++)
      total += mod64(next_seq[port][c] - base_mirror[port][c]);
    return total;
  endfunction

  // A cell is waiting once its second hub beat is more than READY_CYCLES core
  // cycles old, it has not started, and for more than READY_CYCLES cycles its
  // class has been out of restart with fewer than 32 sequences outstanding and
  // its port has held at most ROOM_LIMIT live cells. Acknowledgments
  // count ACK_SETTLE_CYCLES after the rx_clk edge that sampled the last byte
  // of their receive cell. lane_cycles_per_cell is the largest interval between
  // two consecutive starts of one lane, taken over the intervals in whose every
  // core cycle after the first start some cell of that port was waiting.
  function automatic bit class_open(int port, int cls);
    if (restart_delayed[port][cls]) return 0;
    if (mod64(next_seq[port][cls] - base_delayed[port][cls]) >= 32) return 0;
    if (outstanding(port) > ROOM_LIMIT) return 0;
    return 1;
  endfunction

  // once a cycle: how long each class has had an open window and room
  function automatic void track_open();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++)
        if (!class_open(p, c)) open_since[p][c] = -1;
        else if (open_since[p][c] < 0) open_since[p][c] = cycle;
  endfunction

  // after the quiet time an idle lane starts the restart sync cell of a class
  // with a cell in the block; a busy lane may hold it back, since which
  // classes the port holds depends on the traffic
  function automatic void check_restart_start();
    if (core_in_reset || cycle < core_release_cycle + QUIET_CYCLES + READY_CYCLES) return;
    for (int p = 0; p < PORTS; p++) begin
      if (fe_tx_words[p] != 0 || (last_start_cycle[p] >= 0 && cycle - last_start_cycle[p] <= 40)) continue;
      for (int c = 0; c < CLASSES; c++)
        if (restart_mirror[p][c] && !restart_sync_seen[p][c] && !restart_late_reported[p][c] &&
            hub_count(p*CLASSES+c) != 0 && hub_front_take(p*CLASSES+c) + READY_CYCLES < cycle) begin
          restart_late_reported[p][c] = 1;
          fail($sformatf("lane %0d class %0d: lane idle 30 cycles with a cell of the class in the block and no restart sync cell yet",
                         p, c));
        end
    end
  endfunction

  function automatic bit class_waiting(int port, int cls);
    int q = port * CLASSES + cls;
    if (core_in_reset || cycle < core_release_cycle + 50) return 0;
    if (hub_count(q) == 0) return 0;
    if (hub_front_take(q) + READY_CYCLES >= cycle) return 0;
    if (open_since[port][cls] < 0 || open_since[port][cls] + READY_CYCLES >= cycle) return 0;
    return 1;
  endfunction

  function automatic string waiting_report(int port);
    string text = "";
    for (int c = 0; c < CLASSES; c++) begin
      int q;
      q = port * CLASSES + c;
      text = {text, $sformatf(" [c%0d v%0d held %0d age %0d open %0d next %0d base %0d]", c, video_classes[port][c],
                              hub_count(q), hub_count(q) ? cycle - hub_front_take(q) : 0,
                              open_since[port][c] < 0 ? -1 : cycle - open_since[port][c], next_seq[port][c], base_delayed[port][c])};
    end
    return text;
  endfunction

  function automatic bit port_waiting(int port);
    for (int c = 0; c < CLASSES; c++)
      if (class_waiting(port, c)) return 1;
    return 0;
  endfunction

  function automatic void apply_base_events();
    base_event_t ev;
    while (base_events.size() > 0 && base_events[0].at <= cycle) begin
      ev = base_events.pop_front();
      if (ev.echo) restart_delayed[ev.port][ev.cls] = 0;
      else base_delayed[ev.port][ev.cls] = ev.base;
    end
  endfunction

  // base as the port has certainly seen it at cycle `at`
  function automatic int settled_base(int port, int cls, longint at);
    int q = port * CLASSES + cls;
    int value = -1;
    for (int i = history_head[q]; i < history_tail[q]; i++)
      if (history_at[entry_key(q, i)] <= at) value = history_base[entry_key(q, i)];
    return value;
  endfunction

  // hub cell taken
  function automatic void hub_take(int port, int cls, logic [255:0] payload, bit dropped);
    if (dropped) begin
      hub_drops[port]++;
      return;
    end
    hub_push(port * CLASSES + cls, payload, cycle);
  endfunction

  function automatic longint epoch_key(int port, int cls, int ep);
    return (longint'(port * CLASSES + cls) << 32) | longint'(ep);
  endfunction

  function automatic int backlog(int port);
    int total = 0;
    for (int c = 0; c < CLASSES; c++)
      total += hub_count(port * CLASSES + c);
    return total;
  endfunction

  // priority among classes is judged only within the port, so the map is
  // checked through its video slots alone
  function automatic bit slot_agrees(logic [63:0] map, int s, bit is_video, bit video_waiting);
    if (video_waiting && map[s] && !is_video) return 0;
    return 1;
  endfunction

  function automatic logic [63:0] rotate(logic [63:0] value, int by);
    int k = by % 64;
    if (k == 0) return value;
    return (value << k) | (value >> (64 - k));
  endfunction

  function automatic void slot_check(int port, int cls, bit new_cell, bit resend, bit sync, longint start);
    logic [63:0] survivors;
    bit video_waiting;
    bit is_video;
    int gap;
    int ticks;
    int slot;
    logic [63:0] shifted;

    // idle ticks: the pointer moves once per ten free cycles, give or take one
    if (last_start_cycle[port] >= 0) begin
      gap = int'(start - last_start_cycle[port]) - 10;
      if (gap >= 9) begin
        ticks = gap / 10;
        shifted = '0;
        for (int k = ticks - 1; k <= ticks + 1; k++)
          if (k >= 0) shifted |= rotate(slot_candidates[port], k);
        slot_candidates[port] = shifted;
      end
    end

    is_video = new_cell && video_classes[port][cls];
    video_waiting = 0;
    for (int c = 0; c < CLASSES; c++)
      if (class_waiting(port, c) && video_classes[port][c]) video_waiting = 1;

    if (slot_check_on[port]) begin
      if ($countones(slot_candidates[port]) == 1 && map_change_pending[port]) begin
        slot = 0;
        for (int s = 0; s < 64; s++)
          if (slot_candidates[port][s]) slot = s;

        // frame boundary: decide which maps this frame may run
        if (slot == 0) begin
          if (frame_new_ok[port] && !frame_old_ok[port]) begin
            map_active[port] = map_next[port];
            map_change_pending[port] = 0;
            map_frames_new[port]++;
          end
          if (map_change_pending[port]) begin
            bit committed_before;
            bit committed_maybe;
            bit withdrawn_before;
            bit withdrawn_maybe;
            committed_before = map_commit_hi[port] < start - 12;
            committed_maybe = map_commit_lo[port] < start;
            withdrawn_before = map_withdrawn[port] && map_withdraw_hi[port] < start - 12;
            withdrawn_maybe = map_withdrawn[port] && map_withdraw_lo[port] < start;
            frame_new_ok[port] = committed_maybe && !withdrawn_before;
            frame_old_ok[port] = !committed_before || withdrawn_maybe;
            if (withdrawn_before) map_change_pending[port] = 0;
          end else begin
            frame_old_ok[port] = 1;
            frame_new_ok[port] = 0;
          end
        end

        if (map_change_pending[port]) begin
          if (!slot_agrees(map_active[port], slot, is_video, video_waiting)) frame_old_ok[port] = 0;
          if (!slot_agrees(map_next[port], slot, is_video, video_waiting)) frame_new_ok[port] = 0;
          if (!frame_old_ok[port] && !frame_new_ok[port])
            fail($sformatf("lane %0d: slot %0d of this frame agrees with neither the old nor the new whole video map", port, slot));
        end else if (!slot_agrees(map_active[port], slot, is_video, video_waiting))
          fail($sformatf("lane %0d: start at slot %0d does not follow the video map", port, slot));
      end else begin
        if (map_change_pending[port])
          fail($sformatf("lane %0d: slot pointer not locked while a video map change is pending", port));
        survivors = '0;
        for (int s = 0; s < 64; s++)
          if (slot_candidates[port][s] && slot_agrees(map_active[port], s, is_video, video_waiting))
            survivors[s] = 1;
        if (survivors == '0)
          fail($sformatf("lane %0d: no slot pointer position agrees with the video map (class %0d new %0d resend %0d sync %0d)%s",
                         port, cls, new_cell, resend, sync, waiting_report(port)));
        else
          slot_candidates[port] = survivors;
      end
    end
    if (is_video && video_waiting) video_slot_hits[port]++;
    slot_candidates[port] = rotate(slot_candidates[port], 1);
  endfunction

  // every header: oldest never behind a cell past its budget by more than the release time
  function automatic void check_oldest(int port, int cls, int oldest, longint start);
    longint k;
    longint index_key;
    if (budget[port][cls] == 0) return;
    if (mod64(oldest - base_mirror[port][cls]) >= mod64(next_seq[port][cls] - base_mirror[port][cls])) return;
    k = map_key(port, cls, epoch, oldest);
    if (!idx_map.exists(k)) return;
    index_key = key(port, cls, idx_map[k]);
    if (start - cell_first_start[index_key] > 16 * budget[port][cls] + 160 + 16)
      fail($sformatf("lane %0d class %0d: oldest %0d still live %0d cycles after its first start (budget %0d ticks)",
                     port, cls, oldest, start - cell_first_start[index_key], budget[port][cls]));
  endfunction

  function automatic void close_sample(int port, int cls, int seq, bit resend, bit sync, realtime start_time);
    int latency;
    if (!sample_open[port]) return;
    sample_open[port] = 0;
    if (resend && !sync && cls == sample_class[port] && seq == sample_seq[port]) begin
      latency = int'($ceil((start_time - sample_rx_time[port]) / core_period - 0.0001));
      latency_samples++;
      if (latency > latency_max) latency_max = latency;
      if (latency > 20)
        fail($sformatf("lane %0d: resend of class %0d seq %0d started %0d core cycles after its NACK (limit 20)",
                       port, cls, seq, latency));
    end else
      latency_discarded++;
  endfunction

  // the NACKed cell of a class is surely within its budget at a start
  function automatic bit resend_young(int port, int cls, longint start);
    longint k;
    if (budget[port][cls] == 0) return 1;
    k = map_key(port, cls, epoch, nack_wait_seq[port][cls]);
    if (!idx_map.exists(k)) return 0;
    return start + 2 - cell_first_start[key(port, cls, idx_map[k])] < 16 * (budget[port][cls] - 1);
  endfunction

  // a cell word group seen whole on a transmit lane
  function automatic void tx_cell_seen(int port, logic [31:0] header, logic [255:0] payload, longint start, realtime start_time);
    int cls = header[3:0];
    int seq = header[9:4];
    bit resend = header[10];
    int oldest = header[16:11];
    bit sync = header[17];
    bit restart = header[18];
    int q = port * CLASSES + cls;
    longint k;
    longint index_key;
    int index;
    int settled;

    starts[port]++;
    close_sample(port, cls, seq, resend, sync, start_time);
    if (cls >= CLASSES) begin
      fail($sformatf("lane %0d: header class %0d out of range", port, cls));
      return;
    end

    if (last_start_cycle[port] >= 0 && waited_throughout[port]) begin
      int interval;
      interval = int'(start - last_start_cycle[port]);
      lane_interval_count++;
      if (interval > lane_interval_max) lane_interval_max = interval;
      if (check_lane_rate && interval > 10)
        fail($sformatf("lane %0d: %0d cycles between cell starts while a cell was waiting;%s", port, interval, waiting_report(port)));
    end
    // a NACKed resend queued for 22 cycles goes ahead of syncs and new cells, video picks aside,
    // and so does one of a budgeted class while its cell is a tick short of the budget
    if (!resend)
      for (int c = 0; c < CLASSES; c++)
        if (nack_wait_seq[port][c] >= 0 && nack_wait_cycle[port][c] + 22 < start && resend_young(port, c, start) &&
            !(!sync && video_classes[port][cls] && (map_active[port] != '0 || map_change_pending[port])))
          fail($sformatf("lane %0d started a %s of class %0d while the resend of class %0d seq %0d NACKed at cycle %0d waited",
                         port, sync ? "sync cell" : "new cell", cls, c, nack_wait_seq[port][c], nack_wait_cycle[port][c]));

    if (port == trace_lane)
      $display("TRACE lane %0d cycle %0d class %0d seq %0d resend %0d sync %0d restart %0d oldest %0d candidates %016h%s",
               port, start, cls, seq, resend, sync, restart, oldest, slot_candidates[port], waiting_report(port));
    slot_check(port, cls, !sync && !resend, resend, sync, start);
    last_start_cycle[port] = start;
    last_start_time[port] = start_time;
    waited_throughout[port] = 1;

    if (sync) begin
      syncs[port]++;
      if (seq != next_seq[port][cls])
        fail($sformatf("lane %0d class %0d: sync seq %0d, next is %0d", port, cls, seq, next_seq[port][cls]));
      if (resend) fail($sformatf("lane %0d class %0d: sync cell with the resend bit", port, cls));
      if (restart) begin
        restart_sync_seen[port][cls] = 1;
        if (data_seen[port][cls]) fail($sformatf("lane %0d class %0d: restart sync after data", port, cls));
        if (oldest != next_seq[port][cls])
          fail($sformatf("lane %0d class %0d: restart sync oldest %0d, next %0d", port, cls, oldest, next_seq[port][cls]));
      end else if (restart_mirror[port][cls])
        fail($sformatf("lane %0d class %0d: plain sync before the restart was echoed", port, cls));
      else begin
        // the timer only counts while sequences are outstanding or the class restarts, video slots aside
        settled = settled_base(port, cls, start - 200);
        if (settled < 0) settled = 0;
        if (map_active[port] == '0 && last_new_start[port][cls] < start - 200 && settled == next_seq[port][cls] &&
            last_base_move[port][cls] < start - 200 && echo_cycle[port][cls] < start - 200)
          fail($sformatf("lane %0d class %0d: sync cell with nothing outstanding for 200 cycles", port, cls));
      end
      check_oldest(port, cls, oldest, start);
      return;
    end
    if (restart) fail($sformatf("lane %0d class %0d: restart bit on a data cell", port, cls));
    if (mod64(seq - oldest) >= 32)
      fail($sformatf("lane %0d class %0d: data seq %0d below its oldest %0d", port, cls, seq, oldest));

    if (!resend) begin
      if (restart_mirror[port][cls])
        fail($sformatf("lane %0d class %0d: data sent before the restart echo", port, cls));
      if (seq != next_seq[port][cls])
        fail($sformatf("lane %0d class %0d: new cell seq %0d, expected %0d", port, cls, seq, next_seq[port][cls]));
      if (mod64(seq - base_mirror[port][cls]) >= 32)
        fail($sformatf("lane %0d class %0d: seq %0d opens past the window at base %0d", port, cls, seq, base_mirror[port][cls]));
      if (hub_count(q) == 0)
        fail($sformatf("lane %0d class %0d: new cell that the hub never sent", port, cls));
      else begin
        logic [255:0] expected;
        expected = hub_pop(q);
        if (expected !== payload)
          fail($sformatf("lane %0d class %0d seq %0d: payload %064h differs from the hub cell %064h", port, cls, seq, payload,
                         expected));
      end
      index = first_count[port][cls]++;
      index_key = key(port, cls, index);
      cell_payload[index_key] = payload;
      cell_first_start[index_key] = start;
      cell_seq[index_key] = seq;
      cell_epoch[index_key] = epoch;
      idx_map[map_key(port, cls, epoch, seq)] = index;
      next_seq[port][cls] = mod64(seq + 1);
      last_new_start[port][cls] = start;
      data_seen[port][cls] = 1;
      check_oldest(port, cls, oldest, start);
      return;
    end

    resends[port]++;
    resends_total++;
    resend_at[key(port, cls, resend_count[port][cls]++)] = start;
    if (nack_wait_seq[port][cls] == seq) nack_wait_seq[port][cls] = -1;
    k = map_key(port, cls, epoch, seq);
    if (!idx_map.exists(k)) begin
      fail($sformatf("lane %0d class %0d: resend of seq %0d that was never sent", port, cls, seq));
      return;
    end
    index_key = key(port, cls, idx_map[k]);
    if (cell_payload[index_key] !== payload)
      fail($sformatf("lane %0d class %0d seq %0d: resend payload differs from the first send", port, cls, seq));
    timer_gap[port][cls] = int'(start - (cell_first_start[index_key] > last_base_move[port][cls] ?
                                         cell_first_start[index_key] : last_base_move[port][cls]));
    settled = settled_base(port, cls, start - ACK_SETTLE_CYCLES);
    if (settled >= 0 && mod64(seq - settled) >= mod64(next_seq[port][cls] - settled))
      fail($sformatf("lane %0d class %0d: resend of seq %0d after it was acknowledged (base %0d)", port, cls, seq, settled));
    if (budget[port][cls] != 0 && start - cell_first_start[index_key] >= 16 * budget[port][cls])
      fail($sformatf("lane %0d class %0d: resend of seq %0d at age %0d, budget %0d cycles", port, cls, seq,
                     start - cell_first_start[index_key], 16 * budget[port][cls]));
    check_oldest(port, cls, oldest, start);
  endfunction

  // far end verdicts
  function automatic void far_restart(int port, int cls, int ep);
    longint k = epoch_key(port, cls, ep);
    int first = epoch_start.exists(k) ? epoch_start[k] : 0;
    if (delivered_next[port][cls] > first)
      fail($sformatf("lane %0d class %0d: restart after cells of the same epoch were delivered", port, cls));
    delivered_next[port][cls] = first;
  endfunction

  function automatic void far_deliver(int port, int cls, int ep, int seq, logic [255:0] payload);
    longint k = map_key(port, cls, ep, seq);
    longint index_key;
    if (!idx_map.exists(k)) begin
      fail($sformatf("lane %0d class %0d: far end delivered seq %0d that was never sent", port, cls, seq));
      return;
    end
    if (idx_map[k] != delivered_next[port][cls])
      fail($sformatf("lane %0d class %0d: far end delivered cell %0d (seq %0d), expected cell %0d",
                     port, cls, idx_map[k], seq, delivered_next[port][cls]));
    index_key = key(port, cls, idx_map[k]);
    if (cell_payload[index_key] !== payload)
      fail($sformatf("lane %0d class %0d seq %0d: delivered payload differs from the hub cell", port, cls, seq));
    delivered_next[port][cls] = idx_map[k] + 1;
    delivered_total++;
  endfunction

  function automatic void far_give_up(int port, int cls, int ep, int seq, longint header_start);
    longint k = map_key(port, cls, ep, seq);
    longint index_key;
    if (!idx_map.exists(k)) begin
      fail($sformatf("lane %0d class %0d: far end gave up seq %0d that was never sent", port, cls, seq));
      return;
    end
    if (idx_map[k] != delivered_next[port][cls])
      fail($sformatf("lane %0d class %0d: gave up cell %0d (seq %0d), expected cell %0d",
                     port, cls, idx_map[k], seq, delivered_next[port][cls]));
    index_key = key(port, cls, idx_map[k]);
    if (budget[port][cls] == 0)
      fail($sformatf("lane %0d class %0d: oldest passed undelivered seq %0d with no budget set", port, cls, seq));
    else if (header_start < cell_first_start[index_key] + 16 * budget[port][cls] - 15)
      fail($sformatf("lane %0d class %0d: oldest passed live seq %0d at age %0d (budget %0d cycles)", port, cls, seq,
                     header_start - cell_first_start[index_key], 16 * budget[port][cls]));
    delivered_next[port][cls] = idx_map[k] + 1;
    given_up_total[port]++;
  endfunction

  // a cell received around a reset may have been lost, so its acknowledgments
  // move the bench's base but not the base the port is taken to have seen
  function automatic void take_ack(int port, int cls, int value, bit echo, bit uncertain);
    int q = port * CLASSES + cls;
    base_event_t ev;
    if (cls >= CLASSES) return;
    if (restart_mirror[port][cls]) begin
      if (!echo) return;
      restart_mirror[port][cls] = 0;
      echo_cycle[port][cls] = cycle;
      ev.at = cycle + ACK_SETTLE_CYCLES;
      ev.port = port;
      ev.cls = cls;
      ev.base = 0;
      ev.echo = 1;
      if (!uncertain) base_events.push_back(ev);
    end
    if (mod64(value - (base_mirror[port][cls] - 1)) <= mod64(next_seq[port][cls] - 1 - (base_mirror[port][cls] - 1))) begin
      if (value != mod64(base_mirror[port][cls] - 1)) begin
        if (nack_wait_seq[port][cls] >= 0 &&
            mod64(nack_wait_seq[port][cls] - base_mirror[port][cls]) < mod64(value + 1 - base_mirror[port][cls])) begin
          ack_before_resend++;
          nack_wait_seq[port][cls] = -1;
        end
        base_mirror[port][cls] = mod64(value + 1);
        last_base_move[port][cls] = cycle;
        acks_expected[port]++;
        ev.at = cycle;
        ev.port = port;
        ev.cls = cls;
        ev.base = base_mirror[port][cls];
        ev.echo = 0;
        if (uncertain) return;
        history_push(q, cycle, base_mirror[port][cls]);
        ev.at = cycle + ACK_SETTLE_CYCLES;
        base_events.push_back(ev);
      end
    end
  endfunction

  function automatic void rx_cell_done(int port, logic [31:0] header, bit good, bit uncertain, realtime rx_time);
    int nack_cls = header[23:20];
    int nack_seq = header[29:24];
    int bin;
    if (!good) begin
      if (!uncertain) crc_errors[port]++;
      return;
    end
    if (header[31] && uncertain) up_uncertain[port]++;
    if (core_in_reset || cycle < core_release_cycle + QUIET_CYCLES) return;
    take_ack(port, header[3:0], header[9:4], header[30], uncertain);
    take_ack(port, header[13:10], header[19:14], 0, uncertain);
    if (uncertain || nack_cls >= CLASSES || restart_mirror[port][nack_cls]) return;
    if (mod64(nack_seq - base_mirror[port][nack_cls]) >= mod64(next_seq[port][nack_cls] - base_mirror[port][nack_cls])) return;
    nacks_expected[port]++;
    nack_at[key(port, nack_cls, nack_count[port][nack_cls]++)] = cycle;
    nack_wait_seq[port][nack_cls] = nack_seq;
    nack_wait_cycle[port][nack_cls] = cycle;
    bin = int'($floor((rx_time - last_core_edge) / core_period * 8.0));
    if (bin < 0) bin = 0;
    if (bin > 7) bin = 7;
    if (sample_open[port]) begin
      sample_open[port] = 0;
      latency_discarded++;
    end else if (rx_time >= last_start_time[port] + 10.0 * core_period - 0.001 || last_start_cycle[port] < 0) begin
      sample_open[port] = 1;
      sample_class[port] = nack_cls;
      sample_seq[port] = nack_seq;
      sample_rx_time[port] = rx_time;
      phase_bins[bin]++;
      // where the NACK falls against the pointer's ten-cycle idle steps
      if (map_active[port] != '0 && last_start_cycle[port] >= 0) tick_bins[int'((cycle - last_start_cycle[port]) % 10)]++;
    end else
      latency_discarded++;
  endfunction

endpackage
