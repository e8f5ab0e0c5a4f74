Run ninth-pass: the east region's growth and the plan column
=============================================================

This pass took the top's global route with the eighth pass's regional
capacities to its end (run K), found the cause of the east region's growth
past the floorplan check's 65% ceiling and of the crossing load over the
east plan SRAM, and rebuilt the top from synthesis with both fixes (runs L,
L2, L3). The partition was not rebuilt: its place and floorplan stages, run
again with the changed scripts, gave byte-identical databases, so its
databases are still those of run seventh-pass.

Utilization figures below are the floorplan check's (cell area in the east
region over its rows); the eighth pass's table used cell area over an
estimate of the rows, which reads about 0.5 points higher.

Top, run K: global route with 30% of Metal5 over the plan SRAMs
----------------------------------------------------------------

Run K is ``make NUM_THREADS=8 ABSTRACT_SOURCE=10_finish bangor_bae-final``
at commit 533345c (the eighth pass's regional capacities, 30% of Metal5 and
half of TopMetal1 over both plan SRAMs), from run I's tree and trunk. Its
first start was stopped by the end of the eighth session; it was started
again from the global-route stage. The router used all 100 extra iterations
in 1 hour 35 minutes (run I needed 24 in under 6 minutes) and the stage
stopped on the overflow left::

    Metal2          166283        113881           68.49%             0 /  2 / 26
    Metal3          423794        258768           61.06%             2 /  0 / 47
    Metal4          418928        225901           53.92%             0 /  3 / 146
    Metal5         1082278        440089           40.66%             3 /  1 / 694
    TopMetal1         109510          4543            4.15%             0 /  1 / 71
    Total          2200793       1043182           47.40%             5 /  7 / 984
    Error: global_route.tcl, 36 global_route: overflow left, see build/flow/bangor_bae/7_global_route.congestion.rpt

Of the 984 gcells of overflow, 458 lie over the east plan SRAM
(``u_plan_memory.u_bank1``), 157 over the west one, 216 north and south of
them and 54 in the column between them; 99 lie elsewhere. The reduced
capacity was too small for the nets that have to cross the east SRAM.

Run I's guides show why. In each 50 um of the east SRAM's height, 45 to 63
nets cross it on Metal5 (119 tracks, of which the grid's via pads leave
about 89). Of the 726 nets with a Metal5 guide over it, 489 join a cell in
the plan column, between the two SRAMs, to the east region, and 64 a cell
north of the SRAMs; 98 reach an SRAM pin. The placer had filled the column
with 2,200 of the east region's cells (41,000 um2: loop-compare registers
and logic, buffers, and 293 of the plan memory's own cells), since its rows
count as the east region's. The plan memory itself has 253 flops.

The top's floorplan now keeps no rows in the plan column over the SRAMs'
height, and widens the east region by the column's area so that the start
stays at 50% (``floorplan(plan_column_rows)`` 0). The SRAMs' capture and
address registers then stand east of the east SRAM, and about 250 of their
nets and 240 others cross it: about 31 in each 50 um. The regional capacity
over both SRAMs now keeps 75% of Metal5, the share that the grid's via pads
leave, and half of TopMetal1. This departs from the plan's "shared logic
column" between the SRAMs (review row 48).

East region utilization: cause and fix
--------------------------------------

The eighth pass put the east region's growth down to global placement's
fanout repair. Read buffer by buffer on run I's placed database, that was
wrong. Global placement's timing-driven repair kept 15,352 buffers (named
``place*``, 138,000 um2 in the east region). Of those that stand alone on
their driver's net, most serve nets that are short once the cells are legal
(sizes by the span of the joined net on run I's placed database):

==================  ============  ============  ======
Joined net span     sg13g2_buf_1  sg13g2_buf_2  larger
==================  ============  ============  ======
under 50 um         3,628         359           107
50 to 150 um        1,246         360           259
150 to 400 um       351           619           370
400 um and more     33            267           931
==================  ============  ============  ======

The placer buffers such nets while its cells are still spread, and keeps the
buffers once the overflow falls below 30% (``keep_resize_below_overflow``).
On the legal placement they serve neither slew, capacitance nor fanout.

Three trials reran the place stage on run I's global placement (``openroad``
on copies, 4 threads each), removing kept buffers first:

