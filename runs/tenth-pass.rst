Run tenth-pass: the top's global-route stage finished, and its detailed route
==============================================================================

This pass fixed the stop of the top's global-route stage in its incremental
routes (runs L2 to L4 of the ninth pass), finished that stage from ``make``
(run M1), and took the top on to detailed route. The partition was not
rebuilt: its databases are still those of run seventh-pass.

Cause and fix of the global-route stop
--------------------------------------

In runs L2, L3 and L4 the full route ended with no overflow after 21 extra
iterations, but left some gcells at their capacity. The stage's repairs then
change a few hundred nets, which the router's incremental mode reroutes alone,
with the rest of the design fixed in place. Where a rerouted net had to pass
a gcell left at capacity, the incremental route stopped with GRT-0232 on one
gcell of one track (capacity 26 to 28, usage one more): at the east SRAM's
edge in run L2, in the east region at x 4,200 um, y 821 um in runs L3 and
L4. The gcell moved each time the regional capacity moved, so it was not a
local fault of the floorplan but the incremental mode's lack of room to move
other nets. Its congestion report named 28 nets there, of the loop compare's
lanes and of the east region's repair buffers.

``flow/global_route.tcl`` now lets the incremental routes, and the repairs'
own parasitic updates that route the same way, finish congested
(``-allow_congestion``), and reads the congestion report after each
incremental route: where it is not empty, the whole design is routed again
with the full iterations, and the stage stops on any overflow left, as
before. The antenna repair's diodes are routed the same way, followed by an
incremental route that reports any overflow that they left. Detailed routing
still starts only from a global route with an empty congestion report.

The script is shared with the partition. Its stage, rerun at 8 threads on
a copy of the partition's tree database of run seventh-pass with the changed
script, gave the same DEF, guides (7,927,773 bytes), timing report, clock
report, summary and empty antenna report as the database of run
seventh-pass; only the database file differs, in 1.8 million bytes of the
same length, which a DEF written from each does not show. The partition's
global-route stamp in the working flow folder was rewritten with the new
script's sum on that ground, so that its routed databases and views stand.

A rerun of the partition from floorplan to global route on a copy, which
this pass started at 4 threads and stopped, gave a placed database that
differs from the working one in the orientation of one flip-flop
(``stamp_time[26]``, FN for N), and everything after it differed. Placement
depends on the thread count, which is not among a stage's inputs: the
README now says so, and ``NUM_THREADS`` defaults to 8, the count of every
recorded run.

Top, run M1: global route
-------------------------

Run M1 is ``make NUM_THREADS=8 ABSTRACT_SOURCE=10_finish
build/flow/bangor_bae/7_global_route.odb`` at commit 30f8362, from the tree
and trunk databases of run L2 (ninth pass). Only the global-route stage ran
(59 minutes). The full route took 21 extra iterations and 6 minutes 57
seconds, and no incremental route left overflow, so the whole design was
routed once::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          172424        104169           60.41%             0 /  0 /  0
    Metal3          436309        241029           55.24%             0 /  0 /  0
    Metal4          433982        194651           44.85%             0 /  0 /  0
    Metal5         1130766        348987           30.86%             0 /  0 /  0
    TopMetal1         112104          8669            7.73%             0 /  0 /  0
    Total          2285585        897505           39.27%             0 /  0 /  0

The repairs: ``repair_design`` resized 341 cells and inserted 462 buffers
on 400 nets (699 slew and 5 capacitance misses); setup needed no repair; the
hold repair found 789 endpoints and resized 43 cells (worst -2.147 to
-2.081 ns, the ``aclk`` registers, whose fast-corner latency is mixed with
the slow corner's while both are loaded: review row 43). Antenna repair
inserted 594 diodes and 61 jumpers in five rounds and left no violation.
The leaf balance after routing put the partition pins at 1.611, 1.440,
1.420 and 1.488 ns, the partitions' flops at 2.980 ns (internal latency
1.490 ns), and the east region's, west strip's groups at 2.971, 3.015 and
2.937 ns.

