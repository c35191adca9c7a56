// Two-parallel syndrome accumulator for RS(255,247), one byte pair per cycle.
module kr_rs_syndrome (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [15:0] pair_data,
  input  logic        pair_first,
  output logic [63:0] syndrome            // S(i) = r(alpha^i) in [8i+7:8i]
);

  logic syndrome_clock;

  kr_clock_gate u_syndrome_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(pair_valid),
    .scan_en(scan_en),
    .gated_clk(syndrome_clock)
  );

  // Horner step over two bytes: S = S * alpha^2i + c(2n-1) * alpha^i + c(2n)
  for (genvar i = 0; i < 8; i++) begin : g_root
    logic [7:0] previous_scaled;
    logic [7:0] lane0_scaled;

    kr_gf_scale #(.POWER(2 * i)) u_previous (
      .value(syndrome[8*i +: 8]),
      .scaled(previous_scaled)
    );

    kr_gf_scale #(.POWER(i)) u_lane0 (
      .value(pair_data[7:0]),
      .scaled(lane0_scaled)
    );

    // Pair 0 starts the codeword, and its lane 0 is the pad
    always_ff @(posedge syndrome_clock or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        syndrome[8*i +: 8] <= '0;
      end else if (pair_first) begin
        syndrome[8*i +: 8] <= pair_data[15:8];
      end else begin
        syndrome[8*i +: 8] <= previous_scaled ^ lane0_scaled ^ pair_data[15:8];
      end
    end
  end

endmodule
