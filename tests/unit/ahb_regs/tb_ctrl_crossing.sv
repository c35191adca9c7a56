`timescale 1ns/1ps

module tb_ctrl_crossing;

  localparam logic [31:0] CTRL_RESET = 32'h0000_013F;
  localparam logic [6:0]  CTRL_RESET_WORD = {CTRL_RESET[8], CTRL_RESET[5:0]};  // {TX_HOLD, TUNNEL_EN}
  localparam logic [31:0] CTRL_MASK = 32'h0000_013F;
  localparam int          ROUNDS = 400;
  localparam int          CTRL_LIMIT = 16;       // hclk cycles after a write
  localparam int          BUS_RESET_LIMIT = 24;  // hclk cycles after hresetn
  localparam int          MIN_TAKES = 40;        // takes during hresetn, each side

  // Every value has two of the seven CTRL bits set, so a mix of one of them
  // with the reset value (all seven set) is never another written value
  localparam logic [31:0] VALUES [6] = '{32'h005, 32'h018, 32'h120, 32'h102, 32'h030, 32'h009};

  // Per-bit wire delays of the held word, within the one link period that the
  // crossing constraints allow
  localparam realtime RX_DELAY [7] = '{0.3, 4.5, 2.4, 6.6, 1.35, 5.55, 3.45};
  localparam realtime TX_DELAY [7] = '{5.55, 0.3, 3.45, 1.35, 6.6, 2.4, 4.5};

  // CLOCKS
  // hclk at 16.673 ns slips 0.011 ns a cycle against two rx_clk periods, so
  // the hclk edges in hresetn walk across the take edges of both link clocks
  logic hclk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;

  always begin
    #8.336 hclk = 1'b1;
    #8.337 hclk = 1'b0;
  end

  always begin
    #4.165 rx_clk = 1'b1;
    #4.166 rx_clk = 1'b0;
  end

  initial begin
    #2.9;
    forever #4.165 tx_clk = ~tx_clk;
  end

  // RESETS
  logic hresetn = 1'b1;
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;

  // CTRL REGISTER
  logic       write_ctrl = 1'b0;
  logic [6:0] write_word = '0;
  logic [6:0] ctrl;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= CTRL_RESET_WORD;
    end else if (write_ctrl) begin
      ctrl <= write_word;
    end
  end

  // CROSSINGS
  // The crossings are built here from the RTL crossing modules, wired as
  // kr_ahb_regs wires them, because the wire delays cannot be placed inside
  // kr_ahb_regs.
  logic        rx_ctrl_req_n;
  logic        rx_ctrl_ack;
  logic        rx_ctrl_take;
  logic        rx_ctrl_load;
  logic [6:0]  rx_ctrl_held;
  logic [6:0]  rx_ctrl_arrived;
  logic [6:0]  rx_ctrl_word;
  logic [31:0] rx_ctrl;
  logic        tx_ctrl_req_n;
  logic        tx_ctrl_ack;
  logic        tx_ctrl_take;
  logic        tx_ctrl_load;
  logic [6:0]  tx_ctrl_held;
  logic [6:0]  tx_ctrl_arrived;
  logic [6:0]  tx_ctrl_word;
  logic [31:0] tx_ctrl;

  kr_regs_send #(
    .WIDTH(7),
    .GUARD(4)
  ) u_rx_ctrl_send (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_en(1'b0),
    .data_in(ctrl),
    .ack(rx_ctrl_ack),
    .req_n(rx_ctrl_req_n),
    .data_out(rx_ctrl_held),
    .load(rx_ctrl_load)
  );

  for (genvar b = 0; b < 7; b++) begin : g_rx_wire
    tb_transport_wire #(
      .DELAY(RX_DELAY[b])
    ) u_wire (
      .d(rx_ctrl_held[b]),
      .q(rx_ctrl_arrived[b])
    );
  end

  kr_regs_take u_rx_ctrl_take (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .req_n(rx_ctrl_req_n),
    .ack(rx_ctrl_ack),
    .take(rx_ctrl_take)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_ctrl_word <= CTRL_RESET_WORD;
    end else if (rx_ctrl_take) begin
      rx_ctrl_word <= rx_ctrl_arrived;
    end
  end

  assign rx_ctrl = {23'd0, rx_ctrl_word[6], 2'd0, rx_ctrl_word[5:0]};

  kr_regs_send #(
    .WIDTH(7),
    .GUARD(4)
  ) u_tx_ctrl_send (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_en(1'b0),
    .data_in(ctrl),
    .ack(tx_ctrl_ack),
    .req_n(tx_ctrl_req_n),
    .data_out(tx_ctrl_held),
    .load(tx_ctrl_load)
  );

  for (genvar b = 0; b < 7; b++) begin : g_tx_wire
    tb_transport_wire #(
      .DELAY(TX_DELAY[b])
    ) u_wire (
      .d(tx_ctrl_held[b]),
      .q(tx_ctrl_arrived[b])
    );
  end

  kr_regs_take u_tx_ctrl_take (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .req_n(tx_ctrl_req_n),
    .ack(tx_ctrl_ack),
    .take(tx_ctrl_take)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_ctrl_word <= CTRL_RESET_WORD;
    end else if (tx_ctrl_take) begin
      tx_ctrl_word <= tx_ctrl_arrived;
    end
  end

  assign tx_ctrl = {23'd0, tx_ctrl_word[6], 2'd0, tx_ctrl_word[5:0]};

  // CHECKING
  int errors = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("%0t ERROR %s", $time, what);
      end
    end
  endfunction

  // A copy only ever holds the reset value or a value written to CTRL
  bit          ctrl_legal [logic [31:0]];
  logic [31:0] rx_previous = CTRL_RESET;
  logic [31:0] tx_previous = CTRL_RESET;
  int          rx_wrong = 0;
  int          tx_wrong = 0;
  int          rx_takes_in_reset = 0;
  int          tx_takes_in_reset = 0;

  initial begin
    ctrl_legal[CTRL_RESET] = 1'b1;
  end

  always @(posedge rx_clk) begin
    if (!ctrl_legal.exists(rx_ctrl) && rx_ctrl !== rx_previous) begin
      rx_wrong++;
      check(1'b0, $sformatf("rx copy holds %h, neither written nor the reset value", rx_ctrl));
    end
    rx_previous = rx_ctrl;
    if (rx_ctrl_take && !hresetn) begin
      rx_takes_in_reset++;
    end
  end

  always @(posedge tx_clk) begin
    if (!ctrl_legal.exists(tx_ctrl) && tx_ctrl !== tx_previous) begin
      tx_wrong++;
      check(1'b0, $sformatf("tx copy holds %h, neither written nor the reset value", tx_ctrl));
    end
    tx_previous = tx_ctrl;
    if (tx_ctrl_take && !hresetn) begin
      tx_takes_in_reset++;
    end
  end

  // TASKS
  task automatic next_cycle();
    @(posedge hclk);
    #1;
  endtask

  task automatic write_ctrl_value(input logic [31:0] value);
    write_word = {value[8], value[5:0]};
    write_ctrl = 1'b1;
    ctrl_legal[value & CTRL_MASK] = 1'b1;
    next_cycle();
    write_ctrl = 1'b0;
  endtask

  // Waits until both link copies hold the given value
  task automatic expect_copies(input logic [31:0] value, input int limit, input string what);
    int cycles = 0;
    while ((rx_ctrl !== value || tx_ctrl !== value) && cycles < limit) begin
      next_cycle();
      cycles++;
    end
    check(rx_ctrl === value && tx_ctrl === value, $sformatf("%s: rx copy %h, tx copy %h, expected %h", what, rx_ctrl, tx_ctrl, value));
  endtask

  // SEQUENCE
  initial begin
    // Power-up, links released first on their own clocks
    #0.1;
    hresetn = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    repeat (3) next_cycle();
    @(posedge rx_clk);
    #0.5 rx_rst_n = 1'b1;
    @(posedge tx_clk);
    #0.5 tx_rst_n = 1'b1;
    repeat (3) next_cycle();
    hresetn = 1'b1;
    expect_copies(CTRL_RESET, BUS_RESET_LIMIT, "after power-up");

    // hresetn pulses over the hand-over of a written value. Each pulse starts
    // a swept time after a load of one sender and ends just after an hclk edge.
    for (int round = 0; round < ROUNDS; round++) begin
      logic [31:0] value;
      realtime     offset;
      value = VALUES[round % 6];
      offset = 0.1 * ((round * 37) % 240);
      write_ctrl_value(value);
      expect_copies(value, CTRL_LIMIT, "after write");

      if (round % 2 == 0) begin
        while (!rx_ctrl_load) @(negedge hclk);
      end else begin
        while (!tx_ctrl_load) @(negedge hclk);
      end
      @(posedge hclk);
      #(offset) hresetn = 1'b0;
      repeat (1 + round % 3) @(posedge hclk);
      #1 hresetn = 1'b1;
      expect_copies(CTRL_RESET, BUS_RESET_LIMIT, "after hresetn");
    end

    // RESULT
    $display("rx copy: %0d words neither written nor the reset value, %0d takes during hresetn", rx_wrong, rx_takes_in_reset);
    $display("tx copy: %0d words neither written nor the reset value, %0d takes during hresetn", tx_wrong, tx_takes_in_reset);
    check(rx_takes_in_reset >= MIN_TAKES && tx_takes_in_reset >= MIN_TAKES, "too few takes during hresetn to judge the crossing");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: timeout");
    $fatal(1);
  end

endmodule
