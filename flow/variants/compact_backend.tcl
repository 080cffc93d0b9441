# Compact derivative: back-end settings

# Pick the port budgets' reference register with the parasitics loaded, and keep a smaller margin in the last hold
# repair, which had 12 ps to cover that register's offset. Run R15's hold cells by cause found the offset 14 ps at
# the fast corner, and 1,009 chains that met hold without their cells.
set port_reference_after_parasitics 1
set routed_hold_margin 8

# Take out the hold cells that the extracted routes leave with the routed hold margin in hand (run R15: 1,696 of
# 4,212 hold cells in the fast grade's netlist at this outline)
set hold_recovery_margin $routed_hold_margin
set global_route_hold_repair 0
