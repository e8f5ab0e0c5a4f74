# Nets that a route sent round: the wire of a net against the half perimeter
# of its pins. The ECO stage reports them for the nets that it routed again;
# tests/detours.tcl runs these procedures on a database of its own.

# Length of a net's routed wire in database units, the sum of its segments.
# A segment joins two points of one path; a path that starts at a junction
# starts at the junction's point, and a via changes the layer only.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
                                  + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

# Half perimeter of the box round a net's pins in database units, zero for a
# net with fewer than two pins
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Print how many of the routed nets in $nets run more than twice their pins'
# half perimeter and over 200 um beyond it, and the ten longest of them.
# Returns the list of {name span_um wire_um}, longest wire first.
proc report_detours {stage block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set detours {}
  set routed 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    incr routed
    set length [expr {[wire_length $net] / double($dbu)}]
    set span [expr {[pin_span $net] / double($dbu)}]
    if {$length > 2.0 * $span && $length > $span + 200.0} {
      lappend detours [list [$net getName] $span $length]
    }
  }
  set detours [lsort -real -decreasing -index 2 $detours]
  puts [format "%s: %d of %d nets routed again run more than twice their pins' half perimeter and over 200 um beyond it" \
    $stage [llength $detours] $routed]
  foreach detour [lrange $detours 0 9] {
    lassign $detour name span length
    puts [format "  %-40s pins %8.1f um, wire %8.1f um" $name $span $length]
  }
  return $detours
}
