# Hand-off timing models against flat timing at the ports, one mode, corner and step a session
# INTERFACE_STEP=flat in openroad, model in sta, compare in tclsh; run by scripts/check_interface.sh

# Worst sum of measured model errors on one check (input setup at SS: derates 30.7, port drivers 6.4, clock driver 3.1 ps)
set tolerance_ps 41.0

proc fail {message} {
  puts "check_interface: FAIL ($message)"
  exit 1
}

foreach name {INTERFACE_STEP INTERFACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set step $::env(INTERFACE_STEP)
set work $::env(INTERFACE_OUT)/work
file mkdir $work

if {$step in {flat model}} {
  foreach name {INTERFACE_MODE INTERFACE_CORNER} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set mode $::env(INTERFACE_MODE)
  set corner $::env(INTERFACE_CORNER)
  if {$mode ni {func shift} || $corner ni {ss tt ff}} {
    fail "no mode $mode or corner $corner"
  }
  set case "$mode $corner"
}

source [file join [file dirname [info script]] corner_libraries.tcl]

# Worst setup and hold slack at every port but the clock ports, as
# {port direction setup hold}. A port held constant by case analysis, or
# without a constrained path, is untimed.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows {}
  foreach direction {in out} ports [list [all_inputs] [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set pin [sta::get_port_pin $port]
      set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
      set slacks {}
      foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {$constant || ![string is double -strict $slack] || abs($slack) > 1e20} {
          lappend slacks untimed
        } else {
          lappend slacks [format %.2f $slack]
        }
      }
      lappend rows [list $name $direction {*}$slacks]
    }
  }
  check_against_paths $rows
  return $rows
}

# The slack at a port pin is the worst of every path through it. The two
# worst ports of each direction and check are held against their own worst
# path, so that a pin slack without a path behind it cannot pass.
proc check_against_paths {rows} {
  foreach direction {in out} side {-from -to} {
    foreach check {setup hold} index {2 3} delay {max min} {
      set timed [lmap row $rows {
        expr {[lindex $row 1] eq $direction && [lindex $row $index] ne "untimed" ? $row : [continue]}
      }]
      foreach row [lrange [lsort -real -index $index $timed] 0 1] {
        set port [lindex $row 0]
        set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
        set slacks [lmap path $paths {get_property $path slack}]
        if {[llength $slacks] == 0} {
          fail "$::case: $port has a $check slack of [lindex $row $index] ps and no path"
        }
        set worst [tcl::mathfunc::min {*}$slacks]
        if {abs($worst - [lindex $row $index]) > 0.01} {
          fail "$::case: $port has a $check slack of [lindex $row $index] ps, its worst path [format %.2f $worst] ps"
        }
      }
    }
  }
}

proc write_rows {path header rows} {
  set file [open $path.part w]
  puts $file $header
  foreach row $rows {
    puts $file "port $row"
  }
  puts $file end
  close $file
  file rename -force $path.part $path
}

if {$step eq "flat"} {
  set results $::env(INTERFACE_RESULTS)
  set spef $::env(INTERFACE_SPEF)
  set sdc flow/bdof_satd_$mode.sdc
  foreach path [list $results/6_final.odb $spef $sdc] {
    if {![file exists $path]} {
      fail "$case: $path does not exist"
    }
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
  read_db $results/6_final.odb
  read_spef $spef
  set ::clock_tree_built 1
  source $sdc

  set rows [port_slacks]

  # Reference pins and their latency
  # OpenSTA takes the late arrival at a reference pin for every max delay and
  # the early one for every min delay, at inputs and outputs alike, and
  # removes no common-path pessimism against the register it times.
  set header {}
  set latency {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set mean [mean_clock_arrival $clock]
    dict set latency $label [list $late $early]
    lappend header [format "clock %s mean %.2f reference %s late %.2f early %.2f" \
      $clock $mean $label $late $early]
    puts [format "%s %s: mean arrival %.2f ps, reference pin %s at %.2f ps late and %.2f ps early" \
      $case $clock $mean $label $late $early]
  }
  if {[llength $header] == 0} {
    fail "$case: no port budget counts from a reference pin"
  }

  # Constraints of the model
  # Each port delay against a reference pin becomes a plain delay of the
  # same meaning, and commands on inner objects are left out.
  # Clocks stay propagated, so that the model's clock pin sees the port
  # driver as the flat tree does. With ideal clocks OpenSTA would take the
  # model's clock tree delay off every arc.
  # The global derates carry over, because write_timing_model sets derates
  # aside and writes nominal arcs (the rising setup margin of row_data[0]
  # at func SS is -38.50 ps in the model and flat without derates, -14.52 ps
  # flat with them). They reach the model's delay arcs but not its check
  # arcs, as the flat constraints derate no check either.
  write_sdc -digits 4 $work/flat_${mode}_$corner.sdc
  set text [read [open $work/flat_${mode}_$corner.sdc]]
  set kept {}
  set converted 0
  set dropped 0
  foreach command [split [string map [list "\\\n" ""] $text] \n] {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#" || [string match current_design* $command]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
      $command -> direction budget before label after]} {
      if {![dict exists $latency $label]} {
        fail "$case: a port delay counts from $label, which at_mean_arrival did not choose"
      }
      lassign [dict get $latency $label] late early
      if {[string match "* -max *" " $before "]} {
        set shift $late
      } elseif {[string match "* -min *" " $before "]} {
        set shift $early
      } else {
        fail "$case: a port delay without -min or -max: $command"
      }
      if {$direction eq "output"} {
        set shift [expr {-$shift}]
      }
      lappend kept [format "set_%s_delay %.4f %s%s" $direction [expr {$budget + $shift}] $before $after]
      incr converted
    } elseif {[regexp {get_(cells|pins|nets)|reference_pin} $command]} {
      incr dropped
    } elseif {[string match "set_max_delay*" $command] && [regexp {get_ports \{(cfg_)?rst_n\}} $command]} {
      # The models carry no arc from the raw resets, so their bound stays
      # with the flat timing
      incr dropped
    } else {
      lappend kept $command
    }
  }
  set file [open $work/model_${mode}_$corner.sdc w]
  puts $file "# Generated by scripts/check_interface.tcl from the flat constraints of $case"
  puts $file [join $kept \n]
  close $file
  puts "$case: $converted port delays converted, $dropped commands on inner objects left out"

  write_rows $work/flat_${mode}_$corner.txt [join $header \n] $rows
  puts "check_interface: flat $case done, [llength $rows] ports"
  exit
}

