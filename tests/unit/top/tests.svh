// test bodies, included into tb

localparam logic [NUM_CLASSES-1:0] ALL_CLASSES = '1;

// per port and class: expected cells in order
// one queue per port and class at index 16 * port + class (a flat array of
// queues, which every simulator tried handles the same way)
logic [255:0] expected [64][$];

task automatic expect_cell(input int port, input int class_index, input logic [255:0] data);
  expected[16 * port + class_index].push_back(data);
endtask

// every cell received must be the next one of its port and class
task automatic check_received(input int port, input int first, input int last);
  for (int index = first; index < last; index++) begin
    int class_index;
    logic [255:0] data;
    class_index = received_class(port, index);
    data = received_data(port, index);
    if (class_index >= NUM_CLASSES) begin
      fail($sformatf("port %0d cell %0d has class %0d", port, index, class_index));
    end else if (expected[16 * port + class_index].size() == 0) begin
      fail($sformatf("port %0d cell %0d class %0d not expected", port, index, class_index));
    end else begin
      logic [255:0] want;
      want = expected[16 * port + class_index].pop_front();
      if (data !== want) begin
        fail($sformatf("port %0d cell %0d class %0d data out of order or wrong: word 0 is 0x%08h, 0x%08h expected",
                       port, index, class_index, data[31:0], want[31:0]));
      end
    end
  end
endtask

task automatic check_all_delivered();
  for (int port = 0; port < 4; port++) begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (expected[16 * port + class_index].size() != 0) begin
        fail($sformatf("port %0d class %0d: %0d cells never delivered", port, class_index, expected[16 * port + class_index].size()));
      end
    end
  end
endtask

// the class of every cell must have been wanted when the top picked it, and
// starts on one port must be at least ten cycles apart
task automatic check_starts(input int port, input int first, input int last, input bit exact_ten);
  for (int index = first; index < last; index++) begin
    longint start;
    logic [13:0] picked;
    logic [NUM_CLASSES-1:0] seen;
    start = received_cycle(port, index);
    picked = start - 7;
    case (port)
      0: seen = dut.u_port_0.want_history[picked];
      1: seen = dut.u_port_1.want_history[picked];
      2: seen = dut.u_port_2.want_history[picked];
      default: seen = dut.u_port_3.want_history[picked];
    endcase
    if (!seen[received_class(port, index)]) begin
      fail($sformatf("port %0d cell %0d class %0d started without cell_want", port, index, received_class(port, index)));
    end
    if (index > first) begin
      longint interval;
      interval = start - received_cycle(port, index - 1);
      if (interval < 10) fail($sformatf("port %0d: starts %0d cycles apart", port, interval));
      if (exact_ten && interval != 10) fail($sformatf("port %0d backlogged: starts %0d cycles apart", port, interval));
    end
  end
endtask

task automatic wait_received(input int port, input int count, input int limit);
  int waited;
  waited = 0;
  while (received_count(port) < count && waited < limit) begin
    core_cycles(1);
    waited++;
  end
  if (received_count(port) < count) fail($sformatf("port %0d received %0d cells of %0d", port, received_count(port), count));
endtask

