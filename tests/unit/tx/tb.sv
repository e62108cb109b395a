`timescale 1ns/1ps

module tb;

  import llr_pkg::*;
  import llr_crc_pkg::*;

  localparam real CORE_PERIOD = 1000.0 / 150.0;
  localparam int  RETRANSMIT_LIMIT = 20;
  localparam int  WANT_DELAY = 3;
  localparam int  FIRST_BEAT_DELAY = 7;

  // clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  real  rx_period = 6.664;
  real  last_core_edge;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  // pins
  logic [9:0]             rx_data;
  logic                   tx_clk;
  logic [35:0]            tx_data;
  logic [1:0]             scan_out;
  logic [NUM_CLASSES-1:0] cell_want;
  logic                   cell_valid;
  logic                   cell_last;
  logic [3:0]             cell_class;
  logic [127:0]           cell_data;
  logic                   up_valid;
  logic [63:0]            up_data;
  logic                   up_last;
  logic                   up_commit;
  logic                   up_discard;
  logic                   cfg_write;
  logic                   cfg_read;
  logic [5:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [31:0]            cfg_rdata;
  logic                   event_sent;
  logic                   event_resent;
  logic                   event_expired;
  logic                   event_crc_error;
  logic                   event_nack;
  logic                   event_ack;
  logic                   event_sync;
  logic                   event_up_cell;

  llr_port u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .tx_clk          (tx_clk),
    .tx_data         (tx_data),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .cell_want       (cell_want),
    .cell_valid      (cell_valid),
    .cell_last       (cell_last),
    .cell_class      (cell_class),
    .cell_data       (cell_data),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .up_last         (up_last),
    .up_commit       (up_commit),
    .up_discard      (up_discard),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .event_sent      (event_sent),
    .event_resent    (event_resent),
    .event_expired   (event_expired),
    .event_crc_error (event_crc_error),
    .event_nack      (event_nack),
    .event_ack       (event_ack),
    .event_sync      (event_sync),
    .event_up_cell   (event_up_cell)
  );

  int cycle;
  int errors;

  always @(posedge core_clk) begin
    cycle          = cycle + 1;
    last_core_edge = $realtime;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // hub side: want seen late, first beat seven cycles after the pick
  typedef struct {
    int           due;
    logic         last;
    logic [3:0]   class_index;
    logic [127:0] data;
  } beat_t;

  beat_t                  beats[$];
  logic [255:0]           fed[NUM_CLASSES][$];
  int                     feed_quota[NUM_CLASSES];
  logic [NUM_CLASSES-1:0] want_pipe[WANT_DELAY];
  int                     last_pick = -100;
  int                     feed_turn;

  always @(posedge core_clk) begin
    for (int stage = WANT_DELAY - 1; stage > 0; stage--) begin
      want_pipe[stage] <= want_pipe[stage-1];
    end
    want_pipe[0] <= cell_want;
  end

  always @(negedge core_clk) begin
    cell_valid <= 1'b0;
    cell_last  <= 1'b0;
    if (beats.size() != 0 && beats[0].due == cycle) begin
      cell_valid <= 1'b1;
      cell_last  <= beats[0].last;
      cell_class <= beats[0].class_index;
      cell_data  <= beats[0].data;
      void'(beats.pop_front());
    end
    if (core_rst_n && cycle - last_pick >= 10) begin
      for (int offset = 0; offset < NUM_CLASSES; offset++) begin
        int class_index;
        class_index = (feed_turn + offset) % NUM_CLASSES;
        if (feed_quota[class_index] != 0 && want_pipe[WANT_DELAY-1][class_index] === 1'b1) begin
          logic [255:0] payload;
          beat_t        beat;
          for (int word = 0; word < 8; word++) begin
            payload[32*word +: 32] = $urandom;
          end
          fed[class_index].push_back(payload);
          if (feed_quota[class_index] > 0) begin
            feed_quota[class_index]--;
          end
          beat.due         = cycle + FIRST_BEAT_DELAY;
          beat.last        = 1'b0;
          beat.class_index = 4'(class_index);
          beat.data        = payload[127:0];
          beats.push_back(beat);
          beat.due  = cycle + FIRST_BEAT_DELAY + 1;
          beat.last = 1'b1;
          beat.data = payload[255:128];
          beats.push_back(beat);
          last_pick = cycle;
          feed_turn = class_index + 1;
          break;
        end
      end
    end
  end

  // register access
  task automatic register_write(input logic [5:0] address, input logic [31:0] value);
    @(negedge core_clk);
    cfg_write <= 1'b1;
    cfg_addr  <= address;
    cfg_wdata <= value;
    @(negedge core_clk);
    cfg_write <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // transmit lane monitor
  typedef struct {
    int          cycle;
    real         time_ns;
    logic [3:0]  class_index;
    logic [5:0]  seq;
    logic        resend;
    logic [5:0]  oldest;
    logic        sync;
    logic        restart;
  } start_t;

  start_t      starts[$];
  logic        in_cell;
  int          word_count;
  logic [31:0] header;
  logic [31:0] crc;
  logic [255:0] payload_words;
  int          expired_pulses[$];
  int          resent_pulse_cycles[$];
  int          ack_pulse_cycles[$];
  logic [5:0]  ack_pulse_values[$];
  logic [5:0]  last_rx_ack;
  int          sent_pulses;
  int          resent_pulses;
  int          sync_pulses;
  int          nack_pulses;
  int          ack_pulses;
  int          crc_error_pulses;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      in_cell = 1'b0;
    end else begin
      sent_pulses      += int'(event_sent);
      resent_pulses    += int'(event_resent);
      sync_pulses      += int'(event_sync);
      nack_pulses      += int'(event_nack);
      ack_pulses       += int'(event_ack);
      crc_error_pulses += int'(event_crc_error);
      if (event_expired) begin
        expired_pulses.push_back(cycle);
      end
      if (event_resent) begin
        resent_pulse_cycles.push_back(cycle);
      end
      if (event_ack) begin
        ack_pulse_cycles.push_back(cycle);
        ack_pulse_values.push_back(last_rx_ack);
      end
      if ($isunknown(tx_data)) begin
        fail("tx_data unknown");
      end else if (^tx_data !== 1'b0) begin
        fail($sformatf("parity error on word %h", tx_data));
      end else if (!tx_data[32]) begin
        if (tx_data != '0) begin
          fail("idle word not zero");
        end
        if (in_cell) begin
          fail("cell cut short");
          in_cell = 1'b0;
        end
      end else if (tx_data[33]) begin
        start_t start;
        if (in_cell) begin
          fail("start inside a cell");
        end
        in_cell    = 1'b1;
        word_count = 1;
        header     = tx_data[31:0];
        crc        = crc32_word(CRC_INIT, tx_data[31:0]);
        start.cycle       = cycle;
        start.time_ns     = last_core_edge;
        start.class_index = header[3:0];
        start.seq         = header[9:4];
        start.resend      = header[10];
        start.oldest      = header[16:11];
        start.sync        = header[17];
        start.restart     = header[18];
        starts.push_back(start);
        if (cycle - release_cycle < 512) begin
          fail("a cell was sent in the quiet time after reset");
        end
        if (header[31:19] != '0 || header[34] || header[18] && !header[17]) begin
          fail($sformatf("bad header %h", header));
        end
      end else if (!in_cell) begin
        fail("word outside a cell");
      end else if (word_count <= 8) begin
        if (tx_data[34]) begin
          fail("end bit early");
        end
        payload_words[32*(word_count-1) +: 32] = tx_data[31:0];
        crc = crc32_word(crc, tx_data[31:0]);
        word_count++;
      end else begin
        if (!tx_data[34]) begin
          fail("tenth word without end bit");
        end else if (tx_data[31:0] !== ~crc) begin
          fail("crc word wrong");
        end else begin
          check_lane_payload(header, payload_words);
          far_end_receive(header, payload_words);
        end
        in_cell = 1'b0;
      end
    end
  end

  // every cell on the lane carries the payload its class and sequence were
  // first sent with, and a sync cell carries zeros
  int first_sends[NUM_CLASSES];
  int sent_absolute[NUM_CLASSES][64];

  function automatic void check_lane_payload(input logic [31:0] cell_header, input logic [255:0] payload);
    int class_index;
    int absolute;
    class_index = cell_header[3:0];
    if (class_index >= NUM_CLASSES) begin
      return;
    end
    if (cell_header[17]) begin
      if (payload != '0) begin
        fail("sync cell with a payload");
      end
      return;
    end
    if (!cell_header[10]) begin
      absolute = first_sends[class_index];
      first_sends[class_index]++;
      if (6'(absolute) != cell_header[9:4]) begin
        fail($sformatf("class %0d cell %0d sent with seq %0d", class_index, absolute, cell_header[9:4]));
      end
      sent_absolute[class_index][cell_header[9:4]] = absolute;
    end else begin
      absolute = sent_absolute[class_index][cell_header[9:4]];
    end
    if (absolute >= fed[class_index].size() || payload !== fed[class_index][absolute]) begin
      fail($sformatf("class %0d seq %0d left with the wrong payload (resend %0d)", class_index,
                     cell_header[9:4], cell_header[10]));
    end
  endfunction

  // far end
  int           expected[NUM_CLASSES];
  logic [63:0]  buffered[NUM_CLASSES];
  logic [255:0] buffered_payload[NUM_CLASSES][64];
  bit           restart_seen[NUM_CLASSES];
  bit           echo_due[NUM_CLASSES];
  int           echo_end_cycle[NUM_CLASSES];
  int           change_cycle[NUM_CLASSES];
  int           unacked[NUM_CLASSES];
  int           last_nack[NUM_CLASSES];
  bit           silent[NUM_CLASSES];
  bit           nack_enable = 1'b1;
  bit           drop_valid;
  int           drop_class;
  int           drop_absolute;
  int           reset_epoch;
  bit           hold_generator;
  int           release_cycle;
  bit           corrupt_nack;
  int           corrupt_cycle = -1;
  int           expected_crc_errors;
  bit           forced_ack_valid;
  logic [3:0]   forced_ack_class;
  logic [5:0]   forced_ack_seq;
  int           delivered;
  int           dropped;

  typedef struct {
    logic [3:0] class_index;
    logic [5:0] seq;
    real        last_byte_ns;
    int         last_byte_cycle;
    bit         matched;
  } nack_record_t;

  nack_record_t nack_records[$];
  int           retransmit_max;
  int           retransmit_measured;

  function automatic void deliver(input int class_index, input logic [255:0] payload);
    int absolute;
    absolute = expected[class_index];
    if (absolute >= fed[class_index].size()) begin
      fail($sformatf("class %0d delivered cell %0d that was never fed", class_index, absolute));
    end else if (payload !== fed[class_index][absolute]) begin
      fail($sformatf("class %0d cell %0d payload differs", class_index, absolute));
    end
    expected[class_index]++;
    delivered++;
    unacked[class_index]++;
    if (change_cycle[class_index] < 0) begin
      change_cycle[class_index] = cycle;
    end
  endfunction

  function automatic void drain(input int class_index);
    while (buffered[class_index][expected[class_index] % 64]) begin
      buffered[class_index][expected[class_index] % 64] = 1'b0;
      deliver(class_index, buffered_payload[class_index][expected[class_index] % 64]);
    end
  endfunction

  function automatic void far_end_receive(input logic [31:0] cell_header, input logic [255:0] payload);
    int         class_index;
    logic [5:0] seq;
    logic [5:0] oldest;
    logic [5:0] step;
    logic [5:0] distance;
    bit         sync;
    bit         restart;
    class_index = cell_header[3:0];
    seq         = cell_header[9:4];
    oldest      = cell_header[16:11];
    sync        = cell_header[17];
    restart     = cell_header[18];
    if (class_index >= NUM_CLASSES) begin
      fail("cell of an unknown class");
      return;
    end
    if (!sync && echo_end_cycle[class_index] < 0) begin
      fail($sformatf("class %0d sent data before its restart was echoed", class_index));
    end
    if (silent[class_index] && echo_end_cycle[class_index] >= 0) begin
      return;
    end
    if (drop_valid && !sync && !cell_header[10] && class_index == drop_class
        && 6'(seq - 6'(expected[class_index])) < 6'd32
        && expected[class_index] + int'(6'(seq - 6'(expected[class_index]))) == drop_absolute) begin
      drop_valid = 1'b0;
      dropped++;
      return;
    end
    if (sync && restart) begin
      restart_seen[class_index] = 1'b1;
      echo_due[class_index]     = 1'b1;
      expected[class_index]     = int'(oldest);
      buffered[class_index]     = '0;
      return;
    end
    if (!restart_seen[class_index]) begin
      fail("cell before the restart sync");
      return;
    end
    step = 6'(oldest - 6'(expected[class_index]));
    if (step >= 6'd1 && step <= 6'd31 || sync && step == 6'd32) begin
      for (int given = 0; given < int'(step); given++) begin
        buffered[class_index][(expected[class_index] + given) % 64] = 1'b0;
      end
      expected[class_index] += int'(step);
      if (change_cycle[class_index] < 0) begin
        change_cycle[class_index] = cycle;
      end
      drain(class_index);
    end
    if (!sync) begin
      distance = 6'(seq - 6'(expected[class_index]));
      if (distance == 6'd0) begin
        deliver(class_index, payload);
        drain(class_index);
      end else if (distance < 6'd32) begin
        buffered[class_index][seq]         = 1'b1;
        buffered_payload[class_index][seq] = payload;
      end
    end
  endfunction

  // receive lane
  task automatic send_rx_cell(input logic [31:0] rx_header, input bit corrupt);
    logic [7:0]  bytes[40];
    logic [31:0] rx_crc;
    int          epoch;
    epoch = reset_epoch;
    for (int index = 0; index < 4; index++) begin
      bytes[index] = rx_header[8*index +: 8];
    end
    for (int index = 4; index < 36; index++) begin
      bytes[index] = 8'($urandom);
    end
    rx_crc = CRC_INIT;
    for (int index = 0; index < 36; index++) begin
      rx_crc = crc32_byte(rx_crc, bytes[index]);
    end
    rx_crc = ~rx_crc;
    for (int index = 0; index < 4; index++) begin
      bytes[36+index] = rx_crc[8*index +: 8] ^ 8'(corrupt);
    end
    for (int index = 0; index < 40; index++) begin
      @(negedge rx_clk);
      rx_data <= {1'b1, index == 0, bytes[index]};
    end
    @(posedge rx_clk);
    if (!corrupt) begin
      last_rx_ack = rx_header[9:4];
    end
    if (rx_header[23:20] != 4'd15 && !corrupt) begin
      nack_record_t record;
      record.class_index     = rx_header[23:20];
      record.seq             = rx_header[29:24];
      record.last_byte_ns    = $realtime;
      record.last_byte_cycle = cycle;
      record.matched         = 1'b0;
      nack_records.push_back(record);
    end
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (rx_header[30] && !corrupt && epoch == reset_epoch && rx_header[3:0] == 4'(class_index)) begin
        echo_end_cycle[class_index] = cycle;
      end
    end
    @(negedge rx_clk);
    rx_data <= '0;
  endtask

  function automatic logic [31:0] build_rx_header();
    logic [31:0] value;
    int          chosen;
    int          best;
    value        = '0;
    value[3:0]   = 4'd15;
    value[13:10] = 4'd15;
    value[23:20] = 4'd15;
    chosen       = -1;

    if (forced_ack_valid) begin
      forced_ack_valid = 1'b0;
      value[3:0]       = forced_ack_class;
      value[9:4]       = forced_ack_seq;
      chosen           = forced_ack_class;
    end else begin
      for (int class_index = NUM_CLASSES - 1; class_index >= 0; class_index--) begin
        if (echo_due[class_index]) begin
          chosen = class_index;
        end
      end
      if (chosen >= 0) begin
        echo_due[chosen] = 1'b0;
        value[30]        = 1'b1;
      end else begin
        best = -1;
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (change_cycle[class_index] >= 0 && !silent[class_index]
              && (best < 0 || change_cycle[class_index] < best)) begin
            best   = change_cycle[class_index];
            chosen = class_index;
          end
        end
      end
      if (chosen >= 0) begin
        value[3:0] = 4'(chosen);
        value[9:4] = 6'(expected[chosen] - 1);
        change_cycle[chosen] = -1;
        unacked[chosen]      = 0;
      end
    end

    best = 0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (class_index != chosen && unacked[class_index] > best && !silent[class_index]) begin
        best         = unacked[class_index];
        value[13:10] = 4'(class_index);
        value[19:14] = 6'(expected[class_index] - 1);
      end
    end
    if (value[13:10] != 4'd15) begin
      change_cycle[value[13:10]] = -1;
      unacked[value[13:10]]      = 0;
    end

    if (nack_enable) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (buffered[class_index] != '0 && !silent[class_index] && value[23:20] == 4'd15
            && cycle - last_nack[class_index] >= 256) begin
          value[23:20]           = 4'(class_index);
          value[29:24]           = 6'(expected[class_index]);
          last_nack[class_index] = cycle;
        end
      end
    end
    return value;
  endfunction

  task automatic rx_generator();
    forever begin
      logic [31:0] rx_header;
      bit          corrupt;
      rx_header = build_rx_header();
      while (hold_generator) begin
        @(negedge rx_clk);
      end
      corrupt   = corrupt_nack && rx_header[23:20] != 4'd15;
      if (corrupt) begin
        corrupt_nack = 1'b0;
      end
      send_rx_cell(rx_header, corrupt);
      if (corrupt) begin
        corrupt_cycle = cycle;
      end
      repeat (1 + $urandom_range(0, 6)) @(negedge rx_clk);
    end
  endtask

  // checks over the start list
  function automatic int longest_back_to_back();
    int run;
    int longest;
    run     = 1;
    longest = 1;
    for (int index = 1; index < starts.size(); index++) begin
      if (starts[index].cycle - starts[index-1].cycle == 10) begin
        run++;
      end else begin
        run = 1;
      end
      if (run > longest) begin
        longest = run;
      end
    end
    return longest;
  endfunction

  function automatic void match_resends();
    for (int index = 0; index < starts.size(); index++) begin
      if (starts[index].resend) begin
        for (int record = nack_records.size() - 1; record >= 0; record--) begin
          if (!nack_records[record].matched
              && nack_records[record].class_index == starts[index].class_index
              && nack_records[record].seq == starts[index].seq
              && nack_records[record].last_byte_ns < starts[index].time_ns) begin
            int  latency;
            bit  lane_free;
            nack_records[record].matched = 1'b1;
            latency   = int'($ceil((starts[index].time_ns - nack_records[record].last_byte_ns) / CORE_PERIOD - 0.01));
            lane_free = index == 0 || starts[index-1].cycle < nack_records[record].last_byte_cycle - 2;
            if (lane_free) begin
              retransmit_measured++;
              if (latency > retransmit_max) begin
                retransmit_max = latency;
              end
              if (latency > RETRANSMIT_LIMIT) begin
                fail($sformatf("resend of class %0d seq %0d took %0d cycles", starts[index].class_index,
                               starts[index].seq, latency));
              end
            end
            break;
          end
        end
      end
    end
  endfunction

  function automatic int class_data_starts(input int class_index);
    int count;
    count = 0;
    foreach (starts[index]) begin
      if (starts[index].class_index == 4'(class_index) && !starts[index].sync && !starts[index].resend) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle(input int quiet);
    int since;
    since = 0;
    while (since < quiet) begin
      @(negedge core_clk);
      if (tx_data[32] || beats.size() != 0) begin
        since = 0;
      end else begin
        since++;
      end
    end
  endtask

  // tests
  task automatic run_restart_b2b();
    for (int class_index = 0; class_index < 3; class_index++) begin
      feed_quota[class_index] = -1;
    end
    wait_cycles(3000);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      feed_quota[class_index] = 0;
    end
    wait_idle(300);
    for (int class_index = 0; class_index < 3; class_index++) begin
      int first;
      first = -1;
      foreach (starts[index]) begin
        if (first < 0 && starts[index].class_index == 4'(class_index)) begin
          first = index;
        end
      end
      if (first < 0 || !starts[first].sync || !starts[first].restart) begin
        fail($sformatf("class %0d did not open with a restart sync cell", class_index));
      end
    end
    if (longest_back_to_back() < 30) begin
      fail($sformatf("longest run of starts 10 cycles apart is %0d", longest_back_to_back()));
    end
    if (delivered < 200) begin
      fail($sformatf("only %0d cells delivered", delivered));
    end
    $display("INFO delivered %0d, longest back-to-back run %0d starts", delivered, longest_back_to_back());
  endtask

  task automatic run_nack();
    feed_quota[0] = -1;
    feed_quota[1] = -1;
    wait_cycles(1500);
    feed_quota[0] = 0;
    feed_quota[1] = 0;
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      int sent_before;
      wait_idle(300);
      sent_before   = starts.size();
      drop_class    = 1;
      drop_absolute = fed[1].size();
      drop_valid    = 1'b1;
      feed_quota[1] = 2;
      wait_idle(400 + 3 * repeat_index);
      if (drop_valid) begin
        fail("the cell to lose was never sent");
      end
    end
    match_resends();
    if (retransmit_measured < 6) begin
      fail($sformatf("only %0d resends measured with the lane free", retransmit_measured));
    end
    $display("INFO retransmit_cycles max %0d over %0d resends", retransmit_max, retransmit_measured);
  endtask

  task automatic run_ack_cancel();
    int nack_seen;
    int ack_end;
    int resend_before;
    register_write(6'h05, 32'd5000);
    register_write(6'h00, 32'hFFFF_FFFF);
    register_write(6'h01, 32'hFFFF_FFFF);
    nack_enable   = 1'b0;
    drop_class    = 1;
    drop_absolute = 3;
    drop_valid    = 1'b1;
    feed_quota[1] = 6;
    while (first_sends[1] < 6 && cycle < 3000) begin
      @(negedge core_clk);
    end
    wait_idle(200);
    if (buffered[1] == '0) begin
      fail("class 1 has no gap");
    end
    wait_cycles(700);
    feed_quota[0] = -1;
    wait_cycles(400);

    nack_enable = 1'b1;
    nack_seen   = nack_records.size();
    while (nack_records.size() == nack_seen) begin
      @(negedge core_clk);
    end
    nack_enable = 1'b0;
    if (nack_records[nack_seen].class_index != 4'd1 || nack_records[nack_seen].seq != 6'd3) begin
      fail("unexpected nack");
    end
    forced_ack_class = 4'd1;
    forced_ack_seq   = 6'd5;
    forced_ack_valid = 1'b1;
    buffered[1]      = '0;
    expected[1]      = 6;
    while (forced_ack_valid) begin
      @(negedge core_clk);
    end
    wait_cycles(60);
    ack_end = cycle;
    resend_before = 0;
    foreach (starts[index]) begin
      if (starts[index].resend && starts[index].class_index == 4'd1 && starts[index].seq == 6'd3) begin
        resend_before++;
      end
    end
    if (resend_before != 0) begin
      fail("the resend started before the acknowledgment arrived, so the case was not reached");
    end
    if (nack_pulses == 0) begin
      fail("the nack was not accepted");
    end

    feed_quota[0] = 0;
    wait_idle(100);
    register_write(6'h00, 32'h0);
    register_write(6'h01, 32'h0);
    feed_quota[1] = 40;
    wait_cycles(1500);
    wait_idle(300);
    foreach (starts[index]) begin
      if (starts[index].resend && starts[index].class_index == 4'd1 && starts[index].seq == 6'd3
          && starts[index].cycle > ack_end - 60) begin
        fail("a resend of an acknowledged cell was started");
      end
    end
    if (expected[1] != 46) begin
      fail($sformatf("class 1 delivered up to %0d, 46 expected", expected[1]));
    end
  endtask

  task automatic run_expiry();
    localparam int BUDGET = 20;
    int first_sends[$];
    int expired_class_two;
    register_write(6'h08 + 6'd2, BUDGET);
    register_write(6'h05, 32'd200);
    silent[2]     = 1'b1;
    feed_quota[2] = 5;
    wait_cycles(1800);
    foreach (starts[index]) begin
      if (starts[index].class_index == 4'd2 && !starts[index].sync && !starts[index].resend) begin
        first_sends.push_back(starts[index].cycle);
      end
    end
    if (first_sends.size() != 5) begin
      fail($sformatf("%0d class 2 cells sent, 5 expected", first_sends.size()));
    end
    if (expired_pulses.size() != 5) begin
      fail($sformatf("%0d expiries, 5 expected", expired_pulses.size()));
    end else begin
      foreach (first_sends[index]) begin
        int age;
        age = expired_pulses[index] - first_sends[index];
        if (age < 16 * BUDGET - 15 || age > 16 * BUDGET + 160 + 8) begin
          fail($sformatf("cell %0d expired %0d cycles after its first start", index, age));
        end
      end
    end
    expired_class_two = 0;
    foreach (starts[index]) begin
      if (starts[index].class_index == 4'd2 && starts[index].resend) begin
        int seq;
        seq = int'(starts[index].seq);
        if (seq < first_sends.size() && starts[index].cycle - first_sends[seq] >= 16 * BUDGET) begin
          fail($sformatf("cell %0d resent after its budget", seq));
        end
      end
      if (starts[index].class_index == 4'd2 && starts[index].sync && !starts[index].restart
          && starts[index].oldest == 6'd5) begin
        expired_class_two++;
      end
    end
    if (expired_class_two == 0) begin
      fail("no sync cell carried oldest past the expired cells");
    end
    if (resent_pulses == 0) begin
      fail("no timeout resend before the budget ran out");
    end
  endtask

  task automatic run_crc_nack();
    int lost_seq;
    int resends_after;
    feed_quota[0] = -1;
    feed_quota[1] = -1;
    wait_cycles(1000);
    feed_quota[0] = 0;
    feed_quota[1] = 0;
    wait_idle(300);
    lost_seq      = fed[1].size() % 64;
    drop_class    = 1;
    drop_absolute = fed[1].size();
    drop_valid    = 1'b1;
    corrupt_nack  = 1'b1;
    feed_quota[1] = 2;
    while (corrupt_nack) begin
      @(negedge core_clk);
    end
    expected_crc_errors = 1;
    wait_cycles(150);
    foreach (starts[index]) begin
      if (starts[index].resend && starts[index].cycle > corrupt_cycle) begin
        fail("a resend followed a nack that failed its crc");
      end
    end
    wait_cycles(900);
    resends_after = 0;
    foreach (starts[index]) begin
      if (starts[index].resend && starts[index].class_index == 4'd1 && starts[index].seq == 6'(lost_seq)) begin
        resends_after++;
      end
    end
    if (resends_after == 0) begin
      fail("the lost cell was never resent");
    end
    if (expected[1] != fed[1].size()) begin
      fail($sformatf("class 1 delivered %0d of %0d cells", expected[1], fed[1].size()));
    end
  endtask

  // a timeout resend of base races the acknowledgment that moves base; a resend
  // may start no later than the cycle in which the acknowledgment applies
  task automatic run_ack_race();
    int resend_index;
    int boundary;
    int timeout;
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = 36;
    end
    register_write(6'h05, 32'(timeout));
    feed_quota[1] = -1;
    wait_cycles(6000);
    feed_quota[1] = 0;
    wait_idle(300);
    resend_index = 0;
    boundary     = 0;
    foreach (starts[index]) begin
      if (starts[index].resend) begin
        int resent_cycle;
        resent_cycle = resent_pulse_cycles[resend_index];
        resend_index++;
        begin
          int first_send;
          first_send = -1;
          for (int earlier = index - 1; earlier >= 0; earlier--) begin
            if (first_send < 0 && !starts[earlier].resend && !starts[earlier].sync
                && starts[earlier].seq == starts[index].seq) begin
              first_send = starts[earlier].cycle;
            end
          end
          foreach (ack_pulse_cycles[ack]) begin
            if (ack_pulse_cycles[ack] > first_send
                && 6'(ack_pulse_values[ack] - starts[index].seq) < 6'd32) begin
              if (resent_cycle >= ack_pulse_cycles[ack] + 2) begin
                fail($sformatf("seq %0d resent at cycle %0d after its acknowledgment at %0d",
                               starts[index].seq, resent_cycle, ack_pulse_cycles[ack]));
              end
              if (resent_cycle == ack_pulse_cycles[ack] + 1) begin
                boundary++;
              end
              break;
            end
          end
        end
      end
    end
    if (resend_index < 20 || boundary == 0) begin
      fail($sformatf("only %0d timeout resends, %0d of them next to their acknowledgment", resend_index, boundary));
    end
    $display("INFO %0d timeout resends, %0d started in the cycle of their acknowledgment", resend_index, boundary);
  endtask

  // the far end keeps its own state across the port's reset; only the
  // testbench's records of what was fed and sent start again
  task automatic clear_after_reset();
    beats.delete();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      fed[class_index].delete();
      first_sends[class_index]    = 0;
      echo_end_cycle[class_index] = -1;
    end
    starts.delete();
    nack_records.delete();
    sent_pulses   = 0;
    resent_pulses = 0;
    sync_pulses   = 0;
    reset_epoch++;
  endtask

  // an echo built before a second reset arrives after the release and must
  // not end the new restart
  task automatic run_stale_echo();
    int first;
    feed_quota[0] = -1;
    while (!echo_due[0] && cycle < 3000) begin
      @(negedge core_clk);
    end
    hold_generator = 1'b1;
    while (echo_due[0]) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    clear_after_reset();
    wait_cycles(5);
    clear_after_reset();
    core_rst_n     = 1'b1;
    release_cycle  = cycle;
    wait_cycles(3);
    hold_generator = 1'b0;
    wait_cycles(1500);
    feed_quota[0] = 0;
    wait_idle(300);
    first = -1;
    foreach (starts[index]) begin
      if (first < 0 && starts[index].class_index == 4'd0) begin
        first = index;
      end
    end
    if (first < 0 || !starts[first].sync || !starts[first].restart) begin
      fail("class 0 did not restart with a restart sync cell after the stale echo");
    end
    if (expected[0] != fed[0].size() || fed[0].size() < 50) begin
      fail($sformatf("class 0 delivered %0d of %0d cells after the reset", expected[0], fed[0].size()));
    end
  endtask

  task automatic run_reset_restart();
    int delivered_before;
    for (int class_index = 0; class_index < 3; class_index++) begin
      feed_quota[class_index] = -1;
    end
    wait_cycles(2000);
    if (delivered < 100) begin
      fail("traffic did not start before the reset");
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    clear_after_reset();
    wait_cycles(5);
    clear_after_reset();
    core_rst_n    = 1'b1;
    release_cycle = cycle;
    delivered_before = delivered;
    wait_cycles(2000);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      feed_quota[class_index] = 0;
    end
    wait_idle(300);
    for (int class_index = 0; class_index < 3; class_index++) begin
      int first;
      first = -1;
      foreach (starts[index]) begin
        if (first < 0 && starts[index].class_index == 4'(class_index)) begin
          first = index;
        end
      end
      if (first < 0 || !starts[first].sync || !starts[first].restart || starts[first].oldest != 6'd0) begin
        fail($sformatf("class %0d did not restart with a restart sync cell after the reset", class_index));
      end
    end
    if (delivered - delivered_before < 100) begin
      fail($sformatf("only %0d cells delivered after the reset", delivered - delivered_before));
    end
  endtask

  // checks inside the port, kept in every test: a queued resend carries the
  // stamp its slot holds and a live sequence, and the resend buffer is valid
  // only for a chunk in use
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (u_dut.u_resend_queue.timeout_take || u_dut.u_resend_queue.nack_take) begin
        int         queued_class;
        logic [5:0] queued_seq;
        logic [6:0] queued_slot;
        logic [7:0] queued_stamp;
        queued_class = int'(u_dut.u_resend_queue.new_entry.class_index);
        queued_seq   = u_dut.u_resend_queue.new_entry.seq;
        queued_slot  = u_dut.u_resend_queue.new_entry.slot;
        queued_stamp = u_dut.u_resend_queue.new_entry.stamp;
        if (queued_stamp !== u_dut.u_slot_table.stamp[queued_slot]) begin
          fail($sformatf("resend of class %0d seq %0d queued with stamp %0d, its slot %0d holds %0d",
                         queued_class, queued_seq, queued_stamp, queued_slot,
                         u_dut.u_slot_table.stamp[queued_slot]));
        end
        if (6'(queued_seq - u_dut.class_oldest[queued_class])
            >= 6'(u_dut.class_next[queued_class] - u_dut.class_oldest[queued_class])) begin
          fail($sformatf("resend of class %0d seq %0d queued while not live", queued_class, queued_seq));
        end
      end
      if (u_dut.buffer_valid && !u_dut.u_slot_table.chunk_used[u_dut.buffer_slot[6:2]]) begin
        fail($sformatf("resend buffer valid for slot %0d of a free chunk", u_dut.buffer_slot));
      end
    end
  end

  // cycle alignments of the directed cases, seen from inside so that a case
  // that no longer meets its alignment fails rather than passes unexercised
  int grant_at_ack_one = -100;
  int last_nack_enqueue = -100;
  int aligned_timeout;
  int aligned_nack_start;
  int aligned_release;
  int aligned_buffered_pick;
  int blocked_prefetch;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (u_dut.timeout_lookup_grant && u_dut.timeout_lookup_grant_class == 1
          && u_dut.u_tracker.stage_a && u_dut.u_tracker.base_moved[1]) begin
        grant_at_ack_one = cycle;
      end
      if (u_dut.nack_enqueue) begin
        last_nack_enqueue = cycle;
      end
      // timer expiry, the ack of base and the next cell's pick: the lookup is
      // granted in the ack's cycle, a nack result meets it three cycles later
      // and the class's next cell starts three cycles after that
      if (u_dut.start_valid && u_dut.start_new && u_dut.start_class == 1
          && last_nack_enqueue == grant_at_ack_one + 3 && cycle == grant_at_ack_one + 6) begin
        aligned_timeout++;
      end
      // a nack lookup reads its stamp in the start cycle of its own sequence
      if (u_dut.u_slot_table.lookup_pending && u_dut.u_slot_table.lookup_tag_held == '0
          && u_dut.start_valid && u_dut.start_new
          && u_dut.u_slot_table.lookup_slot == u_dut.start_slot) begin
        aligned_nack_start++;
      end
      // the chunk of a nack lookup's hit may be released in the result cycle
      if (u_dut.result_valid && u_dut.result_tag == '0 && u_dut.result_hit
          && u_dut.u_slot_table.ring_count[0] != '0
          && u_dut.class_oldest[0][5:2] != u_dut.u_slot_table.ring_head[0]
          && u_dut.u_slot_table.ring[0][0] == u_dut.result_slot[6:2]) begin
        aligned_release++;
      end
      // a prefetch read granted in the pick cycle of a resend held in the buffer
      if (u_dut.u_scheduler.pick_resend && u_dut.buffer_valid && u_dut.buffer_slot == u_dut.head_slot
          && u_dut.prefetch_grant) begin
        aligned_buffered_pick++;
      end
      if (u_dut.u_prefetch.prefetch_pending && u_dut.buffer_busy && u_dut.u_formatter.from_buffer) begin
        blocked_prefetch++;
      end
    end
  end

  // directed cases: cells and receive cells placed on exact cycles
  int rx_header_latency;
  int rx_end_latency;
  int ready_latency;

  function automatic logic [31:0] rx_header_of(input int ack_a_class, input int ack_a_seq,
                                               input int nack_class, input int nack_seq);
    logic [31:0] value;
    value        = '0;
    value[3:0]   = 4'(ack_a_class);
    value[9:4]   = 6'(ack_a_seq);
    value[13:10] = 4'd15;
    value[23:20] = 4'(nack_class);
    value[29:24] = 6'(nack_seq);
    return value;
  endfunction

  task automatic feed_cell_at(input int class_index, input int due);
    logic [255:0] payload;
    beat_t        beat;
    for (int word = 0; word < 8; word++) begin
      payload[32*word +: 32] = $urandom;
    end
    fed[class_index].push_back(payload);
    beat.due         = due;
    beat.last        = 1'b0;
    beat.class_index = 4'(class_index);
    beat.data        = payload[127:0];
    beats.push_back(beat);
    beat.due  = due + 1;
    beat.last = 1'b1;
    beat.data = payload[255:128];
    beats.push_back(beat);
  endtask

  task automatic wait_until_cycle(input int target);
    if (cycle > target) begin
      fail($sformatf("cycle %0d planned, already at %0d", target, cycle));
    end
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // a receive cell launched in cycle x ends (cell_end) in cycle x + rx_end_latency
  task automatic launch_rx_cell(input logic [31:0] rx_header, input int target_cycle);
    wait_until_cycle(target_cycle);
    fork
      send_rx_cell(rx_header, 1'b0);
    join_none
  endtask

  task automatic measure_rx_latency();
    int launch;
    @(negedge core_clk);
    launch = cycle;
    launch_rx_cell(rx_header_of(15, 0, 15, 0), launch);
    while (!u_dut.hdr_valid) begin
      @(negedge core_clk);
    end
    rx_header_latency = cycle - launch;
    while (!u_dut.cell_end) begin
      @(negedge core_clk);
    end
    rx_end_latency = cycle - launch;
    wait_cycles(20);
  endtask

  // a cell whose first beat is due in cycle x can be picked from x + ready_latency
  task automatic measure_ready_latency(input int class_index);
    int due;
    due = cycle + 3;
    feed_cell_at(class_index, due);
    while (!u_dut.u_scheduler.new_ready[class_index]) begin
      @(negedge core_clk);
    end
    ready_latency = cycle - due;
    wait_cycles(20);
  endtask

  task automatic ack_class(input int class_index);
    int target;
    target = int'(u_dut.class_next[class_index]) - 1;
    @(negedge core_clk);
    launch_rx_cell(rx_header_of(class_index, target, 15, 0), cycle);
    while (u_dut.class_base[class_index] != u_dut.class_next[class_index]) begin
      @(negedge core_clk);
    end
    wait_cycles(10);
  endtask

  // open classes with the far end answering, then silence it
  task automatic open_classes(input int count);
    bit settled;
    for (int class_index = 0; class_index < count; class_index++) begin
      feed_quota[class_index] = 2;
    end
    settled = 1'b0;
    while (!settled && cycle < 4000) begin
      @(negedge core_clk);
      settled = 1'b1;
      for (int class_index = 0; class_index < count; class_index++) begin
        if (first_sends[class_index] < 2 || u_dut.class_base[class_index] != u_dut.class_next[class_index]) begin
          settled = 1'b0;
        end
      end
    end
    hold_generator = 1'b1;
    wait_cycles(120);
    if (!settled) begin
      fail("classes did not open");
    end
  endtask

  task automatic wait_fire(input int class_index, input int timeout, input int lead, output int fire);
    while (int'(u_dut.u_tracker.timer[class_index]) != timeout - 1 - lead) begin
      @(negedge core_clk);
    end
    fire = cycle + lead;
  endtask

  function automatic int resends_of(input int class_index, input int seq, input int after);
    int count;
    count = 0;
    foreach (starts[index]) begin
      if (starts[index].resend && starts[index].class_index == 4'(class_index)
          && starts[index].seq == 6'(seq) && starts[index].cycle > after) begin
        count++;
      end
    end
    return count;
  endfunction

  // timer expiry, the ack of base and the next cell's pick meet: the timeout
  // lookup of base b is granted in the cycle whose commit acknowledges b, its
  // result meets an accepted nack and is looked up again, now for b + 1, whose
  // first start is in that lookup's stamp-read cycle
  task automatic run_timeout_meets_ack_and_start();
    localparam int TIMEOUT = 400;
    int seq_base;
    int seq_other;
    int fire;
    int commit;
    int next_start;
    register_write(6'h04, 32'h2);
    register_write(6'h00, 32'hFFFF_FFFF);
    register_write(6'h01, 32'hFFFF_FFFF);
    register_write(6'h05, TIMEOUT);
    open_classes(2);
    measure_rx_latency();
    seq_other = int'(u_dut.class_next[0]);
    measure_ready_latency(0);
    wait_cycles(200);
    seq_base = int'(u_dut.class_next[1]);
    feed_cell_at(1, cycle + 3);
    while (int'(u_dut.class_next[1]) == seq_base) begin
      @(negedge core_clk);
    end

    wait_fire(1, TIMEOUT, 120, fire);
    commit = fire + 1;
    feed_cell_at(0, commit - 5 - ready_latency);
    feed_cell_at(1, commit + 5 - ready_latency);
    launch_rx_cell(rx_header_of(1, seq_base, 0, seq_other), commit - rx_end_latency);
    wait_cycles(150);
    next_start = -1;
    foreach (starts[index]) begin
      if (starts[index].class_index == 4'd1 && !starts[index].resend && !starts[index].sync
          && starts[index].seq == 6'(seq_base + 1)) begin
        next_start = starts[index].cycle;
      end
    end
    if (aligned_timeout != 1) begin
      fail($sformatf("alignment reached %0d times (latencies %0d, %0d)", aligned_timeout, rx_end_latency,
                     ready_latency));
    end
    if (next_start < 0) begin
      fail("the next cell was not sent");
    end
    if (resends_of(1, seq_base + 1, 0) != 0) begin
      fail($sformatf("class 1 seq %0d resent right after its first send", seq_base + 1));
    end
  endtask

  // a nack for a sequence whose cell is first started in the nack lookup's
  // stamp-read cycle queues no resend
  task automatic run_nack_before_first_send();
    int seq;
    int header_cycle;
    register_write(6'h05, 32'd4000);
    open_classes(1);
    measure_rx_latency();
    measure_ready_latency(0);
    ack_class(0);
    seq          = int'(u_dut.class_next[0]);
    header_cycle = cycle + 80;
    feed_cell_at(0, header_cycle + 1 - ready_latency);
    launch_rx_cell(rx_header_of(15, 0, 0, seq), header_cycle - rx_header_latency);
    wait_cycles(200);
    if (aligned_nack_start != 1) begin
      fail($sformatf("alignment reached %0d times (latencies %0d, %0d)", aligned_nack_start,
                     rx_header_latency, ready_latency));
    end
    if (resends_of(0, seq, 0) != 0) begin
      fail($sformatf("class 0 seq %0d resent for a nack that came before its first send", seq));
    end
  endtask

  // a nack lookup hits the last sequence of a chunk, which expires so that
  // the chunk could be released in the lookup's result cycle; the header is
  // moved one cycle later in each round across the expiry
  task automatic run_nack_then_expiry_then_reuse();
    localparam int BUDGET = 2;
    register_write(6'h05, 32'd5000);
    open_classes(1);
    measure_rx_latency();
    measure_ready_latency(0);
    ack_class(0);
    register_write(6'h08, BUDGET);
    for (int round = 0; round < 30; round++) begin
      int first;
      int count;
      int last_seq;
      int last_start;
      first    = int'(u_dut.class_next[0]);
      count    = 4 - first % 4;
      last_seq = first + count - 1;
      for (int index = 0; index < count; index++) begin
        feed_cell_at(0, cycle + 5 + 10 * index);
      end
      last_start = -1;
      while (last_start < 0) begin
        @(negedge core_clk);
        if (u_dut.start_valid && u_dut.start_new && u_dut.start_class == 0
            && int'(u_dut.start_seq) == last_seq % 64) begin
          last_start = cycle;
        end
      end
      launch_rx_cell(rx_header_of(15, 0, 0, last_seq), last_start + 12 + round - rx_header_latency);
      while (u_dut.class_oldest[0] != u_dut.class_next[0]) begin
        @(negedge core_clk);
      end
      wait_cycles(60);
      ack_class(0);
    end
    if (aligned_release == 0) begin
      fail("no nack lookup met the release of its chunk in its result cycle");
    end
    $display("INFO release in the result cycle met %0d times", aligned_release);
  endtask

  // a timeout resend of a cell held in the resend buffer is picked while a
  // nack lookup for another cell asks for its prefetch read; the header is
  // moved one cycle later in each round
  task automatic run_prefetch_at_buffered_pick();
    localparam int TIMEOUT = 300;
    int seq_first;
    register_write(6'h05, TIMEOUT);
    open_classes(2);
    measure_rx_latency();
    measure_ready_latency(1);
    ack_class(1);
    seq_first = int'(u_dut.class_next[0]);
    feed_cell_at(0, cycle + 3);
    feed_cell_at(0, cycle + 13);
    while (int'(u_dut.class_next[0]) != (seq_first + 2) % 64) begin
      @(negedge core_clk);
    end
    for (int round = 0; round < 8; round++) begin
      int fire;
      @(negedge core_clk);
      launch_rx_cell(rx_header_of(15, 0, 0, seq_first), cycle);
      while (!(u_dut.start_valid && u_dut.start_resend && u_dut.u_formatter.use_buffer)) begin
        @(negedge core_clk);
      end
      wait_cycles(40);
      wait_fire(0, TIMEOUT, 120, fire);
      feed_cell_at(1, fire + 1 - ready_latency);
      launch_rx_cell(rx_header_of(15, 0, 0, seq_first + 1), fire + 3 + round - rx_header_latency);
      wait_cycles(150);
      ack_class(1);
    end
    if (aligned_buffered_pick == 0 || blocked_prefetch == 0) begin
      fail($sformatf("prefetch granted at a buffered pick %0d times, held by a buffered resend %0d cycles",
                     aligned_buffered_pick, blocked_prefetch));
    end
    $display("INFO prefetch granted at a buffered pick %0d times, held %0d cycles", aligned_buffered_pick,
             blocked_prefetch);
  endtask

  // two classes time out in the same cycle, and the higher one's lookup
  // waits for the arbiter while an acknowledgment moves its base; the
  // waiting lookup must not be made for the new base, which has not timed out
  int waiting_at_ack;

  always @(negedge core_clk) begin
    if (core_rst_n && u_dut.u_tracker.stage_a && u_dut.u_tracker.base_moved[1] && u_dut.timeout_lookup[1]
        && !(u_dut.timeout_lookup_grant && u_dut.timeout_lookup_grant_class == 1)) begin
      waiting_at_ack++;
    end
  end

  task automatic run_timeout_waits_across_ack();
    localparam int TIMEOUT = 400;
    int seq_base;
    int fire;
    int commit;
    register_write(6'h05, TIMEOUT);
    open_classes(2);
    measure_rx_latency();
    seq_base = int'(u_dut.class_next[1]);
    feed_cell_at(1, cycle + 3);
    feed_cell_at(1, cycle + 13);
    feed_cell_at(1, cycle + 23);
    wait_cycles(60);
    feed_cell_at(0, cycle + 3);
    wait_cycles(40);

    // ack_b of class 1 decides in the cycle in which class 0 fires, so both
    // timers restart at one edge
    wait_fire(0, TIMEOUT, 120, fire);
    begin
      logic [31:0] ack_b_header;
      ack_b_header        = rx_header_of(15, 0, 15, 0);
      ack_b_header[13:10] = 4'd1;
      ack_b_header[19:14] = 6'(seq_base);
      launch_rx_cell(ack_b_header, fire - 2 - rx_end_latency);
    end
    wait_cycles(80);
    if (u_dut.u_tracker.timer[0] != u_dut.u_tracker.timer[1] || u_dut.class_base[1] != 6'(seq_base + 1)) begin
      fail("the two timers did not restart together");
    end

    wait_fire(1, TIMEOUT, 120, fire);
    commit = fire + 1;
    launch_rx_cell(rx_header_of(1, seq_base + 1, 15, 0), commit - rx_end_latency);
    wait_cycles(200);
    if (waiting_at_ack != 1) begin
      fail($sformatf("alignment reached %0d times (latency %0d)", waiting_at_ack, rx_end_latency));
    end
    if (resends_of(1, seq_base + 2, commit) != 0) begin
      fail($sformatf("class 1 seq %0d resent on a timeout of the base before it", seq_base + 2));
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "restart_b2b";
    end
    // the directed cases place receive cells on exact core cycles, so the
    // receive clock runs at the core period with a fixed phase
    if (test inside {"timeout_meets_ack_and_start", "nack_before_first_send",
                     "nack_then_expiry_then_reuse", "prefetch_at_buffered_pick",
                     "timeout_waits_across_ack"}) begin
      rx_period = CORE_PERIOD;
    end
    rx_data    = '0;
    cell_valid = 1'b0;
    cell_last  = 1'b0;
    cell_class = '0;
    cell_data  = '0;
    cfg_write  = 1'b0;
    cfg_read   = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    in_cell    = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      feed_quota[class_index]     = 0;
      first_sends[class_index]    = 0;
      change_cycle[class_index]   = -1;
      echo_end_cycle[class_index] = -1;
      last_nack[class_index]      = -1000;
      buffered[class_index]       = '0;
    end
    for (int stage = 0; stage < WANT_DELAY; stage++) begin
      want_pipe[stage] = '0;
    end
    repeat (10) @(negedge core_clk);
    core_rst_n    = 1'b1;
    rx_rst_n      = 1'b1;
    release_cycle = cycle;
    repeat (10) @(negedge core_clk);
    fork
      rx_generator();
    join_none

    case (test)
      "restart_b2b": run_restart_b2b();
      "nack":        run_nack();
      "ack_cancel":  run_ack_cancel();
      "expiry":      run_expiry();
      "crc_nack":    run_crc_nack();
      "ack_race":    run_ack_race();
      "stale_echo":  run_stale_echo();
      "reset_restart": run_reset_restart();
      "timeout_meets_ack_and_start": run_timeout_meets_ack_and_start();
      "nack_before_first_send": run_nack_before_first_send();
      "nack_then_expiry_then_reuse": run_nack_then_expiry_then_reuse();
      "prefetch_at_buffered_pick": run_prefetch_at_buffered_pick();
      "timeout_waits_across_ack": run_timeout_waits_across_ack();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    wait_idle(50);
    if (sent_pulses != starts.size()) begin
      fail($sformatf("%0d sent events for %0d cells", sent_pulses, starts.size()));
    end
    begin
      int resends;
      int syncs;
      resends = 0;
      syncs   = 0;
      foreach (starts[index]) begin
        resends += int'(starts[index].resend);
        syncs   += int'(starts[index].sync);
      end
      if (resends != resent_pulses || syncs != sync_pulses) begin
        fail($sformatf("resend or sync events (%0d, %0d) differ from cells (%0d, %0d)",
                       resent_pulses, sync_pulses, resends, syncs));
      end
    end
    if (crc_error_pulses != expected_crc_errors) begin
      fail($sformatf("%0d receive crc errors, %0d expected", crc_error_pulses, expected_crc_errors));
    end
    $display("INFO %0d cells on the lane, %0d delivered, %0d lost on purpose", starts.size(), delivered, dropped);
    if (errors == 0) begin
      $display("PASS %s", test);
    end else begin
      $error("FAIL %s with %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 20000);
    $error("FAIL time limit");
    $finish;
  end

endmodule
