`timescale 1ns / 1ps

module tb_tx_path;

  localparam int FRAME_CYCLES = 1362;
  localparam int DATA_CYCLES = 1360;
  localparam int FRAME_BYTES = 2040;
  localparam int PAYLOAD_BYTES = 1976;
  localparam int CELLS_PER_FRAME = 38;
  localparam int CELL_WORDS = 13;
  localparam int IDLE = 7;
  localparam int AVAIL_LAG = 4;         // registers between the stand-in's pointers and rd_cell_avail
  localparam longint ARRIVAL_DELAY = 64'(CELL_WORDS) + 64'(AVAIL_LAG) - 64'd2;  // push to rd_cell_avail
  localparam int WINDOW = 5;            // cycles an order rule needs a cell to be visible
  localparam int QUEUE_SPAN = 16384;    // ring sizes, far above any backlog
  localparam int EXPECTED_SPAN = 2048;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic tx_rst_pin = 1'b0;
  logic rst_n;
  logic tx_hold = 1'b0;

  always #4 clk = ~clk;

  kr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(tx_rst_pin),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  // DUT WIRING
  logic [5:0]   rd_cell_avail = '0;
  logic [5:0]   rd_req;
  logic [191:0] rd_data = '0;
  logic [5:0]   rd_data_valid = '0;
  logic         sch_valid;
  logic [15:0]  sch_data;
  logic         sch_cw_first;
  logic         sch_frame_first;
  logic         enc_ready;
  logic         ilv_frame_ready;
  logic         enc_valid;
  logic [15:0]  enc_data;
  logic         enc_cw_first;
  logic         enc_frame_first;
  logic         ilv_valid;
  logic         ilv_first;
  logic         ilv_tail;
  logic [11:0]  ilv_bits;
  logic         tcm_valid;
  logic         tcm_first;
  logic [7:0]   tcm_coded;
  logic [7:0]   tcm_uncoded;
  logic [15:0]  tx_symbols;
  logic         tx_valid;
  logic         tx_frame;
  logic [7:0]   tx_count_inc;
  logic [127:0] bc_in_data = '0;
  logic         bc_in_valid = 1'b0;
  logic         bc_in_last = 1'b0;
  logic [127:0] bc_out_data;
  logic         bc_out_valid;
  logic         bc_out_last;

  kr_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tx_hold(tx_hold),
    .rd_cell_avail(rd_cell_avail),
    .rd_req(rd_req),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .sch_valid(sch_valid),
    .sch_data(sch_data),
    .sch_cw_first(sch_cw_first),
    .sch_frame_first(sch_frame_first),
    .enc_ready(enc_ready),
    .cell_count_inc(tx_count_inc[7:1])
  );

  kr_rs_encoder u_rs_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sch_valid(sch_valid),
    .sch_data(sch_data),
    .sch_cw_first(sch_cw_first),
    .sch_frame_first(sch_frame_first),
    .enc_ready(enc_ready),
    .ilv_frame_ready(ilv_frame_ready),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .enc_cw_first(enc_cw_first),
    .enc_frame_first(enc_frame_first)
  );

  kr_interleaver u_interleaver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .enc_cw_first(enc_cw_first),
    .enc_frame_first(enc_frame_first),
    .ilv_frame_ready(ilv_frame_ready),
    .ilv_valid(ilv_valid),
    .ilv_first(ilv_first),
    .ilv_tail(ilv_tail),
    .ilv_bits(ilv_bits)
  );

  kr_trellis_encoder u_trellis_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .ilv_valid(ilv_valid),
    .ilv_first(ilv_first),
    .ilv_tail(ilv_tail),
    .ilv_bits(ilv_bits),
    .tcm_valid(tcm_valid),
    .tcm_first(tcm_first),
    .tcm_coded(tcm_coded),
    .tcm_uncoded(tcm_uncoded)
  );

  kr_mapper u_mapper (
    .clk(clk),
    .rst_n(rst_n),
    .tcm_valid(tcm_valid),
    .tcm_first(tcm_first),
    .tcm_coded(tcm_coded),
    .tcm_uncoded(tcm_uncoded),
    .tx_symbols(tx_symbols),
    .tx_valid(tx_valid),
    .tx_frame(tx_frame),
    .frame_count_inc(tx_count_inc[0])
  );

  kr_backchannel_pipe u_backchannel_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .bc_in_data(bc_in_data),
    .bc_in_valid(bc_in_valid),
    .bc_in_last(bc_in_last),
    .bc_out_data(bc_out_data),
    .bc_out_valid(bc_out_valid),
    .bc_out_last(bc_out_last)
  );

  // GF(256) AND CRC
  int gf_exp [512];
  int gf_log [256];

  initial begin
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 255] = value;
      gf_log[value] = i;
      value = value << 1;
      if ((value & 256) != 0) value = value ^ 'h11D;
    end
  end

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // Generator polynomial from its roots, highest degree first (gen[0] = 1).
  int generator [9];

  initial begin
    #1;
    generator[0] = 1;
    for (int i = 1; i < 9; i++) generator[i] = 0;
    for (int root = 0; root < 8; root++) begin
      for (int i = root + 1; i >= 1; i--) begin
        generator[i] = generator[i] ^ gf_mul(generator[i - 1], gf_exp[root]);
      end
    end
  end

  function automatic logic [7:0] crc8(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2);
    logic [7:0] crc;
    logic [7:0] data [3];
    data[0] = b0;
    data[1] = b1;
    data[2] = b2;
    crc = 8'h00;
    for (int i = 0; i < 3; i++) begin
      crc = crc ^ data[i];
      for (int k = 0; k < 8; k++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  // BENCH STATE
  int          errors = 0;
  longint      cycle = 0;

  // Rings with free-running indices, because arrays of queues are not reliable in Verilator
  logic [415:0] expected [6][EXPECTED_SPAN];  // cells per tunnel in order of arrival
  longint      expected_time [6][EXPECTED_SPAN];  // arrival cycle, or -1 when not timed
  int          expected_head [6];
  int          expected_tail [6];
  logic [31:0] queue_words [6][QUEUE_SPAN];
  int          queue_head [6];
  int          queue_tail [6];
  int          queue_published [6];     // words the read side can see
  int          words_read_in_cell [6];
  logic [5:0]  avail_stage [AVAIL_LAG];
  int          withdraw [6];
  logic [31:0] return_data [6];
  logic [5:0]  return_valid;
  int          commits [$];
  int          east_cells [$];
  int          sequence_number = 0;

  // Traffic controls set by the test sequence
  int          traffic_per_mille = 0;   // new cells per 1,000 cycles
  bit          timed_mode = 0;
  int          static_load [6];
  bit          static_request = 0;
  bit          flush_armed [6];
  int          flushes_done = 0;
  int          redirects_seen = 0;

  // Measurements
  longint      release_cycle = -1;
  longint      first_frame_after_release [$];
  int          reset_positions [$];     // frame position when tx_rst_n fell
  longint      latency_min = 1 << 30;
  longint      latency_max = 0;
  longint      latency_sum = 0;
  int          latency_count = 0;
  int          frames_checked = 0;
  int          cells_checked [8];
  int          frame_pulses = 0;
  int          bc_checks = 0;
  longint      build_start = 0;
  longint      build_longest = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [415:0] make_cell(int tunnel, int number);
    logic [415:0] cell_bits;
    logic [7:0] header0;
    logic [7:0] header1;
    logic [7:0] header2;
    header0 = {5'($urandom), 3'(tunnel)};
    header1 = 8'(number);
    header2 = 8'(number >> 8);
    cell_bits[31:0] = {crc8(header0, header1, header2), header2, header1, header0};
    for (int w = 1; w < CELL_WORDS; w++) cell_bits[32*w +: 32] = $urandom;
    return cell_bits;
  endfunction

  task automatic push_cell(int queue, longint arrival);
    logic [415:0] cell_bits;
    cell_bits = make_cell(queue, sequence_number);
    sequence_number++;
    expected[queue][expected_tail[queue] % EXPECTED_SPAN] = cell_bits;
    expected_time[queue][expected_tail[queue] % EXPECTED_SPAN] = arrival;
    expected_tail[queue]++;
    for (int w = 0; w < CELL_WORDS; w++) begin
      queue_words[queue][queue_tail[queue] % QUEUE_SPAN] = cell_bits[32*w +: 32];
      queue_tail[queue]++;
    end
  endtask

  function automatic int pending_cells();
    int total;
    total = 0;
    for (int q = 0; q < 6; q++) total += expected_tail[q] - expected_head[q];
    return total;
  endfunction

  // A flush drops the cells that are still in the queue, which are the newest ones.
  task automatic flush_queue(int queue);
    int cells;
    cells = (queue_tail[queue] - queue_head[queue]) / CELL_WORDS;
    expected_tail[queue] -= cells;
    queue_head[queue] = queue_tail[queue];
    queue_published[queue] = queue_tail[queue];
    withdraw[queue] = 4;
  endtask

  // EAST FRAME CAPTURE
  bit          in_frame = 0;
  bit          stream_started = 0;
  int          frame_position = 0;
  longint      frame_start = 0;
  logic [2:0]  trellis_state [2];
  bit          frame_bits [16320];

  function automatic int first_symbol_cycle(int slot);
    int best;
    best = FRAME_CYCLES;
    for (int b = 0; b < 52; b++) begin
      int payload;
      int codeword;
      int position;
      int frame_byte;
      payload = 52 * slot + b;
      codeword = payload / 247;
      position = payload % 247;
      frame_byte = 8 * position + codeword;
      if ((8 * frame_byte) / 12 < best) best = (8 * frame_byte) / 12;
    end
    return best;
  endfunction

  task automatic check_frame();
    logic [7:0] frame_byte [FRAME_BYTES];
    logic [7:0] payload [PAYLOAD_BYTES];
    for (int m = 0; m < FRAME_BYTES; m++) begin
      for (int k = 0; k < 8; k++) frame_byte[m][k] = frame_bits[8 * m + k];
    end

    // Deinterleave and check parity
    for (int i = 0; i < 8; i++) begin
      int remainder [8];
      for (int k = 0; k < 8; k++) remainder[k] = 0;
      for (int j = 0; j < 247; j++) begin
        int feedback;
        feedback = int'(frame_byte[8 * j + i]) ^ remainder[0];
        for (int k = 0; k < 7; k++) remainder[k] = remainder[k + 1] ^ gf_mul(feedback, generator[k + 1]);
        remainder[7] = gf_mul(feedback, generator[8]);
        payload[247 * i + j] = frame_byte[8 * j + i];
      end
      for (int k = 0; k < 8; k++) begin
        if (int'(frame_byte[8 * (247 + k) + i]) != remainder[k]) begin
          fail($sformatf("codeword %0d parity byte %0d is %02x, expected %02x", i, k,
                         frame_byte[8 * (247 + k) + i], remainder[k]));
        end
      end
    end

    // Cells
    for (int c = 0; c < CELLS_PER_FRAME; c++) begin
      logic [415:0] cell_bits;
      int tunnel;
      for (int b = 0; b < 52; b++) cell_bits[8 * b +: 8] = payload[52 * c + b];
      tunnel = int'(cell_bits[2:0]);
      east_cells.push_back(tunnel);
      if (east_cells.size() > commits.size()) begin
        fail("cell sent east without a counter pulse");
      end else if (commits[east_cells.size() - 1] != tunnel) begin
        fail($sformatf("slot %0d carries tunnel %0d, the counters said %0d", east_cells.size() - 1, tunnel,
                       commits[east_cells.size() - 1]));
      end
      cells_checked[tunnel]++;
      if (cell_bits[31:24] != crc8(cell_bits[7:0], cell_bits[15:8], cell_bits[23:16])) begin
        fail($sformatf("cell %0d header CRC wrong", c));
      end
      if (tunnel == IDLE) begin
        if (cell_bits[31:0] != 32'h1600_0007 || cell_bits[415:32] != '0) fail($sformatf("idle cell %0d malformed", c));
      end else if (tunnel == 6) begin
        fail("cell on the reserved tunnel");
      end else if (expected_tail[tunnel] == expected_head[tunnel]) begin
        fail($sformatf("unexpected cell on tunnel %0d", tunnel));
      end else begin
        longint arrival;
        if (cell_bits != expected[tunnel][expected_head[tunnel] % EXPECTED_SPAN]) begin
          fail($sformatf("cell %0d on tunnel %0d differs from the queued cell", c, tunnel));
        end
        arrival = expected_time[tunnel][expected_head[tunnel] % EXPECTED_SPAN];
        expected_head[tunnel]++;
        if (arrival >= 0) begin
          longint latency;
          latency = frame_start + longint'(first_symbol_cycle(c)) - arrival;
          latency_sum += latency;
          latency_count++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end

    frames_checked++;
  endtask

  // ORDER RULE HISTORY
  logic [5:0]  avail_history [WINDOW];
  bit          hold_history [WINDOW + 1];
  int          last_video = 2;
  int          last_ethernet = 1;

  function automatic bit visible_throughout(int queue);
    for (int i = 0; i < WINDOW; i++) if (!avail_history[i][queue]) return 0;
    return 1;
  endfunction

  function automatic bit hold_seen();
    for (int i = 0; i <= WINDOW; i++) if (hold_history[i]) return 1;
    return 0;
  endfunction

  function automatic bit hold_throughout();
    for (int i = 0; i <= WINDOW; i++) if (!hold_history[i]) return 0;
    return 1;
  endfunction

  task automatic check_choice(int choice);
    bit hold_any;
    hold_any = hold_seen();
    commits.push_back(choice);
    if (choice != IDLE && hold_throughout()) fail($sformatf("queue %0d served under TX_HOLD", choice));
    if (hold_any) begin
      if (choice >= 0 && choice <= 2) last_video = choice;
      if (choice == 3 || choice == 4) last_ethernet = choice;
      return;
    end
    if (choice == IDLE) begin
      for (int q = 0; q < 6; q++) if (visible_throughout(q)) fail($sformatf("idle cell sent while queue %0d had a cell", q));
    end else if (choice <= 2) begin
      if (visible_throughout(5)) fail("video served ahead of control");
      for (int step = 1; step < 3; step++) begin
        int candidate;
        candidate = (last_video + step) % 3;
        if (candidate == choice) break;
        if (visible_throughout(candidate)) fail($sformatf("video %0d skipped its turn for %0d", candidate, choice));
      end
      last_video = choice;
    end else if (choice <= 4) begin
      for (int q = 0; q < 3; q++) if (visible_throughout(q)) fail("Ethernet served ahead of video");
      if (visible_throughout(5)) fail("Ethernet served ahead of control");
      if (choice != (last_ethernet == 3 ? 4 : 3) && visible_throughout(last_ethernet == 3 ? 4 : 3)) begin
        fail("Ethernet round robin broken");
      end
      last_ethernet = choice;
    end
  endtask

  // BACK-CHANNEL REFERENCE
  logic [129:0] bc_history [3];
  bit           reset_history [3];

  // MAIN CLOCKED BENCH
  always @(posedge clk) begin
    logic [5:0] avail_raw;
    cycle++;

    // Back-channel, compared with the inputs of two cycles ago
    if (rst_n && reset_history[0] && reset_history[1]) begin
      if (bc_out_valid != bc_history[1][129] || bc_out_last != bc_history[1][128]) fail("back-channel control not delayed by two cycles");
      if (bc_history[1][129] && bc_out_data != bc_history[1][127:0]) fail("back-channel data not delayed by two cycles");
      bc_checks++;
    end else if (!rst_n && (bc_out_valid || bc_out_last)) begin
      fail("back-channel valid during reset");
    end
    bc_history[2] = bc_history[1];
    bc_history[1] = bc_history[0];
    bc_history[0] = {bc_in_valid, bc_in_last, bc_in_data};
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = rst_n;
    bc_in_data <= {$urandom, $urandom, $urandom, $urandom};
    bc_in_valid <= 1'($urandom);
    bc_in_last <= 1'($urandom);

    // Order rules from the counter pulses
    for (int i = WINDOW - 1; i > 0; i--) avail_history[i] = avail_history[i - 1];
    avail_history[0] = rd_cell_avail;
    for (int i = WINDOW; i > 0; i--) hold_history[i] = hold_history[i - 1];
    hold_history[0] = tx_hold;
    if (rst_n) begin
      if (tx_count_inc[1]) check_choice(IDLE);
      for (int q = 0; q < 6; q++) if (tx_count_inc[2 + q]) check_choice(q);
      if ($countones(tx_count_inc[7:1]) > 1) fail("two cells counted in one cycle");
      if (tx_count_inc[0] != (tx_valid && tx_frame)) fail("TX_FRAMES pulse not with tx_frame");
      if (tx_count_inc[0]) frame_pulses++;
      if (u_scheduler.issue_pending && u_scheduler.first_word && !u_scheduler.keep_source) redirects_seen++;
      if (enc_valid && enc_frame_first) build_start = cycle;
      if (u_interleaver.write_last && cycle - build_start > build_longest) build_longest = cycle - build_start;
    end

    // East stream
    if (!rst_n) begin
      if (tx_valid || tx_frame) fail("tx_valid during reset");
      in_frame = 0;
      stream_started = 0;
      commits.delete();
      east_cells.delete();
      last_video = 2;
      last_ethernet = 1;
    end else begin
      if (tx_frame && !tx_valid) fail("tx_frame without tx_valid");
      if (stream_started && !tx_valid) fail("gap between frames");
      if (tx_valid) begin
        if (tx_frame) begin
          if (in_frame) fail($sformatf("frame cut at position %0d", frame_position));
          if (!stream_started) first_frame_after_release.push_back(cycle - 1 - release_cycle);
          in_frame = 1;
          stream_started = 1;
          frame_position = 0;
          frame_start = cycle - 1;
          trellis_state[0] = 3'b000;
          trellis_state[1] = 3'b000;
        end else if (!in_frame) begin
          fail("tx_valid before the first tx_frame");
        end
        if (in_frame) begin
          for (int k = 0; k < 4; k++) begin
            logic [3:0] level;
            int stream;
            int step;
            logic x;
            logic feedback;
            level = tx_symbols[4 * k +: 4];
            stream = k % 2;
            step = 2 * frame_position + k / 2;
            x = level[1];
            feedback = trellis_state[stream][2] ^ trellis_state[stream][0];
            if (level[0] != trellis_state[stream][1]) fail($sformatf("parity bit wrong, symbol %0d position %0d", k, frame_position));
            if (frame_position < DATA_CYCLES) begin
              frame_bits[12 * frame_position + 3 * k] = level[1];
              frame_bits[12 * frame_position + 3 * k + 1] = level[2];
              frame_bits[12 * frame_position + 3 * k + 2] = level[3];
            end else begin
              if (level[3:2] != 2'b00) fail("uncoded bits in the tail");
              if (step < 2 * DATA_CYCLES + 3 && x != feedback) fail("tail input is not the feedback bit");
              if (step == 2 * DATA_CYCLES + 3 && x != 1'b0) fail("last tail input is not zero");
            end
            trellis_state[stream] = {x ^ feedback, trellis_state[stream][2:1]};
          end
          if (frame_position == FRAME_CYCLES - 1) begin
            if (trellis_state[0] != 3'b000 || trellis_state[1] != 3'b000) fail("tail left an encoder out of state 0");
            check_frame();
            in_frame = 0;
          end
          frame_position++;
        end
      end
    end

    // Stand-in queues: requests and returns
    rd_data_valid <= return_valid;
    for (int q = 0; q < 6; q++) rd_data[32 * q +: 32] <= return_data[q];
    return_valid = '0;
    if (!rst_n) begin
      for (int q = 0; q < 6; q++) begin
        queue_head[q] = queue_tail[q];
        queue_published[q] = queue_tail[q];
        expected_head[q] = expected_tail[q];
        words_read_in_cell[q] = 0;
        withdraw[q] = 0;
      end
      for (int i = 0; i < AVAIL_LAG; i++) avail_stage[i] = '0;
      rd_cell_avail <= '0;
    end else begin
      for (int q = 0; q < 6; q++) begin
        if (rd_req[q]) begin
          for (int other = 0; other < 6; other++) begin
            if (other != q && words_read_in_cell[other] != 0) fail("request to a second queue in mid-cell");
          end
          if (words_read_in_cell[q] == 0) begin
            if (!rd_cell_avail[q]) fail($sformatf("first request to queue %0d without rd_cell_avail", q));
            if (queue_published[q] - queue_head[q] < CELL_WORDS) fail($sformatf("first request to queue %0d without a whole cell", q));
          end
          if (queue_published[q] == queue_head[q]) begin
            fail("request to an empty queue");
            return_data[q] = 'x;
          end else begin
            return_data[q] = queue_words[q][queue_head[q] % QUEUE_SPAN];
            queue_head[q]++;
          end
          return_valid[q] = 1'b1;
          words_read_in_cell[q] = (words_read_in_cell[q] + 1) % CELL_WORDS;
        end
      end

      // Flush on request, when the scheduler has just chosen the queue
      for (int q = 0; q < 6; q++) begin
        if (withdraw[q] > 0) withdraw[q]--;
        if (flush_armed[q] && u_scheduler.fetch_state == 0 && u_scheduler.credit && u_scheduler.choice[q]
            && words_read_in_cell[q] == 0 && !rd_req[q]) begin
          flush_queue(q);
          flush_armed[q] = 0;
          flushes_done++;
        end
      end

      // New cells
      if (static_request) begin
        for (int q = 0; q < 6; q++) begin
          for (int n = 0; n < static_load[q]; n++) push_cell(q, -1);
        end
        static_request = 0;
      end
      if (traffic_per_mille > 0 && ($urandom % 1000) < traffic_per_mille) begin
        int queue;
        queue = $urandom % 6;
        if (!timed_mode) begin
          push_cell(queue, -1);
        end else if (pending_cells() == 0) begin
          push_cell(queue, cycle + ARRIVAL_DELAY);
        end
      end

      // The write pointer is published one word per cycle, and rd_cell_avail
      // compares it with the read pointer through AVAIL_LAG registers.
      for (int q = 0; q < 6; q++) begin
        if (queue_published[q] < queue_tail[q]) queue_published[q]++;
        avail_raw[q] = queue_published[q] - queue_head[q] >= CELL_WORDS;
      end
      for (int i = AVAIL_LAG - 1; i > 0; i--) avail_stage[i] = avail_stage[i - 1];
      avail_stage[0] = avail_raw;
      for (int q = 0; q < 6; q++) begin
        rd_cell_avail[q] <= avail_stage[AVAIL_LAG - 1][q] && withdraw[q] == 0;
      end
    end
  end

  // STANDALONE ENCODER WITH A NONZERO PAD

  // A second encoder is driven directly so that the pad lane, gaps in sch_valid
  // and a withheld frame start are exercised beyond what the scheduler sends.
  logic        pad_valid = 1'b0;
  logic [15:0] pad_data = '0;
  logic        pad_cw_first = 1'b0;
  logic        pad_frame_first = 1'b0;
  logic        pad_ready;
  logic        pad_frame_ready = 1'b0;
  logic        pad_out_valid;
  logic [15:0] pad_out_data;
  logic        pad_out_cw_first;
  logic        pad_out_frame_first;
  int          pad_pair = 0;
  int          pad_codeword = 0;
  int          pad_out_pair = 0;
  int          pad_pipe [$];
  logic [7:0]  pad_out_bytes [255];
  int          pad_codewords_checked = 0;
  logic        pad_frame_ready_before = 1'b0;

  kr_rs_encoder u_rs_encoder_pad (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sch_valid(pad_valid),
    .sch_data(pad_data),
    .sch_cw_first(pad_cw_first),
    .sch_frame_first(pad_frame_first),
    .enc_ready(pad_ready),
    .ilv_frame_ready(pad_frame_ready),
    .enc_valid(pad_out_valid),
    .enc_data(pad_out_data),
    .enc_cw_first(pad_out_cw_first),
    .enc_frame_first(pad_out_frame_first)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      pad_pair = 0;
      pad_codeword = 0;
      pad_out_pair = 0;
      pad_pipe.delete();
      pad_valid <= 1'b0;
    end else begin
      // Output side
      if (pad_out_valid) begin
        if (pad_out_frame_first && !pad_frame_ready_before) fail("frame started without a free bank");
        if (pad_out_cw_first != (pad_out_pair == 0)) fail("encoder codeword start out of step");
        if (pad_out_pair < 124) begin
          if (pad_pipe.size() == 0) begin
            fail("encoder output without input");
          end else if (pad_out_data != 16'(pad_pipe.pop_front())) begin
            fail("encoder data pair changed on the way through");
          end
        end
        if (pad_out_pair > 0) pad_out_bytes[2 * pad_out_pair - 1] = pad_out_data[7:0];
        pad_out_bytes[2 * pad_out_pair] = pad_out_data[15:8];
        if (pad_out_pair == 127) begin
          int remainder [8];
          for (int k = 0; k < 8; k++) remainder[k] = 0;
          for (int j = 0; j < 247; j++) begin
            int feedback;
            feedback = int'(pad_out_bytes[j]) ^ remainder[0];
            for (int k = 0; k < 7; k++) remainder[k] = remainder[k + 1] ^ gf_mul(feedback, generator[k + 1]);
            remainder[7] = gf_mul(feedback, generator[8]);
          end
          for (int k = 0; k < 8; k++) begin
            if (int'(pad_out_bytes[247 + k]) != remainder[k]) fail("standalone encoder parity wrong");
          end
          pad_codewords_checked++;
          pad_out_pair = 0;
        end else begin
          pad_out_pair++;
        end
      end

      // Input side
      if (pad_valid && pad_ready) begin
        pad_pipe.push_back(int'({16'h0000, pad_cw_first ? {pad_data[15:8], 8'h00} : pad_data}));
        if (pad_pair == 123) begin
          pad_pair = 0;
          pad_codeword = (pad_codeword + 1) % 8;
        end else begin
          pad_pair++;
        end
      end
      if (!pad_valid || pad_ready) begin
        pad_valid <= ($urandom % 4) != 0;
        pad_data <= 16'($urandom);
        pad_cw_first <= pad_pair == 0;
        pad_frame_first <= pad_pair == 0 && pad_codeword == 0;
      end
      pad_frame_ready_before = pad_frame_ready;
      pad_frame_ready <= ($urandom % 8) == 0;
    end
  end

  // TEST SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic tx_reset(int cycles);
    @(negedge clk);
    if (in_frame) reset_positions.push_back(frame_position);
    tx_rst_pin = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    tx_rst_pin = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (pending_cells() > 0 && waited < limit) begin
      wait_cycles(100);
      waited += 100;
    end
    if (pending_cells() > 0) fail($sformatf("%0d cells never left east", pending_cells()));
  endtask

  task automatic set_hold(bit value);
    @(negedge clk);
    tx_hold = value;
  endtask

  initial begin
    for (int q = 0; q < 6; q++) begin
      static_load[q] = 0;
      flush_armed[q] = 0;
    end

    // Reset, then idle frames only
    wait_cycles(5);
    tx_reset(0);
    wait_cycles(5 * FRAME_CYCLES);
    if (frames_checked < 3) fail("fewer than three frames after reset");
    for (int t = 0; t < 7; t++) if (t != IDLE && cells_checked[t] != 0) fail("queue cell sent with empty queues");

    // Preloaded queues under TX_HOLD, then the order on release
    set_hold(1'b1);
    static_load = '{4, 2, 3, 3, 1, 3};
    static_request = 1;
    wait_cycles(2 * FRAME_CYCLES);
    if (pending_cells() != 16) fail($sformatf("queues hold %0d cells under TX_HOLD, not 16", pending_cells()));
    begin
      int start;
      int expected_order [$];
      int remaining [6];
      int video;
      int ethernet;
      remaining = '{4, 2, 3, 3, 1, 3};
      video = last_video;
      ethernet = last_ethernet;
      while (remaining[5] > 0) begin
        expected_order.push_back(5);
        remaining[5]--;
      end
      while (remaining[0] + remaining[1] + remaining[2] > 0) begin
        for (int step = 1; step <= 3; step++) begin
          int candidate;
          candidate = (video + step) % 3;
          if (remaining[candidate] > 0) begin
            expected_order.push_back(candidate);
            remaining[candidate]--;
            video = candidate;
            break;
          end
        end
      end
      while (remaining[3] + remaining[4] > 0) begin
        int candidate;
        candidate = (ethernet == 3) ? 4 : 3;
        if (remaining[candidate] == 0) candidate = (candidate == 3) ? 4 : 3;
        expected_order.push_back(candidate);
        remaining[candidate]--;
        ethernet = candidate;
      end
      start = commits.size();
      set_hold(1'b0);
      wait_cycles(3 * FRAME_CYCLES);
      while (start < commits.size() && commits[start] == IDLE) start++;
      for (int i = 0; i < expected_order.size(); i++) begin
        if (start + i >= commits.size() || commits[start + i] != expected_order[i]) begin
          fail($sformatf("release order differs at cell %0d", i));
          break;
        end
      end
      if (start + expected_order.size() < commits.size() && commits[start + expected_order.size()] != IDLE) begin
        fail("no idle cell after the queues ran empty");
      end
    end
    drain(4 * FRAME_CYCLES);

    // Random traffic above the link rate, with TX_HOLD pulses and flushes
    traffic_per_mille = 35;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(2 * FRAME_CYCLES);
      flush_armed[$urandom % 6] = 1;
      if (round % 2 == 1) begin
        set_hold(1'b1);
        wait_cycles(300 + $urandom % 400);
        set_hold(1'b0);
      end
    end
    traffic_per_mille = 15;
    wait_cycles(4 * FRAME_CYCLES);
    traffic_per_mille = 0;
    drain(12 * FRAME_CYCLES);
    if (flushes_done == 0 || redirects_seen < flushes_done) fail("withdrawn cell did not redirect the first request");

    // Single cells into an idle link for the latency
    timed_mode = 1;
    traffic_per_mille = 4;
    wait_cycles(80 * FRAME_CYCLES);
    traffic_per_mille = 0;
    drain(4 * FRAME_CYCLES);
    timed_mode = 0;

    // tx reset in mid-frame with traffic
    traffic_per_mille = 30;
    wait_cycles(2 * FRAME_CYCLES + 700);
    tx_reset(20);
    wait_cycles(4 * FRAME_CYCLES);
    traffic_per_mille = 0;
    drain(8 * FRAME_CYCLES);
    wait_cycles(FRAME_CYCLES);

    // RESULTS
    $display("frames checked %0d, TX_FRAMES pulses %0d", frames_checked, frame_pulses);
    $display("cells east: V0 %0d V1 %0d V2 %0d E0 %0d E1 %0d C %0d idle %0d",
             cells_checked[0], cells_checked[1], cells_checked[2], cells_checked[3],
             cells_checked[4], cells_checked[5], cells_checked[7]);
    $display("longest frame build, first pair to bank full: %0d cycles", build_longest + 1);
    $display("standalone encoder codewords checked %0d", pad_codewords_checked);
    if (pad_codewords_checked < 100) fail("standalone encoder checked too few codewords");
    $display("flushes %0d, redirected first requests %0d, back-channel cycles compared %0d", flushes_done, redirects_seen, bc_checks);
    foreach (first_frame_after_release[i]) begin
      $display("reset release %0d: tx_frame rises at edge %0d after the pin", i, first_frame_after_release[i]);
    end
    if (latency_count > 0) begin
      $display("cell arrival to first symbol east: min %0d, max %0d, mean %0d cycles over %0d cells",
               latency_min, latency_max, latency_sum / longint'(latency_count), latency_count);
    end else begin
      fail("no latency measured");
    end
    if (first_frame_after_release.size() != 2) fail("missing first frame after a reset");
    if (reset_positions.size() != 1) fail("the tx reset did not fall inside a frame");
    foreach (reset_positions[i]) $display("tx reset asserted at frame position %0d", reset_positions[i]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
