Run eighth-pass: the top's first detailed route in the 3.5:1 outline
====================================================================

This run took the top on from the global route of the seventh pass. Run I
was a ``make`` run of the top from its clock tree at commit 9a0312a, with the
partition's routed views of run seventh-pass. Its global-route stage ran to
the end, and its detailed route stopped. Run J is the detailed route of the
same global-route database after the cause was fixed, and the stages after
it. The partition was not rebuilt.

Top, run I: global-route stage
------------------------------

The global router left no overflow in 5 minutes 37 seconds on 8 threads
(100 extra iterations allowed, 24 used). The leaf balance of the clock tree
ran its passes on the router's parasitics and settled::

    top_clock: leaf pass 2 changed 569 leaves
    top_clock: leaf pass 3 changed 1 leaves
    top_clock: leaf pass 5 changed 0 leaves
    top_clock: 1130 leaves from 2.929 to 3.223 ns against 2.973 ns
    top_clock: partition pins spread 0.189 ns
    7_global_route: slow corner wns 0.621 ns, tns 0.000 ns, worst hold -2.267 ns

The stage's timing repair found no setup miss. Its hold repair found 741
endpoints, inserted no buffer and stopped with RSZ-0064 at -2.250 ns. The
worst of them are scan and AXI paths from core registers into ``aclk``
registers, where the flow, with both corners loaded, gives ``aclk`` its
slow-corner latency at the fast corner too (3.62 ns). Timed in a session with
the fast corner alone, as sign-off times it, the same database reads:

=====================  =========  =========  ============================
Fast corner, alone     Hold       Hold TNS   Worst endpoint
=====================  =========  =========  ============================
func                   -0.310 ns  -10.71 ns  ``request_address[3]``
shift                  -0.414 ns  -17.96 ns  ``request_data[15]``
=====================  =========  =========  ============================

These misses are real. At the slow corner ``aclk`` (2.949 ns) is matched to
the core leaves (2.929 to 3.223 ns) with delay cells, and at the fast corner
it arrives at 1.746 ns against 1.18 to 1.19 ns at the launching core
registers of the worst paths, because delay cells
and buffers scale differently between the corners. The flow's hold repair
cannot see them through the mixed latency. The ECO stage of the top now runs
a second pass with the fast corner alone (``ECO_PASS=fast_hold``, review row
43). On a copy of the partition, the first pass rebuilt a byte-identical
database with the changed script, and the fast pass ran to the end (7 hold
buffers).

The antenna repair found 278 violations, inserted 531 diodes and, in its
second round, 8 jumpers on 7 nets. The stage's picture:

.. image:: eighth-pass/top_global_route.png

Top, run I: detailed route stopped
----------------------------------

The detailed router stopped after 12 minutes of its first iteration::

    [ERROR DRT-1231] Pin u_loop_compare.g_lane\[0\].receive_beam\[1\]$_DFF_PN0_/SCD does not have access point
    Error: detail_route.tcl, 35 DRT-1231

It had reported 69 such pins, all in the east region, and 38,420 warnings of
markers that it could not bloat, all on Metal2 wires centred between tracks.
Those wires lay on the centres of the 7.2 um gcells. The global-route database
held a wire on 57,438 of its nets, left by the antenna repair after it
inserted jumpers (the partition's global-route database, whose repair needed
no jumper, has none). The detailed router took them as routes, and a pin that
such a wire crossed at a worker's edge had no access point inside the worker.
The six failing cells that were examined each straddle a worker edge (a
multiple of 50.4 um).

Two trials on copies of the database ruled out the other suspects. Without
the decap cells, and with a fresh pin access and global route before the
detailed route, the router failed the same way on the same pins. The
detailed-route stage now removes every wire but the clock trunk's before it
routes (review row 46)::

    detail_route: global-route wires of 57433 nets removed, 5 trunk nets kept

Top, run J: detailed route
--------------------------

Run J is the detailed-route stage of commit bfef167 on run I's global-route
database, run by hand into a folder of its own on 8 threads. It passed the
point where run I stopped with no DRT-1231 and no marker warning, and was
stopped in its eighth iteration, 2 hours 20 minutes in, because Metal5 shorts
no longer fell:

=========  ==========  ====================  ====================
Iteration  Violations  Metal5 shorts         Metal2 shorts
=========  ==========  ====================  ====================
0          46,292      9,527                 8,324
1          12,958      2,955                 5,257
2          11,029      2,528                 4,520
3          3,956       not read              not read
4          3,052       2,317                 308
5          2,657       2,249                 164
6          2,632       not read              not read
7          2,500       2,196                 105
=========  ==========  ====================  ====================

