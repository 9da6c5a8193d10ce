# Netlist and stand-in cell models for the scan shift simulation
# (openroad -exit -no_init, with SCAN_ODB and SCAN_DIR set)

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set dir $::env(SCAN_DIR)

write_verilog $dir/netlist.v

# Liberty gives no model for a clock gate, a macro or a cell without signal
# pins, so those are written here. Every other cell must come from Liberty.
set out [open $dir/standin.v w]
puts $out "// Written by scripts/check_scan_shift.tcl from [file tail $::env(SCAN_ODB)]"
set done [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $done $name] } {
    continue
  }
  dict set done $name 1

  set ports [dict create]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    set pin [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $pin -> pin index
    set direction [string tolower [$mterm getIoType]]
    if { [dict exists $ports $pin] } {
      set index [expr { max($index, [lindex [dict get $ports $pin] 1]) }]
    }
    dict set ports $pin [list $direction $index]
  }

  if { [string match ICG* $name] } {
    puts $out "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $out "  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    puts $out "endmodule"
  } elseif { [$master isBlock] || [dict size $ports] == 0 } {
    set declarations {}
    set outputs {}
    dict for {pin info} $ports {
      lassign $info direction index
      set range [expr { $index >= 0 ? "\[$index:0\] " : "" }]
      lappend declarations "$direction $range$pin"
      if { $direction == "output" } {
        lappend outputs $pin
      }
    }
    puts $out "module $name ([join $declarations {, }]);"
    foreach pin $outputs {
      puts $out "  assign $pin = '0;"
    }
    puts $out "endmodule"
  }
}
close $out

# scan flops in the netlist
set out [open $dir/scan_flops.txt w]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    puts $out [string map {\\[ [ \\] ]} [$inst getName]]
  }
}
close $out
puts "top [$block getName]"
