module llr_ingress_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic         write_enable_q;
  logic [7:0]   write_row_q;
  logic [127:0] write_data_q;
  logic         read_enable_q;
  logic [7:0]   read_row_q;
  logic [127:0] macro_data;

  // macro inputs straight from flops
  // the read row loads every cycle, since only the read enable needs the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_row_q    <= '0;
      read_enable_q  <= 1'b0;
      read_row_q     <= '0;
    end else begin
      write_enable_q <= write_valid;
      read_enable_q  <= read_valid;
      read_row_q     <= read_row;
      if (write_valid) begin
        write_row_q <= write_row;
      end
    end
  end

  // data loads every cycle and only the enable decides the write
  always_ff @(posedge clk) begin
    write_data_q <= write_data;
  end

  // four macros side by side, 32 bits of the 128-bit row each
  llr_sram_2p u_ingress_ram_0 (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_row_q),
    .write_data   (write_data_q[31:0]),
    .read_enable  (read_enable_q),
    .read_addr    (read_row_q),
    .read_data    (macro_data[31:0])
  );

  llr_sram_2p u_ingress_ram_1 (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_row_q),
    .write_data   (write_data_q[63:32]),
    .read_enable  (read_enable_q),
    .read_addr    (read_row_q),
    .read_data    (macro_data[63:32])
  );

  llr_sram_2p u_ingress_ram_2 (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_row_q),
    .write_data   (write_data_q[95:64]),
    .read_enable  (read_enable_q),
    .read_addr    (read_row_q),
    .read_data    (macro_data[95:64])
  );

  llr_sram_2p u_ingress_ram_3 (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_row_q),
    .write_data   (write_data_q[127:96]),
    .read_enable  (read_enable_q),
    .read_addr    (read_row_q),
    .read_data    (macro_data[127:96])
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
