Run thirteenth-pass: the top's wire models fitted to extraction
===============================================================

The session that ran run twelfth-pass ended with two top runs unfinished:
run A's ECO, in its incremental global route, and run C's global route. Both
stopped without writing a database. This pass measured why the top loses
about 2.5 ns of setup from global route to the extraction after detailed
route, changed the top's wire models and the corners' wire factors on that
measure (branch ``rc-model``), and ran the top with them. The partition was
not rebuilt: its databases are still those of run seventh-pass.

The wire models against extraction
-----------------------------------

Run A's routed top (``8_detail_route.odb`` written as DEF, and its
``8_detail_route.spef``) gave, for each of the 33,599 nets with at least 20
um of wire, the routed length on each layer, the vias on each cut layer,
the extracted total capacitance (ground and coupling) and the summed
resistance. A least-squares fit of the capacitance on the layer lengths and
of the resistance on the layer lengths and via counts (``make wire-fit``,
``scripts/correlate_rc.py``, committed with its output
``flow/bangor_bae_wire_fit.tcl``)::

    33599 nets with at least 20 um of wire; extracted 1119.2 pF, fitted 1108.1 pF, median error 10.5% per net
    Metal2     0.435 ohm/um  0.145 fF/um   850,310 um routed
    Metal3     0.441 ohm/um  0.209 fF/um 1,694,726 um
    Metal4     0.436 ohm/um  0.169 fF/um 1,098,695 um
    Metal5     0.440 ohm/um  0.194 fF/um 2,259,958 um
    TopMetal1  0.010 ohm/um  0.138 fF/um    44,045 um
    Via1 to Via4 20.0 to 20.1 ohm a via, TopVia1 4.2 ohm

The platform's layer values, used by the flow until now, give Metal5 0.086
fF/um, under half of what extraction reads, and Metal2 to Metal5 2.54 to
0.63 ohm/um, above it. On the routed lengths themselves they sum to 830.3
pF of the 1,119.2 pF extracted (a ratio of 1.348). Nets with at least 85% of
their wire on one layer read the same: 0.194 fF/um on Metal5 (1,917 nets),
0.193 on Metal3 (4,004 nets), 0.171 on Metal4 and 0.145 on Metal2. The top
runs more wire on Metal5 than on any other layer, so its estimates at global
route were light, and repairs there did not reach routed timing. The
platform's values were fitted on small designs that use Metal5 little.

Sign-off times its slow corner with maximum and its fast corner with
minimum wires, about 11% from nominal (the sign-off command's help on
timing), while the flow extracted nominal wires for both corners.

The changes (branch ``rc-model``)
---------------------------------

Commit 1cde270, on top of commit a0b17a3 (the clock's group roots put back
after the tree builder, run twelfth-pass run C):

- ``rc(wire_fit)`` in the top's settings names the fit; the top's estimates
  take its layer and via values, the mean capacitance per um of all signal
  nets (0.188 fF/um) with Metal4's fitted resistance for the signal wire
  before global route, and the clock nets' means (2.40 ohm/um, 0.189 fF/um)
  for the clock wire.
- ``rc(corner_scale)`` scales wire resistance and capacitance by 1.11 at the
  slow corner and 0.89 at the fast corner, in the estimates and on the
  flow's extraction: the routed stages write the nominal extraction to
  ``STAGE.spef`` as before and each corner's to ``STAGE.CORNER.spef``, and
  time each corner with its own. ``adjust_rc`` scales the extraction's own
  values each time it is called, not the last scaled ones (a scratch run on
  the partition: 187.89 pF nominal, 208.56 pF at 1.11, 150.65 pF at 0.802
  called next).
- The partition names neither setting and runs as before: its stamps in the
  new flow folders were checked equal to those that its stages' inputs give
  after the partition's stamps were rewritten with the new sums of
  ``flow/common.tcl``, ``flow/back_end.tcl`` and ``flow/eco.tcl``.

On run C's trunk-stage database, the placement estimate read setup at -0.761
ns with the new models against -0.177 ns with the old (scratch session).

