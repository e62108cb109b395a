module llr_upstream_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cell_waiting,
  input  logic [3:0]  cell_head [4],
  output logic [3:0]  cell_start,
  output logic [3:0]  cell_free,

  output logic        read_valid,
  output logic [7:0]  read_row,
  input  logic [63:0] read_data,

  output logic        up_out_valid,
  input  logic        up_out_ready,
  output logic [63:0] up_out_data,
  output logic [1:0]  up_out_port,
  output logic        up_out_last
);

  logic       active;
  logic [1:0] lane;
  logic [3:0] cell_index;
  logic [1:0] beat;
  logic [1:0] last_served;
  logic       any_waiting;
  logic [1:0] next_lane;

  logic [2:0] stage_valid;
  logic [1:0] stage_lane [3];
  logic [2:0] stage_last;

  logic [66:0] entry [3];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot [5];
  logic [1:0]  held;
  logic [1:0]  in_flight;
  logic        pop;
  logic        push;

  // round robin over the lanes, starting after the lane served last
  always_comb begin
    logic [1:0] candidate;
    any_waiting = |cell_waiting;
    next_lane   = last_served;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_served + 2'(step);
      if (cell_waiting[candidate]) begin
        next_lane = candidate;
      end
    end
  end

  always_comb begin
    cell_start = '0;
    if (!active && any_waiting) begin
      cell_start[next_lane] = 1'b1;
    end
  end

  // three output entries; reads stop while three beats are held or under way
  // up_out_ready only moves the read slot and the count, never the entries,
  // so little logic follows its input delay
  assign in_flight  = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
  assign read_valid = active & ((3'(held) + 3'(in_flight)) < 3'd3);
  assign read_row   = {lane, cell_index, beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      lane        <= '0;
      cell_index        <= '0;
      beat        <= '0;
      last_served <= 2'd3;
    end else begin
      if (!active && any_waiting) begin
        active      <= 1'b1;
        lane        <= next_lane;
        cell_index        <= cell_head[next_lane];
        beat        <= '0;
        last_served <= next_lane;
      end else if (read_valid) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          active <= 1'b0;
        end
      end
    end
  end

  // read pipeline: row registers, macro access, read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
      for (int index = 0; index < 3; index++) begin
        stage_lane[index] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], read_valid};
      stage_last  <= {stage_last[1:0], beat == 2'd3};
      stage_lane[0] <= lane;
      stage_lane[1] <= stage_lane[0];
      stage_lane[2] <= stage_lane[1];
    end
  end

  // a cell's rows are freed once the macro has read the last of them
  always_comb begin
    cell_free = '0;
    if (stage_valid[1] && stage_last[1]) begin
      cell_free[stage_lane[1]] = 1'b1;
    end
  end

  // output entries
  assign push = stage_valid[2];
  assign pop  = up_out_valid & up_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        entry[slot] <= '0;
      end
      for (int group = 0; group < 5; group++) begin
        read_slot[group] <= '0;
      end
      write_slot <= '0;
      held       <= '0;
    end else begin
      if (push) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (write_slot == 2'(slot)) begin
            entry[slot] <= {stage_lane[2], stage_last[2], read_data};
          end
        end
        write_slot        <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        for (int group = 0; group < 5; group++) begin
          read_slot[group] <= (read_slot[group] == 2'd2) ? 2'd0 : read_slot[group] + 2'd1;
        end
      end
      held <= held + 2'(push) - 2'(pop);
    end
  end

  // the read slot is kept in five equal copies, one per 16 output bits and
  // one for port and last, so no select net fans out to the whole bus ahead
  // of the output budget
  assign up_out_valid = (held != 2'd0);

  // slot 3 never occurs and reads entry 2, so the select is defined everywhere
  for (genvar group = 0; group < 4; group++) begin : g_output_group
    assign up_out_data[16*group +: 16] = (read_slot[group] == 2'd0) ? entry[0][16*group +: 16] :
                                         (read_slot[group] == 2'd1) ? entry[1][16*group +: 16] :
                                                                      entry[2][16*group +: 16];
  end

  assign {up_out_port, up_out_last} = (read_slot[4] == 2'd0) ? entry[0][66:64] :
                                      (read_slot[4] == 2'd1) ? entry[1][66:64] :
                                                               entry[2][66:64];

endmodule
