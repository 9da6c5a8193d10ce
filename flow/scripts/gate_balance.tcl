# Clock gate subtrees balanced after the tree is built
# The tree builder balances the subtrees below the clock gates by its own
# delay model. In route8 the subtree of u_grad_rows.u_write_gate (320
# registers) hung three buffers below the clk port with no delay buffer ahead
# of its gate, while its clone had two (as had lane 6's gate, the one other
# path read): its registers were
# the earliest of the block, 265 ps at the tree stage's estimate and 238 ps
# extracted at SS, 20 ps below the next subtree, and they set the register
# skew of 85.4 ps against the limit of 80 (run records of route8 and route9).
#
# Here every clock gate whose earliest register clock pin lies more than
# gate_balance_gap ps below the median register clock pin of the same clock
# gets delay buffers at its clock input, one at a time, while the earliest pin
# would stay at least gate_balance_gap / 2 below the median after the next one
# and the subtree's latest pin at least gate_balance_gap / 2 below the block's
# latest register, so that no subtree becomes the late end. The gap is a third
# of the skew that the specification aims at (75 ps at SS). A buffer is taken
# to add gate_balance_step ps until one has been timed.
# Each buffer delays the gate's subtree alone; the registers keep their gate,
# and the gate its enable. Arrivals are the late ones at the slow corner with
# the placement estimate and the clock wires on M5.
#
# Sourced from post_cts.tcl before hold_sram_clock.tcl, whose floor is the
# earliest register clock pin. With ::gate_balance_dry_run set to 1 it reports
# the subtrees and changes nothing.

set gate_balance_gap 25.0
set gate_balance_step 20.0
set gate_balance_buffer BUFx16f_ASAP7_75t_SL
set gate_balance_most 3
set gate_balance_dry [expr { [info exists ::gate_balance_dry_run] && $::gate_balance_dry_run }]

source [file join [file dirname [info script]] clock_util.tcl]
set block [clock_util_timed_block]

# Earliest and latest arrival of a list of pins, {} when none is timed
proc gate_balance_span { pins } {
  set least ""
  set most ""
  foreach pin $pins {
    set arrival [clock_util_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    if { $least eq "" || $arrival < $least } {
      set least $arrival
    }
    if { $most eq "" || $arrival > $most } {
      set most $arrival
    }
  }
  if { $least eq "" } {
    return {}
  }
  return [list $least $most]
}

# Median register clock pin of clk, SRAMs left out
set gate_balance_all {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && ![string match -nocase *inf $arrival] } {
    lappend gate_balance_all $arrival
  }
}
if { [llength $gate_balance_all] == 0 } {
  utl::error FLW 9272 "gate_balance: no register clock pin of clk has an arrival"
}
set gate_balance_all [lsort -real $gate_balance_all]
set gate_balance_median [lindex $gate_balance_all [expr { [llength $gate_balance_all] / 2 }]]
set gate_balance_latest [lindex $gate_balance_all end]
puts [format "gate_balance: median register clock pin %.1f ps, earliest %.1f, latest %.1f" \
  $gate_balance_median [lindex $gate_balance_all 0] [lindex $gate_balance_all end]]

set gate_balance_added 0
foreach gate [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  set inst [$block findInst $gate]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set clk [$inst findITerm CLK]
  if { $gclk == "NULL" || [$gclk getNet] == "NULL" || $clk == "NULL" || [$clk getNet] == "NULL" } {
    continue
  }
  set sinks [clock_util_sinks [$gclk getNet] {^BUF} 0 0 0]
  set span [gate_balance_span $sinks]
  if { [llength $span] == 0 } {
    puts "gate_balance: $gate has no timed register below it"
    continue
  }
  lassign $span least most
  set step $gate_balance_step
  set count 0
  while { !$gate_balance_dry && $gate_balance_median - $least > $gate_balance_gap && $count < $gate_balance_most } {
    if { $most + $step > $gate_balance_latest - $gate_balance_gap / 2.0 } {
      puts [format "gate_balance: %s stays, its latest register %.1f ps would come within %.1f ps of the block's latest %.1f" \
        $gate $most [expr { $gate_balance_gap / 2.0 }] $gate_balance_latest]
      break
    }
    # The buffer goes between the gate's clock net and its clock pin, at the gate
    set upstream [$clk getNet]
    set name "gatedelay_[incr gate_balance_added]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_balance_buffer] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $clk disconnect
    $clk connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set before $least
    lassign [gate_balance_span $sinks] least most
    set step [expr { $least - $before }]
    puts [format "gate_balance: %s ahead of %s, its registers %.1f to %.1f ps (earliest %+.1f)" \
      $name $gate $least $most $step]
    # Stop before the next buffer would take the subtree past the median less half the gap
    if { $least + $step > $gate_balance_median - $gate_balance_gap / 2.0 } {
      break
    }
  }
  puts [format "gate_balance: %-45s %5d registers, %.1f to %.1f ps (earliest %.1f below the median), %d buffers" \
    $gate [llength $sinks] $least $most [expr { $gate_balance_median - $least }] $count]
}
puts "gate_balance: $gate_balance_added delay buffers ahead of clock gates, gap $gate_balance_gap ps"
