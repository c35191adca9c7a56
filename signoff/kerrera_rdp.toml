include = ["signoff/kerrera_rdp.limits.toml", "signoff/kerrera_rdp.power.toml"]
design = "design.json"

# Revision A is the base layout in base with change CR-1 made in metal alone in flow, whose
# synthesized netlist is that of the changed RTL. A trial layout is judged with -D flow=build/FOLDER.
[vars]
base = "build/flow"
flow = "build/metal"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# CHANGE CR-1
# The change is made on the base's spare cells in metal: no cell is added, removed, moved or resized,
# and only the patch's nets are routed again, on Metal1 to Metal4. The listed layers stay as the base
# has them, with every base layer.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1"]
reason = "change CR-1 is a metal-only ECO on the base's spare cells, routed on Metal1 to Metal4; one patch net, u_ahb_regs.ctrl[6], loses its Via4 and Metal5 shapes because two of its loads move to the patch's inverter"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL declares scan_in unused and scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_ahb_regs.u_rx_counters.u_send.req_n", "u_ahb_regs.u_rx_ctrl_send.req_n", "u_ahb_regs.u_rx_ctrl_take.ack",
  "u_ahb_regs.u_rx_shadows.u_take.ack", "u_ahb_regs.u_tx_counters.u_send.req_n", "u_ahb_regs.u_tx_ctrl_send.req_n",
  "u_ahb_regs.u_tx_ctrl_take.ack", "u_ahb_regs.u_tx_shadows.u_take.ack",
]
reason = "request and acknowledge levels of the register block's four-phase handshakes, each through kr_sync2"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_queue_*.ack", "u_queue_*.flush", "u_queue_*.want",
  "u_queue_*.read_gray", "u_queue_*.write_gray", "u_queue_*.read_published*", "u_queue_*.write_published*",
]
reason = "cell queue pointers in Gray code that step one word a cycle, and the flush handshake levels, each through kr_sync2"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "tx_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_tx_reset_sync.stage1", "u_tx_reset_sync.stage2", "u_ahb_regs.u_link_reset_sync.stage1"]
reason = "link resets enter their own domain through kr_reset_sync, and STATUS samples the raw pins through kr_sync2 in hclk"

[[crossing]]
scheme = "qualified"
from = [
  "u_ahb_regs.u_rx_counters.u_send.data_out", "u_ahb_regs.u_tx_counters.u_send.data_out",
  "u_ahb_regs.u_rx_ctrl_send.data_out*", "u_ahb_regs.u_tx_ctrl_send.data_out*",
]
reason = "snapshot and control words are held by the sender from its load until the acknowledge returns, through a reset of the sending domain too, since the held word's clock gate opens on a load alone, and are taken only on the take pulse of the synchronised request"

# ALLOWED STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register block answers every transfer in one cycle without error, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[6]", "hwdata[7]", "hwdata[9]", "hwdata[10]",
  "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
  "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word-aligned, and no register has a writable bit at 6, 7 or above 8. HTRANS bit 0 only tells NONSEQ from SEQ, which the slave treats alike"

# FAULTS
# Each own check runs on a small good case from tests/cases and passes. The build copies the bad
# case over the good one, so the same command fails with the line given.
[[fault]]
name = "clock_skew_spread"
build = "cp tests/cases/clock_skew/clock_pins_spread.txt tests/cases/clock_skew/clock_pins.txt"
command = "python3 flow/checks/clock_skew.py tests/cases/clock_skew/clock_pins.txt"
says = "FAIL tests/cases/clock_skew/clock_pins.txt hclk"

[[fault]]
name = "hold_area_share"
build = "cp tests/cases/layout/layout_hold.txt tests/cases/layout/layout.txt"
command = "openroad -no_init -no_splash -exit -python tests/cases/layout/make_layout.py tests/cases/layout/layout.txt build/cases/hold_area/layout.odb && openroad -no_init -no_splash -exit -python flow/checks/hold_area.py build/cases/hold_area/layout.odb"
says = "FAIL hold buffers"

[[fault]]
name = "utilization_sparse"
build = "cp tests/cases/layout/layout_sparse.txt tests/cases/layout/layout.txt"
command = "openroad -no_init -no_splash -exit -python tests/cases/layout/make_layout.py tests/cases/layout/layout.txt build/cases/utilization/layout.odb && openroad -no_init -no_splash -exit -python flow/checks/utilization.py build/cases/utilization/layout.odb"
says = "FAIL utilization:"

