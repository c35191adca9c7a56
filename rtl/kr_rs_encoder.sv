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

  // Bit b of constant * value is the parity of value under row b of the product matrix.
  function automatic logic [7:0] product_row(input logic [7:0] constant, input int row);
    logic [7:0] mask;
    logic [7:0] column_value;
    for (int column = 0; column < 8; column++) begin
      column_value = gf_times(8'(1 << column), constant);
      mask[column] = column_value[row];
    end
    return mask;
  endfunction

  // Two division steps in one: with u = c_{2n-1} ^ r7 and v = c_{2n} ^ r6,
  // r_k' = r_{k-2} ^ (g_{k-1} ^ g_k g7) u ^ g_k v. Row masks are packed as [64k + 8b +: 8].
  function automatic logic [511:0] division_rows(input logic first);
    logic [511:0] rows;
    logic [7:0]   factor;
    for (int k = 0; k < 8; k++) begin
      if (first) begin
        factor = ((k == 0) ? 8'h00 : GEN[k - 1]) ^ gf_times(GEN[k], GEN[7]);
      end else begin
        factor = GEN[k];
      end
      for (int b = 0; b < 8; b++) begin
        rows[64*k + 8*b +: 8] = product_row(factor, b);
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] FIRST_ROWS = division_rows(1'b1);
  localparam logic [511:0] SECOND_ROWS = division_rows(1'b0);

  logic        hold_valid;
  logic [15:0] hold_data;
  logic        hold_cw_first;
  logic        hold_frame_first;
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
  logic [63:0] remainder_divided;
  logic [7:0]  first_sum;
  logic [7:0]  second_sum;

  // INPUT REGISTER

  // The scheduler sits far from the encoder, so each pair is registered before
  // the division. A frame starts only when the interleaver has a free bank for all of it.
  assign accept = hold_valid & ~parity_phase & (ilv_frame_ready | ~hold_frame_first);
  assign enc_ready = ~hold_valid | accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_cw_first <= 1'b0;
      hold_frame_first <= 1'b0;
    end else if (enc_ready) begin
      hold_valid <= sch_valid;
      hold_data <= sch_data;
      hold_cw_first <= sch_cw_first;
      hold_frame_first <= sch_frame_first;
    end
  end

  // The pad byte of pair 0 is dropped, which leaves the cleared remainder at zero.
  assign lane0 = hold_cw_first ? 8'h00 : hold_data[7:0];
  assign lane1 = hold_data[15:8];

  // REMAINDER

  // Each remainder bit is written as one parity over at most 17 terms, which
  // synthesis builds as a balanced tree rather than two chained division steps.
  assign first_sum = lane0 ^ remainder[63:56];
  assign second_sum = lane1 ^ remainder[55:48];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 8; b++) begin
        remainder_divided[8*k + b] = (^(first_sum & FIRST_ROWS[64*k + 8*b +: 8]))
                                   ^ (^(second_sum & SECOND_ROWS[64*k + 8*b +: 8]))
                                   ^ ((k >= 2) ? remainder[8*(k-2) + b] : 1'b0);
      end
    end
  end

  assign remainder_next = parity_phase ? {remainder[47:0], 16'h0000} : remainder_divided;
  assign remainder_enable = accept | parity_phase;

  kr_clock_gate u_remainder_gate (
    .clk(clk),
    .rst_n(rst_n),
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
      enc_cw_first <= accept & hold_cw_first;
      enc_frame_first <= accept & hold_frame_first;
    end
  end

endmodule
