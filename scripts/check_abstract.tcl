# Abstract LEF of bdof_satd against its final database, and the port lists of the hand-off views
# openroad -exit -no_splash scripts/check_abstract.tcl, with ABSTRACT_ODB, ABSTRACT_VIEWS, ABSTRACT_LEF and ABSTRACT_REPORT to override

set odb_path [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "build/flow/results/asap7/bdof_satd/eco/6_final.odb"}]
set views [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : "build/views"}]
set lef_path [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$views/bdof_satd.lef"}]
set report [expr {[info exists ::env(ABSTRACT_REPORT)] ? $::env(ABSTRACT_REPORT) : "build/checks/check_abstract.rpt"}]
set netlist_path $views/bdof_satd.v
set models {}
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    lappend models $views/bdof_satd_${mode}_$corner.lib
  }
}

set passed 0
set failed 0
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
proc result {ok text} {
  if {$ok} {
    incr ::passed
    say "PASS $text"
  } else {
    incr ::failed
    say "FAIL $text"
  }
}
proc finish {} {
  say "check_abstract: $::passed passed, $::failed failed"
  if {[catch {
    set channel [open $::report w]
    puts $channel [join $::lines "\n"]
    close $channel
  } message]} {
    puts "FAIL cannot write $::report: $message"
    exit 1
  }
  exit [expr {$::failed > 0 || $::passed == 0}]
}
proc examples {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ..."
  }
  return $text
}

# A report of an earlier run must not stand in for this one.
file mkdir [file dirname $report]
file delete $report

# Inputs
if {![info exists ::env(FLOW_HOME)]} {
  result 0 "inputs: FLOW_HOME is not set, so the kit's technology LEF cannot be read"
  finish
}
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set bad {}
foreach path [list $odb_path $lef_path $netlist_path {*}$models $tech_lef] {
  if {![file isfile $path]} {
    lappend bad "$path does not exist"
  } elseif {![file readable $path]} {
    lappend bad "$path is not readable"
  } elseif {[file size $path] == 0} {
    lappend bad "$path is empty"
  }
}
if {[llength $bad] > 0} {
  result 0 "inputs: [join $bad {, }]"
  finish
}

if {[catch {read_db $odb_path} message]} {
  result 0 "inputs: $odb_path cannot be read: $message"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]

# The abstract goes into a database of its own as a library master, so
# that its macro and the block never meet in one namespace.
set abstract_db [odb::dbDatabase_create]
if {[catch {
  odb::read_lef $abstract_db $tech_lef
  set abstract_lib [odb::read_lef $abstract_db $lef_path]
} message]} {
  result 0 "inputs: $lef_path cannot be read: $message"
  finish
}
set masters [$abstract_lib getMasters]
if {[llength $masters] != 1} {
  result 0 "inputs: $lef_path holds [llength $masters] macros, wanted 1"
  finish
}
set master [lindex $masters 0]

# Statements of the LEF text, counted to catch anything the reader dropped
set channel [open $lef_path]
set lef_text [read $channel]
close $channel
set text_pins [regexp -all -inline -line {^[ \t]*PIN[ \t]+(\S+)[ \t]*$} $lef_text]
set text_pins [lmap {line name} $text_pins {set name}]
set text_rects [regexp -all -line {^[ \t]*RECT[ \t]} $lef_text]
set text_others [regexp -all -line {^[ \t]*(POLYGON|VIA|PATH)[ \t]} $lef_text]
set name_counts [dict create]
foreach name $text_pins {
  dict incr name_counts $name
}
set repeated [dict keys [dict filter $name_counts script {pin_name times} {expr {$times > 1}}]]

# Outline
set tech_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_units [[$abstract_db getTech] getDbUnitsPerMicron]
set problems {}
if {$tech_units != $lef_units} {
  lappend problems "database units $lef_units against $tech_units"
}
if {[$master getName] ne [$block getName]} {
  lappend problems "macro [$master getName], block [$block getName]"
}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType]"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend problems "SIZE [$master getWidth] by [$master getHeight]"
}
if {[$master getOrigin] ne "0 0"} {
  lappend problems "ORIGIN [$master getOrigin]"
}
set text [format "outline: macro %s, CLASS %s, SIZE %.3f by %.3f um, ORIGIN %s, die %.3f by %.3f um" \
  [$master getName] [$master getType] [expr {[$master getWidth] / double($lef_units)}] \
  [expr {[$master getHeight] / double($lef_units)}] [$master getOrigin] \
  [expr {$width / double($tech_units)}] [expr {$height / double($tech_units)}]]
