# The first stage of the BIST enable synchronizer drives a chain flop's SI.
# expect: chain_closed u_bist_ctrl.u_enable_sync.meta$_DFF_P_
/ \\u_ahb_slave\.cmd_next_hop\[0\]\$_SDFFE_PN0P_ /,/;/s/\.SI([^)]*)/.SI(\\u_bist_ctrl.u_enable_sync.meta )/
