# ECO 1 ON THE ROUTED TOP
# The functional patch from scripts/eco_patch.py goes into the release's final database. No
# cell of the start moves: the new cells are legalised around the locked start cells, the new
# flops join the scan chains between two neighbours of their own domain, and each group of
# new flops hangs on a leaf buffer of its own, cloned from the nearest ungated leaf of its
# clock (design review, E1 and E2). Only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(BLOCK_DIR)/clock_trace.tcl
source $::env(BLOCK_DIR)/eco1_route.tcl
package require json
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set chain_cap 12     ;# new flops on one chain at most, so that the chains stay within 1% of each other
set touched {}       ;# nets whose pins change and whose wires go
set checks {}        ;# pins whose paths the timing step reads, with their mode

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] 1 }
}

# Register clock pin's port, and whether a clock gate lies between them
proc clock_source {iterm} {
  set gated 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" $gated] }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list "" $gated]
    }
  }
}

set file [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# The patch names cells and nets as the netlist writer spells them. The database escapes the
# brackets of a hierarchical name, and keeps those of a bus bit.
proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} { set object [$block find$kind [string map {[ {\[} ] {\]}} $name]] }
  return $object
}

# Net of a patch reference: an existing net by name, or one that the patch creates
proc patch_net {ref} {
  global block created
  if {[dict exists $ref old]} {
    set net [find_object Net [dict get $ref old]]
    if {$net eq "NULL"} { error "eco1: no net [dict get $ref old] in the start database" }
    return $net
  }
  return [dict get $created [dict get $ref new]]
}

# START
# Fillers go, the start cells are locked, and the router keeps its guides for the rest.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# PATCH
set created {}
foreach name [dict get $patch new_nets] {
  if {[$block findNet $name] ne "NULL"} { error "eco1: net $name exists already" }
  dict set created $name [odb::dbNet_create $block $name]
}
set new_insts {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "eco1: no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [dict get $cell master] has no pin $pin" }
    $iterm connect [patch_net $ref]
  }
  lappend new_insts $inst
}

# New flops become the scan flop of the same drive and flavour, as scan replacement made the rest.
set new_flops {}
foreach flop [dict get $patch flops] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [dict get $flop master] -> drive vt]} {
    error "eco1: [dict get $flop name] is a [dict get $flop master], which has no scan twin"
  }
  set name [string map {[ {\[} ] {\]}} [dict get $flop name]]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$inst eq "NULL"} { error "eco1: could not create [dict get $flop name]" }
  dict for {pin ref} [dict get $flop pins] { [$inst findITerm $pin] connect [patch_net $ref] }
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_qn"]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst [dict get $flop clock]]
  lappend checks [list [$inst getName]/D func] [list [$inst getName]/SI shift]
}

foreach entry [dict get $patch rewire] {
  set endpoint [dict get $entry endpoint]
  if {[string first / $endpoint] >= 0} {
    set owner [find_object Inst [file dirname $endpoint]]
    if {$owner eq "NULL"} { error "eco1: no endpoint $endpoint" }
    set endpoint [$owner getName]/[file tail $endpoint]
  }
  lappend checks [list $endpoint func]
  set inst [find_object Inst [dict get $entry inst]]
  if {$inst eq "NULL"} { error "eco1: no instance [dict get $entry inst]" }
  set iterm [$inst findITerm [dict get $entry pin]]
  if {$iterm eq "NULL"} { error "eco1: [dict get $entry inst] has no pin [dict get $entry pin]" }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [dict get $entry net]]
}