if {[llength $problems] > 0} {
  append text ", wrong: [join $problems {, }]"
}
result [expr {[llength $problems] == 0}] $text

# Pins against block terminals
# LEF shapes count from the macro's lower-left corner, database shapes from
# the die's origin. Signal pins must sit on M4 to M7, supply pins on M8 and
# M9 where the grid is.
proc level_name {level} {
  return [[[[ord::get_db] getTech] findRoutingLayer $level] getName]
}
proc supply_class {type} {
  return [expr {$type in {POWER GROUND} ? $type : "SIGNAL"}]
}
set terminals [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set terminals [$bterm getName] [list [$bterm getIoType] [supply_class [$bterm getSigType]] [lsort $shapes]]
}
set pins [dict create]
set pin_rects [dict create]
set lef_boxes 0
set pin_vias 0
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr lef_boxes
      if {[$box isVia]} {
        incr pin_vias
        continue
      }
      set layer [$box getTechLayer]
      set rect [list [expr {[$box xMin] + $die_x}] [expr {[$box yMin] + $die_y}] \
        [expr {[$box xMax] + $die_x}] [expr {[$box yMax] + $die_y}]]
      lappend shapes [list [$layer getName] {*}$rect]
      dict lappend pin_rects [$layer getRoutingLevel] $rect
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [supply_class [$mterm getSigType]] [lsort $shapes]]
}

proc place_problems {name use shapes} {
  set problems {}
  set levels [expr {$use eq "SIGNAL" ? {4 7} : {8 9}}]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set level [[[$::abstract_db getTech] findLayer $layer] getRoutingLevel]
    if {$level < [lindex $levels 0] || $level > [lindex $levels 1]} {
      lappend problems "$name on $layer"
    }
    if {$x0 < $::die_x || $y0 < $::die_y || $x1 > $::die_x + $::width || $y1 > $::die_y + $::height} {
      lappend problems "$name outside the outline at $shape"
    }
  }
  if {[llength $shapes] == 0} {
    lappend problems "$name has no shape"
  }
  return $problems
}

set missing {}
set extra {}
set wrong {}
set compared 0
set supply_terminals {}
set supply_straps {}
foreach name [dict keys $terminals] {
  if {![dict exists $pins $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $terminals $name] direction use shapes
  lassign [dict get $pins $name] lef_direction lef_use lef_shapes
  incr compared
  if {$use ne "SIGNAL"} {
    lappend supply_terminals $name
  }
  if {$direction ne $lef_direction || $use ne $lef_use} {
    lappend wrong "$name is $lef_direction $lef_use, terminal $direction $use"
  }
  if {$shapes ne $lef_shapes} {
    lappend wrong "$name shapes [lrange $lef_shapes 0 1], terminal [lrange $shapes 0 1]"
  }
  lappend wrong {*}[place_problems $name $use $lef_shapes]
}

# A supply pin without a terminal must lie on a strap of its own net.
foreach name [dict keys $pins] {
  if {[dict exists $terminals $name]} {
    continue
  }
  lassign [dict get $pins $name] direction use shapes
  set net [$block findNet $name]
  if {$use eq "SIGNAL" || $net eq "NULL" || [supply_class [$net getSigType]] ne $use} {
    lappend extra $name
    continue
  }
  lappend supply_straps $name
  incr compared
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set found 0
    foreach strap $straps {
      lassign $strap strap_layer left bottom right top
      if {$strap_layer eq $layer && $x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend wrong "$name shape $shape on no strap of its net"
    }
  }
  lappend wrong {*}[place_problems $name $use $shapes]
}
set pin_shapes 0
foreach name [dict keys $pins] {
  incr pin_shapes [llength [lindex [dict get $pins $name] 2]]
}
set lef_obstructions [llength [$master getObstructions]]
set ok [expr {$compared > 0 && [llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong] == 0}]
set text "pins: $compared of [dict size $pins] LEF pins matched with [dict size $terminals] terminals, $pin_shapes shapes, signals on M4 to M7"
if {[llength $supply_terminals] > 0} {
  append text ", supplies [join $supply_terminals { }] compared as terminals on M8 to M9"
}
if {[llength $supply_straps] > 0} {
  append text ", supplies [join $supply_straps { }] without terminals, on their straps on M8 to M9"
}
if {[llength $missing] > 0} {
  append text "; [llength $missing] terminals without a pin: [examples $missing]"
}
if {[llength $extra] > 0} {
  append text "; [llength $extra] pins without a terminal: [examples $extra]"
}
if {[llength $wrong] > 0} {
  append text "; [llength $wrong] differences: [examples $wrong]"
}

# The reader warns and carries on where a statement makes no sense to it,
# so every PIN and RECT of the text must have arrived.
if {[llength $text_pins] != [llength [$master getMTerms]]} {
  set ok 0
  append text "; [llength $text_pins] PIN statements in the text, [llength [$master getMTerms]] read"
}
if {[llength $repeated] > 0} {
  set ok 0
  append text "; pins named more than once: [examples $repeated]"
}
if {$text_rects != $lef_boxes + $lef_obstructions || $text_others > 0 || $pin_vias > 0} {
  set ok 0
  append text "; $text_rects RECT and $text_others POLYGON, VIA or PATH statements in the text, [expr {$lef_boxes + $lef_obstructions - $pin_vias}] rectangles read"
}
result $ok $text

# Obstructions over every routed shape
# A shape on M1 to M7 must lie inside one obstruction rectangle or one pin
# rectangle of its layer, because elsewhere the integrator could route over it.
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  dict lappend obstructions [$layer getRoutingLevel] [list [expr {[$box xMin] + $die_x}] [expr {[$box yMin] + $die_y}] \
    [expr {[$box xMax] + $die_x}] [expr {[$box yMax] + $die_y}]]
}
for {set level 1} {$level <= 7} {incr level} {
  foreach kind {wire via special outside} {
    set count($level,$kind) 0
  }
  set outside($level) {}
  set cover($level) [expr {[dict exists $obstructions $level] ? [dict get $obstructions $level] : {}}]
  if {[dict exists $pin_rects $level]} {
    lappend cover($level) {*}[dict get $pin_rects $level]
  }
}

