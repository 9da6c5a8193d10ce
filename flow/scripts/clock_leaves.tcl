# Clock leaves gathered after the tree is built
# The tree builder's sink clustering can leave a few registers in a cluster
# far from the rest: in route4 two input registers at x = 186 um shared a
# leaf buffer with ten at x = 30 to 42 um, and that one leaf set the block's
# insertion delay, skew, clock pin slew and port skew (run record of route3).
# Here every register clock pin that lies more than leaf_reach um (Manhattan)
# from the median of its leaf moves to the nearest leaf of the same clock
# root, that is, the same port or clock gate reached through clock buffers
# only. The clock each register sees is the same signal as before. Leaves
# that changed get their buffer moved to the middle of their sinks; the
# detailed placement at the end of post_cts.tcl legalizes them.
#
# Sourced from post_cts.tcl. With ::clock_leaves_dry_run set to 1 it reports
# the moves and changes nothing.

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set leaf_reach 30.0
set leaf_capacity [expr { $::env(CTS_CLUSTER_SIZE) + 2 }]
set leaf_dry_run [expr { [info exists ::clock_leaves_dry_run] && $::clock_leaves_dry_run }]

proc leaf_is_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc leaf_is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Net at the top of the buffer chain that drives a net
proc leaf_root { net } {
  set seen 0
  while { 1 } {
    set driver [leaf_driver $net]
    if { $driver == "" || ![leaf_is_buffer [$driver getInst]] } {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return $net
    }
    set net [$input getNet]
    if { [incr seen] > 64 } {
      utl::error FLW 9231 "clock_leaves: buffer chain above [$net getName] does not end"
    }
  }
}

proc leaf_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc leaf_buffer_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [leaf_is_buffer [$iterm getInst]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc leaf_median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Leaves: clock nets driven by a buffer with at least one register clock pin
set leaf_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [leaf_driver $net]
  if { $driver == "" || ![leaf_is_buffer [$driver getInst]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [leaf_is_flop [$iterm getInst]] } {
      incr flops
    }
  }
  if { $flops > 0 } {
    lappend leaf_nets $net
  }
}

