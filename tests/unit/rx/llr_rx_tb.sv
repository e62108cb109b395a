`timescale 1ns/1fs

module tb;

  import llr_crc_pkg::*;

  localparam real CORE_PERIOD = 1000.0 / 150.0;
  localparam int  LATENCY_LIMIT = 8;

  typedef struct {
    bit          header_seen;
    logic [31:0] header;
    bit          good;
    bit          measured;
  } cell_record_t;

  typedef struct {
    logic [255:0] beats;
    int           beat_count;
  int           last_beat_edge;
    bit           commit;
  } up_record_t;

  real         rx_period;
  logic        rx_clk;
  logic        core_clk;
  logic        rx_rst_n;
  logic        core_rst_n;
  logic        scan_mode;
  logic [9:0]  rx_data;
  logic        last_byte_marker;

  logic        hdr_valid;
  logic [3:0]  hdr_ack_a_class;
  logic [5:0]  hdr_ack_a_seq;
  logic [3:0]  hdr_ack_b_class;
  logic [5:0]  hdr_ack_b_seq;
  logic [3:0]  hdr_nack_class;
  logic [5:0]  hdr_nack_seq;
  logic        hdr_restart_echo;
  logic        hdr_payload;
  logic        cell_end;
  logic        cell_good;
  logic        up_valid;
  logic [63:0] up_data;
  logic        up_last;
  logic        up_commit;
  logic        up_discard;
  logic        event_crc_error;
  logic        event_up_cell;

  cell_record_t expected_cells[$];
  up_record_t   expected_up[$];
  int           capture_edges[$];

  int core_edges;
  int cells_checked;
  int good_cells;
  int bad_cells;
  int up_checked;
  int latency_max;
  int rate_latency_max;
  int latency_count;
  int occupancy_max;
  int errors;

  // overrun: a lane faster than the core may lose cells, but a cell reported
  // good must be one that was sent, with its own payload
  bit           overrun_mode;
  logic [255:0] sent_payloads [logic [31:0]];
  logic [31:0]  verdict_header;
  int           overrun_good;
  int           overrun_bad;
  int           full_cycles;
  int           starts_dropped;

  llr_rx dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_data          (rx_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .hdr_valid        (hdr_valid),
    .hdr_ack_a_class  (hdr_ack_a_class),
    .hdr_ack_a_seq    (hdr_ack_a_seq),
    .hdr_ack_b_class  (hdr_ack_b_class),
    .hdr_ack_b_seq    (hdr_ack_b_seq),
    .hdr_nack_class   (hdr_nack_class),
    .hdr_nack_seq     (hdr_nack_seq),
    .hdr_restart_echo (hdr_restart_echo),
    .hdr_payload      (hdr_payload),
    .cell_end         (cell_end),
    .cell_good        (cell_good),
    .up_valid         (up_valid),
    .up_data          (up_data),
    .up_last          (up_last),
    .up_commit        (up_commit),
    .up_discard       (up_discard),
    .event_crc_error  (event_crc_error),
    .event_up_cell    (event_up_cell)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #($urandom_range(6600, 1) / 1000.0);
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  function automatic real ppm_period(input real ppm);
    return CORE_PERIOD / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic logic [31:0] header_fields();
    return {hdr_payload, hdr_restart_echo, hdr_nack_seq, hdr_nack_class,
            hdr_ack_b_seq, hdr_ack_b_class, hdr_ack_a_seq, hdr_ack_a_class};
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // cell builder
  task automatic build_cell(input bit payload, output logic [7:0] cell_bytes [40]);
    logic [31:0] header;
    logic [31:0] crc;
    header     = $urandom();
    header[31] = payload;
    for (int i = 0; i < 4; i++) begin
      cell_bytes[i] = header[8*i +: 8];
    end
    for (int i = 4; i < 36; i++) begin
      cell_bytes[i] = 8'($urandom());
    end
    crc = CRC_INIT;
    for (int i = 0; i < 36; i++) begin
      crc = crc32_byte(crc, cell_bytes[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) begin
      cell_bytes[36 + i] = crc[8*i +: 8];
    end
  endtask

  function automatic logic [31:0] cell_header(input logic [7:0] cell_bytes [40]);
    return {cell_bytes[3], cell_bytes[2], cell_bytes[1], cell_bytes[0]};
  endfunction

  function automatic logic [255:0] cell_payload(input logic [7:0] cell_bytes [40]);
    logic [255:0] payload;
    for (int i = 0; i < 32; i++) begin
      payload[8*i +: 8] = cell_bytes[4 + i];
    end
    return payload;
  endfunction

  // lane driver
  // symbols change at the falling edge, clear of the lane clock that the
  // design derives from rx_clk through the clock mux
  task automatic drive_symbol(input logic [9:0] symbol, input bit marker);
    @(negedge rx_clk);
    rx_data          = symbol;
    last_byte_marker = marker;
  endtask

  task automatic drive_idle(input int count);
    for (int i = 0; i < count; i++) begin
      drive_symbol(10'h000, 1'b0);
    end
  endtask

  task automatic drive_bytes(input logic [7:0] cell_bytes [40], input int first, input int last, input bit measured);
    for (int i = first; i <= last; i++) begin
      drive_symbol({1'b1, i == 0, cell_bytes[i]}, measured && i == 39);
    end
  endtask

  // a beat count of 0 takes any count from 1 to 4, for a cut whose position
  // the core side sees only within a few bytes
  task automatic expect_cell(input logic [7:0] cell_bytes [40], input int length, input bit good,
                             input bit exact_length = 1'b1);
    cell_record_t record;
    up_record_t   up;
    record.header_seen = length >= 4;
    record.header      = cell_header(cell_bytes);
    record.good        = good;
    record.measured    = length == 40;
    expected_cells.push_back(record);
    if (length >= 12 && cell_bytes[3][7]) begin
      up.beats      = cell_payload(cell_bytes);
      up.beat_count = !exact_length ? 0 : length >= 36 ? 4 : (length - 4) / 8;
      up.commit     = good;
      expected_up.push_back(up);
    end
  endtask

  // mixed traffic: good cells, bad crc, cuts by an idle and by a start, and
  // cells followed by stray bytes, which the lane drops up to the next start
  task automatic traffic(input int count, input int error_percent, input bit min_gap_only);
    logic [7:0] cell_bytes [40];
    int         kind;
    int         length;
    int         position;
    bit         cut_by_start;
    cut_by_start = 1'b0;
    for (int n = 0; n < count; n++) begin
      build_cell(1'($urandom()), cell_bytes);
      kind = $urandom_range(99, 0) < error_percent ? $urandom_range(4, 1) : 0;
      if (n == count - 1 && kind == 3) begin
        kind = 2;
      end
      case (kind)
        0: begin
          expect_cell(cell_bytes, 40, 1'b1);
          drive_bytes(cell_bytes, 0, 39, 1'b1);
        end
        1: begin
          position = $urandom_range(39, 0);
          cell_bytes[position] = cell_bytes[position] ^ (8'd1 << $urandom_range(7, 0));
          expect_cell(cell_bytes, 40, 1'b0);
          drive_bytes(cell_bytes, 0, 39, 1'b1);
        end
        2, 3: begin
          length = $urandom_range(39, 1);
          expect_cell(cell_bytes, length, 1'b0);
          drive_bytes(cell_bytes, 0, length - 1, 1'b0);
        end
        default: begin
          expect_cell(cell_bytes, 40, 1'b1);
          drive_bytes(cell_bytes, 0, 39, 1'b1);
          repeat ($urandom_range(12, 1)) begin
            drive_symbol({2'b10, 8'($urandom())}, 1'b0);
          end
        end
      endcase
      cut_by_start = kind == 3;
      if (!cut_by_start) begin
        drive_idle(min_gap_only ? 1 : ($urandom_range(3, 0) == 0 ? $urandom_range(6, 1) : 1));
      end
    end
  endtask

  task automatic wait_drain();
    repeat (60) @(posedge core_clk);
    if (expected_cells.size() != 0) begin
      fail($sformatf("%0d expected cells never reported", expected_cells.size()));
      expected_cells.delete();
    end
    if (expected_up.size() != 0) begin
      fail($sformatf("%0d expected upstream cells never ended", expected_up.size()));
      expected_up.delete();
    end
    capture_edges.delete();
  endtask

  // the first rx cycle in which the lane takes symbols again
  // the first symbol the lane takes is the one captured at the edge after
  // the write side's release; the count is in rx cycles from the reset pin
  int live_cycles_max;

  task automatic wait_lane_live();
    int cycles;
    cycles = 0;
`ifdef NETLIST
    repeat (10) @(posedge rx_clk);
    #0.1;
    cycles = 10;
