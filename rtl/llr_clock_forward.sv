module llr_clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

  // the lane flops launch on the rising edge, so the inverted clock's rising
  // edge falls in the middle of the data eye
  sg13g2_inv_4 u_inv (
    .A (clk),
    .Y (forwarded_clk)
  );

endmodule
