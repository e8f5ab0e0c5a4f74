Third pass
==========

This run takes the top, ``bangor_bae``, from the frozen RTL (05b0354) through
the flow again, with the floorplan, grid, scan order and wire model changed
after a diagnosis of its global route. The partition is not run again: the top
uses the views, netlist, parasitics and GDS of the partition of the second
pass, which signed off whole. The top's stages ran one by one with the flow's
scripts in ``/var/cache/bangor-bae/run4/flow`` on 8 threads, with the
partition's files copied in from the second pass.

Diagnosis of the top's global route
-----------------------------------

A three-iteration global route of the second pass's top after its clock tree
left 35,747 gcells of overflow, 22,971 of them on gcells of zero capacity over
the partitions' bodies, where the partition's abstract leaves the top no
horizontal track. ``scripts/congestion_map.py`` draws the router's report
(``third-pass/bangor_bae_congestion_second_pass.png``: horizontal overflow in
red, vertical in blue, partitions outlined). The nets there were of two kinds:

* Repeaters between the bands. Repair had buffered the long nets about every
  300 um, on the platform's average wire model (2.07 ohm/um), and the
  legalizer had moved the buffers over the partitions into the channel strips
  at their own heights, up to 781 um. Their nets then had to go back to a
  band, up the strip, whose vertical tracks were taken, or across a partition.
  4,474 cells (72,146 um2) stood in the strips between the bands.
* Scan wires. The top's chains snaked by 20 um rows across the whole die, so
  each row of a snake that held a west-strip pin register put a wire over the
  partitions at that row's height.

Changes
-------

* The channel strips keep rows only under the bands (``flow/floorplan.tcl``),
  as the bus plan gives, so that the repeaters sit under the Metal5 they serve.
* Under the bands, only every fourth rail of a channel strip keeps its supply
  via stack through Metal5 to TopMetal1 (``pdn(channel_stack_step)``); a
  Metal4 stripe under each TopMetal1 strap joins the other rails. The stacks
  take about 5% of the band's Metal5 tracks there, not 22%.
  ``check_floorplan.tcl`` judges both (``channels/rows``, ``channels/stripes``)
  and fails on the second pass's top, whose channels were cleared at the band
  heights.
* The top's estimates before global route take Metal4's wire resistance and
  capacitance (``place(signal_wire_layer)``): its long nets run on Metal4,
  Metal5 and TopMetal1 by the bus plan, and Metal4 is the most resistive of
  them. From global route on, the flow takes the routes' own layers.
* The flops west of the east region (162: the west strip's pin registers and
  two reset release registers) end the last of the top's own chains as one
  segment, column by column from east to west.
* Placement repairs setup once more after the second legalization, with the
  flow's margin, where setup still fails.

Global route of the top's global placement, three iterations, and of its
legalized placement, ten:

===========================================================  ===============  ============
Global route                                                 Metal5 overflow  All layers
===========================================================  ===============  ============
Second pass, after the tree, 3 iterations                    23,687           35,747
Channel rows, thinned stacks, Metal4 model, 3 (global pl.)   8,787            9,491
Same, scan segment, 3 (global placement)                     4,494            4,929
Same, legalized placement, 10                                3,310            3,637
===========================================================  ===============  ============

What is left lies over ``u_channel2`` and ``u_channel3``: the bands there are
full, and nets spill into the partitions' bodies next to them
(``third-pass/bangor_bae_congestion_place.png``). Over ``u_channel3`` 491 nets
cross a line through the partition's middle, against 450 in the bus plan. In
the bands, the gcell rows that hold one of the partition's SRAM supply straps
(2 um every 15.12 um, written in the abstract as supply pins) have 3 to 8 of
their 17 Metal5 tracks left, so a band gives the top about 345 tracks, not
the bus plan's 411. Closing the top's route needs Metal5 in the bands that the
partition's straps now take: fewer or narrower SRAM straps in the bands, with
the partition's IR drop checked again.

Placement
---------