[[fault]]
name = "utilization_outline"
build = "cp tests/cases/layout/layout_outline.txt tests/cases/layout/layout.txt"
command = "openroad -no_init -no_splash -exit -python tests/cases/layout/make_layout.py tests/cases/layout/layout.txt build/cases/utilization/layout.odb && openroad -no_init -no_splash -exit -python flow/checks/utilization.py build/cases/utilization/layout.odb"
says = "FAIL outline: die 3233.28 x 1629.18 um"

[[fault]]
name = "utilization_pin_side"
build = "cp tests/cases/layout/layout_pins.txt tests/cases/layout/layout.txt"
command = "openroad -no_init -no_splash -exit -python tests/cases/layout/make_layout.py tests/cases/layout/layout.txt build/cases/utilization/layout.odb && openroad -no_init -no_splash -exit -python flow/checks/utilization.py build/cases/utilization/layout.odb"
says = "FAIL pin sides: tx_valid"

[[fault]]
name = "floorplan_outline"
build = "cp tests/cases/layout/layout_outline.txt tests/cases/layout/layout.txt"
command = "openroad -no_init -no_splash -exit -python tests/cases/layout/make_layout.py tests/cases/layout/layout.txt build/cases/floorplan/layout.odb && openroad -no_init -no_splash -exit -python flow/checks/floorplan_check.py build/cases/floorplan/layout.odb"
says = "FAIL outline: die 3233.28 x 1629.18 um"

[[fault]]
name = "scan_shift_broken_chain"
build = "cp tests/cases/scan_shift/kerrera_rdp_broken.v tests/cases/scan_shift/kerrera_rdp.v"
command = "rm -rf build/cases/scan_shift && mkdir -p build/cases && cp -r tests/cases/scan_shift build/cases && KIT_LIB_SLOW=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram python3 flow/checks/scan_shift.py build/cases/scan_shift/kerrera_rdp.v build/cases/scan_shift/chains.txt"
says = "FAIL chain 2:"

[[fault]]
name = "reset_outputs_unreset_irq"
build = "cp tests/cases/reset_outputs/kerrera_rdp_unknown.v tests/cases/reset_outputs/kerrera_rdp.v"
command = "rm -rf build/cases/reset_outputs && mkdir -p build/cases && cp -r tests/cases/reset_outputs build/cases && KIT_LIB_SLOW=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram python3 flow/checks/reset_outputs.py build/cases/reset_outputs/kerrera_rdp.v"
says = "X at"

[[fault]]
name = "unloaded_cells_buffer"
build = "cp tests/cases/unloaded/outputs_unloaded.txt tests/cases/unloaded/outputs.txt"
command = "python3 flow/checks/unloaded_cells.py tests/cases/unloaded/outputs.txt"
says = "FAIL unloaded: load_slew11008 (sg13g2_buf_1) drives nothing on X"

[[fault]]
name = "spare_cells_untied"
build = "cp tests/cases/spare_cells/spares_untied.txt tests/cases/spare_cells/spares.txt"
command = "python3 flow/checks/spare_cells.py tests/cases/spare_cells/spares.txt"
says = "FAIL spare inputs: spare_001_nand2_1 B has no net"

[[fault]]
name = "unloaded_cells_spares"
build = "cp tests/cases/spare_cells/outputs_unloaded.txt tests/cases/spare_cells/outputs.txt"
command = "python3 flow/checks/unloaded_cells.py tests/cases/spare_cells/outputs.txt --spares tests/cases/spare_cells/unused.txt"
says = "FAIL unloaded: load_slew11008 (sg13g2_buf_1) drives nothing on X"

[[fault]]
name = "views_pg_vdd_on_vss"
build = "cp tests/cases/views/case_pg_vdd_on_vss.v tests/cases/views/case.pg.v"
command = "python3 flow/scripts/views_pg.py tests/cases/views/case.pg.v --logical tests/cases/views/case.v --top kr_views_case --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --work build/cases/views_pg"
says = "FAIL u_out (sg13g2_buf_1): VDD is on VSS"

[[fault]]
name = "antenna_strict_late_diode"
build = "cp tests/cases/antenna_strict/case_late_diode.txt tests/cases/antenna_strict/case.txt"
command = "rm -rf build/cases/antenna_strict && mkdir -p build/cases/antenna_strict && python3 tests/cases/antenna_strict/make_gds.py $(cat tests/cases/antenna_strict/case.txt) build/cases/antenna_strict/case.gds && python3 flow/checks/antenna_strict.py build/cases/antenna_strict/case.gds --top antenna_case --work build/cases/antenna_strict/work --threads 2"
says = "FAIL Ant.b_Metal1: 1 markers"
