source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(BLOCK_DIR)/clock_trace.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set latch_cell [$db findMaster DLLx1_ASAP7_75t_L]
set gate_cell [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_cell [$db findMaster BUFx4_ASAP7_75t_L]
set repeater_cell [$db findMaster BUFx4_ASAP7_75t_L]
set repeater_step [flow::dbu 80]

# Flops cut into bands of equal count from south to north, one band a chain. A band is
# walked west to east in 5 um columns, up one column and down the next. With out_and_back,
# its southern half is walked east and its northern half back west, so that the chain ends
# near where it started.
proc serpentine {flops chains out_and_back} {
  set placed {}
  foreach flop $flops {
    lassign [flow::centre $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -real -index 2 $placed]
  set total [llength $placed]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set halves [list $band]
    if {$out_and_back} {
      set middle [expr {[llength $band] / 2}]
      set halves [list [lrange $band 0 [expr {$middle - 1}]] [lrange $band $middle end]]
    }
    set ordered {}
    set direction 1
    foreach half $halves {
      set keyed {}
      foreach entry $half {
        lassign $entry flop x y
        set column [expr {int(floor($x / 5.0))}]
        lappend keyed [list $flop [expr {$direction * $column}] [expr {$column % 2 ? -$y : $y}]]
      }
      foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
      }
      set direction -1
    }
    lappend bands $ordered
  }
  return $bands
}

proc lockup {name clock_port data near} {
  upvar latch_cell latch_cell block block
  set latch [odb::dbInst_create $block $latch_cell $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [flow::port_net $clock_port]
  $latch setLocation {*}[flow::inside_core $near $latch]
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# SCAN DOMAINS
# Scan replacement left tck's flops plain, so every scan flop must be on a scan clock.
set fabric {}
set core {}
foreach flop [flow::scan_flops] {
  set port [clock_port [$flop findITerm CLK]]
  switch -- $port {
    clk_fabric { lappend fabric $flop }
    clk_core { lappend core $flop }
    default { error "scan: [$flop getName] is clocked from '$port', not a scan clock" }
  }
}

# PARTITION PINS
set pipes [lsort -dictionary -index 0 [lmap inst [flow::macros lpm_pipe] {list [$inst getName] $inst}]]
set first_pipe [lindex $pipes 0 1]
set last_pipe [lindex $pipes end 1]
set pipe_west inf
set pipe_top 0
foreach pair $pipes {
  set box [[lindex $pair 1] getBBox]
  set pipe_west [expr {min($pipe_west, [$box xMin])}]
  set pipe_top [expr {max($pipe_top, [$box yMax])}]
}

# The port that a net comes from, through buffers, and the cells passed on the way
proc source_port {net} {
  set path {}
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $path] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path "[$inst getName] ([[$inst getMaster] getName])"
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $path]
}

