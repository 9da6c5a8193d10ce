# Legal placement, legal macros and connected supplies of a placed bdof_satd
# openroad -exit -no_splash scripts/check_placed.tcl, with PLACED_ODB to override

set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/results/asap7/bdof_satd/base/3_place.odb"}]
if {![file exists $placed_odb]} {
  puts "FAIL $placed_odb does not exist"
  exit 1
}
read_db $placed_odb

set failed 0
proc result {ok text} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Standard cells
# check_placement raises an error on any illegal cell, so catch it as a failure.
set legal [expr {![catch {check_placement -verbose} message]}]
result $legal "check_placement [expr {$legal ? "clean" : $message}]"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 6}] "[llength $macros] macros, wanted 6"

set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result $on_grid "$name on the manufacturing grid"
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  result $inside "$name inside the die"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      result 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance, macros and taps included, is on a net of its kind.
set unconnected {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unconnected] == 0 && $pins > 0}] "[expr {$pins - [llength $unconnected]}] of $pins supply pins connected; not: [lrange $unconnected 0 9]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ok [expr {$net ne "NULL" && ![catch {check_power_grid -net $net_name} message]}]
  result $ok "$net_name grid in one piece"
}

puts "check_placed: $failed failed"
if {$failed > 0} {
  exit 1
}
