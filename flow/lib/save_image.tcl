read_db $::env(IMAGE_ODB)

# The GUI cannot write images on this machine, so the boxes go to a small
# drawing script: die, cells, macros and ports, in microns.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set boxes [file join $::env(IMAGE_WORK) [file rootname [file tail $::env(IMAGE_FILE)]].boxes]
set out [open $boxes w]
proc put_box {out kind box units} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
put_box $out die [$block getDieArea] $units
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox] $units
  } elseif {[string match TAPCELL* [$master getName]]} {
    put_box $out tap [$inst getBBox] $units
  } else {
    put_box $out cell [$inst getBBox] $units
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    put_box $out pin [$bpin getBBox] $units
  }
}
close $out

exec $::env(PYTHON_EXE) $::env(FLOW_LIB_DIR)/save_image.py $boxes $::env(IMAGE_FILE) >@ stdout 2>@ stderr
