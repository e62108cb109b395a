// behavioural stand-in of the port partition for the top's unit tests
module llr_port
  import llr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [9:0]             rx_data,
  output logic                   tx_clk,
  output logic [35:0]            tx_data,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,
  output logic [NUM_CLASSES-1:0] cell_want,
  input  logic                   cell_valid,
  input  logic                   cell_last,
  input  logic [3:0]             cell_class,
  input  logic [127:0]           cell_data,
  output logic                   up_valid,
  output logic [63:0]            up_data,
  output logic                   up_last,
  output logic                   up_commit,
  output logic                   up_discard,
  input  logic                   cfg_write,
  input  logic                   cfg_read,
  input  logic [5:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic                   event_sent,
  output logic                   event_resent,
  output logic                   event_expired,
  output logic                   event_crc_error,
  output logic                   event_nack,
  output logic                   event_ack,
  output logic                   event_sync,
  output logic                   event_up_cell
);

  // set by the testbench through hierarchical names
  logic [NUM_CLASSES-1:0] want_mask = '0;
  logic [7:0]             event_drive = '0;

  // cells received: data of both beats, class, and the cycle of the first beat
  logic [255:0] received_data [1024];
  logic [3:0]   received_class [1024];
  longint       received_cycle [1024];
  int           received_count = 0;
  int           protocol_errors = 0;
  longint       cycle = 0;
  logic [127:0] first_beat;
  logic [NUM_CLASSES-1:0] want_history [16384];
  logic [13:0]            history_index;

  assign history_index = cycle[13:0];
  logic         in_cell = 1'b0;

  // upstream requests: cells queued by the testbench, sent with a fixed beat gap
  logic [255:0] up_queue_data [64];
  logic         up_queue_commit [64];
  int           up_queue_count = 0;
  int           up_sent = 0;
  int           up_gap = 8;
  int           up_beat = 0;
  int           up_wait = 0;
  int           up_end_wait = 0;

  // port registers
  logic [31:0] registers [32];
  logic        read_q;
  logic [4:0]  read_addr_q;
  int          cfg_writes = 0;
  int          cfg_reads = 0;

  assign tx_clk   = ~core_clk;
  assign tx_data  = '0;
  assign scan_out = scan_in;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_want       <= '0;
      event_sent      <= 1'b0;
      event_resent    <= 1'b0;
      event_expired   <= 1'b0;
      event_crc_error <= 1'b0;
      event_nack      <= 1'b0;
      event_ack       <= 1'b0;
      event_sync      <= 1'b0;
      event_up_cell   <= 1'b0;
      read_q          <= 1'b0;
      read_addr_q     <= '0;
      cfg_rdata       <= '0;
      up_valid        <= 1'b0;
      up_data         <= '0;
      up_last         <= 1'b0;
      up_commit       <= 1'b0;
      up_discard      <= 1'b0;
      for (int index = 0; index < 32; index++) registers[index] <= 32'h0;
    end else begin
      cycle <= cycle + 1;
      cell_want <= want_mask;
      want_history[history_index] <= cell_want;
      {event_up_cell, event_sync, event_ack, event_nack, event_crc_error, event_expired, event_resent, event_sent} <= event_drive;

      // cell bus
      if (cell_valid) begin
        if (!cell_last) begin
          if (in_cell) protocol_errors <= protocol_errors + 1;
          in_cell <= 1'b1;
          first_beat <= cell_data;
          received_cycle[received_count] <= cycle;
        end else begin
          if (!in_cell) protocol_errors <= protocol_errors + 1;
          in_cell <= 1'b0;
          received_data[received_count] <= {cell_data, first_beat};
          received_class[received_count] <= cell_class;
          received_count <= received_count + 1;
        end
      end else if (in_cell) begin
        protocol_errors <= protocol_errors + 1;
        in_cell <= 1'b0;
      end

      // register access, read data two cycles after cfg_read at the pins
      read_q      <= cfg_read;
      read_addr_q <= cfg_addr[4:0];
      if (read_q) begin
        cfg_rdata <= registers[read_addr_q];
      end
      if (cfg_write) begin
        registers[cfg_addr[4:0]] <= cfg_wdata;
        cfg_writes <= cfg_writes + 1;
      end
      if (cfg_read) cfg_reads <= cfg_reads + 1;

      // upstream beats
      up_valid   <= 1'b0;
      up_last    <= 1'b0;
      up_commit  <= 1'b0;
      up_discard <= 1'b0;
      if (up_end_wait > 0) begin
        if (up_end_wait == 1) begin
          up_commit  <= up_queue_commit[up_sent];
          up_discard <= !up_queue_commit[up_sent];
          up_sent    <= up_sent + 1;
          up_wait    <= up_gap;
        end
        up_end_wait <= up_end_wait - 1;
      end else if (up_wait > 0) begin
        up_wait <= up_wait - 1;
      end else if (up_sent < up_queue_count) begin
        up_valid <= 1'b1;
        up_data  <= up_queue_data[up_sent][64*up_beat +: 64];
        up_last  <= (up_beat == 3);
        if (up_beat == 3) begin
          up_beat     <= 0;
          up_end_wait <= 4;
        end else begin
          up_beat <= up_beat + 1;
          up_wait <= up_gap - 1;
        end
      end
    end
  end

endmodule
