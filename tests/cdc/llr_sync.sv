`timescale 1ns/1ps

module llr_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] stage1;

  // each bit gets its own delay, so a change of several bits can split
  // across two destination edges
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    cdc_inject_bit u_inject (
      .source  (d[i]),
      .delayed (arrived[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
    end else begin
      stage1 <= arrived;
      q      <= stage1;
    end
  end

  // launching and sampling clock of each transition, so that the harness can
  // tell that every expected crossing goes through a synchronizer
  int destination = cdc_inject_pkg::NO_CLOCK;

  always @(posedge clk) begin
    if (cdc_inject_pkg::clock_at($realtime) != cdc_inject_pkg::NO_CLOCK) begin
      destination = cdc_inject_pkg::clock_at($realtime);
    end
  end

  always @(d) begin
    cdc_inject_pkg::crossings[cdc_inject_pkg::clock_at($realtime)][destination]++;
  end

  // edges at which the first stage took an older value than the wire held
  always @(posedge clk) begin
    if (rst_n && arrived != d) begin
      cdc_inject_pkg::late_samples++;
    end
  end

endmodule