# Each leaf's root, sinks and median
proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc leaf_points { net } {
  set xs {}
  set ys {}
  foreach iterm [leaf_sinks $net] {
    lassign [leaf_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

proc leaf_centre { net } {
  lassign [leaf_points $net] xs ys
  return [list [leaf_median $xs] [leaf_median $ys]]
}

array unset leaf_root_of
array unset leaves_of_root
array unset leaf_centre_of
array unset leaf_count
foreach net $leaf_nets {
  set root [[leaf_root $net] getName]
  set leaf_root_of([$net getName]) $root
  lappend leaves_of_root($root) $net
  set leaf_centre_of([$net getName]) [leaf_centre $net]
  set leaf_count([$net getName]) [llength [leaf_sinks $net]]
}

# Registers on a branch, a net that also drives two or more clock buffers,
# move to the nearest leaf as well, however near their own median. The
# tree builder hangs a few registers there (route13: four of the ungated
# register tree's level-3 nets, each with six to eight BUFx16f loads), and
# such a register sees the branch's slow edge: 75.4 ps at TT at
# u_core_reset.u_sync.stage_q[1], over the 60 ps clock pin limit. A branch
# is never a target, and its buffer stays where the builder put it.
array unset leaf_is_branch
foreach net $leaf_nets {
  set leaf_is_branch([$net getName]) [expr { [llength [leaf_buffer_loads $net]] > 1 }]
}

# Moves
set moved 0
set stranded 0
array unset changed
foreach net $leaf_nets {
  set name [$net getName]
  lassign $leaf_centre_of($name) cx cy
  foreach iterm [leaf_sinks $net] {
    set inst [$iterm getInst]
    if { ![leaf_is_flop $inst] } {
      continue
    }
    lassign [leaf_xy $iterm] x y
    set reach [expr { (abs($x - $cx) + abs($y - $cy)) / $dbu }]
    if { $reach <= $leaf_reach && !$leaf_is_branch($name) } {
      continue
    }
    set best ""
    set best_reach [expr { $leaf_is_branch($name) ? 1e30 : $reach }]
    foreach other $leaves_of_root($leaf_root_of($name)) {
      set other_name [$other getName]
      if { $other_name == $name || $leaf_is_branch($other_name) || $leaf_count($other_name) >= $leaf_capacity } {
        continue
      }
      lassign $leaf_centre_of($other_name) ox oy
      set other_reach [expr { (abs($x - $ox) + abs($y - $oy)) / $dbu }]
      if { $other_reach < $best_reach } {
        set best $other
        set best_reach $other_reach
      }
    }
    if { $best == "" || $best_reach > $leaf_reach } {
      incr stranded
      puts [format "clock_leaves: %s stays on %s, %.1f um from its median, no leaf of %s within %.0f um%s" \
        [$inst getName] $name $reach $leaf_root_of($name) $leaf_reach \
        [expr { $leaf_is_branch($name) ? ", on a branch" : "" }]]
      continue
    }
    puts [format "clock_leaves: %s from %s (%.1f um) to %s (%.1f um)" \
      [$inst getName] $name $reach [$best getName] $best_reach]
    incr moved
    incr leaf_count($name) -1
    incr leaf_count([$best getName])
    if { !$leaf_is_branch($name) } {
      set changed($name) $net
    }
    set changed([$best getName]) $best
    if { !$leaf_dry_run } {
      $iterm disconnect
      $iterm connect $best
    }
  }
}

# Buffers of the changed leaves go to the middle of their sinks
if { !$leaf_dry_run } {
  foreach name [array names changed] {
    set net $changed($name)
    lassign [leaf_points $net] xs ys
    set inst [[leaf_driver $net] getInst]
    set master [$inst getMaster]
    set x [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2.0) }]
    set y [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - [$master getHeight] / 2.0) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "clock_leaves: [llength $leaf_nets] leaves, $moved register clock pins moved, [array size changed] leaves changed, $stranded left further than $leaf_reach um"

# Branches gathered
# The same clustering can hang a leaf buffer on a branch buffer at the far end
# of its tree. In route5 two leaf buffers of the input registers hung 105 and
# 130 um from their branch buffer, across the window pair, and the registers
# behind them were the latest sinks of the block. Every clock buffer whose
# input lies more than branch_reach um from its driver moves to the nearest
# branch of the same root and depth within that reach, so every register keeps
# its number of stages. Delay chains have one load a net and never move.
set branch_reach 60.0

proc leaf_depth { net } {
  set depth 0
  while { 1 } {
    set driver [leaf_driver $net]
    if { $driver == "" || ![leaf_is_buffer [$driver getInst]] } {
      return $depth
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
}

# Branches: clock nets driven by a buffer with more than one clock buffer load
array unset branches
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [leaf_driver $net]
  if { $driver == "" || ![leaf_is_buffer [$driver getInst]] } {
    continue
  }
  if { [llength [leaf_buffer_loads $net]] > 1 } {
    lappend branches([list [[leaf_root $net] getName] [leaf_depth $net]]) $net
  }
}

set branches_moved 0
foreach key [array names branches] {
  foreach net $branches($key) {
    lassign [leaf_xy [leaf_driver $net]] driver_x driver_y
    foreach iterm [leaf_buffer_loads $net] {
      lassign [leaf_xy $iterm] x y
      set reach [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / $dbu }]
      if { $reach <= $branch_reach } {
        continue
      }
      set best ""
      set best_reach $branch_reach
      foreach other $branches($key) {
        lassign [leaf_xy [leaf_driver $other]] other_x other_y
        set other_reach [expr { (abs($x - $other_x) + abs($y - $other_y)) / $dbu }]
        if { $other_reach < $best_reach } {
          set best $other
          set best_reach $other_reach
        }
      }
      if { $best == "" } {
        continue
      }
      puts [format "clock_leaves: buffer %s from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] $reach [$best getName] $best_reach]
      incr branches_moved
      if { !$leaf_dry_run } {
        $iterm disconnect
        $iterm connect $best
      }
    }
  }
}
puts "clock_leaves: $branches_moved clock buffers moved to a branch within $branch_reach um"
