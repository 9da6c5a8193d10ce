# Holds the placed bdof_satd and the flow settings to the floorplan and scan targets
# openroad -exit -no_splash scripts/check_floorplan.tcl, with FLOORPLAN_ODB, PLACED_ODB
# and FLOW_CONFIG to override the defaults below

set results build/flow/results/asap7/bdof_satd/base
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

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

foreach path [list $floorplan_odb $placed_odb $config] {
  if {![file exists $path]} {
    puts "FAIL $path does not exist"
    exit 1
  }
}

# Flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 CORE_UTILIZATION 54 CORE_ASPECT_RATIO 0.5 SCAN_CHAINS 8} {
  set actual [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result [expr {$actual eq $value}] "$name is $actual, wanted $value"
}

# Utilization at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization at floorplan %.2f%%, wanted 54 +- 1" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 2.0) <= 0.02}] [format "core aspect %.3f:1, wanted 2:1" $aspect]

# The rest is judged on the placed database.
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# Macros, their orientation and place
set orientations {u_win_l0 MY u_win_l1 R0 u_grad_h MY u_grad_v MY u_pred_sum R0 u_orig R0}
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set owner ""
  foreach name [dict keys $orientations] {
    if {[regexp "(^|\\.)$name\\." [$inst getName]]} {
      set owner $name
    }
  }
  if {$owner eq ""} {
    result 0 "macro [$inst getName] has no place in the floorplan"
    continue
  }
  dict set boxes $owner [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$orient eq [dict get $orientations $owner]}] "$owner is $orient, wanted [dict get $orientations $owner]"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$owner is fixed ([$inst getPlacementStatus])"
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside "$owner lies inside the core"
}
result [expr {[dict size $boxes] == 6}] "six macros found, [dict size $boxes] placed by name"

if {[dict size $boxes] == 6} {
  set left [dict get $boxes u_win_l0]
  set right [dict get $boxes u_win_l1]
  set channel [expr {([$right xMin] - [$left xMax]) / $dbu}]
  result [expr {abs($channel - 30.0) <= 1.0}] "window channel [format %.2f $channel] um, wanted about 30"
  set centre [expr {([$left xMin] + [$right xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0}]
  result [expr {abs($centre) / $dbu <= 1.0}] "window pair centred, off by [um [expr {abs($centre)}]] um"
  # Flush means within one M4 track, because the macro pins are put on tracks.
  set track [expr {round(0.048 * $dbu)}]
  foreach name {u_win_l0 u_win_l1} {
    result [expr {[$core yMax] - [[dict get $boxes $name] yMax] <= $track}] "$name flush with the north core edge"
  }
  foreach name {u_grad_h u_pred_sum} {
    result [expr {[[dict get $boxes $name] yMin] - [$core yMin] <= $track}] "$name flush with the south core edge"
  }
  foreach name {u_grad_h u_grad_v} {
    result [expr {[[dict get $boxes $name] xMin] - [$core xMin] <= $track}] "$name flush with the west core edge"
  }
  foreach name {u_pred_sum u_orig} {
    result [expr {[$core xMax] - [[dict get $boxes $name] xMax] <= $track}] "$name flush with the east core edge"
  }
  foreach {lower upper} {u_grad_h u_grad_v u_pred_sum u_orig} {
    set gap [expr {([[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]) / $dbu}]
    result [expr {$gap >= 0.0 && $gap <= 2.0}] "$upper stands on $lower, gap [format %.2f $gap] um"
  }

  # No column may reach under the window pair, or the strip between them
  # carries the outer lanes' wires.
  foreach name {u_grad_h u_grad_v u_pred_sum u_orig} {
    set box [dict get $boxes $name]
    set clear [expr {[$box xMax] < [$left xMin] || [$box xMin] > [$right xMax]}]
    result $clear "$name clear of the window pair in x"
  }
}

# Keep-outs: no row and no cell within the halo of a macro, and the channels
# held back by soft blockages
set halo [expr {round(2.0 * $dbu)}]
dict for {name box} $boxes {
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr rows
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      incr cells
    }
  }
  result [expr {$rows == 0 && $cells == 0}] "$name keep-out of 2 um holds ($rows rows, $cells cells inside)"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 1}] "$soft soft blockage over the window channel, wanted 1"

# Pins on their edges
set edge_of {row_ north cost_ south csr_ east scan_ east clk east cfg_clk east rst_n east cfg_rst_n east}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {prefix edge} $edge_of {
    if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
      set wanted $edge
      break
    }
  }
  set box [$bterm getBBox]
  set edge none
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  }
  incr count
  if {$wanted eq "" || $edge ne $wanted} {
    lappend misplaced "$name ($edge)"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend misplaced "$name (on $layer)"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "$count pins on their edges and layers; wrong: [lrange $misplaced 0 9]"

set clk_box [[$block findBTerm clk] getBBox]
set off [expr {abs(([$clk_box yMin] + [$clk_box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
result [expr {$off <= 0.05 * [$die dy] / $dbu}] "clk [format %.1f $off] um from the middle of the east edge"

if {[dict exists $boxes u_win_l0]} {
  set over 0
  foreach bterm [$block getBTerms] {
    if {[string match row_* [$bterm getName]]} {
      set box [$bterm getBBox]
      if {[$box xMax] > [[dict get $boxes u_win_l0] xMin] && [$box xMin] < [[dict get $boxes u_win_l1] xMax]} {
        incr over
      }
    }
  }
  result [expr {$over == 0}] "no row pin above the window pair ($over found)"
}

# Supply on M8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  result [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net_name has straps on M8 and M9 ([lsort [dict keys $layers]])"
}

# Scan chains
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Scan inputs and scan-out ports that a net reaches through buffers and inverters
proc scan_targets {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_targets [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
        }
      }
    } else {
      return none
    }
  }
  return none
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set targets [scan_targets [$port getNet]]
  set length 0
  set domains {}
  set ending ""
  set seen [dict create]
  while {1} {
    if {[llength $targets] != 1} {
      set ending "a scan net with [llength $targets] scan loads"
      break
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $seen $object]} {
      set ending "a loop"
      break
    }
    dict set seen $object 1
    incr length
    dict set domains [clock_port [$object findITerm CLK]] 1
    set output [$object findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set ending "an open output"
      break
    }
    set targets [scan_targets [$output getNet]]
  }
  incr chained $length
  set wanted_domain [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  result [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to $ending"
  result [expr {[dict keys $domains] eq $wanted_domain}] "chain $chain clocked by [dict keys $domains], wanted $wanted_domain"
}
result [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops in chains"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
