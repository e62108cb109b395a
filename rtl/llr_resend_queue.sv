module llr_resend_queue
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3,
  parameter int DEPTH = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_next,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest,
  input  logic [NUM_CLASSES-1:0]                 class_restart,
  input  logic [NUM_CLASSES-1:0][7:0]            budget_ticks,
  input  logic [NUM_CLASSES-1:0]                 released,
  input  logic [7:0]                             tick_next,

  input  logic                                   nack_enqueue,
  input  logic [CLASS_INDEX_BITS-1:0]            nack_enqueue_class,
  input  logic [SEQ_BITS-1:0]                    nack_enqueue_seq,
  input  logic [SLOT_BITS-1:0]                   nack_enqueue_slot,
  input  logic [7:0]                             nack_enqueue_stamp,

  input  logic                                   timeout_enqueue,
  input  logic [CLASS_INDEX_BITS-1:0]            timeout_enqueue_class,
  input  logic [SEQ_BITS-1:0]                    timeout_enqueue_seq,
  input  logic [SLOT_BITS-1:0]                   timeout_enqueue_slot,
  input  logic [7:0]                             timeout_enqueue_stamp,
  output logic                                   timeout_retry,

  output logic                                   head_valid,
  output logic [CLASS_INDEX_BITS-1:0]            head_class,
  output logic [SEQ_BITS-1:0]                    head_seq,
  output logic [SLOT_BITS-1:0]                   head_slot,
  input  logic                                   pick_resend
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic                        valid;
    logic [CLASS_INDEX_BITS-1:0] class_index;
    logic [SEQ_BITS-1:0]         seq;
    logic [SLOT_BITS-1:0]        slot;
    logic [7:0]                  stamp;
  } entry_t;

  entry_t [DEPTH-1:0]  entry;
  logic [DEPTH-1:0]    occupied;
  logic [INDEX_BITS-1:0] head_index;

  // resend check: live, not restarting, younger than the budget next cycle
  // the class's values are selected first and compared once, and the live
  // length of every class is formed once for all entries
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] live_length;

  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      live_length[class_index] = class_next[class_index] - class_oldest[class_index];
    end
  end

  function automatic logic resend_allowed(
    input logic [CLASS_INDEX_BITS-1:0]           class_index,
    input logic [SEQ_BITS-1:0]                   seq,
    input logic [7:0]                            stamp,
    input logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]  length,
    input logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]  oldest,
    input logic [NUM_CLASSES-1:0]                restart,
    input logic [NUM_CLASSES-1:0][7:0]           budget,
    input logic [7:0]                            now
  );
    logic [SEQ_BITS-1:0] class_length;
    logic [SEQ_BITS-1:0] class_oldest_seq;
    logic                class_restart_flag;
    logic [7:0]          class_budget;
    class_length       = '0;
    class_oldest_seq   = '0;
    class_restart_flag = 1'b1;
    class_budget       = '0;
    for (int index = 0; index < NUM_CLASSES; index++) begin
      if (class_index == CLASS_INDEX_BITS'(index)) begin
        class_length       = length[index];
        class_oldest_seq   = oldest[index];
        class_restart_flag = restart[index];
        class_budget       = budget[index];
      end
    end
    return !class_restart_flag
           && SEQ_BITS'(seq - class_oldest_seq) < class_length
           && (class_budget == 8'd0 || 8'(now - stamp) < class_budget);
  endfunction

  // head
  always_comb begin
    head_valid = 1'b0;
    head_index = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (entry[index].valid && !released[entry[index].class_index]) begin
        head_valid = 1'b1;
        head_index = INDEX_BITS'(index);
      end
    end
  end

  assign head_class = entry[head_index].class_index;
  assign head_seq   = entry[head_index].seq;
  assign head_slot  = entry[head_index].slot;

  // check, compact and enqueue
  // occupied is a thermometer of the positions in use; the lowest occupied
  // position without a valid entry is a hole, and every entry above it moves
  // down by one
  entry_t [DEPTH-1:0]  entry_next;
  entry_t [DEPTH-1:0]  entry_kept;
  logic [DEPTH-1:0]    occupied_next;
  logic [DEPTH-1:0]    hole;
  logic [DEPTH-1:0]    shift;
  logic [DEPTH-1:0]    tail;
  logic                hole_found;
  logic                room;
  logic                nack_duplicate;
  logic                timeout_duplicate;
  logic                nack_take;
  logic                timeout_take;
  logic                timeout_allowed;
  entry_t              new_entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_position
    assign hole[index]  = occupied[index] && !entry[index].valid;
    assign shift[index] = |hole[index:0];
    // the new entry goes to the first free position, or the last occupied
    // one when a hole closes in the same cycle
    if (index == 0) begin : g_first
      assign tail[index] = hole_found ? occupied[0] && !occupied[1] : !occupied[0];
    end else if (index == DEPTH - 1) begin : g_last
      assign tail[index] = hole_found ? occupied[index] : occupied[index-1] && !occupied[index];
    end else begin : g_middle
      assign tail[index] = hole_found ? occupied[index] && !occupied[index+1]
                                      : occupied[index-1] && !occupied[index];
    end
  end

  assign hole_found = |hole;
  assign room       = !occupied[DEPTH-1] || hole_found;

  always_comb begin
    nack_duplicate    = 1'b0;
    timeout_duplicate = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (entry[index].valid && entry[index].class_index == nack_enqueue_class
          && entry[index].seq == nack_enqueue_seq) begin
        nack_duplicate = 1'b1;
      end
      if (entry[index].valid && entry[index].class_index == timeout_enqueue_class
          && entry[index].seq == timeout_enqueue_seq) begin
        timeout_duplicate = 1'b1;
      end
    end

    for (int index = 0; index < DEPTH; index++) begin
      entry_kept[index]       = entry[index];
      entry_kept[index].valid = entry[index].valid
                                && !(pick_resend && head_index == INDEX_BITS'(index))
                                && resend_allowed(entry[index].class_index, entry[index].seq,
                                                  entry[index].stamp, live_length, class_oldest,
                                                  class_restart, budget_ticks, tick_next);
    end

    // a timeout result that meets a nack is looked up again only while its
    // cell is still base and live; after base moves the timer has restarted
    timeout_allowed = resend_allowed(timeout_enqueue_class, timeout_enqueue_seq, timeout_enqueue_stamp,
                                     live_length, class_oldest, class_restart, budget_ticks, tick_next);
    nack_take       = nack_enqueue && !nack_duplicate && room;
    timeout_take    = timeout_enqueue && !nack_enqueue && !timeout_duplicate && room && timeout_allowed;
    timeout_retry   = timeout_enqueue && nack_enqueue && timeout_allowed;

    new_entry.valid       = 1'b1;
    new_entry.class_index = nack_enqueue ? nack_enqueue_class : timeout_enqueue_class;
    new_entry.seq         = nack_enqueue ? nack_enqueue_seq : timeout_enqueue_seq;
    new_entry.slot        = nack_enqueue ? nack_enqueue_slot : timeout_enqueue_slot;
    new_entry.stamp       = nack_enqueue ? nack_enqueue_stamp : timeout_enqueue_stamp;

    for (int index = 0; index < DEPTH; index++) begin
      if ((nack_take || timeout_take) && tail[index]) begin
        entry_next[index] = new_entry;
      end else if (index < DEPTH - 1 && shift[index]) begin
        entry_next[index] = entry_kept[index+1];
      end else if (shift[index]) begin
        entry_next[index] = '0;
      end else begin
        entry_next[index] = entry_kept[index];
      end
    end

    occupied_next = occupied;
    if (hole_found) begin
      occupied_next = occupied_next >> 1;
    end
    if (nack_take || timeout_take) begin
      occupied_next = {occupied_next[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry    <= '0;
      occupied <= '0;
    end else begin
      entry    <= entry_next;
      occupied <= occupied_next;
    end
  end

endmodule