Run D1: run C's clock and trunk, routed globally with the new models
--------------------------------------------------------------------

Run D1 (commit 1cde270, a trial: the global-route stage's script called
directly, at 4 threads, in a copy of run C's flow folder) took run C's
trunk-stage database, whose placement, tree and trunk were built with the
old models (run twelfth-pass). Its global route::

    Total          2283268        851028           37.27%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:03:26
    [INFO RSZ-0038] Inserted 458 buffers in 355 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO GRT-0015] Inserted 467 diodes.
    clock: slow clk: 5925 sinks, insertion 3.024 ns, skew 1.694 ns, SRAM lead over the flops' mean 1.059 ns, over the earliest flop -0.508 ns
    7_global_route: slow corner wns 0.867 ns, tns 0.000 ns, worst hold -1.949 ns

With the fitted wires and the slow corner's factor, setup at global route
is +0.867 ns (run N2 with the platform's values: +0.641 ns). Its worst hold
paths are the AXI ports' (``s_axi_arready``, ``s_axi_araddr`` into
``request_address``), where the fast corner's ``axi_clk`` takes the slow
corner's latency with both corners loaded (review row 43), and scan-data
inputs of ``clk`` registers from ``aclk`` registers (-0.524 ns), which the
ECO's hold repair takes. The stage ended at 18:28 UTC (started 17:45). Its
detailed route started at 18:37 UTC at 8 threads.

The ECO's global route (run A's database, scratch copies of the stage)
-----------------------------------------------------------------------

Run A's ECO (run twelfth-pass) was started again at 17:34 UTC and reached
``global_route -end_incremental`` after 5 minutes, as before; 58 minutes
later it was still in the router's maze routing (a debugger's stack:
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``)
and was stopped. Scratch copies of the stage on the same database showed:

- In a new session the global router holds no routes: a net that keeps its
  wires is neither routed nor counted, and destroying a net's wires does not
  make it a net to route. After ``repair_design`` and a legalization alone,
  the incremental route took 2 seconds for 1,995 nets (3.82% usage). After
  the ECO's whole sequence it had 7,743 nets to route and was still in maze
  routing after 8 minutes, also with ``-congestion_iterations 5
  -allow_congestion``; the cause inside the router was not found.
- Every change made by the resizer was timed with wire-load models, that is
  without wire, since the session held extracted parasitics and no
  estimate (EST-0027), and each rebuffering try failed (RSZ-0075, over a
  thousand times). With ``estimate_parasitics -placement`` before the SPEF
  is read, the SPEF's values stand for every routed net (setup -1.886 ns
  before and after, -0.953 ns with the estimate alone) and changed nets get
  placement estimates; the incremental route's mode must then be off, since
  with it on, the resizer's updates stopped with GRT-0703 and, where the
  design had been routed whole first, with GRT-0013.
- With estimates and no incremental mode, ``repair_design`` resized 244
  cells and added 280 buffers; the setup repair removed 100 buffers, added
  430 and resized 321 cells, and reported -0.353 ns on its own view (the
  same repair without estimates reported -0.879 ns; neither view is the
  routed result). The global router then run whole routed the 14,713 nets
  without wires in 1 minute 30 seconds with no overflow.

Commit aada9cd makes the ECO stage so: estimates under the extraction, no
incremental mode, and one whole global route before the detailed route.
The partition's ECO runs the same way; its databases of run seventh-pass
were not rebuilt with it.

Commit 1f9de22: after the tree is matched again at global route, and in
the ECO's repair pass with routed parasitics, each SRAM clock pin that leads
the flops' mean by more than ``cts(sram_lead_ns)`` (0.15 ns) takes a chain
of delay cells. At run D1's global route the two plan-memory SRAMs arrived
at 1.839 ns against the flops' mean of 2.898 ns, since the leaves' balance
leaves the SRAMs out.

Run D1: detailed route
----------------------

