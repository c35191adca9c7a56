// Two-port SRAM wrapper around the kit's RM_IHPSG13_2P macros.
module kr_sram_2p #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter int AW = (WORDS > 256) ? 9 : 8
) (
  input  logic            scan_en,

  input  logic            a_clk,
  input  logic            a_men,
  input  logic            a_wen,
  input  logic            a_ren,
  input  logic [AW-1:0]   a_addr,
  input  logic [BITS-1:0] a_din,
  input  logic [BITS-1:0] a_bm,
  output logic [BITS-1:0] a_dout,

  input  logic            b_clk,
  input  logic            b_men,
  input  logic            b_wen,
  input  logic            b_ren,
  input  logic [AW-1:0]   b_addr,
  input  logic [BITS-1:0] b_din,
  input  logic [BITS-1:0] b_bm,
  output logic [BITS-1:0] b_dout
);

  // Scan shift must never write or read the array
  logic a_men_gated;
  logic b_men_gated;

  assign a_men_gated = a_men & ~scan_en;
  assign b_men_gated = b_men & ~scan_en;

  // MACRO SELECTION
  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_men_gated), .A_WEN(a_wen), .A_REN(a_ren),
      .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(a_bm),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(b_clk), .B_MEN(b_men_gated), .B_WEN(b_wen), .B_REN(b_ren),
      .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(b_bm),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_men_gated), .A_WEN(a_wen), .A_REN(a_ren),
      .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(a_bm),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(b_clk), .B_MEN(b_men_gated), .B_WEN(b_wen), .B_REN(b_ren),
      .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(b_bm),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_men_gated), .A_WEN(a_wen), .A_REN(a_ren),
      .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(a_bm),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(b_clk), .B_MEN(b_men_gated), .B_WEN(b_wen), .B_REN(b_ren),
      .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM(b_bm),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end else begin : g_unsupported
    // Elaboration stops on a size the kit does not offer
    kr_sram_2p_size_not_in_kit u_error ();
  end

endmodule
