// Fills the transmit frames with queued or idle cells and feeds the RS encoder byte pairs.
module kr_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tx_hold,         // CTRL.TX_HOLD

  // QUEUE READ SIDES (V0 V1 V2 E0 E1 C)
  input  logic [5:0]   rd_cell_avail,
  output logic [5:0]   rd_req,
  input  logic [191:0] rd_data,         // queue q on [32q+31:32q]
  input  logic [5:0]   rd_data_valid,

  // RS ENCODER
  output logic         sch_valid,
  output logic [15:0]  sch_data,
  output logic         sch_cw_first,
  output logic         sch_frame_first,
  input  logic         enc_ready,

  // COUNTERS
  output logic [6:0]   cell_count_inc   // [0] idle cell, [1+q] cell of queue q
);

  localparam int CELL_WORDS = 13;
  localparam int FIFO_WORDS = 8;
  localparam int DATA_PAIRS = 124;
  localparam int FRAME_CODEWORDS = 8;
  localparam logic [31:0] IDLE_HEADER = 32'h1600_0007;

  localparam int QUEUE_C = 5;
  localparam int SOURCE_IDLE = 6;

  typedef enum logic {
    FETCH_DECIDE,
    FETCH_WORDS
  } fetch_state_t;

  // FETCH STATE
  fetch_state_t fetch_state;
  logic [6:0]   fetch_source;           // one-hot, bit 6 is the idle cell
  logic         issue_pending;
  logic         first_word;
  logic [3:0]   words_issued;
  logic [1:0]   last_video;
  logic         last_ethernet;
  logic         hold;

  // RETURN PIPELINE AND WORD FIFO
  logic         issue_p1;
  logic         idle_header_p1;
  logic         issue_p2;
  logic         idle_header_p2;
  logic [31:0]  fifo_word [FIFO_WORDS];
  logic [2:0]   fifo_write_ptr;
  logic [2:0]   fifo_read_ptr;
  logic [3:0]   fifo_count;
  logic [3:0]   committed_words;      // issued and not yet popped

  // PAIR PACKER AND OUTPUT
  logic [1:0]   byte_offset;
  logic [6:0]   pair_index;
  logic [2:0]   codeword_index;
  logic [63:0]  window;
  logic         pad_pair;
  logic [2:0]   bytes_needed;
  logic [5:0]   bytes_held;
  logic         load;
  logic [2:0]   offset_sum;
  logic [7:0]   byte_first;
  logic [7:0]   byte_second;
  logic [17:0]  packed_pair;            // {frame_first, cw_first, data}
  logic         skid_valid;
  logic [17:0]  skid_pair;
  logic         output_free;

  logic         keep_source;
  logic [6:0]   source;                 // one-hot, the source of this request
  logic         issue;
  logic         commit;
  logic         pop;
  logic         push;
  logic         credit;
  logic [3:0]   committed_next;
  logic [31:0]  push_word;
  logic [5:0]   eligible;
  logic [6:0]   choice;
  logic [2:0]   video_pick;
  logic [1:0]   ethernet_pick;

  // ISSUE AND CREDIT

  // A queue may withdraw its cell between the decision and the first request
  // (flush after an rx reset). The first request then goes to the live choice
  // instead, so every pending request issues and the slot timing never depends
  // on queue state, which has no reset until the first flush completes.
  assign keep_source = ~first_word | fetch_source[SOURCE_IDLE] | (|(fetch_source[5:0] & rd_cell_avail));
  assign source = keep_source ? fetch_source : choice;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      rd_req[q] = issue_pending & source[q];
    end
  end

  assign issue = issue_pending;
  assign commit = issue & first_word;
  assign committed_next = committed_words + {3'd0, issue} - {3'd0, pop};
  assign credit = committed_next < 4'(FIFO_WORDS);

  // CELL CHOICE

  // The next cell is chosen right after the last request of the previous one.
  // A flag that lags those requests is still safe, because it can only be high
  // for a queue whose write pointer is already stepping to the end of a whole cell.
  assign eligible = rd_cell_avail & ~{6{hold}};

  always_comb begin
    case (last_video)
      2'd0: video_pick = eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : 3'b000;
      2'd1: video_pick = eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : 3'b000;
      default: video_pick = eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : 3'b000;
    endcase
  end

  always_comb begin
    if (last_ethernet) begin
      ethernet_pick = eligible[3] ? 2'b01 : eligible[4] ? 2'b10 : 2'b00;
    end else begin
      ethernet_pick = eligible[4] ? 2'b10 : eligible[3] ? 2'b01 : 2'b00;
    end
  end

  always_comb begin
    if (eligible[QUEUE_C]) begin
      choice = 7'b010_0000;
    end else if (|video_pick) begin
      choice = {4'b0000, video_pick};
    end else if (|ethernet_pick) begin
      choice = {2'b00, ethernet_pick, 3'b000};
    end else begin
      choice = 7'b100_0000;
    end
  end

  // FETCH SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_DECIDE;
      fetch_source <= '0;
      issue_pending <= 1'b0;
      first_word <= 1'b0;
      words_issued <= '0;
    end else begin
      case (fetch_state)
        FETCH_DECIDE: begin
          if (credit) begin
            fetch_state <= FETCH_WORDS;
            fetch_source <= choice;
            issue_pending <= 1'b1;
            first_word <= 1'b1;
            words_issued <= '0;
          end
        end

        default: begin
          if (issue && words_issued == 4'(CELL_WORDS - 1)) begin
            fetch_state <= FETCH_DECIDE;
            issue_pending <= 1'b0;
          end else begin
            issue_pending <= credit;
          end
          if (issue) begin
            fetch_source <= source;
            words_issued <= words_issued + 4'd1;
            first_word <= 1'b0;
          end
        end
      endcase
    end
  end

  // ROUND ROBIN AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_video <= 2'd2;
      last_ethernet <= 1'b1;
      hold <= 1'b0;
      cell_count_inc <= '0;
    end else begin
      hold <= tx_hold;
      cell_count_inc <= {source[5:0], source[SOURCE_IDLE]} & {7{commit}};
      if (commit && source[0]) begin
        last_video <= 2'd0;
      end
      if (commit && source[1]) begin
        last_video <= 2'd1;
      end
      if (commit && source[2]) begin
        last_video <= 2'd2;
      end
      if (commit && source[3]) begin
        last_ethernet <= 1'b0;
      end
      if (commit && source[4]) begin
        last_ethernet <= 1'b1;
      end
    end
  end

  // WORD RETURN

  // Every request returns one word after the queue read latency, idle words
  // included, so the push follows the requests alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_p1 <= 1'b0;
      idle_header_p1 <= 1'b0;
      issue_p2 <= 1'b0;
      idle_header_p2 <= 1'b0;
    end else begin
      issue_p1 <= issue;
      idle_header_p1 <= issue & source[SOURCE_IDLE] & first_word;
      issue_p2 <= issue_p1;
      idle_header_p2 <= idle_header_p1;
    end
  end

  always_comb begin
    push_word = idle_header_p2 ? IDLE_HEADER : 32'd0;
    for (int q = 0; q < 6; q++) begin
      push_word = push_word | (rd_data[32*q +: 32] & {32{rd_data_valid[q]}});
    end
  end

  assign push = issue_p2;

  // WORD FIFO
  for (genvar entry = 0; entry < FIFO_WORDS; entry++) begin : g_fifo
    logic        entry_clk;
    logic [31:0] word;

    kr_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && fifo_write_ptr == 3'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign fifo_word[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      committed_words <= '0;
    end else begin
      if (push) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
      committed_words <= committed_next;
    end
  end

  // PAIR PACKER
  assign window = {fifo_word[fifo_read_ptr + 3'd1], fifo_word[fifo_read_ptr]};
  assign pad_pair = (pair_index == '0);
  assign bytes_needed = pad_pair ? 3'd1 : 3'd2;
  assign bytes_held = {fifo_count, 2'b00} - {4'd0, byte_offset};
  assign offset_sum = {1'b0, byte_offset} + bytes_needed;
  assign byte_first = window[8*byte_offset +: 8];
  assign byte_second = window[8*byte_offset + 8 +: 8];
  assign packed_pair = {pad_pair && codeword_index == '0, pad_pair,
                        pad_pair ? {byte_first, 8'h00} : {byte_second, byte_first}};

  // A pair is packed whenever the skid register is empty, so enc_ready, which
  // comes from the far end of the tx channel, only steers the two output registers.
  assign load = (bytes_held >= {3'd0, bytes_needed}) && !skid_valid;
  assign pop = load & offset_sum[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_offset <= '0;
      pair_index <= '0;
      codeword_index <= '0;
    end else if (load) begin
      byte_offset <= offset_sum[1:0];
      if (pair_index == 7'(DATA_PAIRS - 1)) begin
        pair_index <= '0;
        codeword_index <= (codeword_index == 3'(FRAME_CODEWORDS - 1)) ? 3'd0 : codeword_index + 3'd1;
      end else begin
        pair_index <= pair_index + 7'd1;
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  assign output_free = !sch_valid || enc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_valid <= 1'b0;
      sch_data <= '0;
      sch_cw_first <= 1'b0;
      sch_frame_first <= 1'b0;
      skid_valid <= 1'b0;
      skid_pair <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        sch_valid <= 1'b1;
        {sch_frame_first, sch_cw_first, sch_data} <= skid_pair;
        skid_valid <= 1'b0;
      end else begin
        sch_valid <= load;
        {sch_frame_first, sch_cw_first, sch_data} <= packed_pair;
      end
    end else if (load) begin
      skid_valid <= 1'b1;
      skid_pair <= packed_pair;
    end
  end

endmodule
