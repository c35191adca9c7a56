module tb_cell_queue;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int PORTS = 2;
  localparam int CELLS_PER_FRAME = 38;
  localparam int PAYLOAD_BYTES = 1976;
  localparam int CODEWORD_DATA = 247;

  typedef logic [415:0] cell_t;        // word w in [32w+31:32w]

  typedef struct {
    cell_t words;
    bit    maybe_lost;
  } entry_t;

  typedef struct {
    cell_t words;
    int    tunnel;
    bit    failed;
    bit    bad_header;
    bit    disabled;
  } sent_t;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // CLOCKS AND RESETS
  realtime rx_half = 4.1655;
  realtime tx_half = 4.1655;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_pin_n = 1'b0;
  logic tx_pin_n = 1'b0;
  logic rx_rst_n;
  logic tx_rst_n;

  always #(rx_half) rx_clk = !rx_clk;
  always #(tx_half) tx_clk = !tx_clk;

  kr_reset_sync u_rx_reset (.clk(rx_clk), .rst_n_in(rx_pin_n), .test_mode(1'b0), .rst_n_out(rx_rst_n));
  kr_reset_sync u_tx_reset (.clk(tx_clk), .rst_n_in(tx_pin_n), .test_mode(1'b0), .rst_n_out(tx_rst_n));

  // DESIGN
  logic         rsd_valid;
  logic [15:0]  rsd_data;
  logic         rsd_lane0_valid;
  logic         rsd_fail;
  logic         rsd_frame_first;
  logic [5:0]   tunnel_enable = 6'h3F;
  logic [5:0]   wr_valid;
  logic         wr_first;
  logic         wr_last;
  logic [5:0]   wr_drop;
  logic [31:0]  wr_data;
  logic [5:0]   wr_room;
  logic [5:0]   wr_flush;
  logic [5:0]   wr_open;
  logic [26:4]  rx_count_inc;
  logic [1:0]   rd_req = '0;
  logic [1:0]   rd_cell_avail;
  logic [1:0]   rd_data_valid;
  logic [31:0]  rd_data [PORTS];

  kr_tunnel_demux u_demux (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rsd_valid(rsd_valid),
    .rsd_data(rsd_data),
    .rsd_lane0_valid(rsd_lane0_valid),
    .rsd_fail(rsd_fail),
    .rsd_frame_first(rsd_frame_first),
    .tunnel_enable(tunnel_enable),
    .wr_valid(wr_valid),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop),
    .wr_data(wr_data),
    .wr_room(wr_room),
    .wr_flush(wr_flush),
    .wr_open(wr_open),
    .rx_count_inc(rx_count_inc)
  );

  // Tunnels 1 to 4 end in sinks that take every cell
  assign wr_room[4:1] = '1;
  assign wr_flush[4:1] = '0;
  assign wr_open[4:1] = '1;

  kr_cell_queue #(.WORDS(512)) u_queue_v0 (
    .scan_en(1'b0),
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .wr_valid(wr_valid[0]), .wr_first(wr_first), .wr_last(wr_last), .wr_drop(wr_drop[0]),
    .wr_data(wr_data), .wr_room(wr_room[0]), .wr_flush(wr_flush[0]), .wr_open(wr_open[0]),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .rd_cell_avail(rd_cell_avail[0]), .rd_req(rd_req[0]),
    .rd_data(rd_data[0]), .rd_data_valid(rd_data_valid[0])
  );

  kr_cell_queue #(.WORDS(256)) u_queue_c (
    .scan_en(1'b0),
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .wr_valid(wr_valid[5]), .wr_first(wr_first), .wr_last(wr_last), .wr_drop(wr_drop[5]),
    .wr_data(wr_data), .wr_room(wr_room[5]), .wr_flush(wr_flush[5]), .wr_open(wr_open[5]),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .rd_cell_avail(rd_cell_avail[1]), .rd_req(rd_req[1]),
    .rd_data(rd_data[1]), .rd_data_valid(rd_data_valid[1])
  );

  function automatic int queue_of_port(input int port);
    return (port == 0) ? 0 : 5;
  endfunction

  function automatic int port_of_tunnel(input int tunnel);
    return (tunnel == 0) ? 0 : (tunnel == 5) ? 1 : -1;
  endfunction

  // CELLS
  function automatic logic [7:0] crc8(input logic [23:0] header);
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

  int serial = 0;

  function automatic cell_t make_cell(input int tunnel, input bit bad_header);
    cell_t words;
    logic [23:0] header;
    header = {8'($urandom), 8'($urandom), 5'($urandom), 3'(tunnel)};
    words[23:0] = header;
    words[31:24] = crc8(header) ^ (bad_header ? 8'(1 << $urandom_range(7, 0)) : 8'h00);
    words[63:32] = serial;
    serial++;
    for (int w = 2; w < 13; w++) begin
      words[32*w +: 32] = $urandom;
    end
    return words;
  endfunction

  // Cells sent but not yet counted, in order
  sent_t pending[$];
  entry_t expected[PORTS][$];
  bit loss_window[PORTS];
  bit loss_armed[PORTS];
  bit flush_since_count[PORTS];
  int counted_in[PORTS];
  int counted_full[PORTS];
  int counted_flush[PORTS];
  int counted_class[4:8];
  int cells_read[PORTS];

  // SOURCE
  // A frame is 8 codewords of 124 pairs in codeword-slot format, with idle
  // cycles between pairs when gap_percent is above zero. The pairs leave
  // from flops on rx_clk, as they do from the RS decoder.
  int gap_percent = 0;
  logic        pair_valid = 1'b0;
  logic [15:0] pair_data = '0;
  logic        pair_lane0_valid = 1'b0;
  logic        pair_fail = 1'b0;
  logic        pair_frame_first = 1'b0;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rsd_valid <= 1'b0;
      rsd_data <= '0;
      rsd_lane0_valid <= 1'b0;
      rsd_fail <= 1'b0;
      rsd_frame_first <= 1'b0;
    end else begin
      rsd_valid <= pair_valid;
      rsd_data <= pair_data;
      rsd_lane0_valid <= pair_valid && pair_lane0_valid;
      rsd_fail <= pair_valid && pair_fail;
      rsd_frame_first <= pair_valid && pair_frame_first;
    end
  end

  task automatic send_frame(input cell_t cells[CELLS_PER_FRAME], input int tunnels[CELLS_PER_FRAME],
                            input bit bad[CELLS_PER_FRAME], input bit failed_codeword[8]);
    logic [7:0] payload[PAYLOAD_BYTES];
    for (int k = 0; k < CELLS_PER_FRAME; k++) begin
      for (int b = 0; b < 52; b++) begin
        payload[52*k + b] = cells[k][8*b +: 8];
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 124; n++) begin
        int last_byte;
        while (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
          @(negedge rx_clk);
          pair_valid = 1'b0;
        end
        @(negedge rx_clk);
        if (!rx_rst_n) begin
          pair_valid = 1'b0;
          return;
        end
        pair_valid = 1'b1;
        pair_frame_first = i == 0 && n == 0;
        pair_lane0_valid = n != 0;
        pair_fail = failed_codeword[i];
        pair_data[7:0] = (n == 0) ? 8'h00 : payload[CODEWORD_DATA*i + 2*n - 1];
        pair_data[15:8] = payload[CODEWORD_DATA*i + 2*n];
        // A cell joins the count list with its last byte
        last_byte = CODEWORD_DATA*i + 2*n;
        for (int b = last_byte - 1; b <= last_byte; b++) begin
          if (b >= 0 && b % 52 == 51 && (n != 0 || b == last_byte)) begin
            sent_t s;
            int k;
            k = b / 52;
            s.words = cells[k];
            s.tunnel = tunnels[k];
            s.bad_header = bad[k];
            s.failed = failed_codeword[(52*k) / CODEWORD_DATA] || failed_codeword[(52*k + 51) / CODEWORD_DATA];
            s.disabled = tunnels[k] < 6 && !tunnel_enable[tunnels[k]];
            pending.push_back(s);
          end
        end
      end
    end
    @(negedge rx_clk);
    pair_valid = 1'b0;
  endtask

  // Tunnel mix: 0 and 5 go to the queues under test, others test the counters
  task automatic random_frame(input int tunnel_zero_percent, input int special_percent, input bit with_failures);
    cell_t cells[CELLS_PER_FRAME];
    int tunnels[CELLS_PER_FRAME];
    bit bad[CELLS_PER_FRAME];
    bit failed_codeword[8];
    for (int k = 0; k < CELLS_PER_FRAME; k++) begin
      int pick;
      pick = $urandom_range(99, 0);
      if (pick < tunnel_zero_percent) begin
        tunnels[k] = 0;
      end else if (pick < 100 - special_percent) begin
        tunnels[k] = 5;
      end else begin
        tunnels[k] = $urandom_range(7, 1);
      end
      bad[k] = special_percent > 0 && $urandom_range(99, 0) < special_percent / 2;
      cells[k] = make_cell(tunnels[k], bad[k]);
    end
    for (int i = 0; i < 8; i++) begin
      failed_codeword[i] = with_failures && $urandom_range(7, 0) == 0;
    end
    send_frame(cells, tunnels, bad, failed_codeword);
  endtask

  task automatic frame_to(input int tunnel, input int count);
    cell_t cells[CELLS_PER_FRAME];
    int tunnels[CELLS_PER_FRAME];
    bit bad[CELLS_PER_FRAME];
    bit failed_codeword[8];
    for (int k = 0; k < CELLS_PER_FRAME; k++) begin
      tunnels[k] = (k < count) ? tunnel : 7;
      bad[k] = 1'b0;
      cells[k] = make_cell(tunnels[k], 1'b0);
    end
    failed_codeword = '{default: 1'b0};
    send_frame(cells, tunnels, bad, failed_codeword);
  endtask

  // COUNTERS
  // Each cell gives exactly one pulse, in order. The class must follow
  // from the cell, except IN, FULL and FLUSH, which depend on the queue.
  always @(negedge rx_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (wr_flush[queue_of_port(p)]) begin
        flush_since_count[p] = 1'b1;
      end
      if (loss_window[p]) begin
        if (wr_flush[queue_of_port(p)]) begin
          loss_armed[p] = 1'b1;
        end else if (loss_armed[p]) begin
          loss_window[p] = 1'b0;
        end
      end
    end
    if (rx_rst_n && |rx_count_inc) begin
      sent_t s;
      int index;
      int expected_index;
      index = -1;
      for (int i = 4; i <= 26; i++) begin
        if (rx_count_inc[i]) begin
          if (index >= 0) begin
            fail("two counter pulses in one cycle");
          end
          index = i;
        end
      end
      if (pending.size() == 0) begin
        fail($sformatf("counter %0d pulsed with no cell pending", index));
      end else begin
        s = pending.pop_front();
        if (s.failed) begin
          expected_index = 5;
        end else if (s.bad_header) begin
          expected_index = 4;
        end else if (s.tunnel == 7) begin
          expected_index = 7;
        end else if (s.tunnel == 6) begin
          expected_index = 6;
        end else if (s.disabled) begin
          expected_index = 8;
        end else begin
          expected_index = 9 + s.tunnel;
        end
        if (expected_index < 9) begin
          if (index != expected_index) begin
            fail($sformatf("cell %0d counted in %0d, expected %0d", s.words[63:32], index, expected_index));
          end
          counted_class[index]++;
        end else begin
          int p;
          p = port_of_tunnel(s.tunnel);
          if (index != 9 + s.tunnel && index != 15 + s.tunnel && index != 21 + s.tunnel) begin
            fail($sformatf("cell %0d of tunnel %0d counted in %0d", s.words[63:32], s.tunnel, index));
          end
          if (p >= 0) begin
            if (index == 9 + s.tunnel) begin
              entry_t e;
              e.words = s.words;
              e.maybe_lost = loss_window[p];
              expected[p].push_back(e);
              counted_in[p]++;
            end else if (index == 15 + s.tunnel) begin
              counted_full[p]++;
            end else begin
              counted_flush[p]++;
              if (!flush_since_count[p]) begin
                fail($sformatf("cell %0d counted DROP_FLUSH with no flush pending", s.words[63:32]));
              end
            end
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          flush_since_count[p] = wr_flush[queue_of_port(p)];
        end
      end
    end
  end

  // READERS
  // Each reader stands for the scheduler: 13 requests a cell, the first
  // only while rd_cell_avail is high, at most one a cycle.
  bit   reader_stalled[PORTS];
  int   request_percent = 80;
  bit   in_cell[PORTS];
  int   requests[PORTS];
  int   words_seen[PORTS];
  cell_t assembled[PORTS];
  bit   request_history[PORTS][2];

  task automatic check_cell(input int p, input cell_t words);
    bit found;
    found = 1'b0;
    while (expected[p].size() > 0 && !found) begin
      if (expected[p][0].words == words) begin
        found = 1'b1;
      end else if (expected[p][0].maybe_lost) begin
        void'(expected[p].pop_front());
      end else begin
        break;
      end
    end
    if (found) begin
      void'(expected[p].pop_front());
      cells_read[p]++;
    end else begin
      fail($sformatf("port %0d read cell %0d that is not the next committed cell (%0d waiting, next %0d)",
                     p, words[63:32], expected[p].size(), expected[p].size() > 0 ? int'(expected[p][0].words[63:32]) : -1));
      if (expected[p].size() > 0) begin
        for (int w = 0; w < 13; w++) begin
          if (expected[p][0].words[32*w +: 32] != words[32*w +: 32]) begin
            $display("    word %0d read %h expected %h", w, words[32*w +: 32], expected[p][0].words[32*w +: 32]);
          end
        end
      end
    end
  endtask

  always @(negedge tx_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!tx_rst_n) begin
        in_cell[p] = 1'b0;
        requests[p] = 0;
        words_seen[p] = 0;
        rd_req[p] = 1'b0;
        request_history[p] = '{default: 1'b0};
      end else begin
        if (rd_data_valid[p] != request_history[p][1]) begin
          fail($sformatf("port %0d rd_data_valid is not two cycles after rd_req", p));
        end
        if (rd_data_valid[p]) begin
          assembled[p][32*words_seen[p] +: 32] = rd_data[p];
          words_seen[p]++;
          if (words_seen[p] == 13) begin
            check_cell(p, assembled[p]);
            words_seen[p] = 0;
          end
        end
        if (in_cell[p] && requests[p] > 0 && rd_cell_avail[p]) begin
          fail($sformatf("port %0d rd_cell_avail rose inside a cell", p));
        end
        rd_req[p] = 1'b0;
        if (in_cell[p]) begin
          if ($urandom_range(99, 0) < request_percent) begin
            rd_req[p] = 1'b1;
          end
        end else if (rd_cell_avail[p] && !reader_stalled[p] && $urandom_range(99, 0) < request_percent) begin
          rd_req[p] = 1'b1;
          in_cell[p] = 1'b1;
          requests[p] = 0;
        end
        if (rd_req[p]) begin
          requests[p]++;
          if (requests[p] == 13) begin
            in_cell[p] = 1'b0;
            requests[p] = 0;
          end
        end
        request_history[p][1] = request_history[p][0];
        request_history[p][0] = rd_req[p];
      end
    end
  end

  // A tx reset drops the reader's partial cell, as the transmit pipeline does
  always @(negedge tx_rst_n) begin
    for (int p = 0; p < PORTS; p++) begin
      words_seen[p] = 0;
    end
  end

  // RESET HELPERS
  task automatic mark_loss();
    for (int p = 0; p < PORTS; p++) begin
      foreach (expected[p][i]) begin
        expected[p][i].maybe_lost = 1'b1;
      end
      loss_window[p] = 1'b1;
      loss_armed[p] = 1'b0;
    end
  endtask

  task automatic pulse_rx_reset(input int cycles);
    mark_loss();
    rx_pin_n = 1'b0;
    pending.delete();
    repeat (cycles) @(posedge rx_clk);
    #0.7;
    rx_pin_n = 1'b1;
    while (!rx_rst_n) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic pulse_tx_reset(input int cycles);
    mark_loss();
    tx_pin_n = 1'b0;
    repeat (cycles) @(posedge tx_clk);
    #1.3;
    tx_pin_n = 1'b1;
    while (!tx_rst_n) begin
      @(posedge tx_clk);
    end
  endtask

  task automatic set_clocks(input realtime rx_period, input realtime tx_period);
    rx_half = rx_period / 2.0;
    tx_half = tx_period / 2.0;
  endtask

  // Wait until every cell that must arrive has been read
  task automatic drain(input string phase);
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++) begin
      reader_stalled[p] = 1'b0;
    end
    repeat (50) @(posedge rx_clk);
    while (waited < 40000) begin
      bit busy;
      busy = pending.size() > 0;
      for (int p = 0; p < PORTS; p++) begin
        foreach (expected[p][i]) begin
          if (!expected[p][i].maybe_lost) begin
            busy = 1'b1;
          end
        end
        if (in_cell[p] || words_seen[p] != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge tx_clk);
      waited++;
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (expected[p][i]) begin
        if (!expected[p][i].maybe_lost) begin
          fail($sformatf("%s: port %0d never read cell %0d", phase, p, expected[p][i].words[63:32]));
        end
      end
      expected[p].delete();
    end
    if (pending.size() > 0) begin
      fail($sformatf("%s: %0d cells were never counted", phase, pending.size()));
      pending.delete();
    end
    $display("%t %s done: read %0d/%0d, in %0d/%0d, full %0d/%0d, flush %0d/%0d, errors %0d",
             $realtime, phase, cells_read[0], cells_read[1], counted_in[0], counted_in[1],
             counted_full[0], counted_full[1], counted_flush[0], counted_flush[1], errors);
  endtask

  task automatic clear_tallies();
    for (int p = 0; p < PORTS; p++) begin
      cells_read[p] = 0;
      counted_in[p] = 0;
      counted_full[p] = 0;
      counted_flush[p] = 0;
    end
  endtask

  task automatic expect_tallies(input string phase, input int in0, input int full0, input int in5, input int full5);
    if (counted_in[0] != in0 || counted_full[0] != full0 || counted_in[1] != in5 || counted_full[1] != full5) begin
      fail($sformatf("%s: counted in %0d/%0d full %0d/%0d, expected in %0d/%0d full %0d/%0d", phase,
                     counted_in[0], counted_in[1], counted_full[0], counted_full[1], in0, in5, full0, full5));
    end
  endtask

  task automatic no_flush_drops(input string phase);
    if (counted_flush[0] != 0 || counted_flush[1] != 0) begin
      fail($sformatf("%s: DROP_FLUSH without a reset", phase));
    end
  endtask

  task automatic traffic(input int frames, input bit with_specials);
    for (int f = 0; f < frames; f++) begin
      random_frame(45, with_specials ? 20 : 0, with_specials);
    end
  endtask

  // Traffic runs in the background while a phase places its resets
  bit traffic_done;

  task automatic background_traffic(input int frames, input bit with_specials);
    traffic_done = 1'b0;
    fork
      begin
        traffic(frames, with_specials);
        traffic_done = 1'b1;
      end
    join_none
  endtask

  // Reset the write side right after the queue commits a cell, offset cycles later
  task automatic rx_reset_after_commit(input int offset);
    background_traffic(2, 0);
    @(posedge rx_clk iff u_queue_v0.commit);
    repeat (offset) @(posedge rx_clk);
    pulse_rx_reset(3);
    wait (traffic_done);
  endtask

  // PHASES
  // Both clocks at their limits, 200 ppm apart, with every counter class
  task automatic phase_counters();
    set_clocks(8.331, 8.3293);
    traffic(3, 1);
    tunnel_enable = 6'h1E;
    traffic(1, 1);
    tunnel_enable = 6'h3F;
    drain("200 ppm apart, counters");
    no_flush_drops("200 ppm apart");
    for (int i = 4; i <= 8; i++) begin
      if (counted_class[i] == 0) begin
        fail($sformatf("counter %0d never counted", i));
      end
    end
  endtask

  // Read clock three times faster, so the reader sees every pointer step,
  // then three times slower, so the queues fill and drop
  task automatic phase_far_apart();
    set_clocks(8.331, 2.777);
    gap_percent = 10;
    traffic(3, 0);
    drain("read clock fast");
    no_flush_drops("read clock fast");
    clear_tallies();
    set_clocks(8.331, 24.99);
    gap_percent = 0;
    request_percent = 100;
    repeat (4) frame_to(0, 38);
    drain("read clock slow");
    no_flush_drops("read clock slow");
    if (counted_full[0] == 0) begin
      fail("read clock slow: queue 0 never filled");
    end
    request_percent = 80;
  endtask

  // Full queues with the readers stopped: 39 and 19 cells fit
  task automatic phase_full();
    set_clocks(8.3293, 8.331);
    reader_stalled = '{default: 1'b1};
    frame_to(0, 38);
    frame_to(0, 7);
    frame_to(5, 22);
    repeat (200) @(posedge rx_clk);
    expect_tallies("full queues", 39, 6, 19, 3);
    drain("full queues");
  endtask

  // Model case: the published write pointer passes 195 to 208 with the
  // reader polling (a pointer published in one step broke this, and the
  // queue asserts one bit per step)
  task automatic phase_pointer_step();
    set_clocks(8.331, 2.777);
    pulse_rx_reset(3);
    pulse_tx_reset(3);
    repeat (300) @(posedge rx_clk);
    clear_tallies();
    frame_to(0, 16);
    drain("pointer 195 to 208");
    expect_tallies("pointer 195 to 208", 16, 0, 0, 0);
  endtask

  // rx reset alone in the middle of a cell write
  task automatic phase_rx_reset_mid_cell();
    set_clocks(8.331, 8.3293);
    background_traffic(2, 0);
    repeat (3) @(posedge rx_clk iff (wr_valid[0] && wr_first));
    repeat (5) @(posedge rx_clk iff wr_valid[0]);
    pulse_rx_reset(4);
    wait (traffic_done);
    traffic(2, 0);
    drain("rx reset in mid-cell");
  endtask

  // tx reset alone in the middle of a cell read
  task automatic phase_tx_reset_mid_cell();
    background_traffic(3, 0);
    repeat (2) @(negedge tx_clk iff (in_cell[0] && requests[0] == 6));
    pulse_tx_reset(4);
    wait (traffic_done);
    traffic(1, 0);
    drain("tx reset in mid-cell");
  endtask

  // Model case: an rx reset right after a commit while the published
  // pointer still steps (a reset that cleared the pointer broke this)
  task automatic phase_rx_reset_after_commit();
    for (int offset = 0; offset < 16; offset += 3) begin
      rx_reset_after_commit(offset);
    end
    traffic(1, 0);
    drain("rx reset after a commit");
  endtask

  // Model case: tx reset with the read pointer far from zero, then the
  // writer fills the queue again (a writer resuming before it saw the
  // read pointer at zero broke this)
  task automatic phase_refill();
    set_clocks(8.3293, 8.331);
    frame_to(0, 30);
    drain("read pointer away from zero");
    reader_stalled = '{default: 1'b1};
    pulse_tx_reset(2);
    repeat (100) @(posedge rx_clk);
    clear_tallies();
    frame_to(0, 38);
    frame_to(0, 7);
    repeat (200) @(posedge rx_clk);
    expect_tallies("refill after tx reset", 39, 6, 0, 0);
    drain("refill after tx reset");
  endtask

  // Model case: tx reset just after the reader lowered its flush level,
  // while an rx reset flush ends (a flush level with a reset broke this)
  task automatic phase_tx_reset_on_flush_end();
    background_traffic(3, 0);
    repeat (400) @(posedge rx_clk);
    pulse_rx_reset(2);
    @(negedge u_queue_v0.flush);
    pulse_tx_reset(1);
    wait (traffic_done);
    traffic(1, 0);
    drain("tx reset as the flush ends");
  endtask

  // Model case: a second rx reset right after the acknowledge rose
  // (an acknowledge with a reset broke this). The acknowledge can rise
  // while tx is still in reset, so a watcher places the rx reset.
  bit rx_reset_on_ack = 1'b0;

  always @(posedge rx_clk) begin
    if (rx_reset_on_ack && u_queue_v0.ack) begin
      rx_reset_on_ack = 1'b0;
      pulse_rx_reset(1);
    end
  end

  task automatic phase_rx_reset_on_ack();
    background_traffic(3, 0);
    repeat (400) @(posedge rx_clk);
    rx_reset_on_ack = 1'b1;
    pulse_tx_reset(2);
    while (rx_reset_on_ack || !rx_rst_n) begin
      @(posedge rx_clk);
    end
    repeat (300) @(posedge rx_clk);
    pulse_rx_reset(1);
    wait (traffic_done);
    traffic(1, 0);
    drain("rx reset on the acknowledge");
  endtask

  // Model case: tx reset while the reader waits for the acknowledge to
  // fall (synchronizers with a reset broke this)
  task automatic phase_tx_reset_while_done();
    background_traffic(3, 0);
    repeat (400) @(posedge rx_clk);
    pulse_rx_reset(2);
    @(posedge tx_clk iff u_queue_v0.read_mode == 2'd2);
    pulse_tx_reset(1);
    wait (traffic_done);
    traffic(1, 0);
    drain("tx reset while the reader waits");
  endtask

  // First cycles after each reset: nothing is offered to the scheduler
  // before the flush completes, and a frame that starts at once is counted
  task automatic phase_first_cycles();
    pulse_tx_reset(2);
    repeat (6) begin
      @(negedge tx_clk);
      if (rd_cell_avail != 2'b00) begin
        fail("rd_cell_avail high right after a tx reset");
      end
    end
    pulse_rx_reset(2);
    traffic(2, 0);
    drain("first cycles after reset");
  endtask

  // Far apart clocks with resets of both sides in traffic
  task automatic phase_resets_far_apart();
    set_clocks(8.331, 3.9);
    background_traffic(3, 1);
    repeat (1500) @(posedge rx_clk);
    pulse_tx_reset(2);
    repeat (1700) @(posedge rx_clk);
    pulse_rx_reset(2);
    wait (traffic_done);
    traffic(1, 0);
    drain("resets with far apart clocks");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clear_tallies();
    repeat (5) @(posedge rx_clk);
    rx_pin_n = 1'b1;
    tx_pin_n = 1'b1;
    repeat (20) @(posedge rx_clk);
    phase_counters();
    clear_tallies();
    phase_far_apart();
    clear_tallies();
    phase_full();
    clear_tallies();
    phase_pointer_step();
    clear_tallies();
    phase_rx_reset_mid_cell();
    clear_tallies();
    phase_tx_reset_mid_cell();
    clear_tallies();
    phase_rx_reset_after_commit();
    clear_tallies();
    phase_refill();
    clear_tallies();
    phase_tx_reset_on_flush_end();
    clear_tallies();
    phase_rx_reset_on_ack();
    clear_tallies();
    phase_tx_reset_while_done();
    clear_tallies();
    phase_first_cycles();
    clear_tallies();
    phase_resets_far_apart();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
