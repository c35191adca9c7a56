`timescale 1ns/1ps

module kerrera_rdp_tb;
  import kr_tb_line::*;

  localparam int MAX_LINES = 65536;
  localparam int MAX_CELLS = 2400;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_EAST_FRAMES = 256;
  localparam int RX_COUNTERS = 27;
  localparam int TX_COUNTERS = 8;
  localparam int SHADOW_WAIT = 1100;               // hclk cycles, over the 1,024 a counter read may lag
  localparam int SETTLE_CYCLES = 1700;             // rx_clk cycles from a frame's tail to its last cell in a queue
  localparam real LATENCY_FRAMES = 4.0;            // west tail to last cell east, with margin
  localparam int MAX_MARKS = 256;
  localparam int CTRL_BOUND = 16;                  // hclk cycles from a CTRL write to both link copies
  localparam int LINK_RESET_BOUND = 40;            // link clock cycles from a link release to its copy
  localparam int H_RESET_BOUND = 24;               // hclk cycles from hresetn to the reset value in both copies

  localparam logic [31:0] ID_VALUE = 32'h4B52_0101;
  localparam logic [31:0] CTRL_RESET = 32'h0000_013F;   // TX_HOLD set, every tunnel enabled

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] RX_COUNTER_BASE = 12'h100;
  localparam logic [11:0] TX_COUNTER_BASE = 12'h200;

  localparam int RX_FRAMES = 0;
  localparam int RX_FRAMES_ABORTED = 1;
  localparam int CW_CORRECTED = 2;
  localparam int CW_FAILED = 3;
  localparam int CELLS_HDR_ERR = 4;
  localparam int CELLS_RS_FAIL = 5;
  localparam int CELLS_RESERVED = 6;
  localparam int CELLS_IDLE_RX = 7;
  localparam int CELLS_DISABLED = 8;
  localparam int CELLS_IN = 9;
  localparam int CELLS_DROP_FULL = 15;
  localparam int CELLS_DROP_FLUSH = 21;
  localparam int TX_FRAMES = 27;
  localparam int TX_CELLS_IDLE = 28;
  localparam int TX_CELLS = 29;

  // DESIGN PORTS
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [31:0] rx_symbols = '0;
  logic rx_valid = 1'b0;
  logic rx_frame = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [15:0] tx_symbols;
  logic tx_valid;
  logic tx_frame;
  logic [127:0] bc_in_data = '0;
  logic bc_in_valid = 1'b0;
  logic bc_in_last = 1'b0;
  logic [127:0] bc_out_data;
  logic bc_out_valid;
  logic bc_out_last;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign hready = hreadyout;

  kerrera_rdp dut (
    .rx_clk,
    .rx_rst_n,
    .rx_symbols,
    .rx_valid,
    .rx_frame,
    .bc_out_data,
    .bc_out_valid,
    .bc_out_last,
    .tx_clk,
    .tx_rst_n,
    .tx_symbols,
    .tx_valid,
    .tx_frame,
    .bc_in_data,
    .bc_in_valid,
    .bc_in_last,
    .hclk,
    .hresetn,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hready,
    .hwdata,
    .hrdata,
    .hreadyout,
    .hresp,
    .irq,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  real rx_period = 8.331;
  real tx_period = 8.331;
  real h_period = 16.666;
  real tx_offset = 1.3;
  real h_offset = 2.9;
  int frame_limit = 0;
  bit settings_ready = 1'b0;
  bit rx_clock_on = 1'b1;
  bit tx_clock_on = 1'b1;
  bit strict = 1'b1;                 // a passed-over cell fails at once

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // CLOCKS
  initial begin : rx_clock_source
    real edge_time;
    wait (settings_ready);
    edge_time = rx_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      if (rx_clock_on)
        rx_clk = ~rx_clk;
      edge_time = edge_time + rx_period / 2.0;
    end
  end

  initial begin : tx_clock_source
    real edge_time;
    wait (settings_ready);
    edge_time = tx_offset;
    forever begin
      #(edge_time - $realtime);
      if (tx_clock_on)
        tx_clk = ~tx_clk;
      edge_time = edge_time + tx_period / 2.0;
    end
  end

  initial begin : h_clock_source
    real edge_time;
    wait (settings_ready);
    edge_time = h_offset;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time = edge_time + h_period / 2.0;
    end
  end

  // VECTORS
  logic [39:0] rx_lines [MAX_LINES];
  logic [35:0] cell_lines [14*MAX_CELLS];
  int rx_line_count = 0;
  int cell_total = 0;
  cell_t expected_cell [MAX_CELLS];
  bit expected_matched [MAX_CELLS];
  bit expected_lost [MAX_CELLS];
  bit expected_required [MAX_CELLS];
  bit expected_forbidden [MAX_CELLS];
  real expected_time [MAX_CELLS];
  int expected_tunnel [MAX_CELLS];
  int tunnel_entry [6][MAX_CELLS];
  int tunnel_size [6];
  int case_frames = 0;
  int case_frame_line [MAX_FRAMES];
  int missing_cells = 0;

  task automatic load_case();
    int word_count = 0;
    int strobe_line;
    int valid_cycles;
    bit in_frame;

    for (int i = 0; i < MAX_LINES; i++)
      rx_lines[i] = '1;
    for (int i = 0; i < 14*MAX_CELLS; i++)
      cell_lines[i] = '1;
    $readmemh({"tests/cases/", case_name, "_rx.hex"}, rx_lines);
    $readmemh({"tests/cases/", case_name, "_cells.hex"}, cell_lines);
    while (rx_line_count < MAX_LINES && rx_lines[rx_line_count] != '1)
      rx_line_count++;
    while (word_count < 14*MAX_CELLS && cell_lines[word_count] != '1)
      word_count++;
    if (rx_line_count == 0)
      fail({"no west vectors for case ", case_name});
    if (word_count % 14 != 0)
      fail($sformatf("%s_cells.hex holds %0d lines, not a multiple of 14", case_name, word_count));

    // Expected cells by tunnel
    cell_total = word_count / 14;
    for (int t = 0; t < 6; t++)
      tunnel_size[t] = 0;
    for (int n = 0; n < cell_total; n++) begin
      int tunnel;
      tunnel = int'(cell_lines[14*n][31:0]);
      for (int w = 0; w < 13; w++)
        expected_cell[n][32*w +: 32] = cell_lines[14*n+1+w][31:0];
      if (tunnel > 5 || expected_cell[n][2:0] != tunnel[2:0]) begin
        fail($sformatf("expected cell %0d names tunnel %0d, its header %h", n, tunnel, expected_cell[n][31:0]));
        tunnel = 0;
      end
      expected_tunnel[n] = tunnel;
      expected_matched[n] = 1'b0;
      expected_lost[n] = 1'b0;
      tunnel_entry[tunnel][tunnel_size[tunnel]] = n;
      tunnel_size[tunnel]++;
    end

    // Complete frames of the case, by the strobe rules alone
    in_frame = 1'b0;
    for (int i = 0; i < rx_line_count; i++) begin
      if (rx_lines[i][32]) begin
        if (rx_lines[i][33]) begin
          in_frame = 1'b1;
          strobe_line = i;
          valid_cycles = 0;
        end
        if (in_frame) begin
          valid_cycles++;
          if (valid_cycles == FRAME_CYCLES) begin
            in_frame = 1'b0;
            if (case_frames < MAX_FRAMES)
              case_frame_line[case_frames] = strobe_line;
            case_frames++;
          end
        end
      end
    end
    missing_cells = CELLS_PER_FRAME * case_frames - cell_total;
    if (case_frames > MAX_FRAMES || missing_cells < 0)
      fail($sformatf("case %s: %0d complete frames for %0d cells", case_name, case_frames, cell_total));
    $display("case %s: %0d lines, %0d complete frames, %0d cells expected", case_name, rx_line_count, case_frames, cell_total);
  endtask

  // BYTE ERRORS ON THE LINE
  // An error is carried by the uncoded bit u1, which the trellis code does not see. Inverting bit 7
  // of a soft symbol moves it by two levels within its subset and keeps its noise.
  function automatic int frame_cycle_line(int frame, int cycle);
    int count;
    count = -1;
    for (int i = case_frame_line[frame]; i < rx_line_count; i++) begin
      if (rx_lines[i][32])
        count++;
      if (count == cycle)
        return i;
    end
    return -1;
  endfunction

  function automatic logic [7:0] uncoded_mask(int position);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++)
      mask[i] = (8 * position + i) % 3 == 2;
    return mask;
  endfunction

  function automatic void damage_byte(int frame, int codeword, int index, logic [7:0] value);
    int position;
    int bit_index;
    int line;
    position = 8 * index + codeword;
    if ((value & ~uncoded_mask(position)) != 8'h00)
      fail($sformatf("bench: error %h on frame byte %0d touches coded bits", value, position));
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        bit_index = 8 * position + i;
        line = frame_cycle_line(frame, bit_index / 12);
        rx_lines[line][8 * ((bit_index % 12) / 3) + 7] = ~rx_lines[line][8 * ((bit_index % 12) / 3) + 7];
      end
    end
  endfunction

  function automatic int frame_at_line(int line);
    for (int k = 0; k < case_frames; k++)
      if (case_frame_line[k] == line)
        return k;
    return -1;
  endfunction

  // Entry n comes from one of the frames n/38 .. (n + missing)/38, since each frame gives at most 38 cells.
  function automatic int first_frame_of(int n);
    return n / CELLS_PER_FRAME;
  endfunction

  function automatic int last_frame_of(int n);
    int last;
    last = (n + missing_cells) / CELLS_PER_FRAME;
    return last < case_frames ? last : case_frames - 1;
  endfunction

  // LINK RESET RECORD
  real reset_assert_time [32];
  real reset_release_time [32];
  bit reset_on_tx [32];
  int reset_events = 0;
  int reset_held [2] = '{-1, -1};    // entry of the rx and tx reset now asserted

  // An rx and a tx reset may overlap, so each side keeps its own open entry.
  function automatic void note_link_reset(bit on_tx, bit release_edge);
    if (!release_edge) begin
      if (reset_events >= 32) begin
        fail("bench: more than 32 link resets to record");
        return;
      end
      reset_on_tx[reset_events] = on_tx;
      reset_assert_time[reset_events] = $realtime;
      reset_release_time[reset_events] = 1.0e12;
      reset_held[on_tx] = reset_events;
      reset_events++;
    end else if (reset_held[on_tx] >= 0) begin
      reset_release_time[reset_held[on_tx]] = $realtime;
      reset_held[on_tx] = -1;
    end
  endfunction

  // WEST PLAYER
  int west_index = 0;
  int west_stop = 0;
  int rx_line_now = -1;
  bit west_playing = 1'b0;
  bit west_done = 1'b0;
  int rx_assert_line [16];
  int rx_release_line [16];
  int rx_reset_count = 0;
  int rx_reset_next = 0;

  always @(negedge rx_clk) begin
    if (west_playing) begin
      if (rx_reset_next < rx_reset_count && west_index == rx_assert_line[rx_reset_next]) begin
        rx_rst_n = 1'b0;
        note_link_reset(1'b0, 1'b0);
      end
      if (rx_reset_next < rx_reset_count && west_index == rx_release_line[rx_reset_next]) begin
        rx_rst_n = 1'b1;
        note_link_reset(1'b0, 1'b1);
        rx_reset_next++;
      end
      if (west_index < west_stop) begin
        {rx_frame, rx_valid, rx_symbols} = rx_lines[west_index][33:0];
        rx_line_now = west_index;
        west_index++;
      end else begin
        {rx_frame, rx_valid, rx_symbols} = '0;
        rx_line_now = -1;
        west_playing = 1'b0;
        west_done = 1'b1;
      end
    end
  end

  // The release sits two lines ahead of the next strobe, so the strobe meets the third rx_clk edge.
  function automatic void schedule_rx_reset(int frame, int offset);
    if (rx_reset_count == $size(rx_assert_line)) begin
      fail("bench: more rx resets scheduled than the table holds");
      return;
    end
    rx_assert_line[rx_reset_count] = case_frame_line[frame] + offset;
    rx_release_line[rx_reset_count] = case_frame_line[frame+1] - 2;
    rx_reset_count++;
  endfunction

  // WEST FRAME TRACKER
  real rx_tail_mark [256];
  int rx_tail_marks = 0;
  int rx_edges = 0;
  longint rx_cycle = 0;
  bit west_in_frame = 1'b0;
  int west_cycle = 0;
  int west_frame = -1;
  int west_complete = 0;
  int west_aborted = 0;
  real west_start_time = 0.0;
  longint west_start_cycle = 0;
  bit frame_taken [MAX_FRAMES];
  bit frame_required [MAX_FRAMES];
  real frame_start_time [MAX_FRAMES];
  real frame_end_time [MAX_FRAMES];
  longint frame_start_cycle [MAX_FRAMES];
  longint frame_end_cycle [MAX_FRAMES];

  always @(posedge rx_clk) begin
    rx_cycle++;
    if (!rx_rst_n) begin
      rx_edges = 0;
      west_in_frame = 1'b0;
      west_complete = 0;
      west_aborted = 0;
    end else begin
      if (rx_edges < 3)
        rx_edges++;
      if (rx_edges == 3 && rx_valid) begin
        if (rx_frame) begin
          if (west_in_frame)
            west_aborted++;
          west_in_frame = 1'b1;
          west_cycle = 0;
          west_frame = frame_at_line(rx_line_now);
          west_start_time = $realtime;
          west_start_cycle = rx_cycle;
        end
        if (west_in_frame) begin
          west_cycle++;
          if (west_cycle == FRAME_CYCLES) begin
            west_in_frame = 1'b0;
            west_complete++;
            if (rx_tail_marks < 256) begin
              rx_tail_mark[rx_tail_marks] = $realtime;
              rx_tail_marks++;
            end
            if (west_frame < 0) begin
              fail("bench: a frame completed that the case does not list");
            end else begin
              frame_taken[west_frame] = 1'b1;
              frame_start_time[west_frame] = west_start_time;
              frame_end_time[west_frame] = $realtime;
              frame_start_cycle[west_frame] = west_start_cycle;
              frame_end_cycle[west_frame] = rx_cycle;
            end
          end
        end
      end
    end
  end

  // EAST MONITOR AND BACK-CHANNEL CHECK
  int tx_edges = 0;
  int tx_edges_run = 0;
  bit tx_live_before [2];
  logic [129:0] bc_in_before [2];
  bit east_started = 1'b0;
  int east_wait = 0;
  bit east_in_frame = 1'b0;
  bit east_lost = 1'b0;
  int east_cycle = 0;
  int east_line_errors = 0;
  logic [2:0] east_state [2];
  frame_bits_t east_bits;
  frame_cells_t east_cells;
  real east_frame_time = 0.0;
  int east_frames = 0;
  real east_frame_start [MAX_EAST_FRAMES];
  int east_frame_idle [MAX_EAST_FRAMES];
  int east_frame_busy [MAX_EAST_FRAMES];
  int east_first_frame = 0;
  int east_tunnel_count [6];
  int east_idle_count = 0;
  int east_next [6];
  int east_order [MAX_CELLS];
  int east_order_count = 0;
  real last_cell_time = 0.0;
  cell_t idle_pattern;

  function automatic void take_east_cell(cell_t value);
    int t;
    int k;
    t = int'(value[2:0]);
    if (t == 6) begin
      fail($sformatf("a reserved-tunnel cell left east, header %h", value[31:0]));
      return;
    end
    east_tunnel_count[t]++;
    if (east_order_count < MAX_CELLS) begin
      east_order[east_order_count] = t;
      east_order_count++;
    end
    for (k = east_next[t]; k < tunnel_size[t]; k++)
      if (expected_cell[tunnel_entry[t][k]] == value)
        break;
    if (k == tunnel_size[t]) begin
      fail($sformatf("tunnel %0d: a cell with header %h matches no expected cell from number %0d on", t, value[31:0], east_next[t]));
      return;
    end
    for (int j = east_next[t]; j < k; j++) begin
      expected_lost[tunnel_entry[t][j]] = 1'b1;
      if (strict)
        fail($sformatf("tunnel %0d: expected cell %0d was passed over", t, j));
    end
    expected_matched[tunnel_entry[t][k]] = 1'b1;
    expected_time[tunnel_entry[t][k]] = $realtime;
    east_next[t] = k + 1;
    last_cell_time = $realtime;
  endfunction

  function automatic void east_frame_done();
    logic [7:0] bad;
    int idle_cells;
    int busy_cells;
    cell_t value;
    bad = frame_to_cells(east_bits, east_cells);
    if (bad != 8'h00)
      fail($sformatf("east frame %0d: codewords %b fail the RS parity check", east_frames, bad));
    if (east_line_errors != 0)
      fail($sformatf("east frame %0d: %0d trellis parity or tail errors", east_frames, east_line_errors));
    idle_cells = 0;
    busy_cells = 0;
    for (int c = 0; c < CELLS_PER_FRAME; c++) begin
      value = east_cells[c*CELL_BITS +: CELL_BITS];
      if (value[2:0] == 3'd7) begin
        if (value != idle_pattern)
          fail($sformatf("east frame %0d: idle cell %0d is not the idle pattern, header %h", east_frames, c, value[31:0]));
        idle_cells++;
      end else begin
        busy_cells++;
        take_east_cell(value);
      end
    end
    east_idle_count += idle_cells;
    if (east_frames < MAX_EAST_FRAMES) begin
      east_frame_start[east_frames] = east_frame_time;
      east_frame_idle[east_frames] = idle_cells;
      east_frame_busy[east_frames] = busy_cells;
    end
    east_frames++;
  endfunction

  function automatic void east_step();
    logic [3:0] level;
    logic [2:0] state;
    logic feedback;
    int tail;
    for (int k = 0; k < 4; k++) begin
      level = tx_symbols[4*k +: 4];
      state = east_state[k % 2];
      feedback = state[2] ^ state[0];
      if (level[0] !== state[1])
        east_line_errors++;
      if (east_cycle >= DATA_CYCLES) begin
        tail = 2 * (east_cycle - DATA_CYCLES) + k / 2;
        if (level[1] !== (tail < 3 ? feedback : 1'b0) || level[3:2] !== 2'b00)
          east_line_errors++;
      end else begin
        east_bits[12*east_cycle + 3*k +: 3] = level[3:1];
      end
      east_state[k % 2] = {level[1] ^ feedback, state[2], state[1]};
    end
    east_cycle++;
    if (east_cycle == FRAME_CYCLES) begin
      east_in_frame = 1'b0;
      east_frame_done();
    end
  endfunction

  always @(posedge tx_clk) begin
    bit live_now;
    if (tx_edges_run < 1000)
      tx_edges_run++;
    if (!tx_rst_n)
      tx_edges = 0;
    else if (tx_edges < 3)
      tx_edges++;
    live_now = tx_rst_n && tx_edges == 3;

    // Back channel, two stages
    if (tx_edges_run > 2) begin
      if (bc_out_data !== bc_in_before[1][127:0])
        fail("bc_out_data differs from bc_in_data two tx_clk cycles earlier");
      if (!tx_rst_n || !tx_live_before[0] || !tx_live_before[1]) begin
        if (bc_out_valid !== 1'b0 || bc_out_last !== 1'b0)
          fail("bc_out_valid or bc_out_last high while tx is in reset or before its third edge has passed twice");
      end else begin
        if (bc_out_valid !== bc_in_before[1][128])
          fail("bc_out_valid differs from bc_in_valid two tx_clk cycles earlier");
        if (bc_out_last !== bc_in_before[1][129])
          fail("bc_out_last differs from bc_in_last two tx_clk cycles earlier");
      end
    end
    bc_in_before[1] = bc_in_before[0];
    bc_in_before[0] = {bc_in_last, bc_in_valid, bc_in_data};
    tx_live_before[1] = tx_live_before[0];
    tx_live_before[0] = live_now;

    // East line
    if (tx_edges_run > 2) begin
      if (!tx_rst_n) begin
        if (tx_valid !== 1'b0)
          fail("tx_valid high while tx is in reset");
        east_started = 1'b0;
        east_in_frame = 1'b0;
        east_wait = 0;
        east_idle_count = 0;
        for (int t = 0; t < 6; t++)
          east_tunnel_count[t] = 0;
        east_first_frame = east_frames;
      end else if (!east_started) begin
        if (tx_valid === 1'b1) begin
          east_started = 1'b1;
          east_lost = 1'b0;
          if (tx_frame !== 1'b1)
            fail("tx_valid rose without tx_frame");
        end else begin
          east_wait++;
          if (east_wait == 3 * FRAME_CYCLES)
            fail("no frame left east within three frames of the tx reset");
        end
      end
      if (tx_rst_n && east_started) begin
        if (tx_valid !== 1'b1) begin
          if (!east_lost)
            fail("tx_valid low after the first frame");
          east_lost = 1'b1;
          east_in_frame = 1'b0;
        end else if (tx_frame === 1'b1) begin
          if (east_in_frame)
            fail($sformatf("tx_frame in cycle %0d of a frame", east_cycle));
          east_lost = 1'b0;
          east_in_frame = 1'b1;
          east_cycle = 0;
          east_line_errors = 0;
          east_state[0] = 3'd0;
          east_state[1] = 3'd0;
          east_frame_time = $realtime;
          east_step();
        end else if (east_in_frame) begin
          east_step();
        end else begin
          if (!east_lost)
            fail("tx_frame missing after a frame");
          east_lost = 1'b1;
        end
      end
    end
  end

  // BACK-CHANNEL DRIVER
  int bc_force = 0;                  // cycles of forced bc_in_valid after a tx release

  always @(negedge tx_clk) begin
    bc_in_data = {$urandom, $urandom, $urandom, $urandom};
    bc_in_valid = bc_force > 0 ? 1'b1 : 1'($urandom);
    bc_in_last = 1'($urandom);
    if (bc_force > 0)
      bc_force--;
  end

  // Assert between edges, release on a falling edge so the third rising edge is well defined.
  task automatic pulse_tx_reset(int cycles);
    @(negedge tx_clk);
    #(0.2 * tx_period);
    tx_rst_n = 1'b0;
    note_link_reset(1'b1, 1'b0);
    repeat (cycles) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    note_link_reset(1'b1, 1'b1);
    bc_force = 4;
  endtask

  // AHB-LITE MASTER
  int h_edges = 0;

  always @(posedge hclk) begin
    if (h_edges < 3) begin
      h_edges++;
    end else begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low");
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
    end
  end

  // Called on a falling edge of hclk, returns on the falling edge after the data phase.
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = write ? write_data : 32'h0;
    @(posedge hclk);
    read_data = hrdata;
    @(negedge hclk);
    hwdata = '0;
  endtask

  task automatic bus_raw(input bit select, input logic [1:0] kind, input bit write, input logic [11:0] address,
                         input logic [2:0] size, input logic [31:0] write_data);
    @(negedge hclk);
    hsel = select;
    htrans = kind;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = write_data;
    @(negedge hclk);
    hwdata = '0;
  endtask

  // The read's address phase overlaps the write's data phase.
  task automatic bus_write_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwrite = 1'b0;
    hwdata = value;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwdata = '0;
    @(posedge hclk);
    read_data = hrdata;
    @(negedge hclk);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    @(negedge hclk);
    bus_access(1'b1, address, 3'd2, value, unused);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge hclk);
    bus_access(1'b0, address, 3'd2, 32'h0, value);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    bus_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: read %h at 0x%03h, expected %h", what, seen, address, value));
  endtask

  task automatic expect_irq(input bit value, input string what);
    repeat (3) @(posedge hclk);
    if (irq !== value)
      fail($sformatf("%s: irq is %b", what, irq));
  endtask

  // Software's bring-up after hresetn
  task automatic bring_up();
    bus_write(CTRL, 32'h0000_003F);
  endtask

  // CTRL MONITOR
  // Every CTRL value taken at the port, from the edge that ends its data phase (or from hresetn
  // falling) to the time by which both link copies surely hold it
  real ctrl_from [MAX_MARKS];
  real ctrl_reach [MAX_MARKS];
  logic [8:0] ctrl_value [MAX_MARKS];
  int ctrl_marks = 0;
  int ctrl_reset_mark = -1;
  bit ctrl_write_pending = 1'b0;

  function automatic void mark_ctrl(logic [8:0] value, real reach);
    if (ctrl_marks >= MAX_MARKS) begin
      fail("bench: more CTRL values than the record holds");
      return;
    end
    ctrl_from[ctrl_marks] = $realtime;
    ctrl_reach[ctrl_marks] = reach;
    ctrl_value[ctrl_marks] = value;
    ctrl_marks++;
  endfunction

  always @(posedge hclk) begin
    if (hresetn && ctrl_write_pending)
      mark_ctrl({hwdata[8], 2'b00, hwdata[5:0]}, $realtime + CTRL_BOUND * h_period);
    ctrl_write_pending = hresetn && hsel && hready && htrans[1] && hwrite && hsize == 3'd2 && haddr[11:2] == 10'h001;
  end

  // The copies may keep the old value until the bound after hresetn rises
  always @(negedge hresetn) begin
    ctrl_write_pending = 1'b0;
    ctrl_reset_mark = ctrl_marks;
    mark_ctrl(CTRL_RESET[8:0], 1.0e12);
  end

  always @(posedge hresetn)
    if (ctrl_reset_mark >= 0)
      ctrl_reach[ctrl_reset_mark] = $realtime + H_RESET_BOUND * h_period;

  // Whether every CTRL value that a link copy can hold between two times has the bit at the level.
  // A value can stay in a copy until some later value has surely arrived.
  function automatic bit ctrl_bit_throughout(int index, bit level, real from, real to);
    real superseded;
    superseded = 1.0e12;
    for (int m = ctrl_marks - 1; m >= 0; m--) begin
      if (ctrl_from[m] <= to && superseded > from && ctrl_value[m][index] != level)
        return 1'b0;
      if (ctrl_reach[m] < superseded)
        superseded = ctrl_reach[m];
    end
    return 1'b1;
  endfunction

  // A link domain in reset, and after it until its copy arrives, uses the reset value
  function automatic bit link_reset_within(bit on_tx, real from, real to);
    for (int e = 0; e < reset_events; e++)
      if (reset_on_tx[e] == on_tx && reset_assert_time[e] < to
          && reset_release_time[e] + LINK_RESET_BOUND * (on_tx ? tx_period : rx_period) > from)
        return 1'b1;
    return 1'b0;
  endfunction

  // tx_clk STOPS
  real tx_stop_from [64];
  real tx_stop_to [64];
  int tx_stops = 0;

  always @(tx_clock_on) begin
    if (!tx_clock_on) begin
      if (tx_stops < 64) begin
        tx_stop_from[tx_stops] = $realtime;
        tx_stop_to[tx_stops] = 1.0e12;
        tx_stops++;
      end else begin
        fail("bench: more than 64 tx_clk stops to record");
      end
    end else if (tx_stops > 0) begin
      tx_stop_to[tx_stops - 1] = $realtime;
    end
  end

  // The tx copy takes no value while tx_clk is stopped, and holds the register's value again within
  // the link bound after the clock restarts.
  function automatic bit tx_stop_within(real from, real to);
    for (int e = 0; e < tx_stops; e++)
      if (tx_stop_from[e] < to && tx_stop_to[e] + LINK_RESET_BOUND * tx_period > from)
        return 1'b1;
    return 1'b0;
  endfunction

  // COUNTER CHECK
  int counter_low [RX_COUNTERS+TX_COUNTERS];
  int counter_high [RX_COUNTERS+TX_COUNTERS];
  longint counter_value [RX_COUNTERS+TX_COUNTERS];

  function automatic void expect_counter(int index, int low, int high);
    counter_low[index] = low;
    counter_high[index] = high;
  endfunction

  function automatic void expect_nothing();
    for (int n = 0; n < RX_COUNTERS + TX_COUNTERS; n++)
      expect_counter(n, -1, -1);
  endfunction

  function automatic int east_frames_before(real limit);
    int count;
    count = 0;
    for (int f = east_first_frame; f < east_frames && f < MAX_EAST_FRAMES; f++)
      if (east_frame_start[f] <= limit)
        count++;
    return count;
  endfunction

  function automatic int east_idle_before(real limit);
    int count;
    count = 0;
    for (int f = east_first_frame; f < east_frames && f < MAX_EAST_FRAMES; f++)
      if (east_frame_start[f] <= limit)
        count += east_frame_idle[f];
    return count;
  endfunction

  // The east side runs on, so TX_FRAMES and TX_CELLS_IDLE get a window three frames wide on each side,
  // taken at the read. Slots of the frame in flight and of the one being built are counted before it ends.
  task automatic check_counters(input string what);
    logic [31:0] value;
    real lag;
    int low;
    int high;
    longint cells;
    lag = SHADOW_WAIT * h_period;
    for (int q = 0; q < 6; q++)
      expect_counter(TX_CELLS + q, east_tunnel_count[q], east_tunnel_count[q]);

    for (int n = 0; n < RX_COUNTERS + TX_COUNTERS; n++) begin
      if (n == TX_FRAMES) begin
        low = east_frames_before($realtime - lag) - 3;
        high = east_frames_before($realtime) + 3;
        expect_counter(TX_FRAMES, low < 0 ? 0 : low, high);
      end
      if (n == TX_CELLS_IDLE) begin
        low = east_idle_before($realtime - lag) - 3 * CELLS_PER_FRAME;
        high = east_idle_before($realtime) + 3 * CELLS_PER_FRAME;
        expect_counter(TX_CELLS_IDLE, low < 0 ? 0 : low, high);
      end
      read_counter(n, value);
      counter_value[n] = value;
      if (counter_low[n] < 0)
        continue;
      if (value < counter_low[n] || value > counter_high[n]) begin
        if (counter_low[n] == counter_high[n])
          fail($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_name(n), value, counter_low[n]));
        else
          fail($sformatf("%s: counter %s reads %0d, expected %0d to %0d", what, counter_name(n), value, counter_low[n], counter_high[n]));
      end
    end

    // Each cell of a received frame is counted once, and so is each slot sent
    cells = 0;
    for (int n = CELLS_HDR_ERR; n < RX_COUNTERS; n++)
      cells += counter_value[n];
    if (cells != CELLS_PER_FRAME * counter_value[RX_FRAMES])
      fail($sformatf("%s: the cell counters add up to %0d for %0d frames", what, cells, counter_value[RX_FRAMES]));
    cells = counter_value[TX_CELLS_IDLE];
    for (int q = 0; q < 6; q++)
      cells += counter_value[TX_CELLS + q];
    if (cells < CELLS_PER_FRAME * (counter_value[TX_FRAMES] - 3) || cells > CELLS_PER_FRAME * (counter_value[TX_FRAMES] + 3))
      fail($sformatf("%s: %0d cell slots counted east for %0d frames", what, cells, counter_value[TX_FRAMES]));
  endtask

  task automatic read_counter(input int n, output logic [31:0] value);
    if (n < RX_COUNTERS)
      bus_read(RX_COUNTER_BASE + 12'(4 * n), value);
    else
      bus_read(TX_COUNTER_BASE + 12'(4 * (n - RX_COUNTERS)), value);
  endtask

  function automatic string counter_name(int n);
    string names [RX_COUNTERS+TX_COUNTERS] = '{
      "RX_FRAMES", "RX_FRAMES_ABORTED", "CW_CORRECTED", "CW_FAILED", "CELLS_HDR_ERR", "CELLS_RS_FAIL",
      "CELLS_RESERVED", "CELLS_IDLE_RX", "CELLS_DISABLED",
      "CELLS_IN[0]", "CELLS_IN[1]", "CELLS_IN[2]", "CELLS_IN[3]", "CELLS_IN[4]", "CELLS_IN[5]",
      "CELLS_DROP_FULL[0]", "CELLS_DROP_FULL[1]", "CELLS_DROP_FULL[2]", "CELLS_DROP_FULL[3]", "CELLS_DROP_FULL[4]", "CELLS_DROP_FULL[5]",
      "CELLS_DROP_FLUSH[0]", "CELLS_DROP_FLUSH[1]", "CELLS_DROP_FLUSH[2]", "CELLS_DROP_FLUSH[3]", "CELLS_DROP_FLUSH[4]", "CELLS_DROP_FLUSH[5]",
      "TX_FRAMES", "TX_CELLS_IDLE",
      "TX_CELLS[0]", "TX_CELLS[1]", "TX_CELLS[2]", "TX_CELLS[3]", "TX_CELLS[4]", "TX_CELLS[5]"};
    return names[n];
  endfunction

  // Counters of a case played whole with every tunnel enabled, as the model gives them
  function automatic void expect_case(int frames, int aborted, int corrected, int failed, int header,
                                      int rs_fail, int reserved, int idle);
    if (frames != west_complete || aborted != west_aborted)
      fail($sformatf("bench: %0d frames and %0d aborted seen west, the case says %0d and %0d",
                     west_complete, west_aborted, frames, aborted));
    expect_counter(RX_FRAMES, frames, frames);
    expect_counter(RX_FRAMES_ABORTED, aborted, aborted);
    expect_counter(CW_CORRECTED, corrected, corrected);
    expect_counter(CW_FAILED, failed, failed);
    expect_counter(CELLS_HDR_ERR, header, header);
    expect_counter(CELLS_RS_FAIL, rs_fail, rs_fail);
    expect_counter(CELLS_RESERVED, reserved, reserved);
    expect_counter(CELLS_IDLE_RX, idle, idle);
    expect_counter(CELLS_DISABLED, 0, 0);
    for (int q = 0; q < 6; q++) begin
      expect_counter(CELLS_IN + q, tunnel_size[q], tunnel_size[q]);
      expect_counter(CELLS_DROP_FULL + q, 0, 0);
      expect_counter(CELLS_DROP_FLUSH + q, 0, 0);
    end
  endfunction

  // Entries of tunnel t whose frame lies surely (low) or possibly (high) within frames first..last
  function automatic void entries_within(int t, int first, int last, output int low, output int high);
    int n;
    low = 0;
    high = 0;
    for (int k = 0; k < tunnel_size[t]; k++) begin
      n = tunnel_entry[t][k];
      if (first_frame_of(n) >= first && last_frame_of(n) <= last)
        low++;
      if (last_frame_of(n) >= first && first_frame_of(n) <= last)
        high++;
    end
  endfunction

  // CELL POLICY
  int disabled_tunnel = -1;          // CTRL.TUNNEL_EN bit cleared by the run
  real enable_restored_time = 1.0e12;
  real hold_from = 1.0e12;
  real hold_to = 0.0;
  int hold_checks = 0;
  int hold_expected = 0;             // east frames that the run holds at least

  function automatic bit frame_exposed(int k);
    real reach;
    reach = frame_end_time[k] + LATENCY_FRAMES * FRAME_CYCLES * rx_period;
    for (int e = 0; e < reset_events; e++)
      if (reset_assert_time[e] < reach && reset_release_time[e] > frame_start_time[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Cells of frame k in tunnel t are dropped as disabled (1), surely delivered (0), or either (2).
  function automatic int tunnel_state(int k, int t);
    if (t != disabled_tunnel)
      return 0;
    if (frame_end_time[k] + SETTLE_CYCLES * rx_period < enable_restored_time)
      return 1;
    if (frame_start_time[k] > enable_restored_time)
      return 0;
    return 2;
  endfunction

  function automatic void settle_policy();
    int state;
    for (int k = 0; k < case_frames; k++)
      frame_required[k] = frame_taken[k] && !frame_exposed(k);
    for (int n = 0; n < cell_total; n++) begin
      expected_required[n] = 1'b1;
      expected_forbidden[n] = 1'b1;
      for (int k = first_frame_of(n); k <= last_frame_of(n); k++) begin
        state = tunnel_state(k, expected_tunnel[n]);
        if (!frame_required[k] || state != 0)
          expected_required[n] = 1'b0;
        if (!frame_taken[k] || state != 1)
          expected_forbidden[n] = 1'b0;
      end
    end
  endfunction

  // An rx reset lets the cell being read finish, so that case gets three frames before a late cell counts.
  function automatic bit queued_before_reset(int n);
    real grace;
    bit queued;
    for (int e = 0; e < reset_events; e++) begin
      grace = reset_on_tx[e] ? 0.0 : 3.0 * FRAME_CYCLES * tx_period;
      queued = 1'b1;
      for (int k = first_frame_of(n); k <= last_frame_of(n); k++)
        if (!frame_taken[k] || frame_end_time[k] + SETTLE_CYCLES * rx_period >= reset_assert_time[e])
          queued = 1'b0;
      if (queued && expected_time[n] > reset_assert_time[e] + grace)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit all_required_out();
    for (int n = 0; n < cell_total; n++)
      if (expected_required[n] && !expected_matched[n])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    real deadline;
    settle_policy();
    deadline = $realtime + 8 * FRAME_CYCLES * tx_period;
    while ($realtime < deadline && !all_required_out())
      repeat (256) @(posedge tx_clk);
    repeat (2 * FRAME_CYCLES) @(posedge tx_clk);
  endtask

  // Slots of a frame are decided within two frame periods before it starts, and not before the tx
  // reset that its build followed.
  function automatic real frame_decided_from(real start);
    real from;
    from = start - 2.0 * FRAME_CYCLES * tx_period;
    for (int e = 0; e < reset_events; e++)
      if (reset_on_tx[e] && reset_release_time[e] > from && reset_release_time[e] < start)
        from = reset_release_time[e];
    return from;
  endfunction

  // A frame whose slots were all decided while every value that the tx copy can hold had TX_HOLD set
  // carries idle cells only. tx resets need no exception, because the copy's reset value has it set.
  function automatic void judge_hold();
    real start;
    real from;
    for (int f = 0; f < east_frames && f < MAX_EAST_FRAMES; f++) begin
      start = east_frame_start[f];
      from = frame_decided_from(start);
      if (!ctrl_bit_throughout(8, 1'b1, from, start) || tx_stop_within(from, start))
        continue;
      hold_checks++;
      if (east_frame_busy[f] != 0)
        fail($sformatf("east frame %0d carried %0d cells, all its slots decided under CTRL.TX_HOLD", f, east_frame_busy[f]));
    end
  endfunction

  task automatic judge_cells();
    int required;
    int arrived;
    int reported;
    int held;
    required = 0;
    arrived = 0;
    reported = 0;
    for (int n = 0; n < cell_total; n++) begin
      required += expected_required[n];
      arrived += expected_matched[n];
      if (expected_required[n] && !expected_matched[n] && reported < 10) begin
        fail($sformatf("expected cell %0d (tunnel %0d, header %h) never left east", n, expected_tunnel[n], expected_cell[n][31:0]));
        reported++;
      end
      if (expected_forbidden[n] && expected_matched[n])
        fail($sformatf("expected cell %0d (tunnel %0d) left east although its tunnel was disabled or its queue full", n, expected_tunnel[n]));
      if (expected_matched[n] && queued_before_reset(n))
        fail($sformatf("expected cell %0d (tunnel %0d) was queued before a link reset and left east after it", n, expected_tunnel[n]));
    end
    held = 0;
    for (int f = 0; f < east_frames && f < MAX_EAST_FRAMES; f++) begin
      if (east_frame_start[f] >= hold_from && east_frame_start[f] < hold_to) begin
        held++;
        if (east_frame_busy[f] != 0)
          fail($sformatf("east frame %0d carried %0d cells while CTRL.TX_HOLD was set", f, east_frame_busy[f]));
      end
    end
    if (hold_to > hold_from && held == 0)
      fail("bench: no east frame started while CTRL.TX_HOLD was set");
    judge_hold();
    if (hold_checks < hold_expected)
      fail($sformatf("bench: %0d east frames fell under a settled CTRL.TX_HOLD, the run needs %0d", hold_checks, hold_expected));
    $display("cells: %0d expected, %0d required, %0d arrived east in order; %0d east frames, %0d under a settled TX_HOLD",
             cell_total, required, arrived, east_frames, hold_checks);
  endtask

  // START AND PLAY
  task automatic start_up();
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (6) @(negedge hclk);
    bus_write(IRQ_STATUS, 32'h7);
  endtask

  function automatic void play(int first_frame = 0);
    west_stop = rx_line_count;
    if (frame_limit > 0 && frame_limit < case_frames)
      west_stop = case_frame_line[frame_limit];
    west_index = first_frame > 0 ? case_frame_line[first_frame] : 0;
    west_done = 1'b0;
    west_playing = 1'b1;
  endfunction

  task automatic wait_line(int line);
    wait (west_index >= line || west_done);
  endtask

  task automatic wait_rx_cycles(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_shadows();
    repeat (SHADOW_WAIT) @(posedge hclk);
  endtask

  // RUNS
  task automatic run_plain();
    play();
    wait (west_done);
    drain();
    wait_shadows();
  endtask

  task automatic run_workload();
    int good;
    real bits;
    longint span;
    bit frame_good;
    bring_up();
    run_plain();
    expect_case(24, 0, 0, 0, 0, 0, 0, 1);
    check_counters("workload");

    // Throughput: 3 bits per west symbol of each frame whose cells all arrived
    good = 0;
    for (int k = 0; k < case_frames; k++) begin
      frame_good = frame_taken[k];
      for (int n = 0; n < cell_total; n++)
        if (first_frame_of(n) <= k && last_frame_of(n) >= k && !expected_matched[n])
          frame_good = 1'b0;
      good += frame_good;
    end
    span = frame_end_cycle[case_frames-1] - frame_start_cycle[0] + 1;
    bits = 3.0 * 4.0 * FRAME_CYCLES * good;
    $display("workload: %0d of %0d frames delivered whole, %0d rx_clk cycles from first strobe to last tail", good, case_frames, span);
    $display("FIGURE line_bits_per_cycle %0.4f", bits / span);
    $display("FIGURE cycles %0d", longint'((last_cell_time - frame_start_time[0]) / rx_period));
  endtask

  // Frames 0, 1 and 5 of the case are clean apart from codeword 3 of frame 1, and every other codeword
  // there gets four byte errors near its ends. In frames 0 and 1 the errors cancel in pairs, so the
  // first syndrome is zero and the key equation's length first grows at an odd step.
  task automatic run_rs_errors();
    int paired [4] = '{0, 3, 251, 254};
    int single [4] = '{1, 2, 252, 253};
    int corrected;
    logic [7:0] mask;
    corrected = 2;                   // codewords that the case corrects itself
    bring_up();

    for (int frame = 0; frame < 2; frame++) begin
      for (int codeword = 0; codeword < 8; codeword++) begin
        if (frame == 0 || codeword != 3) begin
          foreach (paired[e])
            damage_byte(frame, codeword, paired[e], uncoded_mask(8 * paired[e] + codeword));
          corrected++;
        end
      end
    end

    for (int codeword = 0; codeword < 8; codeword++) begin
      foreach (single[e]) begin
        mask = uncoded_mask(8 * single[e] + codeword);
        damage_byte(5, codeword, single[e], mask & -mask);
      end
      corrected++;
    end

    bus_write(IRQ_ENABLE, 32'h1);
    run_plain();
    expect_case(6, 0, corrected, 2, 0, 11, 0, 0);
    check_counters("rs_errors");
    expect_read(IRQ_STATUS, 32'h3, "rs_errors IRQ_STATUS after a failed codeword and RS drops");
    expect_irq(1'b1, "rs_errors with IRQ_ENABLE[0]");
    bus_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h2, "rs_errors IRQ_STATUS after clearing bit 0");
    expect_irq(1'b0, "rs_errors after clearing bit 0");
  endtask

  task automatic run_strobe();
    bring_up();
    run_plain();
    expect_case(5, 2, 0, 0, 0, 0, 0, 0);
    check_counters("strobe");
  endtask

  // Every queue fills under TX_HOLD from power-up, so the order east after release follows the scheduler's
  // rules exactly.
  task automatic run_cells();
    int left [6];
    int last_video;
    int last_ethernet;
    int predicted;
    int position;
    int mismatches;
    logic [31:0] value;

    expect_read(CTRL, CTRL_RESET, "cells CTRL after power-up");
    hold_from = 0.0;
    hold_expected = 2;
    play();
    wait (west_done);
    wait_rx_cycles(SETTLE_CYCLES);
    wait_shadows();
    expect_case(4, 0, 0, 0, 7, 0, 4, 5);
    check_counters("cells under TX_HOLD");
    hold_to = $realtime;
    bus_write(CTRL, 32'h0000_003F);
    drain();
    wait_shadows();
    check_counters("cells");

    for (int q = 0; q < 6; q++)
      left[q] = tunnel_size[q];
    last_video = 2;
    last_ethernet = 1;
    position = 0;
    mismatches = 0;
    forever begin
      predicted = -1;
      if (left[5] > 0) begin
        predicted = 5;
      end else begin
        for (int i = 1; i <= 3 && predicted < 0; i++)
          if (left[(last_video + i) % 3] > 0)
            predicted = (last_video + i) % 3;
        if (predicted >= 0) begin
          last_video = predicted;
        end else begin
          for (int i = 1; i <= 2 && predicted < 0; i++)
            if (left[3 + (last_ethernet + i) % 2] > 0)
              predicted = 3 + (last_ethernet + i) % 2;
          if (predicted >= 0)
            last_ethernet = predicted - 3;
        end
      end
      if (predicted < 0)
        break;
      left[predicted]--;
      if (position >= east_order_count || east_order[position] != predicted) begin
        if (mismatches < 5)
          fail($sformatf("scheduler order: cell %0d east is from tunnel %0d, the rules give %0d",
                         position, position < east_order_count ? east_order[position] : -1, predicted));
        mismatches++;
      end
      position++;
    end
    $display("cells: scheduler order checked over %0d cells, %0d mismatches", position, mismatches);

    bus_read(IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail("cells: IRQ_STATUS[1] not set after header and reserved drops");
  endtask

  // V1 fills while east is held from power-up, and the rest of the case is dropped as full.
  task automatic run_overflow();
    int queue_cells;
    queue_cells = 39;
    expect_read(CTRL, CTRL_RESET, "overflow CTRL after power-up");
    hold_from = 0.0;
    hold_expected = 2;
    play();
    wait (west_done);
    wait_rx_cycles(SETTLE_CYCLES);
    wait_shadows();
    expect_case(4, 0, 0, 0, 0, 0, 0, 0);
    expect_counter(CELLS_IN + 1, queue_cells, queue_cells);
    expect_counter(CELLS_DROP_FULL + 1, tunnel_size[1] - queue_cells, tunnel_size[1] - queue_cells);
    check_counters("overflow under TX_HOLD");
    expect_read(IRQ_STATUS, 32'h2, "overflow IRQ_STATUS after full drops");
    hold_to = $realtime;
    bus_write(CTRL, 32'h0000_003F);
    settle_policy();
    for (int k = 0; k < tunnel_size[1]; k++) begin
      expected_required[tunnel_entry[1][k]] = k < queue_cells;
      expected_forbidden[tunnel_entry[1][k]] = k >= queue_cells;
    end
    while (east_next[1] < queue_cells && $realtime < hold_to + 4 * FRAME_CYCLES * tx_period)
      repeat (256) @(posedge tx_clk);
    repeat (2 * FRAME_CYCLES) @(posedge tx_clk);
    wait_shadows();
    check_counters("overflow");
  endtask

  // Two rx resets in mid-traffic with tunnel 4 disabled, then flush corners with every tunnel enabled.
  // Each release puts a strobe on the third edge.
  task automatic run_rx_reset();
    int low;
    int high;
    int disabled_low;
    int disabled_high;
    frame_limit = 13;
    disabled_tunnel = 4;
    bus_write(CTRL, 32'h0000_002F);
    schedule_rx_reset(1, 400);
    schedule_rx_reset(8, 1013);
    play();
    wait (west_done);
    drain();
    wait_shadows();

    expect_nothing();
    expect_counter(RX_FRAMES, 4, 4);
    for (int n = RX_FRAMES_ABORTED; n <= CELLS_RESERVED; n++)
      expect_counter(n, 0, 0);
    expect_counter(CELLS_IDLE_RX, 0, 1);
    disabled_low = 0;
    disabled_high = 0;
    for (int q = 0; q < 6; q++) begin
      entries_within(q, 9, 12, low, high);
      if (q == disabled_tunnel) begin
        expect_counter(CELLS_IN + q, 0, 0);
        disabled_low = low;
        disabled_high = high;
      end else begin
        expect_counter(CELLS_IN + q, low, high);
      end
      expect_counter(CELLS_DROP_FULL + q, 0, 0);
      expect_counter(CELLS_DROP_FLUSH + q, 0, 0);
    end
    expect_counter(CELLS_DISABLED, disabled_low, disabled_high);
    check_counters("rx_reset");
    if (west_complete != 4)
      fail($sformatf("bench: %0d frames seen west after the last rx reset", west_complete));
    if (!frame_required[2] || !frame_required[9])
      fail("bench: the first frames after the rx resets are not required");

    // Queue flush corners, with tunnel 4 enabled again from frame 13
    bus_write(CTRL, 32'h0000_003F);
    enable_restored_time = $realtime;
    frame_limit = 24;

    // E1 starts its 40th cell since the last flush at about line 332 of frame 20. That cell runs
    // over the end of the ring, so the read side finishes it across word 0 while the write side
    // is in reset, and the cell must still leave east as written.
    schedule_rx_reset(20, 332);

    // An rx reset during the flush that a tx reset has started
    schedule_rx_reset(22, 630);
    play(13);
    wait_line(case_frame_line[22] + 600);
    pulse_tx_reset(40);
    wait (west_done);
    drain();
    wait_shadows();

    expect_nothing();
    expect_counter(RX_FRAMES, 1, 1);
    for (int n = RX_FRAMES_ABORTED; n <= CELLS_DISABLED; n++)
      expect_counter(n, 0, 0);
    expect_counter(CELLS_IDLE_RX, 0, 1);
    for (int q = 0; q < 6; q++) begin
      entries_within(q, 23, 23, low, high);
      expect_counter(CELLS_IN + q, low, high);
      expect_counter(CELLS_DROP_FULL + q, 0, 0);
      expect_counter(CELLS_DROP_FLUSH + q, 0, 0);
    end
    check_counters("rx_reset after the flush corners");
    if (west_complete != 1)
      fail($sformatf("bench: %0d frames seen west after the last rx reset", west_complete));
    if (!frame_required[23])
      fail("bench: the frame after the last rx reset is not required");
  endtask

  // The first of two tx resets falls while CTRL.TX_HOLD is clear, so the tx copy holds only until the
  // register's value arrives. The second falls while CTRL.TX_HOLD is set, and the hold must outlast it.
  task automatic run_tx_reset();
    int low;
    int high;
    frame_limit = 12;
    hold_expected = 1;
    bring_up();
    play();
    wait_line(case_frame_line[1] + 700);
    pulse_tx_reset(150);
    wait_line(case_frame_line[9]);
    bus_write(CTRL, 32'h0000_013F);
    wait_line(case_frame_line[9] + 300);
    pulse_tx_reset(40);
    hold_from = $realtime;
    wait (west_done);
    wait_rx_cycles(SETTLE_CYCLES);
    hold_to = $realtime;
    bus_write(CTRL, 32'h0000_003F);
    drain();
    wait_shadows();

    expect_nothing();
    expect_counter(RX_FRAMES, 12, 12);
    for (int n = RX_FRAMES_ABORTED; n <= CELLS_DISABLED; n++)
      expect_counter(n, 0, 0);
    check_counters("tx_reset");
    for (int q = 0; q < 6; q++) begin
      logic [31:0] taken;
      logic [31:0] flushed;
      logic [31:0] full;
      entries_within(q, 0, 11, low, high);
      bus_read(RX_COUNTER_BASE + 12'(4 * (CELLS_IN + q)), taken);
      bus_read(RX_COUNTER_BASE + 12'(4 * (CELLS_DROP_FLUSH + q)), flushed);
      bus_read(RX_COUNTER_BASE + 12'(4 * (CELLS_DROP_FULL + q)), full);
      if (taken + flushed + full < low || taken + flushed + full > high)
        fail($sformatf("tx_reset: tunnel %0d counts %0d in, %0d flushed, %0d full for %0d to %0d cells", q, taken, flushed, full, low, high));
      if (full != 0)
        fail($sformatf("tx_reset: CELLS_DROP_FULL[%0d] is %0d", q, full));
    end
    if (!frame_required[2] || !frame_required[4] || !frame_required[10] || !frame_required[11])
      fail("bench: the frames after the tx resets are not required");
  endtask

  // Counters of frames 0 to the last, with tunnel 4 disabled until the first hresetn
  task automatic check_h_reset_counters(int last, int idle, string what);
    int low;
    int high;
    int dropped_low;
    int dropped_high;
    expect_nothing();
    expect_counter(RX_FRAMES, last + 1, last + 1);
    for (int n = RX_FRAMES_ABORTED; n <= CELLS_RESERVED; n++)
      expect_counter(n, 0, 0);
    expect_counter(CELLS_IDLE_RX, idle, idle);
    dropped_low = 0;
    dropped_high = 0;
    for (int q = 0; q < 6; q++) begin
      entries_within(q, 0, last, low, high);
      if (q == disabled_tunnel) begin
        for (int k = 0; k < tunnel_size[q]; k++) begin
          int n;
          n = tunnel_entry[q][k];
          dropped_low += expected_forbidden[n];
          dropped_high += expected_forbidden[n] || (!expected_required[n] && last_frame_of(n) <= last);
        end
        expect_counter(CELLS_IN + q, east_tunnel_count[q], east_tunnel_count[q]);
      end else begin
        expect_counter(CELLS_IN + q, low, high);
      end
      expect_counter(CELLS_DROP_FULL + q, 0, 0);
      expect_counter(CELLS_DROP_FLUSH + q, 0, 0);
    end
    expect_counter(CELLS_DISABLED, dropped_low, dropped_high);
    check_counters(what);
    if (dropped_low == 0)
      fail("bench: no tunnel 4 cell fell before the hresetn");
  endtask

  // hresetn alone restores the default CTRL, so tunnel 4 is delivered again, and sets TX_HOLD, so the
  // east port sends idle cells until software clears it.
  task automatic run_h_reset();
    logic [31:0] value;
    frame_limit = 10;
    disabled_tunnel = 4;
    bus_write(CTRL, 32'h0000_002F);
    play();
    wait_line(case_frame_line[4] + 300);
    expect_read(IRQ_STATUS, 32'h2, "h_reset IRQ_STATUS after disabled-tunnel drops");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b1, IRQ_ENABLE, 3'd2, 32'h5, value);
    enable_restored_time = $realtime;
    expect_read(IRQ_ENABLE, 32'h5, "h_reset write in the first cycle after hresetn");
    expect_read(CTRL, CTRL_RESET, "h_reset CTRL after hresetn");
    bring_up();
    wait (west_done);
    drain();

    // CTRL written, then read, in the first cycle after a release
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b1, CTRL, 3'd2, 32'h0000_011F, value);
    expect_read(CTRL, 32'h0000_011F, "h_reset CTRL written in the first cycle after hresetn");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b0, ID, 3'd2, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("h_reset: ID read in the first cycle after hresetn gives %h", value));
    expect_read(CTRL, CTRL_RESET, "h_reset CTRL after the third hresetn");
    expect_read(IRQ_ENABLE, 32'h0, "h_reset IRQ_ENABLE after hresetn");
    wait_shadows();

    // Link counters keep counting through hresetn
    check_h_reset_counters(9, 0, "h_reset");

    // Frames 10 to 12 arrive while the third hresetn holds the east port. Once TX_HOLD is cleared
    // every cell leaves in order, and none was dropped. The case's one idle cell is in frame 12.
    hold_expected = 2;
    frame_limit = 13;
    play(10);
    wait (west_done);
    wait_rx_cycles(SETTLE_CYCLES);
    bring_up();
    drain();
    wait_shadows();
    check_h_reset_counters(12, 1, "h_reset after TX_HOLD from hresetn");
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [11:0] unmapped [9] = '{12'h014, 12'h018, 12'h0FC, 12'h16C, 12'h1FC, 12'h220, 12'h3FC, 12'h800, 12'hFFC};

    // Reset values, the first read in the first cycle after hresetn
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b0, ID, 3'd2, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ahb: ID read in the first cycle after hresetn gives %h", value));
    expect_read(CTRL, CTRL_RESET, "ahb reset value");
    expect_read(STATUS, 32'h0, "ahb reset value");
    expect_read(IRQ_STATUS, 32'h0, "ahb reset value");
    expect_read(IRQ_ENABLE, 32'h0, "ahb reset value");
    for (int n = 0; n < RX_COUNTERS; n++)
      expect_read(RX_COUNTER_BASE + 12'(4 * n), 32'h0, "ahb rx counter reset value");
    for (int n = 0; n < TX_COUNTERS; n++)
      if (n != 0 && n != 1)
        expect_read(TX_COUNTER_BASE + 12'(4 * n), 32'h0, "ahb tx counter reset value");
    expect_irq(1'b0, "ahb reset");

    // Access types
    bus_write(ID, 32'hFFFF_FFFF);
    expect_read(ID, ID_VALUE, "ahb ID is read-only");
    bus_write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h0000_013F, "ahb CTRL all ones");
    bus_write(CTRL, 32'h0000_0000);
    expect_read(CTRL, 32'h0000_0000, "ahb CTRL all zeros");
    bus_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0, "ahb STATUS is read-only");
    bus_write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(IRQ_STATUS, 32'h0, "ahb IRQ_STATUS ones written to zeros");
    bus_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h7, "ahb IRQ_ENABLE all ones");
    bus_write(IRQ_ENABLE, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0, "ahb IRQ_ENABLE all zeros");
    bus_write(RX_COUNTER_BASE, 32'h1234_5678);
    bus_write(TX_COUNTER_BASE + 12'h8, 32'h1234_5678);
    foreach (unmapped[i])
      bus_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'h0, "ahb unmapped address");
    wait_shadows();
    expect_read(RX_COUNTER_BASE, 32'h0, "ahb counters are read-only");
    expect_read(TX_COUNTER_BASE + 12'h8, 32'h0, "ahb counters are read-only");

    // Narrow writes are ignored, narrow reads return the word
    bus_write(CTRL, 32'h0000_003F);
    for (int size = 0; size < 2; size++) begin
      @(negedge hclk);
      bus_access(1'b1, CTRL, 3'(size), 32'h0000_0000, value);
      @(negedge hclk);
      bus_access(1'b1, IRQ_ENABLE, 3'(size), 32'hFFFF_FFFF, value);
    end
    expect_read(CTRL, 32'h0000_003F, "ahb narrow write to CTRL");
    expect_read(IRQ_ENABLE, 32'h0, "ahb narrow write to IRQ_ENABLE");
    for (int size = 0; size < 2; size++) begin
      @(negedge hclk);
      bus_access(1'b0, ID, 3'(size), 32'h0, value);
      if (value !== ID_VALUE)
        fail($sformatf("ahb: ID read with hsize %0d gives %h", size, value));
    end
    expect_read(12'h003, ID_VALUE, "ahb haddr[1:0] ignored");
    expect_read(12'h006, 32'h0000_003F, "ahb haddr[1:0] ignored");

    // IDLE, BUSY, unselected and oversized writes are ignored
    bus_raw(1'b1, 2'b00, 1'b1, CTRL, 3'd2, 32'h0);
    bus_raw(1'b1, 2'b01, 1'b1, CTRL, 3'd2, 32'h0);
    bus_raw(1'b0, 2'b10, 1'b1, CTRL, 3'd2, 32'h0);
    bus_raw(1'b1, 2'b10, 1'b1, CTRL, 3'd3, 32'h0);
    expect_read(CTRL, 32'h0000_003F, "ahb ignored transfers");
    bus_raw(1'b1, 2'b11, 1'b1, IRQ_ENABLE, 3'd2, 32'h3);
    expect_read(IRQ_ENABLE, 32'h3, "ahb SEQ write");

    // Back-to-back write and read of one register
    bus_write_read(IRQ_ENABLE, 32'h5, value);
    if (value !== 32'h5)
      fail($sformatf("ahb: a read right after a write of IRQ_ENABLE gives %h", value));
    bus_write_read(CTRL, 32'h0000_0107, value);
    if (value !== 32'h0000_0107)
      fail($sformatf("ahb: a read right after a write of CTRL gives %h", value));
    bus_write(CTRL, 32'h0000_003F);
    bus_write(IRQ_ENABLE, 32'h0);

    // Traffic, counters and the drop interrupt
    bus_write(IRQ_ENABLE, 32'h7);
    run_plain();
    expect_case(4, 0, 0, 0, 7, 0, 4, 5);
    check_counters("ahb");
    expect_read(IRQ_STATUS, 32'h2, "ahb IRQ_STATUS after header and reserved drops");
    expect_irq(1'b1, "ahb drop interrupt");
    bus_write(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h2, "ahb IRQ_STATUS after writing zeros");
    bus_write(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h0, "ahb IRQ_STATUS after W1C");
    expect_irq(1'b0, "ahb after W1C");

    // Both link clocks stop across an hresetn, so the shadows clear and no snapshot can refill them
    @(negedge rx_clk);
    rx_clock_on = 1'b0;
    @(negedge tx_clk);
    tx_clock_on = 1'b0;
    repeat (8) @(negedge hclk);
    for (int n = 0; n < RX_COUNTERS + TX_COUNTERS; n++) begin
      read_counter(n, value);
      counter_value[n] = value;
    end
    for (int n = 0; n < RX_COUNTERS + TX_COUNTERS; n++) begin
      read_counter(n, value);
      if (value != counter_value[n])
        fail($sformatf("ahb: counter %s changed with its link clock stopped", counter_name(n)));
    end
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge hclk);
    for (int n = 0; n < RX_COUNTERS + TX_COUNTERS; n++) begin
      read_counter(n, value);
      if (value != 0)
        fail($sformatf("ahb: counter %s reads %0d after hresetn with its link clock stopped", counter_name(n), value));
    end
    rx_clock_on = 1'b1;
    tx_clock_on = 1'b1;
    wait_shadows();
    check_counters("ahb after hresetn with the link clocks stopped");
    expect_read(IRQ_STATUS, 32'h0, "ahb IRQ_STATUS after the shadows refilled");
    bus_write(IRQ_ENABLE, 32'h7);

    // rx_clk stopped with rx in reset: reads still complete at once
    @(negedge rx_clk);
    rx_clock_on = 1'b0;
    #(rx_period);
    rx_rst_n = 1'b0;
    note_link_reset(1'b0, 1'b0);
    repeat (8) @(negedge hclk);
    expect_read(STATUS, 32'h1, "ahb STATUS with rx in reset");
    expect_read(IRQ_STATUS, 32'h4, "ahb IRQ_STATUS after rx reset");
    expect_irq(1'b1, "ahb rx reset interrupt");
    for (int n = 0; n < RX_COUNTERS; n++)
      bus_read(RX_COUNTER_BASE + 12'(4 * n), value);
    for (int n = 0; n < TX_COUNTERS; n++)
      bus_read(TX_COUNTER_BASE + 12'(4 * n), value);
    expect_read(STATUS, 32'h1, "ahb STATUS after counter reads");
    bus_write(IRQ_STATUS, 32'h4);
    expect_read(IRQ_STATUS, 32'h0, "ahb IRQ_STATUS after clearing bit 2");
    expect_irq(1'b0, "ahb after clearing bit 2");
    rx_clock_on = 1'b1;
    repeat (4) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    note_link_reset(1'b0, 1'b1);
    wait_shadows();
    expect_read(STATUS, 32'h0, "ahb STATUS after rx reset");
    expect_read(IRQ_STATUS, 32'h0, "ahb IRQ_STATUS after the rx release");
    for (int n = 0; n < RX_COUNTERS; n++)
      expect_read(RX_COUNTER_BASE + 12'(4 * n), 32'h0, "ahb rx counter after rx reset");

    // tx reset alone
    fork
      pulse_tx_reset(40);
      begin
        repeat (12) @(negedge hclk);
        expect_read(STATUS, 32'h2, "ahb STATUS with tx in reset");
      end
    join
    wait_shadows();
    expect_read(STATUS, 32'h0, "ahb STATUS after tx reset");
    expect_read(IRQ_STATUS, 32'h4, "ahb IRQ_STATUS after tx reset");
    expect_nothing();
    check_counters("ahb after tx reset");
  endtask

  task automatic run_backchannel();
    for (int n = 0; n < 6; n++) begin
      repeat (150 + 97 * n) @(posedge tx_clk);
      pulse_tx_reset(1 + 7 * n);
    end
    repeat (3 * FRAME_CYCLES) @(posedge tx_clk);
    if (east_frames < 2)
      fail("backchannel: no idle frames east after the tx resets");
  endtask

  // HAND-OVER RUN
  localparam int READ_LAG = 1024;                  // hclk cycles of the read bound

  int unsigned random_state = 1;
  int quiet_frame = 18;
  bit chaos_on = 1'b0;
  int tx_events = 0;

  // Counter events at the ports, for the read bound
  real tx_frame_mark [MAX_MARKS];
  int tx_frame_marks = 0;
  real tx_reset_mark [MAX_MARKS];
  int tx_reset_marks = 0;
  real rx_reset_mark [MAX_MARKS];
  int rx_reset_marks = 0;
  real tx_quiet_since = 0.0;
  real rx_quiet_since = 0.0;
  real h_quiet_since = 0.0;
  real tx_stopped_at = -1.0;
  real tx_stopped_last = -1.0e12;
  real rx_pin_changed = 0.0;
  real tx_pin_changed = 0.0;
  int bound_checks = 0;
  int status_checks = 0;

  function automatic int unsigned next_random(int unsigned span);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % span;
  endfunction

  always @(rx_rst_n) begin
    rx_pin_changed = $realtime;
    if (!rx_rst_n && rx_reset_marks < MAX_MARKS) begin
      rx_reset_mark[rx_reset_marks] = $realtime;
      rx_reset_marks++;
    end
    if (rx_rst_n)
      rx_quiet_since = $realtime;
  end

  always @(tx_rst_n) begin
    tx_pin_changed = $realtime;
    if (!tx_rst_n && tx_reset_marks < MAX_MARKS) begin
      tx_reset_mark[tx_reset_marks] = $realtime;
      tx_reset_marks++;
    end
    if (tx_rst_n)
      tx_quiet_since = $realtime;
  end

  always @(posedge hresetn)
    h_quiet_since = $realtime;

  always @(posedge tx_clk)
    if (tx_rst_n && tx_valid === 1'b1 && tx_frame === 1'b1 && tx_frame_marks < MAX_MARKS) begin
      tx_frame_mark[tx_frame_marks] = $realtime;
      tx_frame_marks++;
    end

  // Events up to the limit since the last reset that began before the read
  function automatic int events_before(bit on_tx, real limit, real read_time);
    real since;
    int total;
    since = -1.0;
    total = 0;
    if (on_tx) begin
      for (int e = 0; e < tx_reset_marks; e++)
        if (tx_reset_mark[e] <= read_time)
          since = tx_reset_mark[e];
      for (int e = 0; e < tx_frame_marks; e++)
        if (tx_frame_mark[e] > since && tx_frame_mark[e] <= limit)
          total++;
    end else begin
      for (int e = 0; e < rx_reset_marks; e++)
        if (rx_reset_mark[e] <= read_time)
          since = rx_reset_mark[e];
      for (int e = 0; e < rx_tail_marks; e++)
        if (rx_tail_mark[e] > since && rx_tail_mark[e] <= limit)
          total++;
    end
    return total;
  endfunction

  // Read bound on RX_FRAMES and TX_FRAMES. A count and its event at the port are some cycles apart,
  // so both ends get a settle margin.
  task automatic check_read_bound(input bit on_tx);
    logic [31:0] value;
    real address_end;
    real lag;
    int low;
    int high;
    lag = READ_LAG * h_period;
    if (on_tx)
      read_counter(TX_FRAMES, value);
    else
      read_counter(RX_FRAMES, value);
    address_end = $realtime - 1.5 * h_period;
    if (address_end - h_quiet_since < lag || !hresetn)
      return;
    if (on_tx) begin
      if (!tx_rst_n || address_end - tx_quiet_since < lag || tx_stopped_at >= 0.0
          || address_end - tx_stopped_last < lag)
        return;
      low = events_before(1'b1, address_end - lag - 200 * tx_period, address_end);
      high = events_before(1'b1, address_end + 200 * tx_period, address_end);
    end else begin
      if (!rx_rst_n || address_end - rx_quiet_since < lag)
        return;
      low = events_before(1'b0, address_end - lag - SETTLE_CYCLES * rx_period, address_end);
      high = events_before(1'b0, address_end, address_end);
    end
    bound_checks++;
    if (value < low || value > high)
      fail($sformatf("handover: %s reads %0d, the read bound gives %0d to %0d",
                     on_tx ? "TX_FRAMES" : "RX_FRAMES", value, low, high));
  endtask

  // STATUS follows each pin by two to three hclk cycles, so a pin steady for six cycles must show
  task automatic check_status();
    logic [31:0] value;
    real address_end;
    bus_read(STATUS, value);
    address_end = $realtime - 1.5 * h_period;
    if (address_end - h_quiet_since < 6.0 * h_period)
      return;
    if (address_end - rx_pin_changed >= 6.0 * h_period && value[0] !== !rx_rst_n)
      fail($sformatf("handover: STATUS.RX_RESET reads %b with rx_rst_n %b", value[0], rx_rst_n));
    if (address_end - tx_pin_changed >= 6.0 * h_period && value[1] !== !tx_rst_n)
      fail($sformatf("handover: STATUS.TX_RESET reads %b with tx_rst_n %b", value[1], tx_rst_n));
    if (value[31:2] !== '0)
      fail($sformatf("handover: STATUS reads %h", value));
    status_checks++;
  endtask

  task automatic handover_ctrl_write(logic [31:0] value);
    logic [31:0] seen;
    bus_write_read(CTRL, value, seen);
    if (seen !== (value & 32'h0000_013F))
      fail($sformatf("handover: CTRL reads %h right after %h was written", seen, value));
  endtask

  // Short hresetn, asserted at any point of the cycle and released on a falling edge
  task automatic handover_h_reset();
    logic [31:0] value;
    int cycles;
    cycles = next_random(3);
    @(posedge hclk);
    #(h_period * (0.05 + 0.4 * next_random(100) / 100.0));
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b0, CTRL, 3'd2, 32'h0, value);
    if (value !== CTRL_RESET)
      fail($sformatf("handover: CTRL reads %h in the first cycle after hresetn", value));
    expect_read(IRQ_ENABLE, 32'h0, "handover IRQ_ENABLE after hresetn");
  endtask

  // North side: CTRL values, snapshot reads, STATUS and hresetn at random points
  task automatic handover_north();
    logic [31:0] value;
    int action;
    while (chaos_on) begin
      repeat (10 + next_random(300)) @(negedge hclk);
      if (!chaos_on)
        break;
      #(h_period * next_random(100) / 200.0);
      action = next_random(16);
      if (action < 6) begin
        value = 32'h0000_002F | (next_random(2) << 4) | (next_random(2) << 8);
        handover_ctrl_write(value);
      end else if (action < 10) begin
        check_read_bound(action[0]);
      end else if (action < 13) begin
        check_status();
      end else if (action < 15) begin
        read_counter(next_random(RX_COUNTERS + TX_COUNTERS), value);
      end else begin
        handover_h_reset();
      end
    end
  endtask

  // East side: tx resets, tx_clk stops, and a tx reset that begins while tx_clk is stopped
  task automatic handover_east();
    int action;
    int cycles;
    while (chaos_on) begin
      repeat (200 + next_random(3000)) @(posedge tx_clk);
      if (!chaos_on)
        break;
      action = next_random(3);
      cycles = 1 + next_random(60);
      tx_events++;
      if (action == 0) begin
        pulse_tx_reset(cycles);
      end else begin
        @(negedge tx_clk);
        #(tx_period * (0.05 + 0.4 * next_random(100) / 100.0));
        tx_clock_on = 1'b0;
        tx_stopped_at = $realtime;
        if (action == 2) begin
          #(tx_period * next_random(20));
          tx_rst_n = 1'b0;
          note_link_reset(1'b1, 1'b0);
        end
        #(tx_period * (2 + next_random(200)));
        tx_clock_on = 1'b1;
        tx_stopped_last = $realtime;
        tx_stopped_at = -1.0;
        if (action == 2) begin
          repeat (cycles) @(posedge tx_clk);
          @(negedge tx_clk);
          tx_rst_n = 1'b1;
          note_link_reset(1'b1, 1'b1);
          bc_force = 4;
        end
      end
    end
  endtask

  // Cells of tunnel 4 whose headers all fall where every value that the rx copy can hold has
  // TUNNEL_EN[4] clear must not leave, and no other cell is held to more than order and content until
  // the quiet frames.
  function automatic void handover_policy();
    real from;
    real to;
    bit forbidden;
    settle_policy();
    for (int n = 0; n < cell_total; n++) begin
      forbidden = expected_tunnel[n] == disabled_tunnel;
      for (int k = first_frame_of(n); k <= last_frame_of(n); k++) begin
        if (k < quiet_frame)
          expected_required[n] = 1'b0;
        if (!frame_taken[k]) begin
          forbidden = 1'b0;
          continue;
        end
        from = frame_start_time[k];
        to = frame_end_time[k] + SETTLE_CYCLES * rx_period;
        if (!ctrl_bit_throughout(4, 1'b0, from, to) || link_reset_within(1'b0, from - CTRL_BOUND * h_period, to))
          forbidden = 1'b0;
      end
      expected_forbidden[n] = forbidden;
    end
  endfunction

  // Many link resets, short hresetn pulses, tx_clk stops and CTRL writes with tunnel 4 and TX_HOLD
  // changing, then quiet frames that must all arrive and counters that must add up.
  task automatic run_handover();
    int offsets [6];
    int low;
    int high;
    int rx_first;
    longint sum;
    longint expected_low;
    longint expected_high;
    disabled_tunnel = 4;
    hold_expected = 2;
    handover_ctrl_write(32'h0000_003F);
    for (int r = 0; r < 6; r++) begin
      offsets[r] = 40 + next_random(FRAME_CYCLES - 80);
      schedule_rx_reset(1 + 3 * r - (r == 5), offsets[r]);
    end
    $display("handover: rx resets at lines %0d %0d %0d %0d %0d %0d of frames 1 4 7 10 13 15",
             offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], offsets[5]);
    chaos_on = 1'b1;
    play();
    fork
      handover_north();
      handover_east();
      begin
        wait_line(case_frame_line[quiet_frame] - 1200);
        chaos_on = 1'b0;
      end
    join

    // Quiet frames, then east held while the queues are settled
    handover_ctrl_write(32'h0000_003F);
    enable_restored_time = $realtime;
    while (!west_done) begin
      repeat (150) @(negedge hclk);
      check_read_bound(1'b0);
      check_read_bound(1'b1);
      check_status();
    end
    wait_rx_cycles(SETTLE_CYCLES);
    handover_ctrl_write(32'h0000_013F);
    repeat (5 * FRAME_CYCLES) @(posedge tx_clk);
    handover_ctrl_write(32'h0000_003F);
    handover_policy();
    begin
      real deadline;
      deadline = $realtime + 8 * FRAME_CYCLES * tx_period;
      while ($realtime < deadline && !all_required_out())
        repeat (256) @(posedge tx_clk);
      repeat (2 * FRAME_CYCLES) @(posedge tx_clk);
    end
    wait_shadows();

    // Every cell of a frame taken since the last rx reset is counted once, and per tunnel
    // accepted, full and flushed cells (with CELLS_DISABLED for tunnel 4) cover its cells
    expect_nothing();
    expect_counter(RX_FRAMES, west_complete, west_complete);
    for (int n = RX_FRAMES_ABORTED; n <= CELLS_RESERVED; n++)
      expect_counter(n, 0, 0);
    expect_counter(CELLS_IDLE_RX, 0, 1);
    check_counters("handover");
    rx_first = case_frames - west_complete;
    for (int k = 0; k < rx_first; k++)
      if (frame_taken[k] && frame_end_time[k] > rx_reset_mark[rx_reset_marks - 1])
        fail($sformatf("bench: frame %0d ended after the last rx reset but is not counted after it", k));
    for (int q = 0; q < 6; q++) begin
      entries_within(q, rx_first, case_frames - 1, low, high);
      sum = counter_value[CELLS_IN + q] + counter_value[CELLS_DROP_FULL + q] + counter_value[CELLS_DROP_FLUSH + q];
      if (q == disabled_tunnel)
        sum += counter_value[CELLS_DISABLED];
      if (sum < low || sum > high)
        fail($sformatf("handover: tunnel %0d counts %0d in, %0d full, %0d flushed for %0d to %0d cells", q,
                       counter_value[CELLS_IN + q], counter_value[CELLS_DROP_FULL + q], counter_value[CELLS_DROP_FLUSH + q],
                       low, high));
    end
    $display("handover: %0d CTRL marks, %0d tx resets and stops, %0d rx resets, %0d read-bound checks, %0d STATUS checks",
             ctrl_marks, tx_events, rx_reset_marks, bound_checks, status_checks);
  endtask

  // LINK RESET RUN
  localparam int LINK_ROUNDS = 11;
  localparam int RX_RESET_LINE = 960;              // lines into the frame, first round
  localparam int RX_RESET_STEP = 2;                // rx_clk cycles per round
  localparam int TX_RESET_LINE = 400;
  localparam int TX_RESET_STEP = 2;                // tx_clk cycles per round
  localparam int TX_RESET_CYCLES = 340;            // about 170 hclk cycles
  localparam int IN_RESET_DELAY = 20;              // hclk cycles from the pin to the first read

  logic [31:0] read_before_reset [RX_COUNTERS+TX_COUNTERS];
  int link_resets [2] = '{0, 0};
  int link_resets_counted [2] = '{0, 0};          // frame counter above 0 before the reset
  int link_resets_missed [2] = '{0, 0};
  int link_reads = 0;

  function automatic int first_counter(bit on_tx);
    return on_tx ? RX_COUNTERS : 0;
  endfunction

  function automatic int end_counter(bit on_tx);
    return on_tx ? RX_COUNTERS + TX_COUNTERS : RX_COUNTERS;
  endfunction

  task automatic read_before_link_reset(bit on_tx);
    for (int n = first_counter(on_tx); n < end_counter(on_tx); n++)
      read_counter(n, read_before_reset[n]);
  endtask

  // A domain in reset shows the last snapshots taken before it, and counters only count up, so no
  // read in the reset may fall below the read just before it.
  task automatic compare_in_link_reset(bit on_tx);
    logic [31:0] value;
    real start;
    int misses;
    string side;
    side = on_tx ? "tx" : "rx";
    start = $realtime;
    misses = 0;

    repeat (IN_RESET_DELAY) @(posedge hclk);
    for (int n = first_counter(on_tx); n < end_counter(on_tx); n++) begin
      read_counter(n, value);
      link_reads++;
      if (value < read_before_reset[n]) begin
        fail($sformatf("link_reset: %s reads %0d in the %s reset from %0.1f ns, %0d before it",
                       counter_name(n), value, side, start, read_before_reset[n]));
        misses++;
      end
    end
    if ((on_tx ? tx_rst_n : rx_rst_n) !== 1'b0)
      fail($sformatf("bench: the %s reset ended before its counters were read", side));
    link_resets[on_tx]++;
    if (read_before_reset[on_tx ? TX_FRAMES : RX_FRAMES] != 0)
      link_resets_counted[on_tx]++;
    if (misses > 0)
      link_resets_missed[on_tx]++;
  endtask

  // Each round holds an rx reset late in an odd frame, so the frame before it has been counted, and
  // then a tx reset early in the next frame. The hand-over cannot be seen at the ports, but the
  // snapshot loop restarts at each release. So every reset ends at a fixed line, and its start moves
  // away from the last release of its domain by less than a hand-over in each round.
  task automatic run_link_reset();
    bring_up();
    for (int r = 0; r < LINK_ROUNDS; r++)
      schedule_rx_reset(2 * r + 1, RX_RESET_LINE + RX_RESET_STEP * r);
    play();

    // A counter read takes three hclk cycles, or six lines
    for (int r = 0; r < LINK_ROUNDS; r++) begin
      wait_line(case_frame_line[2 * r + 1] + RX_RESET_LINE + RX_RESET_STEP * r - 180);
      read_before_link_reset(1'b0);
      wait (rx_rst_n == 1'b0);
      compare_in_link_reset(1'b0);

      wait_line(case_frame_line[2 * r + 2] + TX_RESET_LINE - 60);
      read_before_link_reset(1'b1);
      wait_line(case_frame_line[2 * r + 2] + TX_RESET_LINE);
      repeat (TX_RESET_STEP * r) @(posedge tx_clk);
      fork
        pulse_tx_reset(TX_RESET_CYCLES - TX_RESET_STEP * r);
        begin
          wait (tx_rst_n == 1'b0);
          compare_in_link_reset(1'b1);
        end
      join
    end

    wait (west_done);
    drain();

    // The read bound lets a shadow lag, so a frame counter may still read 0 before some resets
    for (int side = 0; side < 2; side++)
      if (link_resets_counted[side] == 0)
        fail($sformatf("bench: no %s reset began with its frame counter above 0", side ? "tx" : "rx"));
    $display("link_reset: %0d rx and %0d tx resets (%0d and %0d after a counted frame), %0d reads compared, %0d rx and %0d tx resets with a read below the one before",
             link_resets[0], link_resets[1], link_resets_counted[0], link_resets_counted[1], link_reads,
             link_resets_missed[0], link_resets_missed[1]);
  endtask

  // MAIN
  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("ERROR watchdog after %0.0f ns in run %s", watchdog_ns, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    real ppm;
    real h_ppm;
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    void'($value$plusargs("period_ns=%f", rx_period));
    idle_pattern = idle_cell();
    for (int t = 0; t < 6; t++) begin
      east_next[t] = 0;
      east_tunnel_count[t] = 0;
    end
    for (int k = 0; k < MAX_FRAMES; k++) begin
      frame_taken[k] = 1'b0;
      frame_required[k] = 1'b0;
    end
    tx_live_before[0] = 1'b0;
    tx_live_before[1] = 1'b0;
    bc_in_before[0] = '0;
    bc_in_before[1] = '0;
    east_state[0] = 3'd0;
    east_state[1] = 3'd0;
    expect_nothing();
    ctrl_reset_mark = 0;
    mark_ctrl(CTRL_RESET[8:0], 1.0e12);

    // Case and tx_clk offset in ppm
    ppm = 0.0;
    h_ppm = 0.0;
    strict = 1'b1;
    case (test_name)
      "workload": begin case_name = "workload"; ppm = 200.0; end
      "noise": begin case_name = "noise"; ppm = -200.0; end
      "rs_errors": begin case_name = "rs_errors"; ppm = 100.0; end
      "strobe": begin case_name = "strobe"; ppm = 150.0; end
      "cells": begin case_name = "cells"; ppm = -100.0; end
      "overflow": begin case_name = "overflow"; ppm = 0.0; end
      "rx_reset": begin case_name = "workload"; ppm = -150.0; strict = 1'b0; end
      "tx_reset": begin case_name = "workload"; ppm = -200.0; strict = 1'b0; end
      "h_reset": begin case_name = "workload"; ppm = 200.0; strict = 1'b0; end
      "ahb": begin case_name = "cells"; ppm = 50.0; end
      "handover": begin case_name = "workload"; ppm = 400.0; h_ppm = -400.0; strict = 1'b0; end
      "link_reset": begin case_name = "workload"; ppm = 0.0; h_ppm = 400.0; strict = 1'b0; end
      default: fail({"unknown test ", test_name});
    endcase
    tx_period = rx_period * (1.0 + ppm * 1.0e-6);
    h_period = h_period * (1.0 + h_ppm * 1.0e-6);
    settings_ready = 1'b1;
    $display("run %s: rx_clk %0.4f ns, tx_clk %0.4f ns, hclk %0.3f ns", test_name, rx_period, tx_period, h_period);

    load_case();
    watchdog_ns = (rx_line_count + 16 * FRAME_CYCLES) * rx_period + 400000.0;
    start_up();

    case (test_name)
      "workload": run_workload();
      "noise": begin
        bring_up();
        run_plain();
        expect_case(6, 0, 0, 0, 0, 0, 0, 0);
        check_counters("noise");
      end
      "rs_errors": run_rs_errors();
      "strobe": run_strobe();
      "cells": run_cells();
      "overflow": run_overflow();
      "rx_reset": run_rx_reset();
      "tx_reset": run_tx_reset();
      "h_reset": run_h_reset();
      "ahb": run_ahb();
      "handover": run_handover();
      "link_reset": run_link_reset();
      default: ;
    endcase

    judge_cells();

    // The back-channel's short tx resets come after the tx reset run's cells are judged, since
    // they cut cells on the way east
    if (test_name == "tx_reset")
      run_backchannel();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

endmodule
