module llr_tracker
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [CLASS_BITS-1:0]                  hdr_ack_a_class,
  input  logic [SEQ_BITS-1:0]                    hdr_ack_a_seq,
  input  logic [CLASS_BITS-1:0]                  hdr_ack_b_class,
  input  logic [SEQ_BITS-1:0]                    hdr_ack_b_seq,
  input  logic [CLASS_BITS-1:0]                  hdr_nack_class,
  input  logic [SEQ_BITS-1:0]                    hdr_nack_seq,
  input  logic                                   hdr_restart_echo,
  input  logic                                   cell_end,
  input  logic                                   cell_good,

  input  logic                                   nack_hit,
  input  logic [SLOT_BITS-1:0]                   nack_slot,
  input  logic [7:0]                             nack_stamp,

  input  logic                                   expire_valid,
  input  logic [CLASS_INDEX_BITS-1:0]            expire_class,
  input  logic [SEQ_BITS-1:0]                    expire_seq,

  input  logic                                   start_new,
  input  logic                                   start_sync,
  input  logic [CLASS_INDEX_BITS-1:0]            start_class,

  input  logic [NUM_CLASSES-1:0]                 pool_nonempty,
  input  logic [15:0]                            timeout_cycles,
  input  logic [NUM_CLASSES-1:0][7:0]            budget_ticks,

  input  logic                                   timeout_lookup_grant,
  input  logic [CLASS_INDEX_BITS-1:0]            timeout_lookup_grant_class,
  input  logic                                   timeout_lookup_retry,
  input  logic [CLASS_INDEX_BITS-1:0]            timeout_lookup_retry_class,

  output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_base,
  output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_next,
  output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest,
  output logic [NUM_CLASSES-1:0]                 class_restart,
  output logic [NUM_CLASSES-1:0]                 sync_request,
  output logic [NUM_CLASSES-1:0]                 timeout_lookup,
  output logic [NUM_CLASSES-1:0]                 released,
  output logic                                   quiet,
  output logic [7:0]                             tick,
  output logic [7:0]                             tick_next,

  output logic                                   nack_enqueue,
  output logic [CLASS_INDEX_BITS-1:0]            nack_enqueue_class,
  output logic [SEQ_BITS-1:0]                    nack_enqueue_seq,
  output logic [SLOT_BITS-1:0]                   nack_enqueue_slot,
  output logic [7:0]                             nack_enqueue_stamp,

  output logic                                   event_ack,
  output logic                                   event_nack,
  output logic                                   event_expired
);

  // ticks
  // tick_next is kept as a register of its own, the tick of the next cycle,
  // so that the age checks start from a flop
  logic [3:0] tick_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_phase <= '0;
      tick       <= '0;
      tick_next  <= '0;
    end else begin
      tick_phase <= tick_phase + 4'd1;
      tick       <= tick_next;
      tick_next  <= tick_next + 8'(tick_phase == 4'd14);
    end
  end

  // commit stages
  logic                        stage_b_q;
  logic                        stage_b2_q;
  logic                        stage_n_q;
  logic [CLASS_BITS-1:0]       ack_b_class_q;
  logic [CLASS_BITS-1:0]       nack_class_q;
  logic [SEQ_BITS-1:0]         nack_seq_q;
  logic                        stage_a;

  // quiet time: a reply that the far end built before a core reset can still
  // arrive for a round trip after the release, so for 512 cycles every
  // received acknowledgment and nack is ignored and no restart sync is sent
  logic [9:0] quiet_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 10'd1;
    end
  end

  assign quiet   = !quiet_count[9];
  assign stage_a = cell_end && cell_good && !quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_q     <= 1'b0;
      stage_b2_q    <= 1'b0;
      stage_n_q     <= 1'b0;
      ack_b_class_q <= CLASS_NONE;
      nack_class_q  <= CLASS_NONE;
      nack_seq_q    <= '0;
    end else begin
      stage_b_q  <= stage_a;
      stage_b2_q <= stage_b_q;
      stage_n_q  <= stage_b2_q;
      if (stage_a) begin
        ack_b_class_q <= hdr_ack_b_class;
        nack_class_q  <= hdr_nack_class;
        nack_seq_q    <= hdr_nack_seq;
      end
    end
  end

  // class state
  logic [NUM_CLASSES-1:0][15:0] timer;

  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] base_next;
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] next_next;
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] oldest_next;
  logic [NUM_CLASSES-1:0]               restart_next;
  logic [NUM_CLASSES-1:0][15:0]         timer_next;
  logic [NUM_CLASSES-1:0]               sync_request_next;
  logic [NUM_CLASSES-1:0]               timeout_lookup_next;
  logic [NUM_CLASSES-1:0]               released_next;
  logic [NUM_CLASSES-1:0]               base_moved;
  logic                                 expired_added;
  logic                                 ack_moved;
  logic [SEQ_BITS-1:0]                  ack_a_base;
  logic [SEQ_BITS-1:0]                  ack_b_base;
  logic [NUM_CLASSES-1:0]               base_live;
  logic [NUM_CLASSES-1:0]               counting;

  // the acknowledged sequence plus one is registered ahead: the header fields
  // hold from hdr_valid, long before cell_end
  logic [15:0] timeout_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_a_base   <= '0;
      ack_b_base   <= '0;
      timeout_last <= '1;
    end else begin
      ack_a_base   <= hdr_ack_a_seq + SEQ_BITS'(1);
      timeout_last <= timeout_cycles - 16'd1;
      if (stage_a) begin
        ack_b_base <= hdr_ack_b_seq + SEQ_BITS'(1);
      end
    end
  end

  // offsets from base, registered in the cycle before the stage that uses them
  // a start or an expiry apply in between changes next or oldest by one step,
  // which leaves every decision below unchanged: no far end acknowledges a cell
  // sent in the cycle before, and oldest is raised to at least a + 1 either way
  logic [SEQ_BITS-1:0] a_offset;
  logic [SEQ_BITS-1:0] a_window;
  logic [SEQ_BITS-1:0] a_oldest;
  logic [SEQ_BITS-1:0] b_offset;
  logic [SEQ_BITS-1:0] b_window;
  logic [SEQ_BITS-1:0] b_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_offset <= '0;
      a_window <= '0;
      a_oldest <= '0;
      b_offset <= '0;
      b_window <= '0;
      b_oldest <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (hdr_ack_a_class == CLASS_BITS'(class_index)) begin
          a_offset <= hdr_ack_a_seq + SEQ_BITS'(1) - class_base[class_index];
          a_window <= class_next[class_index] - class_base[class_index];
          a_oldest <= class_oldest[class_index] - class_base[class_index];
        end
        if (ack_b_class_q == CLASS_BITS'(class_index)) begin
          b_offset <= ack_b_base - class_base[class_index];
          b_window <= class_next[class_index] - class_base[class_index];
          b_oldest <= class_oldest[class_index] - class_base[class_index];
        end
      end
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      base_live[class_index] = class_oldest[class_index] == class_base[class_index]
                               && class_next[class_index] != class_base[class_index];
      counting[class_index]  = class_next[class_index] != class_base[class_index]
                               || class_restart[class_index] && pool_nonempty[class_index];
    end
  end

  function automatic logic in_range(input logic [SEQ_BITS-1:0] value,
                                    input logic [SEQ_BITS-1:0] low,
                                    input logic [SEQ_BITS-1:0] high);
    return SEQ_BITS'(value - low) < SEQ_BITS'(high - low);
  endfunction

  always_comb begin
    base_next           = class_base;
    next_next           = class_next;
    oldest_next         = class_oldest;
    restart_next        = class_restart;
    timer_next          = timer;
    sync_request_next   = sync_request;
    timeout_lookup_next = timeout_lookup;
    released_next       = '0;
    base_moved          = '0;
    expired_added       = 1'b0;
    ack_moved           = 1'b0;

    // stage a: ack_a, with the restart echo
    if (stage_a && hdr_ack_a_class < CLASS_BITS'(NUM_CLASSES)) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (hdr_ack_a_class == CLASS_BITS'(class_index)) begin
          if (!class_restart[class_index] || hdr_restart_echo) begin
            if (class_restart[class_index]) begin
              restart_next[class_index]  = 1'b0;
              released_next[class_index] = 1'b1;
            end
            if (a_offset <= a_window && a_offset != '0) begin
              base_next[class_index]     = ack_a_base;
              base_moved[class_index]    = 1'b1;
              released_next[class_index] = 1'b1;
              ack_moved                  = 1'b1;
              if (a_oldest < a_offset) begin
                oldest_next[class_index] = ack_a_base;
              end
            end
          end
        end
      end
    end

    // stage b: ack_b
    if (stage_b2_q && ack_b_class_q < CLASS_BITS'(NUM_CLASSES)) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (ack_b_class_q == CLASS_BITS'(class_index) && !class_restart[class_index]
            && b_offset <= b_window && b_offset != '0) begin
          base_next[class_index]     = ack_b_base;
          base_moved[class_index]    = 1'b1;
          released_next[class_index] = 1'b1;
          ack_moved                  = 1'b1;
          if (b_oldest < b_offset) begin
            oldest_next[class_index] = ack_b_base;
          end
        end
      end
    end

    // expiry apply, yielding to the commit stages
    if (expire_valid && !stage_a && !stage_b2_q) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (expire_class == CLASS_INDEX_BITS'(class_index)
            && expire_seq == class_oldest[class_index]
            && class_next[class_index] != class_oldest[class_index]) begin
          oldest_next[class_index]   = class_oldest[class_index] + SEQ_BITS'(1);
          released_next[class_index] = 1'b1;
          expired_added              = 1'b1;
        end
      end
    end

    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      // starts
      if (start_new && start_class == CLASS_INDEX_BITS'(class_index)) begin
        next_next[class_index] = class_next[class_index] + SEQ_BITS'(1);
      end
      if (start_sync && start_class == CLASS_INDEX_BITS'(class_index)) begin
        sync_request_next[class_index] = 1'b0;
      end

      // a sync request that meets a live base is dropped
      if (sync_request[class_index] && !class_restart[class_index] && base_live[class_index]) begin
        sync_request_next[class_index] = 1'b0;
      end

      // timer
      if (base_moved[class_index]) begin
        timer_next[class_index] = '0;
      end else if (counting[class_index]) begin
        if (timer[class_index] == timeout_last) begin
          timer_next[class_index] = '0;
          if (class_restart[class_index] || !base_live[class_index]) begin
            sync_request_next[class_index] = 1'b1;
          end else begin
            timeout_lookup_next[class_index] = 1'b1;
          end
        end else begin
          timer_next[class_index] = timer[class_index] + 16'd1;
        end
      end

      // timeout lookups
      if (timeout_lookup_grant && timeout_lookup_grant_class == CLASS_INDEX_BITS'(class_index)) begin
        timeout_lookup_next[class_index] = 1'b0;
      end
      if (timeout_lookup_retry && timeout_lookup_retry_class == CLASS_INDEX_BITS'(class_index)) begin
        timeout_lookup_next[class_index] = 1'b1;
      end

      // a move of base restarts the timer, so a lookup still waiting for the
      // old base is dropped rather than made for the new one
      if (base_moved[class_index]) begin
        timeout_lookup_next[class_index] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_base     <= '0;
      class_next     <= '0;
      class_oldest   <= '0;
      class_restart  <= '1;
      timer          <= '0;
      sync_request   <= '1;
      timeout_lookup <= '0;
      released       <= '0;
    end else begin
      class_base     <= base_next;
      class_next     <= next_next;
      class_oldest   <= oldest_next;
      class_restart  <= restart_next;
      timer          <= timer_next;
      sync_request   <= sync_request_next;
      timeout_lookup <= timeout_lookup_next;
      released       <= released_next;
    end
  end

  // stage n: nack
  logic nack_accepted;

  always_comb begin
    nack_accepted      = 1'b0;
    nack_enqueue_class = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (nack_class_q == CLASS_BITS'(class_index)) begin
        nack_enqueue_class = CLASS_INDEX_BITS'(class_index);
        nack_accepted      = stage_n_q
                             && !class_restart[class_index]
                             && in_range(nack_seq_q, class_oldest[class_index], class_next[class_index]);
      end
    end
  end

  logic nack_young;

  always_comb begin
    nack_young = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (nack_class_q == CLASS_BITS'(class_index)) begin
        nack_young = budget_ticks[class_index] == 8'd0
                     || 8'(tick_next - nack_stamp) < budget_ticks[class_index];
      end
    end
  end

  assign nack_enqueue       = nack_accepted && nack_hit && nack_young;
  assign nack_enqueue_seq   = nack_seq_q;
  assign nack_enqueue_slot  = nack_slot;
  assign nack_enqueue_stamp = nack_stamp;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_expired   <= 1'b0;
    end else begin
      event_expired   <= expired_added;
    end
  end

  assign event_ack  = ack_moved;
  assign event_nack = nack_accepted;

endmodule
