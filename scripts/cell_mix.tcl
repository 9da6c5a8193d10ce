# Cell count, area and threshold-voltage mix of a bdof_satd database
# openroad -exit -no_splash scripts/cell_mix.tcl with MIX_ODB set

read_db $::env(MIX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create L 0 R 0 SL 0]
set cells 0
set taps 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
puts [format "cells %d, taps and fill %d, cell area %.1f um2" $cells $taps $area]
foreach flavour {L R SL} {
  puts [format "%sVT %d (%.1f%%)" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
