module llr_scheduler
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [63:0]                            map_active,
  input  logic [NUM_CLASSES-1:0]                 video_classes,
  output logic                                   slot_wrap,

  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_base,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_next,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]   class_oldest,
  input  logic [NUM_CLASSES-1:0]                 class_restart,
  input  logic [NUM_CLASSES-1:0]                 sync_request,
  input  logic                                   quiet,
  input  logic [NUM_CLASSES-1:0]                 released,
  input  logic [NUM_CLASSES-1:0]                 pool_nonempty,
  input  logic [NUM_CLASSES-1:0][SLOT_BITS-1:0]  pool_head,

  input  logic                                   head_valid,
  input  logic [CLASS_INDEX_BITS-1:0]            head_class,
  input  logic [SEQ_BITS-1:0]                    head_seq,
  input  logic [SLOT_BITS-1:0]                   head_slot,

  output logic                                   pick_resend,

  output logic                                   start_valid,
  output logic                                   start_new,
  output logic                                   start_resend,
  output logic                                   start_sync,
  output logic                                   start_restart,
  output logic [SEQ_BITS-1:0]                    start_oldest,
  output logic [CLASS_INDEX_BITS-1:0]            start_class,
  output logic [SEQ_BITS-1:0]                    start_seq,
  output logic [SLOT_BITS-1:0]                   start_slot,

  output logic                                   event_sent,
  output logic                                   event_resent,
  output logic                                   event_sync
);

  // ready flags, one cycle ahead of the pick
  logic [NUM_CLASSES-1:0] new_ready;
  logic [NUM_CLASSES-1:0] sync_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_ready  <= '0;
      sync_ready <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        logic base_live;
        base_live = class_oldest[class_index] == class_base[class_index]
                    && class_next[class_index] != class_base[class_index];
        new_ready[class_index]  <= pool_nonempty[class_index] && !class_restart[class_index]
                                   && SEQ_BITS'(class_next[class_index] - class_base[class_index])
                                      < SEQ_BITS'(WINDOW);
        sync_ready[class_index] <= sync_request[class_index] && !base_live && !quiet
                                   && (!class_restart[class_index] || pool_nonempty[class_index]);
      end
    end
  end

  // lane and slot pointer
  logic [3:0] busy_count;
  logic [3:0] idle_count;
  logic [5:0] slot_pointer;
  logic       lane_free;
  logic       video_slot;

  assign lane_free  = busy_count == 4'd0;
  assign video_slot = map_active[slot_pointer];

  // pick
  logic                        video_any;
  logic [CLASS_INDEX_BITS-1:0] video_class;
  logic                        sync_any;
  logic [CLASS_INDEX_BITS-1:0] sync_class;
  logic                        new_any;
  logic [CLASS_INDEX_BITS-1:0] new_class;

  always_comb begin
    video_any   = 1'b0;
    video_class = '0;
    sync_any    = 1'b0;
    sync_class  = '0;
    new_any     = 1'b0;
    new_class   = '0;
    for (int class_index = NUM_CLASSES - 1; class_index >= 0; class_index--) begin
      if (new_ready[class_index] && video_classes[class_index]) begin
        video_any   = 1'b1;
        video_class = CLASS_INDEX_BITS'(class_index);
      end
      if (sync_ready[class_index] && !released[class_index]) begin
        sync_any   = 1'b1;
        sync_class = CLASS_INDEX_BITS'(class_index);
      end
      if (new_ready[class_index]) begin
        new_any   = 1'b1;
        new_class = CLASS_INDEX_BITS'(class_index);
      end
    end
  end

  logic                        pick;
  logic                        pick_new;
  logic                        pick_sync;
  logic [CLASS_INDEX_BITS-1:0] pick_class;

  always_comb begin
    pick_new    = 1'b0;
    pick_resend = 1'b0;
    pick_sync   = 1'b0;
    pick_class  = new_class;
    if (lane_free) begin
      if (video_slot && video_any) begin
        pick_new   = 1'b1;
        pick_class = video_class;
      end else if (head_valid) begin
        pick_resend = 1'b1;
        pick_class  = head_class;
      end else if (sync_any) begin
        pick_sync  = 1'b1;
        pick_class = sync_class;
      end else if (new_any) begin
        pick_new   = 1'b1;
        pick_class = new_class;
      end
    end
  end

  assign pick        = pick_new || pick_resend || pick_sync;

  // the map in use changes at the edge where the pointer moves to slot 0, so
  // that slot 0 of the new frame already runs on it
  assign slot_wrap = slot_pointer == 6'd63 && (pick || lane_free && idle_count == 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count   <= '0;
      idle_count   <= '0;
      slot_pointer <= '0;
    end else begin
      if (pick) begin
        busy_count   <= 4'd9;
        idle_count   <= '0;
        slot_pointer <= slot_pointer + 6'd1;
      end else if (!lane_free) begin
        busy_count <= busy_count - 4'd1;
      end else if (idle_count == 4'd9) begin
        idle_count   <= '0;
        slot_pointer <= slot_pointer + 6'd1;
      end else begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  // start registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid   <= 1'b0;
      start_new     <= 1'b0;
      start_resend  <= 1'b0;
      start_sync    <= 1'b0;
      start_restart <= 1'b0;
      start_oldest  <= '0;
      start_class   <= '0;
      start_seq     <= '0;
      start_slot    <= '0;
      event_sent    <= 1'b0;
      event_resent  <= 1'b0;
      event_sync    <= 1'b0;
    end else begin
      start_valid  <= pick;
      event_sent   <= pick;
      event_resent <= pick_resend;
      event_sync   <= pick_sync;
      start_new    <= pick_new;
      if (pick) begin
        start_resend  <= pick_resend;
        start_sync    <= pick_sync;
        start_restart <= pick_sync && class_restart[pick_class];
        start_oldest  <= class_oldest[pick_class];
        start_class   <= pick_class;
        start_seq     <= pick_resend ? head_seq : class_next[pick_class];
        start_slot    <= pick_resend ? head_slot : pool_head[pick_class];
      end
    end
  end

endmodule
