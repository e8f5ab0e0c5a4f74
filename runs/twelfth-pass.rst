Run twelfth-pass: the last markers beside the supply via stacks
===============================================================

Run N2's detailed route (run eleventh-pass) was stopped with the session
that ran it, in its eleventh iteration, before it wrote a database. Its last
report gave the cause of the markers that stayed, and this pass ran three
changes against it: the detailed router's end at the top (run A, run N2's
global-route database routed again), an ECO step that clears the markers
that the router leaves (run A), and narrower via stacks from the rails to the
TopMetal1 straps in the top's grid (run B, the top from its power grid). The
partition was not rebuilt: its databases are still those of run
seventh-pass.

Where run N2's last markers lay
-------------------------------

Of the 116 markers after run N2's iteration 8
(``8_detail_route.drc.rpt-8.rpt``), the 71 on Metal2 lay in the east
region, in a few clusters: 40 at x 4,219 to 4,234 um, y 1,025 to 1,035 um,
31 at x 4,178 to 4,224 um, y 805 to 831 um. 41 of the 71 lay within 2.5 um
of the centre of a TopMetal1 strap (the straps stand every 25.2 um, VDD and
VSS in turn). Each rail joins each strap through a stack of vias from Metal1
to TopMetal1 (scratch query of the supply wires at x 4,224.7 um, y 1,028
um)::

    VDD TopMetal1                      4224.7   6.93     4226.9   1346.31
    VDD via:via5_6_2200_440_1_2_840_840 4224.7  1027.53  4226.9   1028.79
    VDD via:via4_5_2200_440_1_5_410_410 4224.835 1028.015 4226.765 1028.305
    VDD via:via3_4_2200_440_1_5_410_410 4224.835 1028.015 4226.765 1028.305
    VDD via:via2_3_2200_440_1_5_410_410 4224.835 1028.015 4226.765 1028.305
    VDD via:via1_2_2200_440_1_5_410_410 4224.835 1027.94  4226.765 1028.38

The five-cut stack leaves a 1.93 um pad on Metal2, Metal3 and Metal4 at every
rail, which closes about four vertical Metal2 tracks at each row edge. The
cells under the two large clusters are ``sg13g2_a22oi_1`` and
``sg13g2_nand2_1`` of a select tree, with a buffer driving eight of them,
whose pins lie 0.1 to 1.4 um west of the pads, in rows packed to 75 to 100%
(25 um bins). The markers are shorts and spacing between two signal nets at
those pins, repeated over the iterations. The other Metal2 markers lie in
the input stations' column and just east of it (x 4,179 to 4,194 um).

Every iteration from the tenth on took 8 to 17 minutes for about 110
markers, with the processor time equal to the elapsed time, that is, one
worker at a time on those spots: at 64 iterations the stage would not have
ended in a session.

The changes
-----------

Commit 5371e67: the top's detailed route stops after
iteration 12 (``route(end_iteration)``), and runs one antenna round
(``route(antenna_rounds)``) instead of four, since each round's detailed
route runs again to the end iteration. The trunk's own route ends after its
second iteration, so that it is unchanged. The partition keeps 64 and four.

Commit d9d72aa: the ECO stage reads the marker
report of the database that it loads and, before its repairs, pads each
cell under a marker on Metal1 to Metal3 by two sites on each side, keeps
the two rows beside each supply via stack within 6 um of such a cell free
for that legalization, and routes again every net that a marker names. The
report's parser stops on a marker that it cannot read and on a missing
report: a copy with one broken bounding box gave "15 of 16 markers parsed"
and stopped, a missing file stopped. On run N2's global-route database with
its iteration-8 report, the step found 70 nets and 37 cells, kept 7 stacks
free and moved 366 cells (3,370 um in all, 81.5 um at most) in 5 seconds.
The partition's ECO loads a report with no marker, where the step does
nothing; the partition's ECO stamp in the flow folders was rewritten with
the new script's sum on that ground.

Commit e253d17 (branch ``stack-cuts``): in the top's grid the rails' via
stacks to TopMetal1 are three cuts wide (``add_pdn_connect -max_columns``,
``pdn(rail_stack_cuts)``). Three Via1 cuts carry 1.2 mA at the kit's
0.4 mA a cut, more than the 0.88 mA that a 0.44 um Metal1 rail at 1 mA/um
brings in from both sides. The pads are now 1.11 um wide::

    VDD via:via1_2_2200_440_1_3_410_410 4225.245 1027.94  4226.355 1028.38

The partition's branch of the script is untouched; its power-grid stage run
again with the new script gave the same DEF as its run seventh-pass
database, and its stamp was rewritten on that ground. The stage's thinning of
the stacks in the channels now removes 704 vias and pads (1,056 before),
since a three-cut stack has no separate Metal5 pad.

Run A: run N2's global route, routed in detail again
----------------------------------------------------

