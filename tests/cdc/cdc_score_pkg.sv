`timescale 1ns/1ps

package cdc_score_pkg;

  localparam int LANES = 4;
  localparam int CLASS_SLOTS = 16;
  localparam int LATENCY_LIMIT = 20;

  typedef logic [255:0] payload_t;

  typedef struct {
    payload_t payload;
    bit       in_reset;
    bit       free;
    bit       cut;
    bit       core_reset;
  } up_entry_t;

  // traffic offered, in order: hub cells written by the hub driver, received
  // cells by each far end; readers keep their own positions
  payload_t  hub_log[LANES][CLASS_SLOTS][$];
  up_entry_t up_log[LANES][$];

  int unsigned errors;
  real core_rise;

  // core resets in mid-traffic, written by the harness: cells that the hub
  // handed over before a reset, up to hub_lossy_end, may be lost; the port
  // ignores every NACK until the quiet time ends and its class has restarted
  int unsigned core_resets = 0;
  bit          core_in_reset = 0;
  bit          core_reset_stops = 0;
  real         core_reset_end = 0.0;
  real         quiet_end = 0.0;
  int unsigned hub_lossy_end[LANES][CLASS_SLOTS] = '{default: '{default: 0}};

  // figures
  int unsigned hub_cells_taken;
  int unsigned hub_cells_dropped[LANES];
  int unsigned hub_cells_delivered[LANES];
  int unsigned up_cells_seen[LANES];
  int unsigned up_cells_sent[LANES];
  int unsigned nacks_sent[LANES];
  int unsigned resends_seen[LANES];
  int unsigned tx_cells_seen[LANES];
  int unsigned far_drops[LANES];
  int unsigned up_in_reset_lost[LANES];
  int unsigned up_free_lost[LANES];
  int unsigned up_free_taken[LANES];
  int unsigned lane_resets_done[LANES];
  int unsigned first_cycle_cells[LANES];
  int unsigned hub_reset_lost[LANES];
  int unsigned up_core_lost[LANES];
  int unsigned core_first_cells[LANES];
  int unsigned in_reset_cells[LANES];
  int unsigned latency_free_samples[LANES];
  int unsigned latency_busy_samples[LANES];
  real latency_free_max[LANES];
  real latency_busy_max[LANES];

  function automatic void report_error(string message);
    errors++;
    if (errors <= 30) begin
      $display("CDC ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // crc-32 of ieee 802.3, reflected, as zlib computes it
  function automatic logic [31:0] crc32(input logic [7:0] bytes[], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic int seq_diff(input int a, input int b);
    return (a - b) & 63;
  endfunction

endpackage
