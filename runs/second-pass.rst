Second pass
===========

This run takes both levels from the RTL of commit 05b0354, which is the RTL
freeze, through the flow of this session. The partition was routed to GDS and
signed off whole. The top was synthesized, placed and given its clock tree,
and the cause of its routing failure was found. The flow ran in
``/var/cache/bangor-bae/run3/flow`` on 8 threads, with the partition's timing
ECO redone on 4 threads in a copy of that folder.

RTL changes
-----------

Two RTL changes came from reports of the first pass:

* Every clock gate holds its gate open while the core reset is low (ten gates
  in the partition, three at the top). Registers behind a gate that stayed
  closed through reset got no reset edge in Verilator when ``rst_n`` was low
  from time 0, which failed 16 of 20 gate-level runs. The partition's
  ``gatesim`` now passes.
* ``loop_compare`` computes its bound compares, clamp tests and table reads in
  parallel with the adds (a one-hot beam select, compressed rows and a sign
  per bound). The change is proven equivalent to the previous RTL
  (``make equiv-rtl EQUIV_MODULES=loop_compare``, 10,479 points, 89 s) and
  took the worst ``loop_compare`` path in synthesis from 6.73 to 5.28 ns.

Synthesis
---------

==============  ===========  ==========  ===========  ========
Level           Logic cells  Flip-flops  Clock gates  Buffers
==============  ===========  ==========  ===========  ========
``bae_channel`` 21,074       2,821       62           1,719
``bangor_bae``  40,262       6,006       133          2,143
==============  ===========  ==========  ===========  ========

The block holds 4 x 21,074 + 40,262 = 124,558 logic cells against the
estimate of 78,000. The open gates add 323 cells to each partition.

Partition
---------

The partition's placed and routed timing with the flow's own extraction, and
the sign-off figures:

