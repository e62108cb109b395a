module llr_slot_table
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3,
  parameter int TAG_BITS = 4,
  parameter int OFFSET_BITS = 2,
  parameter int SPAN = 36
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   allocate,
  input  logic [CLASS_INDEX_BITS-1:0]            allocate_class,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   allocate_seq,
  output logic [NUM_CLASSES-1:0]                 allocate_ok,
  output logic [NUM_CLASSES-1:0][SLOT_BITS-1:0]  allocate_slot,
  output logic [SLOT_BITS-1:0]                   free_chunks,
  output logic [NUM_CLASSES-1:0]                 ring_room,
  output logic [NUM_CLASSES-1:0][SLOT_BITS-1:0]  next_slot,

  input  logic                                   stamp_write,
  input  logic [SLOT_BITS-1:0]                   stamp_slot,
  input  logic [7:0]                             stamp_value,

  input  logic                                   lookup_valid,
  input  logic [CLASS_INDEX_BITS-1:0]            lookup_class,
  input  logic [SEQ_BITS-1:0]                    lookup_seq,
  input  logic [TAG_BITS-1:0]                    lookup_tag,
  output logic                                   result_valid,
  output logic                                   result_hit,
  output logic [SLOT_BITS-1:0]                   result_slot,
  output logic [7:0]                             result_stamp,
  output logic [TAG_BITS-1:0]                    result_tag,

  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_next,
  input  logic [NUM_CLASSES-1:0][7:0]            budget_ticks,
  input  logic [7:0]                             tick,
  input  logic                                   formatter_hold,
  input  logic [SLOT_BITS-1:0]                   formatter_slot,
  input  logic                                   prefetch_hold,
  input  logic [SLOT_BITS-1:0]                   prefetch_slot,
  input  logic [SLOT_BITS-1:0]                   buffer_slot,
  output logic                                   buffer_slot_freed,
  output logic                                   expire_valid,
  output logic [CLASS_INDEX_BITS-1:0]            expire_class,
  output logic [SEQ_BITS-1:0]                    expire_seq
);

  // a chunk holds 2 ** OFFSET_BITS consecutive sequences of one class; a
  // class's sequences from oldest to its last allocated one span at most SPAN,
  // and the ring has two more entries, one for a chunk whose release waits for
  // a read and one so that want can leave room for a stale start
  localparam int CHUNK_SLOTS = 1 << OFFSET_BITS;
  localparam int CHUNKS = REPLAY_CELLS >> OFFSET_BITS;
  localparam int CHUNK_BITS = SLOT_BITS - OFFSET_BITS;
  localparam int RING = (SPAN + 2 * CHUNK_SLOTS - 2) / CHUNK_SLOTS + 2;
  localparam int RING_BITS = $clog2(RING + 1);
  localparam int QUAD_BITS = SEQ_BITS - OFFSET_BITS;

  logic [CHUNK_BITS-1:0] formatter_chunk;
  logic [CHUNK_BITS-1:0] prefetch_chunk;
  logic [CHUNK_BITS-1:0] buffer_chunk;
  logic [CHUNK_BITS-1:0] result_chunk;

  assign formatter_chunk = formatter_slot[SLOT_BITS-1:OFFSET_BITS];
  assign result_chunk    = result_slot[SLOT_BITS-1:OFFSET_BITS];
  assign prefetch_chunk  = prefetch_slot[SLOT_BITS-1:OFFSET_BITS];
  assign buffer_chunk    = buffer_slot[SLOT_BITS-1:OFFSET_BITS];

  logic [REPLAY_CELLS-1:0][7:0]                       stamp;
  logic [CHUNKS-1:0]                                  chunk_used;
  logic [NUM_CLASSES-1:0][RING-1:0][CHUNK_BITS-1:0]   ring;
  logic [NUM_CLASSES-1:0][QUAD_BITS-1:0]              ring_head;
  logic [NUM_CLASSES-1:0][RING_BITS-1:0]              ring_count;

  // slot of a sequence through its class's ring
  function automatic logic [SLOT_BITS-1:0] ring_slot(
    input logic [RING-1:0][CHUNK_BITS-1:0] chunks,
    input logic [QUAD_BITS-1:0]            head,
    input logic [SEQ_BITS-1:0]             seq
  );
    logic [QUAD_BITS-1:0] offset;
    logic [CHUNK_BITS-1:0] chunk;
    offset = seq[SEQ_BITS-1:OFFSET_BITS] - head;
    chunk  = '0;
    for (int position = 0; position < RING; position++) begin
      if (offset == QUAD_BITS'(position)) begin
        chunk = chunks[position];
      end
    end
    return {chunk, seq[OFFSET_BITS-1:0]};
  endfunction

  function automatic logic ring_hit(
    input logic [QUAD_BITS-1:0] head,
    input logic [RING_BITS-1:0] count,
    input logic [QUAD_BITS-1:0] quad
  );
    return QUAD_BITS'(quad - head) < QUAD_BITS'(count);
  endfunction

  // per-class slots of next and oldest, and chunk release
  logic [NUM_CLASSES-1:0]                 release_head;
  logic [CHUNKS-1:0]                      free_mask;
  logic [3:0]                             freed;

  always_comb begin
    free_mask         = '0;
    freed             = '0;
    buffer_slot_freed = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      next_slot[class_index]   = ring_slot(ring[class_index], ring_head[class_index],
                                           class_next[class_index]);
      ring_room[class_index]   = ring_count[class_index] < RING_BITS'(RING - 1);
      release_head[class_index]  = ring_count[class_index] != '0
                                   && class_oldest[class_index][SEQ_BITS-1:OFFSET_BITS] != ring_head[class_index]
                                   && !(formatter_hold && formatter_chunk == ring[class_index][0])
                                   && !(prefetch_hold && prefetch_chunk == ring[class_index][0])
                                   && !(result_valid && result_hit && result_chunk == ring[class_index][0]);
      if (release_head[class_index]) begin
        free_mask[ring[class_index][0]] = 1'b1;
        freed                           = freed + 4'd1;
        if (buffer_chunk == ring[class_index][0]) begin
          buffer_slot_freed = 1'b1;
        end
      end
    end
  end

  // allocation: a sequence that opens a quad takes a new chunk
  // every class's slot and verdict for its next allocation are formed in
  // parallel, and the intake picks one by the class of the arriving cell
  logic                   candidate_valid;
  logic [CHUNK_BITS-1:0]  candidate_chunk;
  logic [1:0]             candidate_hold;
  logic [NUM_CLASSES-1:0] needs_chunk;
  logic                   allocate_chunk;

  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      logic [CHUNK_BITS-1:0] tail_chunk;
      tail_chunk = '0;
      for (int position = 0; position < RING; position++) begin
        if (ring_count[class_index] == RING_BITS'(position + 1)) begin
          tail_chunk = ring[class_index][position];
        end
      end
      needs_chunk[class_index]   = allocate_seq[class_index][OFFSET_BITS-1:0] == '0;
      allocate_ok[class_index]   = needs_chunk[class_index]
                                   ? candidate_valid && ring_count[class_index] < RING_BITS'(RING)
                                   : ring_count[class_index] != '0;
      allocate_slot[class_index] = needs_chunk[class_index]
                                   ? {candidate_chunk, OFFSET_BITS'(0)}
                                   : {tail_chunk, allocate_seq[class_index][OFFSET_BITS-1:0]};
    end
  end

  // a new chunk joins its ring one cycle after the allocation, which keeps the
  // allocation off the rings' write enables; the next allocation of the class
  // and any lookup of the cell come ten cycles later or more
  logic                        push_valid;
  logic [CLASS_INDEX_BITS-1:0] push_class;
  logic [CHUNK_BITS-1:0]       push_chunk;
  logic [QUAD_BITS-1:0]        push_quad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_class <= '0;
      push_chunk <= '0;
      push_quad  <= '0;
    end else begin
      push_valid <= allocate_chunk;
      push_class <= allocate_class;
      push_chunk <= candidate_chunk;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (allocate_class == CLASS_INDEX_BITS'(class_index)) begin
          push_quad <= allocate_seq[class_index][SEQ_BITS-1:OFFSET_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring       <= '0;
      ring_head  <= '0;
      ring_count <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        logic [RING_BITS-1:0] count;
        logic                 push;
        count = ring_count[class_index];
        push  = push_valid && push_class == CLASS_INDEX_BITS'(class_index);
        if (release_head[class_index]) begin
          for (int position = 0; position < RING - 1; position++) begin
            ring[class_index][position] <= ring[class_index][position+1];
          end
          ring_head[class_index] <= ring_head[class_index] + QUAD_BITS'(1);
          count = count - RING_BITS'(1);
        end
        if (push) begin
          for (int position = 0; position < RING; position++) begin
            if (count == RING_BITS'(position)) begin
              ring[class_index][position] <= push_chunk;
            end
          end
          if (count == '0) begin
            ring_head[class_index] <= push_quad;
          end
          count = count + RING_BITS'(1);
        end
        ring_count[class_index] <= count;
      end
    end
  end

  // free chunks

  always_comb begin
    allocate_chunk = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (allocate && allocate_class == CLASS_INDEX_BITS'(class_index) && needs_chunk[class_index]) begin
        allocate_chunk = 1'b1;
      end
    end
  end

  // released chunks are counted a cycle late, which only delays want
  logic [3:0] freed_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_used  <= '0;
      free_chunks <= SLOT_BITS'(CHUNKS);
      freed_late  <= '0;
    end else begin
      freed_late <= freed;
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        if (allocate_chunk && candidate_chunk == CHUNK_BITS'(chunk)) begin
          chunk_used[chunk] <= 1'b1;
        end else if (free_mask[chunk]) begin
          chunk_used[chunk] <= 1'b0;
        end
      end
      free_chunks <= free_chunks + SLOT_BITS'(freed_late) - SLOT_BITS'(allocate_chunk);
    end
  end

  // an allocation hides the candidate until the search has seen it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_chunk <= '0;
      candidate_hold  <= '0;
    end else begin
      candidate_valid <= 1'b0;
      for (int chunk = CHUNKS - 1; chunk >= 0; chunk--) begin
        if (!chunk_used[chunk]) begin
          candidate_valid <= candidate_hold == 2'd0 && !allocate_chunk;
          candidate_chunk <= CHUNK_BITS'(chunk);
        end
      end
      if (allocate_chunk) begin
        candidate_hold <= 2'd2;
      end else if (candidate_hold != 2'd0) begin
        candidate_hold <= candidate_hold - 2'd1;
      end
    end
  end

  // stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (stamp_write) begin
      stamp[stamp_slot] <= stamp_value;
    end
  end

  // lookup: ring, then stamp
  logic                        lookup_pending;
  logic                        lookup_hit;
  logic [SLOT_BITS-1:0]        lookup_slot;
  logic [TAG_BITS-1:0]         lookup_tag_held;
  logic [CLASS_INDEX_BITS-1:0] lookup_class_held;
  logic [SEQ_BITS-1:0]         lookup_seq_held;
  logic                        lookup_live;
  logic [SLOT_BITS-1:0]        check_slot;
  logic [7:0]                  stamp_read;

  // one stamp read port; a lookup takes it and the expiry check skips its visit
  assign stamp_read = stamp[lookup_pending ? lookup_slot : check_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending    <= 1'b0;
      lookup_hit        <= 1'b0;
      lookup_slot       <= '0;
      lookup_tag_held   <= '0;
      lookup_class_held <= '0;
      lookup_seq_held   <= '0;
    end else begin
      lookup_pending    <= lookup_valid;
      lookup_hit        <= 1'b0;
      lookup_slot       <= '0;
      lookup_tag_held   <= lookup_tag;
      lookup_class_held <= lookup_class;
      lookup_seq_held   <= lookup_seq;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (lookup_class == CLASS_INDEX_BITS'(class_index)) begin
          lookup_hit  <= ring_hit(ring_head[class_index], ring_count[class_index], lookup_seq[SEQ_BITS-1:OFFSET_BITS]);
          lookup_slot <= ring_slot(ring[class_index], ring_head[class_index], lookup_seq);
        end
      end
    end
  end

  // a key counts as a hit only if it is live in the cycle its stamp is read:
  // next and the stamp of a first start change at the same edge, so a key
  // that goes live later would carry its slot's previous stamp
  always_comb begin
    lookup_live = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (lookup_class_held == CLASS_INDEX_BITS'(class_index)) begin
        lookup_live = SEQ_BITS'(lookup_seq_held - class_oldest[class_index])
                      < SEQ_BITS'(class_next[class_index] - class_oldest[class_index]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_slot  <= '0;
      result_stamp <= '0;
      result_tag   <= '0;
    end else begin
      result_valid <= lookup_pending;
      result_hit   <= lookup_hit && lookup_live;
      result_slot  <= lookup_slot;
      result_stamp <= stamp_read;
      result_tag   <= lookup_tag_held;
    end
  end

  // expiry check: one class a cycle, oldest cell's slot, its stamp, its age
  logic [CLASS_INDEX_BITS-1:0] check_class;
  logic                        check_live;
  logic [CLASS_INDEX_BITS-1:0] check_class_held;
  logic [SEQ_BITS-1:0]         check_seq;
  logic                        stamp_live;
  logic [CLASS_INDEX_BITS-1:0] stamp_class;
  logic [SEQ_BITS-1:0]         stamp_seq;
  logic [7:0]                  stamp_held;
  logic [7:0]                  stamp_budget;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_class      <= '0;
      check_live       <= 1'b0;
      check_class_held <= '0;
      check_seq        <= '0;
      check_slot       <= '0;
      stamp_live       <= 1'b0;
      stamp_class      <= '0;
      stamp_seq        <= '0;
      stamp_held       <= '0;
      stamp_budget     <= '0;
    end else begin
      if (check_class == CLASS_INDEX_BITS'(NUM_CLASSES - 1)) begin
        check_class <= '0;
      end else begin
        check_class <= check_class + CLASS_INDEX_BITS'(1);
      end
      check_live       <= 1'b0;
      check_class_held <= check_class;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (check_class == CLASS_INDEX_BITS'(class_index)) begin
          check_live <= class_oldest[class_index] != class_next[class_index]
                        && budget_ticks[class_index] != 8'd0
                        && ring_hit(ring_head[class_index], ring_count[class_index],
                                    class_oldest[class_index][SEQ_BITS-1:OFFSET_BITS]);
          check_seq  <= class_oldest[class_index];
          check_slot <= ring_slot(ring[class_index], ring_head[class_index], class_oldest[class_index]);
        end
      end

      stamp_live   <= check_live && !lookup_pending;
      stamp_class  <= check_class_held;
      stamp_seq    <= check_seq;
      stamp_held   <= stamp_read;
      stamp_budget <= '0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (check_class_held == CLASS_INDEX_BITS'(class_index)) begin
          stamp_budget <= budget_ticks[class_index];
        end
      end
    end
  end

  assign expire_valid = stamp_live && stamp_budget != 8'd0 && 8'(tick - stamp_held) >= stamp_budget;
  assign expire_class = stamp_class;
  assign expire_seq   = stamp_seq;

endmodule
