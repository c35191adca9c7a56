// Cell queue that carries whole 13-word cells from rx_clk to tx_clk through one two-port SRAM.
module kr_cell_queue #(
  parameter int WORDS = 512
) (
  input  logic        scan_en,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic        wr_drop,
  input  logic [31:0] wr_data,
  output logic        wr_room,            // 13 words fit
  output logic        wr_flush,           // new cells are dropped
  output logic        wr_open,            // the cell being written is still accepted

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        rd_cell_avail,
  input  logic        rd_req,
  output logic [31:0] rd_data,
  output logic        rd_data_valid
);

  localparam int AW = (WORDS > 256) ? 9 : 8;
  localparam int PW = AW + 1;
  localparam logic [PW-1:0] CELL_WORDS = PW'(13);
  localparam logic [PW-1:0] ROOM_LIMIT = PW'(WORDS - 13);
  localparam logic [3:0] LAST_REQUEST = 4'd12;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] to_binary(input logic [PW-1:0] code);
    logic [PW-1:0] value;
    value[PW-1] = code[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  function automatic logic one_step(input logic [PW-1:0] old_code, input logic [PW-1:0] new_code);
    logic [PW-1:0] change;
    change = old_code ^ new_code;
    return (change & (change - PW'(1))) == '0;
  endfunction

  // CROSSINGS
  // The synchronizers have no reset, so a side that leaves reset acts on
  // the newest view of the other side and never on a cleared copy.
  logic          want;                 // rx reset seen, flush not yet done
  logic          ack;                  // copy of the flush level
  logic [PW-1:0] write_gray;
  logic          flush;
  logic [PW-1:0] read_gray;
  logic [PW+1:0] write_side_seen;
  logic [PW:0]   read_side_seen;
  logic          want_seen;
  logic          ack_seen;
  logic [PW-1:0] write_gray_seen;
  logic          flush_seen;
  logic [PW-1:0] read_gray_seen;

  kr_sync2 #(.WIDTH(PW + 2)) u_sync_write_side (
    .clk(tx_clk),
    .rst_n(1'b1),
    .d({want, ack, write_gray}),
    .q(write_side_seen)
  );

  kr_sync2 #(.WIDTH(PW + 1)) u_sync_read_side (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d({flush, read_gray}),
    .q(read_side_seen)
  );

  assign {want_seen, ack_seen, write_gray_seen} = write_side_seen;
  assign {flush_seen, read_gray_seen} = read_side_seen;

  // WRITE SIDE
  logic          running;
  logic          cell_open;
  logic          room;
  logic          accepting;
  logic          take_first;
  logic          take_word;
  logic          commit;
  logic          write_step;
  logic [PW-1:0] write_address;        // next word of the open cell
  logic [PW-1:0] committed;
  logic [PW-1:0] committed_next;
  logic [PW-1:0] write_published;
  logic [PW-1:0] write_gray_next;
  logic [PW-1:0] read_seen;

  assign accepting = running && !flush_seen;
  assign take_first = accepting && wr_valid && wr_first && room;
  assign take_word = accepting && wr_valid && !wr_first && cell_open;
  assign commit = take_word && wr_last;
  assign write_step = accepting && write_published != committed;
  assign committed_next = commit ? committed + CELL_WORDS : committed;
  assign write_gray_next = to_gray(write_published + PW'(1));

  assign wr_room = room;
  assign wr_flush = !accepting;
  assign wr_open = cell_open;

  // Pointers and the acknowledge have no reset. An rx reset stops the
  // publishing, and only a flush, which the reader asks for while it
  // ignores the write pointer, clears them. Apart from that clear, the
  // published pointer changes in one bit per cycle.
  always_ff @(posedge rx_clk) begin
    if (flush_seen) begin
      ack <= 1'b1;
      write_address <= '0;
      committed <= '0;
      write_published <= '0;
      write_gray <= '0;
    end else begin
      ack <= 1'b0;
      if (take_first) begin
        write_address <= committed + PW'(1);
      end else if (take_word) begin
        write_address <= write_address + PW'(1);
      end
      committed <= committed_next;
      if (write_step) begin
        write_published <= write_published + PW'(1);
        write_gray <= write_gray_next;
        // Pointers have no reset, so the check waits until a flush has made them consistent
        if (write_gray == to_gray(write_published)) begin
          write_gray_step: assert (one_step(write_gray, write_gray_next));
        end
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    read_seen <= to_binary(read_gray_seen);
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      running <= 1'b0;
      want <= 1'b1;
      cell_open <= 1'b0;
      room <= 1'b0;
    end else begin
      if (flush_seen) begin
        running <= 1'b0;
        want <= 1'b0;
        cell_open <= 1'b0;
      end else begin
        if (!running && !want && read_seen == '0) begin
          running <= 1'b1;
        end
        if (wr_valid && wr_first) begin
          cell_open <= take_first;
        end else if (wr_drop || (wr_valid && wr_last)) begin
          cell_open <= 1'b0;
        end
      end
      room <= (committed_next - read_seen) <= ROOM_LIMIT;
    end
  end

  // SRAM write port
  // These flops have no asynchronous reset and clear on a reset whose
  // assertion is synchronized to rx_clk, so a reset edge can never cut a
  // write into a word that the reader uses.
  logic          write_reset_n;
  logic          sram_write;
  logic [AW-1:0] sram_address;
  logic [31:0]   sram_data;

  kr_sync2 #(.WIDTH(1)) u_sync_write_reset (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d(rx_rst_n),
    .q(write_reset_n)
  );

  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_data <= '0;
    end else begin
      sram_write <= take_first || take_word;
      sram_address <= take_first ? committed[AW-1:0] : write_address[AW-1:0];
      sram_data <= wr_data;
    end
  end

  // READ SIDE
  typedef enum logic [1:0] {
    READ_RESET,
    READ_RESTART,
    READ_DONE,
    READ_RUN
  } read_mode_t;

  read_mode_t    read_mode;
  logic [3:0]    requests;             // requests taken in the current cell
  logic          reading;
  logic          take;
  logic          cell_end;
  logic          read_clear;
  logic          raise_ready;
  logic          read_step;
  logic          visible;
  logic          avail_next;
  logic [PW-1:0] read_address;
  logic [PW-1:0] read_done;            // start of the first unread cell
  logic [PW-1:0] read_done_next;
  logic [PW-1:0] read_published;
  logic [PW-1:0] read_gray_next;
  logic [PW-1:0] write_seen;
  logic          read_issued;
  logic [31:0]   sram_dout;

  assign reading = requests != 4'd0;
  assign take = rd_req && (reading || rd_cell_avail);
  assign cell_end = take && requests == LAST_REQUEST;
  assign read_done_next = cell_end ? read_address + PW'(1) : read_done;
  assign read_step = read_mode == READ_RUN && !flush && read_published != read_done;
  assign read_gray_next = to_gray(read_published + PW'(1));

  // The reader clears only on a fresh acknowledge, with the write pointer
  // seen at zero and no rx reset pending
  assign read_clear = ack_seen && !want_seen && write_gray_seen == '0 && read_mode != READ_RESET;

  // The reader asks for a flush after its own reset or an rx reset, and
  // only between cells
  assign raise_ready = !ack_seen && !reading && !take
                       && (read_mode == READ_RESET || read_mode == READ_RESTART
                           || (read_mode == READ_RUN && want_seen));

  assign visible = (write_seen - read_done_next) >= CELL_WORDS;
  assign avail_next = read_mode == READ_RUN && !flush && !want_seen && !ack_seen
                      && (cell_end || (!reading && !take)) && visible;

  // The flush level has no reset and changes only while ack_seen shows its
  // old value, so every acknowledge that the reader takes answers the level
  // it drives now, even across a reset of either side.
  always_ff @(posedge tx_clk) begin
    if (flush) begin
      if (read_clear) begin
        flush <= 1'b0;
        read_address <= '0;
        read_done <= '0;
        read_published <= '0;
        read_gray <= '0;
      end
    end else begin
      if (raise_ready) begin
        flush <= 1'b1;
      end
      if (take) begin
        read_address <= read_address + PW'(1);
      end
      read_done <= read_done_next;
      if (read_step) begin
        read_published <= read_published + PW'(1);
        read_gray <= read_gray_next;
        if (read_gray == to_gray(read_published)) begin
          read_gray_step: assert (one_step(read_gray, read_gray_next));
        end
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    write_seen <= to_binary(write_gray_seen);
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_mode <= READ_RESET;
      requests <= '0;
      rd_cell_avail <= 1'b0;
    end else begin
      if (flush && read_clear) begin
        read_mode <= READ_DONE;
      end else if (read_mode == READ_RESET) begin
        read_mode <= READ_RESTART;
      end else if (read_mode == READ_DONE && !ack_seen) begin
        read_mode <= READ_RUN;
      end
      if (take) begin
        requests <= cell_end ? 4'd0 : requests + 4'd1;
      end
      rd_cell_avail <= avail_next;
    end
  end

  // SRAM read port
  // DOUT goes straight into rd_data in every cycle
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_issued <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_issued <= take;
      rd_data_valid <= read_issued;
    end
  end

  always_ff @(posedge tx_clk) begin
    rd_data <= sram_dout;
  end

  kr_sram_2p #(.WORDS(WORDS), .BITS(32)) u_ram (
    .scan_en(scan_en),
    .a_clk(rx_clk),
    .a_men(sram_write),
    .a_wen(sram_write),
    .a_ren(1'b0),
    .a_addr(sram_address),
    .a_din(sram_data),
    .a_bm('1),
    .a_dout(),
    .b_clk(tx_clk),
    .b_men(take),
    .b_wen(1'b0),
    .b_ren(take),
    .b_addr(read_address[AW-1:0]),
    .b_din('0),
    .b_bm('0),
    .b_dout(sram_dout)
  );

endmodule
