namespace eval flow {}

proc flow::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace every rising-edge flop by the scan flop of the same drive and Vt.
# The kit's scan flops have no asynchronous reset, so such flops stay as they
# are and are listed. SI is left open until the chains are stitched.
proc flow::scan_replace {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [flow::port_net $enable_port]

  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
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
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
  }

  puts "scan: $replaced flops replaced by scan flops"
  foreach name $kept {
    puts "scan: not replaced $name"
  }
  if {![llength [flow::scan_flops]]} { error "scan: no scan flops in the design" }
}

proc flow::output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
  }
  return ""
}

# Remove the tie cells on a net that nothing reads any more, and the net
proc flow::remove_dead_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

proc flow::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc flow::port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lower-left corner in DBU that keeps the instance inside the core near a point
proc flow::inside_core {point inst} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}

proc flow::centre {inst} {
  set box [$inst getBBox]
  return [list [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [flow::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Stitch the scan flops into chains by placement. The flops are cut into
# horizontal bands of equal count, one band a chain, and each band is walked
# west to east in columns, up one column and down the next. Each chain ends in
# a lockup latch before its scan_out port. The latch takes the clock port
# itself, ahead of any clock gate, since every gate is open in shift.
proc flow::scan_stitch {chains column_width clock_port latch_master buffer_master map_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_cell [$db findMaster $latch_master]
  if {$latch_cell eq "NULL"} { error "no master $latch_master" }

  set placed {}
  foreach flop [flow::scan_flops] {
    lassign [flow::centre $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -real -index 2 $placed]
  set total [llength $placed]
  if {$total < $chains} { error "scan: $total scan flops for $chains chains" }

  set map [open $map_file w]
  puts $map "chain\tposition\tinstance\tcell"

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $placed $first $last]

    set keyed {}
    foreach entry $band {
      lassign $entry flop x y
      set column [expr {int(floor($x / $column_width))}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $flop $column $height]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    set previous [flow::port_net "scan_in\[$chain\]"]
    set position 0
    puts $map "$chain\t$position\tscan_in\[$chain\]\tport"
    foreach entry $ordered {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_${chain}_$position"]
        [$flop findITerm QN] connect $previous
      }
      incr position
      puts $map "$chain\t$position\t[string map {\\ ""} [$flop getName]]\t[[$flop getMaster] getName]"
    }
    lappend lengths [llength $ordered]

    # The latch stands at the scan_out pin, so that its half-cycle path to the
    # port is short. Detailed placement legalizes it.
    set out [flow::port_net "scan_out\[$chain\]"]
    set latch [odb::dbInst_create $block $latch_cell "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [flow::port_net $clock_port]
    $latch setLocation {*}[flow::inside_core [flow::port_location "scan_out\[$chain\]"] $latch]
    $latch setPlacementStatus PLACED

    # The RTL ties the port low, through a port buffer once the flow has
    # added one. The latch drives the port through such a buffer, a new one
    # where none is left, and the tie cell goes.
    set driver ""
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tied [$input getNet]
      $input disconnect
      set latched [odb::dbNet_create $block "scan_lockup_net_$chain"]
      [$latch findITerm Q] connect $latched
      $input connect $latched
      if {$tied ne "NULL"} { flow::remove_dead_tie $tied }
    } else {
      if {$driver ne ""} {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        } else {
          [$driver findITerm [flow::output_pin $driver]] disconnect
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
      $buffer setLocation {*}[$latch getLocation]
      $buffer setPlacementStatus PLACED
      set latched [odb::dbNet_create $block "scan_lockup_net_$chain"]
      [$latch findITerm Q] connect $latched
      [$buffer findITerm A] connect $latched
      [$buffer findITerm Y] connect $out
    }
    incr position
    puts $map "$chain\t$position\tscan_lockup_$chain\t$latch_master"
    incr position
    puts $map "$chain\t$position\tscan_out\[$chain\]\tport"
  }
  close $map

  set mean [expr {double($total) / $chains}]
  puts "scan: $total flops in $chains chains, lengths $lengths, mean [format %.1f $mean]"
  puts "scan: chain map written to $map_file"
}
