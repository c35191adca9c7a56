// Integrated clock gate, the kit's latch-based cell with a scan override.
module kr_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open while the domain is in reset, so that gated registers see clock edges
  // during reset and a reset that was already low at power-up still clears them
  logic gate_open;

  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(gate_open),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