proc covered {level x0 y0 x1 y1} {
  foreach rect $::cover($level) {
    lassign $rect left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      return 1
    }
  }
  return 0
}
proc judge {level kind x0 y0 x1 y1 net} {
  incr ::count($level,$kind)
  if {![covered $level $x0 $y0 $x1 $y1]} {
    incr ::count($level,outside)
    if {[llength $::outside($level)] < 5} {
      lappend ::outside($level) "$net $kind ($x0 $y0 $x1 $y1)"
    }
  }
}

# Metal boxes of each via, relative to its origin, looked up once
proc via_boxes {key via} {
  if {![info exists ::via_boxes($key)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
        lappend boxes [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_boxes($key) $boxes
  }
  return $::via_boxes($key)
}
proc judge_via {key via x y net} {
  foreach box [via_boxes $key $via] {
    lassign $box level x0 y0 x1 y1
    judge $level via [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $net
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via ne "NULL"} {
            set key tech/[$via getName]
          } else {
            set via [$shape getVia]
            set key block/[$via getName]
          }
          judge_via $key $via {*}[$shape getViaXY] $name
        } else {
          set layer [$shape getTechLayer]
          if {![info exists level_of($layer)]} {
            set level_of($layer) [$layer getRoutingLevel]
          }
          if {$level_of($layer) <= 7} {
            judge $level_of($layer) wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL"} {
          set key tech/[$via getName]
        } else {
          set via [$box getBlockVia]
          set key block/[$via getName]
        }
        judge_via $key $via {*}[$box getViaXY] $name
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level >= 1 && $level <= 7} {
          judge $level special [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
        }
      }
    }
  }
}

set ok 1
set details {}
set total 0
set uncovered 0
for {set level 1} {$level <= 7} {incr level} {
  set shapes [expr {$count($level,wire) + $count($level,via) + $count($level,special)}]
  set rects [expr {[dict exists $obstructions $level] ? [llength [dict get $obstructions $level]] : 0}]
  incr total $shapes
  incr uncovered $count($level,outside)
  set detail [format "  %-3s %8d wire %8d via %8d special shapes, %d obstruction rectangles, %d outside" \
    [level_name $level] $count($level,wire) $count($level,via) $count($level,special) $rects $count($level,outside)]
  if {$shapes > 0 && $rects == 0} {
    set ok 0
    append detail ", no obstruction"
  }
  if {$count($level,outside) > 0} {
    set ok 0
    append detail ", such as [join $outside($level) {, }]"
  }
  lappend details $detail
}
result [expr {$ok && $total > 0}] "obstructions: $total shapes of the database on M1 to M7 compared, $uncovered outside the obstruction and pins of their layer"
foreach detail $details {
  say $detail
}

