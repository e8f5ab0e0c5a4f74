Run eleventh-pass: the plan column's rows kept for repeaters
=============================================================

This pass ran the fix for the crowded rows north of the plan SRAMs that run
M1's detailed route showed (run tenth-pass): the plan column's rows are kept
under a soft blockage, for the repairs' repeaters of nets across the SRAMs.
The top was rebuilt from synthesis with it (runs N1, N2). The partition was
not rebuilt: its databases are still those of run seventh-pass. Run M1's
detailed route was started again from its global-route database, at 6
threads, beside run N2.

The change
----------

The change is the one prepared in run tenth-pass on branch
``plan-column-repeaters`` (commit 179553c), which lands here as commit
8a499b2 together with the global-place change below.
``flow/floorplan.tcl`` with ``floorplan(plan_column_rows)`` set to
``repeaters`` (the top's setting) keeps the plan column's rows between the
plan SRAMs and puts a soft placement blockage over the column, from the
west SRAM's east edge to the east SRAM's west edge and over the SRAMs'
height and halos. Global placement keeps logic out of a soft blockage;
repair and legalization do not, so that the repeaters of nets across the
SRAMs can stand in the column. The east region still grows by the column's
area, and the floorplan check's start utilization leaves the rows under a
soft blockage out (64,455 um2).

Run N1 (``make NUM_THREADS=8 ABSTRACT_SOURCE=10_finish`` to global route,
with that change alone) stopped in global placement with GPL-0305, the
placer's step length diverging. Its log gave the cause: global placement
counts every placement blockage into every region, whether the blockage
lies in the region or not. The west strip's region read 214 dummy cells and
81,151 um2 of fixed area inside its own 80,514 um2 (utilization -1,439%),
its overflow stayed at 127 and its step grew until it diverged; in run M1,
without the blockage, the same region had no dummy and no fixed area.
``flow/global_place.tcl`` now takes each soft blockage, and the rows under
it, out for global placement, which then covers the row-less column with
dummies in the top-level region alone, as in run M1, and puts them back
after it. It stops if a row crosses a soft blockage's east or west edge.

Both scripts are shared with the partition, which has no blockage, so that
neither change acts there. The partition's floorplan and global-place
stages, rerun at 8 threads on copies from its run seventh-pass inputs with
the changed scripts, gave the same DEF, floorplan report, stage summary and
timing report as its databases of run seventh-pass (the database files
differ in their bytes, as in run tenth-pass). The partition's two stamps in
the new flow folder were rewritten with the new scripts' sums on that
ground, so that its routed databases and views stand.

Top, run N2: placement and clock tree
-------------------------------------

Run N2 (commit 8a499b2 on its branch, ``make NUM_THREADS=8
ABSTRACT_SOURCE=10_finish build/flow/bangor_bae/7_global_route.odb``, in a
new flow folder with a copy of the partition's) went from synthesis through
global placement exactly as run L2 had (the same timing-driven iterations
and wirelengths in the log), and then differs only in the column's rows.
The floorplan check on its placed database passed all 32 items; start
utilization 50.1% (target 50%), east region 56.2% of its rows.

The place stage put 232 buffers in the column's rows, and the 286 tie
cells of the plan SRAMs' held inputs, whose pins face the column (in run M1
these stood in the rows north and south of the SRAMs). Cells in the 100 um strips over the
plan SRAMs' width, north and south of them (scratch counts with the odb
Python module, buffers and inverters / other cells):

==================  ===================  ===================
Placed database     north strip          south strip
==================  ===================  ===================
run M1 (L2)         729 / 1,102          528 / 1,805
run N2              581 / 1,017          507 / 1,720
==================  ===================  ===================

The two 50 um bins just north of the SRAMs' column, where run M1's detailed
router kept most of its violations, fell from 101% and 93% to 75% and 71%
of their rows at the place stage. The east region's bins at 97% or more
fell from 15 to 12; the densest left are the input stations' blocks (up to
107% at x 4,150 um, y 850 um), as in run M1.

Stage reports, both corners loaded::

    5_place: slow corner wns 0.065 ns, tns 0.000 ns, worst hold -0.479 ns
    6_cts: slow corner wns -0.093 ns, tns -0.160 ns, worst hold -2.242 ns
    6_trunk: slow corner wns 0.917 ns, tns 0.000 ns, worst hold -1.406 ns

Run M1 gave 0.065, -0.083 and 0.907 ns at the same stages.

Top, run N2: global route
-------------------------

The global-route stage took 66 minutes at 8 threads. The full route ended
with no overflow after 20 extra iterations (6 minutes 34 seconds), with less
demand than run M1's on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          171570         99670           58.09%             0 /  0 /  0
    Metal3          436261        234403           53.73%             0 /  0 /  0
    Metal4          432808        176400           40.76%             0 /  0 /  0
    Metal5         1130116        330746           29.27%             0 /  0 /  0
    TopMetal1         112104          7440            6.64%             0 /  0 /  0
    Total          2282859        848659           37.18%             0 /  0 /  0

