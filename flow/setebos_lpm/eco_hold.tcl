# HOLD ECO AT THE PARTITION INPUTS AND REGISTERS
# Flat timing of run T11 (both netlists, both SPEFs) read hold at u_pipe3's write-port pins up to
# 6.5 ps short on paths from the broadcast taps, where sign-off, which reads the partitions'
# Liberty views, found +0.5 ps: the views read those paths about 7 ps more favourably than
# flat timing. Threshold swaps cannot give that much. This stage puts a buffer in front of each
# partition input pin that a top register or an input port reaches with less than the margin
# below, and routes the new nets; a top register's data pin that the swaps left short of hold
# gets one the same way; a register clock pin whose slew is over the kit's limit gets a
# clock buffer beside it the same way, a long net over the slew limit gets repeaters, and an input
# port that meets logic without a buffer gets one. It runs in two sessions on the swapped
# database:
#   pick    extracts the wires as sign-off does, adds buffers one at a time with the timing
#           brought up to date after each while the pin keeps its setup floor, and writes
#           the pins and their buffer counts;
#   insert  adds the same buffers and repeaters to a fresh copy (extraction would re-encode its
#           wires), places them, routes their nets and those of the clock cells that the swap
#           stage resized, and fills.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/clock_report.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/7_hold_inserted.txt

set margin 10.0        ;# ps of hold at the fast corner, in this stage's own extraction
set register_margin 3.0  ;# ps of hold at either corner for a top register's data pin
set setup_floor 20.0   ;# ps of setup at the slow corner that a pin keeps after a buffer
set port_setup_floor 40.0  ;# the same after the buffer for a pin that an input port reaches: flat reads up to 23 less
set buffer_cell BUFx2_ASAP7_75t_R
set clock_slew_limit 60.0  ;# ps at SS for a register's clock pin; the kit limit is 60 ps at TT, which reads about 5% less
set clock_buffer_cell BUFx4_ASAP7_75t_L
set slew_limit 304.0       ;# ps at SS on a standard cell's signal pin, 95% of the kit's 320
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_span 80.0     ;# um of wire that a repeater drives before the next one
set repeater_file $::env(RESULTS_DIR)/7_repeaters.txt
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffer_file $::env(RESULTS_DIR)/7_port_buffers.txt

# Hold buffers and clock-pin buffers get prefixes of their own, since the final check counts
# the hold buffers by name.
proc buffer_name {pin count {prefix eco_hold}} {
  return ${prefix}_${count}_[string map {/ _ . _ [ _ ] _ $ _ \\ {}} $pin]
}

