# Abstract LEF of the block for chip integration
# Usage: ABSTRACT_DB=6_final.odb ABSTRACT_LIMITS=signoff/NAME.limits.toml ABSTRACT_OUT=NAME.lef \
#   openroad -no_init -exit scripts/abstract_lef.tcl

proc give_up {message} {
  puts "abstract_lef: FAIL $message"
  exit 1
}

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} { give_up "the die does not start at the origin" }
set width [$die xMax]
set height [$die yMax]

proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  regsub {\.?0+$} $text "" text
  return $text
}
proc rect_line {box} {
  return "        RECT [join [lmap value $box {um $value}]] ;"
}
proc sorted_boxes {boxes} {
  set keyed [lmap box $boxes { list [format "%012d %012d %012d %012d" {*}$box] $box }]
  return [lmap item [lsort -unique -index 0 $keyed] { lindex $item 1 }]
}

# Supply taps from the limits
# The chip grid lands on these points, the centres of the TopMetal2 ring
# segments, so they are read from the locked limits, not from the flow.
set limits [open $::env(ABSTRACT_LIMITS) r]
set taps {}
foreach line [split [read $limits] \n] {
  if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} continue
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    dict lappend taps $net [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $limits
if {[lsort [dict keys $taps]] ne {VDD VSS}} { give_up "the limits name supply taps for [dict keys $taps], not VDD and VSS" }

# Tap ports
# Each port is a square as wide as the ring segment under its centre. The
# block's own supply pins must be exactly those squares.
set ports {}
dict for {net points} $taps {
  set segments {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      lappend segments [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach point $points {
    lassign $point layer x y
    set found {}
    foreach segment $segments {
      lassign $segment segment_layer x0 y0 x1 y1
      if {$segment_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set found $segment }
    }
    if {$found eq ""} { give_up "no $layer ring segment of $net under the tap at ([um $x], [um $y])" }
    lassign $found -> x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      set half [expr {($y1 - $y0) / 2}]
      if {abs(($y0 + $y1) / 2 - $y) > 1} { give_up "the $net tap at ([um $x], [um $y]) is off the centre line of its ring segment" }
      set box [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    } else {
      set half [expr {($x1 - $x0) / 2}]
      if {abs(($x0 + $x1) / 2 - $x) > 1} { give_up "the $net tap at ([um $x], [um $y]) is off the centre line of its ring segment" }
      set box [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    }
    dict lappend ports $net [list $layer $box]
  }

  set pins {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {[lsort [dict get $ports $net]] ne [lsort $pins]} {
    give_up "the $net taps of the limits, [lsort [dict get $ports $net]], differ from the block's own pins, [lsort $pins]"
  }
}

# Signal pins
set pin_lines {}
set edge_counts {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      } else {
        give_up "pin $name at ([um [$box xMin]], [um [$box yMin]]) is not on an edge"
      }
      dict incr edge_counts "$edge $layer"
      lappend shapes [list $layer $rect]
    }
  }
  if {![llength $shapes]} { give_up "pin $name has no shape" }
  lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
  foreach shape [lsort $shapes] {
    lassign $shape layer rect
    lappend pin_lines "    PORT" "      LAYER $layer ;" [rect_line $rect] "    END"
  }
  lappend pin_lines "  END $name"
}

# Supply pins
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  lappend pin_lines "  PIN $net" "    DIRECTION INOUT ;" "    USE [$bterm getSigType] ;"
  foreach port [lsort [dict get $ports $net]] {
    lassign $port layer box
    lappend pin_lines "    PORT" "      LAYER $layer ;" [rect_line $box] "    END"
  }
  lappend pin_lines "  END $net"
}

# Obstructions
# Metal1 to Metal5 are the block's own over its whole area, and signals are
# routed on them only (sign-off's routing check holds the top layer). On TopMetal1 and
# TopMetal2 every shape of the block is obstructed (ring, straps and fill),
# except the tap ports, which must stay open to the chip grid.
set obstruction_lines {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend obstruction_lines "    LAYER $layer ;" [rect_line [list 0 0 $width $height]]
}

proc subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $box] }
  set pieces {}
  if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  return $pieces
}

set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend top_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  dict lappend top_shapes [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set obstruction_counts {}
foreach layer {TopMetal1 TopMetal2} {
  set boxes [expr {[dict exists $top_shapes $layer] ? [dict get $top_shapes $layer] : {}}]
  dict for {net net_ports} $ports {
    foreach port $net_ports {
      lassign $port port_layer cut
      if {$port_layer ne $layer} continue
      set boxes [concat {*}[lmap box $boxes { subtract $box $cut }]]
    }
  }
  set boxes [sorted_boxes $boxes]
  dict set obstruction_counts $layer [llength $boxes]
  lappend obstruction_lines "    LAYER $layer ;"
  foreach box $boxes { lappend obstruction_lines [rect_line $box] }
}

# Writing
set out [open $::env(ABSTRACT_OUT) w]
puts $out "# Generated by `make views` from the final database (scripts/abstract_lef.tcl)"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set name [$block getName]
puts $out "MACRO $name"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN $name 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
puts $out [join $pin_lines \n]
puts $out "  OBS"
puts $out [join $obstruction_lines \n]
puts $out "  END"
puts $out "END $name\n\nEND LIBRARY"
close $out

puts "abstract_lef: $name [um $width] x [um $height] um"
foreach key [lsort [dict keys $edge_counts]] { puts "abstract_lef: $key pins [dict get $edge_counts $key]" }
dict for {net net_ports} $ports { puts "abstract_lef: $net taps [llength $net_ports]" }
dict for {layer count} $obstruction_counts { puts "abstract_lef: $layer obstructions $count" }