Run D1's detailed route (detailed-route stage script called directly, 8
threads, 18:37 to 19:52 UTC)::

    iteration   0       1      2      3      4    5    6    7    8    9    10   11   12
    run D1      38,018  8,572  6,647  1,148  401  275  210  169  167  156  89   66   65

The antenna check then found 34 nets; the antenna round inserted 63 diodes
and routed again (1,716 at iteration 0, 90 after iteration 12), and the stage
ended with 90 router violations and no antenna violation, in 1 hour 15
minutes (run A: 4 hours 32 minutes at 7 threads). With extracted parasitics::

    8_detail_route: slow corner wns -2.559 ns, tns -870.012 ns, worst hold -3.423 ns
    slow clk: 5925 sinks, insertion 5.134 ns, skew 3.624 ns, SRAM lead over the flops' mean 0.811 ns, over the earliest flop -2.394 ns

against +0.867 ns and 3.024 ns at global route. The ``clk`` port's net now
reads 0.040 pF and 0.100 ns (run A: 0.214 pF, 0.540 ns): the east root
stands at the pin. The clock now loses its time below it::

    2    0.272    1.712    1.749    2.002 ^ clkdelay_route_east_057047/X (sg13g2_dlygate4sd3_1)
    1    0.022    0.096    0.603    2.605 ^ clkbuf_regs_0_/X (sg13g2_buf_16)

The global-route stage had matched the east group to the partitions' flops
by one delay cell put below the root (``delay_group_to``), which then drove
the root's 1.4 mm net to the H-tree's root by itself.

The estimate at global route was without wires
----------------------------------------------

Run D1's global-route database, read in a scratch session and estimated
from its global routes, gives the worst setup path's nets and the clock
nets their wires; reading the trunk's SPEF afterwards
(``annotate_trunk``, called by the global-route stage after each estimate)
takes every other net's wires away::

    after estimate_parasitics -global_routing:   wns -2.266 ns; _00012_ 0.0628 pF wire, clknet_1_0_0_clkroot_east_net_regs 0.0545 pF
    after read_spef 6_trunk.spef:                wns +0.867 ns; both 0.0000 pF wire

OpenSTA holds one set of parasitics for a corner, and a SPEF read replaces
the estimate of every net. So since the trunk was routed in a stage of its
own (run sixth-pass), the top's global-route stage, its clock matching and
its repairs, and the trunk stage's reports, have all timed the top without
wires; the global-route figures of runs N2, A, B, C and D1 are of that
kind, and the losses from global route to extraction that runs A (2.5 ns)
and D1 (3.4 ns) showed come from it.

Commit 2912c9c: ``estimate_with_trunk`` writes the estimate's SPEF, puts
the trunk's nets in from their own SPEF (``flow/merge_spef.py``, scaled by
the corner's factor) and reads that; the trunk stage's reports use it too.
On run D1's global-route database it reads::

    wns -1.964 ns; clktrunk_1_net 0.0733 pF wire (its own SPEF, slow), _00012_ 0.0622 pF
    slow clk: 5925 sinks, insertion 5.406 ns, skew 3.977 ns

against the detailed route's extraction of -2.559 ns, 5.134 ns and 3.624 ns.
The same commit puts a buffer of the root's size at the root, ahead of the
group's H-tree, before any delay cell of ``delay_group_to``, so that the
delay cells drive short nets.

Run D2: the top from synthesis with the new models
--------------------------------------------------

Run D2 (``make NUM_THREADS=4`` and later 8, ``ABSTRACT_SOURCE=10_finish``,
in a new flow folder with a copy of the partition's folder, whose stamps
were rewritten with the new scripts' sums on the grounds given in each
commit: the partition names none of the new settings, has no trunk and no
group roots, and keeps its databases of run seventh-pass) built the top from
synthesis with commit 1cde270 to its trunk stage, and its clock and
global-route stages again with each later commit:

