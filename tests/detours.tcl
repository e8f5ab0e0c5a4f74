# Test of the ECO stage's detour report (flow/detours.tcl) on a database of
# its own: kit cells, nets with wires drawn to known lengths, a via, a point
# with an extension, a branch from a junction, and a net without a wire.
# Run: openroad -no_init -exit tests/detours.tcl
# DETOURS_SCRIPT names the file of procedures under test (flow/detours.tcl
# when unset). The test prints "detours: PASS" or fails with exit status 1.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {[info exists ::env(DETOURS_SCRIPT)]} {
  source $::env(DETOURS_SCRIPT)
} else {
  source flow/detours.tcl
}

proc fail {message} {
  puts "detours: FAIL: $message"
  exit 1
}

set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] detours]
set dbu [$tech getDbUnitsPerMicron]
$block setDefUnits $dbu
$block setDieArea [odb::new_Rect 0 0 [expr {1000 * $dbu}] [expr {1000 * $dbu}]]
set buffer [$db findMaster sg13g2_buf_1]
set metal2 [$tech findLayer Metal2]
set via [$tech findVia Via2_YX]
if {$buffer eq "NULL" || $metal2 eq "NULL" || $via eq "NULL"} { fail "kit cell, layer or via not found" }

proc um {value} { return [expr {round($value * $::dbu)}] }

# a buffer at (x, y) um
proc place {name x y} {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net from the output of the first instance to the input of the others
proc connect {name driver args} {
  set net [odb::dbNet_create $::block $name]
  [$driver findITerm X] connect $net
  foreach load $args { [$load findITerm A] connect $net }
  return $net
}

# a wire of paths, each {layer point point ...} with points {x y} in um, a
# point {x y ext} with an extension, "via" for a via in place, and a path
# that starts {junction index} at the index-th point drawn so far
proc draw {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach path $paths {
    set start [lindex $path 0]
    if {[lindex $start 0] eq "junction"} {
      $encoder newPath [lindex $junctions [lindex $start 1]] ROUTED
    } else {
      $encoder newPath [$::tech findLayer $start] ROUTED
    }
    foreach point [lrange $path 1 end] {
      if {$point eq "via"} {
        $encoder addTechVia $::via
      } elseif {[llength $point] == 3} {
        lappend junctions [$encoder addPoint [um [lindex $point 0]] [um [lindex $point 1]] [um [lindex $point 2]]]
      } else {
        lappend junctions [$encoder addPoint [um [lindex $point 0]] [um [lindex $point 1]]]
      }
    }
  }
  $encoder end
}

# straight: an L of 8 + 46 um between pins about 50 um apart
set direct [connect direct [place u1 10 10] [place u2 60 10]]
draw $direct {{Metal2 {12 12} {12 20} via {58 20}}}

# sent round: 398 um up on Metal2, a via, 46 um across on Metal3 and 398 um
# down, with an extension at the turn; 842 um between pins about 50 um apart
set round [connect round [place u3 10 100] [place u4 60 100]]
draw $round {{Metal2 {12 102} {12 500 1} via {58 500} {58 102}}}

# short: a loop of 100 um between pins a few um apart, more than twice their
# span but not 200 um beyond it
set short [connect short [place u5 10 200] [place u6 14 200]]
draw $short {{Metal2 {12 202} {12 250} {16 250} {16 202}}}

# branched: a trunk of 46 um with a branch of 400 + 18 um from its middle
set branched [connect branched [place u7 10 300] [place u8 60 300] [place u9 10 700]]
draw $branched {{Metal2 {12 302} {30 302} {58 302}} {{junction 1} {30 702} {12 702}}}

# a net without a wire
set unrouted [connect unrouted [place u10 10 800] [place u11 60 800]]

foreach {net expected} [list $direct 54 $round 842 $short 100 $branched 464 $unrouted 0] {
  set length [wire_length $net]
  if {![string is integer -strict $length]} {
    fail "wire_length of [$net getName] is '$length', not a number"
  }
  if {$length != [um $expected]} {
    fail "wire_length of [$net getName] is $length, not [um $expected]"
  }
}

# the pins' half perimeter from the pins' own centres
foreach net [list $direct $round $short $branched] {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} { fail "pin [[$term getInst] getName]/[[$term getMTerm] getName] has no shape" }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set expected [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set span [pin_span $net]
  if {$span != $expected} { fail "pin_span of [$net getName] is $span, not $expected" }
}

set detours [report_detours test $block [list $direct $round $short $branched $unrouted]]
if {[llength $detours] != 1 || [lindex $detours 0 0] ne "round"} {
  fail "report_detours gave '$detours', not the net round alone"
}
if {abs([lindex $detours 0 2] - 842.0) > 1e-6} {
  fail "report_detours gave round a wire of [lindex $detours 0 2] um, not 842 um"
}
puts "detours: PASS"
