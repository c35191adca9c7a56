// Shadow copies in hclk of one link domain's counters, filled from its snapshots.
module kr_regs_shadows #(
  parameter int COUNT = 27,
  parameter int SLOT_BITS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         req_n,       // link clock
  input  logic [SLOT_BITS+32:0]        snapshot,    // link clock, held
  output logic                         ack,
  output logic [COUNT-1:0][31:0]       shadow,
  output logic [COUNT-1:0]             advanced
);

  logic                 take;
  logic                 snapshot_advanced;
  logic [SLOT_BITS-1:0] snapshot_slot;
  logic [31:0]          snapshot_value;
  logic [COUNT-1:0]     hit;
  logic [COUNT-1:0]     shadow_clk;

  kr_regs_take u_take (
    .clk(clk),
    .rst_n(rst_n),
    .req_n(req_n),
    .ack(ack),
    .take(take)
  );

  assign snapshot_advanced = snapshot[SLOT_BITS+32];
  assign snapshot_slot = snapshot[SLOT_BITS+31:32];
  assign snapshot_value = snapshot[31:0];

  // SHADOW BANK
  for (genvar n = 0; n < COUNT; n++) begin : g_shadow
    logic [31:0] value;

    assign hit[n] = take && snapshot_slot == SLOT_BITS'(n);

    kr_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(hit[n]),
      .scan_en(scan_en),
      .gated_clk(shadow_clk[n])
    );

    always_ff @(posedge shadow_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= snapshot_value;
      end
    end

    assign shadow[n] = value;

    assign advanced[n] = hit[n] && snapshot_advanced;
  end

endmodule
