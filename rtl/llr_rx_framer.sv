module llr_rx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        entry_valid,
  input  logic [9:0]  entry,

  output logic        hdr_valid,
  output logic [31:0] header,
  output logic        cell_end,
  output logic        cell_good,
  output logic        up_valid,
  output logic [63:0] up_data,
  output logic        up_last,
  output logic        up_commit,
  output logic        up_discard,
  output logic        event_crc_error,
  output logic        event_up_cell
);

  import llr_crc_pkg::*;

  localparam logic [5:0] HEADER_LAST  = 6'd3;
  localparam logic [5:0] PAYLOAD_LAST = 6'd35;
  localparam logic [5:0] CELL_LAST    = 6'd39;

  logic [7:0]  entry_byte;
  logic        entry_start;
  logic        entry_abort;
  logic        take_byte;
  logic        last_byte;
  logic        crc_passed;
  logic        cut;
  logic        header_done;
  logic        payload_cell;
  logic [2:0]  beats_done;
  logic [2:0]  beat_lane;

  logic        cell_open;
  logic [5:0]  byte_index;
  logic [7:0]  header_first;
  logic [31:0] crc;
  logic        crc_match;
  logic        byte_matches;
  logic [7:0]  check_byte;

  assign entry_byte  = entry[7:0];
  assign entry_start = entry_valid & entry[8] & !lane_reset;
  assign entry_abort = entry_valid & entry[9];
  assign take_byte   = entry_valid & !entry[8] & !entry[9] & cell_open & !lane_reset;

  // a start, an abort or a lane reset ends an open cell early
  assign cut          = cell_open & (entry_start | entry_abort | lane_reset);
  assign header_done  = byte_index > HEADER_LAST;
  assign payload_cell = header[31];

  // upstream beats already sent, for a cell cut in its payload
  assign beats_done = header_done ? 3'((byte_index - 6'd4) >> 3) : 3'd0;

  // byte position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_open  <= 1'b0;
      byte_index <= '0;
    end else if (entry_start) begin
      cell_open  <= 1'b1;
      byte_index <= 6'd1;
    end else if (cut | last_byte) begin
      cell_open  <= 1'b0;
      byte_index <= '0;
    end else if (take_byte) begin
      byte_index <= byte_index + 6'd1;
    end
  end

  // header
  // byte 0 is held aside because a start can cut the previous cell, whose
  // fields must hold through its cell_end in the next cycle, and bytes 1 to
  // 3 go straight into the fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_first <= '0;
      header       <= '0;
      hdr_valid    <= 1'b0;
    end else begin
      hdr_valid <= take_byte & byte_index == HEADER_LAST;
      if (entry_start) begin
        header_first <= entry_byte;
      end
      if (take_byte & byte_index == 6'd1) begin
        header[15:0] <= {entry_byte, header_first};
      end
      if (take_byte & byte_index == 6'd2) begin
        header[23:16] <= entry_byte;
      end
      if (take_byte & byte_index == HEADER_LAST) begin
        header[31:24] <= entry_byte;
      end
    end
  end

  // crc over bytes 0 to 35, then a byte compare against the received check
  // bytes, so the last byte needs no crc update before the verdict
  always_comb begin
    case (byte_index[1:0])
      2'd0:    check_byte = ~crc[7:0];
      2'd1:    check_byte = ~crc[15:8];
      2'd2:    check_byte = ~crc[23:16];
      default: check_byte = ~crc[31:24];
    endcase
  end

  assign byte_matches = entry_byte == check_byte;
  assign last_byte    = take_byte & byte_index == CELL_LAST;
  assign crc_passed   = crc_match & byte_matches;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc       <= CRC_INIT;
      crc_match <= 1'b0;
    end else if (entry_start) begin
      crc <= crc32_byte(CRC_INIT, entry_byte);
    end else if (take_byte & byte_index <= PAYLOAD_LAST) begin
      crc <= crc32_byte(crc, entry_byte);
    end else if (take_byte) begin
      crc_match <= byte_matches & (crc_match | byte_index == 6'd36);
    end
  end

  // verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_end        <= 1'b0;
      cell_good       <= 1'b0;
      event_crc_error <= 1'b0;
    end else begin
      cell_end        <= cut & header_done | last_byte;
      cell_good       <= last_byte & crc_passed;
      event_crc_error <= cut | last_byte & !crc_passed;
    end
  end

  // upstream beats, assembled in the output register
  assign beat_lane = byte_index[2:0] ^ 3'd4;

  // byte lanes by constant selects, because a variable part-select comes
  // out of some netlist writers as a select with a negative base
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (take_byte & header_done & byte_index <= PAYLOAD_LAST & beat_lane == 3'(lane)) begin
        up_data[8*lane +: 8] <= entry_byte;
      end
    end
  end

  // a cell cut after some of its beats is discarded at once, with no
  // further beats, so the discard comes before the next cell's first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid      <= 1'b0;
      up_last       <= 1'b0;
      up_commit     <= 1'b0;
      up_discard    <= 1'b0;
      event_up_cell <= 1'b0;
    end else begin
      up_valid      <= take_byte & payload_cell & header_done & byte_index <= PAYLOAD_LAST & byte_index[2:0] == 3'd3;
      up_last       <= take_byte & payload_cell & byte_index == PAYLOAD_LAST;
      up_commit     <= last_byte & payload_cell & crc_passed;
      up_discard    <= last_byte & payload_cell & !crc_passed | cut & payload_cell & beats_done != 3'd0;
      event_up_cell <= last_byte & payload_cell & crc_passed;
    end
  end

endmodule
