module llr_slot_table
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3,
  parameter int TAG_BITS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   allocate,
  input  logic [SLOT_BITS-1:0]                   allocate_slot,
  input  logic [CLASS_INDEX_BITS-1:0]            allocate_class,
  input  logic [SEQ_BITS-1:0]                    allocate_seq,
  output logic                                   candidate_valid,
  output logic [SLOT_BITS-1:0]                   candidate_slot,
  output logic [7:0]                             free_count,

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

  localparam int LANES = 8;
  localparam int LANE_SLOTS = REPLAY_CELLS / LANES;
  localparam int INDEX_BITS = $clog2(LANE_SLOTS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [SEQ_BITS-1:0] POOL_DEPTH = 6'd3;

  logic [REPLAY_CELLS-1:0]                        used;
  logic [REPLAY_CELLS-1:0][CLASS_INDEX_BITS-1:0]  entry_class;
  logic [REPLAY_CELLS-1:0][SEQ_BITS-1:0]          entry_seq;
  logic [REPLAY_CELLS-1:0][7:0]                   entry_stamp;

  // table writes
  logic [REPLAY_CELLS-1:0] free_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used        <= '0;
      entry_class <= '0;
      entry_seq   <= '0;
      entry_stamp <= '0;
    end else begin
      for (int slot = 0; slot < REPLAY_CELLS; slot++) begin
        if (allocate && allocate_slot == SLOT_BITS'(slot)) begin
          used[slot]        <= 1'b1;
          entry_class[slot] <= allocate_class;
          entry_seq[slot]   <= allocate_seq;
        end else if (free_mask[slot]) begin
          used[slot] <= 1'b0;
        end
        if (stamp_write && stamp_slot == SLOT_BITS'(slot)) begin
          entry_stamp[slot] <= stamp_value;
        end
      end
    end
  end

  // lookup compare
  localparam int GROUPS = 8;
  localparam int GROUP_SLOTS = REPLAY_CELLS / GROUPS;
  localparam int GROUP_INDEX_BITS = $clog2(GROUP_SLOTS);

  logic [GROUPS-1:0]                        group_hit;
  logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0]  group_index;
  logic [GROUPS-1:0]                        group_hit_q;
  logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0]  group_index_q;
  logic                                     lookup_pending_q;
  logic [TAG_BITS-1:0]                      lookup_tag_q;

  always_comb begin
    group_hit   = '0;
    group_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int member = GROUP_SLOTS - 1; member >= 0; member--) begin
        if (used[group*GROUP_SLOTS+member]
            && entry_class[group*GROUP_SLOTS+member] == lookup_class
            && entry_seq[group*GROUP_SLOTS+member] == lookup_seq) begin
          group_hit[group]   = 1'b1;
          group_index[group] = GROUP_INDEX_BITS'(member);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_hit_q      <= '0;
      group_index_q    <= '0;
      lookup_pending_q <= 1'b0;
      lookup_tag_q     <= '0;
    end else begin
      group_hit_q      <= group_hit;
      group_index_q    <= group_index;
      lookup_pending_q <= lookup_valid;
      lookup_tag_q     <= lookup_tag;
    end
  end

  // lookup result
  logic                 pick_hit;
  logic [SLOT_BITS-1:0] pick_slot;

  always_comb begin
    pick_hit  = 1'b0;
    pick_slot = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_hit_q[group]) begin
        pick_hit  = 1'b1;
        pick_slot = SLOT_BITS'({group[$clog2(GROUPS)-1:0], group_index_q[group]});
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
      result_valid <= lookup_pending_q;
      result_hit   <= pick_hit;
      result_slot  <= pick_slot;
      result_stamp <= entry_stamp[pick_slot];
      result_tag   <= lookup_tag_q;
    end
  end

  // sweep read and classify
  logic [INDEX_BITS-1:0]                     sweep_index_q;
  logic [LANES-1:0]                          lane_dead;
  logic [LANES-1:0]                          lane_expired;
  logic [LANES-1:0][CLASS_INDEX_BITS-1:0]    lane_class;
  logic [LANES-1:0][SEQ_BITS-1:0]            lane_seq;
  logic [LANES-1:0]                          lane_dead_q;
  logic [LANES-1:0]                          lane_expired_q;
  logic [LANES-1:0][CLASS_INDEX_BITS-1:0]    lane_class_q;
  logic [LANES-1:0][SEQ_BITS-1:0]            lane_seq_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_BITS-1:0] slot;
      logic [SEQ_BITS-1:0]  oldest;
      logic [SEQ_BITS-1:0]  next_seq;
      logic [7:0]           budget;
      logic [7:0]           age;
      logic                 live;
      logic                 waiting;

      slot     = SLOT_BITS'({lane[LANE_BITS-1:0], sweep_index_q});
      oldest   = '0;
      next_seq = '0;
      budget   = '0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (entry_class[slot] == CLASS_INDEX_BITS'(class_index)) begin
          oldest   = class_oldest[class_index];
          next_seq = class_next[class_index];
          budget   = budget_ticks[class_index];
        end
      end
      age     = tick - entry_stamp[slot];
      live    = SEQ_BITS'(entry_seq[slot] - oldest) < SEQ_BITS'(next_seq - oldest);
      waiting = SEQ_BITS'(entry_seq[slot] - next_seq) < POOL_DEPTH;

      lane_dead[lane]    = used[slot] && !live && !waiting;
      lane_expired[lane] = used[slot] && live && budget != 8'd0 && age >= budget;
      lane_class[lane]   = entry_class[slot];
      lane_seq[lane]     = entry_seq[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index_q  <= '0;
      lane_dead_q    <= '0;
      lane_expired_q <= '0;
      lane_class_q   <= '0;
      lane_seq_q     <= '0;
    end else begin
      sweep_index_q  <= sweep_index_q + INDEX_BITS'(1);
      lane_dead_q    <= lane_dead;
      lane_expired_q <= lane_expired;
      lane_class_q   <= lane_class;
      lane_seq_q     <= lane_seq;
    end
  end

  // free and expire
  // sweep_index_q now names the slots classified in the cycle before
  logic [3:0] freed;

  always_comb begin
    free_mask         = '0;
    freed             = '0;
    buffer_slot_freed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_BITS-1:0] slot;
      slot = SLOT_BITS'({lane[LANE_BITS-1:0], sweep_index_q - INDEX_BITS'(1)});
      if (lane_dead_q[lane]
          && !(formatter_hold && formatter_slot == slot)
          && !(prefetch_hold && prefetch_slot == slot)) begin
        free_mask[slot] = 1'b1;
        freed           = freed + 4'd1;
        if (buffer_slot == slot) begin
          buffer_slot_freed = 1'b1;
        end
      end
    end
  end

  always_comb begin
    expire_valid = 1'b0;
    expire_class = '0;
    expire_seq   = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_expired_q[lane]) begin
        expire_valid = 1'b1;
        expire_class = lane_class_q[lane];
        expire_seq   = lane_seq_q[lane];
      end
    end
  end

  // free slot search
  logic [GROUPS-1:0]                        free_group_any_q;
  logic [GROUPS-1:0][GROUP_INDEX_BITS-1:0]  free_group_first_q;
  logic [1:0]                               candidate_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_group_any_q   <= '0;
      free_group_first_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        free_group_any_q[group]   <= 1'b0;
        free_group_first_q[group] <= '0;
        for (int member = GROUP_SLOTS - 1; member >= 0; member--) begin
          if (!used[group*GROUP_SLOTS+member]) begin
            free_group_any_q[group]   <= 1'b1;
            free_group_first_q[group] <= GROUP_INDEX_BITS'(member);
          end
        end
      end
    end
  end

  // an allocation hides the candidate until the search has seen it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_slot   <= '0;
      candidate_hold_q <= '0;
    end else begin
      candidate_valid <= 1'b0;
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (free_group_any_q[group]) begin
          candidate_valid <= candidate_hold_q == 2'd0 && !allocate;
          candidate_slot  <= SLOT_BITS'({group[$clog2(GROUPS)-1:0], free_group_first_q[group]});
        end
      end
      if (allocate) begin
        candidate_hold_q <= 2'd3;
      end else if (candidate_hold_q != 2'd0) begin
        candidate_hold_q <= candidate_hold_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 8'(REPLAY_CELLS);
    end else begin
      free_count <= free_count + 8'(freed) - 8'(allocate);
    end
  end

endmodule
