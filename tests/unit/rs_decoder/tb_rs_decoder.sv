`timescale 1ns / 1ps

module tb_rs_decoder;

  localparam int DEC_WORDS = 1360;

  // CLOCK AND RESET
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #4.1655 rx_clk = !rx_clk;

  // DEVICES UNDER TEST
  logic        dec_valid = 1'b0;
  logic [11:0] dec_data = '0;
  logic        dec_first = 1'b0;
  logic        dec_last = 1'b0;

  logic        dint_valid;
  logic [15:0] dint_data;
  logic        dint_cw_first;
  logic        dint_frame_first;
  logic        frame_done;

  logic        rsd_valid;
  logic [15:0] rsd_data;
  logic        rsd_lane0_valid;
  logic        rsd_fail;
  logic        rsd_frame_first;
  logic        cw_corrected;
  logic        cw_failed;

  kr_deinterleaver u_deinterleaver (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_cw_first(dint_cw_first),
    .dint_frame_first(dint_frame_first),
    .frame_done(frame_done)
  );

  kr_rs_decoder u_rs_decoder (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_en(scan_en),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_cw_first(dint_cw_first),
    .dint_frame_first(dint_frame_first),
    .rsd_valid(rsd_valid),
    .rsd_data(rsd_data),
    .rsd_lane0_valid(rsd_lane0_valid),
    .rsd_fail(rsd_fail),
    .rsd_frame_first(rsd_frame_first),
    .cw_corrected(cw_corrected),
    .cw_failed(cw_failed)
  );

  int errors = 0;

  // GF(256) ARITHMETIC
  logic [7:0] gf_exp [510];
  int         gf_log [256];
  logic [7:0] generator [9];              // g(x), highest power first

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'd0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_divide(input logic [7:0] a, input logic [7:0] b);
    if (a == 0) begin
      return 8'd0;
    end
    return gf_exp[gf_log[a] + 255 - gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    return gf_exp[exponent % 255];
  endfunction

  task automatic build_field();
    logic [8:0] x;
    x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = {x[7:0], 1'b0};
      if (x[8]) begin
        x = x ^ 9'h11D;
      end
    end

    // g(x) = (x - alpha^0) ... (x - alpha^7)
    for (int j = 0; j < 9; j++) begin
      generator[j] = (j == 0) ? 8'd1 : 8'd0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j > 0; j--) begin
        generator[j] = generator[j] ^ gf_multiply(generator[j-1], gf_power(i));
      end
    end
  endtask

  // ENCODER
  task automatic encode(inout logic [7:0] codeword [255]);
    logic [7:0] remainder [8];
    logic [7:0] feedback;
    for (int k = 0; k < 8; k++) begin
      remainder[k] = '0;
    end
    for (int j = 0; j < 247; j++) begin
      feedback = codeword[j] ^ remainder[0];
      for (int k = 0; k < 7; k++) begin
        remainder[k] = remainder[k+1] ^ gf_multiply(feedback, generator[k+1]);
      end
      remainder[7] = gf_multiply(feedback, generator[8]);
    end
    for (int k = 0; k < 8; k++) begin
      codeword[247 + k] = remainder[k];
    end
  endtask

  // REFERENCE FAILURE RULE
  // Textbook Berlekamp-Massey with division and a serial root count. The
  // codeword fails when L > 4 or the roots among c(0)..c(254) differ from L.
  function automatic bit reference_fails(input logic [7:0] word [255]);
    logic [7:0] syndrome [8];
    logic [7:0] locator [16];
    logic [7:0] previous [16];
    logic [7:0] saved [16];
    logic [7:0] discrepancy;
    logic [7:0] last_discrepancy;
    logic [7:0] sum;
    int         length;
    int         gap;
    int         roots;

    for (int i = 0; i < 8; i++) begin
      syndrome[i] = '0;
      for (int j = 0; j < 255; j++) begin
        syndrome[i] = gf_multiply(syndrome[i], gf_power(i)) ^ word[j];
      end
    end

    for (int i = 0; i < 16; i++) begin
      locator[i] = (i == 0) ? 8'd1 : 8'd0;
      previous[i] = (i == 0) ? 8'd1 : 8'd0;
    end
    length = 0;
    gap = 1;
    last_discrepancy = 8'd1;
    for (int n = 0; n < 8; n++) begin
      discrepancy = syndrome[n];
      for (int i = 1; i <= length; i++) begin
        discrepancy = discrepancy ^ gf_multiply(locator[i], syndrome[n-i]);
      end
      if (discrepancy == 0) begin
        gap++;
      end else begin
        saved = locator;
        for (int i = 0; i + gap < 16; i++) begin
          locator[i + gap] = locator[i + gap] ^ gf_multiply(gf_divide(discrepancy, last_discrepancy), previous[i]);
        end
        if (2 * length <= n) begin
          length = n + 1 - length;
          previous = saved;
          last_discrepancy = discrepancy;
          gap = 1;
        end else begin
          gap++;
        end
      end
    end

    roots = 0;
    for (int j = 0; j < 255; j++) begin
      sum = '0;
      for (int i = 15; i >= 0; i--) begin
        sum = gf_multiply(sum, gf_power(j + 1)) ^ locator[i];
      end
      if (sum == 0) begin
        roots++;
      end
    end
    return length > 4 || roots != length;
  endfunction

  // FRAME BUILDER
  // Codeword i of the frame carries error_count[i] byte errors. From 5 on,
  // patterns are drawn until the reference rule reports them.
  typedef struct packed {
    logic [15:0] data;
    logic        lane0_valid;
    logic        fail;
    logic        frame_first;
    logic        corrected;
  } pair_t;

  logic [7:0]  sent [8][255];
  logic [7:0]  received [8][255];
  logic [11:0] frame_words [DEC_WORDS];
  pair_t       frame_pairs [$];
  pair_t       expected [$];
  int          corrected_codewords = 0;
  int          failed_codewords = 0;

  task automatic corrupt(input int codeword, input int count, input bit edges);
    int  position;
    bit  used [255];
    for (int j = 0; j < 255; j++) begin
      received[codeword][j] = sent[codeword][j];
      used[j] = 1'b0;
    end
    for (int e = 0; e < count; e++) begin
      // Edge positions first: pair 0 lane 1, pair 1 lane 0, last data byte, last parity byte
      if (edges && e < 4) begin
        position = (e == 0) ? 0 : (e == 1) ? 1 : (e == 2) ? 246 : 254;
      end else begin
        do begin
          position = $urandom_range(254);
        end while (used[position]);
      end
      used[position] = 1'b1;
      received[codeword][position] = sent[codeword][position] ^ 8'($urandom_range(255, 1));
    end
  endtask

  task automatic build_frame(input int error_count [8], input bit edges);
    logic [7:0]     frame_bytes [2040];
    logic [16319:0] bits;
    bit             fails [8];

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 247; j++) begin
        sent[i][j] = 8'($urandom_range(255));
      end
      encode(sent[i]);
      if (error_count[i] <= 4) begin
        corrupt(i, error_count[i], edges && i == 0);
        if (reference_fails(received[i])) begin
          $display("ERROR: reference rule rejects %0d errors", error_count[i]);
          errors++;
        end
        fails[i] = 1'b0;
      end else begin
        do begin
          corrupt(i, error_count[i], 1'b0);
        end while (!reference_fails(received[i]));
        fails[i] = 1'b1;
      end
    end

    // Frame byte 8j + i is c(j) of codeword i, LSB first into the bit stream
    for (int j = 0; j < 255; j++) begin
      for (int i = 0; i < 8; i++) begin
        frame_bytes[8*j + i] = received[i][j];
      end
    end
    for (int m = 0; m < 2040; m++) begin
      bits[8*m +: 8] = frame_bytes[m];
    end
    for (int c = 0; c < DEC_WORDS; c++) begin
      frame_words[c] = bits[12*c +: 12];
    end

    // Pairs 0..123 as they must leave the decoder
    frame_pairs.delete();
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 124; n++) begin
        pair_t pair;
        logic [7:0] lane0;
        logic [7:0] lane1;
        lane0 = (n == 0) ? 8'h00 : (fails[i] ? received[i][2*n - 1] : sent[i][2*n - 1]);
        lane1 = fails[i] ? received[i][2*n] : sent[i][2*n];
        pair.data = {lane1, lane0};
        pair.lane0_valid = n != 0;
        pair.fail = fails[i];
        pair.frame_first = i == 0 && n == 0;
        pair.corrected = !fails[i] && error_count[i] > 0;
        frame_pairs.push_back(pair);
      end
    end
  endtask

  // STIMULUS
  int frames_completed = 0;
  int last_word_cycle [$];
  longint cycle = 0;

  always @(posedge rx_clk) begin
    cycle <= cycle + 1;
  end

  // Words are sent with a gap before each word in gap_percent of cases.
  // A complete frame queues its expected pairs when its last word is sent.
  // Inputs change on the falling edge, so no process reads them at the
  // edge on which they change.
  task automatic send_frame(input int word_count, input int gap_percent);
    for (int c = 0; c < word_count; c++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        @(negedge rx_clk);
        dec_valid <= 1'b0;
        dec_first <= 1'b0;
        dec_last <= 1'b0;
      end
      @(negedge rx_clk);
      dec_valid <= 1'b1;
      dec_data <= frame_words[c];
      dec_first <= c == 0;
      dec_last <= c == DEC_WORDS - 1;
    end
    if (word_count == DEC_WORDS) begin
      foreach (frame_pairs[p]) begin
        expected.push_back(frame_pairs[p]);
      end
      for (int i = 0; i < 8; i++) begin
        if (frame_pairs[124*i].fail) begin
          failed_codewords++;
        end else if (frame_pairs[124*i].corrected) begin
          corrected_codewords++;
        end
      end
      frames_completed++;
      last_word_cycle.push_back(int'(cycle));
    end
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge rx_clk);
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
    end
  endtask

  // OUTPUT CHECK
  int pairs_checked = 0;
  int corrected_seen = 0;
  int failed_seen = 0;
  int frame_done_seen = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;

  always @(posedge rx_clk) begin
    if (rx_rst_n) begin
      if (frame_done) begin
        frame_done_seen++;
      end
      if (cw_corrected) begin
        corrected_seen++;
      end
      if (cw_failed) begin
        failed_seen++;
      end
      if (rsd_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR: unexpected pair %h at cycle %0d", rsd_data, cycle);
          errors++;
        end else begin
          pair_t want;
          want = expected.pop_front();
          if (rsd_data !== want.data || rsd_lane0_valid !== want.lane0_valid || rsd_fail !== want.fail
              || rsd_frame_first !== want.frame_first) begin
            if (errors < 20) begin
              $display("ERROR: pair %0d got %h lane0 %b fail %b first %b, want %h %b %b %b", pairs_checked,
                       rsd_data, rsd_lane0_valid, rsd_fail, rsd_frame_first, want.data, want.lane0_valid,
                       want.fail, want.frame_first);
            end
            errors++;
          end
          if (cw_corrected !== (!want.lane0_valid && want.corrected)
              || cw_failed !== (!want.lane0_valid && want.fail)) begin
            $display("ERROR: pair %0d pulses corrected %b failed %b", pairs_checked, cw_corrected, cw_failed);
            errors++;
          end
          if (want.frame_first && last_word_cycle.size() > 0) begin
            int latency;
            latency = int'(cycle) - last_word_cycle.pop_front();
            latency_max = latency > latency_max ? latency : latency_max;
            latency_min = latency < latency_min ? latency : latency_min;
          end
          pairs_checked++;
        end
      end else if (rsd_lane0_valid || rsd_fail || rsd_frame_first || cw_corrected || cw_failed) begin
        $display("ERROR: output flag without rsd_valid at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // PORT AND STAGE MONITORS
  // No SRAM address is touched by both ports in one cycle, and no stage is
  // started again before it has finished.
  int delay_depth = 0;
  longint codeword_in_cycle [4];

  always @(posedge rx_clk) begin
    if (rx_rst_n) begin
      if (u_deinterleaver.u_dint_bank0.a_men && u_deinterleaver.u_dint_bank0.b_men
          && u_deinterleaver.u_dint_bank0.a_addr == u_deinterleaver.u_dint_bank0.b_addr) begin
        $display("ERROR: u_dint_bank0 address collision at cycle %0d", cycle);
        errors++;
      end
      if (u_deinterleaver.u_dint_bank1.a_men && u_deinterleaver.u_dint_bank1.b_men
          && u_deinterleaver.u_dint_bank1.a_addr == u_deinterleaver.u_dint_bank1.b_addr) begin
        $display("ERROR: u_dint_bank1 address collision at cycle %0d", cycle);
        errors++;
      end
      if (u_rs_decoder.u_rs_delay.a_men && u_rs_decoder.u_rs_delay.b_men
          && u_rs_decoder.u_rs_delay.a_addr == u_rs_decoder.u_rs_delay.b_addr) begin
        $display("ERROR: u_rs_delay address collision at cycle %0d", cycle);
        errors++;
      end
      if (u_deinterleaver.handover && u_deinterleaver.read_active) begin
        $display("ERROR: deinterleaver bank handed over during read-out at cycle %0d", cycle);
        errors++;
      end
      if (u_rs_decoder.u_key_equation.start && u_rs_decoder.u_key_equation.busy) begin
        $display("ERROR: key equation restarted while busy at cycle %0d", cycle);
        errors++;
      end
      if (u_rs_decoder.u_chien.start && u_rs_decoder.u_chien.sweeping
          && u_rs_decoder.u_chien.sweep_pair != 7'd127) begin
        $display("ERROR: Chien search restarted while sweeping at cycle %0d", cycle);
        errors++;
      end
      if (u_rs_decoder.search_done && u_rs_decoder.read_active) begin
        $display("ERROR: delay buffer read restarted at cycle %0d", cycle);
        errors++;
      end

      // Depth in words between the write and the read of a codeword's pair 0
      if (u_rs_decoder.delay_write && u_rs_decoder.delay_write_address[6:0] == 7'd0) begin
        codeword_in_cycle[u_rs_decoder.delay_write_address[8:7]] = cycle;
      end
      if (u_rs_decoder.read_active && u_rs_decoder.read_pair == 7'd0) begin
        delay_depth = int'(cycle - codeword_in_cycle[u_rs_decoder.read_slot]);
      end
    end
  end

  // SEQUENCE
  // One row per frame: error counts (-1 draws 0 to 6), edge positions, words
  // sent, percentage of gaps, idle cycles after, and a reset after the row.
  typedef struct {
    int counts [8];
    bit edges;
    int words;
    int gap_percent;
    int idle_after;
    bit reset_after;
  } row_t;

  row_t plan [$];

  task automatic run_plan();
    row_t row;
    int   counts [8];
    while (plan.size() > 0) begin
      row = plan.pop_front();
      for (int i = 0; i < 8; i++) begin
        counts[i] = row.counts[i] < 0 ? $urandom_range(6) : row.counts[i];
      end
      build_frame(counts, row.edges);
      send_frame(row.words, row.gap_percent);
      if (row.reset_after) begin
        if (!rsd_valid || !dec_valid) begin
          $display("ERROR: reset does not fall in read-out and fill");
          errors++;
        end
        #2 rx_rst_n = 1'b0;
        expected.delete();
        last_word_cycle.delete();
        idle(4);
        if (rsd_valid || dint_valid || frame_done || u_deinterleaver.read_active || u_rs_decoder.u_chien.sweeping
            || u_rs_decoder.u_key_equation.busy || u_rs_decoder.read_active) begin
          $display("ERROR: reset left the datapath active");
          errors++;
        end
        @(posedge rx_clk);
        #2 rx_rst_n = 1'b1;
        frame_done_seen = 0;
        frames_completed = 0;
      end
      idle(row.idle_after);
    end
  endtask

  initial begin
    build_field();

    repeat (3) @(posedge rx_clk);
    #2 rx_rst_n = 1'b1;
    idle(3);

    // Back to back with 0 to 4 errors, then 5 and more among them
    plan.push_back('{'{4, 1, 2, 3, 4, 0, 1, 4}, 1'b1, DEC_WORDS, 0, 0, 1'b0});
    plan.push_back('{'{0, 0, 0, 0, 0, 0, 0, 0}, 1'b0, DEC_WORDS, 0, 0, 1'b0});
    plan.push_back('{'{5, 4, 6, 8, 0, 12, 3, 5}, 1'b0, DEC_WORDS, 0, 0, 1'b0});

    // Early dec_first, the partial frame must never come out
    plan.push_back('{'{9, 9, 9, 9, 9, 9, 9, 9}, 1'b0, 700, 0, 0, 1'b0});
    plan.push_back('{'{2, 0, 4, 1, 3, 2, 4, 0}, 1'b0, DEC_WORDS, 0, 50, 1'b0});

    // Gaps inside and between frames
    plan.push_back('{'{1, 5, 2, 7, 3, 0, 4, 6}, 1'b0, DEC_WORDS, 20, 900, 1'b0});
    plan.push_back('{'{3, 3, 3, 3, 3, 3, 3, 3}, 1'b0, DEC_WORDS, 5, 0, 1'b0});

    // Back to back with random counts
    for (int f = 0; f < 4; f++) begin
      plan.push_back('{'{-1, -1, -1, -1, -1, -1, -1, -1}, 1'b0, DEC_WORDS, 0, f == 3 ? 1500 : 0, 1'b0});
    end
    run_plan();

    if (expected.size() != 0) begin
      $display("ERROR: %0d pairs never left the decoder", expected.size());
      errors++;
    end
    if (frame_done_seen != frames_completed) begin
      $display("ERROR: frame_done %0d times for %0d frames", frame_done_seen, frames_completed);
      errors++;
    end
    if (corrected_seen != corrected_codewords || failed_seen != failed_codewords) begin
      $display("ERROR: cw_corrected %0d (want %0d), cw_failed %0d (want %0d)", corrected_seen,
               corrected_codewords, failed_seen, failed_codewords);
      errors++;
    end
    $display("frames %0d, pairs %0d, corrected %0d, failed %0d", frames_completed, pairs_checked,
             corrected_seen, failed_seen);
    $display("dec_last to frame's first rsd_valid: %0d to %0d cycles, delay buffer depth %0d words",
             latency_min, latency_max, delay_depth);

    // Reset during read-out of one frame and the fill of the next
    plan.push_back('{'{4, 4, 4, 4, 4, 4, 4, 4}, 1'b0, DEC_WORDS, 0, 0, 1'b0});
    plan.push_back('{'{1, 1, 1, 1, 1, 1, 1, 1}, 1'b0, 600, 0, 3, 1'b1});
    plan.push_back('{'{0, 2, 5, 4, 1, 7, 3, 4}, 1'b0, DEC_WORDS, 0, 0, 1'b0});
    plan.push_back('{'{4, 3, 2, 1, 0, 1, 2, 3}, 1'b0, DEC_WORDS, 0, 1500, 1'b0});
    run_plan();

    if (expected.size() != 0) begin
      $display("ERROR: %0d pairs never left the decoder after reset", expected.size());
      errors++;
    end
    if (frame_done_seen != frames_completed) begin
      $display("ERROR: frame_done %0d times for %0d frames after reset", frame_done_seen, frames_completed);
      errors++;
    end
    $display("pairs checked %0d in all", pairs_checked);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL (timeout)");
    $fatal(1);
  end

endmodule
