Run fifteenth-pass: the top laid out from the RTL with the sequencer and reset-crossing changes
===============================================================================================

This pass laid the top out again from synthesis, on the RTL of commit
c1975b4, which holds the reset-crossing change (commit a416e7e) and the dwell
sequencer's look-ahead below zero (commit c1975b4), with the constraints of
commit 853172e and the flow scripts of commit 27b86e5. The partition was not
built again: its database and views are those of run fourteenth-pass, from
the scripts of commit f464b2c. Make ran with the partition's abstract and
finish stamps held old (``-o``), since commit 27b86e5 changed
``flow/back_end.tcl``, which the partition's stamps name. The change acts only
where an antenna round's repair stops on its legalization or leaves a diode
off its site, and the partition's log of run fourteenth-pass shows neither,
so the partition built with commit 27b86e5 takes the same steps.

The changes
-----------

The dwell sequencer formed its look-ahead threshold, the start less 32
steps, in the width of the ToD count, so the borrow of a start below 32 steps
was lost and the threshold wrapped to just below 2^48 ns. The threshold is now
formed two bits wider, and one below zero is registered as zero, so ToD has
reached it. The bench's ``plan_near_zero`` run holds a one-entry plan at
offsets of 0, 200 and 266 ns after a core reset, with ``EPOCH`` at 0, and
checks that every channel's dwell starts in cycle *w* + 41 and that
``LATE_COUNT`` reads 1. On a copy with the change reversed it fails at each
offset::

    ERROR cycle 1219: plan_near_zero OFFSET 0: channel 0 started no dwell by cycle 1204; the entry is due at once and late, so its dwells start in cycle 1174 (w + 41)
    ERROR cycle 1230: plan_near_zero OFFSET 0: EPOCH_LO reads 0, but the entry's issue adds the period, 1000000
    ERROR cycle 1240: plan_near_zero OFFSET 0: LATE_COUNT reads 0, expected 1

and the same at 200 and 266 ns, 18 errors in all. On the changed RTL::

    cycle 1140: plan_near_zero OFFSET 0, EPOCH 0, ToD read 9183 ns, RUN written in cycle w = 1133, 1125 cycles after the reset
    cycle 1240: plan_near_zero OFFSET 0, dwells due in cycle 1174 (w + 41), LATE_COUNT 1

The constraints now cut the core reset's release into the AXI slave's
``hold_first`` and ``hold_second`` reset pins. Run fourteenth-pass's global
route showed that path 0.208 ns short of recovery and 0.092 ns short of
removal after hold repair had put about 4 ns of delay cells on it. The release
changes those pins only while ``aclk_rst_n`` holds both registers' D inputs at
their cleared value, and ``reset_skew_tb`` checks that at every such release.

The top
-------

Make ran at 12 threads from 16:24 UTC. Synthesis gave 40,434 logic cells,
6,017 flops and 133 clock gates. The stages read, at the slow corner::

    stage           WNS (ns)   TNS (ns)   hold (ns)
    4_global_place  -3.524     -555.193   -0.253
    5_place         -0.893       -2.214   -0.491
    6_cts           -1.039       -5.767   -1.986
    6_trunk         -1.039       -6.610   -1.987
    7_global_route  -0.975      -33.709   -1.667

    slow clk: 5930 sinks, insertion 3.466 ns, skew 1.826 ns, SRAM lead over the flops' mean 0.361 ns
    fast clk: 5930 sinks, insertion 1.439 ns, skew 0.743 ns
    fast aclk: 97 sinks, insertion 2.709 ns, skew 0.021 ns
    global route: 0 overflow, 37.37% usage (Metal2 56.48%, Metal3 53.88%)

The global-route stage took 64 minutes, against 74 in run fourteenth-pass,
and read 1.1 ns better. Its worst paths are no longer the loop comparator's
but the register file's response into the AXI slave's read data on
``aclk`` (``response_ready`` to ``s_axi_rdata[8]``, -0.743 ns). That path
has one ``clk`` period, and hold repair has put six delay cells, 4.0 ns at
the slow corner, on it. With both corners loaded the flow reads ``aclk``'s
leaves 1.3 ns after ``clk``'s at the fast corner, which review row 43 traces
to the slow corner's latency given to ``aclk`` at the fast one, so part of
that repair answers a hold miss that sign-off, one corner at a time, does
not see.

