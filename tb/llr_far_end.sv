module llr_far_end #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic [35:0] tx_data,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  output logic [9:0]  rx_data
);

  import llr_tb_pkg::*;

  // transmit lane capture
  logic [35:0] words [10];
  int word_count;
  longint cell_start;
  realtime cell_start_time;
  int reset_grace;

  // far-end rule state, one entry a class
  int expected [CLASSES];
  logic [63:0] held [CLASSES];
  logic [255:0] held_payload [CLASSES][64];
  int held_epoch [CLASSES][64];
  bit echo_due [CLASSES];
  bit unacked [CLASSES];
  longint change_cycle [CLASSES];
  int deliveries [CLASSES];
  bit nacked [CLASSES];
  int nack_seq [CLASSES];
  longint nack_cycle [CLASSES];
  tx_cell_t inbox [$];

  // receive lane driver
  logic [7:0] rx_bytes [44];
  int rx_last;
  int rx_pos;
  int rx_cut_at;
  bit rx_cut_by_start;
  int rx_idle;
  bit rx_corrupt;
  bit rx_uncertain;
  logic [31:0] rx_header;
  logic [255:0] rx_payload;
  int acked_class [2];
  longint acked_change [2];
  int reset_distance;
  logic [9:0] rx_next;

  initial begin
    rx_data = '0;
    rx_next = '0;
    rx_pos = -1;
    rx_idle = 0;
    word_count = 0;
    reset_grace = 0;
    reset_distance = 0;
    for (int c = 0; c < CLASSES; c++) begin
      expected[c] = 0;
      held[c] = '0;
      echo_due[c] = 0;
      unacked[c] = 0;
      deliveries[c] = 0;
      nacked[c] = 0;
    end
  end

  function automatic bit lose_cell(bit new_cell, int cls);
    if (fe_outage_from[LANE] >= 0 && cycle >= fe_outage_from[LANE] && cycle < fe_outage_to[LANE]) return 1;
    if (new_cell && fe_lose_new[LANE][cls] > 0) begin
      fe_lose_new[LANE][cls]--;
      return 1;
    end
    if (fe_loss_permille[LANE] > 0 && ($urandom % 1000) < fe_loss_permille[LANE]) return 1;
    return 0;
  endfunction

  function automatic void take_tx_cell();
    logic [7:0] bytes [36];
    logic [31:0] header;
    logic [255:0] payload;
    tx_cell_t entry;
    int cls;

    for (int w = 0; w < 9; w++)
      for (int b = 0; b < 4; b++)
        bytes[4*w+b] = words[w][8*b +: 8];
    header = words[0][31:0];
    for (int w = 1; w < 9; w++)
      payload[32*(w-1) +: 32] = words[w][31:0];
    if (crc32(bytes) !== words[9][31:0])
      fail($sformatf("lane %0d: transmit CRC %08h, expected %08h", LANE, words[9][31:0], crc32(bytes)));
    if (header[31:19] != 0)
      fail($sformatf("lane %0d: header %08h has bits 31:19 set", LANE, header));
    if (header[17] && payload != '0)
      fail($sformatf("lane %0d: sync cell with a nonzero payload", LANE));

    tx_cell_seen(LANE, header, payload, cell_start, cell_start_time);

    cls = header[3:0];
    if (cls >= CLASSES) return;
    if (lose_cell(!header[17] && !header[10], cls)) begin
      fe_cells_lost[LANE]++;
      return;
    end
    entry.arrive = cycle + fe_delay[LANE];
    entry.start_cycle = cell_start;
    entry.end_cycle = cycle;
    entry.epoch = epoch;
    entry.header = header;
    entry.payload = payload;
    inbox.push_back(entry);
    fe_inbox_count[LANE] = inbox.size();
  endfunction

  // transmit lane, sampled on rising tx_clk in mid-word
  always @(posedge tx_clk) begin
    logic [35:0] word;
    word = tx_data;
    if (core_in_reset) begin
      if (reset_grace >= 2 && word !== '0)
        fail($sformatf("lane %0d: word %09h while the core is in reset", LANE, word));
      reset_grace++;
      word_count = 0;
    end else begin
      reset_grace = 0;
      if (^word !== 1'b0)
        fail($sformatf("lane %0d: word %09h has bad parity or unknown bits", LANE, word));
      if (word[32] !== 1'b1) begin
        if (word !== '0) fail($sformatf("lane %0d: idle word %09h is not zero", LANE, word));
        if (word_count != 0) fail($sformatf("lane %0d: cell cut after %0d words", LANE, word_count));
        word_count = 0;
      end else begin
        if (word_count == 0) begin
          if (!word[33]) fail($sformatf("lane %0d: cell word without a start", LANE));
          cell_start = cycle;
          cell_start_time = last_core_edge;
        end else if (word[33])
          fail($sformatf("lane %0d: start bit inside a cell", LANE));
        if (word[34] != (word_count == 9))
          fail($sformatf("lane %0d: end bit wrong on word %0d", LANE, word_count));
        words[word_count] = word;
        word_count++;
        if (word_count == 10) begin
          take_tx_cell();
          word_count = 0;
        end
      end
    end
    fe_tx_words[LANE] = word_count;
  end

  function automatic void note_change(int cls, longint cause_end);
    if (!unacked[cls]) begin
      unacked[cls] = 1;
      change_cycle[cls] = cause_end;
    end
  endfunction

  function automatic void deliver_held(int cls, longint cause_end);
    while (held[cls][expected[cls]]) begin
      held[cls][expected[cls]] = 0;
      far_deliver(LANE, cls, held_epoch[cls][expected[cls]], expected[cls], held_payload[cls][expected[cls]]);
      deliveries[cls]++;
      note_change(cls, cause_end);
      expected[cls] = mod64(expected[cls] + 1);
    end
  endfunction

  function automatic void far_end_rule(tx_cell_t entry);
    int cls = entry.header[3:0];
    int seq = entry.header[9:4];
    int oldest = entry.header[16:11];
    bit sync = entry.header[17];
    bit restart = entry.header[18];
    int step;
    int distance;

    if (sync && restart) begin
      expected[cls] = oldest;
      held[cls] = '0;
      echo_due[cls] = 1;
      nacked[cls] = 0;
      far_restart(LANE, cls, entry.epoch);
      return;
    end

    step = mod64(oldest - expected[cls]);
    if (step == 32 && sync) far_step32[LANE]++;
    if ((step >= 1 && step <= 31) || (step == 32 && sync)) begin
      for (int k = 0; k < step; k++) begin
        held[cls][mod64(expected[cls] + k)] = 0;
        far_give_up(LANE, cls, entry.epoch, mod64(expected[cls] + k), entry.start_cycle);
      end
      expected[cls] = oldest;
      note_change(cls, entry.end_cycle);
      deliver_held(cls, entry.end_cycle);
    end else if (sync)
      note_change(cls, entry.end_cycle);

    if (sync) return;
    distance = mod64(seq - expected[cls]);
    if (distance == 0) begin
      far_deliver(LANE, cls, entry.epoch, seq, entry.payload);
      deliveries[cls]++;
      note_change(cls, entry.end_cycle);
      expected[cls] = mod64(seq + 1);
      deliver_held(cls, entry.end_cycle);
    end else if (distance < 32) begin
      held[cls][seq] = 1;
      held_payload[cls][seq] = entry.payload;
      held_epoch[cls][seq] = entry.epoch;
    end else
      note_change(cls, entry.end_cycle);
  endfunction

  always @(posedge core_clk) begin
    tx_cell_t entry;
    while (inbox.size() > 0 && inbox[0].arrive <= cycle) begin
      entry = inbox.pop_front();
      far_end_rule(entry);
    end
    fe_inbox_count[LANE] = inbox.size();
  end

  // receive header: ack_a, ack_b and at most one NACK
  function automatic logic [31:0] build_header(bit payload_bit);
    int a_class = NONE;
    int b_class = NONE;
    int n_class = NONE;
    bit echo = 0;
    longint oldest_change;
    int most;
    logic [31:0] header;

    acked_class[0] = NONE;
    acked_class[1] = NONE;
    if (!fe_stop_acks[LANE]) begin
      for (int c = CLASSES - 1; c >= 0; c--)
        if (echo_due[c]) a_class = c;
      if (a_class != NONE) begin
        echo = 1;
        echo_due[a_class] = 0;
      end else begin
        oldest_change = -1;
        for (int c = 0; c < CLASSES; c++)
          if (unacked[c] && (oldest_change < 0 || change_cycle[c] < oldest_change)) begin
            oldest_change = change_cycle[c];
            a_class = c;
          end
        if (a_class == NONE && fe_stale_acks[LANE] && ($urandom % 2) == 0)
          a_class = $urandom % CLASSES;
        // a chosen stale ack_a, in a cell that carries no NACK
        if (fe_stale_ack_a[LANE] >= 0) a_class = fe_stale_ack_a[LANE];
      end

      most = 0;
      for (int c = 0; c < CLASSES; c++)
        if (c != a_class && deliveries[c] > most) begin
          most = deliveries[c];
          b_class = c;
        end
      if (b_class == NONE) begin
        oldest_change = -1;
        for (int c = 0; c < CLASSES; c++)
          if (c != a_class && unacked[c] && (oldest_change < 0 || change_cycle[c] < oldest_change)) begin
            oldest_change = change_cycle[c];
            b_class = c;
          end
      end

      for (int slot = 0; slot < 2; slot++) begin
        int c;
        c = (slot == 0) ? a_class : b_class;
        if (c == NONE) continue;
        if (unacked[c]) begin
          acked_class[slot] = c;
          acked_change[slot] = change_cycle[c];
        end
        unacked[c] = 0;
        deliveries[c] = 0;
      end

      for (int c = CLASSES - 1; c >= 0; c--)
        if (held[c] != '0 && (!nacked[c] || nack_seq[c] != expected[c])) n_class = c;
      // a repeat goes to the gap whose last NACK is oldest, so that no gap waits behind the others
      if (n_class == NONE)
        for (int c = 0; c < CLASSES; c++)
          if (held[c] != '0 && nacked[c] && nack_seq[c] == expected[c] && cycle - nack_cycle[c] >= 256 &&
              !fe_repeat_off[LANE][c] &&
              (n_class == NONE || nack_cycle[c] < nack_cycle[n_class]))
            n_class = c;
      if (a_class == fe_stale_ack_a[LANE]) n_class = NONE;
      if (n_class != NONE) begin
        nacked[n_class] = 1;
        nack_seq[n_class] = expected[n_class];
        nack_cycle[n_class] = cycle;
      end
    end

    header = '0;
    header[3:0] = a_class;
    header[9:4] = (a_class == NONE) ? 6'd0 : 6'(mod64(expected[a_class] - 1));
    header[13:10] = b_class;
    header[19:14] = (b_class == NONE) ? 6'd0 : 6'(mod64(expected[b_class] - 1));
    header[23:20] = n_class;
    header[29:24] = (n_class == NONE) ? 6'd0 : 6'(expected[n_class]);
    header[30] = echo;
    header[31] = payload_bit;
    if (n_class != NONE && fe_corrupt_nack[LANE][n_class] > 0) begin
      fe_corrupt_nack[LANE][n_class]--;
      rx_corrupt = 1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      int c;
      c = (slot == 0) ? a_class : b_class;
      if (c != NONE && c < CLASSES && fe_corrupt_ack[LANE][c] > 0) begin
        fe_corrupt_ack[LANE][c]--;
        rx_corrupt = 1;
      end
    end
    return header;
  endfunction

  function automatic void start_rx_cell();
    logic [7:0] bytes [36];
    logic [31:0] crc;
    bit payload_bit;
    bit manual;

    manual = fe_manual_cells[LANE] > 0;
    if (manual) fe_manual_cells[LANE]--;
    rx_corrupt = manual ? fe_manual_corrupt[LANE] : (fe_crc_permille[LANE] > 0 && ($urandom % 1000) < fe_crc_permille[LANE]);
    // bytes 0 to rx_cut_at go out; a third of the cuts come in place of the
    // last byte, by an idle symbol that carries that byte
    rx_cut_at = (!manual && fe_cut_permille[LANE] > 0 && ($urandom % 1000) < fe_cut_permille[LANE]) ?
                (($urandom % 3) == 0 ? 38 : 1 + $urandom % 38) : -1;
    rx_cut_by_start = rx_cut_at != 38 && $urandom % 2;
    payload_bit = ($urandom % 1000) < fe_up_permille[LANE] || fe_payload_next[LANE] || rx_cut_at == 38;
    fe_payload_next[LANE] = 0;
    // the first byte is sampled at the next edge; within 8 edges of the lane's reset end it may be lost
    rx_uncertain = reset_distance < 8;
    rx_last = 39 + ((fe_long_permille[LANE] > 0 && ($urandom % 1000) < fe_long_permille[LANE]) ? 1 + $urandom % 4 : 0);
    rx_payload = random_payload();
    rx_header = build_header(payload_bit);
    for (int b = 0; b < 4; b++) bytes[b] = rx_header[8*b +: 8];
    for (int b = 0; b < 32; b++) bytes[4+b] = rx_payload[8*b +: 8];
    crc = crc32(bytes);
    for (int b = 0; b < 36; b++) rx_bytes[b] = bytes[b];
    for (int b = 0; b < 4; b++) rx_bytes[36+b] = crc[8*b +: 8];
    for (int b = 40; b < 44; b++) rx_bytes[b] = $urandom;
    if (rx_corrupt) begin
      int victim;
      victim = $urandom % 40;
      rx_bytes[victim] = rx_bytes[victim] ^ (8'd1 << ($urandom % 8));
    end
  endfunction

  function automatic void finish_rx_cell(realtime now);
    bit good = !rx_corrupt;
    rx_cell_done(LANE, rx_header, good, rx_uncertain, now);
    for (int slot = 0; slot < 2; slot++)
      if (acked_class[slot] != NONE && good && int'(cycle - acked_change[slot]) > far_ack_latency_max)
        far_ack_latency_max = int'(cycle - acked_change[slot]);
    if (good && rx_header[31]) begin
      up_push(LANE, rx_payload, rx_uncertain);
      if (!rx_uncertain) up_offered[LANE]++;
    end
  endfunction

  // receive lane: one symbol a rx_clk cycle, at least one idle between cells
  // the lane leaves reset at most 8 rx cycles after rx_rst_n and after the
  // core's reset end, two core cycles after core_rst_n
  always @(posedge rx_clk) begin
    bit released;
    int cut_byte;
    released = 0;
    cut_byte = -1;
    if (!rx_rst_n || core_in_reset || $realtime < core_release_time + 2.0 * core_period) begin
      reset_distance = 0;
      rx_uncertain = 1;
    end else begin
      if (reset_distance < 1000) reset_distance++;
      released = reset_distance == 8;
    end

    // a cell may start in the first cycle after the lane's reset ends, cutting the one in progress
    if (released && fe_start_on_release[LANE]) begin
      fe_start_on_release[LANE] = 0;
      fe_payload_next[LANE] = 1;
      start_rx_cell();
      rx_pos = 0;
    end else if (rx_pos >= 0 && rx_pos == rx_cut_at) begin
      // the cell is cut short by an idle symbol or by the start of the next cell
      if (!rx_uncertain) rx_cuts[LANE]++;
      if (!rx_uncertain && rx_cut_at == 38) rx_cuts_last[LANE]++;
      cut_byte = rx_bytes[rx_cut_at + 1];
      if (rx_cut_by_start) begin
        start_rx_cell();
        rx_pos = 0;
      end else begin
        rx_pos = -1;
        rx_idle = fe_max_idle[LANE] > 1 ? $urandom % fe_max_idle[LANE] : 0;
      end
    end else if (rx_pos == rx_last) begin
      if (rx_last == 39) finish_rx_cell($realtime);
      rx_pos = -1;
      rx_idle = fe_max_idle[LANE] > 1 ? $urandom % fe_max_idle[LANE] : 0;
    end else if (rx_pos >= 0) begin
      // bytes after the 40th are dropped, the cell is judged on its first 40
      if (rx_pos == 39) finish_rx_cell($realtime);
      rx_pos++;
    end
    else if (rx_idle > 0)
      rx_idle--;
    else if (fe_rx_on[LANE] || fe_manual_cells[LANE] > 0) begin
      start_rx_cell();
      rx_pos = 0;
    end
    fe_rx_pos[LANE] = rx_pos;

    // idle symbols carry junk in bits 8:0, and an idle that cuts a cell the byte it replaces
    if (rx_pos >= 0)
      rx_next = {1'b1, rx_pos == 0, rx_bytes[rx_pos]};
    else if (cut_byte >= 0)
      rx_next = {2'b00, 8'(cut_byte)};
    else
      rx_next = {1'b0, 9'($urandom)};
  end

  always @(negedge rx_clk) rx_data = rx_next;

endmodule
