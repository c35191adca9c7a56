// Reset synchronizer with synchronous release and, optionally, synchronous assertion.
module kr_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    // Assertion also waits for two clock edges, so the domain's flops change only just after
    // an edge and every path from the reset is timed as data. A stopped clock holds the domain.
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Scan controls the reset from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
