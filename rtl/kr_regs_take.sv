// Receiving side of a held-data crossing, with one take pulse per fresh request.
module kr_regs_take (
  input  logic clk,
  input  logic rst_n,
  input  logic req_n,       // sending clock
  output logic ack,
  output logic take
);

  logic req_n_seen;
  logic request;

  // The synchronizer clears to a raised request, so after a reset a word is
  // taken only once the request has really been seen dropped and raised again.
  kr_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_n),
    .q(req_n_seen)
  );

  assign request = !req_n_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b1;
    end else begin
      ack <= request;
    end
  end

  assign take = request && !ack;

endmodule
