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

source [file join [file dirname [info script]] clock_util.tcl]
set block [clock_util_timed_block]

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
    set in [clock_util_arrival $name/A]
    set out [clock_util_arrival $name/Y]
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
    foreach pin [clock_util_sinks $net {^(BUF|INV|CKINV)} 1 1 1] {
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
    clock_util_bypass $buffer
    set chain_trim_arrival $trial
    set skew $after
    incr chain_trim_removed
    set chain_trim_changed 1
  }
}

estimate_parasitics -placement
set chain_trim_now [dict create]
dict for {pin arrival} $chain_trim_arrival {
  set now [clock_util_arrival $pin]
  if { $now ne "" } {
    dict set chain_trim_now $pin $now
  }
}
puts [format "chain_trim: %d delay buffers bypassed, skew of the register clock pins %.1f ps before, %.1f ps reckoned, %.1f ps timed again" \
  $chain_trim_removed $chain_trim_start [chain_trim_skew $chain_trim_arrival] [chain_trim_skew $chain_trim_now]]
