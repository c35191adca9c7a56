include = ["signoff/kerrera_rdp_eco.limits.toml", "signoff/kerrera_rdp.power.toml"]
design = "design.json"

# Revision A's routed layout is the start, revision B's ECO the result. Both folders can be
# given with -D reva=build/FOLDER and -D revb=build/FOLDER, and -D sdc=constraints judges a
# layout against revision A's constraints.
[vars]
reva = "build/metal"
revb = "build/revb"
sdc = "eco"

# The ECO changes no logic, so the final netlist is compared with revision A's synthesized one, that of
# the RTL with change CR-1.
[files]
synth = "$reva/1_synth.v"
odb = "$revb/final.odb"
gds = "$revb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["$sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc/shift.sdc"]

# FROZEN DESIGN
[frozen]
start = "$reva/final.odb"
keep = ["clock_tree", "pins", "outline", "logic"]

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
# The ECO's own checks on the small cases of tests/cases/revb, whose good result passes. The build
# copies a bad listing over that result, or changes revision B's SDC, so the same command fails
# with the line given. The checks that revision B shares with revision A have their faults in
# signoff/kerrera_rdp.toml.
[[fault]]
name = "revb_changes_too_many"
build = "cp tests/cases/revb/too_many_changes_cells.txt tests/cases/revb/final_cells.txt"
command = "python3 flow/checks/revb_changes.py tests/cases/revb/start_cells.txt tests/cases/revb/final_cells.txt"
says = "FAIL changes: 1501 cells added"

[[fault]]
name = "revb_changes_moved_cell"
build = "cp tests/cases/revb/moved_cell_cells.txt tests/cases/revb/final_cells.txt"
command = "python3 flow/checks/revb_changes.py tests/cases/revb/start_cells.txt tests/cases/revb/final_cells.txt"
says = "FAIL displacement:"

[[fault]]
name = "revb_changes_resized_register"
build = "cp tests/cases/revb/resized_register_cells.txt tests/cases/revb/final_cells.txt"
command = "python3 flow/checks/revb_changes.py tests/cases/revb/start_cells.txt tests/cases/revb/final_cells.txt"
says = "FAIL frozen register:"

[[fault]]
name = "revb_changes_moved_sram"
build = "cp tests/cases/revb/moved_sram_cells.txt tests/cases/revb/final_cells.txt"
command = "python3 flow/checks/revb_changes.py tests/cases/revb/start_cells.txt tests/cases/revb/final_cells.txt"
says = "FAIL frozen sram:"

[[fault]]
name = "revb_changes_added_clock_buffer"
build = "cp tests/cases/revb/added_clock_buffer_cells.txt tests/cases/revb/final_cells.txt"
command = "python3 flow/checks/revb_changes.py tests/cases/revb/start_cells.txt tests/cases/revb/final_cells.txt"
says = "FAIL frozen clock:"

[[fault]]
name = "revb_sdc_hold"
build = "sed -i 's/-hold 0.06/-hold 0.05/' eco/shift.sdc"
command = "python3 flow/checks/revb_sdc.py eco/func.sdc constraints/func.sdc eco/shift.sdc constraints/shift.sdc"
says = "FAIL eco/shift.sdc rx_clk hold uncertainty"

[[fault]]
name = "revb_sdc_transition"
build = "sed -i 's/set_max_transition 1.0/set_max_transition 1.2/' eco/func.sdc"
command = "python3 flow/checks/revb_sdc.py eco/func.sdc constraints/func.sdc eco/shift.sdc constraints/shift.sdc"
says = "FAIL eco/func.sdc max transition"

[[fault]]
name = "revb_sdc_load"
build = "echo 'set_load 0.02 [all_outputs]' >> eco/func.sdc"
command = "python3 flow/checks/revb_sdc.py eco/func.sdc constraints/func.sdc eco/shift.sdc constraints/shift.sdc"
says = "FAIL eco/func.sdc as constraints/func.sdc otherwise"

[[fault]]
name = "antenna_strict_late_diode"
build = "cp tests/cases/antenna_strict/case_late_diode.txt tests/cases/antenna_strict/case.txt"
command = "rm -rf build/cases/antenna_strict && mkdir -p build/cases/antenna_strict && python3 tests/cases/antenna_strict/make_gds.py $(cat tests/cases/antenna_strict/case.txt) build/cases/antenna_strict/case.gds && python3 flow/checks/antenna_strict.py build/cases/antenna_strict/case.gds --top antenna_case --work build/cases/antenna_strict/work --threads 2"
says = "FAIL Ant.b_Metal1: 1 markers"