# Port names and directions in every view
# Bus bits are expanded. Supply pins may be left out of the netlist and the
# models, but a view that has them must give them the LEF's direction.
proc netlist_ports {path module} {
  set channel [open $path]
  set netlist [split [read $channel] "\n"]
  close $channel
  set first [lsearch -regexp $netlist "^module $module \\("]
  if {$first < 0} {
    return [list {} [list "no module $module"]]
  }
  set last [lsearch -start $first -regexp $netlist {^endmodule\s*$}]
  if {$last < 0} {
    return [list {} [list "module $module has no endmodule"]]
  }

  # Port list of the header
  set header {}
  set index $first
  while {$index < $last} {
    append header [lindex $netlist $index] " "
    if {[regexp {\);\s*$} [lindex $netlist $index]]} {
      break
    }
    incr index
  }
  set errors {}
  if {![regexp "^module $module \\((.*)\\);\\s*\$" [string trim $header] -> names]} {
    return [list {} [list "header of $module not understood"]]
  }
  set listed {}
  foreach name [split $names ","] {
    set name [string trim $name]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
      lappend errors "header port '$name' not understood"
    }
    lappend listed $name
  }

  # Declarations, up to the first net, instance or end
  set ports [dict create]
  set declared {}
  incr index
  for {} {$index < $last} {incr index} {
    set line [lindex $netlist $index]
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction msb lsb name]} {
      lappend declared $name
      set direction [string toupper $direction]
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {![regexp {^\s*(wire|assign|supply0|supply1)\s} $line] && ![regexp {^\s*\\?[A-Za-z_]\S*\s+\\?[A-Za-z_]\S*\s*\(} $line]} {
      lappend errors "line [expr {$index + 1}] not understood: [string trim $line]"
    }
    break
  }
  set rest [join [lrange $netlist $index $last] "\n"]
  set late [regexp -all -line {^\s*(input|output|inout)\s} $rest]
  if {$late > 0} {
    lappend errors "$late port declarations after the first net or instance"
  }
  if {[lsort $listed] ne [lsort -unique $declared] || [llength $declared] != [llength [lsort -unique $declared]]} {
    lappend errors "header ports and declarations differ"
  }
  return [list $ports $errors]
}

