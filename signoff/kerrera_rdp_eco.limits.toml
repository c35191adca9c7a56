# Revision B, the grade-1 stepping: the limits of revision A with a hold uncertainty of
# 0.06 ns on every clock and a maximum transition of 1.0 ns, on the same outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "hclk"
uncertainty_ns = [0.06, 0.5]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.331

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 8.331

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.666

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["rx_symbols", "rx_valid", "rx_frame"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["tx_symbols", "tx_valid", "tx_frame"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "bc_in_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "bc_out_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# THROUGHPUT
[[goal]]
figure = "bench_line_bits_per_cycle"
min = 12.0

# OUTLINE
# A 2:1 die whose core the standard cells at RTL freeze (1.141 mm2 after routing, without fill)
# and the eleven SRAMs (1.541 mm2) fill to 52%, with the core's margin inside the die.
[[goal]]
figure = "die_area_um2"
min = 5160000.0
max = 5300000.0