if {$step eq "model"} {
  set model $::env(INTERFACE_VIEWS)/bdof_satd_${mode}_$corner.lib
  set constraints $work/model_${mode}_$corner.sdc
  foreach path [list $model $constraints] {
    if {![file exists $path]} {
      fail "$case: $path does not exist"
    }
  }

  # Wrapper netlist: the model's cell with every pin on a top port of its name
  set text [read [open $model]]
  if {![regexp {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell]} {
    fail "$case: $model holds no cell"
  }
  set widths {}
  set directions {}
  foreach {-> pin direction} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index]} {
      set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index + 1) : $index + 1}]
      dict set widths $base $width
      set pin $base
    }
    dict set directions $pin $direction
  }
  set declarations {}
  set connections {}
  dict for {pin direction} $directions {
    if {$direction ni {input output}} {
      fail "$case: $cell pin $pin is $direction"
    }
    set range [expr {[dict exists $widths $pin] ? "\[[expr {[dict get $widths $pin] - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$pin"
    lappend connections "    .$pin\($pin\)"
  }
  set netlist $work/wrapper_${mode}_$corner.v
  set file [open $netlist w]
  puts $file "// Generated by scripts/check_interface.tcl from [file tail $model]"
  puts $file "module interface_wrapper ("
  puts $file "[join $declarations ,\n]\n);"
  puts $file "  $cell u_model ("
  puts $file "[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file

  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_liberty $model
  read_verilog $netlist
  link_design interface_wrapper
  source $constraints

  set rows [port_slacks]
  write_rows $work/model_${mode}_$corner.txt "model $cell [dict size $directions] pins" $rows
  puts "check_interface: model $case done, [llength $rows] ports"
  exit
}

if {$step ne "compare"} {
  fail "INTERFACE_STEP is flat, model or compare, not $step"
}

proc group_of {port} {
  foreach {pattern group} {row_* row cost_* cost csr_* register rst_n reset cfg_rst_n reset scan_* scan} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}

# {rows clocks} of a result file, where rows is {port {direction setup hold}}
proc read_rows {path} {
  if {![file exists $path]} {
    error "[file tail $path] is missing"
  }
  set lines [split [string trim [read [open $path]]] \n]
  if {[lindex $lines end] ne "end"} {
    error "[file tail $path] is incomplete"
  }
  set rows {}
  set clocks {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      port { dict set rows [lindex $line 1] [lrange $line 2 4] }
      clock { lappend clocks [lrange $line 1 end] }
    }
  }
  return [list $rows $clocks]
}

