# MACRO CLOCK LEAD ON A ROUTED BLOCK
# The tree steps set each macro's clock chain on placement estimates at the slow corner, in
# whole BUFx4 steps. Routed and extracted, the partition's fakerams came 21 to 42 ps ahead of the
# registers' mean and the store macros 15 to 53 ps (runs P7 and T17), against 30 to 50 at both
# corners. A chain's lead scales with the corner as its mix of wire and cell delay does, and that
# mix differs from the register tree's, so one whole step cannot put it inside the window at
# both corners. Each chain's cells instead get the flavours, and where sizes are allowed the
# sizes, that put its lead furthest inside the window at both corners. Flavours share one
# layout and need no routing. Sizes move the pins, and the nets of a resized cell are routed
# again.
source $::env(FLOW_LIB_DIR)/clock_report.tcl

namespace eval macro_clock {
  variable low 30.0        ;# ps, the window at both corners
  variable high 50.0
  variable slew_limit 66.0 ;# ps at the slow corner on the macro pin and the chain's inner pins
  variable sizes {BUFx2 BUFx3 BUFx4}
  variable flavours {R L SL}
  # What a trim aims at: the masters it takes, their clock pin, the window, and a delay added
  # behind the pin at each corner. The partitions take their port registers' latency here.
  variable macros [dict create pattern fakeram* pin clk low $low high $high offsets {slow 0.0 fast 0.0}]
  variable current $macros
}

# Mean clock arrival of the registers of one clock at each corner, clock gates and macros left out
proc macro_clock::register_means {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} { error "macro clock: no register of $clock" }
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [flow::mean [lmap pin $pins { flow::clock_arrival $pin $corner }]]
  }
  return $means
}

# The chain's cells from the root's net down to the macro pin
proc macro_clock::chain {inst root} {
  set cells {}
  variable current
  set iterm [$inst findITerm [dict get $current pin]]
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "macro clock: no $root above [$inst getName]" }
    set cell [$driver getInst]
    if {[$cell getName] eq $root} break
    set cells [linsert $cells 0 $cell]
    set iterm [$cell findITerm A]
  }
  return $cells
}

proc macro_clock::leads {pin means} {
  variable current
  set offsets [dict get $current offsets]
  return [lmap corner {slow fast} {
    expr {[dict get $means $corner] - [flow::clock_arrival $pin $corner] - [dict get $offsets $corner]}
  }]
}

# Distance inside the window at the worse corner and side
proc macro_clock::margin {leads} {
  variable current
  set low [dict get $current low]
  set high [dict get $current high]
  lassign $leads slow fast
  return [expr {min($slow - $low, $high - $slow, $fast - $low, $high - $fast)}]
}

proc macro_clock::slew {cells inst} {
  variable current
  set worst [get_property [get_pins [$inst getName]/[dict get $current pin]] slew_max]
  foreach cell [lrange $cells 1 end] {
    set worst [expr {max($worst, [get_property [get_pins [$cell getName]/A] slew_max])}]
  }
  return $worst
}

# Masters that a cell may take: every size and flavour, or the flavours of its present size
# (resize 0). The first cell sits at the end of the root's long net and keeps its size with
# resize 1, so that the net is not routed again; resize 2 frees it too. A cell of a size outside
# the list keeps it.
proc macro_clock::options {cell first resize} {
  variable sizes
  variable flavours
  regexp {^(.*)_ASAP7_75t_} [[$cell getMaster] getName] -> size
  set names {}
  set free [expr {$size in $sizes && ($resize == 2 || ($resize == 1 && !$first))}]
  foreach candidate [expr {$free ? $sizes : [list $size]}] {
    foreach flavour $flavours { lappend names ${candidate}_ASAP7_75t_$flavour }
  }
  return $names
}

# An option's score: the margin inside the window, less a little for each change of size or
# flavour, and much less where a slew goes over the limit.
proc macro_clock::score {cells inst pin means present} {
  variable slew_limit
  set found [leads $pin $means]
  set score [margin $found]
  if {[slew $cells $inst] > $slew_limit} { set score [expr {$score - 100.0}] }
  foreach cell $cells was $present {
    regexp {^(.*)_ASAP7_75t_(.*)$} [[$cell getMaster] getName] -> size flavour
    regexp {^(.*)_ASAP7_75t_(.*)$} $was -> was_size was_flavour
    if {$size ne $was_size} { set score [expr {$score - 0.02}] }
    if {$flavour ne $was_flavour} { set score [expr {$score - 0.01}] }
  }
  return [list $score $found]
}