The router's report after iteration 7 places 2,196 of the 2,500 violations
as Metal5 shorts, 2,131 of them within the outline of the east plan SRAM
(``u_plan_memory.u_bank1``, x 3,687.84 to 3,879.18 um, y 325.08 to
1,109.56 um). 479 of those are against the supply's via arrays, which the grid drops under every TopMetal1
strap (2.2 x 2.81 um of Metal5 every 11.24 um, in columns 25.2 um apart), and
the rest between the east region's own signal nets. Over an SRAM the top has
only Metal5 across and TopMetal1 along, and each turn between them needs a
TopVia1 whose Metal5 pad covers three tracks. The global router had filled
the east SRAM's Metal5 to 38% of its nominal tracks (18,490 gcell lengths,
against 4,623 over the west SRAM), which it took for an easy load.

The global-route stage now reads a file of the level's own regional
capacities (``flow/bangor_bae_route_regions.tcl``), which keeps 30% of Metal5
and half of TopMetal1 over both plan SRAMs. The partition has no such file,
so its stage is unchanged. This fix has not yet been judged at global route.

East region utilization
-----------------------

The floorplan check on run I's global-route database fails one item::

    check: utilization/7_global_route: FAIL, east region 68.0% of its rows, ceiling 65%

Cell area east of the partitions, by stage (``getMaster`` widths and
heights, plan SRAMs left out):

===================  ==========  ==========  ===============
Cells                5_place     6_cts       7_global_route
===================  ==========  ==========  ===============
Buffers, inverters   183,414     253,196     263,547
Delay cells          0           29          19,470
Antenna cells        0           0           3,810
Flip-flops           371,618     371,631     371,645
Other logic          362,796     362,900     363,052
Total (um2)          917,829     987,756     1,021,525
===================  ==========  ==========  ===============

The floorplan started at 50% with 742,913 um2 of cells. Global placement's
timing-driven repair inserted 9,961 and then 13,813 buffers for 1,072 nets
over the kit's fanout limit of 8, and the clock tree added about 70,000 um2 of
clock buffers. The leaf balance's delay cells and the antenna cells add 3%.
The cause is the fanout repair, which the starting utilization does not
count. It is not fixed in this run.

Bench
-----

The specification promised a symbol in a beam FIFO 8 cycles after its write
at rates of 2/3 or below, and the RTL misses it up to 10 cycles after (review
row 45). The specification now gives 11 cycles, the reference checks from
11 (it checked from 16), and the new run ``fifo_edge`` times bursts so that a
symbol is consumed exactly 11 cycles after its write. ``make bench`` on the
top (``signoff run --only lock,design,bench,mutants,coverage``, 4 jobs, with
a detailed route running beside it) gave::

    PASS  bench        14 of 14 items passed, 662 s
    PASS  coverage     4 of 4 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 1595 s

The mutants came to 90% over all modules and 95% in control logic, against
100% in control logic at commit cecf0de. The one new survivor, control
mutant 99 (``stamp_unit.sv`` line 43, the stamp gate's enable held on), was
set aside by the check's own analysis in the earlier runs; here the analysis
did not finish under the machine's load, so it stands as a survivor. No test
was written for it in this run. ``make bench-channel`` passed its bench (13
of 13) and coverage.

Partition hand-off views
------------------------

``make handoff-bae_channel RUN=seventh-pass`` built every view of the
partition from its routed database of run seventh-pass at commit 9a0312a:
GDS, the hand-off LEF, the netlist with scan and the power-aware netlist,
Liberty and SPEF at the slow, typical and fast corners (each corner in a
session of its own) and the SDC of both modes, with a manifest of their sums.
``make check-budgets`` passed on the flow's abstract and on the hand-off LEF
(30 ports in 2 modes). The Liberty check against flat timing needs the top's
final database and was not run.

What was not run
----------------

The top's ECO, finish, GDS, sign-off and the flat checks did not run, since
its detailed route did not finish. The partition was not rebuilt. Its ECO and
detailed-route stages, rebuilt on a copy with the changed scripts, gave
byte-identical databases. Its global-route stage, rerun by ``make`` with the
changed script, gave the same guides, reports and timing but a database 40
bytes longer, for a cause not found; ``make`` was stopped before the
partition's detailed route, and the earlier database was put back, so the
partition's databases are still those of run seventh-pass.

Run K, a ``make`` run of the top from its global route with the regional
capacities (commit 87041a7, 8 threads), was started before this record was
written, and its outcome is not in it.