=============  ======================  ==========  ==========  ===========
Stage          Commit                  WNS (ns)    TNS (ns)    Hold (ns)
=============  ======================  ==========  ==========  ===========
global place   1cde270                 -5.550      -1164.1     -0.253
place          1cde270                 -0.066      -0.208      -0.400
clock tree     1cde270                 -2.624      -57.455     -2.417
trunk          2912c9c (with wires)    -2.624      -58.722     -2.418
global route   c74d2e1 (with wires)    -2.377      -93.175     -1.688
=============  ======================  ==========  ==========  ===========

Global placement ran in 30 minutes at 4 threads. The global route had no
overflow (38.25% usage). Its clock match with wires put a root-sized buffer
and one delay cell below the east root (group from 2.132 to 2.927 ns), set
the target by the latest leaf at 3.380 ns and ended with the leaves from
3.320 to 3.583 ns; the SRAMs took two delay cells each (lead 0.156 ns after).
Stage report::

    slow clk: 5925 sinks, insertion 3.667 ns, skew 1.738 ns, SRAM lead over the flops' mean 0.156 ns
    fast clk: 5925 sinks, insertion 1.530 ns, skew 0.713 ns

(the skew counts the partitions' clock pins, whose flops come 1.49 ns
later). The setup repair started at -3.781 ns with 1,349 failing
endpoints and reported -0.743 ns at its end (204 buffers removed, 541
added, 461 cells upsized, 522 pin swaps), but the stage ended at -2.377 ns.
The repairs had run with the trunk's SPEF merged in, and the resizer's own
estimates of the nets that it changes do not reach parasitics read from a
SPEF (a scratch ``insert_buffer`` in such a session stopped OpenROAD with a
crash). Commit abeac39 gives the repairs the estimate alone, trunk
included, and keeps the merged parasitics for the clock match and the
reports; run D2's global-route stage started again with it at 21:37 UTC.
Its worst path runs from ``u_loop_compare.g_lane[3].receive_select[1]`` to
``offset_product[18]``: 9.4 ns from clock to data through the period select
and the product's adder rows, with xor and xnor cells of size 1 at 0.3 to
0.6 ns each.

Run D1's ECO (a trial of the new ECO stage)
-------------------------------------------

The ECO stage ran on run D1's routed database by its script called
directly, at 6 threads, three times:

- With commit aada9cd it stopped in the legalization after the repairs
  (DPL-0036): the default reach of the legalizer did not reach rows for
  the buffers that the repairs put over the partitions. Commit 285a394 gives
  both of the stage's legalizations the level's reach, as the global-route
  stage has.
- The second start was stopped by a command of this session meant for
  another run's partition ECO (a process pattern that matched both).
- The third start (commit 285a394, 20:41 UTC): the two plan SRAMs led the
  flops' mean by 0.811 ns and took one ``sg13g2_dlygate4sd3_1`` and one
  ``sg13g2_buf_2`` each; the 90 markers named 39 nets and padded 2 cells;
  ``repair_design`` resized 422 cells and added 517 buffers; the setup
  repair went from -2.001 ns (1,716 endpoints) to -0.790 ns on its own view
  (891 endpoints; 393 buffers added, 67 removed, 353 cells upsized) and the
  hold repair ended at -3.184 ns (``s_axi_rvalid``, the fast corner's
  ``axi_clk`` with both corners loaded). 10,938 instances were added, moved
  or resized, and the wires of 15,766 nets, and of 980 with extended ends,
  were destroyed. The whole global route and the detailed route then gave::

      iteration   0       1      2      3    4    5    6    7    8    9    10   11   12
      violations  39,247  5,987  5,405  512  241  210  180  159  136  110  100  31   9

  The antenna check found 69 nets, and the placement check after the
  diodes stopped the stage (DPL-0036, diodes on cells in full rows). Commit
  165ab5d legalizes the diodes with the level's reach when that check
  fails. The fourth start (commit 165ab5d) began at 22:18 UTC and was
  running at landing.

Run D1's database has the clock of commit 1cde270 (delay cells on the
groups' root nets, matched without wires), so its ECO tests the stage, not
the timing that the top can reach.

Run D2's global route again, repairs on the estimate alone
----------------------------------------------------------

