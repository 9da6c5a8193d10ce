# Bit-sliced placement of the lane registers, and its displacement report

# Flops that drive a pin, through combinational cells only
proc slice_sources { inst } {
  set found {}
  set seen [dict create $inst 1]
  set pins [list [$inst findITerm D]]
  while { [llength $pins] > 0 && [dict size $seen] < 4000 } {
    set pin [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    set net [$pin getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { [dict exists $seen $source] } {
      continue
    }
    dict set seen $source 1
    set master [$source getMaster]
    if { [regexp {^(SDF|DFF)} [$master getName]] } {
      lappend found $source
    } elseif { ![$master isBlock] } {
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend pins $iterm
        }
      }
    }
  }
  return $found
}

# Lane registers by name in the flat netlist
proc slice_registers { block } {
  set registers {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if { [regexp {^g_lane\[([0-9]+)\]\.u_lane\.(.*)$} $name -> lane rest] } {
      set group gradient
    } elseif { [regexp {^g_correct\[([0-9]+)\]\.u_correct\.(.*)$} $name -> lane rest] } {
      set group correction
    } elseif { [regexp {^u_corr\.(.*)$} $name -> rest] } {
      set group correlation
      set lane -1
    } else {
      continue
    }

    # register name and bit indices, without the synthesis suffix
    regsub {\$_.*$} $rest {} rest
    set bits {}
    while { [regexp {^(.*)\[([0-9]+)\]$} $rest -> rest bit] } {
      set bits [linsert $bits 0 $bit]
    }
    lappend registers [list $inst $group $lane $rest $bits]
  }
  return $registers
}

# place before global placement, report after detailed placement or later
if { [info exists ::slice_step] } {
  set step $::slice_step
} elseif { [info exists ::env(SLICE_STEP)] } {
  set step $::env(SLICE_STEP)
} else {
  utl::error FLW 9301 "slice_place: set ::slice_step or SLICE_STEP to place or report"
}
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set registers [slice_registers $block]
if { [llength $registers] == 0 } {
  utl::error FLW 9302 "slice_place: no gradient, correlation or correction registers found"
}

if { $step == "report" } {
  if { [info exists ::slice_report] } {
    set path $::slice_report
  } else {
    set path $::env(REPORTS_DIR)/slice_place.rpt
  }
  set out [open $path w]
  puts $out [format "%-64s %19s %19s %8s" register "assigned site, um" "location, um" "distance"]
  set worst 0.0
  set far 0
  set missing 0
  foreach register $registers {
    set inst [lindex $register 0]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set site_x [odb::dbIntProperty_find $inst slice_site_x]
    set site_y [odb::dbIntProperty_find $inst slice_site_y]
    set box [$inst getBBox]
    if { $site_x == "NULL" || $site_y == "NULL" } {
      puts $out [format "%-64s %19s %9.3f %9.3f %8s" $name "none" \
        [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] "-"]
      incr missing
      continue
    }
    set x [expr { [$site_x getValue] / $dbu }]
    set y [expr { [$site_y getValue] / $dbu }]
    set distance [expr { hypot([$box xMin] / $dbu - $x, [$box yMin] / $dbu - $y) }]
    set worst [expr { max($worst, $distance) }]
    if { $distance > 1.0 } {
      incr far
    }
    puts $out [format "%-64s %9.3f %9.3f %9.3f %9.3f %8.3f" $name $x $y \
      [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] $distance]
  }
  close $out

  set placed [odb::dbIntProperty_find $block slice_registers]
  set expected [expr { $placed == "NULL" ? 0 : [$placed getValue] }]
  puts [format "slice_place: %d registers, %d placed before global placement, worst distance %.3f um,\
    %d over 1 um, %d without a site, report in %s" \
    [llength $registers] $expected $worst $far $missing $path]
  if { $far > 0 || $missing > 0 || $expected != [llength $registers] } {
    utl::error FLW 9303 "slice_place: registers moved from their sites or lost, see $path"
  }
  return
}

if { $step != "place" } {
  utl::error FLW 9304 "slice_place: unknown step $step"
}
foreach register $registers {
  if { [[lindex $register 0] isFixed] } {
    utl::error FLW 9305 "slice_place: [[lindex $register 0] getName] is fixed already"
  }
}

