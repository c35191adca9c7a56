// AHB-Lite register block for control, status, interrupt and the link counters.
module kr_ahb_regs #(
  parameter logic [31:0] CTRL_RESET = 32'h0000_013F,  // CTRL and both link-domain copies
  parameter logic [31:0] ID_VALUE = 32'h4B52_0101,
  parameter bit          HELD_RESET_OPEN = 1'b0       // see kr_regs_send
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        rx_clk,
  input  logic        rx_rst_n,        // synchronized
  input  logic        rx_reset_pin_n,  // for STATUS only
  input  logic [26:0] rx_count_inc,
  output logic [31:0] rx_ctrl,

  input  logic        tx_clk,
  input  logic        tx_rst_n,        // synchronized
  input  logic        tx_reset_pin_n,  // for STATUS only
  input  logic [7:0]  tx_count_inc,
  output logic [31:0] tx_ctrl,

  input  logic        scan_en
);

  localparam logic [6:0]  CTRL_RESET_WORD = {CTRL_RESET[8], CTRL_RESET[5:0]};  // {TX_HOLD, TUNNEL_EN}

  // CW_FAILED, and the drop counters HDR_ERR, RS_FAIL, RESERVED, DISABLED,
  // DROP_FULL[0..5] and DROP_FLUSH[0..5]
  localparam logic [26:0] RX_FAIL_MASK = 27'h000_0008;
  localparam logic [26:0] RX_DROP_MASK = 27'h7FF_8170;

  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;

  logic                transfer;
  logic                word_write;
  logic [9:0]          word;
  logic                write_ctrl;
  logic                write_irq_status;
  logic                write_irq_enable;

  logic [6:0]          ctrl;
  logic [6:0]          ctrl_next;
  logic [2:0]          irq_status;
  logic [2:0]          irq_status_next;
  logic [2:0]          irq_enable;
  logic [2:0]          irq_enable_next;
  logic [2:0]          irq_set;
  logic [2:0]          irq_clear;

  logic [1:0]          link_running;     // {tx, rx}
  logic [1:0]          link_reset;
  logic [1:0]          link_reset_last;

  logic                rx_ctrl_req_n;
  logic                rx_ctrl_ack;
  logic                rx_ctrl_take;
  logic [6:0]          rx_ctrl_held;
  logic [6:0]          rx_ctrl_word;
  logic                tx_ctrl_req_n;
  logic                tx_ctrl_ack;
  logic                tx_ctrl_take;
  logic [6:0]          tx_ctrl_held;
  logic [6:0]          tx_ctrl_word;

  logic                rx_snapshot_req_n;
  logic                rx_snapshot_ack;
  logic [37:0]         rx_snapshot;
  logic [26:0][31:0]   rx_shadow;
  logic [26:0]         rx_advanced;
  logic                tx_snapshot_req_n;
  logic                tx_snapshot_ack;
  logic [35:0]         tx_snapshot;
  logic [7:0][31:0]    tx_shadow;

  logic [3:0]          page;
  logic [5:0]          offset;
  logic [4:0]          rx_index;
  logic [2:0]          tx_index;
  logic [31:0]         ctrl_view;
  logic [31:0]         read_value;

  // BUS RESPONSE
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  assign transfer = hsel && hready && htrans[1];
  assign word_write = transfer && hwrite && hsize == 3'd2;
  assign word = haddr[11:2];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      write_ctrl <= word_write && word == WORD_CTRL;
      write_irq_status <= word_write && word == WORD_IRQ_STATUS;
      write_irq_enable <= word_write && word == WORD_IRQ_ENABLE;
    end
  end

  // DATA PHASE
  assign ctrl_next = write_ctrl ? {hwdata[8], hwdata[5:0]} : ctrl;
  assign irq_enable_next = write_irq_enable ? hwdata[2:0] : irq_enable;
  assign irq_clear = write_irq_status ? hwdata[2:0] : 3'b000;

  // A set wins over a clear in the same cycle
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= CTRL_RESET_WORD;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // LINK RESET STATE
  // STATUS follows the reset pins rather than the domains, because the rx domain enters reset
  // only on an rx_clk edge and software must see a reset that is held while rx_clk is stopped.
  // The synchronizer clears to "in reset", so no rise is reported for a link
  // that is found in reset when hresetn ends.
  kr_sync2 #(
    .WIDTH(2)
  ) u_link_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d({tx_reset_pin_n, rx_reset_pin_n}),
    .q(link_running)
  );

  assign link_reset = ~link_running;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_reset_last <= 2'b11;
    end else begin
      link_reset_last <= link_reset;
    end
  end

  // INTERRUPT SOURCES
  assign irq_set[0] = |(rx_advanced & RX_FAIL_MASK);
  assign irq_set[1] = |(rx_advanced & RX_DROP_MASK);
  assign irq_set[2] = |(link_reset & ~link_reset_last);

  // CONTROL WORD TO RX
  kr_regs_send #(
    .WIDTH(7),
    .GUARD(4),                                 // eight rx_clk periods
    .HELD_RESET_OPEN(HELD_RESET_OPEN)
  ) u_rx_ctrl_send (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_en(scan_en),
    .data_in(ctrl),
    .ack(rx_ctrl_ack),
    .req_n(rx_ctrl_req_n),
    .data_out(rx_ctrl_held),
    .load()
  );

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
      rx_ctrl_word <= rx_ctrl_held;
    end
  end

  assign rx_ctrl = {23'd0, rx_ctrl_word[6], 2'd0, rx_ctrl_word[5:0]};

  // CONTROL WORD TO TX
  kr_regs_send #(
    .WIDTH(7),
    .GUARD(4),                                 // eight tx_clk periods
    .HELD_RESET_OPEN(HELD_RESET_OPEN)
  ) u_tx_ctrl_send (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_en(scan_en),
    .data_in(ctrl),
    .ack(tx_ctrl_ack),
    .req_n(tx_ctrl_req_n),
    .data_out(tx_ctrl_held),
    .load()
  );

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
      tx_ctrl_word <= tx_ctrl_held;
    end
  end

  assign tx_ctrl = {23'd0, tx_ctrl_word[6], 2'd0, tx_ctrl_word[5:0]};

  // RX COUNTERS
  kr_regs_counters #(
    .COUNT(27),
    .WATCH(RX_FAIL_MASK | RX_DROP_MASK),
    .SLOT_BITS(5),
    .HELD_RESET_OPEN(HELD_RESET_OPEN)
  ) u_rx_counters (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .scan_en(scan_en),
    .count_inc(rx_count_inc),
    .ack(rx_snapshot_ack),
    .req_n(rx_snapshot_req_n),
    .snapshot(rx_snapshot)
  );

  kr_regs_shadows #(
    .COUNT(27),
    .SLOT_BITS(5)
  ) u_rx_shadows (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_en(scan_en),
    .req_n(rx_snapshot_req_n),
    .snapshot(rx_snapshot),
    .ack(rx_snapshot_ack),
    .shadow(rx_shadow),
    .advanced(rx_advanced)
  );

  // TX COUNTERS
  kr_regs_counters #(
    .COUNT(8),
    .WATCH(8'h00),
    .SLOT_BITS(3),
    .HELD_RESET_OPEN(HELD_RESET_OPEN)
  ) u_tx_counters (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .scan_en(scan_en),
    .count_inc(tx_count_inc),
    .ack(tx_snapshot_ack),
    .req_n(tx_snapshot_req_n),
    .snapshot(tx_snapshot)
  );

  kr_regs_shadows #(
    .COUNT(8),
    .SLOT_BITS(3)
  ) u_tx_shadows (
    .clk(hclk),
    .rst_n(hresetn),
    .scan_en(scan_en),
    .req_n(tx_snapshot_req_n),
    .snapshot(tx_snapshot),
    .ack(tx_snapshot_ack),
    .shadow(tx_shadow),
    .advanced()
  );

  // READ DATA
  // The word is chosen in the address phase and registered, so hrdata leaves a
  // flop. Writable registers are read through their next value, which forwards
  // a write whose data phase is in the same cycle.
  assign page = haddr[11:8];
  assign offset = haddr[7:2];
  assign rx_index = haddr[6:2];
  assign tx_index = haddr[4:2];
  assign ctrl_view = {23'd0, ctrl_next[6], 2'd0, ctrl_next[5:0]};

  always_comb begin
    read_value = '0;
    case (page)
      4'h0: begin
        case (offset)
          6'h00: read_value = ID_VALUE;
          6'h01: read_value = ctrl_view;
          6'h02: read_value = {30'd0, link_reset};
          6'h03: read_value = {29'd0, irq_status_next};
          6'h04: read_value = {29'd0, irq_enable_next};
          default: read_value = '0;
        endcase
      end
      4'h1: begin
        if (offset < 6'd27) begin
          read_value = rx_shadow[rx_index];
        end
      end
      4'h2: begin
        if (offset < 6'd8) begin
          read_value = tx_shadow[tx_index];
        end
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer && !hwrite) begin
      hrdata <= read_value;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
