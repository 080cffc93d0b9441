# Low-power derivative: back-end settings

source [file join [file dirname [info script]] compact_backend.tcl]

# After the hold cell recovery, the route stage mends slew and load at both corners: in run R20 the recovery merged
# an HB1xp67's net with two SRAM address pins behind it, 15.5 fF, which reached 0.344 ns at the slow corner against
# the limit of 0.32 ns
set hold_recovery_repair_design 1

# The route stage holds the port buffers through its repairs: in run R22 its setup repair took out the buffer of
# fab_in_last, which sign-off's port buffer check then failed
set keep_port_buffers 1
