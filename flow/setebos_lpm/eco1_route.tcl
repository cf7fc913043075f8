# ECO 1: DETAILED ROUTING WITH THE START'S CLOCK WIRES HELD
# The router's repair passes rip up any net beside a new wire, clock trunks too, and neither
# a FIXED wire type nor don't-touch stops it: the first trial's route changed 93 clock nets
# that the stage had not touched, and moved start registers' clocks by up to 5.7 ps at SS.
# The router reads a special net's wires as fixed shapes and routes around them, so every
# clock net that keeps its wire is made special for the route:
# - its global-route guides go, since the router stops with DRT-0218 on a special net's guide;
# - its pins leave it, since the router's last step crashed (in dbITerm::setAccessPoint) on the
#   pins of special nets; a pin without a net is an obstruction to the router;
# - a copy of its wire is kept detached from any net, since the router's writer destroys every
#   wire that is not FIXED, special nets' too.
# After the route each held net is a plain net again with its pins, the copy is its wire, and
# the copy must equal the start's wire entry for entry.

# A wire's signature: its whole encoding, opcode and data of every entry
proc eco1_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return NONE }
  set entries {}
  for {set k 0} {$k < [$wire length]} {incr k} { lappend entries [$wire getOpcode $k] [$wire getData $k] }
  return $entries
}

# Clock nets with a wire and not in the dict of nets to route; returns
# name -> {signature, pins as instance and pin names, holder net, detached copy}.
proc eco1_hold_clock_nets {block route_nets} {
  set held {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $route_nets [$net getName]]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    set holder [odb::dbNet_create $block eco1_held_wire_$count]
    incr count
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    dict set held [$net getName] [list [eco1_wire_signature $net] $pins [$holder getName] $copy]
  }
  dict for {name entry} $held {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] { $iterm disconnect }
    $net setSpecial
    $net clearGuides
  }
  puts "eco1: [dict size $held] clock nets held as special for the route"
  return $held
}

proc eco1_release_clock_nets {block held} {
  set changed {}
  dict for {name entry} $held {
    lassign $entry signature pins holder_name copy
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend changed "$name (gone)"; continue }
    $net clearSpecial
    foreach pin $pins {
      lassign $pin inst_name mterm_name
      set iterm [[$block findInst $inst_name] findITerm $mterm_name]
      if {[$iterm getNet] ne "NULL"} { lappend changed "$name ($inst_name/$mterm_name taken)"; continue }
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $copy attach $net
    odb::dbNet_destroy [$block findNet $holder_name]
    if {[eco1_wire_signature $net] ne $signature} { lappend changed $name }
  }
  if {[llength $changed]} {
    error "eco1: [llength $changed] held clock nets differ from the start after the route: [lrange $changed 0 9]"
  }
  puts "eco1: [dict size $held] held clock nets have their start wires"
}

# Detailed route, started again when the router stops with DRT-1231 on a pin: that pin's net
# loses its wires and is routed with the rest. A held net's pins have no net during the route,
# so the router never stops on one. Returns the held dict.
proc eco1_detailed_route {block drc_report held} {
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
    puts "eco1: route attempt $attempt stopped at $pin_name; net [$net getName] is routed again"
    if {$net eq "NULL"} { error "eco1: $pin_name has no net" }
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
  }
  return $held
}
