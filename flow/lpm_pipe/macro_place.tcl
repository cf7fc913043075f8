source $::env(FLOW_LIB_DIR)/floorplan.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left   [flow::microns [$core xMin]]
set core_right  [flow::microns [$core xMax]]
set core_top    [flow::microns [$core yMax]]

set first_stage [flow::macros fakeram_256x64]
set seed_table  [flow::macros fakeram7_256x34]
set banks       [flow::macros fakeram_256x128]
if {[llength $first_stage] != 4 || [llength $seed_table] != 2 || [llength $banks] != 2} {
  error "lpm_pipe expects 4 first-stage, 2 seed and 2 bank macros, found [llength $first_stage], [llength $seed_table] and [llength $banks]"
}

# SIDE STACKS
# First-stage macros 0 and 1 with seed macro 0 stand on the west edge, 2 and 3
# with seed macro 1 on the east edge, flush with the north edge. The seed
# macros sit lowest, next to the hash and bank-address logic in the middle.
# Fakeram pins are on the macro's left edge, so the west stack is mirrored.
set west [list [lindex $first_stage 0] [lindex $first_stage 1] [lindex $seed_table 0]]
set east [list [lindex $first_stage 2] [lindex $first_stage 3] [lindex $seed_table 1]]

# Stacked macros stand 0.48 um apart (ten M4 tracks). Abutted, the wire from
# an upper macro's lowest pin broke M4 spacing to the obstruction of the macro
# below it.
set gap 0.48

set top $core_top
foreach inst $west {
  lassign [flow::macro_size $inst] width height
  set top [expr {$top - $height}]
  flow::place_macro_at $inst $core_left $top MY
  set top [expr {$top - $gap}]
}

set top $core_top
foreach inst $east {
  lassign [flow::macro_size $inst] width height
  set top [expr {$top - $height}]
  flow::place_macro_at $inst [expr {$core_right - $width}] $top R0
  set top [expr {$top - $gap}]
}

# BANKS
# The /24 and /32 banks stand back to back in the north middle, flush with the
# north edge, so that each faces a side channel with its 267 signal pins and
# no channel is needed between them. Their words run south to the tag compare
# under the banks.
lassign [flow::macro_size [lindex $banks 0]] bank_width bank_height
set middle [expr {($core_left + $core_right) / 2.0}]
flow::place_macro_at [lindex $banks 0] [expr {$middle - $bank_width}] [expr {$core_top - $bank_height}] R0
flow::place_macro_at [lindex $banks 1] $middle [expr {$core_top - $bank_height}] MY