.. image:: fifteenth-pass/top_global_route.png
   :alt: The top after global route, run fifteenth-pass

Detailed routing took 1 hour 27 minutes at 12 threads. The first pass left
41,779 violations and the thirteenth 33. The antenna round found 78 nets and
put in 101 diodes, with no legalization failure, and its route ended at 33
violations again (27 shorts and 6 spacing) with 5 antenna nets left. With
extracted parasitics::

    8_detail_route: slow corner wns -1.210 ns, tns -26.880 ns, worst hold -1.612 ns
    slow clk: 5930 sinks, insertion 3.436 ns, skew 1.678 ns
    fast aclk: 97 sinks, insertion 2.643 ns, skew 0.021 ns

The worst setup paths are the loop comparator's lane 3 into
``offset_product`` (-1.210 ns) and, on ``aclk``, the response into
``s_axi_rdata`` (-0.531 ns). Run fourteenth-pass's top read -2.695 ns at the
same point.

The ECO stage's first run (flow of commit 27b86e5) repaired setup to
-0.323 ns in its own view and left 250 hold endpoints at -1.154 ns, changed
8,146 instances and routed to 6 violations. Its antenna round found 89 nets,
and the repair's own legalization left 12 diodes without a site within its
reach, the case that commit 27b86e5 catches. Legalized with the level's
reach, one diode landed 856 um from its gate::

    max displacement          856.3 u
    9_eco: slow corner wns -3.809 ns, tns -425.293 ns, worst hold -3.986 ns

    1    0.906    5.607    3.169   11.658 ^ _55550_/X (sg13g2_mux2_1)
                  6.722    2.039   13.697 ^ u_input_station0.entry[18]$_DFFE_PN0P_/D

The stage was stopped in its fast-corner hold pass. Commit d25b361 removes a
new diode that moves more than 20 um in that legalization, so that its net
keeps its antenna miss instead of a long wire. The ECO, finish and GDS then
ran again from the same detailed route, by the recipes of ``flow/flow.mk``
called directly (``make`` visits the stamps of every earlier stage of both
levels, and those name ``flow/back_end.tcl``, whose detailed-route branches
the change does not reach).

The second run took the same steps up to the antenna round, removed the 12
diodes, routed to 6 violations with 14 antenna nets left, and read almost the
same after extraction::

    9_eco: antenna round 1 removed 12 diodes with no site within 20 um
    9_eco: slow corner wns -3.793 ns, tns -424.269 ns, worst hold -3.988 ns

So the diode was not the cause. The worst nets are the input stations'
entry nets, whose wires the ECO destroyed and routed again. Their cells did
not move, but their routes did (``report_wire_length -detailed_route``)::

    net       cells apart   8_detail_route   9_eco
    _01252_   216 um        225 um           4,588 um
    _01237_    93 um         95 um           4,597 um

The ECO routes the nets it changes by one whole global route with congestion
allowed, and these nets near the north edge came back more than 4 mm long.
Measured over every routed net of both databases (``report_wire_length``
in scratch sessions), 313 nets grew to more than twice their length and by
over 200 um, 196 of them by over 500 um, the longest from 179 um to 5,657 um,
one clock leaf net among them, and the total grew from 5.63 to 6.13 m. Why the
global route sends them round, with every other net's wires in place, was
not found in this pass.

The fast-corner hold pass (99 endpoints, 8 hold buffers, to -1.032 ns in its
own view) routed to 23 violations and then crashed in its antenna repair::

    [INFO GRT-0012] Found 46 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

The repair names its first diode after the first free ``ANTENNA_`` index and
counts up without checking. The repair pass had removed 12 diodes, leaving
gaps from ``ANTENNA_180``, so the next names were taken. Commit 29ee0f7
numbers the diodes again without gaps after a removal; it has not been run in
a flow stage. With no time left for the hold pass again, the finish and the
GDS ran on the repair pass's database, and the top's sign-off on that.

