# Low-power derivative: the compact derivative's outline, pins and settings

source [file join [file dirname [info script]] compact.tcl]

# Revision tie pairs: each pair is found again on the legal sites and held at once, with a search that reaches 200
# sites and 40 rows. With the base's reach of 40 sites and 8 rows no free pair was found beside the used tie of bit 4.
set hold_tie_pairs 1
set tie_pair_reach {200 40}
