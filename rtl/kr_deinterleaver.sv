// Deinterleaver that packs decoded bits into ping-pong banks and reads them back as codeword byte pairs.
module kr_deinterleaver (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,

  input  logic        dec_valid,
  input  logic [11:0] dec_data,
  input  logic        dec_first,
  input  logic        dec_last,

  output logic        dint_valid,
  output logic [15:0] dint_data,          // lane 0 in [7:0], lane 1 in [15:8]
  output logic        dint_cw_first,
  output logic        dint_frame_first,
  output logic        frame_done
);

  localparam int FRAME_WORDS = 510;

  // FILL SIDE
  logic        fill_active;
  logic        fill_bank;
  logic [2:0]  fill_nibbles;              // pending bits / 4
  logic [27:0] pending;
  logic [8:0]  word_count;

  logic        accept;
  logic [2:0]  base_nibbles;
  logic [27:0] base_pending;
  logic [43:0] combined;
  logic [3:0]  total_nibbles;
  logic        word_complete;
  logic [8:0]  word_address;
  logic        word_write;
  logic        handover;

  always_comb begin
    accept = dec_valid && (dec_first || fill_active);
    base_nibbles = dec_first ? 3'd0 : fill_nibbles;
    base_pending = dec_first ? 28'd0 : pending;
    combined = {16'd0, base_pending} | ({32'd0, dec_data} << {base_nibbles, 2'b00});
    total_nibbles = {1'b0, base_nibbles} + 4'd3;
    word_complete = total_nibbles >= 4'd8;
    word_address = dec_first ? 9'd0 : word_count;
    word_write = accept && word_complete && (word_address < 9'(FRAME_WORDS));
    handover = word_write && dec_last && (word_address == 9'(FRAME_WORDS - 1));
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fill_active <= 1'b0;
      fill_bank <= 1'b0;
      fill_nibbles <= '0;
      word_count <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= handover;
      if (dec_valid && dec_first) begin
        fill_active <= !dec_last;
      end else if (dec_valid && dec_last) begin
        fill_active <= 1'b0;
      end
      if (handover) begin
        fill_bank <= !fill_bank;
      end
      if (accept) begin
        fill_nibbles <= word_complete ? 3'(total_nibbles - 4'd8) : 3'(total_nibbles);
        word_count <= word_write ? word_address + 9'd1 : word_address;
      end
    end
  end

  // Pending bits
  logic pending_clock;

  kr_clock_gate u_pending_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending <= '0;
    end else begin
      pending <= word_complete ? {16'd0, combined[43:32]} : combined[27:0];
    end
  end

  // Write data, shared by both banks
  logic        write_data_clock;
  logic [31:0] write_data;

  kr_clock_gate u_write_data_gate (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .enable(word_write),
    .scan_en(scan_en),
    .gated_clk(write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= combined[31:0];
    end
  end

  // READ SIDE
  logic       read_active;
  logic [2:0] read_codeword;
  logic [6:0] read_pair;
  logic [8:0] read_address_a;
  logic [8:0] read_address_b;

  // Pair n of codeword i takes c(2n-1) from word 4n-2+i/4 and c(2n) from word 4n+i/4
  assign read_address_b = {read_pair, 2'b00} + {8'd0, read_codeword[2]};
  assign read_address_a = read_address_b - 9'd2;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_active <= 1'b0;
      read_codeword <= '0;
      read_pair <= '0;
    end else if (handover) begin
      read_active <= 1'b1;
      read_codeword <= '0;
      read_pair <= '0;
    end else if (read_active) begin
      read_pair <= read_pair + 7'd1;
      if (read_pair == 7'd127) begin
        read_codeword <= read_codeword + 3'd1;
        if (read_codeword == 3'd7) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // BANK PORTS
  // The read bank is always the one not being filled. Port A writes in the
  // filling bank and reads in the other, so one port never does both at once.
  logic       read_bank;
  logic [1:0] a_men;
  logic [1:0] a_wen;
  logic [1:0] a_ren;
  logic [8:0] a_addr [2];
  logic [1:0] b_men;
  logic [8:0] b_addr;

  assign read_bank = !fill_bank;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      a_men <= '0;
      a_wen <= '0;
      a_ren <= '0;
      a_addr[0] <= '0;
      a_addr[1] <= '0;
      b_men <= '0;
      b_addr <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (word_write && fill_bank == 1'(bank)) begin
          a_men[bank] <= 1'b1;
          a_wen[bank] <= 1'b1;
          a_ren[bank] <= 1'b0;
          a_addr[bank] <= word_address;
        end else if (read_active && read_bank == 1'(bank)) begin
          a_men[bank] <= read_pair != 7'd0;
          a_wen[bank] <= 1'b0;
          a_ren[bank] <= 1'b1;
          a_addr[bank] <= read_address_a;
        end else begin
          a_men[bank] <= 1'b0;
          a_wen[bank] <= 1'b0;
          a_ren[bank] <= 1'b0;
        end
        b_men[bank] <= read_active && read_bank == 1'(bank);
      end
      b_addr <= read_address_b;
    end
  end

  logic [31:0] a_dout [2];
  logic [31:0] b_dout [2];

  kr_sram_2p #(.WORDS(512), .BITS(32)) u_dint_bank0 (
    .scan_en(scan_en),
    .a_clk(rx_clk),
    .a_men(a_men[0]),
    .a_wen(a_wen[0]),
    .a_ren(a_ren[0]),
    .a_addr(a_addr[0]),
    .a_din(write_data),
    .a_bm('1),
    .a_dout(a_dout[0]),
    .b_clk(rx_clk),
    .b_men(b_men[0]),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr(b_addr),
    .b_din('0),
    .b_bm('0),
    .b_dout(b_dout[0])
  );

  kr_sram_2p #(.WORDS(512), .BITS(32)) u_dint_bank1 (
    .scan_en(scan_en),
    .a_clk(rx_clk),
    .a_men(a_men[1]),
    .a_wen(a_wen[1]),
    .a_ren(a_ren[1]),
    .a_addr(a_addr[1]),
    .a_din(write_data),
    .a_bm('1),
    .a_dout(a_dout[1]),
    .b_clk(rx_clk),
    .b_men(b_men[1]),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr(b_addr),
    .b_din('0),
    .b_bm('0),
    .b_dout(b_dout[1])
  );

  // READ PIPELINE
  // Tags follow the read through the issue stage (address at the pins), the
  // access stage (DOUT valid) and the capture stage.
  logic       issue_valid;
  logic       issue_bank;
  logic [1:0] issue_lane;
  logic       issue_pad;
  logic       issue_cw_first;
  logic       issue_frame_first;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      issue_valid <= 1'b0;
      issue_bank <= 1'b0;
      issue_lane <= '0;
      issue_pad <= 1'b0;
      issue_cw_first <= 1'b0;
      issue_frame_first <= 1'b0;
    end else begin
      issue_valid <= read_active;
      issue_bank <= read_bank;
      issue_lane <= read_codeword[1:0];
      issue_pad <= read_pair == 7'd0;
      issue_cw_first <= read_pair == 7'd0;
      issue_frame_first <= read_pair == 7'd0 && read_codeword == 3'd0;
    end
  end

  logic       access_valid;
  logic       access_bank;
  logic [1:0] access_lane;
  logic       access_pad;
  logic       access_cw_first;
  logic       access_frame_first;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      access_valid <= 1'b0;
      access_bank <= 1'b0;
      access_lane <= '0;
      access_pad <= 1'b0;
      access_cw_first <= 1'b0;
      access_frame_first <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      access_bank <= issue_bank;
      access_lane <= issue_lane;
      access_pad <= issue_pad;
      access_cw_first <= issue_cw_first;
      access_frame_first <= issue_frame_first;
    end
  end

  // DOUT capture, straight from the macro pins
  logic [1:0]  capture_clock;
  logic [31:0] capture_a [2];
  logic [31:0] capture_b [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    kr_clock_gate u_capture_gate (
      .clk(rx_clk),
      .rst_n(rx_rst_n),
      .enable(access_valid && access_bank == 1'(bank)),
      .scan_en(scan_en),
      .gated_clk(capture_clock[bank])
    );

    logic [31:0] held_a;
    logic [31:0] held_b;

    always_ff @(posedge capture_clock[bank] or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        held_a <= '0;
        held_b <= '0;
      end else begin
        held_a <= a_dout[bank];
        held_b <= b_dout[bank];
      end
    end

    assign capture_a[bank] = held_a;
    assign capture_b[bank] = held_b;
  end

  logic       capture_valid;
  logic       capture_bank;
  logic [1:0] capture_lane;
  logic       capture_pad;
  logic       capture_cw_first;
  logic       capture_frame_first;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_lane <= '0;
      capture_pad <= 1'b0;
      capture_cw_first <= 1'b0;
      capture_frame_first <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_bank <= access_bank;
      capture_lane <= access_lane;
      capture_pad <= access_pad;
      capture_cw_first <= access_cw_first;
      capture_frame_first <= access_frame_first;
    end
  end

  // BYTE SELECT
  logic [31:0] selected_a;
  logic [31:0] selected_b;
  logic [7:0]  byte_a;
  logic [7:0]  byte_b;

  always_comb begin
    selected_a = capture_a[capture_bank];
    selected_b = capture_b[capture_bank];
    byte_a = selected_a[{capture_lane, 3'b000} +: 8];
    byte_b = selected_b[{capture_lane, 3'b000} +: 8];
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      dint_valid <= 1'b0;
      dint_data <= '0;
      dint_cw_first <= 1'b0;
      dint_frame_first <= 1'b0;
    end else begin
      dint_valid <= capture_valid;
      dint_data <= {byte_b, capture_pad ? 8'h00 : byte_a};
      dint_cw_first <= capture_valid && capture_cw_first;
      dint_frame_first <= capture_valid && capture_frame_first;
    end
  end

endmodule
