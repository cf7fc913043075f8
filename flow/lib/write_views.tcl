source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session. With several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which would hide hold misses
# at the top.
set view_corner $::env(VIEW_CORNER)
if {[llength $::env(CORNERS)] != 1} { error "views: load exactly one corner, not $::env(CORNERS)" }
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The views are written without a driving cell on the inputs, since
# write_timing_model counts its delay into every arc and the top drives the
# pins with its own cells.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The slow session extracts once; the fast one reads the same SPEF, since the
# kit has one set of extraction rules.
set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef
if {$::env(VIEW_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}
read_spef $spef

# ABSTRACT
# The abstract writer obstructs every occupied layer, implants included, and gives the supplies
# as their pins at the die edge. The next level needs obstructions on the routing layers that
# this level uses and the supply straps where it connects to them, so both are rewritten.
proc rewrite_abstract {file obs_layers supply_layers} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ports {}
  foreach name {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
        dict lappend rects [[$box getTechLayer] getName] [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    if {[dict size $rects] == 0} { error "views: no $name strap on $supply_layers" }
    set text "    PORT\n"
    dict for {layer boxes} $rects {
      append text "      LAYER $layer ;\n"
      foreach box [lsort -unique $boxes] { append text "        RECT  $box ;\n" }
    }
    dict set ports $name "${text}    END\n"
  }

  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set pin ""
  set section ""
  set keep 1
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name }
    if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {$pin in {VDD VSS}} {
      if {[string trim $line] eq "PORT"} {
        if {$section ne "$pin port"} { append out [dict get $ports $pin] }
        set section "$pin port"
        set keep 0
        continue
      }
      if {!$keep} {
        if {[string trim $line] eq "END"} { set keep 1 }
        continue
      }
    }
    if {[string trim $line] eq "OBS"} { set section obs }
    if {$section eq "obs"} {
      if {[regexp {^    LAYER (\S+) ;} $line -> layer]} { set keep [expr {$layer in $obs_layers}] }
      if {[string trim $line] eq "END"} { set section ""; set keep 1 }
      if {!$keep} continue
    }
    append out $line \n
  }
  set handle [open $file w]
  puts -nonewline $handle [string trimright $out \n]
  puts $handle ""
  close $handle
}

# DERATES
# write_timing_model leaves set_timing_derate out, so the setup and hold values at the inputs
# would hold the block's own clock and data paths at nominal delay, and the next level would read
# them 5% of those paths too short. Each value takes the change in its input's worst slack when
# the derates come off, less the change at the input itself, which is the reference pin's
# derate and no part of the block. A change below zero is left out.
proc check_clocks {file} {
  set related {}
  set pin ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
    if {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock_port]} { set clock $clock_port }
    if {[regexp {^\s*timing_type : (setup|hold)_rising;} $line]} { dict set related $pin $clock }
  }
  close $handle
  return $related
}

proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst ne "" && $slack >= [lindex $worst 0]} continue
          set start [lindex [get_property $end points] 0]
          if {[get_full_name [get_property $start pin]] ne $port} { error "views: path from $port starts elsewhere" }
          set worst [list $slack [get_property $start arrival]]
        }
        if {$worst ne ""} { dict set slacks $port,$edge,$check $worst }
      }
    }
  }
  return $slacks
}

proc fold_derates {file deltas} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set pin ""
  set check ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
    if {[regexp {^\s*timing\(\)} $line]} { set check "" }
    if {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} { set check $kind }
    if {[regexp {^\s*(rise|fall)_constraint} $line -> kind]} { set edge $kind }
    if {$check ne "" && [dict exists $deltas $pin,$edge,$check] && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      set delta [dict get $deltas $pin,$edge,$check]
      set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $delta}] }] ,]
      set line "$head$values$tail"
    }
    lappend out $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
}

# VIEWS
set view_lib $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) $view_lib
report_checks -path_delay min_max -digits 1

set related [check_clocks $view_lib]
set derated [input_slacks [dict keys $related]]
unset_timing_derate
set nominal [input_slacks [dict keys $related]]
set deltas {}
set largest 0
dict for {key measured} $derated {
  if {![dict exists $nominal $key]} continue
  lassign $measured slack arrival
  lassign [dict get $nominal $key] nominal_slack nominal_arrival
  set sign [expr {[string match *,setup $key] ? -1 : 1}]
  set delta [expr {max(0.0, $nominal_slack - $slack + $sign * ($arrival - $nominal_arrival))}]
  dict set deltas $key $delta
  set largest [expr {max($largest, $delta)}]
}
fold_derates $view_lib $deltas
puts [format "views: derates folded into %d input checks of %d pins, largest %.1f" \
  [dict size $deltas] [dict size $related] $largest]
if {[dict size $deltas] == 0} { error "views: no input check measured" }
if {$::env(VIEW_EXTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  rewrite_abstract $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef $::env(VIEW_OBS_LAYERS) $::env(VIEW_SUPPLY_LAYERS)
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
}
