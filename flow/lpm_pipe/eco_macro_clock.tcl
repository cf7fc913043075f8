# MACRO CLOCK TRIM ON THE ROUTED ECO
# The swap stage chose the clock chains' sizes on the old wires. Once their nets are routed again,
# the chains' flavours are chosen once more on fresh extraction, which needs no routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# PARASITICS
# As in the swap stage: the cuts get the platform's resistances, and both corners read one SPEF.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_macro_clock.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

# CONSTRAINTS
# After the wires, as in the swap stage
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# TRIM
source $::env(FLOW_LIB_DIR)/macro_clock.tcl
set means [macro_clock::register_means clk_core]
puts "eco: macro clock leads on the routed chains"
macro_clock::report $block $means
set swaps [macro_clock::trim $block sram_clock_root $means 0]
puts "eco: macro clock leads after the trim"
set outside [macro_clock::report $block $means]
puts "eco: $outside fakeram clock pins outside the window"

foreach corner $::env(CORNERS) {
  foreach delay {min max} {
    # The worst over every path group
    set slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -corner $corner \
      -group_path_count 1] { get_property $path slack }]]
    puts [format "eco: worst %s slack at %s %.1f ps after the trim" $delay $corner $slack]
    if {$slack < 0} { error "eco: $delay timing at $corner misses after the macro clock trim" }
  }
}

# CLOCK REPORT
# The port registers' latency on the routed and extracted partition, which the top's tree and
# ECO stages read in place of the tree step's estimate.
flow::clock_report $::env(REPORTS_DIR)/7_clock.rpt $::env(CORNERS) \
  [get_ports {key_valid key_addr[*] key_handle[*] nh_valid nh_index[*] nh_handle[*]}]
puts [exec cat $::env(REPORTS_DIR)/7_clock.rpt]

# WRITE
# The flavours go into a fresh copy, since extraction re-encodes the wires in memory.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ECO_ODB)
set routed_block [[$routed getChip] getBlock]
dict for {name change} $swaps {
  set master [lindex $change 0]
  if {![[$routed_block findInst $name] swapMaster [$routed findMaster $master]]} { error "eco: $name did not take $master" }
}
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
