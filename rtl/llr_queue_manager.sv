module llr_queue_manager
  import llr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic                   beat_second,
  input  logic [1:0]             beat_port,
  input  logic [3:0]             beat_class,
  output logic                   write_valid,
  output logic [7:0]             write_row,

  output logic [NUM_CLASSES-1:0] queue_ready [4],
  output logic [4:0]             queue_head [4][NUM_CLASSES],

  input  logic [3:0]             dequeue_valid,
  input  logic [3:0]             dequeue_class [4],
  input  logic [4:0]             dequeue_cell [4],

  input  logic [3:0]             free_valid,
  input  logic [4:0]             free_cell [4],
  output logic [3:0]             credit_return
);

  logic [4:0] allocated [4];
  logic [4:0] current_cell;
  logic       link_valid_a;
  logic [1:0] link_port_a;
  logic [3:0] link_class_a;
  logic [4:0] link_cell_a;
  logic [3:0] link_enqueue;
  logic [3:0] link_class;
  logic [4:0] link_cell;

  // write rows: a first beat takes the share's lowest free cell
  assign write_valid = beat_valid;
  assign write_row   = {beat_port, beat_second ? current_cell : allocated[beat_port], beat_second};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_cell <= '0;
    end else if (beat_valid && !beat_second) begin
      current_cell <= allocated[beat_port];
    end
  end

  // linking waits until the second row has been written, and the last stage
  // decodes its port so that each share sees a flop of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_a <= 1'b0;
      link_port_a  <= '0;
      link_class_a <= '0;
      link_cell_a  <= '0;
      link_enqueue <= '0;
      link_class   <= '0;
      link_cell    <= '0;
    end else begin
      link_valid_a <= beat_valid & beat_second;
      link_port_a  <= beat_port;
      link_class_a <= beat_class;
      link_cell_a  <= current_cell;
      for (int port = 0; port < 4; port++) begin
        link_enqueue[port] <= link_valid_a & (link_port_a == 2'(port));
      end
      link_class   <= link_class_a;
      link_cell    <= link_cell_a;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [SHARE_CELLS-1:0] used;
    logic [4:0]             next [SHARE_CELLS];
    logic [4:0]             head [NUM_CLASSES];
    logic [4:0]             tail [NUM_CLASSES];
    logic [NUM_CLASSES-1:0] ready;
    logic                   allocate;
    logic                   enqueue;
    logic                   dequeue;
    logic [4:0]             dequeue_next;

    // lowest free cell, registered
    // first beats of one share are at least two cycles apart, so the register
    // has seen the previous allocation by the time the next one uses it, and
    // a cell freed meanwhile only leaves it pointing at another free cell
    logic [SHARE_CELLS-1:0] free_cells;
    logic [4:0]             lowest_index;

    assign free_cells = ~used;

    // binary tree over pairs, quads and so on, five levels deep
    always_comb begin
      logic [31:0] any_free;
      logic [4:0]  index_low [32];
      for (int entry = 0; entry < 32; entry++) begin
        any_free[entry]  = free_cells[entry];
        index_low[entry] = '0;
      end
      for (int level = 0; level < 5; level++) begin
        for (int group = 0; group < (32 >> (level + 1)); group++) begin
          logic       lower_any;
          logic [4:0] lower_index;
          logic [4:0] upper_index;
          lower_any   = any_free[2 * group];
          lower_index = index_low[2 * group];
          upper_index = index_low[2 * group + 1];
          any_free[group]  = lower_any | any_free[2 * group + 1];
          index_low[group] = lower_any ? lower_index : (upper_index | (5'd1 << level));
        end
      end
      lowest_index = index_low[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        allocated[port] <= '0;
      end else begin
        allocated[port] <= lowest_index;
      end
    end

    assign allocate = beat_valid & ~beat_second & (beat_port == 2'(port));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        used                <= '0;
        credit_return[port] <= 1'b0;
      end else begin
        credit_return[port] <= free_valid[port];
        for (int entry = 0; entry < SHARE_CELLS; entry++) begin
          if (allocate && allocated[port] == 5'(entry)) begin
            used[entry] <= 1'b1;
          end else if (free_valid[port] && free_cell[port] == 5'(entry)) begin
            used[entry] <= 1'b0;
          end
        end
      end
    end

    // class queues as linked lists over the share
    assign enqueue        = link_enqueue[port];
    assign dequeue        = dequeue_valid[port];
    assign dequeue_next   = next[dequeue_cell[port]];
    // class-indexed reads as and-or terms over the classes that exist, so no
    // index can point past the arrays when NUM_CLASSES is not a power of two
    logic [4:0] link_tail;
    logic       link_ready;

    always_comb begin
      link_tail  = '0;
      link_ready = 1'b0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        link_tail  = link_tail | (tail[class_index] & {5{link_class == 4'(class_index)}});
        link_ready = link_ready | (ready[class_index] & (link_class == 4'(class_index)));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < SHARE_CELLS; entry++) begin
          next[entry] <= '0;
        end
      end else if (enqueue && link_ready) begin
        next[link_tail] <= link_cell;
      end
    end

    for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
      logic push;
      logic pop;
      logic last_cell;

      // every class compares its own tail, so the class of a dequeue selects
      // no tail on the way to the head registers
      assign push      = enqueue & (link_class == 4'(class_index));
      assign pop       = dequeue & (dequeue_class[port] == 4'(class_index));
      assign last_cell = (tail[class_index] == dequeue_cell[port]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head[class_index]  <= '0;
          tail[class_index]  <= '0;
          ready[class_index] <= 1'b0;
        end else begin
          if (push) begin
            tail[class_index] <= link_cell;
          end

          if (pop && !last_cell) begin
            head[class_index] <= dequeue_next;
          end else if (push && (pop || !ready[class_index])) begin
            head[class_index] <= link_cell;
          end

          if (push) begin
            ready[class_index] <= 1'b1;
          end else if (pop && last_cell) begin
            ready[class_index] <= 1'b0;
          end
        end
      end

      assign queue_head[port][class_index] = head[class_index];
    end

    assign queue_ready[port] = ready;
  end

endmodule
