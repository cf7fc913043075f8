# Run as yosys -c. Every check below is a cone check on the netlist after the
# mode's pins are held constant and the constants are propagated through the
# kit's combinational cell functions. Sequential cells, clock gates and macros
# stay black boxes, so their outputs are free. A check passes only when no
# combinational path is left, which means there is no dependence at all, so a
# pass is sound. A failure can be a false alarm, never a false pass.
yosys -import

set level $::env(PROOF_LEVEL)
set netlist $::env(PROOF_NETLIST)
set work $::env(PROOF_WORK)
set result $::env(PROOF_RESULT)
set platform_lib $::env(PROOF_PLATFORM_LIB)
file delete -force $result
file mkdir $work

set failures 0
set checks 0

proc report {check ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    incr failures
    puts "FAIL $check: $detail"
  }
}

# Names of the objects in a selection. tee writes the list to a file, because
# select does not return it to Tcl.
proc selected {expression} {
  global work
  set list_file $work/selection.txt
  file delete -force $list_file
  tee -q -o $list_file select -list {*}$expression
  if {![file exists $list_file]} { error "yosys wrote no list for: $expression" }
  set names {}
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} { lappend names [regsub {^[^/]*/} $line {}] }
  }
  close $channel
  return $names
}

proc expect_none {check what expression} {
  set names [selected $expression]
  if {![llength $names]} {
    report $check 1 "no $what"
  } else {
    report $check 0 "[llength $names] $what: [join [lrange [lsort $names] 0 9] {, }]"
  }
}

proc expect_count {check what expression minimum} {
  set count [llength [selected $expression]]
  report $check [expr {$count >= $minimum}] "$count $what, at least $minimum expected"
}

