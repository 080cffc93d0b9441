# Compact derivative: back-end settings

# Port budgets count from the register at the mean arrival of the tree with its parasitics. Chosen before them, it
# lay 14 ps late at the fast corner (run R16), so the routed repair no longer needs 12 ps of hold in hand.
set port_reference_after_parasitics 1
set routed_hold_margin 8

# Hold repair on the clock tree's estimates, then on the routed wires, and no more than that margin kept: the
# global route's repair put 1,101 cells on endpoints under 5 ps when 7 failed, and two thirds of all hold cells
# met hold without them once routed (run R16)
set global_route_hold_repair 0
set hold_recovery_margin $routed_hold_margin
