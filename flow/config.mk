# KIT
KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF = $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_LIB_SLOW = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIB_FAST = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_RC = $(KIT_DIR)/setRC.tcl
KIT_SITE = CoreSite

# PARASITICS
# Capacitance scale of each corner, as the sign-off's corner set gives it (maximum RC at the slow corner,
# minimum at the fast), for estimates and for the routed SPEFs.
RC_CAP_SCALE = slow:1.12 fast:0.88
# Clock wire resistance (kohm/um) and capacitance (pF/um) for estimates. On the layout of route-02 these
# put the estimated rx_clk arrivals within about 0.05 ns of the extracted ones, less a common 0.1 ns,
# where the platform's clock wire (2.49e-3, 1.45e-4) left the decoders' branches 0.4 ns late.
RC_CLOCK_WIRE = 0.9e-3 1.6e-4

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEF = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
# OpenROAD's antenna checker divides only the routed metal of a net by an SRAM pin's gate area and
# leaves out the macro's own metal behind the pin, which the LEF gives as ANTENNAPARTIALMETALAREA.
# The flow reads run-time copies whose gate areas allow for it (flow/scripts/sram_antenna_lef.py,
# record antenna-strict); GDS, views and sign-off read the kit's LEFs.
SRAM_LEF_FLOW = $(foreach macro,$(SRAM_MACROS),build/lef/$(macro).lef)
SRAM_LIB_SLOW = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIB_FAST = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# CONSTRAINTS
CONSTRAINTS_SDC = constraints/func.sdc
CONSTRAINTS_ASYNC_INPUTS = rx_rst_n tx_rst_n

# SYNTHESIS
SURVIVOR_DEPTH ?= 24
# The base layers keep the register values of release 1.1 (CTRL resets to 0x3F, ID reads 0x4B52_0100)
# and its register crossings, whose held words load during a reset of the sending domain. Change CR-1
# and the held-word mend are made on them in metal alone. Decimal, because the stamps quote the settings.
SYNTH_PARAMETERS ?= CTRL_RESET=63 ID_VALUE=1263665408 HELD_RESET_OPEN=1
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
SYNTH_KEEP_MODULES = kr_branch_metric* kr_viterbi* kr_cell_queue*
SYNTH_ABC_SCRIPT = flow/abc.script
# ABC sees no wire, flop or derate, so its target is the 8.08 ns budget less about 2 ns for those.
SYNTH_ABC_DELAY_PS = 6000
SYNTH_ABC_DRIVER = sg13g2_buf_4
SYNTH_ABC_LOAD = 6.0

# FLOORPLAN
FLOORPLAN_UTILIZATION = 0.52
FLOORPLAN_ASPECT = 2.0
# Scan flops, the clock tree and repair come after sizing, so the synthesized area is grown by this factor.
FLOORPLAN_CELL_GROWTH = 1.18
# At RTL freeze the core is sized from the standard-cell area after routing, without fill
# (1,140,868 um2 in signoff-02), in place of the grown netlist area.
FLOORPLAN_CELL_AREA = 1140868
FLOORPLAN_MARGIN = 10.08
FLOORPLAN_TX_CHANNEL = 250
FLOORPLAN_MIDDLE_GAP = 100
FLOORPLAN_MACRO_SPACING = 4.8
FLOORPLAN_MACRO_HALO = 40
FLOORPLAN_FENCE = u_branch_metric.* u_viterbi_*
FLOORPLAN_FENCE_DENSITY = 0.6
FLOORPLAN_FENCE_BAND = 60
FLOORPLAN_PIN_LAYER_SIDES = Metal3
FLOORPLAN_PIN_LAYER_NORTH = Metal4

# SCAN
SCAN_CHAINS = 8

# GRID
GRID_RAIL_WIDTH = 0.44
GRID_TOP_WIDTH = 6.0
GRID_TOP_PITCH = 151.2
GRID_STRAP_WIDTH = 2.0
GRID_STRAP_PITCH = 113.4
GRID_SRAM_STRAP_WIDTH = 2.0
GRID_SRAM_STRAP_PITCH = 30.24

# PLACEMENT
PLACE_DENSITY = 0.55
PLACE_PADDING = 1
PLACE_WIDE_FANOUT = 500
PLACE_TIMING_DRIVEN = 0
# Units placed north of the middle strip, in the tx channel. Nets of more loads than the fanout limit
# (resets, scan enable) do not decide a cell's side.
PLACE_NORTH_UNITS = u_ahb_regs u_rs_encoder u_interleaver u_trellis_encoder u_mapper u_backchannel_pipe u_queue_e1 u_tx_reset_sync
PLACE_PARTITION_FANOUT = 40
# The link-domain parts of the register block stay in their own domain's channel: the rx counters and
# control word go south with the rx tree, and the crossings to hclk take the wire.
PLACE_SOUTH_PARTS = u_ahb_regs.u_rx_counters.* u_ahb_regs.u_rx_ctrl_take.* u_ahb_regs.rx_ctrl_word*

# SPARE CELLS
# Clusters on a square grid over the rows, placed before global placement (flow/scripts/spares.tcl).
# At 180 um no row point lies further than 127 um from a grid point, which leaves room for half a
# cluster (about 9 um) inside the 150 um reach of every gate kind. One cluster in four also holds the
# flops, 360 um apart for a reach of 300 um.
SPARE_PITCH = 180
SPARE_FLOP_EVERY = 2
SPARE_GATE_REACH = 150
SPARE_FLOP_REACH = 300
SPARE_SAMPLE = 10
SPARE_GATES = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_a21oi_1 \
  sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_1
SPARE_FLOPS = sg13g2_sdfrbp_1 sg13g2_sdfbbp_1
SPARE_DIODE = sg13g2_antennanp
SPARE_TIE_LOW = sg13g2_tielo
SPARE_TIE_HIGH = sg13g2_tiehi
SPARE_TIE_FANOUT = 8
# The set flop's SET_B is held high, so that its reset, held low with every other input, wins cleanly.
SPARE_HIGH_PINS = SET_B

# REPAIR
REPAIR_SETUP_MARGIN = 0.0
REPAIR_HOLD = 0
REPAIR_HOLD_MARGIN = 0.03
REPAIR_SLEW_MARGIN = 20
REPAIR_CAP_MARGIN = 20
REPAIR_PATH_METRICS = u_viterbi_*.path_metric*
# Setup uncertainty at the path-metric registers while the tree and global route are repaired: the
# clock's 0.25 ns and 0.2 ns for the routed clock, which reached them 0.44 ns earlier than estimated
# in route-02 while the branch metric unit's registers came 0.28 ns earlier.
REPAIR_PATH_METRIC_UNCERTAINTY = 0.45
