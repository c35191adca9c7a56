yosys -import

set stdcell_lib $::env(KIT_LIB_SLOW)
set out $::env(FLOW_DIR)

# ORDER
# splitnets adds the new wires in the order of their old wires' memory addresses, which differ from
# run to run, and every later pass, ABC among them, follows that order. Each splitnets is therefore
# followed by a round trip through RTLIL with every module's wires and cells sorted by name, so that
# two runs on the same inputs write the same netlist.
proc sorted_splitnets {out} {
  splitnets
  write_rtlil $out/1_synth_split.il
  exec python3 flow/scripts/sort_rtlil.py $out/1_synth_split.il
  design -reset
  read_rtlil $out/1_synth_split.il
  file delete $out/1_synth_split.il
}

# LIBRARIES
read_liberty -lib $stdcell_lib
foreach lib $::env(SRAM_LIB_SLOW) {
  read_liberty -lib $lib
}

# ELABORATION
# read_slang elaborates at read time, so the survivor depth goes in as a top parameter here and not by chparam.
# Arrays stay registers, because every memory is an SRAM behind kr_sram_2p and register banks with a
# clock gate per word would otherwise become memories with several write clocks, which Yosys can't map.
set parameters [list -G SURVIVOR_DEPTH=$::env(SURVIVOR_DEPTH)]
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -G $setting
}
read_slang --top $::env(TOP) --threads 1 --ignore-assertions --no-implicit-memories --keep-hierarchy \
  {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# GENERIC SYNTHESIS
# The decoders and the cell queues stay modules until mapping is done, so that every one of their cells
# carries the instance's name into the flat netlist, where the placement fences find it. Flattened early,
# the six queues' equal write-data registers were merged into one set that drove all six SRAMs.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -flatten -top $::env(TOP) -run :fine
chformal -remove
delete {t:$print}
synth -top $::env(TOP) -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# REGISTER NAMES
# Each flop is named after the bit it drives, so that the SDC, equivalence and scan can find it.
sorted_splitnets $out
yosys rename -wire {t:$_*DFF*_}
opt_clean -purge

# MAPPING
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $channel "set_load $::env(SYNTH_ABC_LOAD)"
close $channel
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $stdcell_lib {*}$dont_use -constr $constraints -D $::env(SYNTH_ABC_DELAY_PS)

# FLAT NETLIST
opt_clean -purge
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
sorted_splitnets $out
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge

# REPORTS
tee -o $out/1_synth_check.txt check -assert -mapped
tee -o $out/1_synth_stat.txt stat -liberty $stdcell_lib

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> number
  return $number
}
set all_cells [count {t:*}]
set macros [count {t:RM_IHPSG13_*}]
set buffers [count {t:sg13g2_buf_*}]
set ties [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count {t:sg13g2_dfrbp* t:sg13g2_dfrbpq* t:sg13g2_sdf*}]
set gates [count {t:sg13g2_slgcp_1}]
set channel [open $out/1_synth_cells.txt w]
puts $channel "cells $all_cells"
puts $channel "cells_without_buffers_and_ties [expr {$all_cells - $buffers - $ties}]"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "flops $flops"
puts $channel "clock_gates $gates"
puts $channel "macros $macros"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
