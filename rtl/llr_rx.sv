module llr_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [9:0]  rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        hdr_valid,
  output logic [3:0]  hdr_ack_a_class,
  output logic [5:0]  hdr_ack_a_seq,
  output logic [3:0]  hdr_ack_b_class,
  output logic [5:0]  hdr_ack_b_seq,
  output logic [3:0]  hdr_nack_class,
  output logic [5:0]  hdr_nack_seq,
  output logic        hdr_restart_echo,
  output logic        hdr_payload,
  output logic        cell_end,
  output logic        cell_good,
  output logic        up_valid,
  output logic [63:0] up_data,
  output logic        up_last,
  output logic        up_commit,
  output logic        up_discard,
  output logic        event_crc_error,
  output logic        event_up_cell
);

  logic        lane_clk;
  logic        lane_rst_n_core;
  logic        fifo_rst_n_core;
  logic        fifo_rst_n_lane;
  logic        lane_clear_n;
  logic        lane_clear_shift_n;
  logic        fifo_full;
  logic        write_enable;
  logic [9:0]  write_entry;
  logic        entry_valid;
  logic [9:0]  entry;
  logic [31:0] header;

  // lane clock
  llr_clock_mux u_lane_clock_mux (
    .func_clk    (rx_clk),
    .test_clk    (core_clk),
    .select_test (scan_mode),
    .clk_out     (lane_clk)
  );

  // fifo reset
  // the lane reset reaches the read side through a core_clk edge, because
  // the core logic behind it keeps running
  // the write side is cleared from the read side's reset, so the read side
  // never sees the write pointer jump, and the write side restarts only once
  // both resets are released
  llr_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_lane_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n_core)
  );

  assign fifo_rst_n_core = core_rst_n & lane_rst_n_core;

  // the lane side is cleared with the read side but released one core cycle
  // later from a core_clk register, so that the release into rx_clk starts at
  // a flop and not at the partition pin, whose budget leaves no room for the
  // crossing bound
  always_ff @(posedge core_clk or negedge fifo_rst_n_core) begin
    if (!fifo_rst_n_core) begin
      lane_clear_n <= 1'b0;
    end else begin
      lane_clear_n <= 1'b1;
    end
  end

  // lane_clear_n is on a scan chain, so shift mode keeps its data off the
  // synchronizer's clear
  assign lane_clear_shift_n = lane_clear_n | scan_mode;

  llr_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_lane_reset (
    .clk       (lane_clk),
    .rst_n_in  (lane_clear_shift_n),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_rst_n_lane)
  );

  // lane side
  llr_rx_capture u_capture (
    .lane_clk     (lane_clk),
    .lane_rst_n   (fifo_rst_n_lane),
    .rx_data      (rx_data),
    .fifo_full    (fifo_full),
    .write_enable (write_enable),
    .write_entry  (write_entry)
  );

  llr_rx_fifo #(
    .WIDTH        (10),
    .ADDRESS_BITS (4)
  ) u_fifo (
    .write_clk    (lane_clk),
    .write_rst_n  (fifo_rst_n_lane),
    .write_enable (write_enable),
    .write_data   (write_entry),
    .full         (fifo_full),
    .read_clk     (core_clk),
    .read_rst_n   (fifo_rst_n_core),
    .read_valid   (entry_valid),
    .read_data    (entry)
  );

  // core side
  llr_rx_framer u_framer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lane_reset      (!lane_rst_n_core),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .hdr_valid       (hdr_valid),
    .header          (header),
    .cell_end        (cell_end),
    .cell_good       (cell_good),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .up_last         (up_last),
    .up_commit       (up_commit),
    .up_discard      (up_discard),
    .event_crc_error (event_crc_error),
    .event_up_cell   (event_up_cell)
  );

  // header fields
  assign hdr_ack_a_class  = header[3:0];
  assign hdr_ack_a_seq    = header[9:4];
  assign hdr_ack_b_class  = header[13:10];
  assign hdr_ack_b_seq    = header[19:14];
  assign hdr_nack_class   = header[23:20];
  assign hdr_nack_seq     = header[29:24];
  assign hdr_restart_echo = header[30];
  assign hdr_payload      = header[31];

endmodule
