# Instance boxes of a bdof_satd database, one line each, for the layout picture
# openroad -exit -no_splash scripts/layout_dump.tcl with LAYOUT_ODB and LAYOUT_BOXES set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]
proc microns {box} {
  global dbu
  return "[expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

puts $out "die [microns [$block getDieArea]]"

# Groups by cell kind and by unit. Flat synthesis keeps unit names only on
# registers, so every other logic cell takes the unit that most of its
# neighbours on signal nets of up to 32 pins belong to, over a few rounds.
set group_of [dict create]
set label_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set group macro
    dict set label_of $name " $name"
  } elseif {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    set group tap
  } elseif {[string match u_row_fetch.* $name]} {
    set group fetch
  } elseif {[string match g_lane* $name] || [string match u_grad_rows.* $name]} {
    set group gradient
  } elseif {[string match u_corr.* $name] || [string match u_accum* $name]} {
    set group correlation
  } elseif {[string match u_solver.* $name] || [string match u_refine.* $name]} {
    set group solver
  } elseif {[string match g_correct* $name]} {
    set group correction
  } elseif {[string match u_satd.* $name] || [string match u_cost_fifo.* $name]} {
    set group satd
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    set group clock
  } elseif {[string match u_* $name] || [string match g_* $name]} {
    set group other
  } else {
    set group ""
  }
  dict set group_of $name $group
}

set units {fetch gradient correlation solver correction satd}
for {set round 0} {$round < 6} {incr round} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    set names {}
    set votes {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend names $name
      set group [dict get $group_of $name]
      if {$group in $units} {
        lappend votes $group
      }
    }
    if {![llength $votes]} {
      continue
    }
    foreach name $names {
      if {[dict get $group_of $name] eq ""} {
        foreach vote $votes {
          dict incr found $name,$vote
        }
      }
    }
  }
  set best [dict create]
  dict for {key count} $found {
    lassign [split $key ,] name group
    if {![dict exists $best $name] || [lindex [dict get $best $name] 1] < $count} {
      dict set best $name [list $group $count]
    }
  }
  dict for {name choice} $best {
    dict set group_of $name [lindex $choice 0]
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [dict get $group_of $name]
  if {$group eq ""} {
    set group other
  }
  set label [expr {[dict exists $label_of $name] ? [dict get $label_of $name] : ""}]
  puts $out "$group [microns [$inst getBBox]]$label"
}
close $out