# Rows, merged by height. A row cut by a macro leaves several segments.
set site_width 0
set lines [dict create]
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] x y
  dict lappend lines $y [list $x [expr { $x + [$row getSiteCount] * $site_width }] [$row getOrient]]
}
set heights [lsort -integer [dict keys $lines]]

# Obstacles: fixed cells, macros and every kind of blockage
set obstacles [dict create]
set boxes {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  foreach y $heights {
    if { $y < [$box yMax] && $y + $row_height > [$box yMin] } {
      dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Slots: one register at most in each, a quarter of the slot wide, so that
# the lane logic has room around its registers.
set widest 0
foreach register $registers {
  set widest [expr { max($widest, [[[lindex $register 0] getMaster] getWidth]) }]
}
set pad 0
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set gap [expr { max(2, $pad) * $site_width }]
set pitch [expr { $site_width * int(ceil(4.0 * $widest / $site_width)) }]
# The slices share the width left between the macro columns at the core's
# mid-height.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_end [$core xMax]
set core_middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set core_middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock] || [$box yMin] > $core_middle_y || [$box yMax] < $core_middle_y } {
    continue
  }
  if { [$box xMax] < $core_middle_x } {
    set core_x [expr { max($core_x, [$box xMax]) }]
  } elseif { [$box xMin] > $core_middle_x } {
    set core_end [expr { min($core_end, [$box xMin]) }]
  }
}
set core_width [expr { $core_end - $core_x }]
set slots_per_line [expr { $core_width / $pitch }]

# Legal x in a slot, or -1. A slot holds one register with the gap kept on
# both sides.
proc slice_slot_x { y slot } {
  upvar 1 lines lines obstacles obstacles pitch pitch core_x core_x gap gap widest widest \
    site_width site_width slot_cache slot_cache
  set key "$y,$slot"
  if { [dict exists $slot_cache $key] } {
    return [dict get $slot_cache $key]
  }
  set low [expr { $core_x + $slot * $pitch }]
  set high [expr { $low + $pitch }]
  set result -1
  foreach segment [dict get $lines $y] {
    lassign $segment start end
    set x [expr { max($low, $start) + $gap }]
    set x [expr { $start + $site_width * int(ceil(double($x - $start) / $site_width)) }]
    set blocked 1
    while { $blocked && $x + $widest + $gap <= min($high, $end) } {
      set blocked 0
      if { [dict exists $obstacles $y] } {
        foreach interval [dict get $obstacles $y] {
          lassign $interval left right
          if { $x - $gap < $right && $x + $widest + $gap > $left } {
            set x [expr { $start + $site_width * int(ceil(double($right + $gap - $start) / $site_width)) }]
            set blocked 1
            break
          }
        }
      }
    }
    if { !$blocked } {
      set result $x
      break
    }
  }
  dict set slot_cache $key $result
  return $result
}
set slot_cache [dict create]

# fan-in of every register
set group_of [dict create]
set lane_of [dict create]
foreach register $registers {
  lassign $register inst group lane
  dict set group_of $inst $group
  dict set lane_of $inst $lane
}
set sources [dict create]
foreach register $registers {
  set inst [lindex $register 0]
  dict set sources $inst [lmap source [slice_sources $inst] {
    expr { [dict exists $group_of $source] ? $source : [continue] }
  }]
}

# Pipeline depth inside each lane or the correlation unit, counted from the
# registers that take nothing from their own group
set depth [dict create]
set followers [dict create]
foreach register $registers {
  set inst [lindex $register 0]
  set own 0
  foreach source [dict get $sources $inst] {
    if { $source != $inst && [dict get $group_of $source] == [dict get $group_of $inst]
         && [dict get $lane_of $source] == [dict get $lane_of $inst] } {
      dict lappend followers $source $inst
      set own 1
    }
  }
  if { !$own } {
    dict set depth $inst 0
  }
}
set front [dict keys $depth]
while { [llength $front] > 0 } {
  set next {}
  foreach inst $front {
    if { ![dict exists $followers $inst] } {
      continue
    }
    foreach follower [dict get $followers $inst] {
      if { ![dict exists $depth $follower] } {
        dict set depth $follower [expr { [dict get $depth $inst] + 1 }]
        lappend next $follower
      }
    }
  }
  set front $next
}
set deepest [tcl::mathfunc::max 0 {*}[dict values $depth]]
foreach register $registers {
  if { ![dict exists $depth [lindex $register 0]] } {
    dict set depth [lindex $register 0] [expr { $deepest + 1 }]
  }
}

