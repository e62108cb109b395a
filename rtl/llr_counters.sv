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

  logic [PORT_COUNTERS-1:0] event_q;
  logic [PORTS-1:0]         hub_drop_q;
  logic [PORTS-1:0]         up_drop_q;
  logic [COUNTERS-1:0]      increment;
  logic [COUNTERS-1:0]      clear;
  logic [31:0]              count [COUNTERS];
  logic [31:0]              selected;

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
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (clear[index]) begin
        count[index] <= {31'd0, increment[index]};
      end else if (increment[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // read port
  always_comb begin
    selected = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      selected = selected | (count[index] & {32{read_index == 6'(index)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= selected;
    end
  end

endmodule
