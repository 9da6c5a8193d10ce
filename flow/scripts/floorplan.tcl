# Outline, macros, keep-outs and pins of bdof_satd

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set utilization 0.54
set margin $::env(CORE_MARGIN)

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_extra 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]

  # Every flop becomes the scan flop of the same drive later in this stage.
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "no scan flop for [$master getName]"
    }
    incr flops
    set scan_extra [expr {$scan_extra + [master_area $scan_master] - [master_area $master]}]
  }
}

# Taps and end caps come to about five a row plus one every 80 um, with the
# rows cut around these six macros.
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set width [expr {sqrt(2.0 * ($cell_area + $scan_extra + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {int(round($width / 2.0 / $row_height))}]
  set taps [expr {int($rows * (5 + $width / 80.0))}]
  set taps_area [expr {$taps * $tap_area}]
  set core_area [expr {($cell_area + $scan_extra + $taps_area + $macro_area) / $utilization}]
  set width [expr {sqrt(2.0 * $core_area)}]
}

# Core height in whole row pairs, so that the rails alternate evenly
set height [expr {2 * $row_height * round($width / 2.0 / (2 * $row_height))}]
set width [expr {$site_width * round(2.0 * $height / $site_width)}]
set height [format %.3f $height]
set width [format %.3f $width]

puts "Floorplan sizing at [expr {100 * $utilization}]% utilization and 2:1 aspect"
puts [format "  standard cells      %9.1f um2" $cell_area]
puts [format "  scan flops          %9.1f um2 (%d flops)" $scan_extra $flops]
puts [format "  taps, estimated     %9.1f um2 (%d in %d rows)" $taps_area $taps $rows]
puts [format "  macros              %9.1f um2 (%d)" $macro_area [llength $macros]]
puts [format "  core = sum / %.2f   %9.1f um2" $utilization $core_area]
puts [format "  core outline        %s x %s um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $scan_extra + $taps_area + $macro_area) / ($width * $height)}]]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)
puts "  die outline         [format %.3f $die_ux] x [format %.3f $die_uy] um"

# Macros
# The window pair sits at the middle of the north edge with its pins facing a
# channel. The four gradient-row and original macros stand in two columns on
# the west and east edges, pins facing the lanes. Facing pairs along the south
# edge overlapped the window pair by 9 um at each end, and the 32 um strip
# left between them carried every east-west wire of the outer lanes.
set ram_width 33.25
set ram_height 46.8
set window_channel 30.0
set stack_gap 1.08
set middle [expr {($core_lx + $core_ux) / 2.0}]
set upper_y [expr {$core_ly + $ram_height + $stack_gap}]

# The kit's macro has every pin on its west edge, so MY turns them to the east.
set sites [dict create \
  u_win_l0   [list [expr {$middle - $window_channel / 2 - $ram_width}] [expr {$core_uy - $ram_height}] MY] \
  u_win_l1   [list [expr {$middle + $window_channel / 2}] [expr {$core_uy - $ram_height}] R0] \
  u_grad_h   [list $core_lx $core_ly MY] \
  u_grad_v   [list $core_lx $upper_y MY] \
  u_pred_sum [list [expr {$core_ux - $ram_width}] $core_ly R0] \
  u_orig     [list [expr {$core_ux - $ram_width}] $upper_y R0]]

dict for {name site} $sites {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\\.)$name\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one macro under $name, found [llength $found]"
  }
  lassign $site x y orient
  set inst [lindex $found 0]

  # place_macro puts the pins on the routing tracks, which can push a macro
  # up to a track past the core edge. It is then moved back by one M4 track.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  if {[$box yMax] > round($core_uy * $dbu)} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
  }
  set box [$inst getBBox]
  if {[$box xMin] < round($core_lx * $dbu) || [$box yMin] < round($core_ly * $dbu) ||
      [$box xMax] > round($core_ux * $dbu) || [$box yMax] > round($core_uy * $dbu)} {
    utl::error FLW 903 "[$inst getName] does not fit inside the core"
  }
  $inst setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] $orient]
}

# Channel blockage
# The pin edges of the window pair face a channel, which the placer would
# otherwise fill with logic. A soft blockage keeps it for the macro pins, the
# fixed read registers and repair buffers. A partial blockage is not used,
# because the detailed placer takes it as a hard one.
set channel [odb::dbBlockage_create $block \
  [expr {round(($middle - $window_channel / 2) * $dbu)}] [expr {round(($core_uy - $ram_height) * $dbu)}] \
  [expr {round(($middle + $window_channel / 2) * $dbu)}] [expr {round($core_uy * $dbu)}]]
$channel setSoft

# Pins
# Every pin is placed here at an even spacing and fixed, so that the flow's
# own pin placement in the placement stage finds nothing left to move.
proc spread_pins {names layer edge start end} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    switch $edge {
      north {
        set location [list $position [expr {[$die yMax] / double($dbu)}]]
        set size {0.024 0.084}
      }
      south {
        set location [list $position [expr {[$die yMin] / double($dbu)}]]
        set size {0.024 0.084}
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] $position]
        set size {0.084 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Row stream on the north edge, either side of the window pair. L0 and the
# side fields go west, L1 and the original row east.
set pin_reach 80.0
set west_end [expr {$middle - $window_channel / 2 - $ram_width - 2.0}]
set east_start [expr {$middle + $window_channel / 2 + $ram_width + 2.0}]
set west_start [expr {max($core_lx, $west_end - $pin_reach)}]
set east_end [expr {min($core_ux, $east_start + $pin_reach)}]

set west_pins {}
for {set bit 0} {$bit <= 251} {incr bit} {
  lappend west_pins "row_data\[$bit\]"
}
for {set bit 664} {$bit <= 683} {incr bit} {
  lappend west_pins "row_data\[$bit\]"
}
lappend west_pins row_valid row_ready
set east_pins {}
for {set bit 252} {$bit <= 663} {incr bit} {
  lappend east_pins "row_data\[$bit\]"
}
spread_pins $west_pins M5 north $west_start $west_end
spread_pins $east_pins M5 north $east_start $east_end

# Cost stream in the middle of the south edge
set cost_pins {cost_valid cost_ready}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend cost_pins "cost_data\[$bit\]"
}
spread_pins $cost_pins M5 south [expr {$middle - 10.0}] [expr {$middle + 10.0}]

# East edge. clk enters at the middle of the edge on M6, which passes over
# the east macro column. The other east pins sit above that column on M4,
# the core-domain pins below the configuration domain.
set east_middle [expr {($core_ly + $core_uy) / 2.0}]
set die_ux_um [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin -pin_name clk -layer M6 -location [list $die_ux_um $east_middle] -pin_size {0.128 0.032} \
  -force_to_die_boundary

set east_floor [expr {$upper_y + $ram_height + 3.0}]
set core_pins {rst_n scan_en}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set config_pins {cfg_clk cfg_rst_n scan_in[7] scan_out[7] csr_req csr_we csr_ack}
foreach bus {csr_addr csr_wdata csr_rdata} width {8 32 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend config_pins "$bus\[$bit\]"
  }
}
set east_split [expr {$east_floor + ($core_uy - 2.0 - $east_floor) * [llength $core_pins] / \
  double([llength $core_pins] + [llength $config_pins])}]
spread_pins $core_pins M4 east $east_floor $east_split
spread_pins $config_pins M4 east $east_split [expr {$core_uy - 2.0}]
