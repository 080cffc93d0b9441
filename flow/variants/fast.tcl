# Fast grade: revision m1's function at 1.20 GHz, in the base's outline and pins, from a flow run of its own

# Core clock of every stage, synthesis included
set core_clock_target 833
set clock_periods_ps {833}

# The base's pins, each where the base's final DEF has it, so that the chip places either grade in one footprint
set pin_list [file join [file dirname [info script]] base_pins.txt]
