module llr_cell_intake
  import llr_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     cell_valid,
  input  logic                                     cell_last,
  input  logic [CLASS_BITS-1:0]                    cell_class,
  input  logic [127:0]                             cell_data,
  output logic [NUM_CLASSES-1:0]                   cell_want,

  input  logic [SLOT_BITS-1:0]                     free_chunks,
  input  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]     class_base,
  input  logic [NUM_CLASSES-1:0]                   class_restart,
  input  logic [NUM_CLASSES-1:0]                   ring_room,
  output logic                                     allocate,
  input  logic [NUM_CLASSES-1:0]                   allocate_ok,
  input  logic [NUM_CLASSES-1:0][SLOT_BITS-1:0]    allocate_slot,
  output logic [CLASS_INDEX_BITS-1:0]              allocate_class,
  output logic [NUM_CLASSES-1:0][SEQ_BITS-1:0]     allocate_seq,

  output logic                                     write_request,
  output logic [7:0]                               write_row,
  output logic [127:0]                             write_data,
  input  logic                                     write_grant,

  input  logic                                     start_new,
  input  logic [CLASS_INDEX_BITS-1:0]              start_class,
  output logic [NUM_CLASSES-1:0]                   pool_nonempty
);

  // a class keeps up to POOL_WANT cells waiting and takes one more that the
  // top may have started on a stale want bit; within its window it may run
  // ahead of base by at most ALLOCATE_LIMIT
  localparam int COUNT_BITS = 3;
  localparam logic [COUNT_BITS:0] POOL_WANT = (COUNT_BITS+1)'(4);
  localparam logic [COUNT_BITS:0] POOL_LIMIT = (COUNT_BITS+1)'(5);
  localparam logic [SEQ_BITS-1:0] ALLOCATE_LIMIT = SEQ_BITS'(WINDOW + 4);

  // all classes together keep fewer than TOTAL_WANT cells waiting, so that
  // with one more on a stale want bit at most 15 wait; with 48 live cells the
  // rings then hold at most (48 + 15 + 8 x 6) / 4 + 2 = 29 chunks, and two
  // stay free for the next cell of any class
  localparam int TOTAL_BITS = COUNT_BITS + $clog2(NUM_CLASSES + 1) + 1;
  localparam logic [TOTAL_BITS-1:0] TOTAL_WANT = TOTAL_BITS'(14);

  // pin registers
  logic                  pin_valid;
  logic                  pin_last;
  logic [CLASS_BITS-1:0] pin_class;
  logic [127:0]          pin_data;
  logic                  pin_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last  <= 1'b0;
      pin_class <= '0;
      pin_data  <= '0;
    end else begin
      pin_valid <= cell_valid;
      if (cell_valid) begin
        pin_last  <= cell_last;
        pin_class <= cell_class;
        pin_data  <= cell_data;
      end
    end
  end

  // cell in the intake
  logic                        cell_active;
  logic [SLOT_BITS-1:0]        cell_slot;
  logic [CLASS_INDEX_BITS-1:0] cell_class_index;
  logic                        first_beat;
  logic                        class_ok;
  logic [CLASS_INDEX_BITS-1:0] pin_class_index;

  logic [NUM_CLASSES-1:0][COUNT_BITS-1:0] pool_count;

  logic                 class_allowed;
  logic                 class_slot_ok;
  logic [SLOT_BITS-1:0] class_slot;

  // a class may take a cell when it is below both limits; the flags are a
  // cycle old, which never admits a cell wrongly: base only grows, a start
  // only shrinks a pool, and an allocation clears its class's flag
  logic [NUM_CLASSES-1:0] allowed;

  // sequence of the next cell allocated in each class; a start adds one to
  // next and takes one from the pool, so only an allocation moves it
  logic [NUM_CLASSES-1:0][SEQ_BITS-1:0] allocated_seq;

  assign first_beat      = pin_valid && !pin_last;
  assign class_ok        = pin_class < CLASS_BITS'(NUM_CLASSES);
  assign pin_class_index = CLASS_INDEX_BITS'(pin_class);

  always_comb begin
    class_allowed = 1'b0;
    class_slot_ok = 1'b0;
    class_slot    = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (pin_class == CLASS_BITS'(class_index)) begin
        class_allowed = allowed[class_index];
        class_slot_ok = allocate_ok[class_index];
        class_slot    = allocate_slot[class_index];
      end
    end
  end

  assign allocate       = first_beat && pin_pending && class_ok && class_allowed && class_slot_ok;
  assign allocate_class = pin_class_index;
  assign allocate_seq   = allocated_seq;

  // holding register
  // it is reloaded at the edge where the sram takes its write, which the
  // sram samples before the new value arrives
  logic         hold_valid;
  logic         hold_written;
  logic         hold_second;
  logic         hold_load;
  logic         cell_done;
  logic         beat_taken;

  assign write_request = hold_valid && !hold_written;
  assign beat_taken    = pin_pending && (allocate || !first_beat && cell_active);
  assign hold_load     = beat_taken && (!hold_valid || hold_written);
  assign cell_done     = hold_written && hold_second;

  // a cell joins its pool a fixed eight cycles after its first beat, the
  // latest its second write can take behind reads, so that cells arriving ten
  // cycles apart become ready ten cycles apart and the lane keeps its rate
  logic [2:0] ready_countdown;
  logic       second_written;
  logic       cell_ready;

  assign cell_ready = cell_active && (second_written || cell_done) && ready_countdown == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_countdown <= '0;
      second_written  <= 1'b0;
    end else begin
      if (allocate) begin
        ready_countdown <= 3'd6;
        second_written  <= 1'b0;
      end else begin
        if (ready_countdown != 3'd0) begin
          ready_countdown <= ready_countdown - 3'd1;
        end
        if (cell_done) begin
          second_written <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_pending  <= 1'b0;
      hold_valid   <= 1'b0;
      hold_written <= 1'b0;
      hold_second  <= 1'b0;
      write_row    <= '0;
      write_data   <= '0;
    end else begin
      if (cell_valid) begin
        pin_pending <= 1'b1;
      end else if (hold_load || !(allocate || !first_beat && cell_active)) begin
        pin_pending <= 1'b0;
      end

      hold_written <= write_request && write_grant;
      if (hold_load) begin
        hold_valid  <= 1'b1;
        hold_second <= pin_last;
        write_row   <= {allocate ? class_slot : cell_slot, pin_last};
        write_data  <= pin_data;
      end else if (hold_written) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_active      <= 1'b0;
      cell_slot        <= '0;
      cell_class_index <= '0;
    end else begin
      if (pin_valid && first_beat && pin_pending) begin
        cell_active      <= allocate;
        cell_slot        <= class_slot;
        cell_class_index <= pin_class_index;
      end else if (cell_ready) begin
        cell_active <= 1'b0;
      end
    end
  end

  // pools: the cells waiting in a class hold the sequences from next on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_count    <= '0;
      allocated_seq <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (allocate && pin_class_index == CLASS_INDEX_BITS'(class_index)) begin
          allocated_seq[class_index] <= allocated_seq[class_index] + SEQ_BITS'(1);
        end
      end
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        pool_count[class_index] <= pool_count[class_index]
                                   + COUNT_BITS'(cell_ready && cell_class_index == CLASS_INDEX_BITS'(class_index))
                                   - COUNT_BITS'(start_new && start_class == CLASS_INDEX_BITS'(class_index));
      end
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      pool_nonempty[class_index] = pool_count[class_index] != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        logic [COUNT_BITS:0] held;
        held = (COUNT_BITS+1)'(pool_count[class_index])
               + (COUNT_BITS+1)'(cell_active && cell_class_index == CLASS_INDEX_BITS'(class_index));
        allowed[class_index] <= SEQ_BITS'(allocated_seq[class_index] - class_base[class_index]) < ALLOCATE_LIMIT
                                && held < POOL_LIMIT
                                && !(allocate && pin_class_index == CLASS_INDEX_BITS'(class_index));
      end
    end
  end

  // want
  // a class counts a first beat in the pin register as allocated, and the
  // port keeps a second chunk free, so that a cell picked on a stale bit still
  // fits; a class asks only for cells that its window lets it send, and one
  // in restart only for the cell that lets its restart sync go, so that
  // waiting cells never sit behind a closed window or a restart
  logic [TOTAL_BITS-1:0] total_held;

  always_comb begin
    total_held = TOTAL_BITS'(cell_active) + TOTAL_BITS'(first_beat && pin_pending);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      total_held = total_held + TOTAL_BITS'(pool_count[class_index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_want <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        logic [COUNT_BITS:0] held;
        logic                pin_beat;
        logic [SEQ_BITS-1:0] span;
        pin_beat = first_beat && pin_pending && pin_class == CLASS_BITS'(class_index);
        held     = (COUNT_BITS+1)'(pool_count[class_index])
                   + (COUNT_BITS+1)'(cell_active && cell_class_index == CLASS_INDEX_BITS'(class_index))
                   + (COUNT_BITS+1)'(pin_beat);
        span     = allocated_seq[class_index] + SEQ_BITS'(pin_beat) - class_base[class_index];
        cell_want[class_index] <= (class_restart[class_index] ? held == '0 : held < POOL_WANT)
                                  && span < SEQ_BITS'(WINDOW) && total_held < TOTAL_WANT
                                  && free_chunks >= SLOT_BITS'(2) && ring_room[class_index];
      end
    end
  end

endmodule