=====  =============================================  =======  ===========  ===========  ===========
Trial  Removed first                                  Removed  Re-inserted  East region  Setup, slow
=====  =============================================  =======  ===========  ===========  ===========
none   nothing (run I's place stage)                  0        1,819        61.1%        -0.194 ns
P1     every kept buffer on a net under 400 um        11,044   6,904        57.6%        -0.681 ns
P2     every kept buffer                              15,352   12,435       stopped      -4.458 ns
P3     a kept buffer alone on its driver's net,       6,641    2,620        57.9%        +0.064 ns
       on a net under 400 um with fanout 8 or less
=====  =============================================  =======  ===========  ===========  ===========

P1 broke fanout trees that the repair then rebuilt. P2 left 1,217 fanout and
2,752 slew violations and started its first timing repair at -4.458 ns with
1,168 failing endpoints; it was stopped there. P3 is now the place stage's
first step at the top (``place(kept_buffer_span_um)`` 400). The partition has
no such setting.

The clock tree builder chose ``sg13g2_buf_16`` at every level of the top's
trees, about 1,500 of them (68,000 um2), where a leaf drives up to eight flops
within 60 um. Two tree stages ran on P3's placement:

=====  ==============================================  ===========  ===========  ===================
Trial  Tree buffers                                    East region  Setup, slow  clk insertion, skew
=====  ==============================================  ===========  ===========  ===================
C0     the builder's choice                            62.6%        -0.065 ns    3.734 ns, 2.035 ns
C1     ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` tree  60.8%        -0.037 ns    3.760 ns, 2.061 ns
=====  ==============================================  ===========  ===========  ===================

The tree stage of the top does not yet match its leaves to the partitions
(that waits for the routed trunk), so insertion and skew here are those
before the match, with estimated wires. Clock pins over the slow corner's
0.22 ns limit were 21 in C1 and 29 in C0, the worst at the unrouted trunk's
buffers in both. C1 is now the top's tree setting (``cts(sink_buffer)``,
``cts(tree_buffer)``). From 65.8% after the tree in run I, the two changes
give 60.8%.

Run L, ``make`` of the top from synthesis with both changes (commit e7d69cf,
4 threads), gave the same place and tree stages as P3 and C1. It was stopped
in its global route, which had the settings of run K, once run K had failed.

Run L2: the plan column without rows
------------------------------------

Run L2 is ``make`` of the top from its floorplan at commit 4d03455 (8
threads), with the plan column without rows and the regional capacities of
75% of Metal5 and half of TopMetal1 over both plan SRAMs. The east region
grew by the column's area::

    floorplan: die 4800.00 x 1349.46 um, utilization 50.0% of the free area
    floorplan: plan column without rows over the plan SRAMs, 214 row pieces removed

The die is 6,477,408 um2 (limit 6,580,000) and 3.56:1. The floorplan check
passed all 32 items on the placed, tree and trunk databases:

=================  ===========  ===========  ===========================
Stage              East region  Setup, slow  Note
=================  ===========  ===========  ===========================
4_global_place                  -3.054 ns    ideal clocks
5_place            58.7%        +0.065 ns    9,532 kept buffers removed
6_cts              61.9%        -0.083 ns
6_trunk            61.9%        +0.907 ns    partition pins spread 0.589 ns
=================  ===========  ===========  ===========================

The global router left no overflow after 21 extra iterations, with 38.0% of
the resources used (run K: 47.4% after 100). The leaf balance on the
router's parasitics matched 1,125 leaves to 2.922 to 3.094 ns against the
partitions' flops at 2.980 ns, with the partition pins spread 0.191 ns. The
stage then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 57 GRT-0232

The incremental route after the hold repair met one gcell of vertical
overflow across the east SRAM's west edge (x 3,686.4 to 3,693.6 um, capacity
3, usage 4), which the regional capacity had halved on TopMetal1. The
regions now stop 10 um inside each SRAM, so that the gcells across its edges
keep their full capacity (commit a07ee69).

The placed top of run L2, with the empty plan column between the plan SRAMs:

.. image:: ninth-pass/top_place_L2.png

Run L3: global route with the regions inside the SRAMs
-------------------------------------------------------

Run L3 is ``make NUM_THREADS=8 ABSTRACT_SOURCE=10_finish bangor_bae-final``
at commit a07ee69, from run L2's trunk. The global router again left no
overflow after 21 extra iterations (39.3% of the resources used). The repair
on the router's parasitics inserted 462 buffers in 400 nets, and the leaf
balance matched 1,125 leaves to 3.189 to 3.379 ns against the partitions'
flops at 3.249 ns, with the partition pins spread 0.191 ns. The hold repair
found 933 endpoints at -2.366 ns, the false fast-corner misses into ``aclk``
registers of review row 43, and inserted nothing. The stage then stopped as
in run L2, in the legalization after the hold repair::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING EST-0165] Exception during parasitic update: GRT-0232.
    Error: global_route.tcl, 57 GRT-0232

This time the one gcell of overflow lies in the east region (x 4,197.6 um,
y 820.8 um, horizontal, capacity 26, usage 27), away from the SRAMs. The
incremental route that the parasitic update runs after legalizing has no
congestion iterations, so one gcell that the full route had left at its
capacity stops the stage, although the hold repair changed no cell. The
stage's databases after global route were therefore not written, and the
top's detailed route did not start.

Run L4 tried the first fix that offered itself: a copy of the stage's script
that legalizes and routes again after the hold repair only where the repair
changed a cell, run by hand on run L3's trunk database (8 threads). Its
global route and leaf balance repeated run L3's. The hold repair found 789
endpoints, and stopped the stage from inside itself, since it legalizes and
updates the parasitics through the incremental router as it works::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 11%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING EST-0165] Exception during parasitic update: GRT-0232.
    Error: global_route.tcl, 63 GRT-0232

The gcell was the one beside run L3's (x 4,204.8 um, y 820.8 um, capacity
28, usage 29). The change was withdrawn. The cause to fix is the east
region's horizontal load about x 4,200 um, y 820 um, which the full route
leaves at its capacity; the hold repair at this stage is of no use at the
top while both corners are loaded (review row 43). A copy of the
partition's stage with the changed script gave the same guides, timing and
summary as its database of run seventh-pass but a database 40 bytes longer,
as in the eighth pass.

Build state
-----------

During run L3 a ``make`` call for the placed picture of the top, made
without ``ABSTRACT_SOURCE=10_finish``, rebuilt the partition's abstract from
its placed database in the working flow folder, and with it the top's
floorplan and grid. It was stopped before global placement wrote anything.
The partition's views were put back from the flow folder of run
seventh-pass, the top's floorplan and grid stages were rerun by ``make``
with the right source, and the stamp of the top's global placement was
rewritten by hand with the sums of the rebuilt inputs, on the ground that
both stages are deterministic (the partition's floorplan stage rebuilt its
database byte-identically). No database of run L3 was made from the wrong
views: its global-route stage had read the views before they changed.

What was not run
----------------

No global-route stage of the new floorplan finished, and no detailed route,
ECO, finish, GDS, ``signoff run`` or flat check ran on the top in this pass, and the partition was not rebuilt. The east region's
utilization after global route and detailed route in the new floorplan is
not measured. The plan SRAMs' read paths, now longer by the column's width,
are timed only by the flow's placed and tree-stage reports (no setup miss
there). ``make bench`` and the partition's bench did not run: no RTL,
testbench or constraint changed.
