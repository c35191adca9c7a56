// Link repeater datapath: west decoder, tunnel queues, east encoder and the back-channel stages.
module kerrera_rdp #(
  parameter int SURVIVOR_DEPTH = 24,
  // Reset value of CTRL and the value that ID reads (change CR-1: TX_HOLD set from reset, and
  // the ID's low byte counts metal revisions). The base layers were built with 32'h0000_003F
  // and 32'h4B52_0100.
  parameter logic [31:0] CTRL_RESET = 32'h0000_013F,
  parameter logic [31:0] ID_VALUE = 32'h4B52_0101,
  // 1 builds the base layers' register crossings, whose held words load during a reset of the
  // sending domain; the design's value is 0 (kr_regs_send)
  parameter bit HELD_RESET_OPEN = 1'b0
) (
  // WEST PORT
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [31:0]  rx_symbols,
  input  logic         rx_valid,
  input  logic         rx_frame,
  output logic [127:0] bc_out_data,
  output logic         bc_out_valid,
  output logic         bc_out_last,

  // EAST PORT
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [15:0]  tx_symbols,
  output logic         tx_valid,
  output logic         tx_frame,
  input  logic [127:0] bc_in_data,
  input  logic         bc_in_valid,
  input  logic         bc_in_last,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched in the flow, which drives these outputs
  assign scan_out = '0;

  // RESETS
  logic rx_rst_n_sync;
  logic tx_rst_n_sync;

  // An asynchronous assertion could change a queue SRAM's write address bits at different
  // times while its write enable is high, so the rx domain enters reset on an rx_clk edge
  kr_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n_sync)
  );

  kr_reset_sync u_tx_reset_sync (
    .clk(tx_clk),
    .rst_n_in(tx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(tx_rst_n_sync)
  );

  // REGISTERS
  logic [26:0] rx_count_inc;
  logic [7:0]  tx_count_inc;
  logic [31:0] rx_ctrl;
  logic [31:0] tx_ctrl;

  kr_ahb_regs #(
    .CTRL_RESET(CTRL_RESET),
    .ID_VALUE(ID_VALUE),
    .HELD_RESET_OPEN(HELD_RESET_OPEN)
  ) u_ahb_regs (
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
    .rx_rst_n(rx_rst_n_sync),
    .rx_reset_pin_n(rx_rst_n),
    .rx_count_inc(rx_count_inc),
    .rx_ctrl(rx_ctrl),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .tx_reset_pin_n(tx_rst_n),
    .tx_count_inc(tx_count_inc),
    .tx_ctrl(tx_ctrl),
    .scan_en(scan_en)
  );

  // BRANCH METRICS
  logic         bm_step_valid;
  logic         bm_next_frame_start;
  logic         bm_frame_start;
  logic         bm_frame_end;
  logic         bm_frame_abort;
  logic [159:0] bm_pair_sum_a;
  logic [159:0] bm_pair_sum_b;
  logic [15:0]  bm_uncoded_a;
  logic [15:0]  bm_uncoded_b;

  kr_branch_metric u_branch_metric (
    .rx_clk(rx_clk),
    .rst_n(rx_rst_n_sync),
    .rx_symbols(rx_symbols),
    .rx_valid(rx_valid),
    .rx_frame(rx_frame),
    .bm_step_valid(bm_step_valid),
    .bm_next_frame_start(bm_next_frame_start),
    .bm_frame_start(bm_frame_start),
    .bm_frame_end(bm_frame_end),
    .bm_frame_abort(bm_frame_abort),
    .bm_pair_sum_a(bm_pair_sum_a),
    .bm_pair_sum_b(bm_pair_sum_b),
    .bm_uncoded_a(bm_uncoded_a),
    .bm_uncoded_b(bm_uncoded_b)
  );

  // DECODERS
  logic       dec_valid;
  logic       dec_first;
  logic       dec_last;
  logic       frame_aborted;
  logic [5:0] dec_bits_a;
  logic [5:0] dec_bits_b;
  logic [11:0] dec_data;

  kr_viterbi #(
    .SURVIVOR_DEPTH(SURVIVOR_DEPTH)
  ) u_viterbi_a (
    .rx_clk(rx_clk),
    .rst_n(rx_rst_n_sync),
    .scan_en(scan_en),
    .step_valid(bm_step_valid),
    .next_frame_start(bm_next_frame_start),
    .frame_start(bm_frame_start),
    .frame_end(bm_frame_end),
    .frame_abort(bm_frame_abort),
    .pair_sum(bm_pair_sum_a),
    .uncoded(bm_uncoded_a),
    .dec_valid(dec_valid),
    .dec_bits(dec_bits_a),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .frame_aborted(frame_aborted)
  );

  // Stream B runs in lock step with stream A, so only its data is used
  kr_viterbi #(
    .SURVIVOR_DEPTH(SURVIVOR_DEPTH)
  ) u_viterbi_b (
    .rx_clk(rx_clk),
    .rst_n(rx_rst_n_sync),
    .scan_en(scan_en),
    .step_valid(bm_step_valid),
    .next_frame_start(bm_next_frame_start),
    .frame_start(bm_frame_start),
    .frame_end(bm_frame_end),
    .frame_abort(bm_frame_abort),
    .pair_sum(bm_pair_sum_b),
    .uncoded(bm_uncoded_b),
    .dec_valid(),
    .dec_bits(dec_bits_b),
    .dec_first(),
    .dec_last(),
    .frame_aborted()
  );

  // Symbol order 0 to 3: A step 1, B step 1, A step 2, B step 2
  assign dec_data = {dec_bits_b[5:3], dec_bits_a[5:3], dec_bits_b[2:0], dec_bits_a[2:0]};

  // DEINTERLEAVER
  logic        dint_valid;
  logic [15:0] dint_data;
  logic        dint_cw_first;
  logic        dint_frame_first;
  logic        frame_done;

  kr_deinterleaver u_deinterleaver (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_cw_first(dint_cw_first),
    .dint_frame_first(dint_frame_first),
    .frame_done(frame_done)
  );

  // RS DECODER
  logic        rsd_valid;
  logic [15:0] rsd_data;
  logic        rsd_lane0_valid;
  logic        rsd_fail;
  logic        rsd_frame_first;
  logic        cw_corrected;
  logic        cw_failed;

  kr_rs_decoder u_rs_decoder (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .scan_en(scan_en),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_cw_first(dint_cw_first),
    .dint_frame_first(dint_frame_first),
    .rsd_valid(rsd_valid),
    .rsd_data(rsd_data),
    .rsd_lane0_valid(rsd_lane0_valid),
    .rsd_fail(rsd_fail),
    .rsd_frame_first(rsd_frame_first),
    .cw_corrected(cw_corrected),
    .cw_failed(cw_failed)
  );

  // TUNNEL DEMULTIPLEXER
  logic [5:0]  wr_valid;
  logic        wr_first;
  logic        wr_last;
  logic [5:0]  wr_drop;
  logic [31:0] wr_data;
  logic [5:0]  wr_room;
  logic [5:0]  wr_flush;
  logic [5:0]  wr_open;

  kr_tunnel_demux u_tunnel_demux (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .rsd_valid(rsd_valid),
    .rsd_data(rsd_data),
    .rsd_lane0_valid(rsd_lane0_valid),
    .rsd_fail(rsd_fail),
    .rsd_frame_first(rsd_frame_first),
    .tunnel_enable(rx_ctrl[5:0]),
    .wr_valid(wr_valid),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop),
    .wr_data(wr_data),
    .wr_room(wr_room),
    .wr_flush(wr_flush),
    .wr_open(wr_open),
    .rx_count_inc(rx_count_inc[26:4])
  );

  assign rx_count_inc[0] = frame_done;
  assign rx_count_inc[1] = frame_aborted;
  assign rx_count_inc[2] = cw_corrected;
  assign rx_count_inc[3] = cw_failed;

  // QUEUES
  logic [5:0]   rd_cell_avail;
  logic [5:0]   rd_req;
  logic [191:0] rd_data;
  logic [5:0]   rd_data_valid;

  kr_cell_queue #(.WORDS(512)) u_queue_v0 (
    .scan_en(scan_en),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .wr_valid(wr_valid[0]),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop[0]),
    .wr_data(wr_data),
    .wr_room(wr_room[0]),
    .wr_flush(wr_flush[0]),
    .wr_open(wr_open[0]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .rd_cell_avail(rd_cell_avail[0]),
    .rd_req(rd_req[0]),
    .rd_data(rd_data[31:0]),
    .rd_data_valid(rd_data_valid[0])
  );

  kr_cell_queue #(.WORDS(512)) u_queue_v1 (
    .scan_en(scan_en),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .wr_valid(wr_valid[1]),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop[1]),
    .wr_data(wr_data),
    .wr_room(wr_room[1]),
    .wr_flush(wr_flush[1]),
    .wr_open(wr_open[1]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .rd_cell_avail(rd_cell_avail[1]),
    .rd_req(rd_req[1]),
    .rd_data(rd_data[63:32]),
    .rd_data_valid(rd_data_valid[1])
  );

  kr_cell_queue #(.WORDS(512)) u_queue_v2 (
    .scan_en(scan_en),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .wr_valid(wr_valid[2]),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop[2]),
    .wr_data(wr_data),
    .wr_room(wr_room[2]),
    .wr_flush(wr_flush[2]),
    .wr_open(wr_open[2]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .rd_cell_avail(rd_cell_avail[2]),
    .rd_req(rd_req[2]),
    .rd_data(rd_data[95:64]),
    .rd_data_valid(rd_data_valid[2])
  );

  kr_cell_queue #(.WORDS(512)) u_queue_e0 (
    .scan_en(scan_en),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .wr_valid(wr_valid[3]),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop[3]),
    .wr_data(wr_data),
    .wr_room(wr_room[3]),
    .wr_flush(wr_flush[3]),
    .wr_open(wr_open[3]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .rd_cell_avail(rd_cell_avail[3]),
    .rd_req(rd_req[3]),
    .rd_data(rd_data[127:96]),
    .rd_data_valid(rd_data_valid[3])
  );

  kr_cell_queue #(.WORDS(512)) u_queue_e1 (
    .scan_en(scan_en),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .wr_valid(wr_valid[4]),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop[4]),
    .wr_data(wr_data),
    .wr_room(wr_room[4]),
    .wr_flush(wr_flush[4]),
    .wr_open(wr_open[4]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .rd_cell_avail(rd_cell_avail[4]),
    .rd_req(rd_req[4]),
    .rd_data(rd_data[159:128]),
    .rd_data_valid(rd_data_valid[4])
  );

  kr_cell_queue #(.WORDS(256)) u_queue_c (
    .scan_en(scan_en),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_sync),
    .wr_valid(wr_valid[5]),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_drop(wr_drop[5]),
    .wr_data(wr_data),
    .wr_room(wr_room[5]),
    .wr_flush(wr_flush[5]),
    .wr_open(wr_open[5]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n_sync),
    .rd_cell_avail(rd_cell_avail[5]),
    .rd_req(rd_req[5]),
    .rd_data(rd_data[191:160]),
    .rd_data_valid(rd_data_valid[5])
  );

  // SCHEDULER
  logic        sch_valid;
  logic [15:0] sch_data;
  logic        sch_cw_first;
  logic        sch_frame_first;
  logic        enc_ready;
  logic [6:0]  cell_count_inc;

  kr_scheduler u_scheduler (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .scan_en(scan_en),
    .tx_hold(tx_ctrl[8]),
    .rd_cell_avail(rd_cell_avail),
    .rd_req(rd_req),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .sch_valid(sch_valid),
    .sch_data(sch_data),
    .sch_cw_first(sch_cw_first),
    .sch_frame_first(sch_frame_first),
    .enc_ready(enc_ready),
    .cell_count_inc(cell_count_inc)
  );

  // RS ENCODER
  logic        ilv_frame_ready;
  logic        enc_valid;
  logic [15:0] enc_data;
  logic        enc_cw_first;
  logic        enc_frame_first;

  kr_rs_encoder u_rs_encoder (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .scan_en(scan_en),
    .sch_valid(sch_valid),
    .sch_data(sch_data),
    .sch_cw_first(sch_cw_first),
    .sch_frame_first(sch_frame_first),
    .enc_ready(enc_ready),
    .ilv_frame_ready(ilv_frame_ready),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .enc_cw_first(enc_cw_first),
    .enc_frame_first(enc_frame_first)
  );

  // INTERLEAVER
  logic        ilv_valid;
  logic        ilv_first;
  logic        ilv_tail;
  logic [11:0] ilv_bits;

  kr_interleaver u_interleaver (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .scan_en(scan_en),
    .enc_valid(enc_valid),
    .enc_data(enc_data),
    .enc_cw_first(enc_cw_first),
    .enc_frame_first(enc_frame_first),
    .ilv_frame_ready(ilv_frame_ready),
    .ilv_valid(ilv_valid),
    .ilv_first(ilv_first),
    .ilv_tail(ilv_tail),
    .ilv_bits(ilv_bits)
  );

  // TRELLIS ENCODER AND MAPPER
  logic       tcm_valid;
  logic       tcm_first;
  logic [7:0] tcm_coded;
  logic [7:0] tcm_uncoded;
  logic       frame_count_inc;

  kr_trellis_encoder u_trellis_encoder (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .ilv_valid(ilv_valid),
    .ilv_first(ilv_first),
    .ilv_tail(ilv_tail),
    .ilv_bits(ilv_bits),
    .tcm_valid(tcm_valid),
    .tcm_first(tcm_first),
    .tcm_coded(tcm_coded),
    .tcm_uncoded(tcm_uncoded)
  );

  kr_mapper u_mapper (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .tcm_valid(tcm_valid),
    .tcm_first(tcm_first),
    .tcm_coded(tcm_coded),
    .tcm_uncoded(tcm_uncoded),
    .tx_symbols(tx_symbols),
    .tx_valid(tx_valid),
    .tx_frame(tx_frame),
    .frame_count_inc(frame_count_inc)
  );

  assign tx_count_inc = {cell_count_inc, frame_count_inc};

  // BACK-CHANNEL BUS
  kr_backchannel_pipe u_backchannel_pipe (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .bc_in_data(bc_in_data),
    .bc_in_valid(bc_in_valid),
    .bc_in_last(bc_in_last),
    .bc_out_data(bc_out_data),
    .bc_out_valid(bc_out_valid),
    .bc_out_last(bc_out_last)
  );

endmodule