# Order: pipeline stage, then register name, then bit. Correction lanes fill
# upwards, so their last stage comes first.
set keyed {}
foreach register $registers {
  lassign $register inst group lane name bits
  set stage [dict get $depth $inst]
  if { $group == "correction" } {
    set stage [expr { $deepest + 1 - $stage }]
  }
  lappend keyed [list [format "%03d %s %s" $stage $name [join [lmap bit $bits { format %06d $bit }] .]] $register]
}
set registers [lmap item [lsort -index 0 $keyed] { lindex $item 1 }]

set lanes [expr { 1 + [tcl::mathfunc::max -1 {*}[lmap register $registers {
  expr { [lindex $register 1] == "gradient" ? [lindex $register 2] : [continue] }
}]] }]
if { $lanes == 0 } {
  utl::error FLW 9306 "slice_place: no gradient lanes found"
}

# Each correlation register goes over the lanes it reads: the mean lane of
# its gradient sources, with a correlation source counting as its own mean.
set mean_lane [dict create]
foreach register $registers {
  lassign $register inst group
  if { $group != "correlation" } {
    continue
  }
  set total 0.0
  set count 0
  foreach source [dict get $sources $inst] {
    if { [dict get $group_of $source] == "gradient" } {
      set total [expr { $total + [dict get $lane_of $source] }]
      incr count
    } elseif { [dict exists $mean_lane $source] } {
      set total [expr { $total + [dict get $mean_lane $source] }]
      incr count
    }
  }
  if { $count > 0 } {
    dict set mean_lane $inst [expr { $total / $count }]
  }
}

# Slot ranges of the slices, west to east
set slice_slots {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set first [expr { round(double($lane) * $slots_per_line / $lanes) }]
  set last [expr { round(double($lane + 1) * $slots_per_line / $lanes) - 1 }]
  lappend slice_slots [list $first $last]
}

set used [dict create]
set sites [dict create]

# Gradient registers fill their slice from its top, correction registers from
# its bottom. A band starts at the first row where three quarters of the
# slice's slots are free, so a slice partly under a macro starts below it.
set band_edge [dict create]
foreach group {gradient correction} lines_order [list [lreverse $heights] $heights] {
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    lassign [lindex $slice_slots $lane] first last
    set queue [lmap register $registers {
      expr { [lindex $register 1] == $group && [lindex $register 2] == $lane ? [lindex $register 0] : [continue] }
    }]
    set started 0
    set edge ""
    foreach y $lines_order {
      if { [llength $queue] == 0 } {
        break
      }
      if { !$started } {
        set free 0
        for { set slot $first } { $slot <= $last } { incr slot } {
          if { [slice_slot_x $y $slot] >= 0 && ![dict exists $used "$y,$slot"] } {
            incr free
          }
        }
        set started [expr { $free >= 0.75 * ($last - $first + 1) }]
        if { !$started } {
          continue
        }
      }
      for { set slot $first } { $slot <= $last && [llength $queue] > 0 } { incr slot } {
        set x [slice_slot_x $y $slot]
        if { $x < 0 || [dict exists $used "$y,$slot"] } {
          continue
        }
        dict set used "$y,$slot" 1
        dict set sites [lindex $queue 0] [list $x $y]
        set queue [lrange $queue 1 end]
      }
      set edge $y
    }
    if { [llength $queue] > 0 } {
      utl::error FLW 9307 "slice_place: no room for [llength $queue] $group registers of lane $lane"
    }
    # a slice without this group leaves the whole height to the correlation
    if { $edge == "" } {
      set edge [lindex $lines_order end]
    }
    dict set band_edge $group,$lane $edge
  }
}

