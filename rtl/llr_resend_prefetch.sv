module llr_resend_prefetch
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   hdr_valid,
  input  logic [CLASS_BITS-1:0]                  hdr_nack_class,
  input  logic [SEQ_BITS-1:0]                    hdr_nack_seq,

  input  logic [NUM_CLASSES-1:0]                 timeout_lookup,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_base,
  output logic                                   timeout_lookup_grant,
  output logic [CLASS_INDEX_BITS-1:0]            timeout_lookup_grant_class,

  output logic                                   lookup_valid,
  output logic [CLASS_INDEX_BITS-1:0]            lookup_class,
  output logic [SEQ_BITS-1:0]                    lookup_seq,
  output logic [CLASS_INDEX_BITS:0]              lookup_tag,
  input  logic                                   result_valid,
  input  logic                                   result_hit,
  input  logic [SLOT_BITS-1:0]                   result_slot,
  input  logic [7:0]                             result_stamp,
  input  logic [CLASS_INDEX_BITS:0]              result_tag,

  output logic                                   nack_hit,
  output logic [SLOT_BITS-1:0]                   nack_slot,
  output logic [7:0]                             nack_stamp,

  output logic                                   timeout_enqueue,
  output logic [CLASS_INDEX_BITS-1:0]            timeout_enqueue_class,
  output logic [SEQ_BITS-1:0]                    timeout_enqueue_seq,
  output logic [SLOT_BITS-1:0]                   timeout_enqueue_slot,
  output logic [7:0]                             timeout_enqueue_stamp,

  output logic                                   prefetch_request,
  output logic                                   prefetch_hold,
  output logic [SLOT_BITS-1:0]                   prefetch_slot,
  input  logic                                   prefetch_grant,
  input  logic                                   buffer_busy,
  input  logic                                   buffer_captured,
  input  logic                                   buffer_slot_freed,
  output logic                                   buffer_valid,
  output logic [SLOT_BITS-1:0]                   buffer_slot
);

  // lookup arbiter: a new header's nack first, then the lowest timed-out class
  logic                        nack_lookup;
  logic [CLASS_INDEX_BITS-1:0] timeout_class;

  assign nack_lookup = hdr_valid && hdr_nack_class < CLASS_BITS'(NUM_CLASSES);

  always_comb begin
    timeout_lookup_grant       = 1'b0;
    timeout_class              = '0;
    for (int class_index = NUM_CLASSES - 1; class_index >= 0; class_index--) begin
      if (timeout_lookup[class_index]) begin
        timeout_lookup_grant = !nack_lookup;
        timeout_class        = CLASS_INDEX_BITS'(class_index);
      end
    end
  end

  assign timeout_lookup_grant_class = timeout_class;

  // key register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_class <= '0;
      lookup_seq   <= '0;
      lookup_tag   <= '0;
    end else begin
      lookup_valid <= nack_lookup || timeout_lookup_grant;
      if (nack_lookup) begin
        lookup_class <= CLASS_INDEX_BITS'(hdr_nack_class);
        lookup_seq   <= hdr_nack_seq;
        lookup_tag   <= '0;
      end else begin
        lookup_class <= timeout_class;
        lookup_seq   <= class_base[timeout_class];
        lookup_tag   <= {1'b1, timeout_class};
      end
    end
  end

  // nack result, held for the commit
  logic nack_result;

  assign nack_result = result_valid && !result_tag[CLASS_INDEX_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nack_hit   <= 1'b0;
      nack_slot  <= '0;
      nack_stamp <= '0;
    end else if (hdr_valid) begin
      nack_hit <= 1'b0;
    end else if (nack_result) begin
      nack_hit   <= result_hit;
      nack_slot  <= result_slot;
      nack_stamp <= result_stamp;
    end
  end

  // timeout result
  assign timeout_enqueue       = result_valid && result_tag[CLASS_INDEX_BITS] && result_hit;
  assign timeout_enqueue_class = result_tag[CLASS_INDEX_BITS-1:0];
  assign timeout_enqueue_slot  = result_slot;
  assign timeout_enqueue_stamp = result_stamp;

  logic [SEQ_BITS-1:0] lookup_seq_l1;
  logic [SEQ_BITS-1:0] lookup_seq_l2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_seq_l1 <= '0;
      lookup_seq_l2 <= '0;
    end else begin
      lookup_seq_l1 <= lookup_seq;
      lookup_seq_l2 <= lookup_seq_l1;
    end
  end

  assign timeout_enqueue_seq = lookup_seq_l2;

  // first-row prefetch
  logic prefetch_pending;
  logic capture_pending;
  logic capture_cancel;

  assign prefetch_request = prefetch_pending && !buffer_busy;
  assign prefetch_hold    = prefetch_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      prefetch_slot    <= '0;
      capture_pending  <= 1'b0;
      capture_cancel   <= 1'b0;
      buffer_valid     <= 1'b0;
      buffer_slot      <= '0;
    end else begin
      if (nack_result && result_hit) begin
        prefetch_pending <= 1'b1;
        prefetch_slot    <= result_slot;
      end else if (prefetch_request && prefetch_grant) begin
        prefetch_pending <= 1'b0;
      end

      // a slot freed while its row is on the way leaves the buffer invalid
      if (prefetch_request && prefetch_grant) begin
        capture_pending <= 1'b1;
        capture_cancel  <= 1'b0;
        buffer_valid    <= 1'b0;
        buffer_slot     <= prefetch_slot;
      end else if (buffer_captured && capture_pending) begin
        capture_pending <= 1'b0;
        buffer_valid    <= !capture_cancel && !buffer_slot_freed;
      end else if (buffer_slot_freed) begin
        buffer_valid   <= 1'b0;
        capture_cancel <= capture_pending;
      end
    end
  end

endmodule
