// GF(256) multiplier for the field of x^8 + x^4 + x^3 + x^2 + 1.
module kr_gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] partial;

  always_comb begin
    // Carry-less product
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      partial = partial ^ (({7'b0, a} << i) & {15{b[i]}});
    end

    // Reduce modulo 0x11D
    for (int k = 14; k >= 8; k--) begin
      partial = partial ^ ((15'h011D & {15{partial[k]}}) << (k - 8));
    end

    product = partial[7:0];
  end

endmodule
