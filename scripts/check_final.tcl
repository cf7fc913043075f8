source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl
source $::env(PROJECT_DIR)/flow/setebos_lpm/clock_trace.tcl

set result $::env(FINAL_RESULT)
file delete -force $result

# TARGETS
set hold_limit 10.0             ;# percent of standard-cell area, kept under
set slvt_limit 35.0             ;# percent of standard cells
set utilization_target 52.0     ;# partition only
set utilization_tolerance 2.0   ;# percentage points, see the partition budgets note
set channel_limit 12.0          ;# um, top only
set chain_count 8
set chain_spread 0.05           ;# of the level's mean chain length
set lockup_pattern DLL*
set synchronizer_first {*_sync.meta*}

set failures 0
proc report {target passed message} {
  global failures
  if {$passed} {
    puts "PASS $target: $message"
  } else {
    incr failures
    puts "FAIL $target: $message"
  }
}

# SCAN TRACING
# A scan load is an SI pin, a lockup latch's D pin, a partition's scan_in pin,
# a gate whose output reaches a scan_out port or a partition's scan_in pin, or
# the scan_out port itself. Buffers between them are followed.
proc buffer_output {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set next [buffer_output [$iterm getInst]]
    if {$next ne "" && [reaches_scan_out $next]} { return 1 }
  }
  return 0
}

proc reaches_partition_scan_in {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { return 1 }
    set next [buffer_output $inst]
    if {$next ne "" && [reaches_partition_scan_in $next]} { return 1 }
  }
  return 0
}

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} { lappend found [list partition $iterm] }
    } elseif {[string match SDFH* [$master getName]]} {
      if {$pin eq "SI"} { lappend found [list flop $inst] }
    } elseif {[string match $::lockup_pattern [$master getName]]} {
      if {$pin eq "D"} { lappend found [list latch $inst] }
    } elseif {[set next [buffer_output $inst]] ne ""} {
      lappend found {*}[scan_loads $next]
    } else {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[reaches_scan_out [$output getNet]] || [reaches_partition_scan_in [$output getNet]]} {
          lappend found [list gate $inst]
        }
      }
    }
  }
  return $found
}

# Elements of chain i from scan_in[i] to a scan_out port, each {kind object};
# an error names where the chain breaks.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} { error "no scan_in\[$chain\] port or net" }
  set net [$in getNet]
  set elements {}
  set limit [llength [$block getInsts]]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "breaks after [llength $elements] elements, [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind object
    lappend elements [list $kind $object]
    switch $kind {
      flop { set net [[$object findITerm QN] getNet] }
      latch { set net [[$object findITerm Q] getNet] }
      gate {
        set net NULL
        foreach output [$object getITerms] {
          if {[$output isOutputSignal]} { set net [$output getNet] }
        }
      }
      partition {
        set inst [$object getInst]
        regsub {^scan_in} [[$object getMTerm] getName] scan_out pin
        set net [[$inst findITerm $pin] getNet]
      }
      port { return $elements }
    }
    if {$net eq "NULL"} { error "ends open after [llength $elements] elements" }
    if {[llength $elements] > $limit} { error "loops" }
  }
}

# DATABASE
read_db $::env(FINAL_ODB)
if {[info exists ::env(FINAL_EDIT)] && $::env(FINAL_EDIT) ne ""} {
  puts "applying [file tail $::env(FINAL_EDIT)] before the checks"
  source $::env(FINAL_EDIT)
}
set block [ord::get_db_block]
set level [$block getName]
puts "final check of $level on [file tail $::env(FINAL_ODB)]"

# CELL CLASSES
# Standard cells are every cell but macros, partitions, taps, fill and decap.
# Taps count towards utilization only.
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
}
set cells {}
set taps {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match TAPCELL* $name]} {
    lappend taps $inst
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    lappend cells $inst
  }
}
set cell_area 0.0
foreach inst $cells { set cell_area [expr {$cell_area + [area $inst]}] }

# HOLD BUFFERS
# Every cell that a flow stage adds to fix hold, by instance name and master.
# The buffers added for setup, slew, fanout, ports, scan and the clock tree
# have other names (rebuffer, split, wire, input, output, eco_repeater_,
# eco_clock_pin_, scan_, clkbuf, leaf_ and the *_clock_* chains) and are not
# counted.
set hold_cells {}
lappend hold_cells {hold* *}             ;# resizer's hold repair after the tree and at global route, both levels
lappend hold_cells {port_delay_* *}      ;# top, clock-gate enable chains after a port's input buffer (gate_enables.tcl)
lappend hold_cells {enable_delay_* *}    ;# top, clock-gate enable chains at the enable pin (gate_enables.tcl)
lappend hold_cells {eco_hold_* *}        ;# top ECO, partition inputs (eco_hold.tcl)
lappend hold_cells {eco1_hold_* *}       ;# ECO 1, new paths and start endpoints (eco1_hold.tcl)
lappend hold_cells {* HB*}               ;# any delay cell