# STITCH
# The RTL gives each chain a gate in front of the first partition's scan input that holds it
# low outside shift. A chain starts on the net that reached that gate's data input, since the
# port buffers are already in, and ends back on that input.
# Chain i: scan_in[i], its share of fabric flops, a lockup latch into the core domain, its
# share of core flops, a lockup latch before it leaves the top, then chain i of every
# partition in turn, and from the last partition back to scan_out[i] through a gate that
# holds the port low outside shift.
set map [open $::env(SCAN_CHAIN_MAP) w]
puts $map "chain\tposition\tinstance\tcell"
set fabric_bands [serpentine $fabric $chains 0]
set core_bands [serpentine $core $chains 1]
set enable [flow::port_net scan_enable]
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  set pipe_in [$first_pipe findITerm "scan_in\[$chain\]"]
  # Placement may have buffered the gate's output.
  set gate_in [[[$pipe_in getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|HB)} [[$gate_in getMaster] getName]]} {
    set gate_in [[[[$gate_in findITerm A] getNet] getFirstOutput] getInst]
  }
  if {[[$gate_in getMaster] getName] ni {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL}} {
    error "scan: [$first_pipe getName]/scan_in\[$chain\] is driven by [$gate_in getName], not the scan input gate"
  }
  lassign [source_port [[$gate_in findITerm B] getNet]] port path
  if {$port ne "scan_enable"} {
    error "scan: the scan input gate [$gate_in getName] does not take scan_enable on B, but [join $path { from }]"
  }
  set gate_data [$gate_in findITerm A]
  set previous [$gate_data getNet]
  $gate_data disconnect
  puts $map "$chain\t$position\tscan_in\[$chain\]\tport"

  set segment [concat [lindex $fabric_bands $chain] [list fabric_lockup] [lindex $core_bands $chain] [list core_lockup]]
  foreach item $segment {
    incr position
    if {$item eq "fabric_lockup"} {
      set near [lmap value [flow::centre [lindex $core_bands $chain 0]] {flow::dbu $value}]
      set previous [lockup scan_lockup_fabric_$chain clk_fabric $previous $near]
      puts $map "$chain\t$position\tscan_lockup_fabric_$chain\tDLLx1_ASAP7_75t_L"
    } elseif {$item eq "core_lockup"} {
      set pin [$pipe_in getBBox]
      set near [list [expr {[$pin xMin] - 2000}] [$pin yMin]]
      set previous [lockup scan_lockup_core_$chain clk_core $previous $near]
      puts $map "$chain\t$position\tscan_lockup_core_$chain\tDLLx1_ASAP7_75t_L"
    } else {
      [$item findITerm SI] connect $previous
      set previous [[$item findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_${chain}_$position"]
        [$item findITerm QN] connect $previous
      }
      puts $map "$chain\t$position\t[$item getName]\t[[$item getMaster] getName]"
    }
  }
  $gate_data connect $previous

  foreach pair $pipes {
    incr position
    puts $map "$chain\t$position\t[lindex $pair 0]\tchain $chain"
  }

  # The RTL ties scan_out low; the tie goes and the last partition's chain drives the port.
  set out [flow::port_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
  }
  set tail [[$last_pipe findITerm "scan_out\[$chain\]"] getNet]
  if {$tail eq "NULL"} {
    set tail [odb::dbNet_create $block "scan_return_$chain"]
    [$last_pipe findITerm "scan_out\[$chain\]"] connect $tail
  }
  # The return runs up the east margin, west along the north strip and across the west column
  # to the port, with a repeater every 80 um on that path. Left to the resizer, the repeaters
  # went where a straight line crosses the partitions, into the channels between them, and
  # the wires between them went round the partitions, up to 398 ps of slew.
  set pin_box [[$last_pipe findITerm "scan_out\[$chain\]"] getBBox]
  set port_point [flow::port_location "scan_out\[$chain\]"]
  set strip_y [expr {$pipe_top + [flow::dbu 4]}]
  set corners [list [list [$pin_box xMax] [$pin_box yMin]] [list [$pin_box xMax] $strip_y] \
    [list [expr {$pipe_west - [flow::dbu 4]}] $strip_y] $port_point]
  set stop 0
  set travelled 0
  for {set leg 0} {$leg < [llength $corners] - 1} {incr leg} {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr {$leg + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $repeater_step <= $length} {
      set travelled [expr {$travelled + $repeater_step}]
      set share [expr {double($travelled) / $length}]
      set point [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
      set repeater [odb::dbInst_create $block $repeater_cell "scan_return_buffer_${chain}_$stop"]
      set next [odb::dbNet_create $block "scan_return_${chain}_$stop"]
      [$repeater findITerm A] connect $tail
      [$repeater findITerm Y] connect $next
      $repeater setLocation {*}[flow::inside_core $point $repeater]
      $repeater setPlacementStatus PLACED
      set tail $next
      incr stop
    }
    set travelled [expr {$travelled - $length}]
  }

  # A buffer drives the port, so that the port meets no logic.
  set gate [odb::dbInst_create $block $gate_cell "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  set port_buffer [odb::dbInst_create $block $port_buffer_cell "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm Y] connect $out
  foreach inst [list $gate $port_buffer] {
    $inst setLocation {*}[flow::inside_core [flow::port_location "scan_out\[$chain\]"] $inst]
    $inst setPlacementStatus PLACED
  }
  incr position
  puts $map "$chain\t$position\tscan_out\[$chain\]\tport"
  puts "scan: chain $chain has [llength [lindex $fabric_bands $chain]] fabric and [llength [lindex $core_bands $chain]] core flops at the top"
}
close $map