Run A (the tree of commit d9d72aa on ``main``, ``make NUM_THREADS=7
ABSTRACT_SOURCE=10_finish build/flow/bangor_bae/8_detail_route.odb`` in run
N2's flow folder, from 11:41 UTC) took run N2's global-route database. The
top's stamps from synthesis to global route were rewritten with the new
settings' sum, since only the detailed route and the trunk read the changed
settings and the trunk's route ended after its second iteration. Its
iterations gave run N2's counts exactly up to iteration 9, and then::

    iteration   0       1      2      3    4    5    6    7    8    9    10   11   12
    violations  35,404  6,971  5,351  641  433  205  158  130  116  111  75   47   46

Iterations 11 and 12 are the router's "guides tiles" passes, which a
lower end iteration brings forward. The 46 left (Metal2 31, Metal5 8,
Metal4 5, Metal3 2) are the cluster at x 4,180 to 4,230 um, y 805 to 831
um, and a few Metal5 shorts over ``bank1`` and ``u_channel0``; the cluster
at y 1,028 um cleared. The antenna check then found 30 nets (32 pins); the
one antenna round inserted 51 diodes and routed again (1,168, 166, 136, 92,
92, 50, 50 and 46 for iterations 0 to 7, 46 up to iteration 12), and the
stage ended at 16:13 UTC with 46 router violations: 3 h 13 min for the
first route and 1 h 19 min for the antenna round at 7 threads.

Timing with extracted parasitics (stage report and clock report, both
corners loaded)::

    8_detail_route: slow corner wns -1.886 ns, tns -385.948 ns, worst hold -3.511 ns
    slow clk: 5925 sinks, insertion 4.693 ns, skew 2.532 ns
    fast clk: 5925 sinks, insertion 2.230 ns, skew 1.289 ns

against, at global route, wns +0.641 ns, insertion 3.094 ns and skew 1.694
ns. Two causes show in the worst paths:

- The ``clk`` port's net, from the pin to the east region's root buffer
  and to the trunk's head buffer, spans 1,392 um and is routed as an
  ordinary net (1,389 um, not detoured). At global route its load read
  0.035 pF, about its pins alone; extracted it reads 0.214 pF, and the
  port's driver (``sg13g2_buf_2``, from the constraints) then takes 0.540 ns
  against 0.086 ns, with 0.683 ns of slew into the root buffers. The east
  root's delay chain then drives 0.090 pF against 0.035 pF (1.016 ns against
  0.758 ns). The clock thus reaches the east region's registers about 1.6 ns
  later than at global route, and unevenly. The net is long because the
  east root buffer ``clkroot_east``, which ``flow/top_clock.tcl`` creates 20
  um west of the pin, stands at x 4,059 um, y 669 um in the clock-tree
  stage's database already (the trunk's head stays at the pin). A scratch
  copy of the clock-tree stage on run N2's placed database, printing the
  buffer's place, showed that ``clock_tree_synthesis`` moves it: at
  (4,759.74, 1,299.86) um when created, at (4,059.39, 674.48) um after the
  tree builder, which thus puts the root net's driver at the root of its
  H-tree. Why the global-route stage reads the port's net without its wire
  was not traced (the trunk stage's SPEF, which that stage reads back, holds
  only the five trunk nets).
- The worst setup path (``u_loop_compare.g_lane[3].receive_select[7]`` to
  ``offset_product[18]``, slack -1.886 ns) takes 9.24 ns from clock to data
  in 24 stages, more than the clock period. The wire capacitance of its 24
  nets rose by 20% from the global-route estimate to the extraction (0.452
  to 0.543 pF, up to 2.04 times on one net; scratch ``report_net`` in two
  sessions).

Run A: ECO
----------

The ECO stage (``make ... build/flow/bangor_bae/10_finish.gds`` from a
waiting script) started at 16:14 UTC. Its repair pass read the 46 markers:
25 nets to route again, 22 cells padded, 5 via stacks kept free, and the
legalization moved cells by 2,515 um in all. Then ``repair_design`` (530
slew, 22 fanout and 22 capacitance misses: 258 cells resized, 244 buffers),
the setup repair (1,508 failing endpoints: 541 cells resized, pins swapped
on 510), 46 buffers upsized on clock-gate enable paths and the hold repair
(682 endpoints, 104 hold buffers); the legalization after them moved cells
by 57,980 um in all, 704 um at most. 6,517 instances were added, moved or
resized and the wires of 10,972 nets, and of 1,542 more with extended ends,
were destroyed for the route again. The stage was still running when this
record was written.

Run B: narrower via stacks
--------------------------

