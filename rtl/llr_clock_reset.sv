module llr_clock_reset (
  input  logic core_clk_pin,
  input  logic axil_clk_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n_pin,
  input  logic axil_rst_n_pin,
  output logic core_clk,
  output logic axil_clk,
  output logic [4:0] region_rst_n,
  output logic [3:0] port_rst_n,
  output logic core_clear_n,
  output logic slave_seen_n,
  output logic axil_rst_n,
  output logic axil_clear_n,
  output logic core_seen_n
);

  // clock roots
  llr_clock_mux u_core_clock_mux (
    .func_clk    (core_clk_pin),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clk)
  );

  llr_clock_mux u_axil_clock_mux (
    .func_clk    (axil_clk_pin),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (axil_clk)
  );

  // core domain
  logic core_rst_n;

  llr_reset_sync #(.SYNC_ASSERT(1'b0)) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // released core reset, one copy a region of the top and one a partition
  // each copy drives one part of the die so that no reset net spans it, and
  // the partition copies sit by their core_rst_n pins. all copies release on
  // the same edge, one cycle after the synchronizer, and shift mode holds them
  // inactive as the synchronizer does
  logic [4:0] region_reset;
  logic [3:0] port_reset;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      region_reset <= '0;
      port_reset   <= '0;
    end else begin
      region_reset <= '1;
      port_reset   <= '1;
    end
  end

  assign region_rst_n = region_reset | {5{scan_mode}};
  assign port_rst_n   = port_reset | {4{scan_mode}};

  // clears the core flops that the slave samples
  llr_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_clear_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (core_clear_n)
  );

  // the bridge sees a slave reset one axil cycle before the slave clears its request
  llr_reset_sync #(.SYNC_ASSERT(1'b1)) u_slave_seen_sync (
    .clk       (core_clk),
    .rst_n_in  (axil_rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (slave_seen_n)
  );

  // axil domain
  llr_reset_sync #(.SYNC_ASSERT(1'b0)) u_axil_reset_sync (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (axil_rst_n)
  );

  // clears the slave flops that the core samples
  llr_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_clear_sync (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (axil_clear_n)
  );

  // core reset as seen by the slave, for its ready outputs
  llr_reset_sync #(.SYNC_ASSERT(1'b0)) u_core_seen_sync (
    .clk       (axil_clk),
    .rst_n_in  (core_rst_n_pin),
    .scan_mode (scan_mode),
    .rst_n_out (core_seen_n)
  );

endmodule