set hold_area 0.0
set hold_count 0
set hold_found {}
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach class $hold_cells {
    lassign $class name_pattern master_pattern
    if {[string match $name_pattern $name] && [string match $master_pattern $master]} {
      incr hold_count
      set hold_area [expr {$hold_area + [area $inst]}]
      dict incr hold_found [expr {$master_pattern eq "*" ? $name_pattern : "$name_pattern ($master_pattern)"}]
      break
    }
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set classes [expr {[dict size $hold_found] ? [join [lmap {class count} $hold_found {string cat $class " " $count}] {, }] : "none"}]
report hold [expr {$share < $hold_limit}] [format \
  "hold buffers %.2f%% of standard-cell area (%d cells, %.1f of %.1f um2; %s), limit under %.0f%%" \
  $share $hold_count $hold_area $cell_area $classes $hold_limit]

# SLVT SHARE
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
report slvt [expr {$share <= $slvt_limit}] [format \
  "SLVT %.2f%% of standard cells (%d of %d, taps, fill and decap not counted), limit %.0f%%" \
  $share $slvt [llength $cells] $slvt_limit]

# UTILIZATION
# Cells, taps and macros over the core, without fill or decap
set used $cell_area
foreach inst [concat $taps $macros] { set used [expr {$used + [area $inst]}] }
set core [$block getCoreArea]
set core_area [expr {[flow::microns [$core dx]] * [flow::microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "lpm_pipe"} {
  report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] [format \
    "utilization %.2f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" \
    $utilization $used $core_area $utilization_target $utilization_tolerance]
} else {
  puts [format "utilization %.2f%% (%.0f of %.0f um2), for information" $utilization $used $core_area]
}

# CHANNELS
# Each side of a partition faces a neighbouring macro, across a channel, or
# the die edge, across a strip of top rows. Both are held to the channel limit.
if {$level ne "lpm_pipe"} {
  set die [$block getDieArea]
  set pipes [flow::macros lpm_pipe]
  set overlaps 0
  set channels {}
  set edges {}
  foreach pipe $pipes {
    set box [$pipe getBBox]
    set gaps [dict create \
      west [list edge [expr {[$box xMin] - [$die xMin]}]] \
      east [list edge [expr {[$die xMax] - [$box xMax]}]] \
      south [list edge [expr {[$box yMin] - [$die yMin]}]] \
      north [list edge [expr {[$die yMax] - [$box yMax]}]]]
    foreach other $macros {
      if {$other eq $pipe} continue
      set second [$other getBBox]
      set beside [expr {[$second yMin] < [$box yMax] && [$box yMin] < [$second yMax]}]
      set above [expr {[$second xMin] < [$box xMax] && [$box xMin] < [$second xMax]}]
      if {$beside && $above} { incr overlaps }
      set found {}
      if {$beside && [$second xMax] <= [$box xMin]} { lappend found west [expr {[$box xMin] - [$second xMax]}] }
      if {$beside && [$second xMin] >= [$box xMax]} { lappend found east [expr {[$second xMin] - [$box xMax]}] }
      if {$above && [$second yMax] <= [$box yMin]} { lappend found south [expr {[$box yMin] - [$second yMax]}] }
      if {$above && [$second yMin] >= [$box yMax]} { lappend found north [expr {[$second yMin] - [$box yMax]}] }
      foreach {side width} $found {
        if {$width < [lindex [dict get $gaps $side] 1]} { dict set gaps $side [list [$other getName] $width] }
      }
    }
    dict for {side gap} $gaps {
      lassign $gap neighbour width
      if {$neighbour eq "edge"} {
        lappend edges [list "[$pipe getName] $side" [flow::microns $width]]
      } else {
        dict set channels [lsort [list [$pipe getName] $neighbour]] [flow::microns $width]
      }
    }
  }
  set channels [lmap {pair width} $channels {list [join $pair " to "] $width}]
  foreach {target list what} [list channels $channels "between macros" edges $edges "to the die edge"] {
    set widest 0.0
    foreach gap $list { set widest [expr {max($widest, [lindex $gap 1])}] }
    set passed [expr {[llength $pipes] == 4 && !$overlaps && [llength $list] && $widest <= $channel_limit}]
    report $target $passed [format "widest %.2f um %s, limit %.0f um, %d partitions, %d overlaps (%s)" \
      $widest $what $channel_limit [llength $pipes] $overlaps [join [lmap gap $list {format "%s %.2f" {*}$gap}] {, }]]
  }
}

# SCAN CHAINS
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set pipe_names [lmap pipe [flow::macros lpm_pipe] {$pipe getName}]
set chains {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace_chain $chain} elements]} {
    lappend broken "chain $chain $elements"
    continue
  }
  lassign [lindex $elements end] kind port
  set visited {}
  foreach element $elements {
    lassign $element kind object
    if {$kind eq "partition"} {
      lappend visited [[$object getInst] getName]
      if {[[$object getMTerm] getName] ne "scan_in\[$chain\]"} {
        lappend broken "chain $chain enters [[$object getInst] getName] at [[$object getMTerm] getName]"
      }
    }
  }
  if {[$port getName] ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at [$port getName]"
  } elseif {$visited ne $pipe_names} {
    lappend broken "chain $chain passes partitions [list $visited], not [list $pipe_names]"
  } else {
    dict set chains $chain $elements
  }
}
set lengths {}
set stitched 0
dict for {chain elements} $chains {
  set length [llength [lsearch -all -index 0 $elements flop]]
  lappend lengths $length
  incr stitched $length
}
set passed [expr {[dict size $chains] == $chain_count && ![llength $broken] && $stitched == $scan_flops}]
report chains $passed [format "%d of %d chains whole, %d of %d scan flops stitched%s" \
  [dict size $chains] $chain_count $stitched $scan_flops [expr {[llength $broken] ? " ([join $broken {; }])" : ""}]]

