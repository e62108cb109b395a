module llr_upstream_buffer
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  up_valid,
  input  logic [63:0] up_data [4],
  input  logic [3:0]  up_last,
  input  logic [3:0]  up_commit,
  input  logic [3:0]  up_discard,
  output logic [3:0]  up_drop,

  output logic [3:0]  cell_waiting,
  output logic [3:0]  cell_head [4],
  input  logic [3:0]  cell_start,
  input  logic [3:0]  cell_free,

  input  logic        read_valid,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data
);

  localparam int COUNT_BITS = $clog2(UP_CELLS_PER_LANE + 1);

  logic [1:0]  write_turn;
  logic [3:0]  lane_turn;
  logic [3:0]  pending;
  logic [5:0]  pending_row [4];
  logic [63:0] hold_data [4];
  logic        write_enable_q;
  logic [7:0]  write_row_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [7:0]  read_row_q;
  logic [63:0] macro_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                  valid_q;
    logic                  commit_q;
    logic                  discard_q;
    logic [1:0]            beat_index;
    logic                  dropping;
    logic                  drop_now;
    logic [3:0]            write_tail;
    logic [3:0]            read_head;
    logic [COUNT_BITS-1:0] occupied;
    logic [COUNT_BITS-1:0] waiting;
    logic                  visible_pending;
    logic                  make_visible;
    logic                  row_pending;
    logic [5:0]            row;
    logic                  drop_event;

    // beats held at the partition boundary until the lane's write turn
    // the register follows the pins whenever it holds no unwritten beat, so
    // its enable comes from flops and not from up_valid; beats of one lane
    // must then be at least six cycles apart
    always_ff @(posedge clk) begin
      if (!valid_q && !row_pending) begin
        hold_data[lane] <= up_data[lane];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q   <= 1'b0;
        commit_q  <= 1'b0;
        discard_q <= 1'b0;
      end else begin
        valid_q   <= up_valid[lane];
        commit_q  <= up_commit[lane];
        discard_q <= up_discard[lane];
      end
    end

    // a cell is refused at its first beat when all sixteen cells are taken
    assign drop_now = (beat_index == 2'd0) ? (occupied == COUNT_BITS'(UP_CELLS_PER_LANE)) : dropping;

    // a commit becomes visible to the reader once the cell's last row is written
    assign make_visible = visible_pending & (~row_pending | (row[1:0] == 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_index      <= '0;
        dropping        <= 1'b0;
        write_tail      <= '0;
        read_head       <= '0;
        occupied        <= '0;
        waiting         <= '0;
        visible_pending <= 1'b0;
        row_pending     <= 1'b0;
        row             <= '0;
        drop_event      <= 1'b0;
      end else begin
        drop_event <= 1'b0;

        if (valid_q) begin
          beat_index <= beat_index + 2'd1;
          dropping   <= drop_now;
          if (beat_index == 2'd0 && drop_now) begin
            drop_event <= 1'b1;
          end
          if (!drop_now) begin
            row_pending <= 1'b1;
            row         <= {write_tail, beat_index};
          end
        end else if (lane_turn[lane]) begin
          row_pending <= 1'b0;
        end

        if (commit_q || discard_q) begin
          beat_index <= '0;
          dropping   <= 1'b0;
        end

        if (commit_q && !dropping) begin
          write_tail      <= write_tail + 4'd1;
          visible_pending <= 1'b1;
        end else if (make_visible) begin
          visible_pending <= 1'b0;
        end

        occupied <= occupied + COUNT_BITS'(commit_q && !dropping) - COUNT_BITS'(cell_free[lane]);
        waiting  <= waiting + COUNT_BITS'(make_visible) - COUNT_BITS'(cell_start[lane]);

        if (cell_start[lane]) begin
          read_head <= read_head + 4'd1;
        end
      end
    end

    assign pending[lane]      = row_pending;
    assign pending_row[lane]  = row;
    assign up_drop[lane]      = drop_event;
    assign cell_waiting[lane] = (waiting != '0);
    assign cell_head[lane]    = read_head;
  end

  // one write turn per lane every four cycles
  // lane_turn is write_turn one-hot; each lane gates its own hold register
  // with it, so only the beat data crosses the band to the write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn     <= '0;
      lane_turn      <= 4'b0001;
      write_enable_q <= 1'b0;
      write_row_q    <= '0;
    end else begin
      write_turn     <= write_turn + 2'd1;
      lane_turn      <= {lane_turn[2:0], lane_turn[3]};
      write_enable_q <= pending[write_turn];
      write_row_q    <= {write_turn, pending_row[write_turn]};
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= (hold_data[0] & {64{lane_turn[0]}}) | (hold_data[1] & {64{lane_turn[1]}}) |
                    (hold_data[2] & {64{lane_turn[2]}}) | (hold_data[3] & {64{lane_turn[3]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_row_q    <= '0;
    end else begin
      read_enable_q <= read_valid;
      if (read_valid) begin
        read_row_q <= read_row;
      end
    end
  end

  llr_sram_2p u_upstream_ram_0 (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_row_q),
    .write_data   (write_data_q[31:0]),
    .read_enable  (read_enable_q),
    .read_addr    (read_row_q),
    .read_data    (macro_data[31:0])
  );

  llr_sram_2p u_upstream_ram_1 (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_row_q),
    .write_data   (write_data_q[63:32]),
    .read_enable  (read_enable_q),
    .read_addr    (read_row_q),
    .read_data    (macro_data[63:32])
  );

  // the macro's clock-to-output leaves no room for logic ahead of this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
