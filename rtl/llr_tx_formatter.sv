module llr_tx_formatter
  import llr_pkg::*;
  import llr_crc_pkg::*;
#(
  parameter int CLASS_INDEX_BITS = 3
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   start_valid,
  input  logic                                   start_resend,
  input  logic                                   start_sync,
  input  logic                                   start_restart,
  input  logic [SEQ_BITS-1:0]                    start_oldest,
  input  logic [CLASS_INDEX_BITS-1:0]            start_class,
  input  logic [SEQ_BITS-1:0]                    start_seq,
  input  logic [SLOT_BITS-1:0]                   start_slot,

  input  logic                                   buffer_valid,
  input  logic [SLOT_BITS-1:0]                   buffer_slot,
  output logic                                   buffer_busy,
  output logic                                   format_read,
  output logic [7:0]                             format_row,
  output logic                                   formatter_hold,
  output logic [SLOT_BITS-1:0]                   formatter_slot,
  input  logic [127:0]                           read_data,
  input  logic [127:0]                           buffer_data,

  output logic [35:0]                            tx_data
);

  localparam int PHASES = 13;

  // phase k is set in cycle start + k
  logic [PHASES-1:0] phase;
  logic [PHASES-1:1] phase_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_later <= '0;
    end else begin
      phase_later <= phase[PHASES-2:0];
    end
  end

  assign phase = {phase_later, start_valid};

  // first row from the resend buffer when it holds this cell
  logic use_buffer;
  logic from_buffer;

  assign use_buffer = start_valid && start_resend && buffer_valid && buffer_slot == start_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_buffer <= 1'b0;
    end else if (start_valid) begin
      from_buffer <= use_buffer;
    end
  end

  // replay reads
  assign format_read    = start_valid && !start_sync && !use_buffer
                          || phase[4] && !start_sync;
  assign format_row     = {start_slot, phase[4]};
  assign formatter_hold = |phase[5:0] || start_valid;
  assign formatter_slot = start_slot;
  assign buffer_busy    = |phase[6:1] && from_buffer || use_buffer;

  // word register
  logic [31:0] word;
  logic        word_zero;
  logic [31:0] header;

  always_comb begin
    header        = '0;
    header[3:0]   = CLASS_BITS'(start_class);
    header[9:4]   = start_seq;
    header[10]    = start_resend;
    header[16:11] = start_oldest;
    header[17]    = start_sync;
    header[18]    = start_restart;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word      <= '0;
      word_zero <= 1'b0;
    end else begin
      if (phase[2]) begin
        word      <= header;
        word_zero <= start_sync;
      end else if (word_zero) begin
        word <= '0;
      end else begin
        for (int position = 0; position < 4; position++) begin
          if (phase[3+position]) begin
            word <= from_buffer ? buffer_data[32*position +: 32] : read_data[32*position +: 32];
          end
          if (phase[7+position]) begin
            word <= read_data[32*position +: 32];
          end
        end
      end
    end
  end

  // lane flops and crc
  // the crc step is written as one xor per bit over fixed masks, so that
  // synthesis builds balanced trees rather than the byte-serial chain
  function automatic logic [31:0] state_mask(input logic [4:0] bit_index);
    logic [31:0] mask;
    logic [31:0] column_crc;
    for (int column = 0; column < 32; column++) begin
      column_crc   = crc32_word(32'(1) << column, 32'd0);
      mask[column] = column_crc[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [31:0] data_mask(input logic [4:0] bit_index);
    logic [31:0] mask;
    logic [31:0] column_crc;
    for (int column = 0; column < 32; column++) begin
      column_crc   = crc32_word(32'd0, 32'(1) << column);
      mask[column] = column_crc[bit_index];
    end
    return mask;
  endfunction

  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_step;
  logic [31:0] crc_word;

  assign crc_base = phase[3] ? CRC_INIT : crc;
  assign crc_word = ~crc;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_crc
    localparam logic [31:0] STATE_MASK = state_mask(5'(bit_index));
    localparam logic [31:0] DATA_MASK = data_mask(5'(bit_index));
    assign crc_step[bit_index] = ^(crc_base & STATE_MASK) ^ ^(word & DATA_MASK);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc     <= CRC_INIT;
      tx_data <= '0;
    end else begin
      if (|phase[11:3]) begin
        crc <= crc_step;
      end

      if (|phase[11:3]) begin
        tx_data <= {^{phase[3], 1'b1, word}, 1'b0, phase[3], 1'b1, word};
      end else if (phase[12]) begin
        tx_data <= {^{1'b1, 1'b1, crc_word}, 1'b1, 1'b0, 1'b1, crc_word};
      end else begin
        tx_data <= '0;
      end
    end
  end

endmodule
