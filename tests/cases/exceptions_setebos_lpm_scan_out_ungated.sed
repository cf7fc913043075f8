# Chain 3's return gate takes test_mode in place of scan_enable, so scan_out[3] toggles in capture.
# expect: scan_out_low_tm1 scan_out[3]
/ scan_out_gate_3 /,/;/s/\.B([^)]*)/.B(test_mode)/
