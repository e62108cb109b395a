module llr_cell_distributor
  import llr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [NUM_CLASSES-1:0] cell_want [4],

  input  logic [3:0]             cfg_write,
  input  logic [5:0]             cfg_addr,
  input  logic [NUM_CLASSES-1:0] cfg_wdata,

  input  logic [NUM_CLASSES-1:0] queue_ready [4],
  input  logic [4:0]             queue_head [4][NUM_CLASSES],
  output logic [3:0]             dequeue_valid,
  output logic [3:0]             dequeue_class [4],
  output logic [4:0]             dequeue_cell [4],
  output logic [3:0]             free_valid,
  output logic [4:0]             free_cell [4],

  output logic                   read_valid,
  output logic [7:0]             read_row,
  input  logic [127:0]           read_data,

  output logic [3:0]             cell_valid,
  output logic [3:0]             cell_last,
  output logic [3:0]             cell_class [4],
  output logic [127:0]           cell_data
);

  logic [3:0] slot;
  logic [4:0] pick_cell [4];
  logic [3:0] pick_valid;

  // ten-cycle frame: port N reads its two rows in slots 2N+2 and 2N+3, and
  // slots 0 and 1 leave the read port idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == 4'd9) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [NUM_CLASSES-1:0] want_q;
    logic [NUM_CLASSES-1:0] video_classes;
    logic [NUM_CLASSES-1:0] wanted;
    logic [NUM_CLASSES-1:0] wanted_video;
    logic [NUM_CLASSES-1:0] candidates;
    logic [NUM_CLASSES-1:0] taken_below;
    logic [NUM_CLASSES-1:0] lowest;
    logic [3:0]             chosen_class;
    logic [4:0]             chosen_cell;
    logic [3:0]             phase;
    logic [3:0]             pick_class;
    logic [4:0]             shifted;

    // cell_want registered at the partition boundary
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        want_q <= '0;
      end else begin
        want_q <= cell_want[port];
      end
    end

    assign shifted = 5'(slot) + 5'(10 - 2 * port);
    assign phase   = (shifted >= 5'd10) ? 4'(shifted - 5'd10) : 4'(shifted);

    // copy of the port's VIDEO_CLASSES, taken from the writes forwarded to it
    // (word 4, bytes already merged) and reset to class 0 as the port is
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        video_classes <= NUM_CLASSES'(1);
      end else if (cfg_write[port] && cfg_addr == 6'd4) begin
        video_classes <= cfg_wdata;
      end
    end

    // lowest wanted video class with a cell queued, else lowest wanted class,
    // so a video cell never waits behind backlogged data classes
    assign wanted       = want_q & queue_ready[port];
    assign wanted_video = wanted & video_classes;
    assign candidates   = (|wanted_video) ? wanted_video : wanted;

    always_comb begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        taken_below[class_index] = 1'b0;
        for (int lower = 0; lower < class_index; lower++) begin
          taken_below[class_index] = taken_below[class_index] | candidates[lower];
        end
      end
    end

    assign lowest = candidates & ~taken_below;

    always_comb begin
      chosen_class = '0;
      chosen_cell  = '0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        chosen_class = chosen_class | (4'(class_index) & {4{lowest[class_index]}});
        chosen_cell  = chosen_cell | (queue_head[port][class_index] & {5{lowest[class_index]}});
      end
    end

    // phase 0 picks, phase 1 unlinks, phases 2 and 3 read, phase 5 frees
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_valid[port] <= 1'b0;
        pick_class       <= '0;
        pick_cell[port]  <= '0;
      end else if (phase == 4'd0) begin
        pick_valid[port] <= |candidates;
        pick_class       <= chosen_class;
        pick_cell[port]  <= chosen_cell;
      end
    end

    assign dequeue_valid[port] = pick_valid[port] & (phase == 4'd1);
    assign dequeue_class[port] = pick_class;
    assign dequeue_cell[port]  = pick_cell[port];
    assign free_valid[port]    = pick_valid[port] & (phase == 4'd5);
    assign free_cell[port]     = pick_cell[port];

    // cell bus control, beats in phases 6 and 7
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_valid[port] <= 1'b0;
        cell_last[port]  <= 1'b0;
        cell_class[port] <= '0;
      end else begin
        cell_valid[port] <= pick_valid[port] & ((phase == 4'd5) | (phase == 4'd6));
        cell_last[port]  <= pick_valid[port] & (phase == 4'd6);
        cell_class[port] <= pick_class;
      end
    end
  end

  // read port
  always_comb begin
    read_valid = 1'b0;
    read_row   = '0;
    for (int port = 0; port < 4; port++) begin
      if (slot == 4'(2 * port + 2) || slot == 4'(2 * port + 3)) begin
        read_valid = pick_valid[port];
        read_row   = {2'(port), pick_cell[port], slot == 4'(2 * port + 3)};
      end
    end
  end

  // cell data shared by the four ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_data <= '0;
    end else begin
      cell_data <= read_data;
    end
  end

endmodule
