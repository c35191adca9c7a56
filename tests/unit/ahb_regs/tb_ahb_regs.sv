`timescale 1ns/1ps

module tb_ahb_regs;

  localparam logic [31:0] ID_VALUE = 32'h4B52_0101;
  localparam logic [31:0] CTRL_RESET = 32'h0000_013F;
  localparam logic [31:0] CTRL_MASK = 32'h0000_013F;
  localparam logic [26:0] RX_FAIL_MASK = 27'h000_0008;
  localparam logic [26:0] RX_DROP_MASK = 27'h7FF_8170;
  localparam int          BOUND = 1024;          // hclk cycles
  localparam int          CTRL_LIMIT = 16;       // hclk cycles after a write
  localparam int          RECOVER_LIMIT = 32;    // link cycles after a link reset
  localparam int          BUS_RESET_LIMIT = 24;  // hclk cycles after hresetn
  localparam int          HISTORY = 2048;

  // CLOCKS
  logic hclk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk_run = 1'b1;

  always #8.333 hclk = ~hclk;

  always #4.1655 rx_clk = rx_clk_run ? ~rx_clk : 1'b0;

  initial begin
    #1.7;
    forever #4.167 tx_clk = ~tx_clk;
  end

  // DUT
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        rx_rst_n = 1'b1;
  logic        tx_rst_n = 1'b1;
  logic [26:0] rx_count_inc = '0;
  logic [7:0]  tx_count_inc = '0;
  logic [31:0] rx_ctrl;
  logic [31:0] tx_ctrl;

  kr_ahb_regs dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_reset_pin_n(rx_rst_n),
    .rx_count_inc(rx_count_inc),
    .rx_ctrl(rx_ctrl),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_reset_pin_n(tx_rst_n),
    .tx_count_inc(tx_count_inc),
    .tx_ctrl(tx_ctrl),
    .scan_en(1'b0)
  );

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

  longint hcycle = 0;

  // The slave never waits and never fails, also in reset
  always @(posedge hclk) begin
    hcycle++;
    check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout or hresp");
  end

  // COUNTER MODELS
  int unsigned rx_count [27];
  int unsigned tx_count [8];
  int unsigned rx_history [27][HISTORY];
  int unsigned tx_history [8][HISTORY];
  longint      rx_checked_from = 0;            // first hclk cycle with bounds checked
  longint      tx_checked_from = 0;
  longint      worst_lag = 0;

  always @(posedge rx_clk or negedge rx_rst_n) begin
    for (int n = 0; n < 27; n++) begin
      if (!rx_rst_n) begin
        rx_count[n] = 0;
      end else if (rx_count_inc[n]) begin
        rx_count[n]++;
      end
    end
  end

  always @(posedge tx_clk or negedge tx_rst_n) begin
    for (int n = 0; n < 8; n++) begin
      if (!tx_rst_n) begin
        tx_count[n] = 0;
      end else if (tx_count_inc[n]) begin
        tx_count[n]++;
      end
    end
  end

  always @(posedge hclk) begin
    for (int n = 0; n < 27; n++) begin
      rx_history[n][hcycle % HISTORY] = rx_count[n];
    end
    for (int n = 0; n < 8; n++) begin
      tx_history[n][hcycle % HISTORY] = tx_count[n];
    end
  end

  // EVENT SOURCES
  int          rx_rate = 0;                    // pulses per 1024 cycles
  int          tx_rate = 0;
  logic [26:0] rx_pulse_request = '0;
  logic [7:0]  tx_pulse_request = '0;
  int          rx_pulse_at_snapshot = -1;        // counter to hit in its snapshot cycle

  always @(posedge rx_clk) begin
    #1;
    for (int n = 0; n < 27; n++) begin
      rx_count_inc[n] = ($urandom_range(1023) < rx_rate * (n % 4 + 1) / 2) || rx_pulse_request[n];
    end
    rx_pulse_request = '0;
    if (rx_pulse_at_snapshot >= 0 && dut.u_rx_counters.load && dut.u_rx_counters.slot == 5'(rx_pulse_at_snapshot)) begin
      rx_count_inc[rx_pulse_at_snapshot] = 1'b1;
      rx_pulse_at_snapshot = -1;
    end
  end

  always @(posedge tx_clk) begin
    #1;
    for (int n = 0; n < 8; n++) begin
      tx_count_inc[n] = ($urandom_range(1023) < tx_rate * (n % 3 + 1) / 2) || tx_pulse_request[n];
    end
    tx_pulse_request = '0;
  end

  // CONTROL WORD MONITOR
  // A link domain only ever holds the reset value or a value written to CTRL
  bit     ctrl_legal [int unsigned];
  longint rx_ctrl_wrong = 0;

  initial begin
    ctrl_legal[CTRL_RESET] = 1'b1;
  end

  always @(posedge rx_clk) begin
    check(ctrl_legal.exists(rx_ctrl), $sformatf("rx_ctrl %h never written", rx_ctrl));
  end

  always @(posedge tx_clk) begin
    check(ctrl_legal.exists(tx_ctrl), $sformatf("tx_ctrl %h never written", tx_ctrl));
  end

  // BUS TASKS
  task automatic next_cycle();
    @(posedge hclk);
    #1;
  endtask

  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    address_phase(address, 1'b1, size);
    next_cycle();
    bus_idle();
    hwdata = data;
    if (address[11:2] == 10'h001 && size == 3'd2) begin
      ctrl_legal[data & CTRL_MASK] = 1'b1;
    end
    next_cycle();
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    address_phase(address, 1'b0, size);
    next_cycle();
    bus_idle();
    data = hrdata;
    next_cycle();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_read(address, data);
    check(data === expected, $sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  // Reads a counter and holds the value to the bounds of its model
  task automatic read_counter(input bit tx, input int n);
    logic [31:0] data;
    longint      now;
    longint      lag;
    int unsigned newest;
    int unsigned oldest;
    address_phase(tx ? 12'h200 + 12'(4 * n) : 12'h100 + 12'(4 * n), 1'b0, 3'd2);
    next_cycle();
    now = hcycle;
    bus_idle();
    data = hrdata;
    next_cycle();
    if (now >= (tx ? tx_checked_from : rx_checked_from) + BOUND) begin
      newest = tx ? tx_history[n][now % HISTORY] : rx_history[n][now % HISTORY];
      oldest = tx ? tx_history[n][(now - BOUND) % HISTORY] : rx_history[n][(now - BOUND) % HISTORY];
      check(data <= newest, $sformatf("%s counter %0d ahead: %0d > %0d", tx ? "tx" : "rx", n, data, newest));
      check(data >= oldest, $sformatf("%s counter %0d late: %0d < %0d", tx ? "tx" : "rx", n, data, oldest));
      lag = 0;
      while (lag < HISTORY - 1 && (tx ? tx_history[n][(now - lag) % HISTORY] : rx_history[n][(now - lag) % HISTORY]) > data) begin
        lag++;
      end
      if (lag > worst_lag) begin
        worst_lag = lag;
      end
    end
  endtask

  task automatic read_all_counters();
    for (int n = 0; n < 27; n++) begin
      read_counter(1'b0, n);
    end
    for (int n = 0; n < 8; n++) begin
      read_counter(1'b1, n);
    end
  endtask

  task automatic expect_counters_exact(input string what);
    repeat (BOUND + 16) next_cycle();
    for (int n = 0; n < 27; n++) begin
      expect_read(12'h100 + 12'(4 * n), rx_count[n], $sformatf("%s rx counter %0d", what, n));
    end
    for (int n = 0; n < 8; n++) begin
      expect_read(12'h200 + 12'(4 * n), tx_count[n], $sformatf("%s tx counter %0d", what, n));
    end
  endtask

  task automatic quiet_links();
    rx_rate = 0;
    tx_rate = 0;
    repeat (4) next_cycle();
  endtask

  // Waits until both link domains hold the given control word
  task automatic expect_ctrl(input logic [31:0] value, input int limit, input string what);
    int cycles = 0;
    while ((rx_ctrl !== value || tx_ctrl !== value) && cycles < limit) begin
      next_cycle();
      cycles++;
    end
    check(rx_ctrl === value && tx_ctrl === value, $sformatf("%s: rx_ctrl %h tx_ctrl %h, expected %h", what, rx_ctrl, tx_ctrl, value));
    if (cycles > worst_ctrl) begin
      worst_ctrl = cycles;
    end
  endtask

  int worst_ctrl = 0;
  int worst_recover = 0;

  // Releases a link reset on its own clock and waits for the control word
  task automatic link_reset_pulse(input bit tx, input int cycles, input logic [31:0] ctrl_value);
    int count = 0;
    if (tx) begin
      tx_checked_from = 64'h7FFF_FFFF_FFFF;
      @(posedge tx_clk);
      #0.5 tx_rst_n = 1'b0;
      #0.1 check(tx_ctrl === CTRL_RESET, "tx_ctrl in tx reset");
      repeat (cycles) @(posedge tx_clk);
      #0.5 tx_rst_n = 1'b1;
      tx_checked_from = hcycle;
      while (tx_ctrl !== ctrl_value && count < RECOVER_LIMIT) begin
        @(posedge tx_clk);
        count++;
      end
      check(tx_ctrl === ctrl_value, "tx_ctrl after tx reset");
    end else begin
      rx_checked_from = 64'h7FFF_FFFF_FFFF;
      @(posedge rx_clk);
      #0.5 rx_rst_n = 1'b0;
      #0.1 check(rx_ctrl === CTRL_RESET, "rx_ctrl in rx reset");
      repeat (cycles) @(posedge rx_clk);
      #0.5 rx_rst_n = 1'b1;
      rx_checked_from = hcycle;
      while (rx_ctrl !== ctrl_value && count < RECOVER_LIMIT) begin
        @(posedge rx_clk);
        count++;
      end
      check(rx_ctrl === ctrl_value, "rx_ctrl after rx reset");
    end
    if (count > worst_recover) begin
      worst_recover = count;
    end
    #1;
  endtask

  // Asserts hresetn and releases it just after an hclk edge
  task automatic bus_reset_pulse(input int cycles);
    next_cycle();
    hresetn = 1'b0;
    repeat (cycles) next_cycle();
    hresetn = 1'b1;
    rx_checked_from = hcycle;
    tx_checked_from = hcycle;
  endtask

  // REGISTER MAP
  function automatic logic [31:0] expected_after_ones(input logic [9:0] word);
    if (word == 10'h000) return ID_VALUE;
    if (word == 10'h001) return CTRL_MASK;
    if (word == 10'h002) return 32'd0;
    if (word == 10'h003) return 32'd0;
    if (word == 10'h004) return 32'd7;
    return 32'd0;
  endfunction

  // SEQUENCE
  logic [31:0] data;
  logic [31:0] ctrl_value;

  initial begin
    // Power-up, links released first
    #0.1;
    hresetn = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    repeat (3) next_cycle();
    #0.3 rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    repeat (3) next_cycle();

    // First cycle after hresetn: write CTRL, then read it back at once
    hresetn = 1'b1;
    address_phase(12'h004, 1'b1, 3'd2);
    next_cycle();
    address_phase(12'h004, 1'b0, 3'd2);
    hwdata = 32'h0000_0105;
    ctrl_legal[32'h105] = 1'b1;
    next_cycle();
    bus_idle();
    check(hrdata === 32'h0000_0105, $sformatf("read after first-cycle write: %h", hrdata));
    next_cycle();
    expect_ctrl(32'h105, CTRL_LIMIT, "first-cycle write to links");

    // First cycle after hresetn: read ID and CTRL
    bus_reset_pulse(2);
    address_phase(12'h000, 1'b0, 3'd2);
    next_cycle();
    address_phase(12'h004, 1'b0, 3'd2);
    check(hrdata === ID_VALUE, $sformatf("first-cycle read of ID: %h", hrdata));
    next_cycle();
    bus_idle();
    check(hrdata === CTRL_RESET, $sformatf("CTRL after hresetn: %h", hrdata));
    next_cycle();
    expect_ctrl(CTRL_RESET, BUS_RESET_LIMIT, "CTRL reset value to links");

    // Reset values
    repeat (4) next_cycle();
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h004, CTRL_RESET, "CTRL");
    expect_read(12'h008, 32'd0, "STATUS");
    expect_read(12'h00C, 32'd0, "IRQ_STATUS");
    expect_read(12'h010, 32'd0, "IRQ_ENABLE");
    check(irq === 1'b0, "irq after reset");
    for (int n = 0; n < 27; n++) begin
      expect_read(12'h100 + 12'(4 * n), 32'd0, "rx counter reset");
    end
    for (int n = 0; n < 8; n++) begin
      expect_read(12'h200 + 12'(4 * n), 32'd0, "tx counter reset");
    end

    // Access types over the whole map: write all ones to every word
    for (int word = 0; word < 1024; word++) begin
      bus_write(12'(4 * word), 32'hFFFF_FFFF);
      expect_read(12'(4 * word), expected_after_ones(10'(word)), "all ones");
      if (word == 1) begin
        bus_write(12'h004, CTRL_RESET);
      end
      if (word == 4) begin
        bus_write(12'h010, 32'd0);
      end
    end

    // Writes that must be ignored
    bus_write(12'h004, 32'h0000_0000, 3'd0);
    bus_write(12'h004, 32'h0000_0000, 3'd1);
    bus_write(12'h004, 32'h0000_0000, 3'd3);
    bus_write(12'h010, 32'h0000_0007, 3'd1);
    expect_read(12'h004, CTRL_RESET, "CTRL after narrow writes");
    expect_read(12'h010, 32'd0, "IRQ_ENABLE after narrow write");
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = 12'h004;
    hwrite = 1'b1;
    hsize = 3'd2;
    next_cycle();
    htrans = 2'b00;
    hwdata = 32'h0;
    next_cycle();
    hsel = 1'b0;
    htrans = 2'b10;
    next_cycle();
    hsel = 1'b1;
    hready = 1'b0;
    next_cycle();
    hready = 1'b1;
    bus_idle();
    next_cycle();
    expect_read(12'h004, CTRL_RESET, "CTRL after BUSY, IDLE, unselected and not-ready writes");

    // Narrow reads return the whole word
    bus_read(12'h001, data, 3'd0);
    check(data === ID_VALUE, "byte read of ID");
    bus_read(12'h006, data, 3'd1);
    check(data === CTRL_RESET, "halfword read of CTRL");

    // Back-to-back write and read of one register
    address_phase(12'h010, 1'b1, 3'd2);
    next_cycle();
    address_phase(12'h010, 1'b0, 3'd2);
    hwdata = 32'h0000_0005;
    next_cycle();
    bus_idle();
    check(hrdata === 32'h0000_0005, "IRQ_ENABLE read straight after its write");
    next_cycle();
    bus_write(12'h010, 32'd0);

    // Control word to both links
    bus_write(12'h004, 32'h0000_0112);
    expect_ctrl(32'h112, CTRL_LIMIT, "CTRL write to links");
    bus_write(12'h004, 32'hFFFF_FFC0);
    expect_ctrl(32'h100, CTRL_LIMIT, "CTRL write to links");

    // Counters in traffic, read continuously
    rx_rate = 40;
    tx_rate = 60;
    repeat (40) read_all_counters();

    // Bursts of events every cycle
    rx_rate = 2048;
    tx_rate = 2048;
    repeat (10) read_all_counters();
    rx_rate = 8;
    tx_rate = 8;
    repeat (10) read_all_counters();
    quiet_links();
    expect_counters_exact("quiet");

    // Control word after each link reset alone, in traffic
    ctrl_value = 32'h0000_0129;
    bus_write(12'h004, ctrl_value);
    expect_ctrl(ctrl_value, CTRL_LIMIT, "CTRL before link resets");
    rx_rate = 40;
    tx_rate = 40;
    repeat (3) read_all_counters();
    for (int cycles = 1; cycles < 12; cycles++) begin
      link_reset_pulse(1'b0, cycles, ctrl_value);
      check(tx_ctrl === ctrl_value, "tx_ctrl during rx reset");
      repeat (cycles * 7 % 23) next_cycle();
      link_reset_pulse(1'b1, cycles, ctrl_value);
      check(rx_ctrl === ctrl_value, "rx_ctrl during tx reset");
      repeat (cycles * 5 % 19) next_cycle();
    end
    repeat (8) read_all_counters();

    // hresetn alone in traffic: registers return to reset, counters keep counting
    bus_reset_pulse(3);
    expect_read(12'h004, CTRL_RESET, "CTRL after hresetn in traffic");
    expect_read(12'h00C, 32'd0, "IRQ_STATUS after hresetn in traffic");
    expect_ctrl(CTRL_RESET, BUS_RESET_LIMIT, "links after hresetn");
    repeat (12) read_all_counters();
    quiet_links();
    expect_counters_exact("after hresetn");
    check(rx_count[0] != 0 && tx_count[0] != 0, "counters kept through hresetn");

    // Interrupt sources one counter at a time
    bus_write(12'h010, 32'h0000_0007);
    bus_write(12'h00C, 32'h0000_0007);
    for (int n = 0; n < 35; n++) begin
      logic [2:0] expected;
      logic [31:0] previous;
      if (n < 27) begin
        expected = {1'b0, RX_DROP_MASK[n], RX_FAIL_MASK[n]};
        previous = rx_count[n];
        rx_pulse_request[n] = 1'b1;
      end else begin
        expected = 3'b000;
        previous = tx_count[n - 27];
        tx_pulse_request[n - 27] = 1'b1;
      end
      repeat (BOUND + 16) next_cycle();
      expect_read(n < 27 ? 12'h100 + 12'(4 * n) : 12'h200 + 12'(4 * (n - 27)), previous + 1, "single event");
      expect_read(12'h00C, {29'd0, expected}, $sformatf("IRQ_STATUS after one event of counter %0d", n));
      check(irq === (expected != 3'b000), $sformatf("irq after one event of counter %0d", n));
      bus_write(12'h00C, 32'h0000_0007);
      next_cycle();
      check(irq === 1'b0, "irq after clear");
    end

    // An event in the cycle of its own snapshot still reports an advance
    foreach (RX_FAIL_MASK[n]) begin
      if (RX_FAIL_MASK[n] || n == 15) begin
        logic [31:0] previous;
        previous = rx_count[n];
        rx_pulse_at_snapshot = n;
        repeat (BOUND + 16) next_cycle();
        check(rx_pulse_at_snapshot < 0, "no snapshot met the event");
        expect_read(12'h100 + 12'(4 * n), previous + 1, "event in the snapshot cycle");
        expect_read(12'h00C, n == 15 ? 32'h2 : 32'h1, "IRQ_STATUS after an event in the snapshot cycle");
        bus_write(12'h00C, 32'h0000_0007);
      end
    end

    // Enable masks the line but not the status
    bus_write(12'h010, 32'h0000_0002);
    rx_pulse_request[3] = 1'b1;
    repeat (BOUND + 16) next_cycle();
    expect_read(12'h00C, 32'h1, "CW_FAILED with only the drop interrupt enabled");
    check(irq === 1'b0, "irq masked");
    bus_write(12'h010, 32'h0000_0001);
    next_cycle();
    check(irq === 1'b1, "irq unmasked");
    bus_write(12'h00C, 32'h0000_0001);
    bus_write(12'h010, 32'h0000_0007);

    // A link reset sets only the reset bit, even with counters that move back to 0
    link_reset_pulse(1'b0, 4, CTRL_RESET);
    repeat (8) next_cycle();
    expect_read(12'h00C, 32'h4, "IRQ_STATUS after rx reset");
    check(irq === 1'b1, "irq after rx reset");
    repeat (BOUND + 16) next_cycle();
    expect_read(12'h00C, 32'h4, "IRQ_STATUS after rx counters cleared");
    bus_write(12'h00C, 32'h0000_0004);
    link_reset_pulse(1'b1, 4, CTRL_RESET);
    repeat (8) next_cycle();
    expect_read(12'h00C, 32'h4, "IRQ_STATUS after tx reset");
    bus_write(12'h00C, 32'h0000_0004);
    expect_read(12'h00C, 32'h0, "IRQ_STATUS cleared");

    // An hresetn alone refills the shadows without an interrupt
    bus_reset_pulse(2);
    bus_write(12'h010, 32'h0000_0007);
    repeat (BOUND + 16) next_cycle();
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after refill");
    check(irq === 1'b0, "irq after refill");

    // A link found in reset when hresetn ends shows in STATUS only
    next_cycle();
    hresetn = 1'b0;
    @(posedge rx_clk);
    #0.5 rx_rst_n = 1'b0;
    rx_checked_from = 64'h7FFF_FFFF_FFFF;
    repeat (3) next_cycle();
    hresetn = 1'b1;
    address_phase(12'h008, 1'b0, 3'd2);
    next_cycle();
    bus_idle();
    check(hrdata === 32'h3, $sformatf("STATUS in the first cycle after hresetn: %h", hrdata));
    next_cycle();
    repeat (8) next_cycle();
    expect_read(12'h008, 32'h1, "STATUS with rx in reset through hresetn");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS with rx in reset through hresetn");
    @(posedge rx_clk);
    #0.5 rx_rst_n = 1'b1;
    rx_checked_from = hcycle;
    repeat (8) next_cycle();
    expect_read(12'h008, 32'h0, "STATUS after rx release");

    // Set and clear of IRQ_STATUS in one cycle: sweep a clear across the set
    begin
      int coincident = 0;
      for (int offset = 0; offset < 7; offset++) begin
        longint set_cycle;
        longint clear_cycle;
        logic [2:0] expected;
        bus_write(12'h00C, 32'h7);
        @(posedge hclk);
        #1 rx_rst_n = 1'b0;
        set_cycle = 0;
        fork
          begin
            while (set_cycle == 0) begin
              @(negedge hclk);
              if (dut.irq_set[2]) begin
                set_cycle = hcycle + 1;
              end
            end
          end
        join_none
        repeat (offset) next_cycle();
        address_phase(12'h00C, 1'b1, 3'd2);
        next_cycle();
        bus_idle();
        hwdata = 32'h4;
        next_cycle();
        clear_cycle = hcycle;
        repeat (4) next_cycle();
        bus_read(12'h00C, data);
        expected = clear_cycle <= set_cycle ? 3'b100 : 3'b000;
        if (clear_cycle == set_cycle) begin
          coincident++;
        end
        check(set_cycle != 0 && data[2:0] === expected, $sformatf("set %0d clear %0d: IRQ_STATUS %h", set_cycle, clear_cycle, data));
        @(posedge rx_clk);
        #0.5 rx_rst_n = 1'b1;
        repeat (8) next_cycle();
      end
      check(coincident == 1, "no clear met the set in one cycle");
    end
    bus_write(12'h00C, 32'h7);
    quiet_links();
    rx_checked_from = hcycle;

    // rx_clk stopped in rx reset: the bus keeps answering, tx keeps counting
    ctrl_value = 32'h0000_0121;
    bus_write(12'h004, ctrl_value);
    expect_ctrl(ctrl_value, CTRL_LIMIT, "CTRL before stopping rx_clk");
    tx_rate = 50;
    @(posedge rx_clk);
    #0.5 rx_rst_n = 1'b0;
    rx_checked_from = 64'h7FFF_FFFF_FFFF;
    rx_clk_run = 1'b0;
    repeat (4) next_cycle();
    expect_read(12'h008, 32'h1, "STATUS with rx in reset");
    for (int round = 0; round < 6; round++) begin
      read_all_counters();
      expect_read(12'h004, ctrl_value, "CTRL with rx_clk stopped");
    end
    bus_write(12'h004, 32'h0000_0101);
    expect_read(12'h004, 32'h0000_0101, "CTRL written with rx_clk stopped");
    check(rx_ctrl === CTRL_RESET, "rx_ctrl with rx_clk stopped in reset");
    repeat (20) next_cycle();
    check(tx_ctrl === 32'h101, "tx_ctrl with rx_clk stopped");
    rx_clk_run = 1'b1;
    repeat (10) @(posedge rx_clk);
    #0.5 rx_rst_n = 1'b1;
    rx_checked_from = hcycle;

    // An event in the first rx cycle after release is counted
    rx_pulse_request = 27'h000_0001;
    expect_ctrl(32'h101, RECOVER_LIMIT / 2, "CTRL after rx_clk restarts");
    rx_rate = 40;
    repeat (20) read_all_counters();
    quiet_links();
    expect_counters_exact("after rx_clk restart");
    expect_read(12'h008, 32'h0, "STATUS after link resets");

    // RESULT
    $display("worst counter lag %0d hclk cycles (bound %0d)", worst_lag, BOUND);
    $display("worst CTRL latency %0d hclk cycles, worst link recovery %0d link cycles", worst_ctrl, worst_recover);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: timeout");
    $fatal(1);
  end

endmodule