The finish read, with the clock as the ECO's repair pass left it::

    10_finish: slow corner wns -3.772 ns, tns -423.701 ns, worst hold -3.988 ns
    slow clk: 5930 sinks, insertion 7.335 ns, skew 5.539 ns (8_detail_route: 3.436 ns, 1.678 ns)

The ECO's route doubled the clock insertion as well: its detours include
clock leaf nets, one from 65 to 3,790 um.

.. image:: fifteenth-pass/top_final.png
   :alt: The top after its finish, run fifteenth-pass

The top's ``signoff run --record`` ran on that finish at 14 jobs and took
1,737 s. It ended ``SIGNOFF FAIL``, with 21 checks passed: lock, design,
size, placement, structure, crossings, grid, bench (15 of 15), parasitics,
corners, macros, gatesim (24 of 24), coverage, exceptions, constrained, sdc,
power, rtl, ir, mutants and goals. The rest::

    FAIL  equiv        nothing fails under the pending row bangor_bae:equiv:macros: remove the row
    FAIL  routing      nothing fails under the pending row bangor_bae:routing: remove the row
    FAIL  lvs          nothing fails under the pending row bangor_bae:lvs: remove the row
    FAIL  drc          nothing fails under the pending row bangor_bae:drc: remove the row
    FAIL  levels       bae_channel: build/signoff/bae_channel/report.json says FAIL, but changed since: rtl/dwell_sequencer.sv
    OPEN  antenna      14 nets, worst stamp_time[77] on Metal4 at place55004/A, ratio 650.57 against 200
    OPEN  slack        slow corner: setup -3.615 ns (fr0_valid to u_input_station0.entry[18]), 340 endpoints;
                       hold -3.854 ns (u_input_station2.entry[57] to epoch[19]/SCD), 31 endpoints;
                       removal -1.665 ns (core_released to epoch[19]/RESET_B), 8 endpoints
    OPEN  clocks       port skew 4.073 ns at the slow corner (at most 0.5), u_input_station2.entry[24]/CLK at 7.225 ns
    OPEN  electrical   slow corner: slew on 168 pins, worst 6.765 ns (at most 2.507); capacitance on 15 pins, worst 937.8 fF

So the routed top now passes equivalence with its netlist, its routing
check, LVS and DRC, which it had not done since run third-pass, and the
four rows that held them open go. The partition's sign-off report names
``rtl/dwell_sequencer.sv`` among its inputs, since its counter bench runs the
whole chip, so the partition's ``signoff run`` must be run again before
``levels`` can read it. Timing, the clock's port skew and the slew misses are
those of the ECO's detours above.

Checks
------

All at the RTL of commit c1975b4 with the bench of commit 8ea2969.

================================================  ================================
Check                                             Result
================================================  ================================
Sign-off bench, coverage and mutants, top         bench 15 of 15, lines 100%,
(``make bench``, 3 threads, 20 minutes)           branches 99.3%, mutants 90.0% of
                                                  all, 95.0% of control
``make bench-plan-near-zero``                     pass
``make bench-plan-near-zero-fails``               fails at 0, 200 and 266 ns
``make bench-reset-skew``                         pass, 11 releases judged, 2 on
                                                  an ``aclk`` edge
``make bench-reset-skew-fails``                   fails in its six ways and on the
                                                  release count
``make bench-reset-skew-hold-fails``              fails at all 11 releases
``make bench-absolute``                           pass
``make equiv-scan-join``                          pass (47 s), 8,419 output bits
``make equiv-scan-join-fails``                    fails on its bad tops
================================================  ================================

The mutant draw's survivors are the three lost resets that
``bench-lost-resets`` covers (the input stations' skid count, beam 4's discard
counter and ``consume_mu``) and, in the control draw, the stamp gate's enable
held on, which ``make proof-stamp-fields`` proves reaches no output.

What was not run
----------------

- The partition was not rebuilt, and keeps the antenna net that fails its
  sign-off (``signoff/pending``).
- The reset-skew bench puts a core-reset release on an ``aclk`` edge or
  between edges, not inside the recovery window.
- ``make equiv-reset-mend``, ``make fourstate`` and ``bench-lost-resets`` were
  not run again, since the RTL they read did not change in this pass.