# Takes a buffer out again and joins its loads to its input net
proc take_out {inst} {
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  set in [$a getNet]
  set out [$y getNet]
  set loads {}
  foreach iterm [$out getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  foreach iterm $loads { $iterm disconnect }
  $a disconnect
  $y disconnect
  foreach iterm $loads { $iterm connect $in }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

if {$::env(ECO_HOLD_STEP) eq "pick"} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  source $::env(BLOCK_DIR)/final_report.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_hold.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  # The SDC after the wires, as in the swap stage, so that the port budgets count from the
  # register that sign-off takes.
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]

  # Worst slack to a pin and the startpoint of that path; path objects are read at once.
  proc worst_to {pin path_delay corner} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -to $pin -group_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }

  set picks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_pipe"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      lassign [worst_to $pin min fast] hold start
      if {$hold eq "" || $hold >= $margin} continue
      # Lookup ports reach the partitions through their input buffers. This stage reads their
      # hold as sign-off does, now that the SDC comes after the wires (run T15's flow left
      # key1_addr[0] -4.3 ps short at FF). Flat timing reads setup into a partition up to
      # 23 ps worse than the views, so a pin that a port reaches keeps a higher setup floor,
      # judged after the buffer: a buffer that leaves less comes out again.
      set count 0
      lassign [worst_to $pin max slow] setup
      if {[llength [get_ports -quiet $start]]} {
        while {$hold < $margin && $count < 4} {
          insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
            -buffer_name [buffer_name $name $count]
          lassign [worst_to $pin max slow] after
          if {$after ne "" && $after < $port_setup_floor} {
            # insert_buffer appends a number to the name: the buffer is the pin's new driver.
            take_out [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            puts [format "eco: %s keeps no buffer %d, setup would fall to %.1f ps" $name $count $after]
            break
          }
          incr count
          lassign [worst_to $pin min fast] hold
          set setup $after
        }
      }
      while {![llength [get_ports -quiet $start]] && $hold < $margin && $count < 4
             && ($setup eq "" || $setup - 30.0 >= $setup_floor)} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
          -buffer_name [buffer_name $name $count]
        incr count
        lassign [worst_to $pin min fast] hold
        lassign [worst_to $pin max slow] setup
      }
      puts [format "eco: %s gets %d buffers, hold %.1f ps at the fast corner from %s, setup %s" \
        $name $count $hold $start $setup]
      if {$count} { lappend picks [list $name $count] }
    }
  }
  # REGISTER DATA PINS
  # The swaps only make cells slower, and a path whose cells are all RVT already cannot get
  # more hold that way. Such a top register pin short of hold at either corner gets a buffer,
  # while its setup keeps the floor. SS can be the worse corner, because the tree's skew
  # between two leaves grows with its delay.
  proc hold_both {pin} {
    set worst inf
    foreach corner {slow fast} {
      lassign [worst_to $pin min $corner] slack
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  set short {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $register_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      if {[[$inst getMaster] getName] eq "lpm_pipe"} continue
      lappend short [get_full_name $pin]
    }
  }
  foreach name [lsort -unique $short] {
    set pin [sta::find_pin $name]
    set count 0
    set hold [hold_both $pin]
    lassign [worst_to $pin max slow] setup
    while {$hold < $register_margin && $count < 2
           && ($setup eq "" || $setup - 30.0 >= $setup_floor)} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
        -buffer_name [buffer_name $name $count]
      incr count
      set hold [hold_both $pin]
      lassign [worst_to $pin max slow] setup
    }
    puts [format "eco: %s gets %d buffers, hold %.1f ps at the worse corner, setup %s" $name $count $hold $setup]
    if {$count} { lappend picks [list $name $count] }
  }

  # CLOCK PINS
  # The kit limits a register's clock-pin slew to 60 ps at the typical corner. A pin at the far
  # end of a long leaf net can pass it on the wire alone (run T15: u_tap.u_done_sync.q, 23.7 ps
  # at its leaf buffer, 70.3 ps at the pin at SS, 66.45 ps at TT). Such a pin, read at SS,
  # gets a clock buffer of its own beside it, kept only while the register's data pins keep
  # the hold margin at FF with its clock that much later.
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $clock_slew_limit} continue
    set name [get_full_name $pin]
    set data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set data [lsearch -all -inline -not -exact $data $pin]
    insert_buffer -buffer_cell $clock_buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
      -buffer_name [buffer_name $name 0 eco_clock_pin]
    set after [get_property $pin slew_max]
    set hold ""
    foreach d $data {
      lassign [worst_to $d min fast] slack
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} { set hold $slack }
    }
    if {$hold ne "" && $hold < $margin} {
      take_out [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      puts [format "eco: %s keeps no clock buffer, hold at its data pins would fall to %.1f ps" $name $hold]
      continue
    }
    puts [format "eco: %s gets a clock buffer, slew %.1f to %.1f ps at SS, hold at its data pins %s ps" \
      $name $slew $after $hold]
    lappend picks [list $name 1 $clock_buffer_cell]
  }

  # LONG NETS
  # A signal net whose standard-cell loads the swap stage left over the slew limit at SS, behind
  # a driver with no faster flavour, gets repeaters along its loads (run T18: the four taps'
  # bist_start, one BUFx12f 380 um from pipe 3's tap, 739.6 ps there). Loads are taken in order
  # of distance from the driver; a load beyond the span gets a repeater at the span's end on the
  # way to it, which drives every load from there on.
  proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
  set repeaters {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
      lappend loads $pin
    }
    if {$worst < $slew_limit} continue
    set source [flow::pin_location [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set order [lsort -real -index 0 [lmap pin $loads { list [distance $source [flow::pin_location $pin]] $pin }]]
    set remaining [lmap entry $order { lindex $entry 1 }]
    set count 0
    while {[llength $remaining]} {
      set next [flow::pin_location [lindex $remaining 0]]
      set length [distance $source $next]
      if {$length <= $repeater_span} {
        set remaining [lrange $remaining 1 end]
        continue
      }
      set share [expr {$repeater_span / $length}]
      set source [lmap a $source b $next { expr {$a + ($b - $a) * $share} }]
      set names [lmap pin $remaining { get_full_name $pin }]
      insert_buffer -buffer_cell $repeater_cell -load_pins $remaining -location $source \
        -buffer_name eco_repeater_[llength $repeaters]
      lappend repeaters [list {*}[lmap value $source { format %.3f $value }] $repeater_cell {*}$names]
      incr count
    }
    # A net over the limit with every load within the span is too heavy rather than too long
    # (run T19: a BUFx10 at placement with 113 loads, 334.8 ps). Its farther half of loads gets
    # a repeater of its own at their centre.
    if {$count == 0 && [llength $loads] > 1} {
      set half [lrange [lmap entry $order { lindex $entry 1 }] [expr {[llength $loads] / 2}] end]
      set centre {0.0 0.0}
      foreach pin $half { set centre [lmap a $centre b [flow::pin_location $pin] { expr {$a + $b / [llength $half]} }] }
      set names [lmap pin $half { get_full_name $pin }]
      insert_buffer -buffer_cell $repeater_cell -load_pins $half -location $centre \
        -buffer_name eco_repeater_[llength $repeaters]
      lappend repeaters [list {*}[lmap value $centre { format %.3f $value }] $repeater_cell {*}$names]
      incr count
    }
    set after 0.0
    foreach pin $loads { set after [expr {max($after, [get_property $pin slew_max])}] }
    puts [format "eco: net %s gets %d repeaters, worst slew at SS %.1f ps, %.1f after (new nets without parasitics)" \
      [$net getName] $count $worst $after]
  }
  set file [open $repeater_file w]
  foreach repeater $repeaters { puts $file $repeater }
  close $file
  puts "eco: [llength $repeaters] repeaters on long nets, listed in $repeater_file"

  # PORT BUFFERS
  # Every input port meets a buffer before any logic. The scan stitch hangs the scan-out gates
  # on the scan_enable port's own net beside the port's input buffer (run R6: eight AND2 gates,
  # which sign-off's electrical check found once shift timed scan_enable). Such loads get a
  # buffer of their own at their centre.
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set bare {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {^BUF} [$master getName]]} continue
      lappend bare [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $bare]} continue
    set centre {0.0 0.0}
    foreach pin $bare { set centre [lmap a $centre b [flow::pin_location $pin] { expr {$a + $b / [llength $bare]} }] }
    set names [lmap pin $bare { get_full_name $pin }]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $bare -location $centre \
      -buffer_name eco_port_buffer_[$bterm getName]
    lappend port_buffers [list {*}[lmap value $centre { format %.3f $value }] [$bterm getName] {*}$names]
    puts "eco: port [$bterm getName] meets [llength $bare] loads without a buffer; they get one at $centre"
  }
  set file [open $port_buffer_file w]
  foreach entry $port_buffers { puts $file $entry }
  close $file
  puts "eco: [llength $port_buffers] input ports get a buffer, listed in $port_buffer_file"

  foreach corner $::env(CORNERS) {
    foreach check {min max} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts [format "eco: worst %s slack at %s %.1f ps after the buffers (new nets without parasitics)" \
        $check $corner $worst]
    }
  }
  set file [open $list_file w]
  foreach pick $picks { puts $file $pick }
  close $file
  puts "eco: [llength $picks] partition input, register and clock pins get buffers, listed in $list_file"
} else {
  set file [open $list_file]
  set picks [split [string trim [read $file]] \n]
  close $file
  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
  set old {}
  foreach inst [$block getInsts] {
    dict set old [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set touched {}
  foreach pick $picks {
    if {$pick eq ""} continue
    lassign $pick name count cell
    set prefix eco_hold
    if {$cell eq ""} { set cell $buffer_cell }
    if {$cell eq $clock_buffer_cell} { set prefix eco_clock_pin }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: no pin $name" }
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [flow::pin_location $pin] \
        -buffer_name [buffer_name $name $k $prefix]
    }
  }
  set file [open $repeater_file]
  set index 0
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    set names [lrange $line 3 end]
    set pins [lmap name $names { sta::find_pin $name }]
    lappend touched [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    insert_buffer -buffer_cell [lindex $line 2] -load_pins $pins -location [lrange $line 0 1] \
      -buffer_name eco_repeater_$index
    incr index
  }
  close $file
  set file [open $port_buffer_file]
  set port_count 0
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    set pins [lmap name [lrange $line 3 end] { sta::find_pin $name }]
    lappend touched [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins -location [lrange $line 0 1] \
      -buffer_name eco_port_buffer_[lindex $line 2]
    incr port_count
  }
  close $file
  detailed_placement
  dict for {name status} $old {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  # The clock chain cells that the swap stage resized have their pins elsewhere now.
  set resized_file $::env(RESULTS_DIR)/7_macro_resized.txt
  set resized 0
  if {[file exists $resized_file]} {
    set file [open $resized_file]
    foreach name [split [string trim [read $file]] \n] {
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend touched [[$iterm getNet] getName] }
      }
      incr resized
    }
    close $file
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # The router can stop with DRT-1231 on a pin of a net that this stage did not touch (run T18:
  # u_cmd_fifo.g_row[13].entry[6]'s D, 24 minutes in, when it ripped that net up near other
  # violations). Such a net's wires are taken off too, and the route starts again; the router
  # writes nothing back when it stops. The nets it stopped on in earlier runs are listed in
  # flow/setebos_lpm/eco_route_nets.txt and go from the start. The pin is read from this
  # session's log, which the flow writes as it goes.
  set route_nets [open $::env(BLOCK_DIR)/eco_route_nets.txt]
  set listed {}
  foreach line [split [read $route_nets] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "eco: listed net $name is not in this design"; continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend listed $name
  }
  close $route_nets
  global_route -end_incremental
  puts "eco: [llength $listed] listed nets routed again from the start"

  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_hold_route_drc.rpt -verbose 1} message]} break
    after 5000
    set file [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt >= 4 || ![llength $pins]} { error "eco: detailed route stopped: $message" }
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: no pin $pin_name" }
    set net [$iterm getNet]
    puts "eco: route attempt $attempt stopped at $pin_name; net [$net getName] is routed again (add it to eco_route_nets.txt)"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco: [llength $picks] partition input and clock pins got their buffers and $index long-net repeaters and $port_count port buffers went in; their nets and those of $resized resized clock cells were routed again"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
