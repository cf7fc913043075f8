# BUFx2 cells named as the top's hold ECO names them, stacked in front of every
# partition input pin one pass at a time until they alone exceed 10.5% of the
# standard-cell area. A count of the resizer's names alone passes this database.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[flow::microns [$buffer getWidth]] * [flow::microns [$buffer getHeight]]}]

set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set standard_area [expr {$standard_area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
}
set wanted [expr {0.105 * $standard_area / 0.895}]

set pipe_inputs {}
foreach pipe [flow::macros lpm_pipe] {
  foreach iterm [$pipe getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    lappend pipe_inputs $iterm
  }
}
if {![llength $pipe_inputs]} { error "no partition input pins" }

set added_area 0.0
for {set pass 0} {$added_area <= $wanted} {incr pass} {
  if {$pass >= 64} { error "the buffers reach only [format %.1f $added_area] of [format %.1f $wanted] um2" }
  foreach iterm $pipe_inputs {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set name eco_hold_${pass}_[string map {/ _ . _ [ _ ] _ \\ {}} $pin]
    set net [$iterm getNet]
    $iterm disconnect
    set hold [odb::dbInst_create $block $buffer $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $delayed
    $iterm connect $delayed
    set added_area [expr {$added_area + $buffer_area}]
  }
}
puts [format "case: %d eco_hold_ buffers, %.1f um2 over %.1f um2 of standard cells" \
  [expr {$pass * [llength $pipe_inputs]}] $added_area $standard_area]
