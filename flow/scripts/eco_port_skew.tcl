# ECO round: port registers clocked early get a delay on their clock pin
# Sourced by eco.tcl after the sign-off SPEF is read and before the repairs,
# so that hold repair sees the new clock arrivals.
#
# The port budgets count from the mean clock arrival of a clock's registers,
# and the specification holds every register on a port path to 5% of the
# period of that mean at every corner. The tree stage moves a register
# that hangs on a clock branch to a leaf within 30 um (clock_leaves.tcl);
# with no leaf that near it stays on the branch and sees the branch's early
# edge. In route16, u_row_fetch.in_row_q[671] stayed so and read 65.5 ps
# before the mean at SS in sign-off (run record of route16).
#
# A port register is one that an input port reaches, or that reaches an
# output port, through logic cells alone (the clock ports, the resets and
# the scan controls aside). Arrivals are the late ones of the slow corner
# on the sign-off extraction, against the mean of the same over every
# register of the clock. Each port register more than eco_skew_reach ps
# before the mean gets clock buffers in series ahead of its clock pin, one
# at a time, until it is within eco_skew_target ps of the mean or the next
# buffer would take it past the mean by more than it is short now; at most
# eco_skew_most buffers a register. A register after the mean by more than
# eco_skew_reach is reported, since a delay cannot help it.
#
# With ::eco_skew_dry_run set to 1 the registers are listed and nothing
# changes. eco_skew_nets holds the clock nets that the step changed.

set eco_skew_buffer BUFx2_ASAP7_75t_L
set eco_skew_reach 40.0
set eco_skew_target 15.0
set eco_skew_most 6
set eco_skew_dry_run [expr { [info exists ::eco_skew_dry_run] && $::eco_skew_dry_run }]
set eco_skew_nets {}
set eco_skew_skipped_ports {clk cfg_clk rst_n cfg_rst_n scan_en test_mode}

proc eco_skew_is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers reached from the block's ports through logic cells alone:
# direction input follows loads forward, output follows drivers back
proc eco_skew_port_registers { block skipped } {
  set found {}
  foreach direction {INPUT OUTPUT} {
    set front {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] != $direction || [lsearch -exact $skipped [$bterm getName]] >= 0 } {
        continue
      }
      if { [$bterm getNet] != "NULL" } {
        lappend front [$bterm getNet]
      }
    }
    set seen {}
    while { [llength $front] } {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if { $direction == "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [[$inst getMaster] isBlock] } {
            continue
          }
          if { [eco_skew_is_flop $inst] } {
            dict set found [$inst getName] $inst
            continue
          }
          if { [dict exists $seen [$inst getName]] } {
            continue
          }
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if { $other_net == "NULL" || [$other_net isSpecial] } {
              continue
            }
            if { $direction == "INPUT" ? [$other isOutputSignal] : [$other isInputSignal] } {
              lappend next $other_net
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

proc eco_skew_clock_pin { inst } {
  set sta_inst [sta::find_instance [$inst getName]]
  if { $sta_inst == "NULL" || $sta_inst == "" } {
    return {}
  }
  return [get_pins -of_objects $sta_inst -filter "direction == input && is_clock"]
}

# Late arrival of a pin in ps
proc eco_skew_arrival { pin } {
  return [expr { [get_property $pin arrival_max_rise] * 1.0 }]
}

set block [ord::get_db_block]
set eco_skew_registers [eco_skew_port_registers $block $eco_skew_skipped_ports]
if { [dict size $eco_skew_registers] == 0 } {
  utl::error FLW 9244 "eco: no port register found"
}

# Mean late arrival of each clock's registers
array unset eco_skew_sum
array unset eco_skew_count
array unset eco_skew_clock_of
foreach clock [all_clocks] {
  set name [get_name $clock]
  set eco_skew_sum($name) 0.0
  set eco_skew_count($name) 0
  foreach pin [all_registers -clock_pins -clock $name] {
    set eco_skew_sum($name) [expr { $eco_skew_sum($name) + [eco_skew_arrival $pin] }]
    incr eco_skew_count($name)
    set eco_skew_clock_of([get_full_name $pin]) $name
  }
}

set eco_skew_added 0
set eco_skew_moved 0
set eco_skew_ports 0
foreach name [lsort [dict keys $eco_skew_registers]] {
  set inst [dict get $eco_skew_registers $name]
  set pin [eco_skew_clock_pin $inst]
  if { [llength $pin] != 1 || ![info exists eco_skew_clock_of([get_full_name $pin])] } {
    utl::error FLW 9245 "eco: port register $name has no clock pin of one clock"
  }
  incr eco_skew_ports
  set clock $eco_skew_clock_of([get_full_name $pin])
  set mean [expr { $eco_skew_sum($clock) / $eco_skew_count($clock) }]
  set start [eco_skew_arrival $pin]
  set off [expr { $start - $mean }]
  if { $off > $eco_skew_reach } {
    puts [format "eco: port register %s is %.1f ps after the mean of %s, left to the report" $name $off $clock]
    continue
  }
  if { $off >= -$eco_skew_reach } {
    continue
  }
  if { $eco_skew_dry_run } {
    puts [format "eco: port register %s is %.1f ps before the mean of %s" $name [expr { -$off }] $clock]
    continue
  }
  # Buffers in series between the clock net and the register's clock pin,
  # placed on the register; detailed placement legalizes them
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set master [[ord::get_db] findMaster $eco_skew_buffer]
  lassign [$inst getLocation] x y
  set added 0
  while { $added < $eco_skew_most } {
    set short [expr { $mean - [eco_skew_arrival $pin] }]
    if { $short <= $eco_skew_target } {
      break
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "port_skew_${eco_skew_added}"]
    set new_net [odb::dbNet_create $block "port_skew_net_${eco_skew_added}"]
    $new_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    if { [lsearch -exact $eco_skew_nets $net] < 0 } {
      lappend eco_skew_nets $net
    }
    lappend eco_skew_nets $new_net
    incr eco_skew_added
    incr added
    set after [expr { $mean - [eco_skew_arrival $pin] }]
    # A buffer that overshoots the mean by more than the register was short
    # before it comes out again
    if { $after < -$short } {
      $iterm disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      set eco_skew_nets [lrange $eco_skew_nets 0 end-1]
      incr eco_skew_added -1
      incr added -1
      break
    }
  }
  incr eco_skew_moved
  puts [format "eco: port register %s from %.1f to %.1f ps before the mean of %s, %d buffers" $name \
    [expr { -$off }] [expr { $mean - [eco_skew_arrival $pin] }] $clock $added]
}
global_connect
puts "eco: $eco_skew_ports port registers, $eco_skew_moved delayed by $eco_skew_added clock buffers"
