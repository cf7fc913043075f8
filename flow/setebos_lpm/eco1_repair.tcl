# ECO 1: ROUTE REPAIR
# With the start's clock wires held, the hold stage's route of trial E1c ended with six
# shorts between signal nets on M2 and M3 that 60 of the router's passes did not clear, in
# pockets where a held clock wire took the track a detour needed. Each round here reads the
# last route's markers, takes the wires off every signal net in them and routes again with
# nothing held, so that the router may also move the clock wires beside a marker; it rips up
# only nets in markers after its first passes. (A round that held every clock net but those
# near a marker stopped with DRT-1231 on an untouched pin, and its restart grew to 11,970
# markers.) The stage fails if markers remain after the last round.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(BLOCK_DIR)/eco1_route.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set rounds 2

# Markers of a detailed_route -output_drc report: each as {layer x1 y1 x2 y2 nets}
proc eco1_markers {report} {
  set markers {}
  if {![file exists $report]} { error "eco1: no route report $report" }
  set file [open $report]
  set nets {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $layer $x1 $y1 $x2 $y2 $nets]
      set nets {}
    }
  }
  close $file
  return $markers
}

set report $::env(ECO1_DRC_REPORT)
source $::env(FASTROUTE_TCL)
for {set round 1} {1} {incr round} {
  set markers [eco1_markers $report]
  puts "eco1: route repair: [llength $markers] markers in [file tail $report]"
  if {![llength $markers]} break
  if {$round > $rounds} { error "eco1: [llength $markers] route markers remain after $rounds repair rounds" }
  set rerouted {}
  global_route -start_incremental
  foreach marker $markers {
    foreach name [lindex $marker 5] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco1: marker net $name is not in the design" }
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
      }
    }
  }
  global_route -end_incremental
  puts "eco1: route repair round $round: [dict size $rerouted] signal nets routed again"
  set report $::env(REPORTS_DIR)/7_eco1_repair_drc_$round.rpt
  eco1_detailed_route $block $report {}
}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