Run B (commit e253d17 on branch ``stack-cuts``, ``make NUM_THREADS=8
ABSTRACT_SOURCE=10_finish build/flow/bangor_bae/7_global_route.odb`` in a new
flow folder with copies of the partition's folder and of run N2's synthesis
and floorplan, their stamps rewritten for the new settings) ran the top from
its power grid. Global placement gave run N2's log line for line (the placer
does not read the supply wires), and the place, clock-tree and trunk stages
gave run N2's stage figures (+0.065, -0.093 and +0.917 ns). Global route::

    Total          2309907        840651           36.39%             0 /  0 /  0
    7_global_route: slow corner wns 0.748 ns, tns 0.000 ns, worst hold -2.319 ns

(run N2: 37.18%, +0.641 ns); ``repair_design`` resized 333 cells and
inserted 327 buffers, antenna repair inserted 448 diodes and 14 jumpers.
The waiting script that was to route it in detail stopped on the partition's
GDS (see below), so its detailed route started by hand at 14:55 UTC, at 8
threads::

    iteration   0       1      2      3      4    5    6    7    8    9    10   11   12
    run B       36,036  7,731  6,587  1,079  387  281  266  213  206  114  49   46   44
    run A       35,404  6,971  5,351  641    433  205  158  130  116  111  75   47   46

After its iteration 8, 44 of its 206 markers were Metal2 in the east
region, 33 of them in the same cluster near x 4,200 um, y 800 um, and 126
Metal5 shorts, 89 of them over ``bank1``. The narrower stacks did not clear
the cluster and end with about the same count, so the change stays on its
branch and is not part of ``main``. Its antenna round (2,197, 246, 259, 109,
107, 86, 83, 82, 82 and 75 over iterations 0 to 9) was stopped at 16:37 UTC
in its iteration 10, to free its threads for run C.

Run C: the group roots put back (started)
-----------------------------------------

Commit a0b17a3 (branch ``clock-root``) puts each group root of the top's
clock back where ``flow/top_clock.tcl`` created it, after the tree builder.
Run C (``make NUM_THREADS=8 ABSTRACT_SOURCE=10_finish
build/flow/bangor_bae/7_global_route.odb`` in a new flow folder with copies
of run N2's partition, synthesis and placed databases) started at 16:38
UTC from the clock-tree stage. Its log shows that the tree builder had moved
the strip roots too::

    top_clock: clkroot_strip3 moved back from (2525.52, 98.28) to (2526.00, 1299.86) um
    top_clock: clkroot_strip2 moved back from (1699.16, 118.81) to (1695.60, 1299.86) um
    top_clock: clkroot_strip0 moved back from (37.68, 892.08) to (34.80, 1299.86) um
    top_clock: clkroot_east moved back from (4059.39, 674.48) to (4759.74, 1299.86) um

so that in runs N2 and A the trunk's nets carried the strips' runs down the
channels (``clktrunk_1_net`` and ``clktrunk_2_net`` routed about 1,210 um on
Metal2 in the trunk stage). Put back, those runs hang on the strip roots'
nets, which the ordinary router routes. Its clock-tree stage ended at 16:51
UTC (stage report and clock report, both corners loaded, estimated
parasitics)::

    6_cts: slow corner wns -0.081 ns, tns -0.193 ns, worst hold -1.967 ns
    slow clk: 5925 sinks, insertion 2.963 ns, skew 1.840 ns
    fast clk: 5925 sinks, insertion 1.853 ns, skew 1.175 ns

against run N2's -0.093 ns, -2.242 ns, 3.800 ns and 2.057 ns at the same
stage. Its trunk stage (``6_trunk.lengths.rpt``) then routed
``clktrunk_0_net`` to ``clktrunk_2_net`` in 835, 851 and 850 um, almost all
on Metal5, against 1,238, 2,049 and 2,056 um in run N2; its stage figures
(+0.917 ns, hold -1.406 ns) equal run N2's. Its global-route stage was
running at landing; it is for the next record.

GDS stream-out
--------------

Streaming the partition again stopped with "Duplicate MACRO name:
bae_channel": by default the LEF/DEF reader also reads every LEF in the
DEF's folder, where ``make handoff`` had written the partition's hand-off
LEF, which defines ``bae_channel`` itself as a macro. ``flow/stream_gds.py``
now reads only the LEFs that it is given (commit 8e3dee4). Streamed so, the
partition's DEF of run seventh-pass gives a layout equal to its signed-off
GDS (``klayout.db.LayoutDiff``; the files differ only in their dates).

What was not run
----------------

Run A's ECO, finish and GDS had not ended at landing, run B's detailed
route was stopped in its antenna round and run C had passed only its
clock-tree and trunk stages; no ``signoff run``, flat check or
``make signoff`` ran on the top, and the partition was not rebuilt. No RTL,
testbench or constraint changed, so no bench ran. The two timing causes
above are read from the stage reports and from scratch queries of a few
nets; no fix for them ran. Run A's picture is
``twelfth-pass/top_detail_route_A.png``.
