# CONSTRAINTS
REVB_SDC_FUNC = eco/func.sdc
REVB_SDC_SHIFT = eco/shift.sdc

# ECO LIMITS
# Cells added or resized in all, antenna diodes included, and the part of it kept for the diodes
# that the rerouted nets may need.
REVB_CHANGE_LIMIT = 1500
REVB_DIODE_RESERVE = 150

# REPAIR
# The buffer put beside the driver of a net over the slew limit, and the hold slack (ns) under which
# a load of such a net gets a delay cell too. The hold margin covers the wire of the repaired nets,
# and a miss that the hold repair leaves gets a delay cell where the setup slack (ns) has the room.
# The setup repair only sizes cells and swaps pins.
REVB_SLEW_BUFFER = sg13g2_buf_4
# Nets with a pin over this transition (ns) at the start get the slew buffer too, as their rerouted
# neighbours add coupling (0.79 to 0.98 ns at the start for the 42 pins that went over in revb-02).
REVB_SLEW_TARGET = 0.75
REVB_SLEW_HOLD_ROOM = 0.3
REVB_HOLD_MARGIN = 0.02
REVB_HOLD_CELL = sg13g2_dlygate4sd3_1
REVB_HOLD_SETUP_ROOM = 1.5
REVB_SETUP_MARGIN = 0.03
REVB_THREADS ?= 4

# PLACEMENT
# Largest move in x and in y (um) of a cell beside a resized one. One row is 3.78 um, so the
# Euclidean move stays under the 10 um that the ECO may displace other cells.
REVB_NEIGHBOUR_MOVE = 7

# ROUTING
REVB_ANTENNA_ROUNDS = 3