proc liberty_ports {path cell_name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\\s*\n} $text " " text
  regsub -all {/\*[^*]*\*+(?:[^/*][^*]*\*+)*/} $text "" text
  set library [file rootname [file tail $path]]

  set errors {}
  set stack {}
  set types [dict create]
  set pins [dict create]
  set buses [dict create]
  set cells 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set parent [lindex $stack end]
    if {[regexp {^\}\s*;?$} $line]} {
      if {[llength $stack] == 0} {
        lappend errors "line $number closes no group"
        break
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^()"]*)"?\s*\)\s*\{$} $line -> group name]} {
      set where [lmap frame $stack {lindex $frame 0}]
      if {$where eq "" && ($group ne "library" || $name ne $library)} {
        lappend errors "line $number: $group ($name) at the top, wanted library ($library)"
      } elseif {$where eq "library" && $group eq "cell"} {
        incr cells
        if {$name ne $cell_name} {
          lappend errors "line $number: cell $name, wanted $cell_name"
        }
      } elseif {$where eq "library cell" && $group in {pin pg_pin}} {
        if {[dict exists $pins $name]} {
          lappend errors "line $number: pin $name repeated"
        }
        dict set pins $name [expr {$group eq "pg_pin" ? "SUPPLY" : ""}]
      } elseif {$where eq "library cell" && $group eq "bus"} {
        dict set buses $name [dict create direction "" type "" bits {}]
      } elseif {$where eq "library cell bus" && $group eq "pin"} {
        dict set buses [lindex $parent 1] bits $name [dict create direction ""]
      }
      lappend stack [list $group $name]
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*:\s*([^;]*?)\s*;?$} $line -> attribute value]} {
      # OpenSTA writes the cell's area without a semicolon, and its own
      # reader takes a simple attribute without one.
      set value [string trim $value {"}]
      set where [lmap frame $stack {lindex $frame 0}]
      set name [lindex $parent 1]
      if {$attribute eq "direction" && $where in {{library cell pin} {library cell bus} {library cell bus pin}}} {
        if {$value ni {input output inout}} {
          lappend errors "line $number: direction $value"
        }
        set value [string toupper $value]
        if {$where eq "library cell pin"} {
          if {[dict get $pins $name] ne ""} {
            lappend errors "line $number: second direction of $name"
          }
          dict set pins $name $value
        } elseif {$where eq "library cell bus"} {
          dict set buses $name direction $value
        } else {
          dict set buses [lindex $stack end-1 1] bits $name direction $value
        }
      } elseif {$attribute eq "bus_type" && $where eq "library cell bus"} {
        dict set buses $name type $value
      } elseif {$attribute in {bit_from bit_to bit_width} && $where eq "library type"} {
        if {![string is integer -strict $value]} {
          lappend errors "line $number: $attribute $value"
        }
        dict set types $name $attribute $value
      }
      continue
    }
    lappend errors "line $number not understood: $line"
  }
  if {[llength $stack] > 0} {
    lappend errors "[llength $stack] groups left open at the end"
  }
  if {$cells != 1} {
    lappend errors "$cells cells, wanted 1"
  }

  # Scalar pins, then bus bits from their types
  set ports [dict create]
  dict for {name direction} $pins {
    if {$direction eq ""} {
      lappend errors "pin $name has no direction"
    }
    dict set ports $name $direction
  }
  dict for {name bus} $buses {
    set type [dict get $bus type]
    if {![dict exists $types $type bit_from] || ![dict exists $types $type bit_to] || ![dict exists $types $type bit_width]} {
      lappend errors "bus $name has no complete type '$type'"
      continue
    }
    set from [dict get $types $type bit_from]
    set to [dict get $types $type bit_to]
    if {abs($from - $to) + 1 != [dict get $types $type bit_width]} {
      lappend errors "type $type is $from to $to, width [dict get $types $type bit_width]"
      continue
    }
    set direction [dict get $bus direction]
    if {$direction eq ""} {
      lappend errors "bus $name has no direction"
    }
    set step [expr {$from >= $to ? -1 : 1}]
    set expanded {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      lappend expanded "$name\[$bit\]"
      if {[dict exists $ports "$name\[$bit\]"]} {
        lappend errors "bit $name\[$bit\] is also a pin"
      }
      dict set ports "$name\[$bit\]" $direction
    }
    dict for {bit fields} [dict get $bus bits] {
      if {$bit ni $expanded} {
        lappend errors "pin $bit is not a bit of bus $name"
      } elseif {[dict get $fields direction] ni [list "" $direction]} {
        lappend errors "pin $bit is [dict get $fields direction], bus $name $direction"
      }
    }
  }
  return [list $ports $errors]
}

# Compare one view with the LEF's pins
proc compare_view {ports} {
  set differences {}
  dict for {name fields} $::pins {
    lassign $fields direction use
    if {![dict exists $ports $name]} {
      if {$use eq "SIGNAL"} {
        lappend differences "$name missing"
      }
      continue
    }
    set view_direction [dict get $ports $name]
    if {$view_direction ne $direction && !($use ne "SIGNAL" && $view_direction eq "SUPPLY")} {
      lappend differences "$name $view_direction, LEF $direction"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $::pins $name]} {
      lappend differences "$name not in the LEF"
    }
  }
  return $differences
}

set ok 1
set problems {}
set signals 0
dict for {name fields} $pins {
  if {[lindex $fields 1] eq "SIGNAL"} {
    incr signals
  }
}
set counts {}
set views_read 0
foreach view [list $netlist_path {*}$models] {
  if {[file extension $view] eq ".v"} {
    lassign [netlist_ports $view [$block getName]] ports errors
  } else {
    lassign [liberty_ports $view [$block getName]] ports errors
  }
  set tail [file tail $view]
  lappend counts [dict size $ports]
  if {[llength $errors] > 0} {
    set ok 0
    lappend problems "$tail: [examples $errors]"
    continue
  }
  incr views_read
  set differences [compare_view $ports]
  if {[llength $differences] > 0} {
    set ok 0
    lappend problems "$tail: [llength $differences] differences, [examples $differences]"
  }
}
set text "ports: $signals signal pins of the LEF against the netlist and [llength $models] models ([join $counts { }] ports), $views_read views read"
if {[llength $problems] > 0} {
  append text "; [join $problems {; }]"
}
result [expr {$ok && $signals > 0}] $text

finish
