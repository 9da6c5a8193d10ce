# Hand-off views of the final database, one corner and one mode a session
#
# VIEW_STEP=model VIEW_CORNER=ss|tt|ff VIEW_MODE=func|shift
#   timing model bdof_satd_MODE_CORNER.lib, and with func at ss the abstract
#   LEF and the displacement report of the sliced registers
# VIEW_STEP=sdc VIEW_MODE=func|shift
#   the hand-off constraints bdof_satd_MODE.sdc, written by the tool from the
#   flow's constraints after the tree, drivers and loads included
# Every step reads VIEW_RESULTS/6_final.odb, the sign-off extraction
# VIEW_SPEF and writes into VIEW_DIR:
#   openroad -exit -no_splash scripts/write_views.tcl
#
# One corner a session, because with several corners loaded a fast model
# takes the slow corner's clock-to-output delays. The kit's extraction rules
# have one RC corner, and sign-off reads that one extraction at every corner,
# so every model reads the same SPEF.

foreach name {VIEW_STEP VIEW_MODE VIEW_RESULTS VIEW_SPEF VIEW_DIR} {
  if {![info exists ::env($name)]} {
    error "write_views: $name is not set"
  }
}
set step $::env(VIEW_STEP)
set mode $::env(VIEW_MODE)
set results $::env(VIEW_RESULTS)
set view_dir $::env(VIEW_DIR)
if {$step eq "sdc"} {
  set corner ss
} elseif {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
} else {
  error "write_views: VIEW_STEP is model or sdc, not $step"
}
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "write_views: VIEW_CORNER is ss, tt or ff, not $corner"
}
if {$mode ni {func shift}} {
  error "write_views: VIEW_MODE is func or shift, not $mode"
}
file mkdir $view_dir

# Cell libraries of a corner, and the SRAM's only view
source [file join [file dirname [info script]] corner_libraries.tcl]
proc libraries {corner} {
  return [list {*}[corner_libraries $corner] $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]
}

if {$step eq "sdc"} {
  define_corners ss tt ff
  foreach each {ss tt ff} {
    foreach lib [libraries $each] {
      read_liberty -corner $each $lib
    }
  }
  read_db $results/6_final.odb
  foreach each {ss tt ff} {
    read_spef -corner $each $::env(VIEW_SPEF)
  }
} else {
  foreach lib [libraries $corner] {
    read_liberty $lib
  }
  read_db $results/6_final.odb
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built 1

if {$step eq "sdc"} {
  # The flow's constraints with drivers and loads, written by the tool
  source flow/bdof_satd_$mode.sdc
  set out $view_dir/bdof_satd_$mode.sdc
  write_sdc -digits 3 $out

  # Each port budget counts from one register clock pin. No pin sits exactly
  # at the mean arrival at all three corners, so every budget is tightened
  # by the pin's largest distance from the mean over the corners, and holds
  # at each of them. With scan_en held at 1, OpenSTA reaches no gated
  # register, so the pin and the mean are taken with the case lifted, over
  # every register as in func.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach clock {clk cfg_clk} {
    set words [at_mean_arrival $clock]
    set pin [lindex $words end]
    lassign [::clock_arrival::measure $clock] name pins means
    set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offsets {}
    foreach each {ss tt ff} {
      lappend offsets [sta::time_sta_ui [expr {[dict get $latency $each] - [dict get $means $each]}]]
    }
    set reference($clock) [get_full_name $pin]
    set early($clock) [tcl::mathfunc::min {*}$offsets]
    set late($clock) [tcl::mathfunc::max {*}$offsets]
    puts [format "write_views: %s budgets count from %s, %+.2f to %+.2f ps from the mean arrival (ss tt ff: %s)" \
      $clock $reference($clock) $early($clock) $late($clock) [lmap offset $offsets {format %+.2f $offset}]]
  }
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  }

  set channel [open $out]
  set lines [split [read $channel] "\n"]
  close $channel
  set delay_pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*\])$}
  set written {}
  set adjusted 0
  foreach line $lines {
    if {[string match "set_input_delay*" $line] || [string match "set_output_delay*" $line]} {
      if {![regexp $delay_pattern $line -> command value clock side ports]} {
        error "write_views: $out has a port delay that this script does not read: $line"
      }
      # An input delay counts from the pin's arrival, an output's required
      # time from the pin's arrival less the delay
      if {$command eq "set_input_delay"} {
        set value [expr {$side eq "max" ? $value - $early($clock) : $value - $late($clock)}]
      } else {
        set value [expr {$side eq "max" ? $value + $late($clock) : $value + $early($clock)}]
      }
      set value [expr {$side eq "max" ? ceil($value * 1000) / 1000 : floor($value * 1000) / 1000}]
      set line [format "%s %.3f -clock \[get_clocks {%s}\] -%s -add_delay -reference_pin \[get_pins {%s}\] %s" \
        $command $value $clock $side $reference($clock) $ports]
      incr adjusted
    }
    lappend written $line
  }
  if {$adjusted == 0} {
    error "write_views: $out has no port delay with a reference pin, so its budgets lost the mean arrival"
  }
  set channel [open $out w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  if {[regexp {(^|\n)\s*source\s} [join $written "\n"]]} {
    error "write_views: $out sources a script"
  }
  puts "write_views: $mode constraints in $out, $adjusted port delays"
  exit
}

