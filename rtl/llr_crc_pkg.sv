package llr_crc_pkg;

  // crc-32 of ieee 802.3, reflected form: bit 0 of the data goes in first
  parameter logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  parameter logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ CRC_POLY_REFLECTED) : (next >> 1);
    end
    return next;
  endfunction

  // four bytes, bits [7:0] first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      next = crc32_byte(next, data[8*byte_index +: 8]);
    end
    return next;
  endfunction

endpackage
