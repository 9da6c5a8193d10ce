# Procedures shared by the tree stage's clock scripts (gate_balance.tcl,
# chain_trim.tcl and hold_sram_clock.tcl)

# The block, with its clocks propagated and its wires estimated from the
# placement, as the tree stage's clock scripts read it
proc clock_util_timed_block {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return [ord::get_db_block]
}

proc clock_util_is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Late arrival of a pin, or "" when the pin is not timed
proc clock_util_arrival { pin } {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $arrival] || [string match -nocase *inf $arrival] } {
    return ""
  }
  return $arrival
}

# Clock pins of the registers below a clock net, walking down through the
# cells whose master matches through (a regular expression), and with gates
# set to 1 from a clock gate's CLK to its GCLK as well; with macros set to 1
# the SRAM clock pins count too. Names are the database's, or with unescape
# set to 1 the timer's, without the database's escapes.
proc clock_util_sinks { net through gates macros unescape } {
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
      if { [clock_util_is_flop $inst] || ($macros && $master eq "fakeram7_64x256") } {
        set name [$inst getName]
        if { $unescape } {
          set name [string map {\\ {}} $name]
        }
        lappend pins "$name/[[$iterm getMTerm] getName]"
      } elseif { [regexp $through $master] } {
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      } elseif { $gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set out [$inst findITerm GCLK]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
    if { [incr seen] > 100000 } {
      utl::error FLW 9291 "clock_util: the tree below [$net getName] does not end"
    }
  }
  return $pins
}

# A buffer taken out of the tree: the loads of its output net move to its
# input net, and the buffer and its output net are removed
proc clock_util_bypass { buffer } {
  set net [[$buffer findITerm Y] getNet]
  set upstream [[$buffer findITerm A] getNet]
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $upstream
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
