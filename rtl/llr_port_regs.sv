module llr_port_regs
  import llr_pkg::NUM_CLASSES;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             cfg_write,
  input  logic                             cfg_read,
  input  logic [5:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic [31:0]                      cfg_rdata,
  input  logic                             slot_wrap,
  output logic [63:0]                      map_active,
  output logic [NUM_CLASSES-1:0]           video_classes,
  output logic [15:0]                      timeout_cycles,
  output logic [NUM_CLASSES-1:0][7:0]      budget_ticks,
  input  logic [NUM_CLASSES-1:0]           restart_pending
);

  // word offsets
  localparam logic [5:0] ADDR_MAP_LO        = 6'h00;
  localparam logic [5:0] ADDR_MAP_HI        = 6'h01;
  localparam logic [5:0] ADDR_MAP_ACT_LO    = 6'h02;
  localparam logic [5:0] ADDR_MAP_ACT_HI    = 6'h03;
  localparam logic [5:0] ADDR_VIDEO_CLASSES = 6'h04;
  localparam logic [5:0] ADDR_TIMEOUT       = 6'h05;
  localparam logic [5:0] ADDR_STATUS        = 6'h06;
  localparam logic [5:0] ADDR_BUDGET        = 6'h08;

  localparam logic [15:0] TIMEOUT_RESET = 16'd600;

  logic [63:0]                 map_shadow;
  logic                        commit_pending;

  logic [63:0]                 map_shadow_next;
  logic                        commit_pending_next;
  logic [63:0]                 map_active_next;
  logic [NUM_CLASSES-1:0]      video_classes_next;
  logic [15:0]                 timeout_cycles_next;
  logic [NUM_CLASSES-1:0][7:0] budget_ticks_next;

  localparam logic [7:0] BUDGET_MAX = 8'd253;
  logic [31:0]                 read_word;

  logic write_map_lo;
  logic write_map_hi;

  assign write_map_lo = cfg_write & cfg_addr == ADDR_MAP_LO;
  assign write_map_hi = cfg_write & cfg_addr == ADDR_MAP_HI;

  // next values
  // a slot wrap applies the shadow as it stood before this cycle's write, and
  // a MAP_HI write in the wrap cycle commits for the following wrap
  always_comb begin
    map_shadow_next     = map_shadow;
    map_active_next     = map_active;
    commit_pending_next = commit_pending;
    video_classes_next  = video_classes;
    timeout_cycles_next = timeout_cycles;
    budget_ticks_next   = budget_ticks;

    if (slot_wrap & commit_pending) begin
      map_active_next     = map_shadow;
      commit_pending_next = 1'b0;
    end

    if (write_map_lo) begin
      map_shadow_next[31:0] = cfg_wdata;
      commit_pending_next   = 1'b0;
    end
    if (write_map_hi) begin
      map_shadow_next[63:32] = cfg_wdata;
      commit_pending_next    = 1'b1;
    end
    if (cfg_write & cfg_addr == ADDR_VIDEO_CLASSES) begin
      video_classes_next = cfg_wdata[NUM_CLASSES-1:0];
    end
    if (cfg_write & cfg_addr == ADDR_TIMEOUT) begin
      timeout_cycles_next = cfg_wdata[15:0];
    end
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (cfg_write & cfg_addr == ADDR_BUDGET + 6'(class_index)) begin
        // ages are counted modulo 256 ticks, and an expiry can be declared two
        // ticks late, so larger budgets are held at 253
        budget_ticks_next[class_index] = (cfg_wdata[7:0] > BUDGET_MAX) ? BUDGET_MAX : cfg_wdata[7:0];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_shadow     <= '0;
      map_active     <= '0;
      commit_pending <= 1'b0;
      video_classes  <= NUM_CLASSES'(1);
      timeout_cycles <= TIMEOUT_RESET;
      budget_ticks   <= '0;
    end else begin
      map_shadow     <= map_shadow_next;
      map_active     <= map_active_next;
      commit_pending <= commit_pending_next;
      video_classes  <= video_classes_next;
      timeout_cycles <= timeout_cycles_next;
      budget_ticks   <= budget_ticks_next;
    end
  end

  // read back
  // the mux looks at the next values, so a read in the cycle of a write
  // returns the value written
  always_comb begin
    read_word = '0;
    case (cfg_addr)
      ADDR_MAP_LO:        read_word = map_shadow_next[31:0];
      ADDR_MAP_HI:        read_word = map_shadow_next[63:32];
      ADDR_MAP_ACT_LO:    read_word = map_active_next[31:0];
      ADDR_MAP_ACT_HI:    read_word = map_active_next[63:32];
      ADDR_VIDEO_CLASSES: read_word[NUM_CLASSES-1:0] = video_classes_next;
      ADDR_TIMEOUT:       read_word[15:0] = timeout_cycles_next;
      ADDR_STATUS: begin
        read_word[NUM_CLASSES-1:0] = restart_pending;
        read_word[16]              = commit_pending_next;
      end
      default: begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (cfg_addr == ADDR_BUDGET + 6'(class_index)) begin
            read_word[7:0] = budget_ticks_next[class_index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_read) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
