// Two register stages of the back-channel bus from the east edge to the west edge.
module kr_backchannel_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] bc_in_data,
  input  logic         bc_in_valid,
  input  logic         bc_in_last,

  output logic [127:0] bc_out_data,
  output logic         bc_out_valid,
  output logic         bc_out_last
);

  logic [127:0] stage1_data;
  logic         stage1_valid;
  logic         stage1_last;
  logic [127:0] stage2_data;
  logic         stage2_valid;
  logic         stage2_last;

  // DATA STAGES
  always_ff @(posedge clk) begin
    stage1_data <= bc_in_data;
    stage2_data <= stage1_data;
  end

  // CONTROL STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage1_valid <= bc_in_valid;
      stage1_last <= bc_in_last;
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
    end
  end

  assign bc_out_data = stage2_data;
  assign bc_out_valid = stage2_valid;
  assign bc_out_last = stage2_last;

endmodule
