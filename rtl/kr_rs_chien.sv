// Two-parallel Chien search with Forney error values for one codeword.
module kr_rs_chien (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] locator,
  input  logic [31:0] evaluator,
  input  logic [3:0]  degree,
  output logic        done,
  output logic        fail,
  output logic        corrected,
  output logic [3:0]  error_valid,
  output logic [31:0] error_position,     // {pair, lane} in [8e+7:8e]
  output logic [31:0] error_value         // [8e+7:8e]
);

  // SWEEP
  // Pair n tests x = alpha^2n in lane 0 and alpha^(2n+1) in lane 1, which are
  // the inverse locators of c(2n-1) and c(2n).
  logic       sweep_clock;
  logic       sweeping;
  logic [6:0] sweep_pair;
  logic [3:0] sweep_degree;
  logic [7:0] lambda0;
  logic [7:0] omega0;
  logic [7:0] lambda_term [1:4];
  logic [7:0] omega_term [1:3];
  logic [7:0] lambda_step [1:4];
  logic [7:0] omega_step [1:3];

  kr_clock_gate u_sweep_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(start || sweeping),
    .scan_en(scan_en),
    .gated_clk(sweep_clock)
  );

  for (genvar k = 1; k <= 4; k++) begin : g_lambda_step
    kr_gf_scale #(.POWER(2 * k)) u_step (
      .value(lambda_term[k]),
      .scaled(lambda_step[k])
    );
  end

  for (genvar k = 1; k <= 3; k++) begin : g_omega_step
    kr_gf_scale #(.POWER(2 * k)) u_step (
      .value(omega_term[k]),
      .scaled(omega_step[k])
    );
  end

  always_ff @(posedge sweep_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sweep_pair <= '0;
      sweep_degree <= '0;
      lambda0 <= '0;
      omega0 <= '0;
      for (int k = 1; k <= 4; k++) begin
        lambda_term[k] <= '0;
      end
      for (int k = 1; k <= 3; k++) begin
        omega_term[k] <= '0;
      end
    end else if (start) begin
      sweep_pair <= '0;
      sweep_degree <= degree;
      lambda0 <= locator[7:0];
      omega0 <= evaluator[7:0];
      for (int k = 1; k <= 4; k++) begin
        lambda_term[k] <= locator[8*k +: 8];
      end
      for (int k = 1; k <= 3; k++) begin
        omega_term[k] <= evaluator[8*k +: 8];
      end
    end else begin
      sweep_pair <= sweep_pair + 7'd1;
      for (int k = 1; k <= 4; k++) begin
        lambda_term[k] <= lambda_step[k];
      end
      for (int k = 1; k <= 3; k++) begin
        omega_term[k] <= omega_step[k];
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sweeping <= 1'b0;
    end else if (start) begin
      sweeping <= 1'b1;
    end else if (sweeping && sweep_pair == 7'd127) begin
      sweeping <= 1'b0;
    end
  end

  // Lane 1 terms
  logic [7:0] lambda_lane1 [1:4];
  logic [7:0] omega_lane1 [1:3];

  for (genvar k = 1; k <= 4; k++) begin : g_lambda_lane1
    kr_gf_scale #(.POWER(k)) u_lane1 (
      .value(lambda_term[k]),
      .scaled(lambda_lane1[k])
    );
  end

  for (genvar k = 1; k <= 3; k++) begin : g_omega_lane1
    kr_gf_scale #(.POWER(k)) u_lane1 (
      .value(omega_term[k]),
      .scaled(omega_lane1[k])
    );
  end

  // Evaluation, with x * lambda'(x) taken as the odd terms. Lane 0 of pair 0
  // tests x = 1 again, the point of c(254), so it is not counted.
  logic [7:0] locator_sum [2];
  logic [7:0] odd_sum [2];
  logic [7:0] evaluator_sum [2];
  logic [1:0] root;

  always_comb begin
    locator_sum[0] = lambda0 ^ lambda_term[1] ^ lambda_term[2] ^ lambda_term[3] ^ lambda_term[4];
    locator_sum[1] = lambda0 ^ lambda_lane1[1] ^ lambda_lane1[2] ^ lambda_lane1[3] ^ lambda_lane1[4];
    odd_sum[0] = lambda_term[1] ^ lambda_term[3];
    odd_sum[1] = lambda_lane1[1] ^ lambda_lane1[3];
    evaluator_sum[0] = omega0 ^ omega_term[1] ^ omega_term[2] ^ omega_term[3];
    evaluator_sum[1] = omega0 ^ omega_lane1[1] ^ omega_lane1[2] ^ omega_lane1[3];
    root[0] = locator_sum[0] == 8'd0 && sweep_pair != 7'd0;
    root[1] = locator_sum[1] == 8'd0;
  end

  // FORNEY PIPELINE
  // Stage 1 holds the sums, stage 2 the inverses, and the values are formed
  // in front of the error table.
  logic       stage1_valid;
  logic       stage1_last;
  logic [6:0] stage1_pair;
  logic [3:0] stage1_degree;
  logic [1:0] stage1_root;
  logic [7:0] stage1_odd [2];
  logic [7:0] stage1_evaluator [2];

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage1_pair <= '0;
      stage1_degree <= '0;
      stage1_root <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        stage1_odd[lane] <= '0;
        stage1_evaluator[lane] <= '0;
      end
    end else begin
      stage1_valid <= sweeping;
      stage1_last <= sweeping && sweep_pair == 7'd127;
      stage1_pair <= sweep_pair;
      stage1_degree <= sweep_degree;
      stage1_root <= sweeping ? root : 2'b00;
      for (int lane = 0; lane < 2; lane++) begin
        stage1_odd[lane] <= odd_sum[lane];
        stage1_evaluator[lane] <= evaluator_sum[lane];
      end
    end
  end

  logic [7:0] inverse [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_inverse
    kr_gf_inverse u_inverse (
      .value(stage1_odd[lane]),
      .inverse(inverse[lane])
    );
  end

  logic       stage2_valid;
  logic       stage2_last;
  logic [6:0] stage2_pair;
  logic [3:0] stage2_degree;
  logic [1:0] stage2_root;
  logic [7:0] stage2_inverse [2];
  logic [7:0] stage2_evaluator [2];

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      stage2_pair <= '0;
      stage2_degree <= '0;
      stage2_root <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        stage2_inverse[lane] <= '0;
        stage2_evaluator[lane] <= '0;
      end
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
      stage2_pair <= stage1_pair;
      stage2_degree <= stage1_degree;
      stage2_root <= stage1_root;
      for (int lane = 0; lane < 2; lane++) begin
        stage2_inverse[lane] <= inverse[lane];
        stage2_evaluator[lane] <= stage1_evaluator[lane];
      end
    end
  end

  logic [7:0] value [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_value
    kr_gf_multiply u_value (
      .a(stage2_evaluator[lane]),
      .b(stage2_inverse[lane]),
      .product(value[lane])
    );
  end

  // ERROR TABLE
  // A locator of degree 4 or less has at most four roots, so four entries
  // always suffice. The table is handed over and cleared on the last pair.
  logic       table_clock;
  logic [2:0] found_count;
  logic [7:0] found_position [4];
  logic [7:0] found_value [4];
  logic [2:0] next_count;
  logic [7:0] next_position [4];
  logic [7:0] next_value [4];
  logic [2:0] lane1_slot;

  always_comb begin
    lane1_slot = found_count + {2'b00, stage2_root[0]};
    next_count = lane1_slot + {2'b00, stage2_root[1]};
    for (int e = 0; e < 4; e++) begin
      next_position[e] = found_position[e];
      next_value[e] = found_value[e];
      if (stage2_root[0] && found_count == 3'(e)) begin
        next_position[e] = {stage2_pair, 1'b0};
        next_value[e] = value[0];
      end
      if (stage2_root[1] && lane1_slot == 3'(e)) begin
        next_position[e] = {stage2_pair, 1'b1};
        next_value[e] = value[1];
      end
    end
  end

  kr_clock_gate u_table_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(stage2_valid && (stage2_root != 2'b00 || stage2_last)),
    .scan_en(scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      found_count <= '0;
      for (int e = 0; e < 4; e++) begin
        found_position[e] <= '0;
        found_value[e] <= '0;
      end
    end else if (stage2_last) begin
      found_count <= '0;
    end else begin
      found_count <= next_count;
      for (int e = 0; e < 4; e++) begin
        found_position[e] <= next_position[e];
        found_value[e] <= next_value[e];
      end
    end
  end

  // RESULT
  // More than four errors show as a degree above 4 or as fewer distinct
  // roots among the 255 positions than the degree.
  logic result_clock;
  logic result_fail;

  assign result_fail = stage2_degree > 4'd4 || {1'b0, next_count} != stage2_degree;

  kr_clock_gate u_result_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(stage2_valid && stage2_last),
    .scan_en(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fail <= 1'b0;
      corrected <= 1'b0;
      error_valid <= '0;
      error_position <= '0;
      error_value <= '0;
    end else begin
      fail <= result_fail;
      corrected <= !result_fail && stage2_degree != 4'd0;
      for (int e = 0; e < 4; e++) begin
        error_valid[e] <= !result_fail && next_count > 3'(e);
        error_position[8*e +: 8] <= next_position[e];
        error_value[8*e +: 8] <= next_value[e];
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= stage2_valid && stage2_last;
    end
  end

endmodule
