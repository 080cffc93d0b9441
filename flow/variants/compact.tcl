# Compact derivative: the fast grade at 80% of the base's die area

# Core clock and every setting of the fast grade
source [file join [file dirname [info script]] fast.tcl]

# A 2:1 die of 217.62 x 108.81 um (23,679 um2) around a core of 387 rows, with the base's margins
set core_width 213.30
set core_height 104.49
set target_utilization 0.69
set outline_aspect_of die

# The north row laid from the west: the TX slot table one channel in from the core edge, then the west group, so
# that the APB gap stands 9.9 um east of the die's middle
set apb_gap_centre 118.72

# The base's pins in the base's order on each edge, mapped onto this die
set pin_list [file join [file dirname [info script]] compact_pins.txt]

# Placement density: the cells fill 60.6% of the free core here (the placer's GPL-0019), and the base's 0.62 left an
# overflow of 0.10 with cells on the TX slot table
set place_density 0.70
