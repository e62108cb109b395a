`timescale 1ns/1ps

module tb;

  import llr_pkg::NUM_CLASSES;

  localparam logic [5:0] MAP_LO        = 6'h00;
  localparam logic [5:0] MAP_HI        = 6'h01;
  localparam logic [5:0] MAP_ACT_LO    = 6'h02;
  localparam logic [5:0] MAP_ACT_HI    = 6'h03;
  localparam logic [5:0] VIDEO_CLASSES = 6'h04;
  localparam logic [5:0] TIMEOUT       = 6'h05;
  localparam logic [5:0] STATUS        = 6'h06;
  localparam logic [5:0] BUDGET        = 6'h08;

  logic                        core_clk;
  logic                        core_rst_n;
  logic                        cfg_write;
  logic                        cfg_read;
  logic [5:0]                  cfg_addr;
  logic [31:0]                 cfg_wdata;
  logic [31:0]                 cfg_rdata;
  logic                        slot_wrap;
  logic [63:0]                 map_active;
  logic [NUM_CLASSES-1:0]      video_classes;
  logic [15:0]                 timeout_cycles;
  logic [NUM_CLASSES-1:0][7:0] budget_ticks;
  logic [NUM_CLASSES-1:0]      restart_pending;

  int errors;
  int reads;

  llr_port_regs dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .slot_wrap       (slot_wrap),
    .map_active      (map_active),
    .video_classes   (video_classes),
    .timeout_cycles  (timeout_cycles),
    .budget_ticks    (budget_ticks),
    .restart_pending (restart_pending)
  );

  initial begin
    core_clk = 1'b0;
    forever #(10.0 / 3.0) core_clk = ~core_clk;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // strobes change at the falling edge and results are looked at there
  task automatic idle_cycle();
    @(negedge core_clk);
    cfg_write = 1'b0;
    cfg_read  = 1'b0;
    slot_wrap = 1'b0;
  endtask

  task automatic write_word(input logic [5:0] address, input logic [31:0] data);
    @(negedge core_clk);
    cfg_write = 1'b1;
    cfg_read  = 1'b0;
    cfg_addr  = address;
    cfg_wdata = data;
    idle_cycle();
  endtask

  // the read is offered in one cycle, and its data must stand in the next
  // one and not earlier
  logic [31:0] last_read;

  task automatic read_check(input logic [5:0] address, input logic [31:0] expected, input bit write_too = 1'b0,
                            input logic [31:0] data = '0);
    logic [31:0] in_read_cycle;
    @(negedge core_clk);
    cfg_read  = 1'b1;
    cfg_write = write_too;
    cfg_addr  = address;
    cfg_wdata = data;
    #3.2;
    in_read_cycle = cfg_rdata;
    idle_cycle();
    reads++;
    if (cfg_rdata !== expected) begin
      fail($sformatf("read of offset %02h gave %08h, expected %08h", 4 * address, cfg_rdata, expected));
    end
    if (in_read_cycle !== last_read) begin
      fail("read data changed in the read cycle itself");
    end
    last_read = cfg_rdata;
  endtask

  task automatic wrap();
    @(negedge core_clk);
    slot_wrap = 1'b1;
    idle_cycle();
  endtask

  function automatic logic [31:0] class_mask();
    return 32'((64'd1 << NUM_CLASSES) - 1);
  endfunction

  // reference model for the random run
  logic [63:0]                 model_shadow;
  logic [63:0]                 model_active;
  logic                        model_pending;
  logic [NUM_CLASSES-1:0]      model_video;
  logic [15:0]                 model_timeout;
  logic [NUM_CLASSES-1:0][7:0] model_budget;

  function automatic logic [31:0] model_read(input logic [5:0] address);
    logic [31:0] word;
    word = '0;
    case (address)
      MAP_LO:        word = model_shadow[31:0];
      MAP_HI:        word = model_shadow[63:32];
      MAP_ACT_LO:    word = model_active[31:0];
      MAP_ACT_HI:    word = model_active[63:32];
      VIDEO_CLASSES: word = 32'(model_video);
      TIMEOUT:       word = 32'(model_timeout);
      STATUS:        word = 32'(restart_pending) | {15'd0, model_pending, 16'd0};
      default: begin
        if (address >= BUDGET && address < BUDGET + 6'(NUM_CLASSES)) begin
          word = 32'(model_budget[address - BUDGET]);
        end
      end
    endcase
    return word;
  endfunction

  // random strobes, wraps and restart_pending, driven at the falling edge
  // and checked one cycle later, with the model stepped in the order of the
  // rule: the wrap takes the shadow as it stood, then the write, then the
  // read of the new values
  task automatic random_run(input int cycles);
    logic        write;
    logic        read;
    logic [5:0]  address;
    logic [31:0] data;
    logic        wrap_now;
    logic [31:0] expected;
    bit          read_due;
    read_due = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      if (read_due && cfg_rdata !== expected) begin
        fail($sformatf("random run: read gave %08h, expected %08h", cfg_rdata, expected));
      end
      if (map_active !== model_active || video_classes !== model_video || timeout_cycles !== model_timeout
          || budget_ticks !== model_budget) begin
        fail("random run: outputs differ from the model");
      end

      write    = $urandom_range(3, 0) == 0;
      read     = $urandom_range(2, 0) == 0;
      address  = $urandom_range(4, 0) == 0 ? 6'($urandom()) : 6'($urandom_range(17, 0));
      data     = $urandom();
      wrap_now = $urandom_range(7, 0) == 0;
      restart_pending = NUM_CLASSES'($urandom());
      cfg_write = write;
      cfg_read  = read;
      cfg_addr  = address;
      cfg_wdata = data;
      slot_wrap = wrap_now;

      if (wrap_now && model_pending) begin
        model_active  = model_shadow;
        model_pending = 1'b0;
      end
      if (write) begin
        case (address)
          MAP_LO: begin
            model_shadow[31:0] = data;
            model_pending      = 1'b0;
          end
          MAP_HI: begin
            model_shadow[63:32] = data;
            model_pending       = 1'b1;
          end
          VIDEO_CLASSES: model_video = NUM_CLASSES'(data);
          TIMEOUT:       model_timeout = data[15:0];
          default: begin
            if (address >= BUDGET && address < BUDGET + 6'(NUM_CLASSES)) begin
              model_budget[address - BUDGET] = (data[7:0] > 8'd253) ? 8'd253 : data[7:0];
            end
          end
        endcase
      end
      if (read) begin
        expected = model_read(address);
        reads++;
      end
      read_due = read;
    end
    @(negedge core_clk);
    cfg_write = 1'b0;
    cfg_read  = 1'b0;
    slot_wrap = 1'b0;
  endtask

  initial begin
    logic [31:0] word;
    logic [63:0] old_map;
    core_rst_n      = 1'b0;
    cfg_write       = 1'b0;
    cfg_read        = 1'b0;
    cfg_addr        = '0;
    cfg_wdata       = '0;
    slot_wrap       = 1'b0;
    restart_pending = '0;
    last_read       = '0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // reset values and outputs
    read_check(MAP_LO, 32'd0);
    read_check(MAP_HI, 32'd0);
    read_check(MAP_ACT_LO, 32'd0);
    read_check(MAP_ACT_HI, 32'd0);
    read_check(VIDEO_CLASSES, 32'd1);
    read_check(TIMEOUT, 32'd600);
    read_check(STATUS, 32'd0);
    for (int c = 0; c < 24; c++) begin
      read_check(BUDGET + 6'(c), 32'd0);
    end
    if (map_active !== '0 || video_classes !== NUM_CLASSES'(1) || timeout_cycles !== 16'd600 || budget_ticks !== '0) begin
      fail("output reset values");
    end

    // read-write registers, their widths, and read-only or unmapped offsets
    write_word(VIDEO_CLASSES, 32'hFFFF_FFFF);
    read_check(VIDEO_CLASSES, class_mask());
    if (video_classes !== NUM_CLASSES'(class_mask())) begin
      fail("video_classes output");
    end
    write_word(TIMEOUT, 32'hABCD_1234);
    read_check(TIMEOUT, 32'h0000_1234);
    if (timeout_cycles !== 16'h1234) begin
      fail("timeout_cycles output");
    end
    for (int c = 0; c < 24; c++) begin
      write_word(BUDGET + 6'(c), 32'h1234_5600 | 32'(c + 1));
    end
    for (int c = 0; c < 24; c++) begin
      read_check(BUDGET + 6'(c), c < NUM_CLASSES ? 32'(c + 1) | 32'h0000_0000 : 32'd0);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (budget_ticks[c] !== 8'(c + 1)) begin
        fail($sformatf("budget_ticks[%0d] output", c));
      end
    end
    for (int address = 32; address < 64; address++) begin
      write_word(6'(address), 32'hFFFF_FFFF);
      read_check(6'(address), 32'd0);
    end
    write_word(6'h07, 32'hFFFF_FFFF);
    read_check(6'h07, 32'd0);
    write_word(MAP_ACT_LO, 32'hFFFF_FFFF);
    write_word(MAP_ACT_HI, 32'hFFFF_FFFF);
    write_word(STATUS, 32'hFFFF_FFFF);
    read_check(MAP_ACT_LO, 32'd0);
    read_check(MAP_ACT_HI, 32'd0);
    read_check(STATUS, 32'd0);

    // status follows restart_pending
    restart_pending = NUM_CLASSES'(32'h0000_0155);
    read_check(STATUS, 32'h0000_0155 & class_mask());
    restart_pending = '0;

    // a read and a write of one register in one cycle returns the new value
    read_check(TIMEOUT, 32'h0000_BEEF, 1'b1, 32'h5555_BEEF);
    read_check(BUDGET + 6'd2, 32'h0000_0077, 1'b1, 32'h0000_0077);
    write_word(BUDGET + 6'd3, 32'h0000_00FE);
    read_check(BUDGET + 6'd3, 32'h0000_00FD);

    // commit: the shadow reaches the map only at the next wrap
    write_word(MAP_LO, 32'h1111_2222);
    write_word(MAP_HI, 32'h3333_4444);
    read_check(STATUS, 32'h0001_0000);
    read_check(MAP_LO, 32'h1111_2222);
    read_check(MAP_HI, 32'h3333_4444);
    read_check(MAP_ACT_LO, 32'd0);
    if (map_active !== '0) begin
      fail("map in use changed before the wrap");
    end
    wrap();
    if (map_active !== 64'h3333_4444_1111_2222) begin
      fail($sformatf("map in use %016h after the wrap", map_active));
    end
    read_check(MAP_ACT_LO, 32'h1111_2222);
    read_check(MAP_ACT_HI, 32'h3333_4444);
    read_check(STATUS, 32'd0);

    // a wrap with nothing committed keeps the map
    write_word(MAP_LO, 32'hAAAA_0000);
    wrap();
    if (map_active !== 64'h3333_4444_1111_2222) begin
      fail("a wrap without a commit changed the map");
    end

    // withdraw: a MAP_LO write after the commit cancels it
    write_word(MAP_HI, 32'hBBBB_0000);
    read_check(STATUS, 32'h0001_0000);
    write_word(MAP_LO, 32'hCCCC_0000);
    read_check(STATUS, 32'd0);
    wrap();
    if (map_active !== 64'h3333_4444_1111_2222) begin
      fail("a withdrawn commit reached the map");
    end

    // a new commit after the withdraw takes the whole shadow
    write_word(MAP_HI, 32'hDDDD_0000);
    wrap();
    if (map_active !== 64'hDDDD_0000_CCCC_0000) begin
      fail($sformatf("map in use %016h after a second commit", map_active));
    end

    // MAP_HI written in the wrap cycle commits for the following wrap
    old_map = map_active;
    @(negedge core_clk);
    cfg_write = 1'b1;
    cfg_addr  = MAP_HI;
    cfg_wdata = 32'hEEEE_0000;
    slot_wrap = 1'b1;
    idle_cycle();
    if (map_active !== old_map) begin
      fail("a commit in the wrap cycle took effect at that wrap");
    end
    read_check(STATUS, 32'h0001_0000);
    wrap();
    if (map_active !== 64'hEEEE_0000_CCCC_0000) begin
      fail("a commit in the wrap cycle never took effect");
    end

    // a pending commit meets a MAP_LO write in the wrap cycle: the map takes
    // the shadow as it was, and nothing stays pending
    write_word(MAP_HI, 32'hFFFF_0000);
    @(negedge core_clk);
    cfg_write = 1'b1;
    cfg_addr  = MAP_LO;
    cfg_wdata = 32'h1234_5678;
    slot_wrap = 1'b1;
    idle_cycle();
    if (map_active !== 64'hFFFF_0000_CCCC_0000) begin
      fail($sformatf("map in use %016h after a wrap that met a MAP_LO write", map_active));
    end
    read_check(STATUS, 32'd0);
    read_check(MAP_LO, 32'h1234_5678);

    // core reset returns every register to its reset value
    core_rst_n = 1'b0;
    #1;
    if (map_active !== '0 || video_classes !== NUM_CLASSES'(1) || timeout_cycles !== 16'd600 || budget_ticks !== '0
        || cfg_rdata !== '0) begin
      fail("core reset");
    end
    last_read = '0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    read_check(MAP_LO, 32'd0);

    // random run from reset
    model_shadow  = '0;
    model_active  = '0;
    model_pending = 1'b0;
    model_video   = NUM_CLASSES'(1);
    model_timeout = 16'd600;
    model_budget  = '0;
    random_run(20000);

    $display("%0d reads checked", reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
