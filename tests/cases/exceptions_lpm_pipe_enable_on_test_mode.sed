# bist_level's flop takes its scan enable from test_mode, so in capture it shifts.
# expect: se_low_tm1 bist_level$_SDFF_PN0_
/ \\bist_level\$_SDFF_PN0_ /,/;/s/\.SE([^)]*)/.SE(test_mode)/
