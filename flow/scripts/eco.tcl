# ECO on the routed database with the sign-off extraction
# Run through the flow's Makefile (make run RUN_SCRIPT=... FLOW_VARIANT=eco)
# from scripts/eco.sh, which names the routed database (ECO_SOURCE), its
# constraints (ECO_SDC) and the sign-off SPEF (ECO_SPEF). Only new and
# resized cells move, every signal net is routed again from its global
# route guide, clock nets keep their wires, and the result is written as the eco variant's 6_1_fill.odb for the flow's own
# final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] port_buffer.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {ECO_SOURCE ECO_SDC ECO_SPEF} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    utl::error FLW 9241 "eco: $name is not set or names no file"
  }
}
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's extraction serves both corners, as it does in sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]

proc eco_report { label } {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end
}
eco_report before

# Pins and places of every net and the master of every instance, to find
# what the repair touched
set block [ord::get_db_block]
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
array unset net_before
foreach net [$block getNets] {
  set net_before([$net getName]) [net_signature $net]
}
array unset master_before
array unset status_before
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set status_before([$inst getName]) [$inst getPlacementStatus]
}

# Every cell and net that the round adds from here on is routed by the
# incremental global route. In route12 the slew step ran ahead of this, and
# five of its new nets that no later repair touched got no guide; the
# detailed router left them open and the round stopped at its routing check
# (FLW-9242, run record of route12).
remove_fillers
global_route -start_incremental

# A scan output whose last flop also feeds logic gets a buffer at the port,
# so that the port drives no logic net of its own
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] match chain
  # The port keeps its net, whose name the netlist writer gives to the port
  # bit, and the driver and the logic move to a new net ahead of the buffer.
  set buffer [place_port_buffer $block $bterm "scan_out_buffer_$chain"]
  set logic_net [odb::dbNet_create $block "scan_out_logic_$chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm Y] connect $net
  puts "eco: [$bterm getName] buffered, its net has $loads logic loads"
}
global_connect

# Slew on the extracted parasitics, one buffer for each net over the limit
source [file join [file dirname [info script]] eco_slew.tcl]

# Port registers clocked early get clock buffers ahead of their clock pin
source [file join [file dirname [info script]] eco_port_skew.tcl]

# Repair
# Slews here are the extracted ones, so the margin is small
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# Setup repair resizes and swaps threshold voltages only. Its buffering
# moves rebuild a net's tree from the incremental global route, which holds
# no full route for the routed database's nets: in route15 the first such
# move stopped the round with RSZ-0074 on a 48-pin net (place6889/Y) that
# no earlier step of the round had touched.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Only new and resized cells are legalized
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists master_before($name)] && $master_before($name) == [[$inst getMaster] getName] } {
    if { $status_before($name) == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend moved $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists status_before($name)] && $status_before($name) == "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $moved] new or resized instances"

# Wires of the nets whose pins changed are counted, and every signal wire is
# taken up while the global route's guides stay. On route6's database the
# router, left to route only the changed nets and those beside new cells,
# stopped three times in its third pass with DRT-1231 at a scan enable pin
# that no change had touched (u_row_fetch.in_row_q[240]/SE); a full detailed
# route from the kept guides is the flow's known remedy. No new cell of a
# trial repair on that database lay within 11 um of the pin, so the stop did
# not come from a neighbour taking its access. Clock nets keep
# their wires, so the tree's extracted figures stay those of the routed run,
# except a clock net whose pins changed (the port register step's), which is
# routed again too.
set changed 0
set rerouted 0
set rerouted_clock 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![info exists net_before($name)] || $net_before($name) != [net_signature $net] } {
    incr changed
  }
  if { [$net getSigType] == "CLOCK" } {
    if { ![info exists net_before($name)] || $net_before($name) != [net_signature $net] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr rerouted_clock
      }
    }
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed nets changed, $rerouted signal nets and $rerouted_clock changed clock nets to route again from their guides"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing, antennas and fill as in the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# Should the router still stop on a pin without access, the wires of that
# pin's net are taken up and the router runs again, three times at most.
proc eco_route { route_args } {
  set block [ord::get_db_block]
  set log [file join $::env(LOG_DIR) 5_4_eco.log]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      return
    }
    set pin ""
    if { [file exists $log] } {
      set channel [open $log r]
      foreach line [split [read $channel] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $channel
    }
    if { $attempt >= 3 || $pin == "" } {
      error "eco: detailed routing failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    set net "NULL"
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm != "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" } {
      error "eco: detailed routing failed at $pin, which has no net"
    }
    puts "eco: $pin has no access point, net [$net getName] is routed again"
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
eco_route $route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  eco_route $route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 9242 "eco: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The flow's estimate after routing, before sign-off extracts again
estimate_parasitics -placement
eco_report "after (placement estimate on new nets)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
