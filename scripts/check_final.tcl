# Vt mix, routing layers, pins, sliced registers and placed utilization of the final bdof_satd
# openroad -exit -no_splash scripts/check_final.tcl, with FINAL_ODB, PLACED_ODB and CHECK_LOGS to override

set results build/flow/results/asap7/bdof_satd/base
set final_odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/6_final.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "[file dirname $final_odb]/3_place.odb"}]
set logs [expr {[info exists ::env(CHECK_LOGS)] ? $::env(CHECK_LOGS) : "build/checks"}]
set slice_script flow/scripts/slice_place.tcl
foreach path [list $final_odb $placed_odb $slice_script] {
  if {![file exists $path]} {
    puts "FAIL $path does not exist"
    exit 1
  }
}
file mkdir $logs

read_db $final_odb

# Sliced registers
# The flow's own report step writes a line for every register and raises an
# error when one is over 1 um from its site or has lost it. It runs first,
# because it sets globals of its own.
set ::slice_step report
set ::slice_report $logs/slice_place.rpt
file delete $::slice_report
set slice_ok [expr {![catch {source $slice_script} slice_message]}]
set registers 0
set farthest 0.0
if {[file exists $::slice_report]} {
  set file [open $::slice_report]
  gets $file
  while {[gets $file line] >= 0} {
    incr registers
    set distance [lindex [regexp -inline -all {\S+} $line] end]
    if {[string is double -strict $distance]} {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  close $file
}

set passed 0
set failed 0
proc result {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

if {$slice_ok} {
  result [expr {$registers > 0}] [format "sliced registers: %d in %s, farthest %.3f um from its site, limit 1 um" \
    $registers $::slice_report $farthest]
} else {
  result 0 [format "sliced registers: %d in %s, farthest %.3f um, the report step stopped with %s" \
    $registers $::slice_report $farthest $slice_message]
}

set block [ord::get_db_block]

# Vt mix
# Taps, fillers and decaps are left out of both counts, because they carry
# no logic. Tie cells count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$cells > 0 && $share <= 35.0}] [format "SLVT %d of %d standard cells, %.1f%%, limit 35%%" $slvt $cells $share]

# Routing layers
# Every shape of a net counts, vias by their upper layer.
proc upper_level {via} {
  return [[$via getTopLayer] getRoutingLevel]
}
proc layer_name {level} {
  if {$level == 0} {
    return none
  }
  return [[[[ord::get_db] getTech] findRoutingLayer $level] getName]
}
set decoder [odb::dbWireDecoder]
set routed 0
set signal_top 0
set supply_top 0
set over {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set top 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set top [expr {max($top, [upper_level [$decoder getTechVia]])}]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set top [expr {max($top, [upper_level [$decoder getVia]])}]
      } else {
        set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      } elseif {[$box getTechVia] ne "NULL"} {
        set top [expr {max($top, [upper_level [$box getTechVia]])}]
      } else {
        set top [expr {max($top, [upper_level [$box getBlockVia]])}]
      }
    }
  }
  if {$supply} {
    set supply_top [expr {max($supply_top, $top)}]
    continue
  }
  if {$wire ne "NULL"} {
    incr routed
  }
  set signal_top [expr {max($signal_top, $top)}]
  if {$top > 7} {
    lappend over "[$net getName] ([layer_name $top])"
  }
}
set text "signal and clock routing: $routed routed nets, highest layer [layer_name $signal_top], limit M7"
if {[llength $over] > 0} {
  append text "; [llength $over] nets above it, such as [lrange $over 0 4]"
}
result [expr {$routed > 0 && [llength $over] == 0}] $text
result [expr {$supply_top > 0 && $supply_top <= 9}] "supply routing: highest layer [layer_name $supply_top], limit M9"

# Pins on their edges and layers
set die [$block getDieArea]
set pins 0
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  if {[string match row_* $name]} {
    set wanted north
  } elseif {[string match cost_* $name]} {
    set wanted south
  } elseif {[regexp {^(csr_|scan_)|^(clk|cfg_clk|rst_n|cfg_rst_n)$} $name]} {
    set wanted east
  } else {
    set wanted none
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } else {
        set edge inside
      }
      set layer [[$box getTechLayer] getName]
      if {$edge ne $wanted || $layer ni {M4 M5 M6}} {
        lappend wrong "$name ($edge, $layer)"
      }
    }
  }
  if {$boxes == 0} {
    lappend wrong "$name (no pin shape)"
  }
}
set text "pins: [llength $wrong] wrong shapes on $pins pins, wanted every one on its edge and on M4 to M6"
if {[llength $wrong] > 0} {
  append text ", such as [lrange $wrong 0 4]"
}
result [expr {$pins > 0 && [llength $wrong] == 0}] $text

# Utilization at placement
# The same sum as at floorplan: every instance, so cells, taps and macros,
# over the core area.
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_odb
set placed_block [[$placed_db getChip] getBlock]
set used 0.0
foreach inst [$placed_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$placed_block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization at placement %.2f%% in %s, wanted 54 +- 1" \
  $utilization $placed_odb]

puts "check_final: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
