// RS(255,247) decoder that locates a codeword's errors before its first byte leaves.
module kr_rs_decoder (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,

  input  logic        dint_valid,
  input  logic [15:0] dint_data,
  input  logic        dint_cw_first,
  input  logic        dint_frame_first,

  output logic        rsd_valid,
  output logic [15:0] rsd_data,
  output logic        rsd_lane0_valid,
  output logic        rsd_fail,
  output logic        rsd_frame_first,
  output logic        cw_corrected,
  output logic        cw_failed
);

  localparam int LAST_DATA_PAIR = 123;

  // INPUT SIDE
  // Pairs of a codeword arrive in 128 consecutive cycles. The delay buffer
  // keeps four codeword slots of 128 words.
  logic [6:0] pair_count;
  logic [6:0] pair_index;
  logic       pair_last;
  logic [1:0] write_slot;
  logic       syndrome_ready;
  logic [3:0] slot_frame_first;

  assign pair_index = dint_cw_first ? 7'd0 : pair_count;
  assign pair_last = pair_index == 7'd127;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pair_count <= '0;
      write_slot <= '0;
      syndrome_ready <= 1'b0;
      slot_frame_first <= '0;
    end else begin
      syndrome_ready <= dint_valid && pair_last;
      if (dint_valid) begin
        pair_count <= pair_index + 7'd1;
        if (pair_last) begin
          write_slot <= write_slot + 2'd1;
        end
        if (dint_cw_first) begin
          slot_frame_first[write_slot] <= dint_frame_first;
        end
      end
    end
  end

  // Delay buffer write port
  logic        delay_write;
  logic [8:0]  delay_write_address;
  logic [15:0] delay_write_data;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      delay_write <= 1'b0;
      delay_write_address <= '0;
      delay_write_data <= '0;
    end else begin
      delay_write <= dint_valid;
      delay_write_address <= {write_slot, pair_index};
      delay_write_data <= dint_data;
    end
  end

  // DECODING STAGES
  // Each stage has a fixed latency and takes at most one codeword in 128
  // cycles, the rate at which codewords arrive, so no stage waits.
  logic [63:0] syndrome;

  kr_rs_syndrome u_syndrome (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .pair_valid(dint_valid),
    .pair_data(dint_data),
    .pair_first(pair_index == 7'd0),
    .syndrome(syndrome)
  );

  logic        key_done;
  logic [39:0] locator;
  logic [31:0] evaluator;
  logic [3:0]  degree;

  kr_rs_key_equation u_key_equation (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .start(syndrome_ready),
    .syndrome(syndrome),
    .done(key_done),
    .locator(locator),
    .evaluator(evaluator),
    .degree(degree)
  );

  logic        search_done;
  logic        search_fail;
  logic        search_corrected;
  logic [3:0]  error_valid;
  logic [31:0] error_position;
  logic [31:0] error_value;

  kr_rs_chien u_chien (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .start(key_done),
    .locator(locator),
    .evaluator(evaluator),
    .degree(degree),
    .done(search_done),
    .fail(search_fail),
    .corrected(search_corrected),
    .error_valid(error_valid),
    .error_position(error_position),
    .error_value(error_value)
  );

  // OUTPUT SIDE
  // Reading starts when the search result is ready. The next result comes
  // 128 cycles later at the earliest, after the last read of this codeword.
  logic       read_active;
  logic [6:0] read_pair;
  logic [1:0] read_slot;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_active <= 1'b0;
      read_pair <= '0;
      read_slot <= '0;
    end else if (search_done) begin
      read_active <= 1'b1;
      read_pair <= '0;
    end else if (read_active) begin
      read_pair <= read_pair + 7'd1;
      if (read_pair == 7'(LAST_DATA_PAIR)) begin
        read_active <= 1'b0;
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  logic [15:0] delay_dout;

  kr_sram_2p #(.WORDS(512), .BITS(16)) u_rs_delay (
    .scan_en(scan_en),
    .a_clk(rx_clk),
    .a_men(delay_write),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(delay_write_address),
    .a_din(delay_write_data),
    .a_bm('1),
    .a_dout(),
    .b_clk(rx_clk),
    .b_men(read_active),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr({read_slot, read_pair}),
    .b_din('0),
    .b_bm('0),
    .b_dout(delay_dout)
  );

  // Corrections for the pair being read
  logic [15:0] correction;

  always_comb begin
    correction = '0;
    for (int e = 0; e < 4; e++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (error_valid[e] && error_position[8*e +: 8] == {read_pair, 1'(lane)}) begin
          correction[8*lane +: 8] = error_value[8*e +: 8];
        end
      end
    end
  end

  // Access stage, aligned with DOUT
  logic        access_valid;
  logic        access_first;
  logic        access_frame_first;
  logic        access_fail;
  logic        access_corrected;
  logic [15:0] access_correction;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_frame_first <= 1'b0;
      access_fail <= 1'b0;
      access_corrected <= 1'b0;
      access_correction <= '0;
    end else begin
      access_valid <= read_active;
      access_first <= read_active && read_pair == 7'd0;
      access_frame_first <= read_active && read_pair == 7'd0 && slot_frame_first[read_slot];
      access_fail <= search_fail;
      access_corrected <= search_corrected;
      access_correction <= correction;
    end
  end

  // Capture stage, DOUT straight into its flops
  logic        capture_valid;
  logic        capture_first;
  logic        capture_frame_first;
  logic        capture_fail;
  logic        capture_corrected;
  logic [15:0] capture_correction;
  logic [15:0] capture_data;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_frame_first <= 1'b0;
      capture_fail <= 1'b0;
      capture_corrected <= 1'b0;
      capture_correction <= '0;
      capture_data <= '0;
    end else begin
      capture_valid <= access_valid;
      capture_first <= access_first;
      capture_frame_first <= access_frame_first;
      capture_fail <= access_fail;
      capture_corrected <= access_corrected;
      capture_correction <= access_correction;
      capture_data <= delay_dout;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rsd_valid <= 1'b0;
      rsd_data <= '0;
      rsd_lane0_valid <= 1'b0;
      rsd_fail <= 1'b0;
      rsd_frame_first <= 1'b0;
      cw_corrected <= 1'b0;
      cw_failed <= 1'b0;
    end else begin
      rsd_valid <= capture_valid;
      rsd_data <= capture_data ^ capture_correction;
      rsd_lane0_valid <= capture_valid && !capture_first;
      rsd_fail <= capture_valid && capture_fail;
      rsd_frame_first <= capture_frame_first;
      cw_corrected <= capture_first && capture_corrected;
      cw_failed <= capture_first && capture_fail;
    end
  end

endmodule
