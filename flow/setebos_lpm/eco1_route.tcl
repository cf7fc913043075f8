# ECO 1: DETAILED ROUTING
# The router's repair passes rip up nets beside new wires, clock trunks too: E1b's edit route
# changed 93 clock nets that the stage had not touched and 261 such signal nets, and moved
# start registers' clocks by up to 5.7 ps at SS. Holding the clock wires was tried in trial
# E1c and is not used: marked special, a net needs its guides cleared (DRT-0218), its pins off
# it (the router crashed in dbITerm::setAccessPoint) and a copy of its wire kept apart (the
# writer destroys every wire that is not FIXED); but the router reads only a special net's
# special wires, not its routed wire, so it routed new wires across the held ones, and LVS
# found 33 shorts, clock nets among them, that the router's own check had not seen. Held
# wires must be special wires for the route, which the stage does not build yet.

# Detailed route, started again when the router stops with DRT-1231 on a pin: that pin's net
# loses its wires and is routed with the rest.
proc eco1_detailed_route {block drc_report} {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
    after 5000
    set file [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt >= 4 || ![llength $pins]} { error "eco1: detailed route stopped: $message" }
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco1: no pin $pin_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco1: $pin_name has no net" }
    puts "eco1: route attempt $attempt stopped at $pin_name; net [$net getName] is routed again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
  }
}
