// Tunnel demultiplexer that cuts the corrected payload into cells and routes them to the queues.
module kr_tunnel_demux (
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  input  logic         rsd_valid,
  input  logic [15:0]  rsd_data,
  input  logic         rsd_lane0_valid,
  input  logic         rsd_fail,
  input  logic         rsd_frame_first,

  input  logic [5:0]   tunnel_enable,     // CTRL.TUNNEL_EN

  output logic [5:0]   wr_valid,
  output logic         wr_first,
  output logic         wr_last,
  output logic [5:0]   wr_drop,
  output logic [31:0]  wr_data,
  input  logic [5:0]   wr_room,
  input  logic [5:0]   wr_flush,
  input  logic [5:0]   wr_open,

  output logic [26:4]  rx_count_inc
);

  localparam logic [5:0] LAST_BYTE = 6'd51;
  localparam logic [3:0] LAST_WORD = 4'd12;
  localparam logic [2:0] TUNNEL_RESERVED = 3'd6;
  localparam logic [2:0] TUNNEL_IDLE = 3'd7;

  function automatic logic [5:0] next_position(input logic [5:0] current);
    return (current == LAST_BYTE) ? 6'd0 : current + 6'd1;
  endfunction

  // Header check over bytes 0 to 2, each byte taken MSB first
  function automatic logic [7:0] header_crc(input logic [23:0] header);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      crc = crc ^ header[8*b +: 8];
      for (int i = 0; i < 8; i++) begin
        crc = crc[7] ? ({crc[6:0], 1'b0} ^ 8'h07) : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // BYTE ASSEMBLY
  // A pair brings one byte (pad in lane 0) or two. Bytes are shifted into
  // held from the top, so the three bytes before a word's last byte sit in
  // held[23:0] in cell order.
  logic [7:0]  byte_a;
  logic [7:0]  byte_b;
  logic [5:0]  position;             // cell byte of the next byte
  logic [5:0]  position_a;
  logic [5:0]  position_b;
  logic [23:0] held;
  logic        cell_failed;
  logic        done_a;
  logic        done_b;
  logic        ends_a;
  logic        ends_b;
  logic        aborted;

  assign byte_a = rsd_data[7:0];
  assign byte_b = rsd_data[15:8];
  assign position_a = rsd_frame_first ? 6'd0 : position;
  assign position_b = rsd_lane0_valid ? next_position(position_a) : position_a;
  assign done_a = rsd_lane0_valid && position_a[1:0] == 2'd3;
  assign done_b = position_b[1:0] == 2'd3;
  assign ends_a = done_a && position_a == LAST_BYTE;
  assign ends_b = done_b && position_b == LAST_BYTE;

  // A frame start in the middle of a cell abandons the partial cell
  assign aborted = rsd_valid && rsd_frame_first && position != 6'd0;

  always_ff @(posedge rx_clk) begin
    if (rsd_valid && rsd_lane0_valid) begin
      held <= {byte_b, byte_a, held[23:16]};
    end else if (rsd_valid) begin
      held <= {byte_b, held[23:8]};
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      position <= '0;
      cell_failed <= 1'b0;
    end else if (rsd_valid) begin
      position <= next_position(position_b);
      if (ends_a) begin
        cell_failed <= rsd_fail;
      end else if (ends_b) begin
        cell_failed <= 1'b0;
      end else begin
        cell_failed <= (cell_failed && !rsd_frame_first) || rsd_fail;
      end
    end
  end

  // Word events, one cycle after their last byte
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_index;
  logic        word_failed;
  logic        word_abort;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_failed <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= rsd_valid && (done_a || done_b);
      word_index <= done_a ? position_a[5:2] : position_b[5:2];
      word_failed <= (cell_failed && !rsd_frame_first) || rsd_fail;
      word_abort <= aborted;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (done_a) begin
      word_data <= {byte_a, held};
    end else if (rsd_lane0_valid) begin
      word_data <= {byte_b, byte_a, held[23:8]};
    end else begin
      word_data <= {byte_b, held};
    end
  end

  // HEADER DECISION AND QUEUE WRITES
  logic [2:0]  tunnel;
  logic        header_good;
  logic        to_queue;
  logic        header_flush;
  logic        header_full;
  logic        header_enabled;
  logic        take;
  logic [5:0]  tunnel_select;
  logic        word_header;
  logic        word_last;

  assign word_header = word_valid && word_index == 4'd0;
  assign word_last = word_valid && word_index == LAST_WORD;
  assign tunnel = word_data[2:0];
  assign header_good = header_crc(word_data[23:0]) == word_data[31:24];
  assign to_queue = tunnel < TUNNEL_RESERVED;
  assign tunnel_select = to_queue ? 6'(1 << tunnel) : 6'd0;
  assign header_enabled = |(tunnel_select & tunnel_enable);
  assign header_flush = |(tunnel_select & wr_flush);
  assign header_full = !(|(tunnel_select & wr_room));
  assign take = !word_failed && header_good && header_enabled && !header_flush && !header_full;

  // What the header decided, kept for the count at the cell's end
  logic [5:0]  cell_queue;
  logic        cell_taken;
  logic        cell_bad_header;
  logic        cell_idle;
  logic        cell_reserved;
  logic        cell_disabled;
  logic        cell_flush;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      cell_queue <= '0;
      cell_taken <= 1'b0;
      cell_bad_header <= 1'b0;
      cell_idle <= 1'b0;
      cell_reserved <= 1'b0;
      cell_disabled <= 1'b0;
      cell_flush <= 1'b0;
    end else if (word_header) begin
      cell_queue <= tunnel_select;
      cell_taken <= take;
      cell_bad_header <= !header_good;
      cell_idle <= tunnel == TUNNEL_IDLE;
      cell_reserved <= tunnel == TUNNEL_RESERVED;
      cell_disabled <= !header_enabled;
      cell_flush <= header_flush;
    end else if (word_last || word_abort) begin
      cell_taken <= 1'b0;
    end
  end

  // A cell whose later bytes come from a failed codeword is dropped at its end
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      wr_valid <= '0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_drop <= '0;
    end else begin
      wr_first <= word_header;
      wr_last <= word_last;
      if (word_header) begin
        wr_valid <= take ? tunnel_select : 6'd0;
        wr_drop <= '0;
      end else if (word_last && word_failed) begin
        wr_valid <= '0;
        wr_drop <= cell_taken ? cell_queue : 6'd0;
      end else if (word_abort) begin
        wr_valid <= '0;
        wr_drop <= cell_taken ? cell_queue : 6'd0;
      end else begin
        wr_valid <= (word_valid && cell_taken) ? cell_queue : 6'd0;
        wr_drop <= '0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    wr_data <= word_data;
  end

  // CELL COUNTERS
  // Every cell is counted once, at its end, in the first class that holds.
  // A taken cell counts as CELLS_IN only if its queue commits it, which the
  // queue decides in the cycle that it sees wr_last.
  logic        count_valid;
  logic        count_failed;
  logic        count_bad_header;
  logic        count_idle;
  logic        count_reserved;
  logic        count_disabled;
  logic        count_flush;
  logic        count_taken;
  logic [5:0]  count_queue;
  logic        settled;
  logic [5:0]  commits;
  logic [5:0]  flushed;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      count_valid <= 1'b0;
      count_failed <= 1'b0;
      count_bad_header <= 1'b0;
      count_idle <= 1'b0;
      count_reserved <= 1'b0;
      count_disabled <= 1'b0;
      count_flush <= 1'b0;
      count_taken <= 1'b0;
      count_queue <= '0;
    end else begin
      count_valid <= word_last;
      count_failed <= word_failed;
      count_bad_header <= cell_bad_header;
      count_idle <= cell_idle;
      count_reserved <= cell_reserved;
      count_disabled <= cell_disabled;
      count_flush <= cell_flush;
      count_taken <= cell_taken;
      count_queue <= cell_queue;
    end
  end

  assign settled = count_valid && !count_failed && !count_bad_header && !count_idle
                   && !count_reserved && !count_disabled;
  assign commits = count_queue & wr_open & ~wr_flush;
  assign flushed = count_taken ? (count_queue & ~commits) : (count_flush ? count_queue : 6'd0);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_count_inc <= '0;
    end else begin
      rx_count_inc[5] <= count_valid && count_failed;
      rx_count_inc[4] <= count_valid && !count_failed && count_bad_header;
      rx_count_inc[7] <= count_valid && !count_failed && !count_bad_header && count_idle;
      rx_count_inc[6] <= count_valid && !count_failed && !count_bad_header && !count_idle
                         && count_reserved;
      rx_count_inc[8] <= count_valid && !count_failed && !count_bad_header && !count_idle
                         && !count_reserved && count_disabled;
      rx_count_inc[14:9] <= (settled && count_taken) ? commits : 6'd0;
      rx_count_inc[20:15] <= (settled && !count_taken && !count_flush) ? count_queue : 6'd0;
      rx_count_inc[26:21] <= settled ? flushed : 6'd0;
    end
  end

endmodule
