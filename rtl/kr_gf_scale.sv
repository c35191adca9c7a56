// Multiplies a GF(256) element by the constant alpha^POWER.
module kr_gf_scale #(
  parameter int POWER = 1
) (
  input  logic [7:0] value,
  output logic [7:0] scaled
);

  always_comb begin
    scaled = value;
    for (int step = 0; step < POWER; step++) begin
      scaled = {scaled[6:0], 1'b0} ^ (scaled[7] ? 8'h1D : 8'h00);
    end
  end

endmodule