# The port drivers and loads stay out of the model, which would otherwise
# count the clock port's driving cell into every arc and the 10 fF load into
# every clock-to-output delay, and the parasitics are read again after the
# load changes.
set ::views_without_drivers 1
source flow/bdof_satd_$mode.sdc
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)

# The raw resets are bounded by set_max_delay -ignore_clock_latency, which a
# timing model cannot carry: it would take the clock latency off that bound.
# They get no arc, and the integration notes give the bound.
if {$mode eq "func"} {
  set_false_path -from [get_ports {rst_n cfg_rst_n}]
}

# write_timing_model adds the source latency, which the block does not have
set_clock_latency -source 0 [all_clocks]
set model $view_dir/bdof_satd_${mode}_$corner.lib
write_timing_model -library_name bdof_satd_${mode}_$corner $model

# Supply pins
# write_timing_model lists VDD and VSS as plain inputs, which the LEF has as
# supply pins, so they are written again as pg_pin groups with a voltage map.
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set supplies {}
set voltage ""
set skip 0
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skip 0
    } elseif {![regexp {^\s*(direction : input|capacitance : [0-9.]+);\s*$} $line]} {
      error "write_views: unexpected line in the supply pin group of $model: $line"
    }
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{\s*$} $line -> indent supply]} {
    set type [dict get {VDD primary_power VSS primary_ground} $supply]
    lappend written "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : $supply;" \
      "${indent}  pg_type : $type;" "${indent}\}"
    lappend supplies $supply
    set skip 1
    continue
  }
  lappend written $line
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent voltage]} {
    lappend written "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
  }
}
if {[lsort $supplies] ne {VDD VSS} || $voltage eq ""} {
  error "write_views: $model has supply pins {$supplies} and nominal voltage '$voltage', wanted VDD, VSS and a voltage"
}
set channel [open $model w]
puts -nonewline $channel [join $written "\n"]
close $channel
report_checks -path_delay max -format end -group_path_count 5 > $view_dir/bdof_satd_${mode}_$corner.timing.rpt
report_checks -path_delay min -format end -group_path_count 5 >> $view_dir/bdof_satd_${mode}_$corner.timing.rpt

if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bdof_satd.lef

  # Displacement report of the sliced registers on the final layout. A miss
  # is reported here and judged by scripts/check_final.tcl.
  set ::slice_step report
  set ::slice_report $view_dir/slice_place.rpt
  if {[catch {source flow/scripts/slice_place.tcl} message]} {
    puts "write_views: $message"
  }
}
puts "write_views: $mode model at $corner in $model"
