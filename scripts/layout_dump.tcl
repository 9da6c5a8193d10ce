# Instance boxes of a bdof_satd database, one line each, for the layout picture
# openroad -exit -no_splash scripts/layout_dump.tcl with LAYOUT_ODB and LAYOUT_BOXES set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Groups by cell kind and by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    set group tap
  } elseif {[string match g_lane* $name]} {
    set group gradient
  } elseif {[string match u_corr.* $name]} {
    set group correlation
  } elseif {[string match g_correct* $name]} {
    set group correction
  } elseif {[string match u_satd.* $name]} {
    set group satd
  } elseif {[string match u_row_fetch.* $name]} {
    set group fetch
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
