# Swap every flip-flop for the ASAP7 scan flop of the same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL" } {
  utl::error FLW 9101 "scan_swap: no net on port scan_en"
}
set scan_en_net [$scan_en_port getNet]

# swap table
set plain_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set swapped 0
set already 0
set counts [dict create]
set refused {}

foreach cell [get_cells -quiet [all_registers -edge_triggered -cells]] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    continue
  }

  if { [string match SDFH*_ASAP7_75t_* $master_name] } {
    incr already
    continue
  }
  if { ![regexp $plain_pattern $master_name -> drive flavour] } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set scan_name SDFHx${drive}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    lappend refused "[$inst getName] ($master_name, no $scan_name in the libraries)"
    continue
  }

  # new cell under the old name
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set dont_touch [$inst isDoNotTouch]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  # SI stays open until the chains are stitched
  foreach {pin net} [list D $d_net CLK $clk_net QN $qn_net SE $scan_en_net] {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  $scan setDoNotTouch $dont_touch

  dict incr counts "$master_name -> $scan_name"
  incr swapped
}

# latches have no scan twin
foreach cell [get_cells -quiet [all_registers -level_sensitive -cells]] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if { ![string match ICG* $master_name] } {
    lappend refused "[$inst getName] ($master_name, latch)"
  }
}

if { [llength $refused] > 0 } {
  foreach line [lrange $refused 0 19] {
    puts "scan_swap: cannot swap $line"
  }
  utl::error FLW 9102 "scan_swap: [llength $refused] registers have no scan equivalent"
}

dict for {pair count} $counts {
  puts [format "scan_swap: %-48s %6d" $pair $count]
}
puts "scan_swap: $swapped flops swapped, $already were scan flops already"
if { $swapped + $already == 0 } {
  utl::error FLW 9103 "scan_swap: the design has no flip-flops"
}