// ingress share full and drop
task automatic test_share_full();
  logic ready;
  logic [31:0] value;
  reset_all(0);
  for (int port = 0; port < 4; port++) set_want(port, '0);

  for (int number = 0; number < SHARE_CELLS; number++) begin
    hub_send(0, number % NUM_CLASSES, cell_pattern(0, number % NUM_CLASSES, number), 0, ready);
    if (!ready) fail($sformatf("share 0 not ready for cell %0d", number));
    expect_cell(0, number % NUM_CLASSES, cell_pattern(0, number % NUM_CLASSES, number));
  end
  check_equal("hub_in_port_ready with share 0 full", hub_in_port_ready, 4'b1110);

  // a full share: taken, dropped, counted
  hub_send(0, 2, cell_pattern(0, 2, 999), 0, ready);
  if (ready) fail("share 0 ready while full");
  hub_send(0, 3, cell_pattern(0, 3, 998), 2, ready);
  if (ready) fail("share 0 ready while full");

  // an invalid class on a ready share
  hub_send(1, NUM_CLASSES, cell_pattern(1, NUM_CLASSES, 1), 0, ready);
  if (!ready) fail("share 1 not ready");
  hub_send(1, 15, cell_pattern(1, 15, 2), 0, ready);
  hub_send(1, 0, cell_pattern(1, 0, 3), 4, ready);
  expect_cell(1, 0, cell_pattern(1, 0, 3));
  core_cycles(10);

  axil_read(12'h010, value);
  check_equal("HUB_DROPS[0]", value, 2);
  axil_read(12'h014, value);
  check_equal("HUB_DROPS[1]", value, 2);
  axil_read(12'h018, value);
  check_equal("HUB_DROPS[2]", value, 0);
  axil_read(12'h008, value);
  check_equal("HUB_STATUS", value, 32'h0000_000E);

  // draining the share frees it again
  set_want(0, ALL_CLASSES);
  set_want(1, ALL_CLASSES);
  wait_received(0, SHARE_CELLS, 2000);
  wait_received(1, 1, 200);
  core_cycles(20);
  check_received(0, 0, received_count(0));
  check_received(1, 0, received_count(1));
  check_all_delivered();
  check_equal("cells at port 0", received_count(0), SHARE_CELLS);
  check_equal("hub_in_port_ready after draining", hub_in_port_ready, 4'b1111);
  axil_read(12'h008, value);
  check_equal("HUB_STATUS after draining", value, 32'h0000_000F);

  // the share takes 32 cells again
  set_want(0, '0);
  for (int number = 0; number < SHARE_CELLS; number++) begin
    hub_send(0, 1, cell_pattern(0, 1, 100 + number), 0, ready);
    if (!ready) fail($sformatf("refilled share 0 not ready for cell %0d", number));
  end
  hub_send(0, 1, cell_pattern(0, 1, 200), 0, ready);
  if (ready) fail("refilled share 0 ready while full");
endtask

// queue order per port and class, and lowest wanted class first
task automatic test_queue_order();
  logic ready;
  int count [4];
  int sent [4];
  reset_all(0);
  for (int port = 0; port < 4; port++) begin
    set_want(port, '0);
    sent[port] = 0;
  end

  // load the shares with nothing taken out
  for (int number = 0; number < 80; number++) begin
    int port;
    int class_index;
    port = $urandom_range(0, 3);
    class_index = $urandom_range(0, NUM_CLASSES - 1);
    if (sent[port] == SHARE_CELLS) continue;
    hub_send(port, class_index, cell_pattern(port, class_index, number), $urandom_range(0, 2), ready);
    if (!ready) fail("share not ready");
    expect_cell(port, class_index, cell_pattern(port, class_index, number));
    sent[port]++;
  end

  // port 0 wants every class: strictly by class
  set_want(0, ALL_CLASSES);
  wait_received(0, sent[0], 2000);
  for (int index = 1; index < received_count(0); index++) begin
    if (received_class(0, index) < received_class(0, index - 1)) fail("port 0 served a higher class first");
  end

  // port 1 wants only classes 3 and 5
  set_want(1, NUM_CLASSES'(8'b0010_1000));
  core_cycles(600);
  for (int index = 0; index < received_count(1); index++) begin
    if (received_class(1, index) != 3 && received_class(1, index) != 5) fail("port 1 got a class it did not want");
  end
  count[1] = received_count(1);
  check_equal("port 1 cells of classes 3 and 5", count[1],
              expected[16 + 3].size() + expected[16 + 5].size());
  set_want(1, ALL_CLASSES);
  set_want(2, ALL_CLASSES);
  set_want(3, ALL_CLASSES);
  wait_received(1, sent[1], 2000);
  wait_received(2, sent[2], 2000);
  wait_received(3, sent[3], 2000);
  for (int port = 0; port < 4; port++) check_received(port, 0, received_count(port));
  check_all_delivered();

  // traffic while the distribution runs
  for (int port = 0; port < 4; port++) count[port] = received_count(port);
  for (int number = 0; number < 300; number++) begin
    int port;
    int class_index;
    port = $urandom_range(0, 3);
    class_index = $urandom_range(0, NUM_CLASSES - 1);
    hub_send(port, class_index, cell_pattern(port, class_index, 1000 + number), $urandom_range(0, 1), ready);
    if (ready) begin
      expect_cell(port, class_index, cell_pattern(port, class_index, 1000 + number));
      sent[port]++;
    end
  end
  for (int port = 0; port < 4; port++) wait_received(port, sent[port], 3000);
  core_cycles(50);
  for (int port = 0; port < 4; port++) check_received(port, count[port], received_count(port));
  check_all_delivered();
endtask

// fairness and at most one start per port in ten cycles
task automatic test_distribution();
  logic ready;
  int first [4];
  reset_all(0);
  for (int port = 0; port < 4; port++) set_want(port, '0);

  // backlog: every share full, then all ports released together
  for (int number = 0; number < SHARE_CELLS; number++) begin
    for (int port = 0; port < 4; port++) begin
      hub_send(port, number % NUM_CLASSES, cell_pattern(port, number % NUM_CLASSES, number), 0, ready);
      if (!ready) fail("share not ready while loading");
      expect_cell(port, number % NUM_CLASSES, cell_pattern(port, number % NUM_CLASSES, number));
    end
  end
  for (int port = 0; port < 4; port++) set_want(port, ALL_CLASSES);
  for (int port = 0; port < 4; port++) wait_received(port, SHARE_CELLS, 1000);
  for (int port = 0; port < 4; port++) begin
    check_starts(port, 0, SHARE_CELLS, 1'b1);
    check_received(port, 0, SHARE_CELLS);
  end
  check_all_delivered();

  // the four ports start within one frame of each other
  for (int port = 1; port < 4; port++) begin
    longint offset;
    offset = received_cycle(port, 0) - received_cycle(0, 0);
    if (offset <= -10 || offset >= 10) fail($sformatf("port %0d first start %0d cycles after port 0", port, offset));
  end

  // wants that change every few cycles while cells flow in
  for (int port = 0; port < 4; port++) first[port] = received_count(port);
  fork
    begin
      repeat (400) begin
        for (int port = 0; port < 4; port++) set_want(port, NUM_CLASSES'($urandom()));
        core_cycles($urandom_range(1, 6));
      end
      for (int port = 0; port < 4; port++) set_want(port, ALL_CLASSES);
    end
    begin
      for (int number = 0; number < 250; number++) begin
        int port;
        int class_index;
        port = $urandom_range(0, 3);
        class_index = $urandom_range(0, NUM_CLASSES - 1);
        hub_send(port, class_index, cell_pattern(port, class_index, 500 + number), 0, ready);
        if (ready) expect_cell(port, class_index, cell_pattern(port, class_index, 500 + number));
      end
    end
  join
  core_cycles(1500);
  for (int port = 0; port < 4; port++) begin
    check_starts(port, first[port], received_count(port), 1'b0);
    check_received(port, first[port], received_count(port));
  end
  check_all_delivered();
endtask

// upstream: commit, discard, drop for a full lane, whole cells in turn
logic [255:0] up_expected [4][$];
int           up_beats_seen = 0;
int           up_hold_errors = 0;
int           up_order_errors = 0;
logic [255:0] up_assembly;
int           up_assembly_beats = 0;
int           up_assembly_port = 0;
int           up_cells_seen [4] = '{0, 0, 0, 0};
int           up_lane_sequence [$];
logic         up_was_stalled = 1'b0;
logic [63:0]  up_stalled_data;
logic [1:0]   up_stalled_port;
logic         up_stalled_last;

always @(negedge core_clk) begin
  #1;
  if (up_was_stalled) begin
    if (!up_out_valid || up_out_data !== up_stalled_data || up_out_port !== up_stalled_port ||
        up_out_last !== up_stalled_last) begin
      up_hold_errors++;
    end
  end
  up_was_stalled  = up_out_valid & ~up_out_ready;
  up_stalled_data = up_out_data;
  up_stalled_port = up_out_port;
  up_stalled_last = up_out_last;

  if (up_out_valid && up_out_ready) begin
    up_beats_seen++;
    if (up_assembly_beats == 0) begin
      up_assembly_port = up_out_port;
    end else if (up_out_port != up_assembly_port) begin
      up_order_errors++;
    end
    up_assembly[64*up_assembly_beats +: 64] = up_out_data;
    if (up_out_last != (up_assembly_beats == 3)) up_order_errors++;
    up_assembly_beats++;
    if (up_assembly_beats == 4) begin
      up_assembly_beats = 0;
      up_lane_sequence.push_back(up_assembly_port);
      up_cells_seen[up_assembly_port]++;
      if (up_expected[up_assembly_port].size() == 0) begin
        up_order_errors++;
      end else begin
        logic [255:0] front;
        front = up_expected[up_assembly_port].pop_front();
        if (front !== up_assembly) begin
          up_order_errors++;
          if (up_order_errors < 6) $display("upstream lane %0d at %0t: got %h expected %h", up_assembly_port, $time,
                                            up_assembly[31:0] ^ 32'h9E3779B9, front[31:0] ^ 32'h9E3779B9);
        end
      end
    end
  end
end

task automatic up_queue(input int lane, input logic [255:0] data, input logic commit);
  case (lane)
    0: begin
      dut.u_port_0.up_queue_data[dut.u_port_0.up_queue_count] = data;
      dut.u_port_0.up_queue_commit[dut.u_port_0.up_queue_count] = commit;
      dut.u_port_0.up_queue_count++;
    end
    1: begin
      dut.u_port_1.up_queue_data[dut.u_port_1.up_queue_count] = data;
      dut.u_port_1.up_queue_commit[dut.u_port_1.up_queue_count] = commit;
      dut.u_port_1.up_queue_count++;
    end
    2: begin
      dut.u_port_2.up_queue_data[dut.u_port_2.up_queue_count] = data;
      dut.u_port_2.up_queue_commit[dut.u_port_2.up_queue_count] = commit;
      dut.u_port_2.up_queue_count++;
    end
    default: begin
      dut.u_port_3.up_queue_data[dut.u_port_3.up_queue_count] = data;
      dut.u_port_3.up_queue_commit[dut.u_port_3.up_queue_count] = commit;
      dut.u_port_3.up_queue_count++;
    end
  endcase
endtask

function automatic int up_sent(input int lane);
  case (lane)
    0: return dut.u_port_0.up_sent;
    1: return dut.u_port_1.up_sent;
    2: return dut.u_port_2.up_sent;
    default: return dut.u_port_3.up_sent;
  endcase
endfunction

task automatic wait_up_sent(input int lane, input int count);
  int waited;
  waited = 0;
  while (up_sent(lane) < count && waited < 20000) begin
    core_cycles(1);
    waited++;
  end
  if (up_sent(lane) < count) fail($sformatf("lane %0d sent %0d of %0d upstream cells", lane, up_sent(lane), count));
endtask

task automatic test_upstream();
  logic [31:0] value;
  int total [4];
  int gap;
  reset_all(0);

  // a full lane: sixteen cells kept, the rest refused and counted
  @(negedge core_clk);
  up_out_ready = 1'b0;
  for (int number = 0; number < 19; number++) begin
    logic [255:0] data;
    data = cell_pattern(0, 9, number);
    up_queue(0, data, number != 18);
    if (number < UP_CELLS_PER_LANE) up_expected[0].push_back(data);
  end
  wait_up_sent(0, 19);
  core_cycles(20);
  if (!up_out_valid) fail("up_out_valid low with cells held");
  axil_read(12'h020, value);
  check_equal("UP_DROPS[0]", value, 3);
  axil_read(12'h024, value);
  check_equal("UP_DROPS[1]", value, 0);
  @(negedge core_clk);
  up_out_ready = 1'b1;
  core_cycles(200);
  check_equal("lane 0 cells out", up_cells_seen[0], UP_CELLS_PER_LANE);

  // room again after draining
  up_queue(0, cell_pattern(0, 9, 50), 1'b1);
  up_expected[0].push_back(cell_pattern(0, 9, 50));
  wait_up_sent(0, 20);
  core_cycles(60);
  check_equal("lane 0 cells out after draining", up_cells_seen[0], UP_CELLS_PER_LANE + 1);

  // all lanes, commits and discards, a slow and stalling hub, beats of one
  // lane as close as the top allows
  if (!$value$plusargs("up_gap=%d", gap)) gap = 6;
  dut.u_port_0.up_gap = gap;
  dut.u_port_1.up_gap = gap;
  dut.u_port_2.up_gap = gap;
  dut.u_port_3.up_gap = gap;
  for (int lane = 0; lane < 4; lane++) total[lane] = up_sent(lane);
  for (int lane = 0; lane < 4; lane++) begin
    for (int number = 0; number < 40; number++) begin
      logic commit;
      logic [255:0] data;
      commit = ($urandom_range(0, 3) != 0);
      data = cell_pattern(lane, 10, 100 + number);
      up_queue(lane, data, commit);
      if (commit) up_expected[lane].push_back(data);
    end
    total[lane] += 40;
  end
  fork
    begin
      while (up_sent(0) < total[0] || up_sent(1) < total[1] || up_sent(2) < total[2] || up_sent(3) < total[3]) begin
        @(negedge core_clk);
        up_out_ready = ($urandom_range(0, 9) < 8);
      end
      @(negedge core_clk);
      up_out_ready = 1'b1;
    end
  join
  core_cycles(300);
  for (int lane = 0; lane < 4; lane++) begin
    if (up_expected[lane].size() != 0) fail($sformatf("lane %0d: %0d committed cells not sent", lane, up_expected[lane].size()));
  end
  axil_read(12'h020, value);
  check_equal("UP_DROPS[0] after the mixed run", value, 3);
  check_equal("beats held while not ready", up_hold_errors, 0);
  check_equal("upstream order or framing errors", up_order_errors, 0);
  if (up_assembly_beats != 0) fail("a partial upstream cell was left");

  // lanes served in turn: with all four lanes waiting, no lane twice in a row
  @(negedge core_clk);
  up_out_ready = 1'b0;
  up_lane_sequence.delete();
  for (int lane = 0; lane < 4; lane++) begin
    for (int number = 0; number < 3; number++) begin
      up_queue(lane, cell_pattern(lane, 11, number), 1'b1);
      up_expected[lane].push_back(cell_pattern(lane, 11, number));
    end
    total[lane] += 3;
  end
  for (int lane = 0; lane < 4; lane++) wait_up_sent(lane, total[lane]);
  core_cycles(10);
  @(negedge core_clk);
  up_out_ready = 1'b1;
  core_cycles(200);
  check_equal("cells in the turn test", up_lane_sequence.size(), 12);
  for (int index = 0; index < up_lane_sequence.size(); index++) begin
    if (up_lane_sequence[index] != (up_lane_sequence[0] + index) % 4) begin
      fail($sformatf("upstream lanes not in turn at cell %0d", index));
    end
  end
  check_equal("upstream order or framing errors", up_order_errors, 0);
endtask

// counters: a clear in the cycle of an increment keeps that increment
longint reference_count [40];
int     clear_cycles [40];

always @(negedge core_clk) begin
  #1;
  if (dut.u_counters.rst_n) begin
    for (int index = 0; index < 40; index++) begin
      if (dut.u_counters.clear[index]) begin
        reference_count[index] = dut.u_counters.increment[index];
        clear_cycles[index]++;
      end else begin
        reference_count[index] = (reference_count[index] + dut.u_counters.increment[index]) % (64'd1 << 32);
      end
    end
  end else begin
    for (int index = 0; index < 40; index++) begin
      reference_count[index] = 0;
    end
  end
end

task automatic check_counter(input string name, input logic [11:0] addr, input int index);
  logic [31:0] value;
  axil_read(addr, value);
  check_equal(name, value, reference_count[index]);
endtask

task automatic test_counters_clear();
  logic [31:0] value;
  logic ready;
  int events_before;
  reset_all(0);
  for (int index = 0; index < 40; index++) clear_cycles[index] = 0;

  // every event of port 0 in every cycle, port 2 at random
  set_events(0, 8'hFF);
  fork
    begin
      repeat (3000) begin
        @(negedge core_clk);
        dut.u_port_2.event_drive = 8'($urandom());
      end
      dut.u_port_2.event_drive = '0;
    end
    begin
      core_cycles(100);
      axil_write(12'h180, 32'h0, 4'b0000);
      axil_write(12'h19C, 32'hFFFF_FFFF, 4'b1111);
      axil_write(12'h380, 32'h0, 4'b0001);
      axil_write(12'h38C, 32'h0, 4'b1000);
      core_cycles(37);
      axil_write(12'h380, 32'h0, 4'b0000);
    end
  join
  set_events(0, 8'h00);
  core_cycles(5);

  check_equal("clears of CELLS_SENT[0]", clear_cycles[0], 1);
  check_equal("clears of UP_CELLS[0]", clear_cycles[7], 1);
  check_equal("clears of RESENDS[0]", clear_cycles[1], 0);
  check_equal("clears of CELLS_SENT[2]", clear_cycles[16], 2);
  check_equal("clears of CRC_ERRORS[2]", clear_cycles[19], 1);

  // port 0 counted in every cycle, so a cleared counter holds the cycles since
  // its clear, that cycle included
  check_counter("CELLS_SENT[0]", 12'h180, 0);
  check_counter("RESENDS[0]", 12'h184, 1);
  check_counter("UP_CELLS[0]", 12'h19C, 7);
  check_counter("CELLS_SENT[2]", 12'h380, 16);
  check_counter("CRC_ERRORS[2]", 12'h38C, 19);
  check_counter("NACKS[2]", 12'h390, 20);
  axil_read(12'h184, value);
  if (value < 3000) fail("RESENDS[0] lost events");

  // an increment in the clearing cycle itself
  set_events(1, 8'h01);
  core_cycles(10);
  axil_write(12'h280, 32'h0, 4'b1111);
  core_cycles(3);
  set_events(1, 8'h00);
  core_cycles(5);
  check_counter("CELLS_SENT[1] cleared while counting", 12'h280, 8);
  axil_read(12'h280, value);
  if (value == 0 || value > 20) fail($sformatf("CELLS_SENT[1] after a clear in mid-count is %0d", value));

  // reads while counting are free to see either side of an increment
  set_events(3, 8'h80);
  for (int index = 0; index < 4; index++) begin
    longint low;
    longint high;
    low = reference_count[31];
    axil_read(12'h49C, value);
    high = reference_count[31];
    if (value < low || value > high) fail("UP_CELLS[3] read outside the count");
  end
  set_events(3, 8'h00);

  // HUB_DROPS cleared on write
  hub_send(2, 15, cell_pattern(2, 15, 0), 0, ready);
  hub_send(2, 15, cell_pattern(2, 15, 1), 0, ready);
  core_cycles(5);
  check_counter("HUB_DROPS[2]", 12'h018, 34);
  axil_write(12'h018, 32'h0, 4'b0000);
  check_equal("clears of HUB_DROPS[2]", clear_cycles[34], 1);
  check_counter("HUB_DROPS[2] after clear", 12'h018, 34);
  axil_read(12'h018, value);
  check_equal("HUB_DROPS[2] after clear", value, 0);
endtask

// write and read offered in the same cycle: the write goes first
task automatic write_and_read(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] value);
  axil_transfers_t done;
  int cycles;
  bit have_b;
  bit have_r;
  @(negedge axil_clk);
  s_axil_awvalid = 1'b1;
  s_axil_awaddr  = addr;
  s_axil_wvalid  = 1'b1;
  s_axil_wdata   = data;
  s_axil_wstrb   = strobe;
  s_axil_arvalid = 1'b1;
  s_axil_araddr  = addr;
  s_axil_bready  = 1'b1;
  s_axil_rready  = 1'b1;
  have_b = 0;
  have_r = 0;
  cycles = 0;
  while ((!have_b || !have_r) && cycles < 400) begin
    axil_cycle(done);
    cycles++;
    if (done.aw) s_axil_awvalid = 1'b0;
    if (done.w) s_axil_wvalid = 1'b0;
    if (done.ar) s_axil_arvalid = 1'b0;
    if (done.b) begin
      have_b = 1;
      s_axil_bready = 1'b0;
    end
    if (done.r) begin
      have_r = 1;
      value = done.rdata;
      s_axil_rready = 1'b0;
    end
  end
  if (!have_b || !have_r) fail("write and read in one cycle did not both complete");
  s_axil_awvalid = 1'b0;
  s_axil_wvalid  = 1'b0;
  s_axil_arvalid = 1'b0;
  s_axil_bready  = 1'b0;
  s_axil_rready  = 1'b0;
endtask

task automatic test_axil_same_cycle();
  logic [31:0] value;
  reset_all(0);
  axil_read(12'h000, value);
  check_equal("ID", value, {24'h4C5201, 8'(NUM_CLASSES)});
  axil_read(12'h004, value);
  check_equal("SCRATCH after reset", value, 0);
  axil_read(12'h0F0, value);
  check_equal("unmapped block address", value, 0);
  axil_read(12'h7F0, value);
  check_equal("unmapped region", value, 0);
  axil_read(12'h030, value);
  check_equal("COMMAND reads zero", value, 0);

  axil_write(12'h004, 32'h1111_1111, 4'b1111);
  write_and_read(12'h004, 32'hA5A5_1234, 4'b1111, value);
  check_equal("SCRATCH read in the cycle of its write", value, 32'hA5A5_1234);
  write_and_read(12'h004, 32'hFFFF_FFFF, 4'b0100, value);
  check_equal("SCRATCH byte 2 written, read in the same cycle", value, 32'hA5FF_1234);

  // port registers go through to the partition
  axil_write(12'h214, 32'h0000_0258, 4'b1111);
  check_equal("port 1 register written", dut.u_port_1.registers[5], 32'h0000_0258);
  write_and_read(12'h214, 32'h0000_1234, 4'b1111, value);
  check_equal("port 1 register read in the cycle of its write", value, 32'h0000_1234);
  write_and_read(12'h214, 32'hFFFF_AB00, 4'b0010, value);
  check_equal("port 1 register byte 1 merged", value, 32'h0000_AB34);
  check_equal("port 1 register in the partition", dut.u_port_1.registers[5], 32'h0000_AB34);
  check_equal("port 0 register untouched", dut.u_port_0.registers[5], 0);
  axil_write(12'h17C, 32'hCAFE_F00D, 4'b1111);
  axil_read(12'h17C, value);
  check_equal("port 0 last forwarded register", value, 32'hCAFE_F00D);
  axil_write(12'h1A0, 32'hFFFF_FFFF, 4'b1111);
  axil_read(12'h1A0, value);
  check_equal("port window above the counters", value, 0);
  check_equal("writes at the partitions", dut.u_port_0.cfg_writes + dut.u_port_1.cfg_writes, 4);
  axil_write(12'h000, 32'h0, 4'b1111);
  axil_read(12'h000, value);
  check_equal("ID after a write", value, {24'h4C5201, 8'(NUM_CLASSES)});

  // address and data in separate cycles, either first, with a read offered
  // between them: the read may go first, the write must land once
  for (int order = 0; order < 2; order++) begin
    axil_transfers_t done;
    int waited;
    bit have_b;
    bit have_r;
    logic [31:0] read_value;
    @(negedge axil_clk);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    if (order == 0) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = 12'h004;
    end else begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata  = 32'h0BAD_CAFE + order;
      s_axil_wstrb  = 4'b1111;
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = 12'h000;
    have_b = 0;
    have_r = 0;
    repeat (3) begin
      axil_cycle(done);
      if (done.aw) s_axil_awvalid = 1'b0;
      if (done.w) s_axil_wvalid = 1'b0;
      if (done.ar) s_axil_arvalid = 1'b0;
      if (done.b) have_b = 1;
      if (done.r) begin
        have_r = 1;
        read_value = done.rdata;
      end
    end
    if (order == 0) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata  = 32'h0BAD_CAFE + order;
      s_axil_wstrb  = 4'b1111;
    end else begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = 12'h004;
    end
    waited = 0;
    while ((!have_b || !have_r) && waited < 100) begin
      axil_cycle(done);
      if (done.aw) s_axil_awvalid = 1'b0;
      if (done.w) s_axil_wvalid = 1'b0;
      if (done.ar) s_axil_arvalid = 1'b0;
      if (done.b) have_b = 1;
      if (done.r) begin
        have_r = 1;
        read_value = done.rdata;
      end
      waited++;
    end
    if (!have_b || !have_r) fail($sformatf("split write with a read (order %0d) did not complete", order));
    check_equal("ID read between a split write", read_value, {24'h4C5201, 8'(NUM_CLASSES)});
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    axil_read(12'h004, value);
    check_equal("SCRATCH after a split write", value, 32'h0BAD_CAFE + order);
  end
endtask

// COMMAND and clear-on-write act once, whichever axil phase
int command_strobes;
int port_clear_cycles [4];
int drop_clear_cycles;

always @(negedge core_clk) begin
  #1;
  if (dut.u_cfg_bridge.access_valid) command_strobes++;
  for (int port = 0; port < 4; port++) begin
    if (dut.u_counters.clear_port[port]) port_clear_cycles[port]++;
  end
  if (dut.u_counters.clear_drops) drop_clear_cycles++;
end

task automatic test_command_phases(input int phase);
  logic [31:0] value;
  int strobes_before;
  reset_all(phase);
  command_strobes = 0;
  drop_clear_cycles = 0;
  for (int port = 0; port < 4; port++) port_clear_cycles[port] = 0;
  for (int index = 0; index < 40; index++) clear_cycles[index] = 0;

  for (int port = 0; port < 4; port++) set_events(port, 8'hFF);
  for (int number = 0; number < 6; number++) begin
    // spread the writes over both halves of the axil cycle as seen by the core
    repeat (number % 3) @(posedge axil_clk);
    strobes_before = command_strobes;
    axil_write(12'h030, 32'h0000_0001 << (number % 4), 4'($urandom()));
    check_equal("strobes for one COMMAND write", command_strobes - strobes_before, 1);
  end
  axil_write(12'h030, 32'h0000_0010, 4'b0000);
  axil_write(12'h184, 32'h0, 4'b0000);
  axil_write(12'h284, 32'h0, 4'b1111);
  for (int port = 0; port < 4; port++) set_events(port, 8'h00);
  core_cycles(4);

  check_equal("COMMAND clears of port 0", port_clear_cycles[0], 2);
  check_equal("COMMAND clears of port 1", port_clear_cycles[1], 2);
  check_equal("COMMAND clears of port 2", port_clear_cycles[2], 1);
  check_equal("COMMAND clears of port 3", port_clear_cycles[3], 1);
  check_equal("COMMAND clears of the drop counters", drop_clear_cycles, 1);
  check_equal("RESENDS[0] clears", clear_cycles[1], 3);
  check_equal("RESENDS[1] clears", clear_cycles[9], 3);
  check_counter("CELLS_SENT[0]", 12'h180, 0);
  check_counter("RESENDS[0]", 12'h184, 1);
  check_counter("RESENDS[1]", 12'h284, 9);
  check_counter("SYNCS[2]", 12'h398, 22);
  check_counter("UP_CELLS[3]", 12'h49C, 31);
  axil_read(12'h184, value);
  if (value == 0 || value > 40) fail($sformatf("RESENDS[0] after its last clear is %0d", value));
endtask

// axil_rst_n alone in mid-access, then an access in the first cycle after it
task automatic test_axil_reset();
  axil_transfers_t done;
  logic [31:0] value;
  logic ready;
  int reads_before;
  int waited;
  int cells;
  reset_all(0);
  set_want(0, ALL_CLASSES);
  set_events(0, 8'h01);
  axil_write(12'h004, 32'h1111_1111, 4'b1111);
  axil_write(12'h118, 32'h0000_0077, 4'b1111);
  axil_write(12'h180, 32'h0, 4'b1111);

  fork
    begin
      for (int number = 0; number < 40; number++) begin
        hub_send(0, 0, cell_pattern(0, 0, number), 0, ready);
        if (ready) expect_cell(0, 0, cell_pattern(0, 0, number));
        core_cycles(8);
      end
    end
    begin
      // a port register read cut by the reset after its address is taken
      reads_before = dut.u_port_0.cfg_reads;
      @(negedge axil_clk);
      s_axil_arvalid = 1'b1;
      s_axil_araddr  = 12'h118;
      s_axil_rready  = 1'b1;
      axil_cycle(done);
      if (!done.ar) fail("read address not taken at once");
      s_axil_arvalid = 1'b0;
      @(posedge core_clk);
      @(negedge core_clk);
      axil_rst_n = 1'b0;
      repeat (6) begin
        @(posedge axil_clk);
        #1;
        if (s_axil_awready || s_axil_wready || s_axil_arready) fail("ready while the slave is in reset");
        if (s_axil_rvalid || s_axil_bvalid) fail("response while the slave is in reset");
      end
      if (dut.u_port_0.cfg_reads - reads_before > 1) fail("cut read reached the partition twice");

      // first access after the reset, offered from the release on
      @(negedge axil_clk);
      axil_rst_n = 1'b1;
      axil_write_now(12'h004, 32'h2222_2222, 4'b1111, waited);
      $display("write taken %0d axil cycles after axil_rst_n release", waited);
      if (waited > 4) fail("slave slow to take an access after its reset");
      axil_read(12'h004, value);
      check_equal("SCRATCH written right after the slave reset", value, 32'h2222_2222);
      axil_read(12'h118, value);
      check_equal("port register kept over the slave reset", value, 32'h0000_0077);

      // a write cut after its handshake reaches the core whole or not at all
      @(negedge axil_clk);
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = 12'h004;
      s_axil_wvalid  = 1'b1;
      s_axil_wdata   = 32'h3333_3333;
      s_axil_wstrb   = 4'b1111;
      s_axil_bready  = 1'b1;
      axil_cycle(done);
      if (!done.aw || !done.w) fail("write not taken at once");
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      repeat ($urandom_range(0, 5)) @(negedge core_clk);
      axil_rst_n = 1'b0;
      repeat (3) begin
        @(negedge axil_clk);
        #1;
        if (s_axil_bvalid) fail("write response while the slave is in reset");
      end
      @(negedge axil_clk);
      axil_rst_n = 1'b1;
      waited = 0;
      while (waited < 10) begin
        axil_cycle(done);
        if (done.b) fail("response for a write cut by the slave reset");
        waited++;
      end
      s_axil_bready = 1'b0;
      axil_read(12'h004, value);
      if (value !== 32'h2222_2222 && value !== 32'h3333_3333) fail($sformatf("SCRATCH partly written: 0x%08h", value));
    end
  join
  set_events(0, 8'h00);
  core_cycles(600);
  check_received(0, 0, received_count(0));
  check_all_delivered();
  core_cycles(2);
  check_counter("CELLS_SENT[0] kept over the slave reset", 12'h180, 0);
  axil_read(12'h180, value);
  if (value < 100) fail("CELLS_SENT[0] lost its count over the slave reset");

  // core reset alone: readies low while it is asserted
  @(negedge core_clk);
  core_rst_n = 1'b0;
  repeat (4) begin
    @(posedge axil_clk);
    #1;
    if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI ready while the core is in reset");
    if (hub_in_ready || hub_in_port_ready != 0 || up_out_valid) fail("hub handshake while the core is in reset");
  end
  @(negedge core_clk);
  core_rst_n = 1'b1;
  core_cycles(6);
  axil_read(12'h004, value);
  check_equal("SCRATCH after the core reset", value, 0);

  // a port register read in flight over a core reset is answered after it
  axil_write(12'h004, 32'h4444_4444, 4'b1111);
  fork
    axil_read(12'h118, value);
    begin
      @(posedge dut.u_cfg_bridge.access_valid);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(5);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  join
  check_equal("port register read over a core reset", value, 0);
  axil_read(12'h004, value);
  check_equal("SCRATCH after a core reset in mid-access", value, 0);
endtask


// random channel timing and strobes against a register model
task automatic axil_random_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
  axil_transfers_t done;
  int address_delay;
  int data_delay;
  int response_delay;
  int cycles;
  int response_seen;
  bit address_sent;
  bit data_sent;
  address_delay  = $urandom_range(0, 3);
  data_delay     = $urandom_range(0, 3);
  response_delay = $urandom_range(0, 3);
  address_sent   = 0;
  data_sent      = 0;
  response_seen  = 0;
  cycles         = 0;
  @(negedge axil_clk);
  forever begin
    if (cycles == address_delay) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = addr;
    end
    if (cycles == data_delay) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata  = data;
      s_axil_wstrb  = strobe;
    end
    #1;
    if (s_axil_bvalid) begin
      if (!(address_sent && data_sent)) fail("write response before the write");
      response_seen++;
      s_axil_bready = (response_seen > response_delay);
    end
    axil_cycle(done);
    if (done.aw) begin
      s_axil_awvalid = 1'b0;
      address_sent   = 1;
    end
    if (done.w) begin
      s_axil_wvalid = 1'b0;
      data_sent     = 1;
    end
    if (done.b) break;
    cycles++;
    if (cycles > 300) begin
      fail("write not answered");
      break;
    end
  end
  s_axil_awvalid = 1'b0;
  s_axil_wvalid  = 1'b0;
  s_axil_bready  = 1'b0;
  #1;
  if (s_axil_bvalid) fail("write response held after bready");
endtask

task automatic axil_random_read(input logic [11:0] addr, output logic [31:0] data);
  axil_transfers_t done;
  int address_delay;
  int response_delay;
  int response_seen;
  int cycles;
  logic [31:0] first_seen;
  address_delay  = $urandom_range(0, 2);
  response_delay = $urandom_range(0, 3);
  response_seen  = 0;
  cycles         = 0;
  data           = 'x;
  @(negedge axil_clk);
  forever begin
    if (cycles == address_delay) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr  = addr;
    end
    #1;
    if (s_axil_rvalid) begin
      if (response_seen == 0) first_seen = s_axil_rdata;
      if (s_axil_rdata !== first_seen) fail("read response changed before rready");
      response_seen++;
      s_axil_rready = (response_seen > response_delay);
    end
    axil_cycle(done);
    if (done.ar) s_axil_arvalid = 1'b0;
    if (done.r) begin
      data = done.rdata;
      break;
    end
    cycles++;
    if (cycles > 300) begin
      fail("read not answered");
      break;
    end
  end
  s_axil_arvalid = 1'b0;
  s_axil_rready  = 1'b0;
endtask

task automatic test_axil_random();
  logic [31:0] scratch_model;
  logic [31:0] port_model [4][32];
  logic [31:0] value;
  reset_all(0);
  scratch_model = 0;
  for (int port = 0; port < 4; port++) begin
    for (int word = 0; word < 32; word++) port_model[port][word] = 0;
  end
  for (int number = 0; number < 300; number++) begin
    int port;
    int word;
    bit to_port;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] mask;
    to_port = $urandom_range(0, 3) != 0;
    port = $urandom_range(0, 3);
    word = $urandom_range(0, 31);
    addr = to_port ? 12'(256 * (port + 1) + 4 * word) : 12'h004;
    data = $urandom();
    strobe = $urandom();
    for (int index = 0; index < 4; index++) mask[8*index +: 8] = {8{strobe[index]}};
    if ($urandom_range(0, 1)) begin
      axil_random_write(addr, data, strobe);
      if (to_port) begin
        port_model[port][word] = (port_model[port][word] & ~mask) | (data & mask);
      end else begin
        scratch_model = (scratch_model & ~mask) | (data & mask);
      end
    end else begin
      axil_random_read(addr, value);
      check_equal($sformatf("read of 0x%03h", addr), value, to_port ? port_model[port][word] : scratch_model);
    end
  end
endtask

// carries across every nibble and the 32-bit wrap, from values put into the
// counters directly
task automatic test_counters_wrap();
  logic [31:0] start_value [8];
  logic [31:0] value;
  reset_all(0);
  start_value = '{32'h0000_07FE, 32'h0000_00FE, 32'h003F_FFFD, 32'h003F_F7FE,
                  32'h0FFF_FFFF, 32'h7FFF_FFFE, 32'hFFFF_FFFD, 32'hFFBF_FFFF};
  @(negedge core_clk);
  for (int index = 0; index < 8; index++) begin
    dut.u_counters.count[8 + index] = start_value[index];
    dut.u_counters.low_full[8 + index] = &start_value[index][10:0];
    dut.u_counters.middle_full[8 + index] = &start_value[index][21:11];
    reference_count[8 + index] = start_value[index];
  end
  for (int step = 0; step < 5; step++) begin
    set_events(1, 8'($urandom()) | 8'h01);
    core_cycles(1);
  end
  set_events(1, 8'h00);
  core_cycles(4);
  for (int index = 0; index < 8; index++) begin
    axil_read(12'(12'h280 + 4 * index), value);
    check_equal($sformatf("port 1 counter %0d from 0x%08h", index, start_value[index]), value, reference_count[8 + index]);
  end
  axil_read(12'h280, value);
  if (value < 32'h0000_0800) fail("CELLS_SENT[1] did not carry out of its low segment");

  // a middle segment that turns all ones by a carry, then a carry through it
  @(negedge core_clk);
  dut.u_counters.count[15] = 32'h003F_F7FF;
  dut.u_counters.low_full[15] = 1'b1;
  dut.u_counters.middle_full[15] = 1'b0;
  reference_count[15] = 32'h003F_F7FF;
  set_events(1, 8'h80);
  core_cycles(2100);
  set_events(1, 8'h00);
  core_cycles(4);
  axil_read(12'h29C, value);
  check_equal("UP_CELLS[1] carried through its middle segment", value, reference_count[15]);
  if (value < 32'h0040_0000) fail("UP_CELLS[1] did not reach its high segment");
endtask

// no control output is unknown after reset, and none accepts a transfer
// while the resets are asserted
task automatic check_known(input string when_seen);
  if ($isunknown({hub_in_ready, hub_in_port_ready, up_out_valid, s_axil_awready, s_axil_wready,
                  s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp})) begin
    fail($sformatf("unknown control output %s", when_seen));
  end
  if ($isunknown({dut.cell_valid, dut.cell_last, dut.cfg_write, dut.cfg_read, dut.port_rst_n})) begin
    fail($sformatf("unknown control toward the partitions %s", when_seen));
  end
  for (int port = 0; port < 4; port++) begin
    if ($isunknown({dut.cell_class[port], dut.cfg_addr, dut.cfg_wdata})) begin
      fail($sformatf("unknown partition input %s", when_seen));
    end
  end
endtask

task automatic test_reset_outputs();
  core_rst_n = 1'b0;
  axil_rst_n = 1'b0;
  core_cycles(4);
  check_known("in reset");
  if (hub_in_ready || hub_in_port_ready != 0 || up_out_valid) fail("hub handshake in reset");
  if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI ready in reset");
  @(negedge core_clk);
  axil_rst_n = 1'b1;
  core_cycles(6);
  check_known("with the core in reset");
  if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI ready with the core in reset");
  if (dut.port_rst_n != 4'h0 || dut.region_rst_n != 5'h00) fail("partition or region reset released with the core in reset");
  @(negedge core_clk);
  core_rst_n = 1'b1;
  for (int cycle_index = 0; cycle_index < 20; cycle_index++) begin
    core_cycles(1);
    #1;
    check_known("after reset");
    // every partition and region leaves reset on one edge, three after the pin
    if (!(dut.port_rst_n == 4'h0 && dut.region_rst_n == 5'h00) && !(dut.port_rst_n == 4'hF && dut.region_rst_n == 5'h1F)) begin
      fail($sformatf("resets released apart: partitions %b, regions %b", dut.port_rst_n, dut.region_rst_n));
    end
    if (dut.port_rst_n[0] != (cycle_index >= 2)) fail($sformatf("partition reset %b at edge %0d after the release", dut.port_rst_n, cycle_index + 1));
  end
  if (!hub_in_ready || hub_in_port_ready != 4'hF) fail("hub not ready after reset");
  if (!s_axil_awready || !s_axil_wready || !s_axil_arready) fail("AXI not ready after reset");
  @(negedge core_clk);
  axil_rst_n = 1'b0;
  core_cycles(6);
  check_known("with the slave in reset");
  if (!hub_in_ready) fail("hub stalled by the slave reset");
endtask

// everything at once: hub cells, changing wants, upstream cells with a
// stalling hub, random events and register accesses
task automatic test_stress();
  logic [31:0] scratch_model;
  logic [31:0] value;
  int up_total [4];
  reset_all(0);
  scratch_model = 0;
  for (int lane = 0; lane < 4; lane++) begin
    for (int number = 0; number < 30; number++) begin
      logic commit;
      commit = ($urandom_range(0, 4) != 0);
      up_queue(lane, cell_pattern(lane, 12, number), commit);
      if (commit) up_expected[lane].push_back(cell_pattern(lane, 12, number));
    end
    up_total[lane] = 30;
  end
  fork
    begin
      for (int number = 0; number < 500; number++) begin
        int port;
        int class_index;
        logic ready;
        port = $urandom_range(0, 3);
        class_index = $urandom_range(0, NUM_CLASSES);
        hub_send(port, class_index, cell_pattern(port, class_index, 2000 + number), $urandom_range(0, 1), ready);
        if (ready && class_index < NUM_CLASSES) expect_cell(port, class_index, cell_pattern(port, class_index, 2000 + number));
      end
    end
    begin
      repeat (300) begin
        for (int port = 0; port < 4; port++) begin
          set_want(port, NUM_CLASSES'($urandom()));
          set_events(port, 8'($urandom()));
        end
        @(negedge core_clk);
        up_out_ready = ($urandom_range(0, 3) != 0);
        core_cycles($urandom_range(1, 8));
      end
      for (int port = 0; port < 4; port++) begin
        set_want(port, ALL_CLASSES);
        set_events(port, 8'h00);
      end
      @(negedge core_clk);
      up_out_ready = 1'b1;
    end
    begin
      repeat (60) begin
        logic [31:0] data;
        data = $urandom();
        case ($urandom_range(0, 3))
          0: begin
            axil_random_write(12'h004, data, 4'b1111);
            scratch_model = data;
          end
          1: begin
            axil_random_read(12'h004, value);
            check_equal("SCRATCH under traffic", value, scratch_model);
          end
          2: axil_random_write(12'(12'h180 + 12'h100 * $urandom_range(0, 3) + 4 * $urandom_range(0, 7)), data, 4'($urandom()));
          default: axil_random_write(12'h030, {27'd0, 5'($urandom())}, 4'b0000);
        endcase
      end
    end
  join
  core_cycles(2000);
  for (int port = 0; port < 4; port++) check_received(port, 0, received_count(port));
  check_all_delivered();
  for (int lane = 0; lane < 4; lane++) begin
    if (up_sent(lane) != up_total[lane]) fail($sformatf("lane %0d sent %0d upstream cells", lane, up_sent(lane)));
    if (up_expected[lane].size() != 0) fail($sformatf("lane %0d: %0d committed cells not sent", lane, up_expected[lane].size()));
  end
  check_equal("upstream order or framing errors", up_order_errors, 0);
  check_equal("beats held while not ready", up_hold_errors, 0);
  for (int port = 0; port < 4; port++) begin
    for (int event_index = 0; event_index < 8; event_index++) begin
      check_counter($sformatf("counter %0d of port %0d", event_index, port),
                    12'(12'h180 + 12'h100 * port + 4 * event_index), 8 * port + event_index);
    end
    check_counter($sformatf("HUB_DROPS[%0d]", port), 12'(12'h010 + 4 * port), 32 + port);
  end
endtask

// video classes first, from the copy of VIDEO_CLASSES kept by the top
task automatic expect_classes(input int port, input int first, input int classes [$]);
  for (int index = 0; index < classes.size(); index++) begin
    check_equal($sformatf("class of cell %0d at port %0d", first + index, port),
                received_class(port, first + index), classes[index]);
  end
endtask

task automatic test_video_first();
  logic ready;
  logic [31:0] value;
  int first;
  reset_all(0);
  for (int port = 0; port < 4; port++) set_want(port, '0);

  // port 0: class 7 is video; port 1: classes 2 and 5 by a one-byte write
  axil_write(12'h110, 32'h0000_0080, 4'b1111);
  axil_write(12'h210, 32'hFFFF_FF24, 4'b0001);
  axil_read(12'h210, value);
  check_equal("VIDEO_CLASSES of port 1 at the partition", value, 32'h0000_0024);

  for (int number = 0; number < 4; number++) begin
    hub_send(0, 0, cell_pattern(0, 0, number), 0, ready);
    expect_cell(0, 0, cell_pattern(0, 0, number));
    hub_send(0, 3, cell_pattern(0, 3, number), 0, ready);
    expect_cell(0, 3, cell_pattern(0, 3, number));
  end
  for (int number = 0; number < 2; number++) begin
    hub_send(0, 7, cell_pattern(0, 7, number), 0, ready);
    expect_cell(0, 7, cell_pattern(0, 7, number));
  end
  hub_send(1, 0, cell_pattern(1, 0, 0), 0, ready);
  expect_cell(1, 0, cell_pattern(1, 0, 0));
  hub_send(1, 6, cell_pattern(1, 6, 0), 0, ready);
  expect_cell(1, 6, cell_pattern(1, 6, 0));
  hub_send(1, 5, cell_pattern(1, 5, 0), 0, ready);
  expect_cell(1, 5, cell_pattern(1, 5, 0));
  hub_send(1, 2, cell_pattern(1, 2, 0), 0, ready);
  expect_cell(1, 2, cell_pattern(1, 2, 0));
  hub_send(1, 5, cell_pattern(1, 5, 1), 0, ready);
  expect_cell(1, 5, cell_pattern(1, 5, 1));

  // a video class that is not wanted waits
  set_want(1, NUM_CLASSES'(8'b1111_1011));
  set_want(0, ALL_CLASSES);
  wait_received(0, 10, 400);
  core_cycles(100);
  check_equal("port 1 cells with class 2 not wanted", received_count(1), 4);
  set_want(1, ALL_CLASSES);
  wait_received(1, 5, 400);
  expect_classes(0, 0, '{7, 7, 0, 0, 0, 0, 3, 3, 3, 3});
  expect_classes(1, 0, '{5, 5, 0, 6, 2});
  for (int port = 0; port < 2; port++) check_received(port, 0, received_count(port));
  check_all_delivered();

  // a later write replaces the copy
  set_want(0, '0);
  axil_write(12'h110, 32'h0000_0008, 4'b1111);
  first = received_count(0);
  hub_send(0, 7, cell_pattern(0, 7, 10), 0, ready);
  expect_cell(0, 7, cell_pattern(0, 7, 10));
  hub_send(0, 3, cell_pattern(0, 3, 10), 0, ready);
  expect_cell(0, 3, cell_pattern(0, 3, 10));
  hub_send(0, 1, cell_pattern(0, 1, 10), 0, ready);
  expect_cell(0, 1, cell_pattern(0, 1, 10));
  set_want(0, ALL_CLASSES);
  wait_received(0, first + 3, 400);
  expect_classes(0, first, '{3, 1, 7});
  check_received(0, first, received_count(0));

  // core reset: the copy is back to class 0 only
  reset_all(0);
  set_want(0, '0);
  hub_send(0, 7, cell_pattern(0, 7, 20), 0, ready);
  expect_cell(0, 7, cell_pattern(0, 7, 20));
  hub_send(0, 3, cell_pattern(0, 3, 20), 0, ready);
  expect_cell(0, 3, cell_pattern(0, 3, 20));
  first = received_count(0);
  set_want(0, ALL_CLASSES);
  wait_received(0, first + 2, 400);
  expect_classes(0, first, '{3, 7});
  check_received(0, first, received_count(0));
  check_all_delivered();
endtask

task automatic run_test(input string name);
  case (name)
    "share_full":      test_share_full();
    "queue_order":     test_queue_order();
    "distribution":    test_distribution();
    "upstream":        test_upstream();
    "counters_clear":  test_counters_clear();
    "axil_same_cycle": test_axil_same_cycle();
    "command_phase_0": test_command_phases(0);
    "command_phase_1": test_command_phases(1);
    "axil_reset":      test_axil_reset();
    "axil_random":     test_axil_random();
    "counters_wrap":   test_counters_wrap();
    "reset_outputs":   test_reset_outputs();
    "stress":          test_stress();
    "video_first":     test_video_first();
    default:           fail($sformatf("unknown test %s", name));
  endcase
endtask