# The best option for one chain, and its score
proc macro_clock::search {cells inst pin means present resize} {
  set db [ord::get_db]
  set choices {}
  set count 1
  set first 1
  foreach cell $cells {
    lappend choices [options $cell $first $resize]
    set count [expr {$count * [llength [lindex $choices end]]}]
    set first 0
  }
  if {$count <= 1000} {
    set combinations [list {}]
    foreach names $choices {
      set next {}
      foreach combination $combinations {
        foreach name $names { lappend next [concat $combination [list $name]] }
      }
      set combinations $next
    }
    set best_score -1e9
    foreach combination $combinations {
      foreach cell $cells master $combination { $cell swapMaster [$db findMaster $master] }
      lassign [score $cells $inst $pin $means $present] value found
      if {$value > $best_score} { set best_score $value; set best $combination }
    }
  } else {
    # Starts from the present masters and from each master given to every cell that may take it
    set starts [list $present]
    foreach name [lsort -unique [concat {*}$choices]] {
      lappend starts [lmap names $choices was $present { expr {$name in $names ? $name : $was} }]
    }
    set best_score -1e9
    foreach start $starts {
      foreach cell $cells master $start { $cell swapMaster [$db findMaster $master] }
      set current $start
      lassign [score $cells $inst $pin $means $present] current_score found
      for {set pass 0} {$pass < 10} {incr pass} {
        set improved 0
        for {set index 0} {$index < [llength $cells]} {incr index} {
          set cell [lindex $cells $index]
          foreach name [lindex $choices $index] {
            if {$name eq [lindex $current $index]} continue
            $cell swapMaster [$db findMaster $name]
            lassign [score $cells $inst $pin $means $present] value found
            if {$value > $current_score + 0.001} {
              set current_score $value
              lset current $index $name
              set improved 1
            } else {
              $cell swapMaster [$db findMaster [lindex $current $index]]
            }
          }
        }
        if {!$improved} break
      }
      if {$current_score > $best_score} { set best_score $current_score; set best $current }
    }
  }

  return [list $best $best_score]
}

# Tries the options on each macro's chain and keeps the best. Up to 1,000 options are all tried.
# A longer chain changes one cell at a time for as long as that helps, from its present masters
# and from each master given to every cell. Returns a dict of cell
# name to its new master and whether its size changed.
proc macro_clock::trim {block root means resize {target {}}} {
  variable current
  variable macros
  set current [dict merge $macros $target]
  set db [ord::get_db]
  set changes {}
  foreach inst [$block getInsts] {
    if {![string match [dict get $current pattern] [[$inst getMaster] getName]]} continue
    set cells [chain $inst $root]
    set pin [sta::find_pin [$inst getName]/[dict get $current pin]]
    set present [lmap cell $cells { [$cell getMaster] getName }]
    set before [leads $pin $means]
    foreach level [expr {$resize == 2 ? {1 2} : [list $resize]}] {
      lassign [search $cells $inst $pin $means $present $level] best best_score
      if {$best_score >= 0} break
      foreach cell $cells master $present { $cell swapMaster [$db findMaster $master] }
    }

    foreach cell $cells master $best was $present {
      $cell swapMaster [$db findMaster $master]
      if {$master eq $was} continue
      regexp {^(.*)_ASAP7_75t_} $master -> size
      regexp {^(.*)_ASAP7_75t_} $was -> was_size
      dict set changes [$cell getName] [list $master [expr {$size ne $was_size}]]
    }
    puts [format "macro clock: %s %.1f/%.1f ps ahead at the slow/fast corner, now %.1f/%.1f with %s" \
      [$inst getName] {*}$before {*}[leads $pin $means] [join $best " "]]
  }
  set current $macros
  return $changes
}

# The leads as they stand, and how many lie outside the window
proc macro_clock::report {block means {target {}}} {
  variable current
  variable macros
  set current [dict merge $macros $target]
  set outside 0
  foreach inst [$block getInsts] {
    if {![string match [dict get $current pattern] [[$inst getMaster] getName]]} continue
    set found [leads [sta::find_pin [$inst getName]/[dict get $current pin]] $means]
    set inside [expr {[margin $found] >= 0}]
    if {!$inside} { incr outside }
    puts [format "macro clock: %s %.1f ps ahead at the slow corner, %.1f at the fast%s" [$inst getName] {*}$found \
      [expr {$inside ? "" : ", outside the window"}]]
  }
  set current $macros
  return $outside
}