# SCAN FLOP FUNCTION
# Proved once for every scan flop of the kit from its Liberty next-state
# function: with SE low the next state does not depend on SI, and with SE high
# it does not depend on D. The structural checks below rely on both.
foreach vt {RVT LVT SLVT} {
  read_liberty -ignore_miss_func [glob $platform_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set scan_cells {}
foreach drive {1 2 3 4} {
  foreach vt {R L SL} { lappend scan_cells SDFHx${drive}_ASAP7_75t_$vt }
}
set lemma_file $work/scan_flop_lemma.v
set channel [open $lemma_file w]
foreach cell $scan_cells {
  puts $channel "module hold_si_$cell (input CLK, D, SI0, SI1, output Q0, Q1);"
  puts $channel "  $cell first  (.CLK(CLK), .D(D), .SE(1'b0), .SI(SI0), .QN(Q0));"
  puts $channel "  $cell second (.CLK(CLK), .D(D), .SE(1'b0), .SI(SI1), .QN(Q1));"
  puts $channel "endmodule"
  puts $channel "module hold_d_$cell (input CLK, SI, D0, D1, output Q0, Q1);"
  puts $channel "  $cell first  (.CLK(CLK), .D(D0), .SE(1'b1), .SI(SI), .QN(Q0));"
  puts $channel "  $cell second (.CLK(CLK), .D(D1), .SE(1'b1), .SI(SI), .QN(Q1));"
  puts $channel "endmodule"
}
close $channel
read_verilog $lemma_file
foreach cell $scan_cells {
  foreach lemma [list hold_si_$cell hold_d_$cell] {
    design -save cells
    hierarchy -top $lemma
    flatten
    set log $work/$lemma.log
    tee -q -o $log sat -seq 2 -set-init-zero -prove-skip 1 -prove Q0 Q1
    set channel [open $log]
    set text [read $channel]
    close $channel
    report scan_flop_function [regexp {SUCCESS!} $text] "$lemma from the Liberty next state"
    design -load cells
  }
}
design -reset

# NETLIST
# Combinational cells are read with their functions, sequential cells and
# macros as boxes with pin directions only. At the top the partition is a box.
foreach lib [glob $::env(PROOF_LIBS)/*.lib] { read_liberty $lib }
foreach vt {RVT LVT SLVT} {
  read_liberty -lib [glob $platform_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram_256x128 fakeram7_2048x39} {
  read_liberty -lib $platform_lib/$macro.lib
}
if {$level eq "setebos_lpm"} {
  read_verilog $::env(PROOF_PIPE_NETLIST)
  blackbox lpm_pipe
}
read_verilog $netlist
hierarchy -check -top $level
yosys cd $level
design -save netlist

# The mode's pins are tied before flattening, while the port nets have no
# other driver, and the constants are then propagated with x kept as x. ABC
# then rebuilds the logic between the boxes from its function, because
# constant folding alone leaves redundant paths, such as the reset bypass
# muxes' path from the synchronizer stages in test_mode.
proc hold {values} {
  global level
  design -load netlist
  yosys cd $level
  dict for {port value} $values {
    delete -port w:$port
    connect -set $port 1'b$value
  }
  flatten
  delete t:\$scopeinfo
  splitnets -ports
  setattr -set keep 1 c:* t:\$_* %d
  opt -keepdc
  abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
  opt -keepdc
  hilomap -singleton -hicell PROOF_ONE Y -locell PROOF_ZERO Y
}

# An x in the netlist would be folded away by the propagation.
set channel [open $netlist]
set text [read $channel]
close $channel
report netlist_defined [expr {![regexp {'b[01]*[xXzZ]} $text]}] "no x or z constant in the netlist"
unset text

# Every cell that is left must be a known box. A cell type outside this list
# could hold state or pass a path that the cone checks do not see.
hold {}
set known {t:SDFH* t:DFFHQN* t:DFFASRHQN* t:DLL* t:ICG* t:fakeram* t:lpm_pipe t:PROOF_*}
set unknown {c:* t:$_* %d}
foreach type $known { lappend unknown $type %d }
expect_none known_cells "cells of another sequential or unknown type" $unknown

# The zero and one nets after propagation, with their aliases
set zero {t:PROOF_ZERO %x:+[Y] t:PROOF_ZERO %d %a}
set one {t:PROOF_ONE %x:+[Y] t:PROOF_ONE %d %a}

# Cells reached through pins other than the allowed ones from the fanout of a
# source, and output ports in that fanout
proc loads_outside {source allowed_pins} {
  set cone [concat $source %coe*]
  return [concat $cone %co1:-\[[join $allowed_pins ,]\] $cone %d  $cone %a o:* %i]
}

# FUNCTIONAL, CAPTURE AND BIST: SCAN_ENABLE LOW
# The false setup path to scan_out rests on these. With scan_enable low every
# scan flop ignores SI, so whatever reaches an SI pin does not reach a next
# state.
foreach test_mode {0 1} {
  hold [dict create scan_enable 0 test_mode $test_mode]
  set mode "scan_enable 0, test_mode $test_mode"

  expect_none se_low_tm$test_mode "scan flops whose SE is not held at 0 ($mode)" \
    [concat t:SDFH* $zero %x1:+\[SE\] t:SDFH* %i %d]

  if {$level eq "lpm_pipe"} {
    expect_count scan_in_reaches_si_tm$test_mode "scan flops on scan_in through SI" \
      {i:scan_in* %coe* %co1:+[SI] t:SDFH* %i} 8
    expect_none scan_in_cone_tm$test_mode "cells or ports that scan_in reaches other than an SI pin ($mode)" \
      [loads_outside i:scan_in* {SI}]
  } else {
    expect_none pipe_scan_enable_low_tm$test_mode "partitions whose scan_enable is not held at 0 ($mode)" \
      [concat t:lpm_pipe $zero %x1:+\[scan_enable\] t:lpm_pipe %i %d]
    expect_none scan_out_low_tm$test_mode "scan_out ports not held at 0 ($mode)" \
      [concat o:scan_out* $zero %d]
    set pipe_out {t:lpm_pipe %x:+[scan_out] t:lpm_pipe %d}
    expect_count pipe_scan_out_tm$test_mode "partition scan_out nets" $pipe_out 32
    expect_none pipe_scan_out_cone_tm$test_mode "cells or ports that a partition's scan_out reaches other than SI or a partition's scan_in ($mode)" \
      [loads_outside $pipe_out {SI scan_in}]
  }
}

# SHIFT: SCAN_ENABLE AND TEST_MODE HIGH
# The shift constraints leave scan_enable free so that its own paths are timed,
# but it is high at every shift edge, and the cuts below rest on that value.
hold [dict create scan_enable 1 test_mode 1]
set mode "scan_enable 1, test_mode 1"

expect_none se_high "scan flops whose SE is not held at 1 ($mode)" \
  [concat t:SDFH* $one %x1:+\[SE\] t:SDFH* %i %d]

# The chain inputs: SI pins, lockup latches, the partitions' scan inputs and
# the scan_out ports, with their combinational input cone
set chain_cone {t:SDFH* %x:+[SI] t:SDFH* %d t:DLL* %x:+[D] t:DLL* %d %u t:lpm_pipe %x:+[scan_in] t:lpm_pipe %d %u o:scan_out* %u %cie*}
if {$level eq "lpm_pipe"} {
  expect_none chain_closed "cells or ports other than chain elements that drive a chain input ($mode)" \
    [concat $chain_cone %ci1 $chain_cone %d t:SDFH* %d t:DLL* %d t:PROOF_* %d $chain_cone %a i:* %i i:scan_in* %d]
  expect_none flops_scanned "edge-triggered flops that are not scan flops" {t:DFF*}
} else {
  expect_none pipe_scan_enable_high "partitions whose scan_enable is not held at 1 ($mode)" \
    [concat t:lpm_pipe $one %x1:+\[scan_enable\] t:lpm_pipe %i %d]

  # Flops on clk_core and clk_fabric, through buffers, inverters and clock gates
  select -set clock_net i:clk_core i:clk_fabric
  for {set depth 0} {$depth < 4} {incr depth} {
    select -set clock_net @clock_net %coe* @clock_net %coe* %co1:+\[CLK\] t:ICG* %i %co1
  }
  select -set clocked @clock_net %co1:+\[CLK\] t:SDFH* t:DFF* %u %i
  expect_count clocked_flops "flops on clk_core or clk_fabric" @clocked 4000

  # The fabric-to-core and core-to-fabric hold cuts in shift rest on these.
  select -set synchronizer @clocked t:DFF* %i c:*_sync.* c:u_reset_ctrl.*.stage* %u %i
  expect_count synchronizer_flops "unscanned synchronizer flops" @synchronizer 2
  expect_none clocked_scanned_or_synchronizer "flops on clk_core or clk_fabric that are neither scan flops nor synchronizer stages" \
    {@clocked t:SDFH* %d @synchronizer %d}

  # The synchronizer stages are neither scan flops nor latches, so they feed
  # no chain if every chain input is driven by chain elements only.
  expect_none chain_closed "cells or ports other than chain elements that drive a chain input ($mode)" \
    [concat $chain_cone %ci1 $chain_cone %d t:SDFH* %d t:DLL* %d t:PROOF_* %d t:lpm_pipe %d \
            $chain_cone %ci1:-\[scan_out\] $chain_cone %d t:lpm_pipe %i \
            $chain_cone %a i:* %i i:scan_in* %d]

  # The removal cut into the reset synchronizers rests on this: in test_mode
  # their stages reach nothing but the next stage.
  select -set reset_stage c:u_reset_ctrl.*.stage*
  expect_count reset_stages "reset synchronizer stages" @reset_stage 8
  set stage_cone {@reset_stage %co1 @reset_stage %d %coe*}
  expect_none reset_stage_cone "pins or ports other than a stage's D that a reset synchronizer stage reaches ($mode)" \
    [concat [loads_outside {@reset_stage %co1 @reset_stage %d} {D}] $stage_cone %co1:+\[D\] $stage_cone %d @reset_stage %d]
}

puts "exception proofs: $level, $checks checks, $failures failures"
if {!$failures} {
  set channel [open $result w]
  close $channel
}
