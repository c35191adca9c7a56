package kr_tb_line;

  localparam int FRAME_CYCLES = 1362;
  localparam int DATA_CYCLES = 1360;
  localparam int FRAME_BITS = 16320;
  localparam int CELLS_PER_FRAME = 38;
  localparam int CELL_BYTES = 52;
  localparam int CELL_BITS = 416;

  typedef logic [CELL_BITS-1:0] cell_t;
  typedef logic [FRAME_BITS-1:0] frame_bits_t;
  typedef logic [CELLS_PER_FRAME*CELL_BITS-1:0] frame_cells_t;

  // GF(256) ARITHMETIC
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  // Coefficients g[0..7] of g(x) = x^8 + g[7] x^7 + ... + g[0], roots alpha^0..alpha^7
  function automatic logic [63:0] rs_generator();
    logic [7:0] g [9];
    logic [7:0] root = 8'h01;
    logic [63:0] packed_g;
    g[0] = 8'h01;
    for (int k = 1; k < 9; k++)
      g[k] = 8'h00;
    for (int i = 0; i < 8; i++) begin
      for (int k = 8; k > 0; k--)
        g[k] = g[k-1] ^ gf_mul(g[k], root);
      g[0] = gf_mul(g[0], root);
      root = gf_mul(root, 8'h02);
    end
    for (int k = 0; k < 8; k++)
      packed_g[8*k +: 8] = g[k];
    return packed_g;
  endfunction

  // HEADER CHECK
  function automatic logic [7:0] crc8(logic [23:0] header);
    logic [7:0] crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      crc = crc ^ header[8*b +: 8];
      for (int k = 0; k < 8; k++)
        crc = crc[7] ? ({crc[6:0], 1'b0} ^ 8'h07) : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic cell_t idle_cell();
    cell_t idle = '0;
    idle[7:0] = 8'h07;
    idle[31:24] = crc8(24'h000007);
    return idle;
  endfunction

  // FRAME TO CELLS
  // Returns one bit per codeword whose parity bytes differ from a fresh encoding.
  function automatic logic [7:0] frame_to_cells(input frame_bits_t bits, output frame_cells_t cells);
    logic [63:0] g = rs_generator();
    logic [7:0] parity [8];
    logic [7:0] payload [1976];
    logic [7:0] data;
    logic [7:0] feedback;
    logic [7:0] bad = 8'h00;

    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++)
        parity[k] = 8'h00;
      for (int j = 0; j < 247; j++) begin
        data = bits[8*(8*j+i) +: 8];
        payload[247*i+j] = data;
        feedback = data ^ parity[0];
        for (int k = 0; k < 7; k++)
          parity[k] = parity[k+1] ^ gf_mul(feedback, g[8*(7-k) +: 8]);
        parity[7] = gf_mul(feedback, g[7:0]);
      end
      for (int k = 0; k < 8; k++)
        if (bits[8*(8*(247+k)+i) +: 8] != parity[k])
          bad[i] = 1'b1;
    end

    for (int c = 0; c < CELLS_PER_FRAME; c++)
      for (int b = 0; b < CELL_BYTES; b++)
        cells[c*CELL_BITS + 8*b +: 8] = payload[CELL_BYTES*c+b];
    return bad;
  endfunction

endpackage
