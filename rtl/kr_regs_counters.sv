// Event counters of one link domain, sent to hclk one snapshot at a time in turn.
module kr_regs_counters #(
  parameter int               COUNT = 27,
  parameter logic [COUNT-1:0] WATCH = '0,      // counters that report an advance
  parameter int               SLOT_BITS = 5,
  parameter bit               HELD_RESET_OPEN = 1'b0   // see kr_regs_send
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [COUNT-1:0]       count_inc,
  input  logic                   ack,
  output logic                   req_n,
  output logic [SLOT_BITS+32:0]  snapshot    // {advanced, slot, value}
);

  logic [COUNT-1:0][31:0] count;
  logic [COUNT-1:0]       count_clk;
  logic [COUNT-1:0]       advanced;
  logic [SLOT_BITS-1:0]   slot;
  logic                   load;
  logic [SLOT_BITS+32:0]  next_snapshot;

  // COUNTERS
  for (genvar n = 0; n < COUNT; n++) begin : g_count
    logic [31:0] value;

    kr_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(count_inc[n]),
      .scan_en(scan_en),
      .gated_clk(count_clk[n])
    );

    always_ff @(posedge count_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[n] = value;

    // An event in the cycle of its counter's snapshot goes with the next one
    if (WATCH[n]) begin : g_watch
      logic flag;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flag <= 1'b0;
        end else if (load && slot == SLOT_BITS'(n)) begin
          flag <= count_inc[n];
        end else if (count_inc[n]) begin
          flag <= 1'b1;
        end
      end

      assign advanced[n] = flag;
    end else begin : g_quiet
      assign advanced[n] = 1'b0;
    end
  end

  // ROUND ROBIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (load) begin
      if (slot == SLOT_BITS'(COUNT - 1)) begin
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  assign next_snapshot = {advanced[slot], slot, count[slot]};

  // CROSSING TO HCLK
  kr_regs_send #(
    .WIDTH(SLOT_BITS + 33),
    .GUARD(8),                                 // four hclk periods
    .HELD_RESET_OPEN(HELD_RESET_OPEN)
  ) u_send (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .data_in(next_snapshot),
    .ack(ack),
    .req_n(req_n),
    .data_out(snapshot),
    .load(load)
  );

endmodule