# Correlation registers go in blocks, one register a block in bit order, as
# close as the slots allow to their mean lane and to the middle of the space
# left between the two bands of that slice.
set line_index [dict create]
set index 0
foreach y $heights {
  dict set line_index $y $index
  incr index
}
set columns [expr { max(1, ([lindex $slice_slots 0 1] - [lindex $slice_slots 0 0] + 1) / 2) }]
# Synthesis flattens some arrays into one index, so the bits of a name are
# split further by the lanes they read.
set blocks [dict create]
foreach register $registers {
  lassign $register inst group lane name bits
  if { $group == "correlation" } {
    set mean [expr { [dict exists $mean_lane $inst] ? round(2 * [dict get $mean_lane $inst]) : "-" }]
    dict lappend blocks "$name [lrange $bits 0 end-1] $mean" $inst
  }
}

dict for {key members} $blocks {
  set width [expr { min([llength $members], $columns) }]
  set height [expr { int(ceil(double([llength $members]) / $width)) }]
  set inst [lindex $members 0]
  set lane [expr { [dict exists $mean_lane $inst] ? [dict get $mean_lane $inst] : ($lanes - 1) / 2.0 }]
  set slice [expr { min($lanes - 1, max(0, int(round($lane)))) }]
  set target_slot [expr { int(round(($lane + 0.5) * $slots_per_line / $lanes - $width / 2.0)) }]
  set top [dict get $line_index [dict get $band_edge gradient,$slice]]
  set bottom [dict get $line_index [dict get $band_edge correction,$slice]]
  set target_line [expr { ($top + $bottom + $height) / 2 }]

  set placed 0
  for { set offset 0 } { $offset < [llength $heights] && !$placed } { incr offset } {
    foreach line [list [expr { $target_line - $offset }] [expr { $target_line + $offset }]] {
      if { $placed || $line - $height + 1 < 0 || $line >= [llength $heights] } {
        continue
      }
      for { set shift 0 } { $shift < $slots_per_line && !$placed } { incr shift } {
        foreach slot [list [expr { $target_slot - $shift }] [expr { $target_slot + $shift }]] {
          if { $placed || $slot < 0 || $slot + $width > $slots_per_line } {
            continue
          }
          set fits 1
          set chosen {}
          for { set k 0 } { $k < [llength $members] && $fits } { incr k } {
            set y [lindex $heights [expr { $line - $k / $width }]]
            set column [expr { $slot + $k % $width }]
            set x [slice_slot_x $y $column]
            if { $x < 0 || [dict exists $used "$y,$column"] } {
              set fits 0
            }
            lappend chosen [list $x $y $column]
          }
          if { $fits } {
            foreach member $members site $chosen {
              lassign $site x y column
              dict set used "$y,$column" 1
              dict set sites $member [list $x $y]
            }
            set placed 1
          }
        }
      }
    }
  }
  if { !$placed } {
    utl::error FLW 9308 "slice_place: no room for the correlation register $key"
  }
}

# place and fix
set orient_of [dict create]
dict for {y segments} $lines {
  dict set orient_of $y [lindex $segments 0 2]
}
foreach register $registers {
  set inst [lindex $register 0]
  lassign [dict get $sites $inst] x y
  $inst setOrient [dict get $orient_of $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbIntProperty_create $inst slice_site_x [$box xMin]
  odb::dbIntProperty_create $inst slice_site_y [$box yMin]
}
set count [odb::dbIntProperty_find $block slice_registers]
if { $count == "NULL" } {
  odb::dbIntProperty_create $block slice_registers [llength $registers]
} else {
  $count setValue [llength $registers]
}

# summary
set totals [dict create]
foreach register $registers {
  dict incr totals [lindex $register 1]
}
puts [format "slice_place: %d lanes, slot pitch %.3f um, %d gradient, %d correlation and %d correction\
  registers fixed" $lanes [expr { $pitch / $dbu }] [dict get $totals gradient] \
  [dict get $totals correlation] [dict get $totals correction]]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  lassign [lindex $slice_slots $lane] first last
  puts [format "slice_place: lane %d x %.1f to %.1f um, gradient down to y %.1f, correction up to y %.1f" \
    $lane [expr { ($core_x + $first * $pitch) / $dbu }] [expr { ($core_x + ($last + 1) * $pitch) / $dbu }] \
    [expr { [dict get $band_edge gradient,$lane] / $dbu }] [expr { [dict get $band_edge correction,$lane] / $dbu }]]
}
