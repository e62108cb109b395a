module llr_port
  import llr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic [9:0]              rx_data,
  output logic                    tx_clk,
  output logic [35:0]             tx_data,

  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  output logic [NUM_CLASSES-1:0]  cell_want,
  input  logic                    cell_valid,
  input  logic                    cell_last,
  input  logic [3:0]              cell_class,
  input  logic [127:0]            cell_data,

  output logic                    up_valid,
  output logic [63:0]             up_data,
  output logic                    up_last,
  output logic                    up_commit,
  output logic                    up_discard,

  input  logic                    cfg_write,
  input  logic                    cfg_read,
  input  logic [5:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             cfg_rdata,

  output logic                    event_sent,
  output logic                    event_resent,
  output logic                    event_expired,
  output logic                    event_crc_error,
  output logic                    event_nack,
  output logic                    event_ack,
  output logic                    event_sync,
  output logic                    event_up_cell
);

  localparam int CLASS_INDEX_BITS = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1;
  localparam int QUEUE_DEPTH = 8;

  // chains are stitched in the layout flow
  assign scan_out = 2'b00;

  // configuration pin registers
  logic        cfg_write_q;
  logic        cfg_read_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write_q <= 1'b0;
      cfg_read_q  <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_write_q <= cfg_write;
      cfg_read_q  <= cfg_read;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // receive lane
  logic        hdr_valid;
  logic [3:0]  hdr_ack_a_class;
  logic [5:0]  hdr_ack_a_seq;
  logic [3:0]  hdr_ack_b_class;
  logic [5:0]  hdr_ack_b_seq;
  logic [3:0]  hdr_nack_class;
  logic [5:0]  hdr_nack_seq;
  logic        hdr_restart_echo;
  logic        hdr_payload;
  logic        cell_end;
  logic        cell_good;
  logic        rx_up_valid;
  logic [63:0] rx_up_data;
  logic        rx_up_last;
  logic        rx_up_commit;
  logic        rx_up_discard;
  logic        rx_event_crc_error;
  logic        rx_event_up_cell;

  llr_rx u_rx (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_data          (rx_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .hdr_valid        (hdr_valid),
    .hdr_ack_a_class  (hdr_ack_a_class),
    .hdr_ack_a_seq    (hdr_ack_a_seq),
    .hdr_ack_b_class  (hdr_ack_b_class),
    .hdr_ack_b_seq    (hdr_ack_b_seq),
    .hdr_nack_class   (hdr_nack_class),
    .hdr_nack_seq     (hdr_nack_seq),
    .hdr_restart_echo (hdr_restart_echo),
    .hdr_payload      (hdr_payload),
    .cell_end         (cell_end),
    .cell_good        (cell_good),
    .up_valid         (rx_up_valid),
    .up_data          (rx_up_data),
    .up_last          (rx_up_last),
    .up_commit        (rx_up_commit),
    .up_discard       (rx_up_discard),
    .event_crc_error  (rx_event_crc_error),
    .event_up_cell    (rx_event_up_cell)
  );

  // port registers
  logic                             slot_wrap;
  logic [63:0]                      map_active;
  logic [NUM_CLASSES-1:0]           video_classes;
  logic [15:0]                      timeout_cycles;
  logic [NUM_CLASSES-1:0][7:0]      budget_ticks;
  logic [NUM_CLASSES-1:0]           class_restart;

  // cfg_rdata leaves straight from the read register, which keeps the two-cycle read
  llr_port_regs u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_write       (cfg_write_q),
    .cfg_read        (cfg_read_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_wdata       (cfg_wdata_q),
    .cfg_rdata       (cfg_rdata),
    .slot_wrap       (slot_wrap),
    .map_active      (map_active),
    .video_classes   (video_classes),
    .timeout_cycles  (timeout_cycles),
    .budget_ticks    (budget_ticks),
    .restart_pending (class_restart)
  );

  // class trackers
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_base;
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_next;
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] class_oldest;
  logic [NUM_CLASSES-1:0]               sync_request;
  logic [NUM_CLASSES-1:0]               timeout_lookup;
  logic [NUM_CLASSES-1:0]               released;
  logic                                 quiet;
  logic [7:0]                           tick;
  logic [7:0]                           tick_next;

  logic                        nack_hit;
  logic [SLOT_BITS-1:0]        nack_slot;
  logic [7:0]                  nack_stamp;
  logic                        expire_valid;
  logic [CLASS_INDEX_BITS-1:0] expire_class;
  logic [SEQ_BITS-1:0]         expire_seq;
  logic                        pick_resend;
  logic                        start_valid;
  logic                        start_new;
  logic                        start_resend;
  logic                        start_sync;
  logic                        start_restart;
  logic [SEQ_BITS-1:0]         start_oldest;
  logic [CLASS_INDEX_BITS-1:0] start_class;
  logic [SEQ_BITS-1:0]         start_seq;
  logic [SLOT_BITS-1:0]        start_slot;
  logic [NUM_CLASSES-1:0]      pool_nonempty;
  logic                        timeout_lookup_grant;
  logic [CLASS_INDEX_BITS-1:0] timeout_lookup_grant_class;
  logic                        timeout_retry;
  logic                        nack_enqueue;
  logic [CLASS_INDEX_BITS-1:0] nack_enqueue_class;
  logic [SEQ_BITS-1:0]         nack_enqueue_seq;
  logic [SLOT_BITS-1:0]        nack_enqueue_slot;
  logic [7:0]                  nack_enqueue_stamp;
  logic                        tracker_event_ack;
  logic                        tracker_event_nack;
  logic                        tracker_event_expired;
  logic                        timeout_enqueue;
  logic [CLASS_INDEX_BITS-1:0] timeout_enqueue_class;
  logic [SEQ_BITS-1:0]         timeout_enqueue_seq;
  logic [SLOT_BITS-1:0]        timeout_enqueue_slot;
  logic [7:0]                  timeout_enqueue_stamp;

  llr_tracker #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS)
  ) u_tracker (
    .clk                        (core_clk),
    .rst_n                      (core_rst_n),
    .hdr_ack_a_class            (hdr_ack_a_class),
    .hdr_ack_a_seq              (hdr_ack_a_seq),
    .hdr_ack_b_class            (hdr_ack_b_class),
    .hdr_ack_b_seq              (hdr_ack_b_seq),
    .hdr_nack_class             (hdr_nack_class),
    .hdr_nack_seq               (hdr_nack_seq),
    .hdr_restart_echo           (hdr_restart_echo),
    .cell_end                   (cell_end),
    .cell_good                  (cell_good),
    .nack_hit                   (nack_hit),
    .nack_slot                  (nack_slot),
    .nack_stamp                 (nack_stamp),
    .expire_valid               (expire_valid),
    .expire_class               (expire_class),
    .expire_seq                 (expire_seq),
    .start_new                  (start_new),
    .start_sync                 (start_valid && start_sync),
    .start_class                (start_class),
    .pool_nonempty              (pool_nonempty),
    .timeout_cycles             (timeout_cycles),
    .budget_ticks               (budget_ticks),
    .timeout_lookup_grant       (timeout_lookup_grant),
    .timeout_lookup_grant_class (timeout_lookup_grant_class),
    .timeout_lookup_retry       (timeout_retry),
    .timeout_lookup_retry_class (timeout_enqueue_class),
    .class_base                 (class_base),
    .class_next                 (class_next),
    .class_oldest               (class_oldest),
    .class_restart              (class_restart),
    .sync_request               (sync_request),
    .timeout_lookup             (timeout_lookup),
    .released                   (released),
    .quiet                      (quiet),
    .tick                       (tick),
    .tick_next                  (tick_next),
    .nack_enqueue               (nack_enqueue),
    .nack_enqueue_class         (nack_enqueue_class),
    .nack_enqueue_seq           (nack_enqueue_seq),
    .nack_enqueue_slot          (nack_enqueue_slot),
    .nack_enqueue_stamp         (nack_enqueue_stamp),
    .event_ack                  (tracker_event_ack),
    .event_nack                 (tracker_event_nack),
    .event_expired              (tracker_event_expired)
  );

  // slot table
  logic                                  allocate;
  logic [NUM_CLASSES-1:0]                allocate_ok;
  logic [NUM_CLASSES-1:0][SLOT_BITS-1:0] allocate_slot;
  logic [CLASS_INDEX_BITS-1:0]           allocate_class;
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]  allocate_seq;
  logic [SLOT_BITS-1:0]                  free_chunks;
  logic [NUM_CLASSES-1:0]                ring_room;
  logic [NUM_CLASSES-1:0][SLOT_BITS-1:0] pool_head;
  logic                        lookup_valid;
  logic [CLASS_INDEX_BITS-1:0] lookup_class;
  logic [SEQ_BITS-1:0]         lookup_seq;
  logic [CLASS_INDEX_BITS:0]   lookup_tag;
  logic                        result_valid;
  logic                        result_hit;
  logic [SLOT_BITS-1:0]        result_slot;
  logic [7:0]                  result_stamp;
  logic [CLASS_INDEX_BITS:0]   result_tag;
  logic                        formatter_hold;
  logic [SLOT_BITS-1:0]        formatter_slot;
  logic                        prefetch_hold;
  logic [SLOT_BITS-1:0]        prefetch_slot;
  logic                        buffer_valid;
  logic [SLOT_BITS-1:0]        buffer_slot;
  logic                        buffer_slot_freed;

  llr_slot_table #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS),
    .TAG_BITS         (CLASS_INDEX_BITS + 1),
    .OFFSET_BITS      (2),
    .SPAN             (WINDOW + 4)
  ) u_slot_table (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .allocate          (allocate),
    .allocate_class    (allocate_class),
    .allocate_seq      (allocate_seq),
    .allocate_ok       (allocate_ok),
    .allocate_slot     (allocate_slot),
    .free_chunks       (free_chunks),
    .ring_room         (ring_room),
    .next_slot         (pool_head),
    .stamp_write       (start_new),
    .stamp_slot        (start_slot),
    .stamp_value       (tick),
    .lookup_valid      (lookup_valid),
    .lookup_class      (lookup_class),
    .lookup_seq        (lookup_seq),
    .lookup_tag        (lookup_tag),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_slot       (result_slot),
    .result_stamp      (result_stamp),
    .result_tag        (result_tag),
    .class_oldest      (class_oldest),
    .class_next        (class_next),
    .budget_ticks      (budget_ticks),
    .tick              (tick),
    .formatter_hold    (formatter_hold),
    .formatter_slot    (formatter_slot),
    .prefetch_hold     (prefetch_hold),
    .prefetch_slot     (prefetch_slot),
    .buffer_slot       (buffer_slot),
    .buffer_slot_freed (buffer_slot_freed),
    .expire_valid      (expire_valid),
    .expire_class      (expire_class),
    .expire_seq        (expire_seq)
  );

  // lookup arbiter and nack prefetch
  logic prefetch_request;
  logic prefetch_grant;
  logic buffer_busy;
  logic buffer_captured;

  llr_resend_prefetch #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS)
  ) u_prefetch (
    .clk                        (core_clk),
    .rst_n                      (core_rst_n),
    .hdr_valid                  (hdr_valid),
    .hdr_nack_class             (hdr_nack_class),
    .hdr_nack_seq               (hdr_nack_seq),
    .timeout_lookup             (timeout_lookup),
    .class_base                 (class_base),
    .timeout_lookup_grant       (timeout_lookup_grant),
    .timeout_lookup_grant_class (timeout_lookup_grant_class),
    .lookup_valid               (lookup_valid),
    .lookup_class               (lookup_class),
    .lookup_seq                 (lookup_seq),
    .lookup_tag                 (lookup_tag),
    .result_valid               (result_valid),
    .result_hit                 (result_hit),
    .result_slot                (result_slot),
    .result_stamp               (result_stamp),
    .result_tag                 (result_tag),
    .nack_hit                   (nack_hit),
    .nack_slot                  (nack_slot),
    .nack_stamp                 (nack_stamp),
    .timeout_enqueue            (timeout_enqueue),
    .timeout_enqueue_class      (timeout_enqueue_class),
    .timeout_enqueue_seq        (timeout_enqueue_seq),
    .timeout_enqueue_slot       (timeout_enqueue_slot),
    .timeout_enqueue_stamp      (timeout_enqueue_stamp),
    .prefetch_request           (prefetch_request),
    .prefetch_hold              (prefetch_hold),
    .prefetch_slot              (prefetch_slot),
    .prefetch_grant             (prefetch_grant),
    .buffer_busy                (buffer_busy),
    .buffer_captured            (buffer_captured),
    .buffer_slot_freed          (buffer_slot_freed),
    .buffer_valid               (buffer_valid),
    .buffer_slot                (buffer_slot)
  );

  // resend queue
  logic                        head_valid;
  logic [CLASS_INDEX_BITS-1:0] head_class;
  logic [SEQ_BITS-1:0]         head_seq;
  logic [SLOT_BITS-1:0]        head_slot;

  llr_resend_queue #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS),
    .DEPTH            (QUEUE_DEPTH)
  ) u_resend_queue (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .class_next            (class_next),
    .class_oldest          (class_oldest),
    .class_restart         (class_restart),
    .budget_ticks          (budget_ticks),
    .released              (released),
    .tick_next             (tick_next),
    .nack_enqueue          (nack_enqueue),
    .nack_enqueue_class    (nack_enqueue_class),
    .nack_enqueue_seq      (nack_enqueue_seq),
    .nack_enqueue_slot     (nack_enqueue_slot),
    .nack_enqueue_stamp    (nack_enqueue_stamp),
    .timeout_enqueue       (timeout_enqueue),
    .timeout_enqueue_class (timeout_enqueue_class),
    .timeout_enqueue_seq   (timeout_enqueue_seq),
    .timeout_enqueue_slot  (timeout_enqueue_slot),
    .timeout_enqueue_stamp (timeout_enqueue_stamp),
    .timeout_retry         (timeout_retry),
    .head_valid            (head_valid),
    .head_class            (head_class),
    .head_seq              (head_seq),
    .head_slot             (head_slot),
    .pick_resend           (pick_resend)
  );

  // cell intake
  logic                                  write_request;
  logic [7:0]                            write_row;
  logic [127:0]                          write_data;
  logic                                  write_grant;

  llr_cell_intake #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS)
  ) u_intake (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cell_valid      (cell_valid),
    .cell_last       (cell_last),
    .cell_class      (cell_class),
    .cell_data       (cell_data),
    .cell_want       (cell_want),
    .free_chunks     (free_chunks),
    .class_base      (class_base),
    .class_restart   (class_restart),
    .ring_room       (ring_room),
    .allocate        (allocate),
    .allocate_ok     (allocate_ok),
    .allocate_slot   (allocate_slot),
    .allocate_class  (allocate_class),
    .allocate_seq    (allocate_seq),
    .write_request   (write_request),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .start_new       (start_new),
    .start_class     (start_class),
    .pool_nonempty   (pool_nonempty)
  );

  // scheduler
  logic                        scheduler_event_sent;
  logic                        scheduler_event_resent;
  logic                        scheduler_event_sync;

  llr_scheduler #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS)
  ) u_scheduler (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .map_active    (map_active),
    .video_classes (video_classes),
    .slot_wrap     (slot_wrap),
    .class_base    (class_base),
    .class_next    (class_next),
    .class_oldest  (class_oldest),
    .class_restart (class_restart),
    .sync_request  (sync_request),
    .quiet         (quiet),
    .released      (released),
    .pool_nonempty (pool_nonempty),
    .pool_head     (pool_head),
    .head_valid    (head_valid),
    .head_class    (head_class),
    .head_seq      (head_seq),
    .head_slot     (head_slot),
    .pick_resend   (pick_resend),
    .start_valid   (start_valid),
    .start_new     (start_new),
    .start_resend  (start_resend),
    .start_sync    (start_sync),
    .start_restart (start_restart),
    .start_oldest  (start_oldest),
    .start_class   (start_class),
    .start_seq     (start_seq),
    .start_slot    (start_slot),
    .event_sent    (scheduler_event_sent),
    .event_resent  (scheduler_event_resent),
    .event_sync    (scheduler_event_sync)
  );

  // replay buffer
  logic         format_read;
  logic [7:0]   format_row;
  logic [127:0] read_data;
  logic [127:0] buffer_data;

  llr_replay_buffer u_replay (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .format_read     (format_read),
    .format_row      (format_row),
    .prefetch_read   (prefetch_request),
    .prefetch_row    ({prefetch_slot, 1'b0}),
    .prefetch_grant  (prefetch_grant),
    .write_request   (write_request),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .read_data       (read_data),
    .buffer_data     (buffer_data),
    .buffer_captured (buffer_captured)
  );

  // formatter and lane
  llr_tx_formatter #(
    .CLASS_INDEX_BITS (CLASS_INDEX_BITS)
  ) u_formatter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start_valid    (start_valid),
    .start_resend   (start_resend),
    .start_sync     (start_sync),
    .start_restart  (start_restart),
    .start_oldest   (start_oldest),
    .start_class    (start_class),
    .start_seq      (start_seq),
    .start_slot     (start_slot),
    .buffer_valid   (buffer_valid),
    .buffer_slot    (buffer_slot),
    .buffer_busy    (buffer_busy),
    .format_read    (format_read),
    .format_row     (format_row),
    .formatter_hold (formatter_hold),
    .formatter_slot (formatter_slot),
    .read_data      (read_data),
    .buffer_data    (buffer_data),
    .tx_data        (tx_data)
  );

  llr_clock_forward u_tx_clock (
    .clk           (core_clk),
    .forwarded_clk (tx_clk)
  );

  // upstream and event pin registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_valid        <= 1'b0;
      up_data         <= '0;
      up_last         <= 1'b0;
      up_commit       <= 1'b0;
      up_discard      <= 1'b0;
      event_sent      <= 1'b0;
      event_resent    <= 1'b0;
      event_expired   <= 1'b0;
      event_crc_error <= 1'b0;
      event_nack      <= 1'b0;
      event_ack       <= 1'b0;
      event_sync      <= 1'b0;
      event_up_cell   <= 1'b0;
    end else begin
      up_valid        <= rx_up_valid;
      up_data         <= rx_up_data;
      up_last         <= rx_up_last;
      up_commit       <= rx_up_commit;
      up_discard      <= rx_up_discard;
      event_sent      <= scheduler_event_sent;
      event_resent    <= scheduler_event_resent;
      event_expired   <= tracker_event_expired;
      event_crc_error <= rx_event_crc_error;
      event_nack      <= tracker_event_nack;
      event_ack       <= tracker_event_ack;
      event_sync      <= scheduler_event_sync;
      event_up_cell   <= rx_event_up_cell;
    end
  end

endmodule
