// PAM-16 level indices for the east port.
module kr_mapper (
  input  logic        clk,
  input  logic        rst_n,

  // TRELLIS ENCODER
  input  logic        tcm_valid,
  input  logic        tcm_first,
  input  logic [7:0]  tcm_coded,
  input  logic [7:0]  tcm_uncoded,

  // EAST PORT
  output logic [15:0] tx_symbols,
  output logic        tx_valid,
  output logic        tx_frame,
  output logic        frame_count_inc     // TX_FRAMES
);

  // Level index L = 4u + 2z1 + z0, so the uncoded pair picks the level within the subset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_symbols <= '0;
      tx_valid <= 1'b0;
      tx_frame <= 1'b0;
      frame_count_inc <= 1'b0;
    end else begin
      for (int symbol = 0; symbol < 4; symbol++) begin
        tx_symbols[4*symbol +: 4] <= {tcm_uncoded[2*symbol +: 2], tcm_coded[2*symbol +: 2]};
      end
      tx_valid <= tcm_valid;
      tx_frame <= tcm_valid & tcm_first;
      frame_count_inc <= tcm_valid & tcm_first;
    end
  end

endmodule
