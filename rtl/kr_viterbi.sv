// Radix-4 Viterbi decoder for one trellis stream with register-exchange survivors.
module kr_viterbi #(
  parameter int SURVIVOR_DEPTH = 32
) (
  input  logic         rx_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         step_valid,
  input  logic         next_frame_start,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic         frame_abort,
  input  logic [159:0] pair_sum,      // P[s1][s2] at 10*(4*s1+s2)
  input  logic [15:0]  uncoded,       // u(s) of step 1 at 2*s, of step 2 at 8+2*s

  output logic         dec_valid,
  output logic [5:0]   dec_bits,
  output logic         dec_first,
  output logic         dec_last,
  output logic         frame_aborted
);

  localparam int DEPTH = SURVIVOR_DEPTH;
  localparam int SLOTS = SURVIVOR_DEPTH / 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FLUSH_WORDS = SLOTS - 2;

  localparam logic [12:0] START_METRIC = 13'd1536;

  // Pair sum index of a branch
  function automatic int pair_index(int state, int pred);
    int c1;
    int c2;
    int c3;
    int a2;
    int a3;
    int x1;
    int x2;
    c1 = (state >> 2) & 1;
    c2 = (state >> 1) & 1;
    c3 = state & 1;
    a2 = (pred >> 1) & 1;
    a3 = pred & 1;
    x1 = c2 ^ c3 ^ a3;
    x2 = c1 ^ c2 ^ a2;
    return 4 * (2 * x1 + a2) + (2 * x2 + c3);
  endfunction

  logic [12:0] path_metric [8];

  // ADD-COMPARE-SELECT
  // The six comparisons of a state run in parallel, each as the sign of the
  // metric difference plus a pair-sum difference formed outside the loop.
  localparam logic [11:0] FIRST = {2'd3, 2'd3, 2'd2, 2'd2, 2'd3, 2'd1};     // comparison 5 down to 0
  localparam logic [11:0] SECOND = {2'd1, 2'd0, 2'd1, 2'd0, 2'd2, 2'd0};

  logic [1:0]  winner [8];
  logic [12:0] metric_next [8];

  for (genvar state = 0; state < 8; state++) begin : g_acs
    localparam int BASE = 4 * (state % 2);

    logic [12:0] candidate [4];
    logic [5:0]  less;
    logic        upper;

    // Candidates
    for (genvar pred = 0; pred < 4; pred++) begin : g_candidate
      assign candidate[pred] = path_metric[BASE + pred] + 13'(pair_sum[10 * pair_index(state, pred) +: 10]);
    end

    for (genvar pair = 0; pair < 6; pair++) begin : g_compare
      localparam int PRED_FIRST = int'(FIRST[2 * pair +: 2]);
      localparam int PRED_SECOND = int'(SECOND[2 * pair +: 2]);
      localparam int INDEX_FIRST = pair_index(state, PRED_FIRST);
      localparam int INDEX_SECOND = pair_index(state, PRED_SECOND);
      localparam int HIGH = (INDEX_FIRST > INDEX_SECOND) ? INDEX_FIRST : INDEX_SECOND;
      localparam int LOW = (INDEX_FIRST > INDEX_SECOND) ? INDEX_SECOND : INDEX_FIRST;

      logic [12:0] metric_difference;
      logic [12:0] pair_difference;
      logic [12:0] difference;

      // Written high minus low so that both states using a difference share
      // one subtractor.
      assign metric_difference = path_metric[BASE + PRED_FIRST] - path_metric[BASE + PRED_SECOND];
      assign pair_difference = 13'(pair_sum[10 * HIGH +: 10]) - 13'(pair_sum[10 * LOW +: 10]);

      if (INDEX_FIRST > INDEX_SECOND) begin : g_plus
        assign difference = metric_difference + pair_difference;
      end else begin : g_minus
        assign difference = metric_difference - pair_difference;
      end

      assign less[pair] = difference[12];
    end

    // Tree, ties to the lower index
    assign upper = less[1] ? (less[0] ? less[5] : less[4]) : (less[0] ? less[3] : less[2]);
    assign winner[state] = upper ? {1'b1, less[1]} : {1'b0, less[0]};
    assign metric_next[state] = candidate[winner[state]];
  end

  // METRIC BANK
  // The frame-start values are loaded one cycle before the first step of a
  // frame, which keeps the start flag and its fan-out out of the comparisons.
  // The step in the ACS at that moment belongs to a frame that has ended or
  // is being discarded, so its metrics are not needed.
  logic metric_load;
  logic metric_clk;

  assign metric_load = step_valid || next_frame_start;

  kr_clock_gate u_metric_gate (
    .clk(rx_clk),
    .rst_n(rst_n),
    .enable(metric_load),
    .scan_en(scan_en),
    .gated_clk(metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int state = 0; state < 8; state++) begin
      if (next_frame_start) begin
        path_metric[state] <= (state == 0) ? 13'd0 : START_METRIC;
      end else begin
        path_metric[state] <= metric_next[state];
      end
    end
  end

  // DECISION REGISTER
  // The survivors update one cycle after the metrics to keep the survivor
  // multiplexers off the winner nets inside the loop.
  logic        decision_valid;
  logic        decision_start;
  logic        decision_end;
  logic        decision_abort;
  logic [1:0]  decision [8];
  logic [15:0] decision_uncoded;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_start <= 1'b0;
      decision_end <= 1'b0;
      decision_abort <= 1'b0;
    end else begin
      decision_valid <= step_valid;
      decision_start <= frame_start;
      decision_end <= frame_end;
      decision_abort <= frame_abort;
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int state = 0; state < 8; state++) begin
      decision[state] <= winner[state];
    end
    decision_uncoded <= uncoded;
  end

  // SURVIVORS
  // A survivor holds the encoder register inputs a rather than x, one bit per
  // step with the oldest at the top. The newest three inputs of a path are the
  // bits of its end state, so a step appends the predecessor's lower two bits.
  logic [DEPTH-1:0] survivor [8];
  logic [DEPTH-1:0] survivor_next [8];
  logic             survivor_clk;

  for (genvar state = 0; state < 8; state++) begin : g_exchange
    assign survivor_next[state] = {survivor[3'(4 * (state % 2)) + {1'b0, decision[state]}][DEPTH-3:0], decision[state][0], decision[state][1]};
  end

  kr_clock_gate u_survivor_gate (
    .clk(rx_clk),
    .rst_n(rst_n),
    .enable(decision_valid),
    .scan_en(scan_en),
    .gated_clk(survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    for (int state = 0; state < 8; state++) begin
      survivor[state] <= survivor_next[state];
    end
  end

  // FRAME HISTORY
  logic [SLOT_BITS:0] history;        // cycles of the frame so far, held at SLOTS+1
  logic               in_frame_word;
  logic               first_word;

  assign in_frame_word = decision_valid && !decision_start && history >= (SLOT_BITS + 1)'(SLOTS);
  assign first_word = decision_valid && !decision_start && history == (SLOT_BITS + 1)'(SLOTS);

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (decision_valid) begin
      if (decision_start) begin
        history <= (SLOT_BITS + 1)'(1);
      end else if (history != (SLOT_BITS + 1)'(SLOTS + 1)) begin
        history <= history + 1'b1;
      end
    end
  end

  // UNCODED DELAY
  // The write slot runs on across frames and is never reset at a frame start.
  // The flush of a finished frame then reads its slots oldest first while the
  // next frame writes only slots that the flush has already read.
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] write_slot_next;
  logic [15:0]          slot_data [SLOTS];

  assign write_slot_next = (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (decision_valid) begin
      write_slot <= write_slot_next;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_write;
    logic        slot_clk;
    logic [15:0] held;

    assign slot_write = decision_valid && write_slot == SLOT_BITS'(slot);

    kr_clock_gate u_slot_gate (
      .clk(rx_clk),
      .rst_n(rst_n),
      .enable(slot_write),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= decision_uncoded;
    end

    assign slot_data[slot] = held;
  end

  // FLUSH
  logic                 tail_step;
  logic                 flushing;
  logic                 flush_done;
  logic [SLOT_BITS-1:0] flush_count;
  logic [SLOT_BITS-1:0] flush_slot;
  logic [DEPTH-1:0]     flush_path;
  logic                 flush_clk;

  assign tail_step = decision_valid && decision_end;
  assign flush_done = flush_count == SLOT_BITS'(FLUSH_WORDS - 1);

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_count <= '0;
      flush_slot <= '0;
    end else if (tail_step) begin
      flushing <= 1'b1;
      flush_count <= '0;
      flush_slot <= write_slot_next;
    end else if (flushing) begin
      flushing <= !flush_done;
      flush_count <= flush_count + 1'b1;
      flush_slot <= (flush_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : flush_slot + 1'b1;
    end
  end

  // Path of the finished frame
  kr_clock_gate u_flush_gate (
    .clk(rx_clk),
    .rst_n(rst_n),
    .enable(tail_step || flushing),
    .scan_en(scan_en),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (tail_step) begin
      flush_path <= survivor_next[0];
    end else begin
      flush_path <= {flush_path[DEPTH-3:0], 2'b00};
    end
  end

  // OUTPUT
  // The oldest five inputs a(m-3) to a(m+1) give steps m and m+1, with
  // x(n) = a(n) ^ a(n-1) ^ a(n-3) and subset {x(n), a(n-2)}.
  logic [4:0]           word_path;
  logic [SLOT_BITS-1:0] read_slot;
  logic [15:0]          word_uncoded;
  logic                 x_first;
  logic                 x_second;
  logic [1:0]           subset_first;
  logic [1:0]           subset_second;
  logic [1:0]           u_first;
  logic [1:0]           u_second;

  assign word_path = flushing ? flush_path[DEPTH-1 -: 5] : survivor[{1'b0, decision[0]}][DEPTH-1 -: 5];
  assign read_slot = flushing ? flush_slot : write_slot;
  assign word_uncoded = slot_data[read_slot];

  // Step decode
  assign x_first = word_path[4] ^ word_path[2] ^ word_path[1];
  assign x_second = word_path[3] ^ word_path[1] ^ word_path[0];
  assign subset_first = {x_first, word_path[3]};
  assign subset_second = {x_second, word_path[2]};
  assign u_first = word_uncoded[2 * subset_first +: 2];
  assign u_second = word_uncoded[8 + 2 * subset_second +: 2];

  // Output register
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      frame_aborted <= 1'b0;
      dec_bits <= '0;
    end else begin
      dec_valid <= in_frame_word || flushing;
      dec_first <= first_word;
      dec_last <= flushing && flush_done;
      frame_aborted <= decision_valid && decision_start && decision_abort;
      if (in_frame_word || flushing) begin
        dec_bits <= {u_second, x_second, u_first, x_first};
      end
    end
  end

endmodule
