// Two recursive systematic 8-state trellis encoders, two steps per cycle each.
module kr_trellis_encoder (
  input  logic        clk,
  input  logic        rst_n,

  // INTERLEAVER
  input  logic        ilv_valid,
  input  logic        ilv_first,
  input  logic        ilv_tail,
  input  logic [11:0] ilv_bits,        // symbol k on [3k+2:3k] = {u1, u0, x}

  // MAPPER
  output logic        tcm_valid,
  output logic        tcm_first,
  output logic [7:0]  tcm_coded,       // symbol k on [2k+1:2k] = {z1, z0}
  output logic [7:0]  tcm_uncoded      // symbol k on [2k+1:2k] = {u1, u0}
);

  // Stream A carries symbols 0 and 2, stream B symbols 1 and 3.
  logic [2:0] state [2];                // {a1, a2, a3}, a1 newest
  logic       tail_second;

  logic [2:0] start_state [2];
  logic [2:0] middle_state [2];
  logic [2:0] end_state [2];
  logic       x_step1 [2];
  logic       x_step2 [2];
  logic       feedback1 [2];
  logic       feedback2 [2];

  // TWO STEPS PER STREAM

  // The tail feeds the feedback bit back in for three steps, which clears the
  // register, and a zero for the fourth.
  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      start_state[stream] = ilv_first ? 3'b000 : state[stream];

      feedback1[stream] = start_state[stream][2] ^ start_state[stream][0];
      x_step1[stream] = ilv_tail ? feedback1[stream] : ilv_bits[3*stream];
      middle_state[stream] = {x_step1[stream] ^ feedback1[stream], start_state[stream][2:1]};

      feedback2[stream] = middle_state[stream][2] ^ middle_state[stream][0];
      if (ilv_tail) begin
        x_step2[stream] = tail_second ? 1'b0 : feedback2[stream];
      end else begin
        x_step2[stream] = ilv_bits[3*stream + 6];
      end
      end_state[stream] = {x_step2[stream] ^ feedback2[stream], middle_state[stream][2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= '0;
      state[1] <= '0;
      tail_second <= 1'b0;
    end else if (ilv_valid) begin
      state[0] <= end_state[0];
      state[1] <= end_state[1];
      tail_second <= ilv_tail;
    end
  end

  // CODED AND UNCODED BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tcm_valid <= 1'b0;
      tcm_first <= 1'b0;
      tcm_coded <= '0;
      tcm_uncoded <= '0;
    end else begin
      tcm_valid <= ilv_valid;
      tcm_first <= ilv_valid & ilv_first;
      for (int stream = 0; stream < 2; stream++) begin
        tcm_coded[2*stream +: 2] <= {x_step1[stream], start_state[stream][1]};
        tcm_coded[2*stream + 4 +: 2] <= {x_step2[stream], middle_state[stream][1]};
        tcm_uncoded[2*stream +: 2] <= ilv_tail ? 2'b00 : ilv_bits[3*stream + 1 +: 2];
        tcm_uncoded[2*stream + 4 +: 2] <= ilv_tail ? 2'b00 : ilv_bits[3*stream + 7 +: 2];
      end
    end
  end

endmodule
