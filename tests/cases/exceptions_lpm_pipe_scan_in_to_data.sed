# scan_in[0] drives the D pin of bist_level's flop, so scan_in reaches a next state outside shift.
# expect: scan_in_cone_tm0 bist_level$_SDFF_PN0_
/ \\bist_level\$_SDFF_PN0_ /,/;/s/\.D([^)]*)/.D(scan_in[0])/
