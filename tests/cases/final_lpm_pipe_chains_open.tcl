# Chain 5 cut at its hundredth flop
set flops [lsearch -all -inline -index 0 [trace_chain 5] flop]
[[lindex $flops 99 1] findITerm SI] disconnect
