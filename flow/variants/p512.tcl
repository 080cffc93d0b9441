# Revision p512: revision wd's function for 512 signal words, in an outline of its own

# Core clock, die aspect, tie pairs and synthesis clock gates of the low-power derivative
source [file join [file dirname [info script]] lp.tcl]

# Half-depth SRAMs: 64x64 shadow and RX banks, 32x46 change FIFOs, 128x64 slot tables
set macro_names {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/ $name .lef }]

# A 2:1 die of 200.34 x 100.17 um (20,068 um2) around a core of 355 rows, with the base's margins. The north macro
# row sets the width; the cells and macros fill about 64% of the core.
set core_width 196.02
set core_height 95.85
set target_utilization 0.64

# The north row laid from the west: the TX slot table one channel in from the core edge, then the west group, so
# that the APB gap stands 4.87 um east of the die's middle
set apb_gap_centre 105.04

# The base's pins in the base's order on each edge, mapped onto this die
set pin_list [file join [file dirname [info script]] p512_pins.txt]

# Power grid: M7 straps at half the compact derivative's pitch, because a change FIFO draws 42 uA/um2, 2.3 times
# the densest SRAM of the other revisions (the drop at a FIFO is derived in the plan)
set m7_strap_pitch 5.4
