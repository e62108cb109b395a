module marinduque_llr
  import llr_pkg::*;
(
  input  logic         core_clk,
  input  logic         axil_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         hub_in_valid,
  output logic         hub_in_ready,
  input  logic [127:0] hub_in_data,
  input  logic [1:0]   hub_in_port,
  input  logic [3:0]   hub_in_class,
  input  logic         hub_in_last,
  output logic [3:0]   hub_in_port_ready,

  output logic         up_out_valid,
  input  logic         up_out_ready,
  output logic [63:0]  up_out_data,
  output logic [1:0]   up_out_port,
  output logic         up_out_last,
  input  logic         rx_clk_0,
  input  logic [9:0]   rx_data_0,
  output logic         tx_clk_0,
  output logic [35:0]  tx_data_0,
  input  logic         rx_clk_1,
  input  logic [9:0]   rx_data_1,
  output logic         tx_clk_1,
  output logic [35:0]  tx_data_1,
  input  logic         rx_clk_2,
  input  logic [9:0]   rx_data_2,
  output logic         tx_clk_2,
  output logic [35:0]  tx_data_2,
  input  logic         rx_clk_3,
  input  logic [9:0]   rx_data_3,
  output logic         tx_clk_3,
  output logic [35:0]  tx_data_3,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  logic clk;
  logic slave_clk;
  logic [4:0] region_rst_n;
  logic [3:0] port_rst_n;
  logic clear_n;
  logic slave_seen_n;
  logic slave_rst_n;
  logic slave_clear_n;
  logic core_seen_n;

  // partition side
  logic [NUM_CLASSES-1:0] cell_want [4];
  logic [3:0]             cell_valid;
  logic [3:0]             cell_last;
  logic [3:0]             cell_class [4];
  logic [127:0]           cell_data;
  logic [3:0]             up_valid;
  logic [63:0]            up_data [4];
  logic [3:0]             up_last;
  logic [3:0]             up_commit;
  logic [3:0]             up_discard;
  logic [3:0]             cfg_write;
  logic [3:0]             cfg_read;
  logic [5:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [31:0]            cfg_rdata [4];
  logic [31:0]            port_event;
  logic [1:0]             port_scan_in [4];
  logic [1:0]             port_scan_out [4];

  // ingress
  logic                   beat_valid;
  logic                   beat_second;
  logic [1:0]             beat_port;
  logic [3:0]             beat_class;
  logic [127:0]           beat_data;
  logic [3:0]             hub_drop;
  logic [3:0]             credit_return;
  logic                   write_valid;
  logic [7:0]             write_row;
  logic [NUM_CLASSES-1:0] queue_ready [4];
  logic [4:0]             queue_head [4][NUM_CLASSES];
  logic [3:0]             dequeue_valid;
  logic [3:0]             dequeue_class [4];
  logic [4:0]             dequeue_cell [4];
  logic [3:0]             free_valid;
  logic [4:0]             free_cell [4];
  logic                   ingress_read_valid;
  logic [7:0]             ingress_read_row;
  logic [127:0]           ingress_read_data;

  // upstream
  logic [3:0]             up_drop;
  logic [3:0]             cell_waiting;
  logic [3:0]             cell_head [4];
  logic [3:0]             cell_start;
  logic [3:0]             cell_free;
  logic                   up_read_valid;
  logic [7:0]             up_read_row;
  logic [63:0]            up_read_data;

  // registers
  logic                   request_valid;
  logic                   request_write;
  logic [9:0]             request_addr;
  logic [31:0]            request_wdata;
  logic [3:0]             request_wstrb;
  logic                   phase_toggle;
  logic                   request_done;
  logic [31:0]            request_rdata;
  logic                   access_valid;
  logic                   access_write;
  logic [9:0]             access_addr;
  logic [31:0]            access_wdata;
  logic [3:0]             access_wstrb;
  logic                   access_done;
  logic [31:0]            access_rdata;
  logic                   merge_valid;
  logic [31:0]            merge_data;
  logic                   clear_one;
  logic [5:0]             clear_index;
  logic [3:0]             clear_port;
  logic                   clear_drops;
  logic [5:0]             counter_index;
  logic [31:0]            counter_data;

  // clocks and resets
  llr_clock_reset u_clock_reset (
    .core_clk_pin   (core_clk),
    .axil_clk_pin   (axil_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .core_rst_n_pin (core_rst_n),
    .axil_rst_n_pin (axil_rst_n),
    .core_clk       (clk),
    .axil_clk       (slave_clk),
    .region_rst_n   (region_rst_n),
    .port_rst_n     (port_rst_n),
    .core_clear_n   (clear_n),
    .slave_seen_n   (slave_seen_n),
    .axil_rst_n     (slave_rst_n),
    .axil_clear_n   (slave_clear_n),
    .core_seen_n    (core_seen_n)
  );

  llr_test_control u_test_control (
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .port_scan_in  (port_scan_in),
    .port_scan_out (port_scan_out)
  );

  // hub ingress and ingress buffer
  llr_hub_ingress u_hub_ingress (
    .clk               (clk),
    .rst_n             (region_rst_n[0]),
    .hub_in_valid      (hub_in_valid),
    .hub_in_ready      (hub_in_ready),
    .hub_in_data       (hub_in_data),
    .hub_in_port       (hub_in_port),
    .hub_in_class      (hub_in_class),
    .hub_in_last       (hub_in_last),
    .hub_in_port_ready (hub_in_port_ready),
    .credit_return     (credit_return),
    .beat_valid        (beat_valid),
    .beat_second       (beat_second),
    .beat_port         (beat_port),
    .beat_class        (beat_class),
    .beat_data         (beat_data),
    .hub_drop          (hub_drop)
  );

  llr_queue_manager u_queue_manager (
    .clk           (clk),
    .rst_n         (region_rst_n[2]),
    .beat_valid    (beat_valid),
    .beat_second   (beat_second),
    .beat_port     (beat_port),
    .beat_class    (beat_class),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .queue_ready   (queue_ready),
    .queue_head    (queue_head),
    .dequeue_valid (dequeue_valid),
    .dequeue_class (dequeue_class),
    .dequeue_cell  (dequeue_cell),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .credit_return (credit_return)
  );

  llr_ingress_buffer u_ingress_buffer (
    .clk         (clk),
    .rst_n       (region_rst_n[1]),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (beat_data),
    .read_valid  (ingress_read_valid),
    .read_row    (ingress_read_row),
    .read_data   (ingress_read_data)
  );

  llr_cell_distributor u_cell_distributor (
    .clk           (clk),
    .rst_n         (region_rst_n[2]),
    .cell_want     (cell_want),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata[NUM_CLASSES-1:0]),
    .queue_ready   (queue_ready),
    .queue_head    (queue_head),
    .dequeue_valid (dequeue_valid),
    .dequeue_class (dequeue_class),
    .dequeue_cell  (dequeue_cell),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .read_valid    (ingress_read_valid),
    .read_row      (ingress_read_row),
    .read_data     (ingress_read_data),
    .cell_valid    (cell_valid),
    .cell_last     (cell_last),
    .cell_class    (cell_class),
    .cell_data     (cell_data)
  );

  // upstream
  llr_upstream_buffer u_upstream_buffer (
    .clk          (clk),
    .rst_n        (region_rst_n[3]),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .up_last      (up_last),
    .up_commit    (up_commit),
    .up_discard   (up_discard),
    .up_drop      (up_drop),
    .cell_waiting (cell_waiting),
    .cell_head    (cell_head),
    .cell_start   (cell_start),
    .cell_free    (cell_free),
    .read_valid   (up_read_valid),
    .read_row     (up_read_row),
    .read_data    (up_read_data)
  );

  llr_upstream_arbiter u_upstream_arbiter (
    .clk          (clk),
    .rst_n        (region_rst_n[1]),
    .cell_waiting (cell_waiting),
    .cell_head    (cell_head),
    .cell_start   (cell_start),
    .cell_free    (cell_free),
    .read_valid   (up_read_valid),
    .read_row     (up_read_row),
    .read_data    (up_read_data),
    .up_out_valid (up_out_valid),
    .up_out_ready (up_out_ready),
    .up_out_data  (up_out_data),
    .up_out_port  (up_out_port),
    .up_out_last  (up_out_last)
  );

  // counters
  llr_counters u_counters (
    .clk         (clk),
    .rst_n       (region_rst_n[3]),
    .port_event  (port_event),
    .hub_drop    (hub_drop),
    .up_drop     (up_drop),
    .clear_one   (clear_one),
    .clear_index (clear_index),
    .clear_port  (clear_port),
    .clear_drops (clear_drops),
    .read_index  (counter_index),
    .read_data   (counter_data)
  );

  // register access
  llr_axil_slave u_axil_slave (
    .clk            (slave_clk),
    .rst_n          (slave_rst_n),
    .clear_n        (slave_clear_n),
    .core_seen_n    (core_seen_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .phase_toggle   (phase_toggle),
    .request_done   (request_done),
    .request_rdata  (request_rdata)
  );

  llr_cfg_bridge u_cfg_bridge (
    .clk           (clk),
    .rst_n         (region_rst_n[4]),
    .clear_n       (clear_n),
    .slave_seen_n  (slave_seen_n),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_wstrb (request_wstrb),
    .phase_toggle  (phase_toggle),
    .request_done  (request_done),
    .request_rdata (request_rdata),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data)
  );

  llr_regfile u_regfile (
    .clk            (clk),
    .rst_n          (region_rst_n[4]),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .hub_port_ready (hub_in_port_ready),
    .clear_one      (clear_one),
    .clear_index    (clear_index),
    .clear_port     (clear_port),
    .clear_drops    (clear_drops),
    .counter_index  (counter_index),
    .counter_data   (counter_data),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .cfg_rdata      (cfg_rdata)
  );

  // partitions
  llr_port u_port_0 (
    .core_clk        (clk),
    .core_rst_n      (port_rst_n[0]),
    .rx_clk          (rx_clk_0),
    .rx_rst_n        (rx_rst_n_0),
    .rx_data         (rx_data_0),
    .tx_clk          (tx_clk_0),
    .tx_data         (tx_data_0),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[0]),
    .scan_out        (port_scan_out[0]),
    .cell_want       (cell_want[0]),
    .cell_valid      (cell_valid[0]),
    .cell_last       (cell_last[0]),
    .cell_class      (cell_class[0]),
    .cell_data       (cell_data),
    .up_valid        (up_valid[0]),
    .up_data         (up_data[0]),
    .up_last         (up_last[0]),
    .up_commit       (up_commit[0]),
    .up_discard      (up_discard[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_read        (cfg_read[0]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0]),
    .event_sent      (port_event[0]),
    .event_resent    (port_event[1]),
    .event_expired   (port_event[2]),
    .event_crc_error (port_event[3]),
    .event_nack      (port_event[4]),
    .event_ack       (port_event[5]),
    .event_sync      (port_event[6]),
    .event_up_cell   (port_event[7])
  );

  llr_port u_port_1 (
    .core_clk        (clk),
    .core_rst_n      (port_rst_n[1]),
    .rx_clk          (rx_clk_1),
    .rx_rst_n        (rx_rst_n_1),
    .rx_data         (rx_data_1),
    .tx_clk          (tx_clk_1),
    .tx_data         (tx_data_1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[1]),
    .scan_out        (port_scan_out[1]),
    .cell_want       (cell_want[1]),
    .cell_valid      (cell_valid[1]),
    .cell_last       (cell_last[1]),
    .cell_class      (cell_class[1]),
    .cell_data       (cell_data),
    .up_valid        (up_valid[1]),
    .up_data         (up_data[1]),
    .up_last         (up_last[1]),
    .up_commit       (up_commit[1]),
    .up_discard      (up_discard[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_read        (cfg_read[1]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[1]),
    .event_sent      (port_event[8]),
    .event_resent    (port_event[9]),
    .event_expired   (port_event[10]),
    .event_crc_error (port_event[11]),
    .event_nack      (port_event[12]),
    .event_ack       (port_event[13]),
    .event_sync      (port_event[14]),
    .event_up_cell   (port_event[15])
  );

  llr_port u_port_2 (
    .core_clk        (clk),
    .core_rst_n      (port_rst_n[2]),
    .rx_clk          (rx_clk_2),
    .rx_rst_n        (rx_rst_n_2),
    .rx_data         (rx_data_2),
    .tx_clk          (tx_clk_2),
    .tx_data         (tx_data_2),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[2]),
    .scan_out        (port_scan_out[2]),
    .cell_want       (cell_want[2]),
    .cell_valid      (cell_valid[2]),
    .cell_last       (cell_last[2]),
    .cell_class      (cell_class[2]),
    .cell_data       (cell_data),
    .up_valid        (up_valid[2]),
    .up_data         (up_data[2]),
    .up_last         (up_last[2]),
    .up_commit       (up_commit[2]),
    .up_discard      (up_discard[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_read        (cfg_read[2]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[2]),
    .event_sent      (port_event[16]),
    .event_resent    (port_event[17]),
    .event_expired   (port_event[18]),
    .event_crc_error (port_event[19]),
    .event_nack      (port_event[20]),
    .event_ack       (port_event[21]),
    .event_sync      (port_event[22]),
    .event_up_cell   (port_event[23])
  );

  llr_port u_port_3 (
    .core_clk        (clk),
    .core_rst_n      (port_rst_n[3]),
    .rx_clk          (rx_clk_3),
    .rx_rst_n        (rx_rst_n_3),
    .rx_data         (rx_data_3),
    .tx_clk          (tx_clk_3),
    .tx_data         (tx_data_3),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[3]),
    .scan_out        (port_scan_out[3]),
    .cell_want       (cell_want[3]),
    .cell_valid      (cell_valid[3]),
    .cell_last       (cell_last[3]),
    .cell_class      (cell_class[3]),
    .cell_data       (cell_data),
    .up_valid        (up_valid[3]),
    .up_data         (up_data[3]),
    .up_last         (up_last[3]),
    .up_commit       (up_commit[3]),
    .up_discard      (up_discard[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_read        (cfg_read[3]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[3]),
    .event_sent      (port_event[24]),
    .event_resent    (port_event[25]),
    .event_expired   (port_event[26]),
    .event_crc_error (port_event[27]),
    .event_nack      (port_event[28]),
    .event_ack       (port_event[29]),
    .event_sync      (port_event[30]),
    .event_up_cell   (port_event[31])
  );

endmodule
