# CLOCK-GATE ENABLES
# The resizer's hold repair does not take clock-gating checks. Run T8 left the enable of
# u_core_link.u_read_gate 77 ps short at the fast corner in shift mode, on a path from
# rst_fabric_n through the test-mode reset bypass; at the tree step the same path read 31 ps
# short, and setup repair at global route then sped its logic up by some 45 ps. The clock-tree
# step and global route each put a chain of buffers in front of any enable under their margin,
# one buffer at a time, while the enable keeps the setup floor at the slow corner.
# In run T10 that enable had 17 ps too little setup at the tree step for any buffer in front of
# it, since the logic before it also carries core-domain paths. Where the worst hold path starts
# at an input port, global route therefore puts the chain right after the port's input buffer,
# in front of all its loads: only paths from that port are delayed, and the reset ports' paths
# are bounded by a one-period maximum delay, not by the enable's setup.
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/clock_report.tcl

proc flow::enable_slack {enable path_delay} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner -to $enable -group_path_count 8] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# The startpoint of the worst hold path to a pin over the corners. Path objects do not outlive
# the next search, so each is read at once.
proc flow::worst_hold_start {pin} {
  set worst ""
  set start ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
      }
    }
  }
  return $start
}

# The input buffer of a port: the one cell on the port's net, if it is a buffer
proc flow::port_buffer {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} { return "" }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { return "" }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# Worst setup slack of the paths from a port, or "" if it has none
proc flow::port_setup {port_name} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -corner $corner -from [get_ports $port_name] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# stage: a word for the buffer names; margin: hold slack to reach (ps); setup_floor: setup slack
# (ps) that the delayed paths keep with one more buffer's delay; parasitics: the
# estimate_parasitics flag; at_ports: 1 to put the chain after the input buffer of the port that
# starts the worst hold path, where there is one.
proc flow::delay_gate_enables {stage margin setup_floor parasitics {at_ports 0}} {
  set block [ord::get_db_block]
  set step_delay 30.0   ;# a BUFx2 RVT at the slow corner, rounded up
  set total 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [sta::find_pin [$inst getName]/ENA]
    set hold [flow::enable_slack $enable min]
    if {$hold eq "" || $hold >= $margin} continue
    set count 0
    set port_name ""
    set port_inst ""
    if {$at_ports} {
      set start [flow::worst_hold_start $enable]
      if {[llength [get_ports -quiet $start]]} {
        set port_inst [flow::port_buffer $start]
        if {$port_inst ne ""} { set port_name $start }
      }
    }
    if {$port_name ne ""} {
      set setup [flow::port_setup $port_name]
      set out_net [[$port_inst findITerm Y] getNet]
      while {$hold < $margin && $count < 24 && ($setup eq "" || $setup - $step_delay >= $setup_floor)} {
        set loads {}
        set load_iterms {}
        foreach iterm [$out_net getITerms] {
          if {[$iterm isOutputSignal]} continue
          lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lappend load_iterms $iterm
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
          -location [flow::pin_location [sta::find_pin [$port_inst getName]/Y]] \
          -buffer_name port_delay_${stage}_${count}_${port_name}
        # The loads now hang on the new buffer's output.
        set out_net [[lindex $load_iterms 0] getNet]
        incr count
        estimate_parasitics $parasitics
        set hold [flow::enable_slack $enable min]
        set setup [flow::port_setup $port_name]
        # Once the worst hold path starts elsewhere, more delay here does not help.
        if {[flow::worst_hold_start $enable] ne $port_name} break
      }
      puts [format "%s: %d delay buffers after the input buffer of %s for %s/ENA" $stage $count $port_name [$inst getName]]
    } else {
      set setup [flow::enable_slack $enable max]
      while {$hold < $margin && $count < 24 && ($setup eq "" || $setup - $step_delay >= $setup_floor)} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $enable] -location [flow::pin_location $enable] \
          -buffer_name enable_delay_${stage}_${count}_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]
        incr count
        estimate_parasitics $parasitics
        set hold [flow::enable_slack $enable min]
        set setup [flow::enable_slack $enable max]
      }
    }
    incr total $count
    set setup_text [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
    puts [format "%s: %s/ENA gets %d delay buffers, hold %.1f ps (margin %.1f), setup %s ps" \
      $stage [$inst getName] $count $hold $margin $setup_text]
    if {$hold < $margin} {
      puts [format "%s: %s/ENA stays under its hold margin" $stage [$inst getName]]
    }
  }
  puts "$stage: $total clock-gate enable delay buffers"
  return $total
}
