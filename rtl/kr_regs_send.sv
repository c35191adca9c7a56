// Sending side of a held-data crossing that reloads its word on every request.
module kr_regs_send #(
  parameter int WIDTH = 32,
  parameter int GUARD = 8,
  // 1 opens the held word's clock gate during a reset of this domain, as the base layers were
  // built; the design's value is 0
  parameter bit HELD_RESET_OPEN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack,            // receiving clock
  output logic             req_n,
  output logic [WIDTH-1:0] data_out,
  output logic             load
);

  localparam int LOW_BITS = $clog2(GUARD + 1);

  logic                ack_seen;
  logic [LOW_BITS-1:0] low_cycles;
  logic                data_clk;

  kr_sync2 u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  // REQUEST
  // The request is held dropped for at least GUARD cycles before it is raised
  // with a new word, also after a reset of either side. The receiver takes the
  // word within two of its own cycles after it samples the request, so GUARD
  // cycles of this clock must outlast two cycles of the receiving clock.
  assign load = req_n && !ack_seen && (low_cycles == LOW_BITS'(GUARD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_n <= 1'b1;
    end else if (load) begin
      req_n <= 1'b0;
    end else if (ack_seen) begin
      req_n <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_cycles <= '0;
    end else if (!req_n) begin
      low_cycles <= '0;
    end else if (low_cycles != LOW_BITS'(GUARD)) begin
      low_cycles <= low_cycles + 1'b1;
    end
  end

  // HELD WORD
  // No reset here, and the gate opens on a load alone, not during a reset of
  // this domain: a reset must not change the word while the other side may
  // still be taking it.
  kr_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(HELD_RESET_OPEN ? rst_n : 1'b1),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