set removed {}
foreach name [dict get $patch remove] {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name to remove" }
  set nets {}
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { touch $net; lappend nets $net }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
puts "eco1: [llength $new_insts] cells added ([llength $new_flops] flops), [llength [dict get $patch rewire]] pins rewired, [llength $removed] cells removed"

# FIRST PLACES
# Each new cell starts at the mean of its drivers and loads, placed start pins or new cells
# placed before it, passed on from cell to cell through the new logic. A start net counts by
# its driver alone where the new cell reads it, since its loads may span the die. The
# legaliser then finds each a free site nearby.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbour_points {inst} {
  global point start_status
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {[dict exists $point [$owner getName]]} {
        lappend points [dict get $point [$owner getName]]
      } elseif {[dict exists $start_status [$owner getName]]} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] { lappend points [flow::port_location [$bterm getName]] }
  }
  return $points
}
set point {}
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach inst $new_insts {
    if {[dict exists $point [$inst getName]]} continue
    set points [neighbour_points $inst]
    if {![llength $points]} continue
    set x 0.0
    set y 0.0
    foreach p $points { set x [expr {$x + [lindex $p 0]}]; set y [expr {$y + [lindex $p 1]}] }
    dict set point [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    incr moved
  }
  if {!$moved} break
}

# BUFFERED COPIES
# The patch names the first net of a start buffer tree. A new cell reads instead the copy in
# that tree, through non-inverting buffers only, whose driver is nearest its first place, so
# that it does not hang a long wire on the root (in the first trial, group_count read the
# engine reset at its root and missed setup by 45 ps). Nets with a port stay out.
proc tree_copies {net depth} {
  set copies [list $net]
  if {$depth >= 6} { return $copies }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set owner [$iterm getInst]
    if {![regexp {^BUF} [[$owner getMaster] getName]]} continue
    set out [[$owner findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] || [$out getSigType] ne "SIGNAL"} continue
    lappend copies {*}[tree_copies $out [expr {$depth + 1}]]
  }
  return $copies
}
set moved_reads 0
foreach inst $new_insts {
  if {![dict exists $point [$inst getName]]} continue
  set here [dict get $point [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $start_status [[$driver getInst] getName]]} continue
    set best $net
    set best_distance [distance $here [pin_point $driver]]
    foreach copy [lrange [tree_copies $net 0] 1 end] {
      set d [distance $here [pin_point [$copy getFirstOutput]]]
      if {$d < $best_distance} { set best $copy; set best_distance $d }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_reads
    }
  }
}
puts "eco1: $moved_reads new pins read a nearer copy in a start buffer tree"

