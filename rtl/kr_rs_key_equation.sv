// Inversionless Berlekamp-Massey key equation solver with the error evaluator.
module kr_rs_key_equation (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [63:0] syndrome,
  output logic        done,
  output logic [39:0] locator,            // lambda(i) in [8i+7:8i]
  output logic [31:0] evaluator,          // omega(i) in [8i+7:8i]
  output logic [3:0]  degree
);

  // SEQUENCE
  // Steps 0 to 15 are the eight iterations, discrepancy on even steps and
  // update on odd steps. Steps 16 to 19 form omega(0) to omega(3).
  logic       busy;
  logic [4:0] step;
  logic [2:0] iteration;
  logic       update_step;                // odd steps below 16
  logic       evaluator_step;
  logic       shift_step;

  assign iteration = step[3:1];
  assign evaluator_step = busy && step[4];
  assign shift_step = update_step || evaluator_step;

  // update_step has its own flop because it selects 40 multiplier inputs
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      busy <= 1'b0;
      step <= '0;
      update_step <= 1'b0;
      done <= 1'b0;
    end else begin
      update_step <= busy && !start && !step[4] && !step[0];
      done <= busy && step == 5'd19;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd19) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // SYNDROME COPY
  logic       syndrome_clock;
  logic [7:0] syndrome_held [8];

  kr_clock_gate u_syndrome_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(syndrome_clock)
  );

  always_ff @(posedge syndrome_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        syndrome_held[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        syndrome_held[i] <= syndrome[8*i +: 8];
      end
    end
  end

  // SYNDROME WINDOW
  // window(i) holds S(r-i), with zeros before S(0).
  logic       window_clock;
  logic [7:0] window [5];
  logic [2:0] next_index;

  assign next_index = evaluator_step ? {1'b0, step[1:0]} + 3'd1 : iteration + 3'd1;

  kr_clock_gate u_window_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(start || shift_step),
    .scan_en(scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int i = 0; i < 5; i++) begin
        window[i] <= '0;
      end
    end else if (start) begin
      window[0] <= syndrome[7:0];
      for (int i = 1; i < 5; i++) begin
        window[i] <= '0;
      end
    end else if (update_step && iteration == 3'd7) begin
      window[0] <= syndrome_held[0];
      for (int i = 1; i < 5; i++) begin
        window[i] <= '0;
      end
    end else begin
      window[0] <= syndrome_held[next_index];
      for (int i = 1; i < 5; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  // PRODUCTS
  // The five multipliers form the discrepancy sum on even steps and
  // omega on steps 16 to 19, and scale lambda by gamma on odd steps.
  logic [7:0] lambda [5];
  logic [7:0] auxiliary [5];              // B(x)
  logic [7:0] gamma;
  logic [7:0] delta;
  logic [7:0] product [5];
  logic [7:0] shifted [5];
  logic [7:0] product_sum;

  for (genvar i = 0; i < 5; i++) begin : g_product
    kr_gf_multiply u_product (
      .a(lambda[i]),
      .b(update_step ? gamma : window[i]),
      .product(product[i])
    );
  end

  assign shifted[0] = '0;

  for (genvar i = 1; i < 5; i++) begin : g_shifted
    kr_gf_multiply u_shifted (
      .a(delta),
      .b(auxiliary[i-1]),
      .product(shifted[i])
    );
  end

  always_comb begin
    product_sum = '0;
    for (int i = 0; i < 5; i++) begin
      product_sum = product_sum ^ product[i];
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      delta <= '0;
    end else if (busy && !step[4] && !step[0]) begin
      delta <= product_sum;
    end
  end

  // LOCATOR UPDATE
  logic       polynomial_clock;
  logic       lengthen;
  logic [3:0] length;

  // Lengthen when the discrepancy is nonzero and 2L <= r
  assign lengthen = delta != 8'd0 && {length, 1'b0} <= {2'b00, iteration};

  kr_clock_gate u_polynomial_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(start || update_step),
    .scan_en(scan_en),
    .gated_clk(polynomial_clock)
  );

  always_ff @(posedge polynomial_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int i = 0; i < 5; i++) begin
        lambda[i] <= '0;
        auxiliary[i] <= '0;
      end
      gamma <= '0;
      length <= '0;
    end else if (start) begin
      lambda[0] <= 8'd1;
      auxiliary[0] <= 8'd1;
      for (int i = 1; i < 5; i++) begin
        lambda[i] <= '0;
        auxiliary[i] <= '0;
      end
      gamma <= 8'd1;
      length <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        lambda[i] <= product[i] ^ shifted[i];
      end
      if (lengthen) begin
        for (int i = 0; i < 5; i++) begin
          auxiliary[i] <= lambda[i];
        end
        gamma <= delta;
        length <= {1'b0, iteration} + 4'd1 - length;
      end else begin
        auxiliary[0] <= '0;
        for (int i = 1; i < 5; i++) begin
          auxiliary[i] <= auxiliary[i-1];
        end
      end
    end
  end

  // EVALUATOR
  logic       evaluator_clock;
  logic [7:0] omega [4];

  kr_clock_gate u_evaluator_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(evaluator_step),
    .scan_en(scan_en),
    .gated_clk(evaluator_clock)
  );

  always_ff @(posedge evaluator_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        omega[i] <= '0;
      end
    end else begin
      omega[step[1:0]] <= product_sum;
    end
  end

  // RESULTS
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      locator[8*i +: 8] = lambda[i];
    end
    for (int i = 0; i < 4; i++) begin
      evaluator[8*i +: 8] = omega[i];
    end
  end

  assign degree = length;

endmodule
