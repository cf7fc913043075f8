# ECO 1: ROUTE REPAIR
# The last route's markers, if any, are taken up in rounds: each round takes the wires off
# every signal net in a marker and routes again, and the router rips up only nets in markers
# after its first passes. The stage fails if markers remain after the last round. (Trial E1c's
# hold route, with clock wires held, left six shorts after 60 passes.)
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
  eco1_detailed_route $block $report
}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
