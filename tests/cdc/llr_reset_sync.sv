`timescale 1ns/1ps

module llr_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic arrived;
  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    cdc_inject_bit u_inject (
      .source  (rst_n_in),
      .delayed (arrived)
    );

    always_ff @(posedge clk) begin
      stage1 <= arrived;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    cdc_inject_bit #(
      .ASSERT_AT_ONCE (1'b1)
    ) u_inject (
      .source  (rst_n_in),
      .delayed (arrived)
    );

    always_ff @(posedge clk or negedge arrived) begin
      if (!arrived) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  always @(posedge clk) begin
    if (arrived != rst_n_in) begin
      cdc_inject_pkg::late_samples++;
    end
  end

  assign rst_n_out = stage2 | scan_mode;

endmodule
