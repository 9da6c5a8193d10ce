# Insertion delay and skew of clk at one corner and mode, SRAM clock pins included
# openroad -exit -no_splash scripts/check_clock_tree.tcl, run by check_clock_tree.sh

# We load one corner in each session, because a pin's arrival is the worst
# over every corner loaded.
foreach name {CLOCK_CORNER CLOCK_MODE CLOCK_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set case "$corner $mode"
set results build/flow/results/asap7/bdof_satd/base
set odb [expr {[info exists ::env(CLOCK_TREE_ODB)] ? $::env(CLOCK_TREE_ODB) : "$results/6_final.odb"}]
set sdc flow/bdof_satd_$mode.sdc
foreach path [list $odb $sdc {*}$::env(CLOCK_LIBS)] {
  if {![file exists $path]} {
    puts "FAIL $case: $path does not exist"
    exit 1
  }
}

# Limits of the specification. An override can only tighten them.
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_PS)]} {
  set insertion_limit [expr {min($insertion_limit, $::env(CLOCK_INSERTION_PS))}]
}
if {[info exists ::env(CLOCK_SKEW_PS)]} {
  set skew_limit [expr {min($skew_limit, $::env(CLOCK_SKEW_PS))}]
}

# Design and parasitics
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $odb

# The flow extracts one RCX corner, so its SPEF serves the slow and the fast
# libraries alike.
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : "[file rootname $odb].spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement with clock wires on M5, no SPEF at $spef"
}
puts "$case parasitics: $parasitics"

set ::clock_tree_built 1
read_sdc $sdc

# With scan_en held at 1, OpenSTA drops the ICG's rising clock arc, whose
# condition the library leaves out, and no gated register would be reached.
# The cell passes the clock in shift as it does in func, so the case is lifted
# here and the tree is measured as built.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Insertion delay of every register and SRAM clock pin on a clock, as
# {delay pin} pairs in rising order, counted from the arrival at the port.
# Pins that the rising edge does not reach go to ::unreached instead.
proc insertion_delays {clock property} {
  set start [get_property [sta::get_port_pin [get_ports $clock]] $property]
  set delays {}
  set ::unreached($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || [string match -nocase *inf $arrival]} {
      lappend ::unreached($clock) [get_full_name $pin]
      continue
    }
    lappend delays [list [expr {$arrival - $start}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $delays]
}

# Sinks
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == fakeram7_64x256"] -filter "name == clk"] {
  lappend sram_pins [get_full_name $pin]
}
set register_pins [llength [all_registers -clock_pins]]
set clk_pins [llength [all_registers -clock clk -clock_pins]]
set cfg_pins [llength [all_registers -clock cfg_clk -clock_pins]]

# With the 5% derates of the constraints
set late [insertion_delays clk arrival_max_rise]
set early [insertion_delays clk arrival_min_rise]
set cfg_late [insertion_delays cfg_clk arrival_max_rise]
set cfg_early [insertion_delays cfg_clk arrival_min_rise]

# The limits are judged on the tree alone, without the derates. The derates
# model on-chip variation, which the timing sign-off applies on top.
unset_timing_derate
set delays [insertion_delays clk arrival_max_rise]
set cfg_delays [insertion_delays cfg_clk arrival_max_rise]

if {[llength $delays] == 0 || [llength $late] == 0 || [llength $early] == 0} {
  puts "FAIL $case: the rising edge of clk reaches no register or SRAM clock pin"
  exit 1
}
lassign [lindex $delays end] worst worst_pin
lassign [lindex $delays 0] least least_pin
set skew [expr {$worst - $least}]
set sram_delays [lmap pair $delays {expr {[lindex $pair 1] in $sram_pins ? [lindex $pair 0] : [continue]}}]
set sram_range [expr {[llength $sram_delays] ? [format "%.1f to %.1f ps" [lindex $sram_delays 0] [lindex $sram_delays end]] : "none"}]
puts [format "%s clk: insertion %.1f ps at %s, least %.1f ps at %s, skew %.1f ps over %d sinks, %d of them SRAM pins (%s), %d not reached" \
  $case $worst $worst_pin $least $least_pin $skew [llength $delays] [llength $sram_delays] $sram_range \
  [llength $::unreached(clk)]]
puts [format "%s clk with derates: insertion %.1f ps late, least %.1f ps early, skew %.1f ps (not judged)" \
  $case [lindex $late end 0] [lindex $early 0 0] [expr {[lindex $late end 0] - [lindex $early 0 0]}]]
if {[llength $cfg_delays] > 0} {
  puts [format "%s cfg_clk: insertion %.1f ps at %s, least %.1f ps, skew %.1f ps, %d sinks; with derates %.1f ps late, %.1f ps early (not judged)" \
    $case [lindex $cfg_delays end 0] [lindex $cfg_delays end 1] [lindex $cfg_delays 0 0] \
    [expr {[lindex $cfg_delays end 0] - [lindex $cfg_delays 0 0]}] [llength $cfg_delays] \
    [lindex $cfg_late end 0] [lindex $cfg_early 0 0]]
}

# Verdict
set problems {}
if {$worst > $insertion_limit} {
  lappend problems [format "insertion %.1f ps over %.0f ps" $worst $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
# With scan_en held at 1, OpenSTA disables the unconditioned rising arc of the
# ASAP7 clock gate, because the condition on its falling arcs then holds.
# Gated registers get no rising edge in shift, and we fail on it rather than
# leave those sinks out.
if {[llength $::unreached(clk)] > 0} {
  lappend problems "[llength $::unreached(clk)] of $clk_pins clk sinks get no rising edge, such as [lindex $::unreached(clk) 0]"
}
if {[llength $sram_pins] != 6 || [llength $sram_delays] != 6} {
  lappend problems "[llength $sram_delays] of [llength $sram_pins] SRAM clock pins on clk, wanted 6"
}
if {$register_pins != $clk_pins + $cfg_pins} {
  lappend problems "[expr {$register_pins - $clk_pins - $cfg_pins}] register or SRAM clock pins on no clock"
}
if {[llength $problems] > 0} {
  puts "FAIL $case: [join $problems {, }]"
  exit 1
}
puts [format "PASS %s: insertion %.1f ps within %.0f ps, skew %.1f ps within %.0f ps" \
  $case $worst $insertion_limit $skew $skew_limit]