foreach inst $new_insts {
  if {![dict exists $point [$inst getName]]} { error "eco1: [$inst getName] has no placed neighbour" }
  $inst setLocation {*}[flow::inside_core [dict get $point [$inst getName]] $inst]
  $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# The new flops of one unit and clock form a group. Each part of a group hangs on a leaf buffer
# of its own, a copy of the leaf that drives the nearest start flop of that clock with no clock
# gate above it, on that leaf's parent net, so that the part's clock arrives as that flop's
# does and no start leaf gains a load. A group is cut into as many parts as the model leaf's
# load needs (the first trial hung 31 flops on one copy of a leaf that drives 20, and its
# flops came 5 to 7 ps late), along its wider spread. The copy stands beside its model, so
# that the parent net gains only a short branch.
set start_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_status [$inst getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] port gated
  if {$gated || $port eq ""} continue
  dict lappend start_flops $port $inst
}
set groups {}
foreach pair $new_flops {
  lassign $pair inst clock
  set unit [lindex [split [$inst getName] .] 0]
  dict lappend groups "$clock $unit" $inst
}
proc centre_of {flops} {
  global point
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [dict get $point [$flop getName]] fx fy
    set x [expr {$x + $fx / [llength $flops]}]
    set y [expr {$y + $fy / [llength $flops]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}
# The leaf buffer of the ungated start flop of clock nearest centre, and that flop
proc model_leaf {clock centre} {
  global start_flops
  set nearest ""
  set best inf
  foreach candidate [dict get $start_flops $clock] {
    set d [distance $centre [pin_point [$candidate findITerm CLK]]]
    if {$d < $best} { set best $d; set nearest $candidate }
  }
  if {$nearest eq ""} { error "eco1: no ungated start flop on $clock" }
  set leaf_inst [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  if {![regexp {^BUF} [[$leaf_inst getMaster] getName]]} {
    error "eco1: the leaf of [$nearest getName] is a [[$leaf_inst getMaster] getName], not a buffer"
  }
  return [list $leaf_inst $nearest $best]
}
set leaves {}
set leaf_count 0
dict for {key flops} $groups {
  lassign $key clock unit
  lassign [model_leaf $clock [centre_of $flops]] leaf_inst
  set model_load [expr {[llength [[[$leaf_inst findITerm Y] getNet] getITerms]] - 1}]
  set parts [expr {($model_load > 0) ? int(ceil(double([llength $flops]) / $model_load)) : 1}]
  set xs [lmap flop $flops { lindex [dict get $point [$flop getName]] 0 }]
  set ys [lmap flop $flops { lindex [dict get $point [$flop getName]] 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [dict get $point [$flop getName]] $axis] }]]
  set size [expr {int(ceil(double([llength $flops]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lmap item [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $item 0 }]
    if {![llength $members]} continue
    lassign [model_leaf $clock [centre_of $members]] leaf_inst nearest best
    set parent [[$leaf_inst findITerm A] getNet]
    touch $parent
    set name eco1_clock_leaf_${unit}_${clock}_$part
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    foreach flop $members { [$flop findITerm CLK] connect $leaf_net }
    $buffer setLocation {*}[flow::inside_core [$leaf_inst getLocation] $buffer]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend leaves [list $name [$nearest getName] [lmap flop $members { $flop getName }]]
    incr leaf_count
    puts [format "eco1: %d %s flops of %s on %s (part %d of %d), a copy of %s (%s, drives %d, its nearest %s %.1f um from them)" \
      [llength $members] $clock $unit $name [expr {$part + 1}] $parts [$leaf_inst getName] [[$leaf_inst getMaster] getName] \
      $model_load [$nearest getName] [flow::microns $best]]
  }
}

detailed_placement
check_placement -verbose

# SCAN CHAINS
# A new flop goes between the two consecutive flops of its own domain in the start chains where
# it adds the least wire, and no chain takes more than chain_cap of them. The start's chain map
# gives the order.
proc domain_of {chain_items index} {
  set fabric_end [lsearch -glob $chain_items scan_lockup_fabric_*]
  set core_end [lsearch -glob $chain_items scan_lockup_core_*]
  if {$index < $fabric_end} { return clk_fabric }
  if {$index < $core_end} { return clk_core }
  return ""
}
set chains {}
set file [open $::env(ECO1_CHAIN_MAP_IN)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position instance cell
  dict lappend chains $chain [list $instance $cell]
}
close $file
set chain_added {}
dict for {chain items} $chains { dict set chain_added $chain 0 }
foreach pair [lsort -index 0 [lmap pair $new_flops { list [[lindex $pair 0] getName] {*}$pair }]] {
  lassign $pair name flop clock
  set here [pin_point [$flop findITerm SI]]
  set best inf
  set choice ""
  dict for {chain items} $chains {
    if {[dict get $chain_added $chain] >= $chain_cap} continue
    set names [lmap item $items { lindex $item 0 }]
    for {set k 0} {$k < [llength $items] - 1} {incr k} {
      if {![string match SDFH* [lindex $items $k 1]] || ![string match SDFH* [lindex $items $k+1 1]]} continue
      if {[domain_of $names $k] ne $clock || [domain_of $names [expr {$k + 1}]] ne $clock} continue
      set a [pin_point [[$block findInst [lindex $items $k 0]] findITerm QN]]
      set b [pin_point [[$block findInst [lindex $items $k+1 0]] findITerm SI]]
      set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {$cost < $best} { set best $cost; set choice [list $chain $k] }
    }
  }
  if {$choice eq ""} { error "eco1: no place in the chains for $name" }
  lassign $choice chain k
  set items [dict get $chains $chain]
  set next [$block findInst [lindex $items $k+1 0]]
  set next_si [$next findITerm SI]
  set feed [$next_si getNet]
  touch $feed
  [$flop findITerm SI] connect $feed
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  touch [[$next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  touch [[$flop findITerm QN] getNet]
  lappend checks [list [$next getName]/SI shift]
  dict set chains $chain [linsert $items [expr {$k + 1}] [list $name [[$flop getMaster] getName]]]
  dict incr chain_added $chain
  puts [format "eco1: %s into chain %s after %s, %.1f um more scan wire" $name $chain [lindex $items $k 0] [flow::microns $best]]
}
set file [open $::env(ECO1_CHAIN_MAP_OUT) w]
puts $file $header
dict for {chain items} $chains {
  set position 0
  foreach item $items {
    puts $file "$chain\t$position\t[lindex $item 0]\t[lindex $item 1]"
    incr position
  }
}
close $file
dict for {chain count} $chain_added { puts "eco1: chain $chain takes $count new flops" }

# TIMING OF THE NEW LOGIC
# The copied cells come at their synthesis sizes. With every start cell, the new flops and
# clock leaves, and every net without a new cell marked don't-touch, repair may size and swap
# the flavour of the new logic only. It does not buffer, since the resizer stops on a net
# with a don't-touch load. Wires are estimated from placement, and the functional mode is
# read at both corners. The marks go again before the database is written.
# The SDC counts its port budgets from the clock arrivals when it is read, so the wires are
# estimated first.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set free_cells {}
foreach inst $new_insts {
  if {[regexp {^(SDFH|BUFx8|BUFx12)} [[$inst getMaster] getName]] || [string match eco1_clock_leaf_* [$inst getName]]} continue
  dict set free_cells [$inst getName] 1
}
set free_nets {}
foreach name [dict keys $free_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free_nets [$net getName] 1 }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
}
puts [format "eco1: before repair, worst setup %.1f ps at SS, worst hold %.1f ps at FF (wires estimated)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffering -skip_buffer_removal
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} { lappend new_insts $inst }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "eco1: after repair, worst setup %.1f ps at SS, worst hold %.1f ps at FF (wires estimated), %d new cells" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $new_insts]]

# SUPPLIES
# The new cells join the grid by the platform's rules, and each must then have both rails.
global_connect
set unpowered 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { puts "eco1: [$inst getName]/[[$iterm getMTerm] getName] has no supply"; incr unpowered }
  }
}
if {$unpowered} { error "eco1: $unpowered supply pins of new cells are open" }

# Every pin of a new cell is on a net, and each new cell's output drives something.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "eco1: [$inst getName]/[[$iterm getMTerm] getName] is open" }
    touch [$iterm getNet]
  }
}

