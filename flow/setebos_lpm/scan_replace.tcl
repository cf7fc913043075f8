source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(BLOCK_DIR)/clock_trace.tcl

# The TAP runs on tck, which is no scan clock, and is not scanned. Synchronizer flops stay plain
# too, so that no chain starts or ends on a synchronizer stage. The reset synchronizers keep
# their asynchronous flops, which have no scan twin.
proc unscanned {inst} {
  if {[clock_port [$inst findITerm CLK]] eq "tck"} { return 1 }
  foreach level [lrange [split [$inst getName] .] 0 end-1] {
    if {[string match *_sync $level]} { return 1 }
  }
  return 0
}

# SCAN REPLACEMENT
# As flow::scan_replace, with the unscanned flops left out.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [flow::port_net scan_enable]
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  if {[unscanned $inst]} {
    puts "scan: kept plain [$inst getName] ($master)"
    incr kept
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} { error "no scan flop for $master" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops, $kept on tck or in synchronizers kept plain"
if {!$replaced} { error "scan: no scan flops in the design" }