`else
    do begin
      @(posedge rx_clk);
      #0.1;
      cycles++;
    end while (dut.fifo_rst_n_lane !== 1'b1);
`endif
    if (cycles > live_cycles_max) begin
      live_cycles_max = cycles;
    end
  endtask

  task automatic good_cell_now();
    logic [7:0] cell_bytes [40];
    build_cell(1'b1, cell_bytes);
    expect_cell(cell_bytes, 40, 1'b1);
    drive_bytes(cell_bytes, 0, 39, 1'b1);
    drive_idle(1);
  endtask

  // a cell cut by the lane reset gets its verdict while the lane is still held
  task automatic expect_verdicts_in_reset();
    if (expected_cells.size() != 0 || expected_up.size() != 0) begin
      fail("cut cell not reported while the lane reset is held");
    end
  endtask

  // lane reset alone: asserted mid-cell_bytes, then released mid-cell_bytes of a cell_bytes
  // that started in reset, then a cell_bytes in the first cycle after release
  task automatic lane_reset_test();
    logic [7:0] cell_bytes [40];
    $display("%0.1f ns: lane reset test", $realtime);
    build_cell(1'b1, cell_bytes);
    expect_cell(cell_bytes, 20, 1'b0, 1'b0);
    drive_bytes(cell_bytes, 0, 19, 1'b0);
    #($urandom_range(900, 50) * rx_period / 1000.0);
    rx_rst_n = 1'b0;
    drive_bytes(cell_bytes, 20, 39, 1'b0);
    drive_idle(1);
    build_cell(1'b1, cell_bytes);
    drive_bytes(cell_bytes, 0, 39, 1'b0);
    drive_idle(1);
    build_cell(1'b1, cell_bytes);
    drive_bytes(cell_bytes, 0, 9, 1'b0);
    expect_verdicts_in_reset();
    #($urandom_range(900, 50) * rx_period / 1000.0);
    rx_rst_n = 1'b1;
    drive_bytes(cell_bytes, 10, 39, 1'b0);
    drive_idle(1);
    traffic(3, 0, 1'b1);
    wait_drain();

    build_cell(1'b0, cell_bytes);
    expect_cell(cell_bytes, 30, 1'b0, 1'b0);
    drive_bytes(cell_bytes, 0, 29, 1'b0);
    #($urandom_range(900, 50) * rx_period / 1000.0);
    rx_rst_n = 1'b0;
    drive_bytes(cell_bytes, 30, 39, 1'b0);
    drive_idle(10);
    expect_verdicts_in_reset();
    #($urandom_range(900, 50) * rx_period / 1000.0);
    rx_rst_n = 1'b1;
    wait_lane_live();
    good_cell_now();
    traffic(3, 0, 1'b1);
    wait_drain();
  endtask

  // core reset alone, asserted mid-cell_bytes and released on a core_clk edge
  task automatic core_reset_test();
    logic [7:0] cell_bytes [40];
    $display("%0.1f ns: core reset test", $realtime);
    build_cell(1'b1, cell_bytes);
    drive_bytes(cell_bytes, 0, 19, 1'b0);
    #($urandom_range(900, 50) * rx_period / 1000.0);
    core_rst_n = 1'b0;
    drive_bytes(cell_bytes, 20, 39, 1'b0);
    drive_idle(1);
    build_cell(1'b0, cell_bytes);
    drive_bytes(cell_bytes, 0, 39, 1'b0);
    drive_idle(1);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_lane_live();
    good_cell_now();
    traffic(3, 0, 1'b1);
    wait_drain();
  endtask

  // the period of each cell is drawn between the two limits, so the fifo
  // fills at every byte position, starts included
  task automatic overrun_test(input real fastest_period, input real slowest_period, input int count);
    logic [7:0] cell_bytes [40];
    drive_idle(4);
    overrun_mode = 1'b1;
    for (int n = 0; n < count; n++) begin
      rx_period = fastest_period + (slowest_period - fastest_period) * $urandom_range(1000, 0) / 1000.0;
      build_cell(1'($urandom()), cell_bytes);
      sent_payloads[cell_header(cell_bytes)] = cell_payload(cell_bytes);
      drive_bytes(cell_bytes, 0, 39, 1'b0);
      drive_idle($urandom_range(2, 1));
    end
    repeat (60) @(posedge core_clk);
    overrun_mode = 1'b0;
    $display("overrun at rx periods %0.3f to %0.3f ns: %0d cells sent, %0d good, %0d failed, fifo full in %0d rx cycles, %0d starts dropped",
             fastest_period, slowest_period, count, overrun_good, overrun_bad, full_cycles, starts_dropped);
    if (overrun_good == 0 || overrun_bad == 0 || full_cycles == 0) begin
      fail("overrun run did not both fill the fifo and pass cells");
    end
  endtask

  // the read side is held off by force for 8 to 80 cycles at random
  // points, so the fifo stays full across whole cells and their starts
  task automatic stall_test(input int count);
    logic [7:0] cell_bytes [40];
    int         dropped_before;
    dropped_before = starts_dropped;
    drive_idle(4);
    rx_period    = ppm_period(300.0);
    overrun_mode = 1'b1;
    fork
      begin
        repeat (count / 2) begin
          repeat ($urandom_range(120, 20)) @(posedge core_clk);
`ifndef NETLIST
          force dut.u_fifo.empty = 1'b1;
          repeat ($urandom_range(80, 8)) @(posedge core_clk);
          release dut.u_fifo.empty;
`endif
        end
      end
      begin
        for (int n = 0; n < count; n++) begin
          build_cell(1'($urandom()), cell_bytes);
          sent_payloads[cell_header(cell_bytes)] = cell_payload(cell_bytes);
          drive_bytes(cell_bytes, 0, 39, 1'b0);
          drive_idle(1);
        end
      end
    join

    // directed: the stall ends a few cycles before a start, so that the
    // start meets a full fifo and the bytes after it find room
    for (int offset = 0; offset < 6; offset++) begin
      drive_idle(4);
`ifndef NETLIST
      force dut.u_fifo.empty = 1'b1;
`endif
      build_cell(1'b1, cell_bytes);
      sent_payloads[cell_header(cell_bytes)] = cell_payload(cell_bytes);
      drive_bytes(cell_bytes, 0, 39, 1'b0);
      drive_idle(1);
`ifndef NETLIST
      release dut.u_fifo.empty;
`endif
      drive_idle(offset);
      for (int n = 0; n < 3; n++) begin
        build_cell(1'b1, cell_bytes);
        sent_payloads[cell_header(cell_bytes)] = cell_payload(cell_bytes);
        drive_bytes(cell_bytes, 0, 39, 1'b0);
        drive_idle(1);
      end
    end

    repeat (60) @(posedge core_clk);
    overrun_mode = 1'b0;
    $display("read side stalls: %0d starts dropped at a full fifo", starts_dropped - dropped_before);
    if (starts_dropped == dropped_before) begin
      fail("no start met a full fifo");
    end
  endtask

  task automatic run_rate(input string name, input real period, input int count, input int error_percent,
                          input bit min_gap_only, input bit resets);
    int first_checked;
    first_checked = cells_checked;
    rate_latency_max = 0;
    drive_idle(4);
    rx_period = period;
    drive_idle(4);
    traffic(count, error_percent, min_gap_only);
    wait_drain();
    if (resets) begin
      lane_reset_test();
      core_reset_test();
    end
    $display("rate %s: rx period %0.5f ns, %0d cells checked, latency at most %0d core cycles", name, period,
             cells_checked - first_checked, rate_latency_max);
  endtask

  // latency marker: the rx edge that samples a cell_bytes's last byte at the pins
  always @(posedge rx_clk) begin
    if (last_byte_marker) begin
      capture_edges.push_back(core_edges);
    end
  end

`ifndef NETLIST
  // reset order: the write side is cleared only while the read side is held,
  // and released only after both resets are released
  always @(negedge dut.fifo_rst_n_lane) begin
    if (dut.fifo_rst_n_core !== 1'b0) begin
      fail("write side cleared while the read side runs");
    end
  end

  always @(posedge dut.fifo_rst_n_lane) begin
    if (dut.fifo_rst_n_core !== 1'b1 || rx_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      fail("write side released before both resets");
    end
  end

  // fifo entry stream: never a write to a full fifo, never a read of an
  // entry not yet written, bytes only inside a cell whose start went in and
  // lost nothing, and a cell that lost an entry closed by an abort at the
  // first cycle the fifo has room, unless a start closes it
  bit written_cell_open;
  int written_bytes;
  bit abort_owed;

  always @(posedge rx_clk) begin
    if (dut.fifo_rst_n_lane !== 1'b1) begin
      written_cell_open = 1'b0;
      abort_owed        = 1'b0;
    end else if (dut.u_fifo.full === 1'b1) begin
      if (dut.u_capture.want_start || dut.u_capture.want_byte || dut.u_capture.want_abort) begin
        abort_owed        = abort_owed | written_cell_open;
        written_cell_open = 1'b0;
      end
    end else if (abort_owed && dut.write_enable !== 1'b1) begin
      fail("cut cell not closed at the first cycle with room");
      abort_owed = 1'b0;
    end
    if (dut.fifo_rst_n_lane === 1'b1 && dut.write_enable === 1'b1) begin
      abort_owed = 1'b0;
      if (dut.u_fifo.full !== 1'b0 || 5'(dut.u_fifo.write_binary - dut.u_fifo.read_binary) >= 5'd16) begin
        fail("write to a full fifo");
      end
      if (dut.write_entry[8]) begin
        written_cell_open = 1'b1;
        written_bytes     = 1;
      end else if (dut.write_entry[9]) begin
        written_cell_open = 1'b0;
      end else if (!written_cell_open) begin
        fail("byte written outside a cell");
      end else begin
        written_bytes++;
        written_cell_open = written_bytes < 40;
      end
    end
  end

  always @(posedge core_clk) begin
    if (dut.fifo_rst_n_core === 1'b1 && dut.u_fifo.empty === 1'b0
        && dut.u_fifo.read_binary === dut.u_fifo.write_binary) begin
      fail("read of an entry not yet written");
    end
  end

  // fifo occupancy seen by the write side
  always @(posedge rx_clk) begin
    logic [4:0] read_binary;
    int         occupancy;
    if (dut.fifo_rst_n_lane === 1'b1) begin
      for (int i = 4; i >= 0; i--) begin
        read_binary[i] = (i == 4) ? dut.u_fifo.read_gray_synced[4] : read_binary[i + 1] ^ dut.u_fifo.read_gray_synced[i];
      end
      occupancy = 5'(dut.u_fifo.write_binary - read_binary);
      if (occupancy > occupancy_max && !overrun_mode) begin
        occupancy_max = occupancy;
      end
      if (dut.u_fifo.full === 1'b1) begin
        full_cycles++;
        if (dut.u_capture.want_start === 1'b1) begin
          starts_dropped++;
        end
        if (!overrun_mode) begin
          fail("receive fifo full");
        end
      end
    end
  end

`endif

  // output monitor
  bit           cell_open;
  logic [31:0]  open_header;
  logic [255:0] beat_data;
  int           beat_count;
  int           last_beat_edge;

  task automatic check_cell(input bit header_seen, input logic [31:0] header, input bit good);
    cell_record_t record;
    int           latency;
    cells_checked++;
    verdict_header = header;
    if (overrun_mode) begin
      if (!good) begin
        overrun_bad++;
      end else if (!sent_payloads.exists(header)) begin
        fail($sformatf("good cell with header %08h that was never sent", header));
      end else begin
        overrun_good++;
      end
      return;
    end
    if (expected_cells.size() == 0) begin
      fail("cell reported that was not expected");
      return;
    end
    record = expected_cells.pop_front();
    if (record.header_seen != header_seen || header_seen && record.header !== header || record.good != good) begin
      fail($sformatf("cell mismatch: expected header_seen %0d header %08h good %0d, got %0d %08h %0d",
                     record.header_seen, record.header, record.good, header_seen, header, good));
    end
    if (good) begin
      good_cells++;
    end else begin
      bad_cells++;
    end
    if (record.measured) begin
      if (capture_edges.size() == 0) begin
        fail("no capture time for a measured cell");
      end else begin
        latency = core_edges - 1 - capture_edges.pop_front();
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > rate_latency_max) begin
          rate_latency_max = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("cell_end %0d core cycles after the last byte", latency));
        end
      end
    end
  endtask

  task automatic check_up(input bit commit);
    up_record_t record;
    up_checked++;
    if (overrun_mode) begin
      if (commit && (beat_count != 4 || !sent_payloads.exists(verdict_header) || beat_data !== sent_payloads[verdict_header])) begin
        fail("upstream cell committed with data of no good cell");
      end
      return;
    end
    if (expected_up.size() == 0) begin
      fail("upstream cell ended that was not expected");
      return;
    end
    record = expected_up.pop_front();
    if (record.commit != commit) begin
      fail($sformatf("upstream commit %0d, expected %0d", commit, record.commit));
    end
    if (record.beat_count != 0 && beat_count != record.beat_count || beat_count == 0 || commit && beat_count != 4) begin
      fail($sformatf("upstream cell ended after %0d beats, expected %0d", beat_count, record.beat_count));
    end
    for (int i = 0; i < beat_count; i++) begin
      if (beat_data[64*i +: 64] !== record.beats[64*i +: 64]) begin
        fail($sformatf("upstream beat %0d is %016h, expected %016h", i, beat_data[64*i +: 64], record.beats[64*i +: 64]));
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n !== 1'b1) begin
      cell_open  = 1'b0;
      beat_count = 0;
    end else begin
      if ($isunknown({hdr_valid, cell_end, cell_good, up_valid, up_last, up_commit, up_discard,
                      event_crc_error, event_up_cell})) begin
        fail("unknown control output");
      end
      if (cell_open && header_fields() !== open_header) begin
        fail("header fields changed before cell_end");
      end
      if (hdr_valid) begin
        if (cell_open) begin
          fail("hdr_valid twice without cell_end");
        end
        cell_open   = 1'b1;
        open_header = header_fields();
      end
      if (cell_end) begin
        if (!cell_open) begin
          fail("cell_end without hdr_valid");
        end
        if (event_crc_error !== !cell_good) begin
          fail("event_crc_error does not follow the verdict");
        end
        check_cell(1'b1, open_header, cell_good);
        cell_open = 1'b0;
      end else if (event_crc_error) begin
        check_cell(1'b0, 'x, 1'b0);
      end
      if (event_up_cell !== up_commit) begin
        fail("event_up_cell does not follow up_commit");
      end
      if (up_valid) begin
        if (core_edges - last_beat_edge < 6) begin
          fail("upstream beats closer than 6 cycles");
        end
        last_beat_edge = core_edges;
        if (beat_count == 4) begin
          fail("fifth upstream beat");
        end else begin
          beat_data[64*beat_count +: 64] = up_data;
          beat_count++;
          if (up_last !== (beat_count == 4)) begin
            fail("up_last not on the fourth beat");
          end
        end
      end
      if (up_commit || up_discard) begin
        if (up_commit && up_discard) begin
          fail("up_commit and up_discard together");
        end
        if (up_valid) begin
          fail("upstream cell ended in the cycle of a beat");
        end
        check_up(up_commit);
        beat_count = 0;
      end
    end
  end

  initial begin
    logic [31:0] crc;
    string       text;
    scan_mode        = 1'b0;
    rx_rst_n         = 1'b0;
    core_rst_n       = 1'b0;
    rx_data          = '0;
    last_byte_marker = 1'b0;
    rx_period        = ppm_period(300.0);

    // crc function against the published check value of crc-32
    text = "123456789";
    crc  = CRC_INIT;
    for (int i = 0; i < 9; i++) begin
      crc = crc32_byte(crc, text[i]);
    end
    if (~crc !== 32'hCBF43926) begin
      fail($sformatf("crc-32 check value %08h", ~crc));
    end

    repeat (5) @(posedge core_clk);
    #1.3 rx_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    run_rate("+300 ppm", ppm_period(300.0), 300, 25, 1'b0, 1'b1);
    run_rate("+300 ppm back to back", ppm_period(300.0), 200, 0, 1'b1, 1'b0);
    run_rate("-300 ppm", ppm_period(-300.0), 300, 25, 1'b0, 1'b1);
    run_rate("-300 ppm back to back", ppm_period(-300.0), 200, 0, 1'b1, 1'b0);
    run_rate("133 MHz", 1000.0 / 133.0, 300, 25, 1'b0, 1'b1);
    run_rate("153 MHz back to back", 1000.0 / 153.0, 300, 0, 1'b1, 1'b0);
`ifndef NETLIST
    overrun_test(4.3, 5.6, 400);
    stall_test(200);
`endif
    run_rate("+300 ppm after the overrun", ppm_period(300.0), 100, 25, 1'b0, 1'b0);

`ifndef NETLIST
    // shift mode: the lane runs on core_clk and its resets are held inactive
    // rx_clk is slowed far down first, so lane_clk can follow core_clk only
    // through the clock mux
    rx_period = 1000.0;
    repeat (2) @(posedge core_clk);
    scan_mode = 1'b1;
    rx_rst_n  = 1'b0;
    repeat (4) begin
      @(posedge core_clk);
      #0.1;
      if (dut.lane_clk !== 1'b1 || dut.fifo_rst_n_lane !== 1'b1 || dut.fifo_rst_n_core !== 1'b1) begin
        fail("shift mode: lane clock or reset");
      end
      @(negedge core_clk);
      #0.1;
      if (dut.lane_clk !== 1'b0) begin
        fail("shift mode: lane clock");
      end
    end

`endif

    $display("cells checked %0d (against the expected list: %0d good, %0d failed), upstream cells checked %0d", cells_checked, good_cells,
             bad_cells, up_checked);
    $display("latency from the last byte's capture edge to cell_end: at most %0d core cycles over %0d cells",
             latency_max, latency_count);
    $display("fifo occupancy seen by the write side: at most %0d of 16", occupancy_max);
    $display("first symbol taken after a reset release: at most %0d rx cycles after the reset pin", live_cycles_max + 1);
    if (errors == 0 && latency_count > 0) begin
      $display("PASS");
    end else begin
      $error("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
