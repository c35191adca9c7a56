// Depth-8 byte interleaver in two SRAM banks, written by pairs and read as a 12-bit stream.
module kr_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RS ENCODER
  input  logic        enc_valid,
  input  logic [15:0] enc_data,
  input  logic        enc_cw_first,
  input  logic        enc_frame_first,
  output logic        ilv_frame_ready,

  // TRELLIS ENCODER
  output logic        ilv_valid,
  output logic        ilv_first,
  output logic        ilv_tail,
  output logic [11:0] ilv_bits
);

  localparam int FRAME_WORDS = 510;
  localparam int FRAME_GROUPS = 170;    // three words, eight output cycles each

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_PRIME,
    READ_RUN
  } read_state_t;

  // BANK STATE
  logic [1:0]  bank_full;
  logic        write_bank;
  logic        write_busy;
  logic        read_bank;
  logic        write_last;
  logic        read_last;
  logic [1:0]  bank_full_next;
  logic        write_bank_next;
  logic        write_busy_next;

  // WRITE SIDE
  logic [6:0]  write_pair;
  logic [2:0]  write_codeword;
  logic [6:0]  pair_position;
  logic [2:0]  codeword_position;

  // SRAM PINS
  logic [1:0]  a_men;
  logic [8:0]  a_addr;
  logic [7:0]  a_byte;
  logic [3:0]  write_lanes;
  logic [1:0]  b_men;
  logic [1:0]  b_wen;
  logic [1:0]  b_ren;
  logic [8:0]  b_addr [2];
  logic [7:0]  b_byte;
  logic [31:0] a_bm;
  logic [31:0] b_bm;
  logic [31:0] b_dout [2];
  logic [31:0] dout_q [2];

  // READ SIDE
  read_state_t read_state;
  logic [2:0]  phase;
  logic [7:0]  group;
  logic        in_tail;
  logic        tail_second;
  logic [8:0]  read_word;
  logic        read_slot_due;
  logic        read_issue;
  logic [1:0]  issue_slot;
  logic        read_p1;
  logic        read_p2;
  logic        read_p3;
  logic        bank_p1;
  logic        bank_p2;
  logic        bank_p3;
  logic [1:0]  slot_p1;
  logic [1:0]  slot_p2;
  logic [1:0]  slot_p3;
  logic [31:0] landing_word;
  logic [31:0] group_word [3];
  logic [95:0] group_bits;

  // WRITE POSITION
  assign pair_position = enc_cw_first ? 7'd0 : write_pair;
  assign codeword_position = enc_frame_first ? 3'd0 : write_codeword;
  assign write_last = enc_valid && pair_position == 7'd127 && codeword_position == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= '0;
      write_codeword <= '0;
    end else if (enc_valid) begin
      write_pair <= pair_position + 7'd1;
      if (pair_position == 7'd127) begin
        write_codeword <= codeword_position + 3'd1;
      end else begin
        write_codeword <= codeword_position;
      end
    end
  end

  // BANK HAND-OVER

  // A bank is written only while it is not full and read only while it is full,
  // so the two sides never share a bank even when both pointers name it.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_full_next[bank] = (bank_full[bank] & ~(read_last && read_bank == 1'(bank)))
                           | (write_last && write_bank == 1'(bank));
    end
  end

  assign write_bank_next = write_bank ^ write_last;
  assign write_busy_next = (write_busy | (enc_valid & enc_frame_first)) & ~write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
      write_bank <= 1'b0;
      write_busy <= 1'b0;
      read_bank <= 1'b0;
      ilv_frame_ready <= 1'b0;
    end else begin
      bank_full <= bank_full_next;
      write_bank <= write_bank_next;
      write_busy <= write_busy_next;
      read_bank <= read_bank ^ read_last;
      ilv_frame_ready <= ~write_busy_next & ~bank_full_next[write_bank_next];
    end
  end

  // WRITE PINS

  // Byte c_{2n-1} of codeword i lands in word 4n-2+i/4 on port A and c_{2n} in
  // word 4n+i/4 on port B, both in byte lane i mod 4. The pad of pair 0 is not written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= '0;
    end else begin
      a_men[0] <= enc_valid && pair_position != 7'd0 && !write_bank;
      a_men[1] <= enc_valid && pair_position != 7'd0 && write_bank;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= {pair_position - 7'd1, 1'b1, codeword_position[2]};
    a_byte <= enc_data[7:0];
    b_byte <= enc_data[15:8];
    write_lanes <= 4'b0001 << codeword_position[1:0];
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      a_bm[8*lane +: 8] = {8{write_lanes[lane]}};
      b_bm[8*lane +: 8] = {8{write_lanes[lane]}};
    end
  end

  // PORT B SHARING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= '0;
      b_wen <= '0;
      b_ren <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        b_wen[bank] <= enc_valid && write_bank == 1'(bank);
        b_ren[bank] <= read_issue && read_bank == 1'(bank);
        b_men[bank] <= (enc_valid && write_bank == 1'(bank)) || (read_issue && read_bank == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_issue && read_bank == 1'(bank)) begin
        b_addr[bank] <= read_word;
      end else begin
        b_addr[bank] <= {pair_position, 1'b0, codeword_position[2]};
      end
    end
  end

  // BANKS
  kr_sram_2p #(.WORDS(512), .BITS(32)) u_ilv_bank0 (
    .scan_en(scan_en),
    .a_clk(clk),
    .a_men(a_men[0]),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr),
    .a_din({4{a_byte}}),
    .a_bm(a_bm),
    .a_dout(),
    .b_clk(clk),
    .b_men(b_men[0]),
    .b_wen(b_wen[0]),
    .b_ren(b_ren[0]),
    .b_addr(b_addr[0]),
    .b_din({4{b_byte}}),
    .b_bm(b_bm),
    .b_dout(b_dout[0])
  );

  kr_sram_2p #(.WORDS(512), .BITS(32)) u_ilv_bank1 (
    .scan_en(scan_en),
    .a_clk(clk),
    .a_men(a_men[1]),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr(a_addr),
    .a_din({4{a_byte}}),
    .a_bm(a_bm),
    .a_dout(),
    .b_clk(clk),
    .b_men(b_men[1]),
    .b_wen(b_wen[1]),
    .b_ren(b_ren[1]),
    .b_addr(b_addr[1]),
    .b_din({4{b_byte}}),
    .b_bm(b_bm),
    .b_dout(b_dout[1])
  );

  // READ SCHEDULE

  // Group g of a frame is words 3g..3g+2 and leaves in eight cycles. Its words
  // are read in phases 0, 3 and 5 of group g-1 and land four cycles later, each
  // in the slot whose bits are no longer needed. The tail only delays the use.
  assign read_slot_due = (read_state == READ_PRIME || (read_state == READ_RUN && !in_tail))
                      && (phase == 3'd0 || phase == 3'd3 || phase == 3'd5);
  assign read_issue = read_slot_due && bank_full[read_bank];
  assign read_last = read_issue && read_word == 9'(FRAME_WORDS - 1);
  assign issue_slot = (phase == 3'd0) ? 2'd0 : (phase == 3'd3) ? 2'd1 : 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_p1 <= 1'b0;
      read_p2 <= 1'b0;
      read_p3 <= 1'b0;
      bank_p1 <= 1'b0;
      bank_p2 <= 1'b0;
      bank_p3 <= 1'b0;
      slot_p1 <= '0;
      slot_p2 <= '0;
      slot_p3 <= '0;
    end else begin
      if (read_issue) begin
        read_word <= read_last ? 9'd0 : read_word + 9'd1;
      end
      read_p1 <= read_issue;
      read_p2 <= read_p1;
      read_p3 <= read_p2;
      bank_p1 <= read_bank;
      bank_p2 <= bank_p1;
      bank_p3 <= bank_p2;
      slot_p1 <= issue_slot;
      slot_p2 <= slot_p1;
      slot_p3 <= slot_p2;
    end
  end

  // DOUT CAPTURE
  always_ff @(posedge clk) begin
    dout_q[0] <= b_dout[0];
    dout_q[1] <= b_dout[1];
  end

  // GROUP SLOTS
  assign landing_word = bank_p3 ? dout_q[1] : dout_q[0];

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] word;

    kr_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(read_p3 && slot_p3 == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= landing_word;
    end

    assign group_word[slot] = word;
  end

  assign group_bits = {group_word[2], group_word[1], group_word[0]};

  // FRAME SEQUENCE

  // The first frame waits for a full bank and one group of prefetch. After that
  // the next bank is full long before its first read, because a frame is written
  // in 1,024 cycles and sent in 1,362, so frames follow without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      phase <= '0;
      group <= '0;
      in_tail <= 1'b0;
      tail_second <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (bank_full[read_bank]) begin
            read_state <= READ_PRIME;
            phase <= '0;
          end
        end

        READ_PRIME: begin
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            read_state <= READ_RUN;
            group <= '0;
          end
        end

        default: begin
          if (in_tail) begin
            tail_second <= ~tail_second;
            in_tail <= ~tail_second;
          end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
              if (group == 8'(FRAME_GROUPS - 1)) begin
                group <= '0;
                in_tail <= 1'b1;
              end else begin
                group <= group + 8'd1;
              end
            end
          end
        end
      endcase
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ilv_valid <= 1'b0;
      ilv_first <= 1'b0;
      ilv_tail <= 1'b0;
      ilv_bits <= '0;
    end else begin
      ilv_valid <= read_state == READ_RUN;
      ilv_first <= read_state == READ_RUN && !in_tail && group == '0 && phase == '0;
      ilv_tail <= read_state == READ_RUN && in_tail;
      ilv_bits <= in_tail ? 12'd0 : group_bits[12*phase +: 12];
    end
  end

endmodule
