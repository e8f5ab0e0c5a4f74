# Partition antennas

# Put an antenna cell beside each partition input and beside each gate that a
# partition drives. The partition's abstract has no antenna values, so
# check_antennas cannot see wires that charge gates across its edge.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $route(diode)]
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $route(partition_antennas)} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      lappend targets [list $term $net]
    } elseif {[$term isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets [list $sink $net]
        }
      }
    }
  }
}

# Place each cell at its pin; legalizing takes it to the nearest free site,
# which in a crowded channel strip can be far along it
set count 0
foreach target $targets {
  lassign $target term net
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set diode [odb::dbInst_create $block $diode_master partition_antenna_$count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net

  # Keep it in the fence of the gate that it protects
  set group [[$term getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $diode
  }
  incr count
}
global_connect
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
puts "partition_antennas: $count antenna cells placed"
