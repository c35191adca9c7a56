// Subset slicing, squared-distance branch metrics and radix-4 pair sums for both streams.
module kr_branch_metric (
  input  logic         rx_clk,
  input  logic         rst_n,

  input  logic [31:0]  rx_symbols,
  input  logic         rx_valid,
  input  logic         rx_frame,

  output logic         bm_step_valid,
  output logic         bm_next_frame_start,   // bm_frame_start one cycle early
  output logic         bm_frame_start,
  output logic         bm_frame_end,
  output logic         bm_frame_abort,
  output logic [159:0] bm_pair_sum_a,   // P[s1][s2] at 10*(4*s1+s2), symbols 0 and 2
  output logic [159:0] bm_pair_sum_b,   // symbols 1 and 3
  output logic [15:0]  bm_uncoded_a,    // u(s) of symbol 0 at 2*s, of symbol 2 at 8+2*s
  output logic [15:0]  bm_uncoded_b
);

  localparam logic [10:0] LAST_CYCLE = 11'd1361;

  // INPUT REGISTERS
  logic [31:0] symbols_q;
  logic        valid_q;
  logic        frame_q;

  always_ff @(posedge rx_clk) begin
    symbols_q <= rx_symbols;
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      frame_q <= rx_frame;
    end
  end

  // FRAME TRACKING
  logic        frame_active;          // strobe seen and cycle 1361 not yet taken
  logic [10:0] frame_cycle;           // index of the next cycle of the frame
  logic        start;
  logic        accept;
  logic        finish;

  assign start = valid_q && frame_q;
  assign accept = valid_q && (frame_q || frame_active);
  assign finish = valid_q && !frame_q && frame_active && frame_cycle == LAST_CYCLE;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_cycle <= '0;
    end else if (start) begin
      frame_active <= 1'b1;
      frame_cycle <= 11'd1;
    end else if (finish) begin
      frame_active <= 1'b0;
    end else if (accept) begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  // Flags, aligned with the data pipeline
  logic slice_step;
  logic slice_start;
  logic slice_end;
  logic slice_abort;

  assign bm_next_frame_start = slice_start;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_step <= 1'b0;
      slice_start <= 1'b0;
      slice_end <= 1'b0;
      slice_abort <= 1'b0;
      bm_step_valid <= 1'b0;
      bm_frame_start <= 1'b0;
      bm_frame_end <= 1'b0;
      bm_frame_abort <= 1'b0;
    end else begin
      slice_step <= accept;
      slice_start <= start;
      slice_end <= finish;
      slice_abort <= start && frame_active;
      bm_step_valid <= slice_step;
      bm_frame_start <= slice_start;
      bm_frame_end <= slice_end;
      bm_frame_abort <= slice_abort;
    end
  end

  // SLICING
  // Nearest level of subset s is u = floor((r - 16s + 23) / 64) clamped to
  // 0..3, and the distance to it never exceeds 56, so six bits carry it.
  logic [1:0] level_q [4][4];
  logic [5:0] distance_q [4][4];

  for (genvar symbol = 0; symbol < 4; symbol++) begin : g_symbol
    for (genvar subset = 0; subset < 4; subset++) begin : g_subset
      logic [7:0] sample;
      logic [9:0] offset;
      logic [1:0] level;
      logic [7:0] level_value;
      logic [7:0] distance;

      assign sample = symbols_q[8 * symbol +: 8];
      assign offset = {2'b00, sample} + 10'd23 - 10'(16 * subset);
      assign level = offset[9] ? 2'd0 : (offset[8] ? 2'd3 : offset[7:6]);
      assign level_value = {level, 6'd0} + 8'(16 * subset + 8);
      assign distance = (sample >= level_value) ? sample - level_value : level_value - sample;

      always_ff @(posedge rx_clk) begin
        level_q[symbol][subset] <= level;
        distance_q[symbol][subset] <= distance[5:0];
      end
    end
  end

  // METRICS
  // bm = min(511, floor(d*d / 4)), the 8.1 value of d*d/8
  logic [8:0] metric [4][4];

  for (genvar symbol = 0; symbol < 4; symbol++) begin : g_metric_symbol
    for (genvar subset = 0; subset < 4; subset++) begin : g_metric_subset
      logic [11:0] square;

      assign square = distance_q[symbol][subset] * distance_q[symbol][subset];
      assign metric[symbol][subset] = square[11] ? 9'd511 : square[10:2];
    end
  end

  // PAIR SUMS
  logic [159:0] pair_sum_a;
  logic [159:0] pair_sum_b;
  logic [15:0]  uncoded_a;
  logic [15:0]  uncoded_b;

  for (genvar first = 0; first < 4; first++) begin : g_pair_first
    for (genvar second = 0; second < 4; second++) begin : g_pair_second
      assign pair_sum_a[10 * (4 * first + second) +: 10] = metric[0][first] + metric[2][second];
      assign pair_sum_b[10 * (4 * first + second) +: 10] = metric[1][first] + metric[3][second];
    end
  end

  // Uncoded picks
  for (genvar subset = 0; subset < 4; subset++) begin : g_uncoded
    assign uncoded_a[2 * subset +: 2] = level_q[0][subset];
    assign uncoded_a[8 + 2 * subset +: 2] = level_q[2][subset];
    assign uncoded_b[2 * subset +: 2] = level_q[1][subset];
    assign uncoded_b[8 + 2 * subset +: 2] = level_q[3][subset];
  end

  // Output register
  always_ff @(posedge rx_clk) begin
    bm_pair_sum_a <= pair_sum_a;
    bm_pair_sum_b <= pair_sum_b;
    bm_uncoded_a <= uncoded_a;
    bm_uncoded_b <= uncoded_b;
  end

endmodule
