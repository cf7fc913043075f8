# The BIST controller's active flop has its scan enable tied low, so in shift it captures D.
# expect: se_high u_bist_ctrl.bist_active$_SDFFE_PN0P_
/ \\u_bist_ctrl\.bist_active\$_SDFFE_PN0P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
