# SRAM clock pins taken earlier on their delay chains
# The tree builder balances each fakeram7_64x256 clock pin with the registers
# through a private chain of delay buffers. The macro asks for 50 ps of hold at
# every input, and the registers that drive it launch with the same latency,
# so hold repair put about three buffers on each data and address pin. We
# bypass the last buffers of each chain instead, which moves the macro's clock
# earlier, but never below the earliest register clock pin plus a guard, to
# keep the skew of the tree. The paths into and out of the macros have more
# than 300 ps of setup slack, so the earlier clock costs no setup.

source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]
set guard 0.0
if {[info exists ::env(HOLD_SRAM_GUARD_PS)]} {
  set guard $::env(HOLD_SRAM_GUARD_PS)
}

set_propagated_clock [all_clocks]

# Earliest register clock pin of clk, late arrival at the slow corner
set macros [get_cells -hierarchical * -filter "ref_name == fakeram7_64x256"]
set macro_names [lmap cell $macros { get_full_name $cell }]
set floor ""
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  if {$floor eq "" || $arrival < $floor} {
    set floor $arrival
  }
}
if {$floor eq ""} {
  utl::error FLW 9261 "hold_sram_clock: no register clock pin of clk has an arrival"
}
set floor [expr {$floor + $guard}]

# SRAM clock pins below a delay buffer, or {} when the buffer also clocks
# anything else
proc sram_cone {buffer} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend pins "[$inst getName]/clk"
    } elseif {[string match delaybuf_* [$inst getName]]} {
      set below [sram_cone $inst]
      if {[llength $below] == 0} {
        return {}
      }
      lappend pins {*}$below
    } else {
      return {}
    }
  }
  return $pins
}

# Bypass delay buffers, nearest the macros first, while every SRAM pin below
# stays above the floor. Arrivals and buffer delays are read once, before the
# first change, and the pins' arrivals are then kept up to date by subtraction,
# because every timing query after an edit would time the design again.
foreach name $macro_names {
  dict set sram_start $name [get_property [get_pins $name/clk] arrival_max_rise]
}
set sram_arrival $sram_start
set sram_delay [dict create]
foreach buffer [$block getInsts] {
  if {[string match delaybuf_* [$buffer getName]]} {
    set name [$buffer getName]
    dict set sram_delay $name [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
}

set sram_removed 0
set sram_bypassed 1
while {$sram_bypassed} {
  set sram_bypassed 0
  foreach name $macro_names {
    set net [[[$block findInst $name] findITerm clk] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set cone [sram_cone $buffer]
      if {[llength $cone] == 0} {
        break
      }
      set delay [dict get $sram_delay [$buffer getName]]
      set macros_below [lmap pin $cone { file dirname $pin }]
      set lowest [tcl::mathfunc::min {*}[lmap macro $macros_below { dict get $sram_arrival $macro }]]
      set upstream [[$buffer findITerm A] getNet]
      if {$lowest - $delay >= $floor} {
        clock_util_bypass $buffer
        foreach macro $macros_below {
          dict set sram_arrival $macro [expr {[dict get $sram_arrival $macro] - $delay}]
        }
        incr sram_removed
        set sram_bypassed 1
      }
      set net $upstream
    }
  }
}

# Report on the new wires
estimate_parasitics -placement
foreach name $macro_names {
  set net [get_full_name [get_nets -of_objects [get_pins $name/clk]]]
  set now [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "hold_sram_clock: %s from %.1f to %.1f ps, on %s" $name [dict get $sram_start $name] $now $net]
}
puts [format "hold_sram_clock: floor %.1f ps, %d delay buffers removed" $floor $sram_removed]