Stage report with global-route parasitics, both corners loaded::

    7_global_route: slow corner wns 0.530 ns, tns 0.000 ns, worst hold -2.118 ns
    slow clk: 5925 sinks, insertion 3.094 ns, skew 1.694 ns
    fast clk: 5925 sinks, insertion 1.363 ns, skew 0.736 ns

The clock report's sinks are the top's own and the four partition pins, so
its skew includes the partitions' 1.49 ns of internal latency; flat figures
come only from the flat check on the final databases.

The floorplan check on the global-route database passed all 32 items; the
east region stands at 64.4% of its rows (ceiling 65%), with 61,557 um2 of
cells in the west strip and channels. Picture:
``tenth-pass/top_global_route_M1.png``.

Top, run M1: detailed route
---------------------------

The detailed route of run M1 started at 01:02 UTC from ``make NUM_THREADS=8
ABSTRACT_SOURCE=10_finish build/flow/bangor_bae/8_detail_route.odb`` (same
commit) and was still running when this record was written. The router's
violation counts after each iteration, with each iteration's wall time::

    iteration   0       1       2      3      4      5      6      7      8     9
    violations  46,454  11,801  9,487  2,887  2,220  1,630  1,369  1,148  1,120  814
    minutes     25      14      10     31     30     20     17     21     41     33

After iteration 8 (``8_detail_route.drc.rpt-8.rpt``, 1,120 markers): Metal2
496 (350 shorts, 146 spacing), Metal5 325, Metal3 171, Metal4 128; every one
of the Metal2, Metal3 and Metal4 markers lies in the east region, and 174
of the Metal5 markers lie over the east plan SRAM (shorts of signal wires
with the grid's supply pads at x about 3,707 to 3,771 um). 839 of the 1,120
markers lie in one patch of 200 x 100 um north of the plan SRAMs (x 3,700
to 3,900 um, y 1,100 to 1,200 um), on the nets of the ToD counter, the dwell
sequencer's thresholds and the repair buffers there. The slow iterations
(3, 4) ran on about two cores: the router's last regions were those of this
patch.

Cause, from the databases of run M1: the cell area over the rows, in bins of
50 um in the east region, rose at the place stage from 65% and 64% to 101%
and 95% in the two bins just north of the SRAMs, with 40 and 41
``sg13g2_buf_8`` in them. 111 of the 115 ``sg13g2_buf_8`` there are the
place stage's long-wire repeaters (``wire*``), on nets that cross the SRAMs
and the plan column, which have no rows: legalization put them in the
nearest rows, north of the SRAMs (335 repeaters in the strip 90 um tall
over the SRAMs' width at the place stage, 354 at global route) and south of
them (92, 132). The east region's bins at 97% or more grew from 11 after
global placement (the input stations' blocks) to 15 placed, 24 after the
tree and 32 at global route, while its average stayed at 58.6 to 64.3%.

The fix prepared for the next run keeps the plan column's rows under a soft
blockage, which global placement honours and the repairs and legalization
do not, so that the repeaters of nets across the SRAMs stand in the column
and no logic does; the start utilization leaves those rows out. It is on
branch ``plan-column-repeaters`` (commit 179553c) and has not run: its
first try in a separate flow folder rebuilt the partition from floorplan
(stopped), since the partition's floorplan database rebuilt with the same
DEF but not the same bytes, which the content stamps count as a change.

What was not run
----------------

The detailed route of run M1 had not finished when this record was written;
no ECO, finish, GDS, ``signoff run`` or flat check ran on the top, and the
partition was not rebuilt. The fix for the crowded rows north of the plan
SRAMs has not run. ``make bench`` and the partition's bench did not run: no
RTL, testbench or constraint changed. The top's control mutant 99 still has
no test (see the README).