With commit abeac39 the stage ran again from the trunk stage's database
(8 threads, 21:37 to 22:41 UTC). The clock match ended with the leaves from
3.018 to 3.281 ns against 3.077 ns; ``repair_design`` resized 197 cells and
added 505 buffers; the setup repair went from -3.964 ns (1,599 endpoints)
to -0.767 ns on its own view (662 buffers added, 204 removed, 562 cells
upsized, 685 pin swaps); the hold repair added 3 buffers; the antenna
repair put 288 jumpers on 243 nets. The stage's report::

    slow clk: 5925 sinks, insertion 3.363 ns, skew 1.770 ns, SRAM lead over the flops' mean 0.156 ns
    fast clk: 5925 sinks, insertion 1.399 ns, skew 0.720 ns
    7_global_route: slow corner wns -2.869 ns, tns -99.013 ns, worst hold -1.625 ns

So the gap between the repair's figure and the stage's report stayed
without the merged parasitics (-0.767 against -2.869 ns, before -0.743
against -2.377 ns), and its cause is not found: the legalization after the
hold repair (94,468 um of moves, 121 um at most) and the antenna jumpers
come after the repair and were not measured one by one. A scratch session
on the stage's database reads setup -3.087 ns with the estimate alone and
-2.869 ns with the trunk's extraction put in (the same worst path), so the
report stands and the repair's own view was about 2.3 ns better than the
global routes give. The worst path is the same select and product
(``receive_select[3]`` to ``offset_product[18]``, 9.8 ns from clock to
data); its adder rows are ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1`` cells,
the only sizes of those functions in the kit, at 0.45 to 0.58 ns each with
their wires. In the stage's database the worst path's cells stand between x 3,938 and
4,278 um and y 730 and 828 um, zigzagging east and west over 340 um; that
is the spot of run A's last Metal2 marker cluster (run twelfth-pass). The
640 ``period_table`` registers that the lanes' period select reads are
spread over x 4,202 to 4,704 um and y 662 to 1,149 um (scratch query). Setup
is not nearly met, so run D2 was not routed in detail
(a waiting script checked the stage's setup against -1.0 ns and stopped).

Run D2's global-route database (``thirteenth-pass/top_global_route_D2.png``:
the four partitions, the two plan SRAMs and the east region's cells):

.. image:: thirteenth-pass/top_global_route_D2.png
   :width: 100%

Two synthesis trials of the top started at 22:42 UTC, each from synthesis
to global route at 4 threads in a folder of its own with a copy of the
partition's: run D3a with the top's ABC script mapping under a 4 ns delay
target instead of 6 ns (branch ``abc-target``, commit 97b4ba6), and run D3b
with the top's multipliers built as Booth-encoded trees (branch ``booth``,
commit 38a0774; a scratch synthesis earlier in the session gave ABC's
estimate of the top's longest path as 5.77 ns with Booth trees against 4.80
ns without, a figure over the whole top and without wires). Their
synthesis::

    run     logic cells  buffers  ABC area (um2)  ABC longest path
    D2      40,195       2,141    372,710.69      4,801.56 ps
    D3a     40,195       2,141    372,786.88      4,608.11 ps
    D3b     40,236       2,180    373,947.91      5,771.83 ps

ABC, which sees no wires, finds the top's longest path under 4.8 ns, so the
tighter target changed the mapping little (run D3a). Both were in global
placement at landing.

What was not run
----------------

No top database of this pass reached the ECO's end, finish, GDS, a
``signoff run``, a flat check or ``make signoff``; the partition was not
rebuilt, and its databases and sign-off stay those of run seventh-pass. The
ECO's new sequence has not finished on any database (run D1's fourth start
was running at landing). The wire fit comes from one routed top (run A, the
platform's models); it was not fitted again on a top routed with it. The
11% corner factor is the sign-off help's round figure, not measured against
sign-off's extraction. No RTL, testbench or constraint changed, so no bench
ran; the synthesis trials change the top's netlist only through Yosys and
ABC settings, and their equivalence to the RTL was not checked.
