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
on their means, and the spread inside the east region's tree remains.

Detailed route, finish and GDS
------------------------------

The detailed route ran 21 iterations (``route(end_iteration) 20``) on 8
threads in 4 hours 15 minutes; the first run of it stopped with the session
that started it and was run again whole. The router's violations fell from
40,917 after the first iteration to 2,114 at the end:

================================================  =========
Router violations at the end                      Count
================================================  =========
TopMetal1 shorts with a partition's supply pins   1,029
TopMetal1 spacing to those pins                   128
TopMetal1 shorts and spacing between nets         15
Metal5 shorts and spacing against a partition     883
Metal5 shorts between nets                        58
Metal4 spacing                                    1
================================================  =========

Most lie over ``u_channel2`` and ``u_channel3`` outside the bands, where the
global route's overflow had sent nets: on Metal5 over a partition's own
routing, and on TopMetal1 across its supply pins. The check for antennas
after the route found 353 nets and 370 pins over the rule (no antenna
repair in this pass). The timing ECO passed the database on unchanged
(``eco(skip_reason)``); the finish stage placed 60,043 fill cells and found
both supply nets connected, and the GDS was streamed from its DEF with the
partition's GDS of the second pass (``third-pass/bangor_bae_routed.png``).

The flow's report after extraction, slow corner: WNS -3.466 ns, TNS
-438.593 ns, worst hold -2.505 ns; insertion 7.901 ns and skew 5.860 ns over
the top's 5,925 sinks, against 2.601 ns and 1.584 ns at global route. The
clock trunk is the cause. Its nets, driven by ``sg13g2_buf_16`` along the
north band, were routed as ordinary nets through the congested bands and
came out up to 6.7 times their span (``scripts/route_lengths.py`` on the
routed database; the sum of each net's segments on every layer):

========================  ===========  =================================
Trunk net                 Span (um)    Routed (um)
========================  ===========  =================================
``clktrunk_head_net``     1,593        1,605 (Metal5)
``clktrunk_3_net``        1,027        6,852 (Metal2 to TopMetal1)
``clktrunk_2_net``        1,027        4,989
``clktrunk_1_net``        1,064        1,089
``clktrunk_0_net``        1,375        3,165
========================  ===========  =================================

Sign-off of the top
-------------------

``signoff run signoff/bangor_bae.toml --record`` ran whole on the routed top
in both modes, with the partition's whole run of the second pass (SIGNOFF
PASS, on the same GDS, netlist and constraints) in ``build/signoff``.
Verdict SIGNOFF FAIL (run time 52 minutes on 8 cores). Passed:
lock, design, size, placement, grid, parasitics, corners, bench, macros,
coverage, exceptions, constrained, sdc, power, ir, gatesim, mutants, levels
and goals. The run wrote its figures to ``runs/signoff.csv``.
The others:

=============  =========================================================
Check          Result
=============  =========================================================
antenna        fail: 353 nets over the rule (worst ratio 730 on Metal3)
structure      fail: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant
electrical     fail: slew on 352 pins (worst 18.86 ns, limit 2.507 ns),
               capacitance on 50 (worst 993 fF, limit 600 fF), slow corner
slack          open (listed): setup -4.456 ns, hold -2.250 ns, recovery
               -1.012 ns, removal -0.677 ns, output setup -2.587 ns (slow)
equiv, rtl     fail ``macros``: the partitions' 16 scan inputs differ from
               the synthesized netlist and the RTL
crossings      fail: ``rst_n`` and ``axi_rst_n`` into their reset
               synchronizers have no entry
clocks         fail: port skew 5.021 ns (limit 0.5 ns), clock slew 359 ps
               at the typical corner (limit 150 ps) on 5 pins
routing        fail: 2,111 rule violations and 164 shorts
lvs            fail: 20 shorts, 64 faults at the partitions' edges
drc            fail: 310 rule violations from the same route (Metal5
               space 193, TopMetal1 space 114, Metal4 space 3)
