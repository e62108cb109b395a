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
  logic [INDEX_BITS:0] count;
  logic [INDEX_BITS-1:0] head_index;

  // resend check: live, not restarting, younger than the budget next cycle
  function automatic logic resend_allowed(
    input logic [CLASS_INDEX_BITS-1:0]           class_index,
    input logic [SEQ_BITS-1:0]                   seq,
    input logic [7:0]                            stamp,
    input logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]  next_seq,
    input logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]  oldest,
    input logic [NUM_CLASSES-1:0]                restart,
    input logic [NUM_CLASSES-1:0][7:0]           budget,
    input logic [7:0]                            now
  );
    logic allowed;
    allowed = 1'b0;
    for (int index = 0; index < NUM_CLASSES; index++) begin
      if (class_index == CLASS_INDEX_BITS'(index)) begin
        allowed = !restart[index]
                  && SEQ_BITS'(seq - oldest[index]) < SEQ_BITS'(next_seq[index] - oldest[index])
                  && (budget[index] == 8'd0 || 8'(now - stamp) < budget[index]);
      end
    end
    return allowed;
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
  entry_t [DEPTH-1:0]  entry_next;
  logic [INDEX_BITS:0] count_next;
  logic                hole_found;
  logic [INDEX_BITS:0] hole_index;
  logic                nack_duplicate;
  logic                timeout_duplicate;
  logic                nack_take;
  logic                timeout_take;
  entry_t              new_entry;

  always_comb begin
    hole_found = 1'b0;
    hole_index = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if ((INDEX_BITS+1)'(index) < count && !entry[index].valid) begin
        hole_found = 1'b1;
        hole_index = (INDEX_BITS+1)'(index);
      end
    end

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
      entry_next[index]       = entry[index];
      entry_next[index].valid = entry[index].valid
                                && !(pick_resend && head_index == INDEX_BITS'(index))
                                && resend_allowed(entry[index].class_index, entry[index].seq,
                                                  entry[index].stamp, class_next, class_oldest,
                                                  class_restart, budget_ticks, tick_next);
    end

    count_next = count;
    if (hole_found) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        if ((INDEX_BITS+1)'(index) >= hole_index) begin
          entry_next[index] = entry_next[index+1];
        end
      end
      entry_next[DEPTH-1] = '0;
      count_next          = count - (INDEX_BITS+1)'(1);
    end

    nack_take    = nack_enqueue && !nack_duplicate && count_next < (INDEX_BITS+1)'(DEPTH);
    timeout_take = timeout_enqueue && !nack_enqueue && !timeout_duplicate
                   && count_next < (INDEX_BITS+1)'(DEPTH)
                   && resend_allowed(timeout_enqueue_class, timeout_enqueue_seq, timeout_enqueue_stamp,
                                     class_next, class_oldest, class_restart, budget_ticks, tick_next);
    timeout_retry = timeout_enqueue && nack_enqueue;

    new_entry.valid       = 1'b1;
    new_entry.class_index = nack_take ? nack_enqueue_class : timeout_enqueue_class;
    new_entry.seq         = nack_take ? nack_enqueue_seq : timeout_enqueue_seq;
    new_entry.slot        = nack_take ? nack_enqueue_slot : timeout_enqueue_slot;
    new_entry.stamp       = nack_take ? nack_enqueue_stamp : timeout_enqueue_stamp;
    if (nack_take || timeout_take) begin
      for (int index = 0; index < DEPTH; index++) begin
        if ((INDEX_BITS+1)'(index) == count_next) begin
          entry_next[index] = new_entry;
        end
      end
      count_next = count_next + (INDEX_BITS+1)'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      count <= '0;
    end else begin
      entry <= entry_next;
      count <= count_next;
    end
  end

endmodule
