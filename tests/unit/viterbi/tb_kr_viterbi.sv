// Unit testbench for the branch metrics and both Viterbi decoders.
module tb_kr_viterbi;

  parameter int SURVIVOR_DEPTH = 32;
  parameter int SEED = 1;

  localparam int FRAME_CYCLES = 1362;
  localparam int DATA_CYCLES = 1360;
  localparam int DATA_BITS = 16320;
  localparam int STEPS = 2724;
  localparam int DATA_STEPS = 2720;
  localparam int MAX_FRAMES = 24;
  localparam int REPORT_LIMIT = 10;
  localparam int LATENCY = 4;          // edges from sampling the pins to dec_valid

  // DUT
  logic         rx_clk;
  logic         rst_n;
  logic [31:0]  rx_symbols;
  logic         rx_valid;
  logic         rx_frame;

  logic         bm_step_valid;
  logic         bm_next_frame_start;
  logic         bm_frame_start;
  logic         bm_frame_end;
  logic         bm_frame_abort;
  logic [159:0] bm_pair_sum_a;
  logic [159:0] bm_pair_sum_b;
  logic [15:0]  bm_uncoded_a;
  logic [15:0]  bm_uncoded_b;

  logic         dec_valid;
  logic         dec_first;
  logic         dec_last;
  logic         frame_aborted;
  logic [5:0]   dec_bits_a;
  logic [5:0]   dec_bits_b;
  logic [11:0]  dec_data;

  kr_branch_metric u_branch_metric (
    .rx_clk(rx_clk),
    .rst_n(rst_n),
    .rx_symbols(rx_symbols),
    .rx_valid(rx_valid),
    .rx_frame(rx_frame),
    .bm_step_valid(bm_step_valid),
    .bm_next_frame_start(bm_next_frame_start),
    .bm_frame_start(bm_frame_start),
    .bm_frame_end(bm_frame_end),
    .bm_frame_abort(bm_frame_abort),
    .bm_pair_sum_a(bm_pair_sum_a),
    .bm_pair_sum_b(bm_pair_sum_b),
    .bm_uncoded_a(bm_uncoded_a),
    .bm_uncoded_b(bm_uncoded_b)
  );

  kr_viterbi #(.SURVIVOR_DEPTH(SURVIVOR_DEPTH)) u_viterbi_a (
    .rx_clk(rx_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .step_valid(bm_step_valid),
    .next_frame_start(bm_next_frame_start),
    .frame_start(bm_frame_start),
    .frame_end(bm_frame_end),
    .frame_abort(bm_frame_abort),
    .pair_sum(bm_pair_sum_a),
    .uncoded(bm_uncoded_a),
    .dec_valid(dec_valid),
    .dec_bits(dec_bits_a),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .frame_aborted(frame_aborted)
  );

  kr_viterbi #(.SURVIVOR_DEPTH(SURVIVOR_DEPTH)) u_viterbi_b (
    .rx_clk(rx_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .step_valid(bm_step_valid),
    .next_frame_start(bm_next_frame_start),
    .frame_start(bm_frame_start),
    .frame_end(bm_frame_end),
    .frame_abort(bm_frame_abort),
    .pair_sum(bm_pair_sum_b),
    .uncoded(bm_uncoded_b),
    .dec_valid(),
    .dec_bits(dec_bits_b),
    .dec_first(),
    .dec_last(),
    .frame_aborted()
  );

  assign dec_data = {dec_bits_b[5:3], dec_bits_a[5:3], dec_bits_b[2:0], dec_bits_a[2:0]};

  // CLOCK AND CYCLE COUNT
  longint cycle;

  initial begin
    rx_clk = 1'b0;
    forever #4 rx_clk = ~rx_clk;
  end

  initial cycle = 0;

  always @(posedge rx_clk) begin
    cycle <= cycle + 1;
  end

  // FRAME STORE
  // A frame is complete, aborted by a strobe after abort_cycle cycles, or cut
  // by a reset. Its expected words come from the reference decoder below.
  typedef enum int {COMPLETE, ABORTED, RESET_CUT} frame_kind_t;

  frame_kind_t kind [MAX_FRAMES];
  int          expected_count [MAX_FRAMES];
  bit          check_data [MAX_FRAMES];
  longint      deadline [MAX_FRAMES];
  longint      first_word_edge [MAX_FRAMES];
  logic [11:0] reference_word [MAX_FRAMES][DATA_CYCLES];
  logic [11:0] sent_word [MAX_FRAMES][DATA_CYCLES];
  int          frame_total;
  int          aborted_total;

  logic [31:0] frame_symbols [FRAME_CYCLES];
  bit          data [DATA_BITS];
  int          errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // CHANNEL
  function automatic real gaussian();
    real first;
    real second;
    first = (real'($urandom) + 1.0) / 4294967297.0;
    second = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
  endfunction

  function automatic int soft_value(input int level, input real sigma);
    int value;
    value = int'($floor(16.0 * level + 8.0 + sigma * gaussian() + 0.5));
    if (value < 0) begin
      value = 0;
    end
    if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  // ENCODER
  // Encodes random data for one frame. A non-negative end_state forces the
  // last three data inputs of a stream so that it enters the tail in that
  // state (stream A in end_state, stream B in 7 - end_state).
  task automatic build_frame(input int index, input real sigma, input int end_state);
    int state [2];
    int cycle_index;
    int symbol;
    int stream;
    int step;
    int x;
    int u;
    int a1;
    int a2;
    int a3;
    int feedback;
    int register_input;
    int target;
    int level;

    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      data[bit_index] = 1'($urandom);
    end

    state[0] = 0;
    state[1] = 0;
    for (cycle_index = 0; cycle_index < FRAME_CYCLES; cycle_index++) begin
      for (symbol = 0; symbol < 4; symbol++) begin
        stream = symbol % 2;
        step = 2 * cycle_index + symbol / 2;
        a1 = (state[stream] >> 2) & 1;
        a2 = (state[stream] >> 1) & 1;
        a3 = state[stream] & 1;
        feedback = a1 ^ a3;
        if (cycle_index < DATA_CYCLES) begin
          x = data[12 * cycle_index + 3 * symbol];
          u = 2 * data[12 * cycle_index + 3 * symbol + 2] + data[12 * cycle_index + 3 * symbol + 1];
          if (end_state >= 0 && step >= DATA_STEPS - 3) begin
            target = (stream == 0) ? end_state : 7 - end_state;
            register_input = (target >> (step - (DATA_STEPS - 3))) & 1;
            x = register_input ^ feedback;
            data[12 * cycle_index + 3 * symbol] = 1'(x);
          end
        end else begin
          x = (step < STEPS - 1) ? feedback : 0;
          u = 0;
        end
        register_input = x ^ feedback;
        level = 4 * u + 2 * x + a2;
        frame_symbols[cycle_index][8 * symbol +: 8] = 8'(soft_value(level, sigma));
        state[stream] = (register_input << 2) | (a1 << 1) | a2;
      end
    end

    if (state[0] != 0 || state[1] != 0) begin
      fail("encoder did not return to state 0 after the tail");
    end

    for (cycle_index = 0; cycle_index < DATA_CYCLES; cycle_index++) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        sent_word[index][cycle_index][bit_index] = data[12 * cycle_index + bit_index];
      end
    end
  endtask

  // REFERENCE DECODER
  // Written directly from the line format: survivors hold (x, u) per step and
  // the two steps pushed out of state 0's survivor leave the decoder.
  function automatic int level_of(input int sample, input int subset);
    int numerator;
    int level;
    numerator = sample - 16 * subset + 23;
    level = (numerator < 0) ? 0 : numerator / 64;
    return (level > 3) ? 3 : level;
  endfunction

  function automatic int metric_of(input int sample, input int subset);
    int distance;
    int metric;
    distance = sample - (64 * level_of(sample, subset) + 16 * subset + 8);
    if (distance < 0) begin
      distance = -distance;
    end
    metric = distance * distance / 4;
    return (metric > 511) ? 511 : metric;
  endfunction

  function automatic bit less(input int first, input int second);
    return ((first - second) & 8191) >= 4096;
  endfunction

  logic [2:0] decoded [2][DATA_STEPS];

  task automatic reference_stream(input int stream);
    int metric [8];
    int next_metric [8];
    logic [2:0] path [8][64];
    logic [2:0] next_path [8][64];
    int length;
    int produced;
    int first_sample;
    int second_sample;
    int pair [4][4];
    int candidate [4];
    int chosen_x1 [4];
    int chosen_u1 [4];
    int chosen_x2 [4];
    int chosen_u2 [4];
    int c1;
    int c2;
    int c3;
    int a2;
    int a3;
    int x1;
    int x2;
    int subset1;
    int subset2;
    int predecessor;
    int w01;
    int w23;
    int win;

    for (int state = 0; state < 8; state++) begin
      metric[state] = (state == 0) ? 0 : 1536;
    end
    length = 0;
    produced = 0;

    for (int cycle_index = 0; cycle_index < FRAME_CYCLES; cycle_index++) begin
      first_sample = int'(frame_symbols[cycle_index][8 * stream +: 8]);
      second_sample = int'(frame_symbols[cycle_index][8 * (stream + 2) +: 8]);
      for (int s1 = 0; s1 < 4; s1++) begin
        for (int s2 = 0; s2 < 4; s2++) begin
          pair[s1][s2] = metric_of(first_sample, s1) + metric_of(second_sample, s2);
        end
      end

      for (int state = 0; state < 8; state++) begin
        c1 = (state >> 2) & 1;
        c2 = (state >> 1) & 1;
        c3 = state & 1;
        for (int p = 0; p < 4; p++) begin
          a2 = (p >> 1) & 1;
          a3 = p & 1;
          x1 = c2 ^ c3 ^ a3;
          subset1 = 2 * x1 + a2;
          x2 = c1 ^ c2 ^ a2;
          subset2 = 2 * x2 + c3;
          candidate[p] = (metric[4 * c3 + p] + pair[subset1][subset2]) & 8191;
          chosen_x1[p] = x1;
          chosen_u1[p] = level_of(first_sample, subset1);
          chosen_x2[p] = x2;
          chosen_u2[p] = level_of(second_sample, subset2);
        end
        w01 = less(candidate[1], candidate[0]) ? 1 : 0;
        w23 = less(candidate[3], candidate[2]) ? 3 : 2;
        win = less(candidate[w23], candidate[w01]) ? w23 : w01;
        next_metric[state] = candidate[win];
        predecessor = 4 * c3 + win;
        for (int entry = 0; entry < length; entry++) begin
          next_path[state][entry] = path[predecessor][entry];
        end
        next_path[state][length] = 3'((chosen_u1[win] << 1) | chosen_x1[win]);
        next_path[state][length + 1] = 3'((chosen_u2[win] << 1) | chosen_x2[win]);
      end

      length = length + 2;
      if (length > SURVIVOR_DEPTH) begin
        decoded[stream][produced] = next_path[0][0];
        decoded[stream][produced + 1] = next_path[0][1];
        produced = produced + 2;
        for (int state = 0; state < 8; state++) begin
          for (int entry = 0; entry < SURVIVOR_DEPTH; entry++) begin
            next_path[state][entry] = next_path[state][entry + 2];
          end
        end
        length = SURVIVOR_DEPTH;
      end
      for (int state = 0; state < 8; state++) begin
        metric[state] = next_metric[state];
        for (int entry = 0; entry < length; entry++) begin
          path[state][entry] = next_path[state][entry];
        end
      end
    end

    for (int entry = 0; entry < SURVIVOR_DEPTH - 4; entry++) begin
      decoded[stream][produced] = path[0][entry];
      produced = produced + 1;
    end

    if (produced != DATA_STEPS) begin
      fail($sformatf("reference decoder produced %0d steps", produced));
    end
  endtask

  task automatic reference_frame(input int index);
    reference_stream(0);
    reference_stream(1);
    for (int word = 0; word < DATA_CYCLES; word++) begin
      reference_word[index][word] = {decoded[1][2 * word + 1], decoded[0][2 * word + 1], decoded[1][2 * word], decoded[0][2 * word]};
    end
  endtask

  // STIMULUS
  task automatic drive(input bit frame, input bit valid, input logic [31:0] symbols);
    rx_frame = frame;
    rx_valid = valid;
    rx_symbols = symbols;
    @(negedge rx_clk);
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      drive(1'($urandom), 1'b0, $urandom);
    end
  endtask

  task automatic ignored_valid(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      drive(1'b0, 1'b1, $urandom);
    end
  endtask

  // Sends a frame of `cycles` valid cycles (FRAME_CYCLES for a complete one),
  // with an idle cycle before roughly one cycle in eight when gaps is set.
  task automatic send_frame(input real sigma, input int end_state, input bit gaps, input int cycles, input frame_kind_t frame_kind);
    int index;
    index = frame_total;
    frame_total++;
    build_frame(index, sigma, end_state);
    reference_frame(index);
    kind[index] = frame_kind;
    check_data[index] = sigma <= 4.0;
    deadline[index] = 0;
    if (frame_kind == ABORTED) begin
      expected_count[index] = (cycles > SURVIVOR_DEPTH / 2) ? cycles - SURVIVOR_DEPTH / 2 : 0;
      aborted_total++;
    end else if (frame_kind == RESET_CUT) begin
      expected_count[index] = -1;
    end else begin
      expected_count[index] = DATA_CYCLES;
    end

    for (int cycle_index = 0; cycle_index < cycles; cycle_index++) begin
      if (gaps && cycle_index > 0 && $urandom_range(7) == 0) begin
        idle(1 + $urandom_range(3));
      end
      if (cycle_index == SURVIVOR_DEPTH / 2) begin
        first_word_edge[index] = cycle + 1;
      end
      drive(cycle_index == 0, 1'b1, frame_symbols[cycle_index]);
    end
  endtask

  // MONITOR
  int  word_frame;
  int  word_index;
  bit  awaiting_abort;
  int  aborts_seen;
  int  frames_done;
  int  words_checked;
  int  words_against_data;
  int  words_off_data;

  initial begin
    word_frame = 0;
    word_index = 0;
    awaiting_abort = 1'b0;
    aborts_seen = 0;
    frames_done = 0;
    words_checked = 0;
    words_against_data = 0;
    words_off_data = 0;
  end

  always @(negedge rx_clk) begin
    if (rst_n !== 1'b1) begin
      if (word_frame < frame_total && kind[word_frame] == RESET_CUT) begin
        word_frame++;
        word_index = 0;
      end
    end else begin
      if (dec_valid) begin
        while (word_frame < frame_total && kind[word_frame] == ABORTED && expected_count[word_frame] == 0) begin
          word_frame++;
        end
        if (word_frame >= frame_total) begin
          fail("word with no frame outstanding");
        end else if (awaiting_abort) begin
          fail($sformatf("word of frame %0d after its %0d words, before frame_aborted", word_frame, word_index));
        end else begin
          if (dec_first != (word_index == 0)) begin
            fail($sformatf("frame %0d word %0d: dec_first is %0b", word_frame, word_index, dec_first));
          end
          if (word_index == 0 && cycle - first_word_edge[word_frame] != LATENCY) begin
            fail($sformatf("frame %0d: first word %0d edges after its input", word_frame, cycle - first_word_edge[word_frame]));
          end
          if (dec_last != (kind[word_frame] == COMPLETE && word_index == DATA_CYCLES - 1)) begin
            fail($sformatf("frame %0d word %0d: dec_last is %0b", word_frame, word_index, dec_last));
          end
          if (word_index < DATA_CYCLES && dec_data !== reference_word[word_frame][word_index]) begin
            fail($sformatf("frame %0d word %0d: %03h, reference %03h", word_frame, word_index, dec_data, reference_word[word_frame][word_index]));
          end
          if (word_index < DATA_CYCLES && check_data[word_frame] && dec_data !== sent_word[word_frame][word_index]) begin
            fail($sformatf("frame %0d word %0d: %03h, sent %03h", word_frame, word_index, dec_data, sent_word[word_frame][word_index]));
          end
          if (word_index < DATA_CYCLES) begin
            words_checked++;
            if (check_data[word_frame]) begin
              words_against_data++;
            end else if (reference_word[word_frame][word_index] != sent_word[word_frame][word_index]) begin
              words_off_data++;
            end
          end
          word_index++;
          if (word_index == expected_count[word_frame]) begin
            if (kind[word_frame] == ABORTED) begin
              awaiting_abort = 1'b1;
            end else begin
              if (deadline[word_frame] != 0 && cycle >= deadline[word_frame]) begin
                fail($sformatf("frame %0d finished at cycle %0d, after its gap ended at %0d", word_frame, cycle, deadline[word_frame]));
              end
              frames_done++;
              word_frame++;
              word_index = 0;
            end
          end
        end
      end
      if (frame_aborted) begin
        aborts_seen++;
        if (awaiting_abort) begin
          awaiting_abort = 1'b0;
          frames_done++;
          word_frame++;
          word_index = 0;
        end
      end
    end
  end

  // SEQUENCE
  int seed;
  int seed_state;

  initial begin
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    seed_state = seed;
    void'($urandom(seed_state));
    errors = 0;
    frame_total = 0;
    aborted_total = 0;
    rst_n = 1'b0;
    rx_frame = 1'b0;
    rx_valid = 1'b0;
    rx_symbols = '0;
    repeat (4) @(negedge rx_clk);
    rst_n = 1'b1;

    // valid before any strobe is ignored
    ignored_valid(30);

    // clean, lightly noisy and gapped frames back to back
    send_frame(0.0, -1, 1'b0, FRAME_CYCLES, COMPLETE);
    send_frame(4.0, -1, 1'b0, FRAME_CYCLES, COMPLETE);
    send_frame(0.0, -1, 1'b1, FRAME_CYCLES, COMPLETE);

    // the flush must leave in a long gap after a frame
    idle(300);
    deadline[frame_total - 1] = cycle;
    ignored_valid(20);

    // every end state before the tail
    for (int end_state = 0; end_state < 8; end_state++) begin
      send_frame(3.0, end_state, end_state % 2 == 1, FRAME_CYCLES, COMPLETE);
    end

    // noise that saturates branch metrics, checked against the reference only
    send_frame(12.0, -1, 1'b0, FRAME_CYCLES, COMPLETE);
    send_frame(24.0, -1, 1'b1, FRAME_CYCLES, COMPLETE);

    // early strobe at valid cycle 700, then a complete frame
    send_frame(0.0, -1, 1'b0, 700, ABORTED);
    send_frame(0.0, -1, 1'b0, FRAME_CYCLES, COMPLETE);

    // early strobe while the previous frame is still flushing, then strobes
    // on two valid cycles in a row
    send_frame(0.0, -1, 1'b0, 5, ABORTED);
    send_frame(0.0, -1, 1'b0, 1, ABORTED);
    send_frame(4.0, -1, 1'b1, FRAME_CYCLES, COMPLETE);

    // reset in the middle of a frame
    idle(100);
    send_frame(0.0, -1, 1'b0, 900, RESET_CUT);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    send_frame(0.0, -1, 1'b0, FRAME_CYCLES, COMPLETE);
    idle(200);

    if (word_frame != frame_total || word_index != 0 || awaiting_abort) begin
      fail($sformatf("stopped at frame %0d word %0d of %0d frames", word_frame, word_index, frame_total));
    end
    if (aborts_seen != aborted_total) begin
      fail($sformatf("%0d frame_aborted pulses for %0d aborted frames", aborts_seen, aborted_total));
    end

    $display("depth %0d seed %0d: %0d frames sent, %0d finished, %0d aborted", SURVIVOR_DEPTH, seed, frame_total, frames_done, aborts_seen);
    $display("%0d words matched the reference, %0d of them also the sent data, %0d noisy words decoded wrongly by both", words_checked, words_against_data, words_off_data);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("ERROR: timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
