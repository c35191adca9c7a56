// Systematic RS(255,247) encoder taking two bytes per cycle.
module kr_rs_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SCHEDULER
  input  logic        sch_valid,
  input  logic [15:0] sch_data,
  input  logic        sch_cw_first,
  input  logic        sch_frame_first,
  output logic        enc_ready,

  // INTERLEAVER
  input  logic        ilv_frame_ready,
  output logic        enc_valid,
  output logic [15:0] enc_data,
  output logic        enc_cw_first,
  output logic        enc_frame_first
);

  localparam int DATA_PAIRS = 124;

  // Generator coefficients g0..g7 of prod (x - alpha^i), i = 0..7, over 0x11D
  localparam logic [7:0] GEN [8] = '{8'h18, 8'hC8, 8'hAD, 8'hEF, 8'h36, 8'h51, 8'h0B, 8'hFF};

  function automatic logic [7:0] gf_times(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] power;
    product = '0;
    power = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (constant[bit_index]) begin
        product = product ^ power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [63:0] divide_step(input logic [63:0] remainder, input logic [7:0] data_byte);
    logic [7:0]  feedback;
    logic [63:0] shifted;
    feedback = data_byte ^ remainder[63:56];
    shifted = {remainder[55:0], 8'h00};
    for (int k = 0; k < 8; k++) begin
      shifted[8*k +: 8] = shifted[8*k +: 8] ^ gf_times(feedback, GEN[k]);
    end
    return shifted;
  endfunction

  logic [63:0] remainder;               // r7 (x^7 coefficient) in [63:56]
  logic [6:0]  data_count;
  logic        parity_phase;
  logic [1:0]  parity_count;

  logic        accept;
  logic        remainder_enable;
  logic        remainder_clk;
  logic [7:0]  lane0;
  logic [7:0]  lane1;
  logic [63:0] remainder_next;

  // HANDSHAKE

  // A frame starts only when the interleaver has a free bank for all of it.
  assign enc_ready = ~parity_phase & (ilv_frame_ready | ~sch_frame_first);
  assign accept = sch_valid & enc_ready;

  // The pad byte of pair 0 is dropped, which leaves the cleared remainder at zero.
  assign lane0 = sch_cw_first ? 8'h00 : sch_data[7:0];
  assign lane1 = sch_data[15:8];

  // REMAINDER
  assign remainder_next = parity_phase ? {remainder[47:0], 16'h0000}
                                       : divide_step(divide_step(remainder, lane0), lane1);
  assign remainder_enable = accept | parity_phase;

  kr_clock_gate u_remainder_gate (
    .clk(clk),
    .enable(remainder_enable),
    .scan_en(scan_en),
    .gated_clk(remainder_clk)
  );

  // Shifting out the four parity pairs clears the remainder for the next codeword.
  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else begin
      remainder <= remainder_next;
    end
  end

  // CODEWORD SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_count <= '0;
      parity_phase <= 1'b0;
      parity_count <= '0;
    end else begin
      if (accept) begin
        if (data_count == 7'(DATA_PAIRS - 1)) begin
          data_count <= '0;
          parity_phase <= 1'b1;
        end else begin
          data_count <= data_count + 7'd1;
        end
      end
      if (parity_phase) begin
        parity_count <= parity_count + 2'd1;
        if (parity_count == 2'd3) begin
          parity_phase <= 1'b0;
        end
      end
    end
  end

  // OUTPUT PAIRS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
      enc_data <= '0;
      enc_cw_first <= 1'b0;
      enc_frame_first <= 1'b0;
    end else begin
      enc_valid <= accept | parity_phase;
      enc_data <= parity_phase ? {remainder[55:48], remainder[63:56]} : {lane1, lane0};
      enc_cw_first <= accept & sch_cw_first;
      enc_frame_first <= accept & sch_frame_first;
    end
  end

endmodule