=====================================================  ========  ========  =========
Top, slow corner, ideal clock                          WNS (ns)  TNS (ns)  Hold (ns)
=====================================================  ========  ========  =========
Second pass (05b0354)                                  -0.549    -1.930    -0.399
Third pass, Metal4 wire model (flow's figure)          +0.029    0.000     -0.455
Third pass, same placement, platform wire model        -0.189    -0.968    not read
=====================================================  ========  ========  =========

The floorplan check (``check_floorplan.tcl`` on the placed top) passes 30 of
its 31 items; the east region's placed utilization is 66.0% of its rows
against the check's ceiling of 65% (50.1% at the start), with 52,674 um2 of
cells in the west strip and the channels.

The target is -0.42 ns. The last row times the same placement with the
platform's average wire model, which the flow no longer uses at the top
(``scripts/placed_timing_wire_models.tcl``). Its worst path is the AXI
answer register ``response_data[4]``. Placement took 7 minutes, against about
40 in the second pass, since repair had far fewer buffers to place.

Clock tree
----------

The top's trunk and group matching ran as in the second pass (20 minutes):

==============================================  ============================
Top after the clock tree, slow corner           Figure
==============================================  ============================
Insertion, all 5,925 top sinks                  5.085 ns
Skew, platform wire model                       2.656 ns
AXI clock insertion and skew                    3.622 ns, 0.051 ns
Partition clock pins, platform wire model       2.428 to 3.323 ns
WNS, TNS                                        -0.466 ns, -2.669 ns
Worst hold                                      -2.042 ns (RSZ-0064)
==============================================  ============================

As in the second pass, the stage's report takes the platform's wire model for
the clock, while the trunk is matched on Metal5, and the global route matches
it again with the routes' parasitics.

Global route
------------

Fifty overflow iterations of the top after its tree took 35 minutes and left
5,914 gcells of overflow, 5,520 on Metal5
(``third-pass/bangor_bae_congestion_route.png``). Over ``u_channel3`` the
overflow fills both bands over the partition's SRAMs, where its supply straps
stand, and spills into the body between them. The flow's stop on overflow is
lifted for the top in this pass (``route(allow_overflow)``), so that the pass
reaches GDS and sign-off with the overflow listed.

The stage's first run then spent 50 minutes in ``repair_design`` against the
global route's parasitics without ending: on a congested route every change
is routed again incrementally. It was stopped, and the top's global-route
repairs now wait for a clean route (``route(repair) 0``); the timing ECO on
the routed database waits likewise (``eco(skip_reason)``), since the router's
violations come first. The rest of the stage was run from the stage's own
checkpoint written after the router (``7_global_route_congested.odb``, which
holds the routes), with the committed stage script from its repair step on;
a release rebuild runs it whole. Two faults showed on the way:

* Matching the clock again with the routes' parasitics crashed OpenSTA
  (signal 11 in ``Genclks::copyGenClkSrcPaths``) once a group root's delay
  cell was taken out. Reading the constraints again before each group measure
  cured it.
* Legalizing after the match failed on two west-strip pin registers
  (DPL-0036): a delay cell at the west strip's clock root had no room at the
  default reach. The stage now legalizes with the placement stage's reach.
* Antenna repair then failed the same way: ``repair_antennas`` legalizes its
  diodes at its own reach, and the two registers again had no room beside
  them. The top routes without antenna repair in this pass
  (``route(antenna_iterations) 0``, ``route(antenna_rounds) 0``), and its
  antenna violations stay open (416 found by the global router). The west
  strip, 40 um wide with a 10 um halo to ``u_channel0``, is too full at its
  north end for the 39 pin registers of ``ps0``.

With the routes' parasitics the trunk delivers the clock to the four
partition pins at 1.017 to 1.055 ns (slow corner), against 2.428 to 3.323 ns
in the tree stage's report, and the groups were matched to the partitions'
flops at 2.371 ns: the east region from 2.434 to 2.341 ns, the west strip
from 2.185 to 2.374 ns, the channels to 2.346 and 2.407 ns, and the AXI gate's
registers from 2.152 to 2.364 ns.

At the end of the stage, with global-route parasitics at the slow corner:

==============================================  ============================
Top after global route                          Figure
==============================================  ============================
WNS, TNS                                        +0.788 ns, 0 ns
Worst hold                                      -1.182 ns
Insertion and skew, 5,925 top sinks             2.601 ns, 1.584 ns
AXI clock insertion and skew                    2.380 ns, 0.001 ns
Partition clock pins                            1.017 to 1.055 ns
Plan SRAMs' lead over the flops' mean           0.293 ns
==============================================  ============================

The skew over the top's own sinks is still 1.58 ns: the groups were matched
on their means, and the spread inside the east region's tree remains. The
detailed route was running when this record was written, so the routed
figures, the GDS and the top's whole ``signoff run`` are not in this record.

What closure needs
------------------

* Metal5 in the bands. The partition's SRAM straps in the bands are a VDD and
  VSS pair every 30.24 um, 2 um wide, and leave a band about 345 Metal5
  tracks for the top. The partition's IR drop is 0.069% (run second-pass)
  against its share of the 3% budget, so a pair every 60.48 um, or narrower
  straps, would give the bands back about 60 tracks each. That changes the
  partition's grid, so the partition is routed and signed off again first.
* Room in the west strip's north end for the pin registers, their clock
  delay cell and antenna diodes: spread the ``ps0`` pins further south, or
  widen the strip within the channel limit.
* The top's clock: its own sinks' skew (1.58 ns at global route) against the
  0.7 ns limit, and hold (-1.18 ns) repaired once the route is clean.
* The bus plan counted 85% of a band's free tracks for ``u_channel3``'s north
  band; with the repeaters' via stacks in the channels and the router's
  detours, a band needs its demand nearer 70%.
