module llr_counters #(
  parameter int PORTS = 4,
  parameter int EVENTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [PORTS*EVENTS-1:0]   port_event,
  input  logic [PORTS-1:0]          hub_drop,
  input  logic [PORTS-1:0]          up_drop,

  input  logic                      clear_one,
  input  logic [5:0]                clear_index,
  input  logic [PORTS-1:0]          clear_port,
  input  logic                      clear_drops,

  input  logic [5:0]                read_index,
  output logic [31:0]               read_data
);

  localparam int PORT_COUNTERS = PORTS * EVENTS;
  localparam int COUNTERS = PORT_COUNTERS + 2 * PORTS;
  localparam int EVENT_BITS = $clog2(EVENTS);
  localparam int PORT_BITS = $clog2(PORTS);

  logic [PORT_COUNTERS-1:0] event_q;
  logic [PORTS-1:0]         hub_drop_q;
  logic [PORTS-1:0]         up_drop_q;
  logic [COUNTERS-1:0]      increment;
  logic [COUNTERS-1:0]      clear;
  logic [31:0]              count [COUNTERS];

  // event pulses registered at the partition boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q    <= '0;
      hub_drop_q <= '0;
      up_drop_q  <= '0;
    end else begin
      event_q    <= port_event;
      hub_drop_q <= hub_drop;
      up_drop_q  <= up_drop;
    end
  end

  assign increment = {up_drop_q, hub_drop_q, event_q};

  // clear decode
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = clear_one && (clear_index == 6'(index));
      if (index < PORT_COUNTERS) begin
        clear[index] = clear[index] | clear_port[index / EVENTS];
      end else begin
        clear[index] = clear[index] | clear_drops;
      end
    end
  end

  // a clear keeps the increment of its own cycle
  // each counter counts in three segments, and a registered flag per lower
  // segment says it is all ones, which avoids a 32-bit carry chain. all
  // segments move in the same cycle, so a read never sees a half-carried value
  logic [COUNTERS-1:0] low_full;
  logic [COUNTERS-1:0] middle_full;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic       middle_step;
    logic       high_step;
    logic [10:0] low;
    logic [10:0] middle;
    logic [9:0]  high;

    assign low         = count[index][10:0];
    assign middle      = count[index][21:11];
    assign high        = count[index][31:22];
    assign middle_step = increment[index] & low_full[index];
    assign high_step   = middle_step & middle_full[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index]       <= '0;
        low_full[index]    <= 1'b0;
        middle_full[index] <= 1'b0;
      end else if (clear[index]) begin
        count[index]       <= {31'd0, increment[index]};
        low_full[index]    <= 1'b0;
        middle_full[index] <= 1'b0;
      end else if (increment[index]) begin
        count[index]    <= {high + 10'(high_step), middle + 11'(middle_step), low + 11'd1};
        low_full[index] <= (low == 11'h7FE);
        if (middle_step) begin
          middle_full[index] <= (middle == 11'h7FE);
        end
      end
    end
  end

  // read port
  // each port's counters sit along the band next to that port, so every port
  // keeps its own copy of the index and selects into a register of its own,
  // and only those four registers meet at the final select. local index 0-7
  // names an event counter, 8 HUB_DROPS, 9 UP_DROPS and 15 none
  logic [31:0] port_data [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_read
    logic [3:0]  local_index;
    logic [3:0]  local_next;
    logic [5:0]  drop_index;
    logic [31:0] selected;

    always_comb begin
      drop_index = read_index - 6'(PORT_COUNTERS);
      local_next = 4'hF;
      if (read_index < 6'(PORT_COUNTERS)) begin
        if (read_index[EVENT_BITS +: PORT_BITS] == PORT_BITS'(port)) begin
          local_next = 4'(read_index[EVENT_BITS-1:0]);
        end
      end else if (drop_index[PORT_BITS-1:0] == PORT_BITS'(port)) begin
        local_next = 4'(EVENTS) + 4'(drop_index[PORT_BITS]);
      end
    end

    always_comb begin
      selected = '0;
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        selected = selected | (count[port * EVENTS + event_index] & {32{local_index == 4'(event_index)}});
      end
      selected = selected | (count[PORT_COUNTERS + port] & {32{local_index == 4'(EVENTS)}});
      selected = selected | (count[PORT_COUNTERS + PORTS + port] & {32{local_index == 4'(EVENTS + 1)}});
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        local_index     <= 4'hF;
        port_data[port] <= '0;
      end else begin
        local_index     <= local_next;
        port_data[port] <= selected;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      read_data = read_data | port_data[port];
    end
  end

endmodule
