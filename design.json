{
  "top": "kerrera_rdp",
  "files": [
    "rtl/kr_sram_2p.sv",
    "rtl/kr_clock_gate.sv",
    "rtl/kr_sync2.sv",
    "rtl/kr_reset_sync.sv",
    "rtl/kr_gf_multiply.sv",
    "rtl/kr_gf_scale.sv",
    "rtl/kr_gf_inverse.sv",
    "rtl/kr_branch_metric.sv",
    "rtl/kr_viterbi.sv",
    "rtl/kr_deinterleaver.sv",
    "rtl/kr_rs_syndrome.sv",
    "rtl/kr_rs_key_equation.sv",
    "rtl/kr_rs_chien.sv",
    "rtl/kr_rs_decoder.sv",
    "rtl/kr_tunnel_demux.sv",
    "rtl/kr_cell_queue.sv",
    "rtl/kr_scheduler.sv",
    "rtl/kr_rs_encoder.sv",
    "rtl/kr_interleaver.sv",
    "rtl/kr_trellis_encoder.sv",
    "rtl/kr_mapper.sv",
    "rtl/kr_regs_counters.sv",
    "rtl/kr_regs_send.sv",
    "rtl/kr_regs_shadows.sv",
    "rtl/kr_regs_take.sv",
    "rtl/kr_ahb_regs.sv",
    "rtl/kr_backchannel_pipe.sv",
    "rtl/kerrera_rdp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "rx_clk", "period_ns": 8.331, "target_ns": 8.331},
    {"port": "tx_clk", "period_ns": 8.331, "target_ns": 8.331},
    {"port": "hclk", "period_ns": 16.666, "target_ns": 16.666}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kerrera_rdp_tb",
    "files": ["tb/kr_tb_line.sv", "tb/kerrera_rdp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=noise",
      "+test=rs_errors",
      "+test=strobe",
      "+test=cells",
      "+test=overflow",
      "+test=rx_reset",
      "+test=tx_reset",
      "+test=h_reset",
      "+test=ahb",
      "+test=handover +seed=1",
      "+test=link_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frame.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
