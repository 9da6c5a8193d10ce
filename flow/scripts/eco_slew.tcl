# ECO round: slew on the extracted parasitics, one buffer a net
# Sourced by eco.tcl after the sign-off SPEF is read. repair_design has no
# estimate on the routed database (EST-0027) and did not act on a pin over
# the limit: in route9 the scan enable of the clock gate
# clone_1_u_grad_rows.u_write_gate.u_icg, 130 um from the rest of its net,
# read 221 ps at the placement estimate and 411 ps extracted at SS (route8:
# 236 ps on the same net).
#
# The pins over their limit are grouped by net. Each net gets one buffer
# halfway between its driver and the middle of its pins over the limit (of
# all its loads, when only the driver's own output is over), and the buffer
# takes over the loads that lie nearer to it than to the driver. In route12
# all 13 loads of one repair buffer's net were over the limit together;
# taken one pin at a time, each buffer went onto the net that the one before
# it had split off, and the 13 buffers formed a chain, while two INVx1
# outputs over the limit, each with one distant load, were left to the
# report (run record of route12).
#
# With ::eco_slew_dry_run set to 1 the nets are listed and nothing changes.
# Clock nets and nets without a driving cell are left to the report.

set eco_slew_buffer BUFx6f_ASAP7_75t_L

# Pins over their slew limit, as the timing report prints them
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      if { [lsearch -exact $pins $pin] < 0 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Instance of a pin as the timing report prints it, with or without escapes
proc eco_slew_inst { block name } {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  utl::error FLW 9243 "eco: slew pin of $name names no instance"
}

proc eco_slew_centre { iterms } {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $iterms]
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}

proc eco_slew_repair { block } {
  set dry [expr { [info exists ::eco_slew_dry_run] && $::eco_slew_dry_run }]
  # Net name -> the input pins over the limit on it; a driver over the limit
  # enters its net with no pin of its own
  set over [dict create]
  set nets [dict create]
  foreach pin [eco_slew_pins] {
    set slash [string last / $pin]
    set inst [eco_slew_inst $block [string range $pin 0 [expr { $slash - 1 }]]]
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm == "NULL" } {
      utl::error FLW 9244 "eco: slew pin $pin names no pin of [$inst getName]"
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 9245 "eco: slew pin $pin is on no net"
    }
    set name [$net getName]
    dict set nets $name $net
    if { ![dict exists $over $name] } {
      dict set over $name {}
    }
    if { [$iterm isInputSignal] } {
      dict lappend over $name $iterm
    }
  }

  set added 0
  dict for {name pins} $over {
    set net [dict get $nets $name]
    if { [$net getSigType] == "CLOCK" } {
      puts "eco: net $name is over its slew limit and is left to the report (clock net)"
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      puts "eco: net $name is over its slew limit without a driving cell, left to the report"
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 } {
      puts "eco: net $name is over its slew limit with no cell load, left to the report"
      continue
    }
    set reference [expr { [llength $pins] > 0 ? $pins : $loads }]
    lassign [eco_slew_centre $reference] cx cy
    lassign [$driver getAvgXY] ok dx dy
    set bx [expr { ($dx + $cx) / 2 }]
    set by [expr { ($dy + $cy) / 2 }]
    set far {}
    foreach load $loads {
      lassign [$load getAvgXY] ok lx ly
      if { abs($lx - $bx) + abs($ly - $by) < abs($lx - $dx) + abs($ly - $dy) } {
        lappend far $load
      }
    }
    if { [llength $far] == 0 } {
      puts "eco: net $name is over its slew limit with its loads at the driver, left to the report"
      continue
    }
    puts [format "eco: net %s, %d input pins over the slew limit%s: %d of its %d loads go to a buffer at (%.1f, %.1f) um" \
      $name [llength $pins] [expr { [llength $pins] == 0 ? " (its driver only)" : "" }] \
      [llength $far] [llength $loads] [expr { $bx / 1000.0 }] [expr { $by / 1000.0 }]]
    if { $dry } {
      continue
    }
    set buffer_name "eco_slew_[incr added]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_slew_buffer] $buffer_name]
    set split [odb::dbNet_create $block "${buffer_name}_net"]
    foreach load $far {
      $load disconnect
      $load connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    $buffer setLocation [expr { int($bx) }] [expr { int($by) }]
    $buffer setPlacementStatus PLACED
  }
  puts "eco: $added buffers for nets over their slew limit"
  return $added
}

eco_slew_repair [ord::get_db_block]
global_connect