if {[llength $lengths]} {
  set mean [expr {double($stitched) / [llength $lengths]}]
  set worst 0.0
  foreach length $lengths { set worst [expr {max($worst, abs($length - $mean) / $mean)}] }
  report lengths [expr {[llength $lengths] == $chain_count && $worst <= $chain_spread}] [format \
    "lengths %s, mean %.1f, widest %.2f%% from the mean, limit %.0f%%%s" \
    [join $lengths {, }] $mean [expr {100 * $worst}] [expr {100 * $chain_spread}] \
    [expr {[llength $lengths] < $chain_count ? ", [expr {$chain_count - [llength $lengths]}] chains not traced" : ""}]]
} else {
  report lengths 0 "no whole chain to measure"
}

# LOCKUPS AND SYNCHRONIZERS
# A lockup latch must stand wherever a chain changes clock domain, and before
# it leaves its level for a partition or the scan_out port (after a partition,
# the partition's own latch serves). The latch is clocked by the domain it
# leaves. The last flop before each of these ends must not be a synchronizer's
# first stage.
set misses {}
set endings {}
set latches 0
set shapes {}
dict for {chain elements} $chains {
  set previous ""
  set domain ""
  set last_flop ""
  set shape {}
  foreach element $elements {
    lassign $element kind object
    switch $kind {
      flop {
        set clock [clock_port [$object findITerm CLK]]
        if {$clock eq ""} {
          lappend misses "chain $chain flop [$object getName] has no clock port"
        } elseif {$previous eq "flop" && $clock ne $domain} {
          lappend misses "chain $chain from $domain to $clock at [$object getName] without a latch"
        }
        set domain $clock
        set last_flop $object
        set previous flop
        if {[lindex $shape end] ne "$clock flops"} { lappend shape "$clock flops" }
      }
      latch {
        incr latches
        set clock [clock_port [$object findITerm CLK]]
        if {$previous eq "flop" && $clock ne $domain} {
          lappend misses "chain $chain latch [$object getName] on $clock after a $domain flop"
        }
        if {$last_flop ne ""} { lappend endings $last_flop }
        set previous latch
        lappend shape "$clock latch"
      }
      partition - port {
        if {$previous eq "flop"} {
          lappend misses "chain $chain reaches [expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}] without a latch"
          lappend endings $last_flop
        }
        set previous partition
        set domain ""
        set last_flop ""
        if {$kind eq "partition"} { lappend shape [[$object getInst] getName] }
      }
    }
  }
  dict incr shapes [join $shape ", "]
}
set untraced [expr {$chain_count - [dict size $chains]}]
if {$untraced} { lappend misses "$untraced chains not traced" }
report lockups [expr {![llength $misses]}] [format "%d lockup latches in %d whole chains%s, %s" \
  $latches [dict size $chains] [expr {[llength $misses] ? " ([join $misses {; }])" : ""}] \
  [join [lmap {shape count} $shapes {format "%d chains: %s" $count $shape}] "; "]]

set synchronized {}
foreach flop $endings {
  if {[string match $synchronizer_first [$flop getName]]} { lappend synchronized [$flop getName] }
}
report synchronizers [expr {!$untraced && ![llength $synchronized]}] [format \
  "%d segment ends checked, %d on a synchronizer's first stage%s%s" [llength $endings] [llength $synchronized] \
  [expr {[llength $synchronized] ? " ([join $synchronized {, }])" : ""}] [expr {$untraced ? ", $untraced chains not traced" : ""}]]

if {$failures} {
  puts "final check: $failures failures"
} else {
  puts "final check: all passed"
  close [open $result w]
}
