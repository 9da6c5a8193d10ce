# Delay chains of the tree builder shortened where the block's skew gains
# The tree builder balances the subtrees of clk by its own delay model and
# puts chains of delay buffers (delaybuf_*) ahead of the subtrees it finds
# early. In route12 the chain of eight ahead of the root of the ungated
# register tree made that tree the block's late end: its registers spanned
# 315.9 to 371.9 ps at the tree stage's estimate and 292.7 to 344.5 ps
# extracted at SS, where no clock gate's subtree ended later than 353.8 and
# 326.6 ps, and its latest register set both the insertion delay (344.5 ps
# against the limit of 350) and, with the input row registers' earliest at
# 266.8 ps, the skew of 77.7 ps (run record of route12).
#
# Here the last buffer of a chain, the one nearest its subtree, is bypassed,
# one at a time, while that lowers the skew of the block's register clock
# pins of clk (SRAMs left out) by at least chain_trim_gain ps, reckoned from
# the buffer's own delay: the pins below the chain move earlier by that
# delay and every other pin stays. Only a chain whose subtree holds the
# block's latest register can gain, and a chain stops where the subtree's
# earliest register would become the block's new early end by more than it
# gains at the late end. Arrivals are the late ones at the slow corner with
# the placement estimate and the clock wires on M5, read once before the
# first change and then kept by subtraction, as hold_sram_clock.tcl does.
#
# Sourced from post_cts.tcl before gate_balance.tcl, whose limits then read
# the shortened tree. With ::chain_trim_dry_run set to 1 it reports the
# chains and changes nothing.

set chain_trim_gain 2.0
set chain_trim_dry [expr { [info exists ::chain_trim_dry_run] && $::chain_trim_dry_run }]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc chain_trim_is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Register and SRAM clock pins below a net, through buffers, inverters and
# clock gates
proc chain_trim_sinks { net } {
  set pins {}
  set nets [list $net]
  set seen 0
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [chain_trim_is_flop $inst] || $master eq "fakeram7_64x256" } {
        # as the timer prints it, without the database's escapes
        lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set out [$inst findITerm GCLK]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
    if { [incr seen] > 100000 } {
      utl::error FLW 9281 "chain_trim: the tree below [$net getName] does not end"
    }
  }
  return $pins
}

proc chain_trim_arrival { pin } {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $arrival] || [string match -nocase *inf $arrival] } {
    return ""
  }
  return $arrival
}

# Every register clock pin of clk with its arrival, SRAMs left out
set chain_trim_arrival [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && ![string match -nocase *inf $arrival] } {
    dict set chain_trim_arrival [get_full_name $pin] $arrival
  }
}
if { [dict size $chain_trim_arrival] == 0 } {
  utl::error FLW 9282 "chain_trim: no register clock pin of clk has an arrival"
}

proc chain_trim_skew { arrivals } {
  set values [dict values $arrivals]
  return [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
}

# Delay of every delay buffer, read before the first change
set chain_trim_delay [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match delaybuf_* $name] } {
    set in [chain_trim_arrival $name/A]
    set out [chain_trim_arrival $name/Y]
    if { $in ne "" && $out ne "" } {
      dict set chain_trim_delay $name [expr { $out - $in }]
    }
  }
}

# The last buffers of the chains: delay buffers that drive no delay buffer
proc chain_trim_ends { block } {
  set ends {}
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if { $out == "NULL" } {
      continue
    }
    set last 1
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]] } {
        set last 0
      }
    }
    if { $last } {
      lappend ends [$inst getName]
    }
  }
  return [lsort $ends]
}

set chain_trim_start [chain_trim_skew $chain_trim_arrival]
set chain_trim_removed 0
set chain_trim_changed 1
while { $chain_trim_changed } {
  set chain_trim_changed 0
  set skew [chain_trim_skew $chain_trim_arrival]
  foreach name [chain_trim_ends $block] {
    if { ![dict exists $chain_trim_delay $name] } {
      continue
    }
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    # A chain above an SRAM clock pin is left to hold_sram_clock.tcl
    set below {}
    set macro 0
    foreach pin [chain_trim_sinks $net] {
      if { [string match */clk $pin] } {
        set macro 1
      } elseif { [dict exists $chain_trim_arrival $pin] } {
        lappend below $pin
      }
    }
    if { $macro || [llength $below] == 0 } {
      continue
    }
    set delay [dict get $chain_trim_delay $name]
    set trial $chain_trim_arrival
    foreach pin $below {
      dict set trial $pin [expr { [dict get $trial $pin] - $delay }]
    }
    set after [chain_trim_skew $trial]
    if { $skew - $after < $chain_trim_gain } {
      continue
    }
    puts [format "chain_trim: %s bypassed (%.1f ps), %d registers below, skew %.1f -> %.1f ps" \
      $name $delay [llength $below] $skew $after]
    if { $chain_trim_dry } {
      continue
    }
    set upstream [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        $load disconnect
        $load connect $upstream
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set chain_trim_arrival $trial
    set skew $after
    incr chain_trim_removed
    set chain_trim_changed 1
  }
}

estimate_parasitics -placement
set chain_trim_now [dict create]
dict for {pin arrival} $chain_trim_arrival {
  set now [chain_trim_arrival $pin]
  if { $now ne "" } {
    dict set chain_trim_now $pin $now
  }
}
puts [format "chain_trim: %d delay buffers bypassed, skew of the register clock pins %.1f ps before, %.1f ps reckoned, %.1f ps timed again" \
  $chain_trim_removed $chain_trim_start [chain_trim_skew $chain_trim_arrival] [chain_trim_skew $chain_trim_now]]