(run M1: 60.41, 55.24, 44.85, 30.86 and 7.73%). The repairs:
``repair_design`` resized 343 cells and inserted 351 buffers on 328 nets
(636 slew and 4 capacitance misses); setup needed no repair; the hold repair
found 794 endpoints and resized 47 cells (worst -2.319 to -2.296 ns, the
``aclk`` registers with the mixed-corner latency of review row 43). Antenna
repair inserted 403 diodes and 13 jumpers (run M1: 594 and 61), and its
report is empty. No incremental route left overflow (no GRT-0232), so the
whole design was not routed again. The leaf balance put the partition pins
at 1.592, 1.424, 1.401 and 1.469 ns (spread 0.191 ns), the partitions'
flops at 2.891 to 3.082 ns against 2.980 ns, and the east region's and the
west strip's groups at 2.971, 3.016, 2.937, 2.993 and 2.968 ns.

Stage report and clock report, both corners loaded::

    7_global_route: slow corner wns 0.641 ns, tns 0.000 ns, worst hold -2.319 ns
    slow clk: 5925 sinks, insertion 3.094 ns, skew 1.694 ns
    fast clk: 5925 sinks, insertion 1.363 ns, skew 0.736 ns

The floorplan check on the global-route database passed all 32 items, the
east region at 61.4% of its rows (ceiling 65%; the column's rows now count
in it), with 61,713 um2 of cells in the west strip and channels.

Bins of 50 um north of the plan SRAMs' column, cell area over row area, at
global route (scratch counts):

============  =========  =========  =========  =========  =========  =========
Bin (x, y)    3700,1100  3750,1100  3800,1100  3700,1150  3800,1150  3800,1200
============  =========  =========  =========  =========  =========  =========
run M1        100%       97%        91%        94%        84%        101%
run N2        78%        90%        88%        73%        76%        100%
============  =========  =========  =========  =========  =========  =========

The column holds 249 buffers, the 286 tie cells and 110 antenna diodes
after global route, and no logic. The
east region's bins at 97% or more number 29 (run M1: 32); the densest are
still the input stations' blocks and the bins at x 4,500 um, y 700 um and x
4,000 um, y 450 um (105 to 107%); after its iteration 8, run M1's detailed
route had 4 markers in those eight bins together (its report
``8_detail_route.drc.rpt-8.rpt``). Picture: ``eleventh-pass/top_global_route_N2.png`` (the column's
cells show as a thin line between the plan SRAMs).

Top, run N2: detailed route
---------------------------

The detailed route of run N2 started at 08:56 UTC from ``make
NUM_THREADS=12 ABSTRACT_SOURCE=10_finish
build/flow/bangor_bae/8_detail_route.odb`` and was still running when this
record was written. Its violation counts after each iteration, against run
M1's, with run N2's minutes per iteration::

    iteration   0       1       2      3      4      5      6      7      8      9
    run M1      46,454  11,801  9,487  2,887  2,220  1,630  1,369  1,148  1,120  814
    run N2      35,404  6,971   5,351  641    433    205    158    130    116    111
    minutes     18      11      9      10     13     7      14     17     8      10

After iteration 8 (``8_detail_route.drc.rpt-8.rpt``, 116 markers): Metal2
42 shorts and 29 spacing, Metal5 35 shorts and 1 spacing, Metal4 6, Metal3
3. The patch north of the plan SRAMs, which held 839 of run M1's 1,120
markers at the same iteration, holds none. 71 of the Metal2 markers lie in
the east region, just east of the input stations' column (x 4,100 to 4,300
um, y 800 to 1,100 um), on about 25 nets of the placement buffers and the
flattened logic there, where the 50 um bins stand at 100 to 107% of their
rows. 16 of the
Metal5 markers lie over ``u_channel0`` in its north band (x 100 to 300 um,
y 1,100 to 1,200 um) and 14 over the plan SRAMs.

Run M1's detailed route was run again beside it, at 6 threads from the same
global-route database, and gave the same counts as at 8 threads (46,454,
11,801, 9,487, 2,887 and 2,220 over iterations 0 to 4) before it was
stopped at 08:55 UTC for run N2's.

Stamp fields of mutant 99
-------------------------

``make proof-stamp-fields`` (``formal/``) proves with SymbiYosys that the
top's control mutant 99, the stamp gate's enable held on, reaches no output
of ``bangor_bae`` in function mode. It ran in this pass in 11 minutes 40 seconds
at 2 processes, every task ending as the README lists; ``make
proof-stamp-fields-fails`` ran too and saw each of its three bad copies fail
as it must. The mutant still counts as a survivor in the mutant check, whose
draw is unchanged.

What was not run
----------------

Run N2's detailed route had not finished when this record was written; no
ECO, finish, GDS, ``signoff run`` or flat check ran on the top, and the
partition was not rebuilt. ``make bench`` and the partition's bench did not
run: no RTL, testbench or constraint changed. A waiting script in the
scratch folder starts run N2's ECO and finish stages (``make
NUM_THREADS=12 ABSTRACT_SOURCE=10_finish
build/flow/bangor_bae/10_finish.odb``) once its detailed route ends; their
results, if any, are for the next record.
