`timescale 1ns/1ps

module llr_port_pins_tb;

  import llr_pkg::*;
  import llr_crc_pkg::*;

  typedef struct {
    logic [255:0] payload;
    bit           good;
    int           beats;
  } cell_t;

  logic         core_clk;
  logic         core_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic [9:0]   rx_data;
  logic         tx_clk;
  logic [35:0]  tx_data;
  logic [1:0]   scan_out;
  logic [NUM_CLASSES-1:0] cell_want;
  logic         up_valid;
  logic [63:0]  up_data;
  logic         up_last;
  logic         up_commit;
  logic         up_discard;
  logic [31:0]  cfg_rdata;
  logic         event_sent;
  logic         event_resent;
  logic         event_expired;
  logic         event_crc_error;
  logic         event_nack;
  logic         event_ack;
  logic         event_sync;
  logic         event_up_cell;

  realtime core_period = 6.666;
  realtime rx_period = 6.664;
  int      seed;
  int      errors;
  longint  cycle;
  bit      lane_open;

  cell_t   expected[$];
  int      beats_seen;
  longint  last_beat_cycle;
  int      commits;
  int      discards;
  int      beats_total;
  int      resets_on_pulse [3];

  llr_port dut (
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
    .cell_valid      (1'b0),
    .cell_last       (1'b0),
    .cell_class      (4'd0),
    .cell_data       (128'd0),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .up_last         (up_last),
    .up_commit       (up_commit),
    .up_discard      (up_discard),
    .cfg_write       (1'b0),
    .cfg_read        (1'b0),
    .cfg_addr        (6'd0),
    .cfg_wdata       (32'd0),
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

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // clocks
  initial begin
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk) cycle++;
    end
  end

  initial begin
    rx_clk = 0;
    #(0.3 + ($urandom % 6000) / 1000.0);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // receive lane: a cell is 40 symbols, cut cells end early on an idle or a start
  task automatic send_symbol(logic [9:0] symbol);
    @(negedge rx_clk);
    rx_data = symbol;
  endtask

  task automatic send_cell(int cut_at, bit corrupt);
    logic [7:0]  bytes [40];
    logic [31:0] header;
    logic [31:0] crc;
    cell_t       record;

    header = {1'b1, 7'd0, 4'hF, 6'd0, 4'hF, 6'd0, 4'hF};
    for (int b = 0; b < 4; b++) bytes[b] = header[8*b +: 8];
    for (int b = 0; b < 32; b++) bytes[4+b] = 8'($urandom);
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 36; b++) crc = crc32_byte(crc, bytes[b]);
    crc = ~crc;
    for (int b = 0; b < 4; b++) bytes[36+b] = crc[8*b +: 8];
    if (corrupt) bytes[5 + $urandom % 35] ^= 8'h10;
    for (int b = 0; b < 32; b++) record.payload[8*b +: 8] = bytes[4+b];

    // a cut before the first whole beat sends nothing upstream
    record.good  = !corrupt && cut_at < 0;
    record.beats = cut_at < 0 ? 4 : (cut_at < 12 ? 0 : ((cut_at - 4) / 8 > 4 ? 4 : (cut_at - 4) / 8));
    if (lane_open && record.beats > 0) expected.push_back(record);

    for (int b = 0; b < 40 && (cut_at < 0 || b < cut_at); b++)
      send_symbol({1'b1, b == 0, bytes[b]});
  endtask

  // upstream pins against the cells sent
  always @(negedge core_clk) begin
    if (cycle == 0) begin
      // nothing is judged before the first edge
    end else if (!core_rst_n) begin
      if (up_valid !== 1'b0 || up_last !== 1'b0 || up_commit !== 1'b0 || up_discard !== 1'b0)
        fail($sformatf("upstream outputs valid %b last %b commit %b discard %b while core_rst_n is low",
                       up_valid, up_last, up_commit, up_discard));
      if ({event_sent, event_resent, event_expired, event_crc_error, event_nack, event_ack, event_sync, event_up_cell} !== '0)
        fail("an event output is set while core_rst_n is low");
      if (cell_want !== '0) fail($sformatf("cell_want %b while core_rst_n is low", cell_want));
    end else begin
      if (up_valid === 1'b1) begin
        if (expected.size() == 0 || beats_seen >= expected[0].beats)
          fail("upstream beat with no cell to carry it");
        else begin
          if (up_data !== expected[0].payload[64*beats_seen +: 64])
            fail($sformatf("beat %0d carries %016h, expected %016h", beats_seen, up_data,
                           expected[0].payload[64*beats_seen +: 64]));
          if (up_last !== (beats_seen == 3))
            fail($sformatf("up_last is %b on beat %0d", up_last, beats_seen));
        end
        beats_seen++;
        beats_total++;
        last_beat_cycle = cycle;
      end else if (up_last !== 1'b0)
        fail("up_last without up_valid");

      if (up_commit === 1'b1 || up_discard === 1'b1) begin
        if (up_commit === up_discard)
          fail("up_commit and up_discard together");
        else if (expected.size() == 0)
          fail("commit or discard with no cell");
        else begin
          if (beats_seen != expected[0].beats)
            fail($sformatf("cell closed after %0d beats, expected %0d", beats_seen, expected[0].beats));
          if (cycle <= last_beat_cycle)
            fail("commit or discard in the cycle of the last beat");
          if (up_commit === 1'b1 && !expected[0].good) fail("a cut or corrupt cell was committed");
          if (up_discard === 1'b1 && expected[0].good) fail("a good cell was discarded");
          if (up_commit === 1'b1) commits++;
          else discards++;
          void'(expected.pop_front());
          beats_seen = 0;
        end
      end
    end
  end

  // transmit lane idle in reset
  always @(posedge tx_clk)
    if (!core_rst_n && cycle > 4 && tx_data !== '0) fail($sformatf("tx_data %09h while core_rst_n is low", tx_data));

  // core reset at a random point or just after a pulse of up_commit,
  // up_discard or up_last in turn, with a cell on the lane; that cell is
  // given up and the lane is left idle until it has left reset
  task automatic wait_pulse(int kind);
    do begin
      @(posedge core_clk);
      #0.5;
    end while (!(kind == 0 && up_commit === 1'b1 || kind == 1 && up_discard === 1'b1 || kind == 2 && up_last === 1'b1));
    resets_on_pulse[kind]++;
  endtask

  task automatic core_reset();
    core_rst_n = 0;
    lane_open = 0;
    rx_data = '0;
    #0.5;
    if (up_valid !== 1'b0 || up_last !== 1'b0 || up_commit !== 1'b0 || up_discard !== 1'b0)
      fail("upstream outputs not cleared at once by core_rst_n");
    repeat (4 + $urandom % 4) @(posedge core_clk);
    #1.0;
    expected.delete();
    beats_seen = 0;
    core_rst_n = 1;
    repeat (20) @(posedge rx_clk);
    lane_open = 1;
  endtask

  // cells, a sixth cut short by an idle or a start, a sixth corrupted
  task automatic traffic(int cells);
    for (int n = 0; n < cells; n++) begin
      int kind;
      kind = $urandom % 6;
      send_cell(kind == 0 ? 1 + $urandom % 38 : -1, kind == 1);
      if (kind != 0 || $urandom % 2) begin
        repeat ($urandom % 3) send_symbol({1'b0, 9'($urandom)});
        send_symbol({1'b0, 9'($urandom)});
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    beats_seen = 0;
    commits = 0;
    discards = 0;
    beats_total = 0;
    resets_on_pulse = '{0, 0, 0};
    lane_open = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rx_data = '0;
    core_rst_n = 1;
    rx_rst_n = 1;
    #1.0;
    core_rst_n = 0;
    rx_rst_n = 0;
    repeat (8) @(posedge core_clk);
    rx_rst_n = 1;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1;
    repeat (20) @(posedge rx_clk);
    lane_open = 1;

    for (int round = 0; round < 16; round++) begin
      fork
        traffic(1000);
        if (round % 2 == 0) wait_pulse(round / 2 % 3);
        else repeat (200 + $urandom % 400) @(posedge core_clk);
      join_any
      disable fork;
      if (round % 2 != 0) #(($urandom % 6666) / 1000.0);
      core_reset();
    end
    traffic(20);
    send_symbol('0);
    repeat (100) @(posedge core_clk);

    if (expected.size() != 0)
      fail($sformatf("%0d cells sent were never closed upstream", expected.size()));
    if (commits == 0 || discards == 0) fail($sformatf("only %0d commits and %0d discards seen", commits, discards));
    if (resets_on_pulse[0] == 0 || resets_on_pulse[1] == 0 || resets_on_pulse[2] == 0)
      fail($sformatf("resets on pulses of up_commit, up_discard and up_last: %0d, %0d, %0d", resets_on_pulse[0],
                     resets_on_pulse[1], resets_on_pulse[2]));
    $display("INFO %0d beats, %0d commits, %0d discards, resets on a pulse of up_commit %0d, up_discard %0d, up_last %0d",
             beats_total, commits, discards, resets_on_pulse[0], resets_on_pulse[1], resets_on_pulse[2]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
