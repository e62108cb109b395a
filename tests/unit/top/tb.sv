`timescale 1ps/1ps

module tb;
  import llr_pkg::*;

  localparam int CORE_HALF = 3333;

  // clocks: every second core_clk rising edge is an axil_clk rising edge
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    forever begin
      #CORE_HALF core_clk = 1'b1;
      #CORE_HALF core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #CORE_HALF axil_clk = 1'b1;
      #(2 * CORE_HALF) axil_clk = 1'b0;
      #CORE_HALF;
    end
  end

  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  logic         hub_in_valid = 1'b0;
  logic         hub_in_ready;
  logic [127:0] hub_in_data = '0;
  logic [1:0]   hub_in_port = '0;
  logic [3:0]   hub_in_class = '0;
  logic         hub_in_last = 1'b0;
  logic [3:0]   hub_in_port_ready;

  logic         up_out_valid;
  logic         up_out_ready = 1'b1;
  logic [63:0]  up_out_data;
  logic [1:0]   up_out_port;
  logic         up_out_last;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic [35:0]  tx_data [4];
  logic [3:0]   tx_clk;

  marinduque_llr dut (
    .core_clk          (core_clk),
    .axil_clk          (axil_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .axil_rst_n        (axil_rst_n),
    .rx_rst_n_0        (core_rst_n),
    .rx_rst_n_1        (core_rst_n),
    .rx_rst_n_2        (core_rst_n),
    .rx_rst_n_3        (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .hub_in_valid      (hub_in_valid),
    .hub_in_ready      (hub_in_ready),
    .hub_in_data       (hub_in_data),
    .hub_in_port       (hub_in_port),
    .hub_in_class      (hub_in_class),
    .hub_in_last       (hub_in_last),
    .hub_in_port_ready (hub_in_port_ready),
    .up_out_valid      (up_out_valid),
    .up_out_ready      (up_out_ready),
    .up_out_data       (up_out_data),
    .up_out_port       (up_out_port),
    .up_out_last       (up_out_last),
    .rx_clk_0          (core_clk),
    .rx_data_0         (10'd0),
    .tx_clk_0          (tx_clk[0]),
    .tx_data_0         (tx_data[0]),
    .rx_clk_1          (core_clk),
    .rx_data_1         (10'd0),
    .tx_clk_1          (tx_clk[1]),
    .tx_data_1         (tx_data[1]),
    .rx_clk_2          (core_clk),
    .rx_data_2         (10'd0),
    .tx_clk_2          (tx_clk[2]),
    .tx_data_2         (tx_data[2]),
    .rx_clk_3          (core_clk),
    .rx_data_3         (10'd0),
    .tx_clk_3          (tx_clk[3]),
    .tx_data_3         (tx_data[3]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp)
  );

  int     errors = 0;
  longint cycle = 0;
  string  test_name;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic check_equal(input string what, input longint actual, input longint expected);
    if (actual !== expected) begin
      fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_want(input int port, input logic [NUM_CLASSES-1:0] mask);
    case (port)
      0: dut.u_port_0.want_mask = mask;
      1: dut.u_port_1.want_mask = mask;
      2: dut.u_port_2.want_mask = mask;
      default: dut.u_port_3.want_mask = mask;
    endcase
  endtask

  task automatic set_events(input int port, input logic [7:0] events);
    case (port)
      0: dut.u_port_0.event_drive = events;
      1: dut.u_port_1.event_drive = events;
      2: dut.u_port_2.event_drive = events;
      default: dut.u_port_3.event_drive = events;
    endcase
  endtask

  function automatic int received_count(input int port);
    case (port)
      0: return dut.u_port_0.received_count;
      1: return dut.u_port_1.received_count;
      2: return dut.u_port_2.received_count;
      default: return dut.u_port_3.received_count;
    endcase
  endfunction

  function automatic logic [255:0] received_data(input int port, input int index);
    case (port)
      0: return dut.u_port_0.received_data[index];
      1: return dut.u_port_1.received_data[index];
      2: return dut.u_port_2.received_data[index];
      default: return dut.u_port_3.received_data[index];
    endcase
  endfunction

  function automatic int received_class(input int port, input int index);
    case (port)
      0: return dut.u_port_0.received_class[index];
      1: return dut.u_port_1.received_class[index];
      2: return dut.u_port_2.received_class[index];
      default: return dut.u_port_3.received_class[index];
    endcase
  endfunction

  function automatic longint received_cycle(input int port, input int index);
    case (port)
      0: return dut.u_port_0.received_cycle[index];
      1: return dut.u_port_1.received_cycle[index];
      2: return dut.u_port_2.received_cycle[index];
      default: return dut.u_port_3.received_cycle[index];
    endcase
  endfunction

  function automatic int protocol_errors();
    return dut.u_port_0.protocol_errors + dut.u_port_1.protocol_errors +
           dut.u_port_2.protocol_errors + dut.u_port_3.protocol_errors;
  endfunction

  // hub cells: the data names port, class and a serial number
  int serial = 0;

  function automatic logic [255:0] cell_pattern(input int port, input int class_index, input int number);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = {8'(port), 8'(class_index), 16'(number)} ^ (32'h9E3779B9 * (word + 1));
    end
    return value;
  endfunction

  // the bench drives on falling edges and samples a little after them, where
  // every output of the design is steady, so no result depends on the order
  // in which a simulator runs the processes of one rising edge

  // one cell, beats in consecutive cycles unless a gap is asked for; returns
  // whether the first beat found the share ready
  task automatic hub_send(input int port, input int class_index, input logic [255:0] data,
                          input int gap, output logic ready_seen);
    @(negedge core_clk);
    hub_in_valid = 1'b1;
    hub_in_port  = 2'(port);
    hub_in_class = 4'(class_index);
    hub_in_data  = data[127:0];
    hub_in_last  = 1'b0;
    #1;
    ready_seen = hub_in_port_ready[port];
    if (!hub_in_ready) fail("hub_in_ready low out of reset");
    if (gap > 0) begin
      @(negedge core_clk);
      hub_in_valid = 1'b0;
      hub_in_port  = 2'((port + 1) % 4);
      hub_in_class = 4'hF;
      repeat (gap - 1) @(negedge core_clk);
    end
    @(negedge core_clk);
    hub_in_valid = 1'b1;
    hub_in_data  = data[255:128];
    hub_in_last  = 1'b1;
    @(negedge core_clk);
    hub_in_valid = 1'b0;
    hub_in_last  = 1'b0;
  endtask

  // one axil cycle of the master, from a falling edge to the next: reports
  // the transfers of every channel at the rising edge between them
  typedef struct packed {
    logic        aw;
    logic        w;
    logic        b;
    logic        ar;
    logic        r;
    logic [31:0] rdata;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
  } axil_transfers_t;

  task automatic axil_cycle(output axil_transfers_t done);
    #1;
    done.aw    = s_axil_awvalid & s_axil_awready;
    done.w     = s_axil_wvalid & s_axil_wready;
    done.b     = s_axil_bvalid & s_axil_bready;
    done.ar    = s_axil_arvalid & s_axil_arready;
    done.r     = s_axil_rvalid & s_axil_rready;
    done.rdata = s_axil_rdata;
    done.bresp = s_axil_bresp;
    done.rresp = s_axil_rresp;
    @(negedge axil_clk);
  endtask

  // called at a falling edge of axil_clk: offers address and data at once and
  // returns the axil cycles until both were taken
  task automatic axil_write_now(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                output int waited);
    axil_transfers_t done;
    int cycles;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = addr;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_bready  = 1'b1;
    waited = 0;
    cycles = 0;
    forever begin
      axil_cycle(done);
      cycles++;
      if (done.aw) s_axil_awvalid = 1'b0;
      if (done.w) s_axil_wvalid = 1'b0;
      if (s_axil_awvalid || s_axil_wvalid) waited = cycles;
      if (done.b) begin
        if (done.bresp !== 2'b00) fail("write response not OKAY");
        break;
      end
      if (cycles > 300) begin
        fail("write not answered");
        break;
      end
    end
    waited++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(negedge axil_clk);
    axil_write_now(addr, data, strobe, waited);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    axil_transfers_t done;
    int cycles;
    @(negedge axil_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = addr;
    s_axil_rready  = 1'b1;
    cycles = 0;
    data = 'x;
    forever begin
      axil_cycle(done);
      cycles++;
      if (done.ar) s_axil_arvalid = 1'b0;
      if (done.r) begin
        data = done.rdata;
        if (done.rresp !== 2'b00) fail("read response not OKAY");
        break;
      end
      if (cycles > 300) begin
        fail("read not answered");
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  task automatic reset_all(input int core_delay);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_cycles(6);
    @(negedge core_clk);
    axil_rst_n = 1'b1;
    repeat (core_delay) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(8);
  endtask

  `include "tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "queue_order";
    run_test(test_name);
    if (protocol_errors() != 0) fail($sformatf("%0d cell bus protocol errors at the ports", protocol_errors()));
    if (errors == 0) begin
      $display("PASS %s after %0d core cycles (%0t)", test_name, cycle, $time);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $error("time-out");
    $finish;
  end

endmodule
