`timescale 1ns/1ps

module cdc_far_end #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic [35:0] tx_data,
  input  logic        sending,
  input  logic        payload_enable,
  input  logic        finish,
  output logic        settled,
  output logic [9:0]  rx_data,
  output logic        rx_rst_n
);

  import cdc_score_pkg::*;

  localparam int CLASSES = llr_pkg::NUM_CLASSES;
  localparam int RESET_TAIL_CYCLES = 8;

  // lane error rate on the transmit lane, in cells per thousand; errors are
  // made more likely after a quiet spell so that more NACKs find the lane free
  int unsigned drop_permille;
  int unsigned quiet_drop_permille;
  int unsigned idle_words;

  // Every variable below has one writing process. The transmit side
  // counts events and the receive side counts what it has acknowledged,
  // because variables shared between the two edge processes were seen to
  // go stale in the simulator.

  // far-end state per class, written by the transmit side
  int          expected[CLASSES];
  payload_t    held[CLASSES][64];
  bit          held_valid[CLASSES][64];
  int          held_count[CLASSES];
  int unsigned echo_requests[CLASSES];
  int unsigned change_count[CLASSES];
  real         change_time[CLASSES];
  int unsigned delivered_count[CLASSES];
  int unsigned hub_next[CLASSES];

  // written by the receive side
  int unsigned echoes_sent[CLASSES];
  int unsigned acked_changes[CLASSES];
  int unsigned acked_deliveries[CLASSES];
  bit          nack_valid[CLASSES];
  int          nack_seq[CLASSES];
  real         nack_time[CLASSES];
  int          power_up_cycles;
  int unsigned restart_epoch[CLASSES];

  // transmit lane parser
  bit          finished;
  bit          in_cell;
  bit          quiet_start;
  int          word_count;
  logic [31:0] words[10];

  // NACK cells as they end on the receive lane, handed to the transmit
  // side by count so that each variable has one writer
  int unsigned nack_cells_ended;
  real         nack_end_time;
  int          nack_end_class;
  int          nack_end_seq;
  int unsigned nack_cells_taken;

  // pending latency sample
  bit  pending;
  bit  pending_busy;
  real pending_time;
  int  pending_class;
  int  pending_seq;
  int unsigned pending_epoch;

  // receive lane stream
  logic [7:0] cell_bytes[40];
  int         position;
  bit         cell_has_nack;
  int         cell_nack_class;
  int         cell_nack_seq;
  bit         cell_in_reset;
  bit         cell_free;
  bit         cell_core_lossy;
  bit         cell_payload;
  bit         last_byte_driven;
  int unsigned cells_started;

  // lane reset plan
  bit          reset_planned;
  int unsigned reset_cell;
  int          reset_position;
  int          reset_hold;
  int          reset_count;
  int          reset_mode;
  bit          holding_idle;
  bit          force_payload;
  int unsigned since_release;
  int unsigned lane_resets;
  int unsigned since_core_reset;
  bit          holding_core;

  initial begin
    drop_permille = 30;
    quiet_drop_permille = 150;
    idle_words = 0;
    for (int c = 0; c < CLASSES; c++) begin
      expected[c] = 0;
      held_count[c] = 0;
      echo_requests[c] = 0;
      change_count[c] = 0;
      delivered_count[c] = 0;
      hub_next[c] = 0;
      echoes_sent[c] = 0;
      acked_changes[c] = 0;
      acked_deliveries[c] = 0;
      nack_valid[c] = 0;
      restart_epoch[c] = 0;
      for (int s = 0; s < 64; s++) begin
        held_valid[c][s] = 0;
      end
    end
    finished = 0;
    in_cell = 0;
    word_count = 0;
    pending = 0;
    nack_cells_ended = 0;
    nack_cells_taken = 0;
    position = 40;
    last_byte_driven = 0;
    cells_started = 0;
    lane_resets = 0;
    reset_count = 0;
    reset_mode = 0;
    holding_idle = 0;
    force_payload = 0;
    since_release = 1000;
    since_core_reset = 1000;
    holding_core = 0;
    rx_data = 10'd0;

    // lane resets in mid-cell, staggered between lanes, then every few
    // hundred cells
    reset_planned = $test$plusargs("lane_reset");
    reset_cell = 30 + 45 * LANE + $urandom_range(0, 20);
    reset_position = $urandom_range(16, 34);
    reset_hold = $urandom_range(2, 12);
    reset_mode = $urandom_range(0, 2);

    // the lane reset is released at a random point after power-up
    power_up_cycles = $urandom_range(4, 16);
    rx_rst_n = 1'b0;
    settled = 1'b0;
  end

  // transmit lane: far-end receiver

  function automatic void deliver(int class_id, payload_t payload);
    int next;
    int found;
    next = hub_next[class_id];
    while (next < hub_lossy_end[LANE][class_id] && next < hub_log[LANE][class_id].size()
           && hub_log[LANE][class_id][next] != payload) begin
      hub_reset_lost[LANE]++;
      next++;
    end
    if (next >= hub_log[LANE][class_id].size()) begin
      report_error($sformatf("lane %0d class %0d: delivered a cell that the hub never sent or that was delivered before (tag %h)",
                             LANE, class_id, payload[47:0]));
      return;
    end
    if (hub_log[LANE][class_id][next] != payload) begin
      found = -1;
      for (int i = next; i < hub_log[LANE][class_id].size() && found < 0; i++) begin
        if (hub_log[LANE][class_id][i] == payload) begin
          found = i;
        end
      end
      if (found < 0) begin
        report_error($sformatf("lane %0d class %0d: delivered cell (tag %h) is a duplicate or was never sent; expected tag %h",
                               LANE, class_id, payload[47:0], hub_log[LANE][class_id][next][47:0]));
        return;
      end
      report_error($sformatf("lane %0d class %0d: %0d cells lost or out of order before tag %h",
                             LANE, class_id, found - next, payload[47:0]));
      next = found;
    end
    hub_next[class_id] = next + 1;
    hub_cells_delivered[LANE]++;
    delivered_count[class_id]++;
  endfunction

  function automatic void advance(int class_id);
    while (held_valid[class_id][expected[class_id]]) begin
      held_valid[class_id][expected[class_id]] = 0;
      held_count[class_id]--;
      deliver(class_id, held[class_id][expected[class_id]]);
      expected[class_id] = (expected[class_id] + 1) & 63;
    end
  endfunction

  function automatic void note_change(int class_id);
    if (change_count[class_id] == acked_changes[class_id]) begin
      change_time[class_id] = $realtime;
    end
    change_count[class_id]++;
  endfunction

  function automatic void cell_received();
    logic [7:0] bytes[];
    logic [31:0] header;
    payload_t payload;
    int class_id;
    int seq;
    int oldest;
    bit resend;
    bit sync;
    bit restart;
    int step;
    bit moved;

    bytes = new[36];
    for (int w = 0; w < 9; w++) begin
      for (int i = 0; i < 4; i++) begin
        bytes[4 * w + i] = words[w][8 * i +: 8];
      end
    end
    if (crc32(bytes, 36) != words[9]) begin
      report_error($sformatf("lane %0d: transmit CRC %h, expected %h", LANE, words[9], crc32(bytes, 36)));
      return;
    end

    header = words[0];
    payload = {words[8], words[7], words[6], words[5], words[4], words[3], words[2], words[1]};
    class_id = int'(header[3:0]);
    seq = int'(header[9:4]);
    resend = header[10];
    oldest = int'(header[16:11]);
    sync = header[17];
    restart = header[18];

    if (header[31:19] != 0) begin
      report_error($sformatf("lane %0d: transmit header %h has nonzero reserved bits", LANE, header));
    end
    if (class_id >= CLASSES) begin
      report_error($sformatf("lane %0d: transmit header %h names class %0d", LANE, header, class_id));
      return;
    end
    if (sync && payload != 0) begin
      report_error($sformatf("lane %0d: sync cell with nonzero payload", LANE));
    end
    if (restart && !sync) begin
      report_error($sformatf("lane %0d: restart bit without sync in header %h", LANE, header));
    end
    tx_cells_seen[LANE]++;
    if (resend) begin
      resends_seen[LANE]++;
    end

    // lane errors make the gaps that the far end NACKs
    if ($urandom_range(0, 999) < (quiet_start ? quiet_drop_permille : drop_permille)) begin
      far_drops[LANE]++;
      return;
    end

    if (sync && restart) begin
      restart_epoch[class_id] = core_resets;
      expected[class_id] = oldest;
      for (int s = 0; s < 64; s++) begin
        held_valid[class_id][s] = 0;
      end
      held_count[class_id] = 0;
      echo_requests[class_id]++;
      return;
    end

    // step past cells that the sender gave up
    step = seq_diff(oldest, expected[class_id]);
    moved = (step >= 1 && step <= 31) || (sync && step == 32);
    if (moved) begin
      report_error($sformatf("lane %0d class %0d: oldest %0d skips %0d sequences from %0d with expiry off",
                             LANE, class_id, oldest, step, expected[class_id]));
      for (int s = 0; s < step; s++) begin
        int given_up;
        given_up = (expected[class_id] + s) & 63;
        if (held_valid[class_id][given_up]) begin
          held_valid[class_id][given_up] = 0;
          held_count[class_id]--;
        end
      end
      expected[class_id] = oldest;
      note_change(class_id);
      advance(class_id);
    end

    // a sync cell that moves nothing makes the acknowledgment due again
    if (sync) begin
      if (!moved) begin
        note_change(class_id);
      end
      return;
    end

    step = seq_diff(seq, expected[class_id]);
    if (step == 0) begin
      deliver(class_id, payload);
      expected[class_id] = (expected[class_id] + 1) & 63;
      advance(class_id);
      note_change(class_id);
    end else if (step < 32) begin
      if (held_valid[class_id][seq] && held[class_id][seq] != payload) begin
        report_error($sformatf("lane %0d class %0d: seq %0d resent with another payload", LANE, class_id, seq));
      end
      if (!held_valid[class_id][seq]) begin
        held_count[class_id]++;
      end
      held_valid[class_id][seq] = 1;
      held[class_id][seq] = payload;
    end else begin
      // a duplicate makes the acknowledgment due again
      note_change(class_id);
      if (!resend) begin
        report_error($sformatf("lane %0d class %0d: new cell with seq %0d is behind the far end at %0d",
                               LANE, class_id, seq, expected[class_id]));
      end
    end
  endfunction

  // retransmit latency, from the sampling edge of the NACK cell's last byte
  // to the core_clk edge that launches the resent header
  function automatic void track_latency(logic [35:0] word, real launch);
    real cycles;
    if (nack_cells_taken != nack_cells_ended) begin
      nack_cells_taken = nack_cells_ended;
      pending = 1;
      pending_busy = 0;
      pending_time = nack_end_time;
      pending_class = nack_end_class;
      pending_seq = nack_end_seq;
      pending_epoch = core_resets;
    end
    if (pending && (core_in_reset || pending_epoch != core_resets)) begin
      pending = 0;
    end
    if (!pending || launch <= pending_time) begin
      return;
    end
    cycles = (launch - pending_time) / cdc_inject_pkg::core_period();

    if (word[32] && word[33]) begin
      bit match;
      match = word[10] && int'(word[3:0]) == pending_class && int'(word[9:4]) == pending_seq;
      if (match && !pending_busy) begin
        latency_free_samples[LANE]++;
        if (cycles > latency_free_max[LANE]) begin
          latency_free_max[LANE] = cycles;
        end
        if (cycles > LATENCY_LIMIT) begin
          report_error($sformatf("lane %0d: resend of class %0d seq %0d took %0.2f core cycles with the lane free",
                                 LANE, pending_class, pending_seq, cycles));
        end
        pending = 0;
      end else if (match) begin
        latency_busy_samples[LANE]++;
        if (cycles > latency_busy_max[LANE]) begin
          latency_busy_max[LANE] = cycles;
        end
        pending = 0;
      end else begin
        // another cell took the lane first
        pending_busy = 1;
      end
    end else if (word[32]) begin
      pending_busy = 1;
    end else if (!pending_busy && cycles > LATENCY_LIMIT + 0.001) begin
      latency_free_samples[LANE]++;
      if (cycles > latency_free_max[LANE]) begin
        latency_free_max[LANE] = cycles;
      end
      report_error($sformatf("lane %0d: no resend of class %0d seq %0d within %0d core cycles with the lane free",
                             LANE, pending_class, pending_seq, LATENCY_LIMIT));
      pending = 0;
    end

    if (pending && cycles > 400.0) begin
      pending = 0;
    end
  endfunction

  function automatic int unsigned hub_first_owed(int class_id);
    return hub_next[class_id] > hub_lossy_end[LANE][class_id] ? hub_next[class_id] : hub_lossy_end[LANE][class_id];
  endfunction

  function automatic int unsigned hub_owed(int class_id);
    int unsigned first;
    first = hub_first_owed(class_id);
    return hub_log[LANE][class_id].size() > first ? hub_log[LANE][class_id].size() - first : 0;
  endfunction

  // the lanes are unknown until the core reset, applied at time 0, reaches
  // them, so the edge at time 0 is not judged
  always @(posedge tx_clk) if ($time > 0) begin
    automatic logic [35:0] word = tx_data;
    automatic real launch = core_rise;

    if (^word !== 1'b0) begin
      report_error($sformatf("lane %0d: transmit word %h fails parity", LANE, word));
    end

    track_latency(word, launch);

    if (core_in_reset && word[32]) begin
      report_error($sformatf("lane %0d: valid transmit word %h with core_rst_n asserted", LANE, word));
    end

    if (!word[32]) begin
      if (word != 36'd0) begin
        report_error($sformatf("lane %0d: idle word %h is not zero", LANE, word));
      end
      if (in_cell && !core_in_reset) begin
        report_error($sformatf("lane %0d: cell cut after %0d words", LANE, word_count));
      end
      in_cell = 0;
    end else begin
      if (word[33]) begin
        if (in_cell) begin
          report_error($sformatf("lane %0d: start word inside a cell", LANE));
        end
        in_cell = 1;
        quiet_start = idle_words >= 30;
        word_count = 0;
      end else if (!in_cell) begin
        report_error($sformatf("lane %0d: valid word %h outside a cell", LANE, word));
      end

      if (in_cell) begin
        if (word_count < 10) begin
          words[word_count] = word[31:0];
        end
        word_count++;
        if (word[34]) begin
          if (word_count != 10) begin
            report_error($sformatf("lane %0d: cell of %0d words", LANE, word_count));
          end else begin
            cell_received();
          end
          in_cell = 0;
        end else if (word_count >= 10) begin
          report_error($sformatf("lane %0d: cell without end word", LANE));
          in_cell = 0;
        end
      end
    end

    idle_words = word[32] ? 0 : idle_words + 1;

    settled = 1'b1;
    for (int c = 0; c < CLASSES; c++) begin
      if (hub_owed(c) != 0) begin
        settled = 1'b0;
      end
    end

    if (finish && !finished) begin
      finished = 1;
      for (int c = 0; c < CLASSES; c++) begin
        if (hub_owed(c) != 0) begin
          report_error($sformatf("lane %0d class %0d: %0d hub cells never delivered at the far end (first tag %h)",
                                 LANE, c, hub_owed(c), hub_log[LANE][c][hub_first_owed(c)][47:0]));
        end else if (hub_next[c] < hub_log[LANE][c].size()) begin
          hub_reset_lost[LANE] += hub_log[LANE][c].size() - hub_next[c];
        end
      end
    end
  end

  // receive lane: far-end sender

  function automatic logic [31:0] build_header();
    int ack_a;
    int ack_b;
    int nack;
    bit echo;
    int most;
    logic [31:0] header;

    ack_a = 15;
    ack_b = 15;
    nack = 15;
    echo = 0;

    for (int c = 0; c < CLASSES && ack_a == 15; c++) begin
      if (echo_requests[c] != echoes_sent[c]) begin
        ack_a = c;
        echo = 1;
      end
    end
    if (ack_a == 15) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (change_count[c] != acked_changes[c] && (ack_a == 15 || change_time[c] < change_time[ack_a])) begin
          ack_a = c;
        end
      end
    end

    most = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (c != ack_a && delivered_count[c] - acked_deliveries[c] > most) begin
        most = delivered_count[c] - acked_deliveries[c];
        ack_b = c;
      end
    end
    if (ack_b == 15) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (c != ack_a && change_count[c] != acked_changes[c] && (ack_b == 15 || change_time[c] < change_time[ack_b])) begin
          ack_b = c;
        end
      end
    end

    for (int k = 0; k < CLASSES && nack == 15; k++) begin
      int c;
      c = (LANE + cells_started + k) % CLASSES;
      if (held_count[c] > 0) begin
        if (!nack_valid[c] || nack_seq[c] != expected[c] || $realtime - nack_time[c] >= 256.0 * cdc_inject_pkg::core_period()) begin
          nack = c;
        end
      end
    end

    header = 32'd0;
    header[3:0] = 4'(ack_a);
    header[13:10] = 4'(ack_b);
    header[23:20] = 4'(nack);
    if (ack_a != 15) begin
      header[9:4] = 6'((expected[ack_a] - 1) & 63);
      header[30] = echo;
      if (echo) begin
        echoes_sent[ack_a] = echo_requests[ack_a];
      end
      acked_changes[ack_a] = change_count[ack_a];
      acked_deliveries[ack_a] = delivered_count[ack_a];
    end
    if (ack_b != 15) begin
      header[19:14] = 6'((expected[ack_b] - 1) & 63);
      acked_changes[ack_b] = change_count[ack_b];
      acked_deliveries[ack_b] = delivered_count[ack_b];
    end
    if (nack != 15) begin
      header[29:24] = 6'(expected[nack]);
      nack_valid[nack] = 1;
      nack_seq[nack] = expected[nack];
      nack_time[nack] = $realtime;
    end
    return header;
  endfunction

  function automatic void build_cell();
    logic [7:0] bytes[];
    logic [31:0] header;
    logic [31:0] crc;
    payload_t payload;
    up_entry_t entry;

    header = build_header();
    cell_payload = payload_enable && ($urandom_range(0, 9) != 0 || force_payload);
    force_payload = 0;
    header[31] = cell_payload;
    cell_has_nack = header[23:20] != 4'd15;
    cell_core_lossy = core_in_reset || since_core_reset <= RESET_TAIL_CYCLES;
    cell_nack_class = int'(header[23:20]);
    cell_nack_seq = int'(header[29:24]);
    if (cell_has_nack) begin
      nacks_sent[LANE]++;
    end

    for (int i = 0; i < 8; i++) begin
      payload[32 * i +: 32] = $urandom();
    end
    payload[7:0] = 8'(LANE);
    payload[47:16] = cells_started;

    bytes = new[36];
    for (int i = 0; i < 4; i++) begin
      bytes[i] = header[8 * i +: 8];
    end
    for (int i = 0; i < 32; i++) begin
      bytes[4 + i] = payload[8 * i +: 8];
    end
    crc = crc32(bytes, 36);
    for (int i = 0; i < 36; i++) begin
      cell_bytes[i] = bytes[i];
    end
    for (int i = 0; i < 4; i++) begin
      cell_bytes[36 + i] = crc[8 * i +: 8];
    end

    // cells near a lane reset may or may not get through
    // a cell whose first byte comes while rx_rst_n is asserted must be lost
    // whole; the lane leaves reset at most 8 rx cycles after the release, so
    // a cell that starts in those cycles may or may not be taken
    cell_in_reset = !rx_rst_n;
    if (cell_in_reset && payload_enable) begin
      in_reset_cells[LANE]++;
    end
    cell_free = rx_rst_n && since_release < RESET_TAIL_CYCLES;
    if (cell_payload) begin
      entry.payload = payload;
      entry.in_reset = cell_in_reset;
      entry.free = cell_free;
      entry.cut = 0;
      entry.core_reset = cell_core_lossy;
      up_log[LANE].push_back(entry);
      up_cells_sent[LANE]++;
    end
    cells_started++;
  endfunction

  always @(negedge rx_clk) begin
    last_byte_driven = 0;

    if (power_up_cycles != 0) begin
      power_up_cycles--;
      rx_rst_n = power_up_cycles == 0;
    end
    if (rx_rst_n && since_release < 1000) begin
      since_release++;
    end

    // a core reset counts like a lane reset from the end of the core's own
    // reset, three core cycles after core_rst_n is released; where the stream
    // stops, it restarts in the first rx cycle in which the lane takes
    // symbols again
    if (core_in_reset) begin
      since_core_reset = 0;
      holding_core = holding_core || core_reset_stops;
    end else if (since_core_reset < 1000 && $realtime >= core_reset_end) begin
      since_core_reset++;
    end
    if (holding_core && !core_in_reset && since_core_reset == RESET_TAIL_CYCLES + 1) begin
      holding_core = 0;
      position = 0;
      core_first_cells[LANE]++;
      force_payload = 1;
    end

    // after a reset that stopped the stream, the next cell starts in the
    // first rx cycle in which the lane takes symbols again
    if (holding_idle && rx_rst_n && since_release == RESET_TAIL_CYCLES) begin
      holding_idle = 0;
      position = 0;
      first_cycle_cells[LANE]++;
      force_payload = 1;
    end

    if (holding_idle || holding_core) begin
      rx_data = 10'd0;
    end else if (position == 40) begin
      // the one idle symbol between cells
      rx_data = 10'd0;
      position = sending ? 0 : 40;
    end else begin
      if (position == 0) begin
        build_cell();
      end
      rx_data = {1'b1, position == 0, cell_bytes[position]};
      last_byte_driven = position == 39;
      position++;

      // lane reset in mid-cell; the cut cell runs on into the reset, or the
      // stream stops until the lane leaves reset, or a new cell starts at
      // once, inside the reset
      if (reset_planned && rx_rst_n && cells_started == reset_cell && position == reset_position) begin
        rx_rst_n = 1'b0;
        lane_resets++;
        lane_resets_done[LANE]++;
        reset_count = reset_hold;
        holding_idle = reset_mode == 1;
        if (cell_payload) begin
          up_log[LANE][up_log[LANE].size() - 1].cut = 1;
          up_cells_sent[LANE]--;
        end
        cell_has_nack = 0;
        if (lane_resets <= 2) begin
          $display("CDC NOTE at %0.3f ns: lane %0d reset at byte %0d of cell %0d for %0d rx cycles, stream %0s",
                   $realtime, LANE, position - 1, cells_started - 1, reset_hold,
                   reset_mode == 0 ? "running on" : reset_mode == 1 ? "stopped" : "restarted inside the reset");
        end
        if (reset_mode == 2) begin
          position = 40;
        end
        reset_cell = cells_started + $urandom_range(150, 400);
        reset_position = $urandom_range(16, 34);
        reset_hold = $urandom_range(2, 12);
        reset_mode = (reset_mode + 1) % 3;
      end
    end

    if (!rx_rst_n && lane_resets != 0 && power_up_cycles == 0) begin
      if (reset_count == 0) begin
        rx_rst_n = 1'b1;
        since_release = 0;
      end else begin
        reset_count--;
      end
    end
  end

  always @(posedge rx_clk) begin
    if (last_byte_driven && cell_has_nack && !cell_in_reset && !cell_free && !cell_core_lossy && !core_in_reset
        && $realtime > quiet_end && restart_epoch[cell_nack_class] == core_resets) begin
      nack_end_time = $realtime;
      nack_end_class = cell_nack_class;
      nack_end_seq = cell_nack_seq;
      nack_cells_ended++;
    end
  end

endmodule
