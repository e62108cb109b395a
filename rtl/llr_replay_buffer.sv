module llr_replay_buffer
  import llr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          format_read,
  input  logic [7:0]    format_row,
  input  logic          prefetch_read,
  input  logic [7:0]    prefetch_row,
  output logic          prefetch_grant,
  input  logic          write_request,
  input  logic [7:0]    write_row,
  input  logic [127:0]  write_data,
  output logic          write_grant,

  output logic [127:0]  read_data,
  output logic [127:0]  buffer_data,
  output logic          buffer_captured
);

  localparam int BANKS = 4;

  // port arbitration: formatter reads, then the prefetch, then the write
  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;
  logic       format_issued_q;
  logic       prefetch_issued_q;
  logic       format_capture_q;
  logic       prefetch_capture_q;

  assign prefetch_grant = prefetch_read && !format_read;
  assign write_grant    = write_request && !format_read && !prefetch_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q           <= 1'b0;
      write_q            <= 1'b0;
      address_q          <= '0;
      format_issued_q    <= 1'b0;
      prefetch_issued_q  <= 1'b0;
      format_capture_q   <= 1'b0;
      prefetch_capture_q <= 1'b0;
    end else begin
      enable_q           <= format_read || prefetch_read || write_request;
      write_q            <= write_grant;
      format_issued_q    <= format_read;
      prefetch_issued_q  <= prefetch_grant;
      format_capture_q   <= format_issued_q;
      prefetch_capture_q <= prefetch_issued_q;
      if (format_read) begin
        address_q <= format_row;
      end else if (prefetch_read) begin
        address_q <= prefetch_row;
      end else begin
        address_q <= write_row;
      end
    end
  end

  assign buffer_captured = prefetch_capture_q;

  // banks
  logic [127:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    llr_sram_1p u_sram (
      .clk    (clk),
      .enable (enable_q),
      .write  (write_q),
      .addr   (address_q),
      .wdata  (write_data[32*bank +: 32]),
      .rdata  (bank_data[32*bank +: 32])
    );
  end

  // read registers
  // the sram output leaves no time for a load mux, so both registers sit on
  // gated clocks whose enables are registers
  logic format_clk;
  logic buffer_clk;

  llr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (format_capture_q),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  llr_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (prefetch_capture_q),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge format_clk) begin
    read_data <= bank_data;
  end

  always_ff @(posedge buffer_clk) begin
    buffer_data <= bank_data;
  end

endmodule