set problems {}
set misses {}
set one_sided {}
set table {}
set conversions {}
set compared 0
set bounds {}
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    set case "$mode $corner"
    if {[catch {read_rows $work/flat_${mode}_$corner.txt} flat]} {
      lappend problems "$case flat session did not finish, $flat"
      continue
    }
    if {[catch {read_rows $work/model_${mode}_$corner.txt} model]} {
      lappend problems "$case model session did not finish, $model"
      continue
    }
    lassign $flat flat_rows clocks
    set model_rows [lindex $model 0]
    foreach clock [lsort -index 0 $clocks] {
      lassign $clock name - mean - pin - late - early
      lappend conversions [format "%-5s %-2s %-7s %7.2f %7.2f %7.2f  %s" $mode $corner $name $mean $late $early $pin]
    }

    # Every port on either side; a port absent on one side is untimed there
    array unset stats
    foreach port [lsort -unique [concat [dict keys $flat_rows] [dict keys $model_rows]]] {
      foreach check {setup hold} index {1 2} {
        set slacks {}
        foreach rows [list $flat_rows $model_rows] {
          lappend slacks [expr {[dict exists $rows $port] ? [lindex [dict get $rows $port] $index] : "untimed"}]
        }
        lassign $slacks flat_slack model_slack
        if {$flat_slack eq "untimed" && $model_slack eq "untimed"} continue
        # The raw resets are bounded by set_max_delay -ignore_clock_latency,
        # which a timing model cannot carry, so the models are written
        # without their arcs and the bound is stated in the integration notes.
        if {$port in {rst_n cfg_rst_n}} {
          if {$flat_slack eq "untimed" || $model_slack ne "untimed"} {
            lappend one_sided "$case $check $port should be bounded in flat and have no arc in the model"
          } else {
            lappend bounds [format "%-5s %-2s %-9s %-5s %9.2f  no arc in the model" $mode $corner $port $check $flat_slack]
          }
          continue
        }
        if {"untimed" in $slacks} {
          set side [expr {$flat_slack eq "untimed" ? "model" : "flat"}]
          lappend one_sided "$case $check $port is timed in $side only"
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > $tolerance_ps} {
          lappend misses [list [expr {abs($difference)}] "$case $check $port" $flat_slack $model_slack]
        }
        set key "[group_of $port],$check"
        if {![info exists stats($key)]} {
          set stats($key) [list 0 $flat_slack $model_slack 0.0 $port]
        }
        lassign $stats($key) count flat_worst model_worst largest largest_port
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_port $port
        }
        set stats($key) [list [incr count] [expr {min($flat_worst, $flat_slack)}] \
          [expr {min($model_worst, $model_slack)}] $largest $largest_port]
      }
    }
    foreach group {row cost register reset scan other} {
      foreach check {setup hold} {
        if {[info exists stats($group,$check)]} {
          lassign $stats($group,$check) count flat_worst model_worst largest largest_port
          lappend table [format "%-5s %-2s %-8s %-5s %5d %9.2f %9.2f %+8.2f  %s" \
            $mode $corner $group $check $count $flat_worst $model_worst $largest $largest_port]
        }
      }
    }
  }
}

# Report
set lines [list \
  "Hand-off timing models against flat timing at the ports, slacks in ps" \
  "models: $::env(INTERFACE_VIEWS)" \
  "flat: $::env(INTERFACE_RESULTS)/6_final.odb with $::env(INTERFACE_SPEF)" \
  [format "tolerance: %.1f ps at every port and check" $tolerance_ps] \
  "" \
  "Port budgets count from a reference pin. The model's max input delay is the budget plus the pin's" \
  "late latency and its min input delay the budget plus the early one. Output delays take them off." \
  "mode  co clock      mean    late   early  reference pin"]
lappend lines {*}$conversions ""
lappend lines "mode  co group    check ports      flat     model  largest  at port"
lappend lines {*}$table ""
lappend lines "Raw resets, flat slack against the 1.0 ns bound" "mode  co port      check      flat"
lappend lines {*}$bounds ""
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 39] {
  lassign $miss size name flat_slack model_slack
  lappend lines [format "over tolerance: %s, flat %.2f, model %.2f" $name $flat_slack $model_slack]
}
if {[llength $misses] > 40} {
  lappend lines "over tolerance: [expr {[llength $misses] - 40}] more"
}
foreach item $one_sided {
  lappend lines "one-sided: $item"
}

# Verdict
if {[llength $misses]} {
  set largest [lindex [lsort -real -decreasing -index 0 $misses] 0 0]
  lappend problems [format "%d port checks differ by more than %.1f ps, up to %.2f ps" \
    [llength $misses] $tolerance_ps $largest]
}
if {[llength $one_sided]} {
  lappend problems "[llength $one_sided] port checks are timed on one side only"
}
if {$compared == 0} {
  lappend problems "no port was compared"
}
if {[llength $problems]} {
  lappend lines "check_interface: FAIL ([join $problems {; }])"
} else {
  lappend lines [format "check_interface: PASS (%d port checks within %.1f ps)" $compared $tolerance_ps]
}
set file [open $::env(INTERFACE_OUT)/check_interface.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $problems] > 0}]
