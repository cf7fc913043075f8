# Flops 100 to 129 of chain 2 moved to the end of chain 3, before its lockup
# latch: 208 and 269 flops against a mean of 238
set moved [lrange [lsearch -all -inline -index 0 [trace_chain 2] flop] 99 129]
set first [lindex $moved 0 1]
set last [lindex $moved end-1 1]
set after [[lindex $moved end 1] findITerm SI]

set head [[$first findITerm SI] getNet]
[$first findITerm SI] disconnect
$after disconnect
$after connect $head

set latch [[ord::get_db_block] findInst scan_lockup_3]
set tail [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
[$first findITerm SI] connect $tail
[$latch findITerm D] connect [[$last findITerm QN] getNet]
