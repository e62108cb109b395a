module llr_test_control (
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out,
  output logic [1:0] port_scan_in [4],
  input  logic [1:0] port_scan_out [4]
);

  // chains 0 and 1 are stitched through the top's flops by the layout flow
  assign scan_out[1:0] = 2'b00;

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign port_scan_in[port]          = scan_in[2 + 2 * port +: 2];
    assign scan_out[2 + 2 * port +: 2] = port_scan_out[port];
  end

endmodule