=================================  ========  ========  =========
Stage, slow corner                 WNS (ns)  TNS (ns)  Hold (ns)
=================================  ========  ========  =========
Placement                          +0.123    0.000     -0.037
Clock tree                         +0.062    0.000     +0.015
Global route                       -0.031    -0.067    +0.051
Timing ECO (flow's extraction)     +0.466    0.000     +0.039
=================================  ========  ========  =========

The first ``signoff run`` of the routed partition (before the second ECO)
failed one endpoint: the reset path from ``rst_n`` into the dwell history
clock gate missed setup by 0.042 ns. The flow had read the same path with
0.52 ns to spare, since its extraction is lighter than sign-off's and
``repair_timing`` leaves clock-gating checks alone. The ECO now upsizes the
small buffers on every gate enable path with less than 0.6 ns of slack (11
buffers). The antenna and fanout failures of the first pass are gone: the
clock fanout split held every clock driver to 8, and four rounds of antenna
repair cleared the two port nets.

The whole ``signoff run`` of the routed partition, in both modes at the three
corners, ends in SIGNOFF PASS: 28 checks pass, and frozen, rebuilt, levels,
goals, faults and record have nothing to judge. A run before it failed only
on the pending rows of the first pass, which no longer matched a failure.

==============================  ==============================
Partition sign-off              Figure
==============================  ==============================
Setup, slow corner, ``func``    +0.415 ns
Hold, fast corner               +0.037 ns
Clock latency and skew          1.777 ns, 0.276 ns
Port skew, ``func``, slow       0.168 ns
IR drop, VDD and VSS            0.069%, 0.058%
Power, ``workload``, typical    23.16 mW
DRC, LVS, antenna               0, clean, 0 nets
Utilization, routed             64.6%
Coverage, lines and branches    100%, 100%
Mutants, all and control        93.3%, 95.0%
==============================  ==============================

Flow faults found
-----------------

* ``repair_timing -setup`` takes its margin as ``-slack_margin``. The flow had
  passed ``-setup_margin``, which applies only to hold repair, so no setup
  margin had been held at any stage.
* GNU make remade grouped targets (``&:``) whenever the stamp's recipe ran,
  changed or not. This also explains the stage-8 outputs deleted after failed
  recipes in the first pass. The outputs now hang on the database with an empty
  recipe.
* OpenSTA keeps a generated clock's source latency from before a netlist edit,
  so delay cells ahead of the AXI clock gate showed no effect and the first
  try added 40 of them. The constraints are now read again at each step.
* An OpenROAD script that is edited while it runs can fail at its end. The
  partition's second ECO wrote its database and reports and then stopped with
  an error, so its finishing stage was run on its own.

Top placement
-------------

The placed top, with the partition's abstract from the routed partition:

=======================================  ========  ========  =========
Top, slow corner, ideal clock            WNS (ns)  TNS (ns)  Hold (ns)
=======================================  ========  ========  =========
First pass (17e23a1)                     -1.619    -825.3    -0.423
Second repair after legalizing, 694c27a  -1.090    -286.2    -0.413
Frozen RTL, 0.5 ns transition limit      -0.549    -1.930    -0.399
=======================================  ========  ========  =========

The worst path is the offset stage of ``loop_compare`` lane 3, 8.30 ns of
arrival against 7.75 ns required. It runs from ``receive_select[0]`` through
the table read and the three-row offset sum, with four wire buffers on the long
nets between the lane's receive and offset registers.

Legalizing had left 1.8 ns transitions on long top wires, since Liberty's
limits allow them; sign-off's limit at the slow corner is 0.595 ns. The flow
now repairs to 0.5 ns, which also brought the TNS down.

Top routing: the cause of the stall
-----------------------------------

The first pass's global route of the top ran for over 40 minutes without
result. With the router verbose and allowed to finish congested, the top
showed 130,076 gcells of overflow after two iterations, 84,000 of them on
Metal5 over the partitions, and half the crossing nets were routed through
the partitions' bodies. The global router merges a block's obstructions on a
layer into one rectangle and pushes an upper layer's rectangle onto the layers
below. The partition's abstract had a TopMetal1 obstruction over its whole
area and its SRAM straps in the bands as Metal5 obstructions, so the bands
were closed to the top.

The abstract now writes the band straps as supply pin shapes and no TopMetal1
obstruction (TopMetal1 carries only the partition's supply pins). The same
global placement then routed as follows:

====================================================  ===============  ============
Global route of the top's global placement            Metal5 overflow  All layers
====================================================  ===============  ============
First abstract, 2 iterations                          83,936           130,076
Straps as pins, no TopMetal1 obstruction, 2           21,351           23,284
Same, 50 iterations                                   27,194           37,812
Same, no Metal5 or TopMetal1 adjustment, 10           5,665            6,422
====================================================  ===============  ============

The bands are about 85% full by the bus plan, and Metal5 is the only layer on
which the top crosses a partition, so the top's routing now keeps no Metal5 or
TopMetal1 in reserve. Channel rows at the band heights only were tried and
dropped: legalizing left 16 repair buffers unplaced even with 1,000 um of
allowed movement.

Top clock tree
--------------

The top's own trunk and the matching of its register groups to the
partitions' flops ran as in the first pass. The AXI clock gate's registers are
now matched on their own, from 3.023 to 3.387 ns at the slow corner, against
3.380 ns for the partitions' flops. After the tree and its repairs:

==============================================  ============================
Top after the clock tree, slow corner           Figure
==============================================  ============================
Insertion, all 5,925 top sinks                  4.950 ns
Skew, platform wire model                       2.537 ns
AXI clock insertion and skew                    3.734 ns, 0.086 ns
Partition clock pins, platform wire model       2.412 to 3.474 ns
WNS, TNS                                        -1.509 ns, -78.756 ns
Worst hold                                      -2.116 ns (RSZ-0064)
==============================================  ============================

The trunk is matched with Metal5 wires, the only layer that crosses a
partition, while the stage's report uses the platform's wire model, which is
why the partition pins read 1.06 ns apart here. The global-route stage matches
the trunk again with the routes' parasitics. Hold repair found 681
endpoints after the tree and stopped (RSZ-0064) with the worst at about
-2.1 ns, a scan path into an AXI register (``request_data[4]``).