=============  =========================================================

Since the run, the configuration lists the two constant response bits (an
AXI4-Lite slave answers OKAY or SLVERR only) and the two reset crossings
(scheme ``reset``, functional mode); ``signoff run --only
structure,crossings`` on the same database then passed both. The scan
inputs stay a miss: the RTL ties the partitions' ``scan_in`` low and the
flow joins the chains at layout, and ``[[inserted]]`` names ports only, so
the RTL has to join the partitions' chains as the plan gives them. The
other misses follow from the route's overflow and the trunk.

Own checks on the routed top
----------------------------

Run with the ``make`` targets of ``own-checks`` except ``check-ir-sum``, and
``make scan-shift`` with the final netlists, on the run's final netlists and
parasitics (``build/signoff/bangor_bae`` and the partition's second-pass run):

==================================  =============================================
Check                               Result
==================================  =============================================
Flat timing, slow, func             setup WNS -4.599 ns (TNS -711.9 ns), hold
                                    -2.265 ns
Flat timing, slow, shift            setup +7.928 ns, hold -2.265 ns
Flat timing, fast, both modes       setup met, hold -2.206 ns
Clock tree, 17,328 sinks            insertion 8.952 / 6.570 / 5.035 ns and skew
                                    5.719 / 4.549 / 3.687 ns (slow / typ /
                                    fast), limits 5.1 and 0.7 ns
Clock spread inside a partition     0.272 ns (slow), each copy
Clock-pin slew                      not applicable: neither SDC sets a
                                    clock-path transition limit
TM2.bR on the top's GDS             pass, 0 TopMetal2 shapes wider than 5 um
Floorplan check, routed top         30 of 31; east region 71.8% of its rows
                                    against 65%
Floorplan check, partition          29 of 29
Scan shift, flat final netlists     pass: 8 chains (2,824, 2,824, 2,824, 2,812,
                                    1,461, 1,461, 1,461, 1,623), 1,127 s
==================================  =============================================

Worst paths across the partition boundary, slow corner, func mode:

* setup, ``u_channel0``: ``u_channel0/stamp_time[27]`` to
  ``u_loop_compare.g_lane[0].receive_time[27]``, -4.599 ns;
* setup, ``u_channel2``: ``u_channel2/stamp_phase[2]`` to
  ``u_loop_compare.g_lane[2].receive_phase[2]``, -1.830 ns;
* hold, ``u_channel1``: ``sym_data[44]`` to ``u_channel1/u_link.entry[47]``,
  -2.265 ns;
* hold, ``u_channel3``: ``u_channel3/smp_data[17]`` to ``ps3_data[17]``,
  -2.241 ns.

The partitions' registers are clocked at 3.48 to 3.75 ns in ``u_channel3``
and at 7.88 to 8.15 ns in ``u_channel0`` at the slow corner, which is the
trunk's detour: stamps
leaving ``u_channel0`` are launched 4 ns late into the top's compare lanes,
and data into the partitions is caught late against the top's registers.
The two levels' static IR drops, as the runs report them, sum to 0.386%
(partition 0.069%, top 0.317%, worst at the top beside ``u_channel3``'s
north-east corner) against 3% (``make check-ir-sum``: pass).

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
* The clock trunk routed first and kept: its nets on TopMetal1 (or Metal5 in
  the north band) with a non-default rule, as fixed wires before the
  signal route, so that the detailed router cannot detour them.
* The partitions' scan chains joined in the RTL, so that ``equiv`` and
  ``rtl`` compare the partitions' scan inputs as connected.
* Antenna repair and the global-route and routed repairs, once the route is
  clean: slew, capacitance, hold and the east region's utilization (71.8%
  after routing) follow from them.
* The bus plan counted 85% of a band's free tracks for ``u_channel3``'s north
  band; with the repeaters' via stacks in the channels and the router's
  detours, a band needs its demand nearer 70%.
