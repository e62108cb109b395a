module llr_hub_driver (
  input  logic         core_clk,
  input  logic         hub_in_ready,
  input  logic [3:0]   hub_in_port_ready,
  output logic         hub_in_valid,
  output logic [127:0] hub_in_data,
  output logic [1:0]   hub_in_port,
  output logic [3:0]   hub_in_class,
  output logic         hub_in_last
);

  import llr_tb_pkg::*;

  typedef struct {
    int           port;
    int           cls;
    logic [255:0] payload;
  } offer_t;

  offer_t directed [$];
  offer_t current;
  bit busy;
  int beat;
  bit first_dropped;
  int ready_seen;
  logic next_valid;
  logic [127:0] next_data;
  logic [1:0] next_port;
  logic [3:0] next_class;
  logic next_last;

  initial begin
    hub_in_valid = 0;
    hub_in_data = '0;
    hub_in_port = '0;
    hub_in_class = '0;
    hub_in_last = 0;
    busy = 0;
    beat = 0;
    ready_seen = 0;
    next_valid = 0;
    next_data = '0;
    next_port = '0;
    next_class = '0;
    next_last = 0;
  end

  function automatic void send(int port, int cls);
    offer_t offer;
    offer.port = port;
    offer.cls = cls;
    offer.payload = random_payload();
    directed.push_back(offer);
  endfunction

  function automatic bit idle();
    return !busy && directed.size() == 0;
  endfunction

  // pick a port below its backlog target and a class by weight
  function automatic bit pick(output offer_t offer);
    int ports [$];
    int total;
    int draw;
    int port;
    for (int p = 0; p < PORTS; p++) begin
      int weight;
      weight = 0;
      for (int c = 0; c < CLASSES; c++) weight += hub_weight[p][c];
      if (weight > 0 && hub_in_port_ready[p] && backlog(p) < hub_backlog[p]) ports.push_back(p);
    end
    if (ports.size() == 0) return 0;
    port = ports[$urandom % ports.size()];
    total = 0;
    for (int c = 0; c < CLASSES; c++) total += hub_weight[port][c];
    draw = $urandom % total;
    offer.port = port;
    offer.cls = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (draw < hub_weight[port][c]) begin
        offer.cls = c;
        break;
      end
      draw -= hub_weight[port][c];
    end
    if (hub_bad_class_permille > 0 && ($urandom % 1000) < hub_bad_class_permille)
      offer.cls = CLASSES + $urandom % (16 - CLASSES);
    offer.payload = random_payload();
    return 1;
  endfunction

  always @(posedge core_clk) begin
    // handshake at this edge
    if (core_in_reset) begin
      if (ready_seen > 2 && (hub_in_ready !== 1'b0 || hub_in_port_ready !== 4'd0))
        fail("hub ready outputs not 0 while the core is in reset");
      ready_seen++;
      if (beat == 1) begin
        busy = 0;
        beat = 0;
      end
    end else begin
      ready_seen = 0;
      if (cycle > core_release_cycle + 16 && hub_in_ready !== 1'b1)
        fail("hub_in_ready is not 1 with the core out of reset");
      if (hub_in_valid && hub_in_ready) begin
        if (beat == 0) begin
          first_dropped = !hub_in_port_ready[current.port] || current.cls >= CLASSES;
          beat = 1;
        end else begin
          hub_take(current.port, current.cls, current.payload, first_dropped);
          busy = 0;
          beat = 0;
        end
      end
    end

    // next offer
    // a directed cell may wait at the pins through a core reset
    if (!busy) begin
      if (directed.size() > 0) begin
        current = directed.pop_front();
        busy = 1;
      end else if (hub_on && !core_in_reset && pick(current))
        busy = 1;
    end
    if (busy && !(beat == 1 && hub_gap_permille > 0 && ($urandom % 1000) < hub_gap_permille)) begin
      next_valid = 1;
      next_data = beat == 0 ? current.payload[127:0] : current.payload[255:128];
      next_port = beat == 0 ? 2'(current.port) : 2'($urandom);
      next_class = beat == 0 ? 4'(current.cls) : 4'($urandom);
      next_last = beat == 1;
    end else begin
      next_valid = 0;
      next_data = {4{$urandom}};
      next_port = 2'($urandom);
      next_class = 4'($urandom);
      next_last = 1'($urandom);
    end
  end

  // inputs change on the falling edge, away from the sampling edge
  always @(negedge core_clk) begin
    hub_in_valid = next_valid;
    hub_in_data = next_data;
    hub_in_port = next_port;
    hub_in_class = next_class;
    hub_in_last = next_last;
  end

endmodule
