module llr_up_monitor (
  input  logic        core_clk,
  input  logic        up_out_valid,
  input  logic [63:0] up_out_data,
  input  logic [1:0]  up_out_port,
  input  logic        up_out_last,
  output logic        up_out_ready
);

  import llr_tb_pkg::*;

  int beat;
  int lane;
  logic [255:0] payload;
  bit stalled;
  logic [63:0] stalled_data;
  logic [1:0] stalled_port;
  logic stalled_last;
  int reset_grace;
  logic next_ready;

  initial begin
    up_out_ready = 0;
    beat = 0;
    stalled = 0;
    reset_grace = 0;
    next_ready = 0;
  end

  function automatic void take_cell(int from, logic [255:0] data);
    int found;
    int skipped;
    found = -1;
    skipped = 0;
    for (int i = up_head[from]; i < up_tail[from]; i++)
      if (up_payload[entry_key(from, i)] === data) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("upstream cell from lane %0d that was never sent, or sent twice: %064h, next expected %064h", from, data,
                     up_count(from) ? up_payload[entry_key(from, up_head[from])] : 256'd0));
      return;
    end
    for (int i = up_head[from]; i < found; i++) if (!up_optional[entry_key(from, i)]) skipped++;
    if (skipped > 0 && up_exact)
      fail($sformatf("upstream lane %0d skipped %0d cells", from, skipped));
    up_drops[from] += skipped;
    while (up_head[from] <= found) up_pop(from);
    up_cells[from]++;
  endfunction

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      if (reset_grace > 2 && up_out_valid !== 1'b0) fail("up_out_valid is not 0 while the core is in reset");
      reset_grace++;
      beat = 0;
      stalled = 0;
    end else begin
      reset_grace = 0;
      if (up_out_valid !== 1'b0 && up_out_valid !== 1'b1) fail("up_out_valid unknown");
      if (stalled && (up_out_valid !== 1'b1 || up_out_data !== stalled_data || up_out_port !== stalled_port || up_out_last !== stalled_last))
        fail("upstream beat changed before it was taken");
      stalled = 0;
      if (up_out_valid && up_out_ready) begin
        if (beat == 0) lane = up_out_port;
        else if (up_out_port != lane) fail("up_out_port changed inside a cell");
        if (up_out_last != (beat == 3)) fail($sformatf("up_out_last wrong on beat %0d", beat));
        payload[64*beat +: 64] = up_out_data;
        beat++;
        if (beat == 4) begin
          take_cell(lane, payload);
          beat = 0;
        end
      end else if (up_out_valid) begin
        stalled = 1;
        stalled_data = up_out_data;
        stalled_port = up_out_port;
        stalled_last = up_out_last;
      end
    end
    next_ready = ($urandom % 1000) < up_ready_permille;
  end

  always @(negedge core_clk) up_out_ready = next_ready;

endmodule