# ROUTING
# The start status comes back before routing, so that later stages may move nothing by mistake.
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
set file [open $::env(BLOCK_DIR)/eco1_route_pins.txt]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set owner [$block findInst [file dirname $name]]
  if {$owner eq "NULL"} { error "eco1: listed pin $name is not in this design" }
  touch [[$owner findITerm [file tail $name]] getNet]
}
close $file
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $::env(RESULTS_DIR)/7_eco1_nets.txt w]
foreach name $names { puts $file $name }
close $file
set file [open $::env(RESULTS_DIR)/7_eco1_cells.txt w]
foreach inst $new_insts { puts $file "[$inst getName]\t[[$inst getMaster] getName]" }
close $file
set file [open $::env(RESULTS_DIR)/7_eco1_leaves.txt w]
foreach leaf $leaves { puts $file [join $leaf \t] }
close $file
set file [open $::env(RESULTS_DIR)/7_eco1_checks.txt w]
foreach check [lsort -unique $checks] { puts $file [join $check \t] }
close $file
set file [open $::env(RESULTS_DIR)/7_eco1_removed.txt w]
foreach name $removed { puts $file $name }
close $file
global_route -end_incremental
puts "eco1: [llength $names] nets routed again"

# The router can stop with DRT-1231 on a pin of a net that the stage did not touch. That net's
# wires go too and the route starts again, as in the hold stage of the release; the pins it
# stopped on before are listed in eco1_route_pins.txt and their nets go from the start. No
# start wire is held (eco1_route.tcl says why).
eco1_detailed_route $block $::env(REPORTS_DIR)/7_eco1_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco1: $leaf_count clock leaves added"
write_db $::env(RESULTS_DIR)/7_eco1_routed.odb
