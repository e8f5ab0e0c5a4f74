First full pass
===============

This run takes the partition from its placed database through the clock tree,
routing, a timing ECO and GDS, runs ``signoff`` whole on it, places the top
with its reset and adder fixes, and builds the top's clock tree. It decided the top's synthesis script and
showed what closure still needs. The partition RTL is that of commit 845eb63
(unchanged since), the top RTL that of commit 17e23a1, and the flow that of
commit 229d44f.

Synthesis
---------

The flow's ABC script (``dch``, ``map -B 0.9``, then buffering and sizing with
wire-load models) suits the partition, whose NCO adders it keeps shallow. At
the top it selected the largest wire-load model, buffered every wide table
fan-out and duplicated logic. Yosys's own script gave fewer cells, but its area
restructuring turned the ToD and loop adders into carry chains. The top now
uses ``flow/abc_top.script``, area mapping under a 6 ns target. The output
load in the ABC constraints was not the cause: 6 fF and 6 pF gave the same
netlist.

=============================  ===========  ========  ====================
Top, ABC script                Logic cells  Buffers   ABC critical path
=============================  ===========  ========  ====================
Flow's script                  47,454       49,806    (wire-load model)
Flow's script, no wire loads   47,095       2,132     4.27 ns
Yosys's own, ``-D 8333``       37,391       2,131     10.11 ns
``abc_top.script``             39,128       2,176     5.90 ns
=============================  ===========  ========  ====================

With the RTL of commit 17e23a1 the top has 39,230 logic cells (5,974 flip-flops,
133 clock gates), which passes the size check's 42,000 (``signoff --only
size``). The partition has 20,751 at ``INTERP_ORDER`` 2 with the flow's script.
The block holds 4 x 20,751 + 39,230 = 122,234 logic cells against the estimate
of 78,000.

Top placement
-------------

Three changes took the worst top paths away:

* Reset release registers, one per region (east region, each input station,
  each output station, each partition), 13 flip-flops kept apart. The
  recovery group went from -2.70 ns to +1.78 ns. The core now leaves reset on
  the third ``clk`` edge after ``rst_n`` rises.
* Parallel-prefix carries in the ToD, DPLL, dwell sequencer and plan adders,
  each proven equivalent to the previous RTL (``make equiv-rtl``). Without
  them the ToD count path read -10.57 ns at global placement.
* Fences released before legalization. Kept, they had moved 471 east-edge
  cells by over 100 um and the result fell from -1.55 to -7.09 ns.

=============================  ==============  ==========  ==========
Top, slow corner, ideal clock  WNS (ns)        TNS (ns)    Hold (ns)
=============================  ==============  ==========  ==========
Global placement               -4.592          -1659.5     -0.375
Detailed placement             -1.619          -825.3      -0.423
=============================  ==============  ==========  ==========

The die is 5,719.68 x 1,164.24 um with 60 um channels, the east region 63.5%
utilized after repair (ceiling 65%), and the floorplan check passes 29 of 29.
``signoff --early`` passes lock, exceptions, constrained and sdc on the placed
top. The remaining 970 failing endpoints are in ``loop_compare``::

   g_lane[1].gain_carry_bits[14] -> corr_rate[25]       -1.619
   g_lane[1].receive_beam[0]     -> offset_product[15]  -1.553
   g_lane[1].offset_period[0]    -> error_table[211]    -1.444

The first is the 39-bit gain sum, both limit compares and the select, then a
long wire to partition 1's pins. The second is the 8:1 beam multiplexer on
the period table feeding the 8 x 20 residue product. The third is the six
bound compares and the priority select of the error wrap.

A rework of ``loop_compare``'s stages was tried on the same placement. It
computes the difference in one carry-save tree in cycle 2 and moves the bound
and limit compares onto precomputed values, with the ports and
``LOOP_LATENCY`` unchanged. TNS fell to -71.7 ns, but WNS went to -2.245 ns
on the new cycle-2 sum of lane 2, of which about 1.6 ns is a chain of 15
``rebuffer`` cells from repair. A random co-simulation of 400,000 cycles
against the committed unit found no difference, but the formal proof did not
finish in 20 minutes. The rework is not committed. Moving the stamp minus
start subtraction into cycle 1, which has 4.1 ns to spare, is the next step.

Partition back end
------------------

==============  ==============  ==========  ========  ================  =========
Stage           WNS / TNS (ns)  Hold (ns)   Router    Clock (slow)      Run time
==============  ==============  ==========  ========  ================  =========
Clock tree      +0.069 / 0      +0.029                1.971 ns, 0.239   4 min
Global route    -0.174 / -1.31  +0.045      overflow 0                  7 min
Detailed route  +0.415 / 0      -0.092      0                           23 min
ECO             +0.391 / 0      +0.040      0                           16 min
Finish          +0.391 / 0      +0.040                1.865 ns, 0.301
==============  ==============  ==========  ========  ================  =========

Figures are the flow's own, at the slow corner with the kit's extraction rules
(insertion, then skew). The ECO added 15 hold buffers. The clock tree misses
the plan's partition share of 1.6 ns insertion by 0.27 ns and meets 0.3 ns skew
only just, and the SRAM clock pins arrive 0.023 ns after the flip-flops' mean
instead of leading them. Two nets keep an antenna violation after two repair
rounds.

.. image:: first-pass/bae_channel_route.png
   :width: 400

Partition sign-off
------------------

``signoff run signoff/bae_channel.toml`` ran whole on the routed partition,
in both modes and at the three corners. It passed 25 checks and failed three,
which stand in ``signoff/pending``:

================  =======  ====================================================
Check             Result   Figure
================  =======  ====================================================
slack             pass     setup +0.418 ns (slow, func), hold +0.040 ns (fast)
lvs, drc          pass     0 DRC violations, density not checked
routing           pass     0 router violations, 1,110,067 um of wire
ir                pass     0.07% static drop, ideal supplies at the TopMetal1 pins
power             pass     22.9 mW in the workload run, 8.4 mW of it clock
clocks            pass     insertion 1.780 ns, skew 0.308 ns, slew 81 ps (slow)
coverage          pass     100% lines, 100% branches
mutants           pass     90% of all, 95% of control
equiv, rtl        pass     with the scan ports inserted at layout
gatesim           fail     16 of 20 runs fail from random starts 2 and 3
antenna           fail     tod_time[28] 327.4, tod_time[29] 229.8 against 200
electrical        fail     a history clock buffer drives 32 pins (limit 8),
                           scan_out[3:0] unbuffered
================  =======  ====================================================

The first whole run also failed structure, equiv and rtl, because the
configuration did not yet list the lockup latches, the partition's unread
input bits (``reg_wdata[31:24]`` and ``tod_time[47:32]``) and the scan ports
inserted at layout. The configuration now lists them, and the second run
passed all three. The scan outputs are now buffered by the flow, and the
history clock's fanout needs a cluster limit on the gated clock nets. The
second run also wrote ``runs/signoff.csv``.

Gate simulation
~~~~~~~~~~~~~~~

The top's bench ran with the partition as its synthesized and as its final
netlist, and the rest as RTL. Seed 1 and the all-ones start pass, and seeds 2
and 3 fail in eight runs, identically on both netlists. The cause is in the
top's RTL. The bench holds ``rst_n`` low from time 0, and the east region's
release register (``core_released`` in ``clock_reset``) may start at 0, so its
output never falls. Verilator runs an ``always_ff @(posedge clk or negedge
rst_n)`` block only on an edge, so a register behind a clock gate that stays
closed during reset never takes its reset value. The ``DELAY_TARGET`` and
``SYMBOL_PERIOD`` rows in ``register_file``, and the ``LOOP_ERROR``,
``D mod Ts`` and dwell start rows in ``loop_compare``, keep their random start.
``DELAY_TARGET`` of beam 0 then reads ``0x00540544`` after reset, and the
first correction of each beam is wrong, which shows in the samples.

In silicon the reset acts on its level, so the logic meets the specification.
The fix is to hold every such row's clock gate open while the core reset is
low (``enable`` becomes ``~rst_n | ...``, in four gate instances at the top).
On copies of the RTL it made all 80 gate runs pass, synthesized and final,
seeds 1 to 3 and all ones. The partition's RTL has the same pattern in ten
places (``channel_registers``, ``dwell_control``, ``event_counter_bank``,
``link_receiver``, ``nco_bank``, ``read_ahead_lane``, ``sram_2p_512x32``,
``stamp_unit``), which the top's gate simulation will meet, since the top
simulates the partition as RTL. Both changes wait for the next build of both
levels, because they would lift the routed partition off its RTL.

Own checks
----------

Every own check was seen to fail on a bad input through its ``-fails``
target. The floorplan check passes 29 of 29 on the routed partition (62.9%
utilization, fill and decap removed). No SDC sets a clock-path transition
limit, so the clock slew check has nothing to judge.

The scan shift simulation on the placed netlists traced chains of 706, 706,
706 and 703 flip-flops in the partition, 2,824, 2,824, 2,824 and 2,812 through
the four partitions, and 1,491, 1,491, 1,491 and 1,488 in the top. Seven
chains shifted exactly. Chain 6 failed because the top's netlist named the net
of the flop ``u_axi_slave.error`` after the port ``s_axi_rresp[1]``, which
its output buffer drives, so the port had two drivers. With that net renamed
all eight chains passed (22.5 minutes). The top's clock tree stage now renames
every such net.

The four-state simulation of the RTL in Icarus found no unknown control
output after reset (6,489 cycles, 129 AXI accesses). It simulates rewritten
copies of three files that Icarus cannot parse (assertions with implication,
void functions with outputs, selects into a variably indexed element), and it
tried one power-up order only.

Bench
-----

Line and branch coverage are 100% at both levels, with the counters run, and
100.0% and 99.5% (top) and 100.0% and 98.7% (partition) from the main bench
alone. Seven of the nine earlier mutant survivors are now caught. Three
mutants cannot change any output under a legal reset and stay as survivors:

* ``input_station.sv:45``, the skid buffer count without reset. The credits
  hold ``fr_ready`` low for the whole reset, so the count drains within two
  edges.
* ``dwell_control.sv:227``, ``consume_mu`` and ``consume_beam`` without reset.
  Each loads a value that is zero from the first edge of a reset, and its
  readers are held in reset.

The counters run, which saturates the three event counters (about 66,000
cycles), is an extra bench, so it counts for coverage and mutants but not at a
release.

The partition's own mutant draw in its sign-off run passed both bars (90% and
95%) and left four survivors that still need a better test:

* ``clock_gate.sv:10``, a FIFO slot gate's test enable stuck at 1, which only
  costs power.
* ``farrow_interpolator.sv:213``, ``y_5`` of component 0 without reset.
* ``nco_bank.sv:57``, bit 10 of the negated rate window stuck at 1.
* ``dwell_control.sv:168``, ``!lane_drop`` stuck at 1 in the lane load.

Top clock tree
--------------

The stock tree builder balanced the top's registers against the partitions'
1.76 ns internal insertion with 1,137 delay buffers, many of them over the
partitions where there are no rows, and legalization failed. The top's clock
stage now builds its own trunk from the ``clk`` pin: one buffer in the strip
east of each partition, one beside each partition's clock pin, and a root for
each group of the top's sinks, below which the tree builder works. Delay cells
then bring the four partition pins together and every group to the partition
flip-flops' arrival. With the partition's routed views (clock pin 0.147 pF,
internal path 1.431 ns at the slow corner) the stage ran in 10 minutes:

==============================  ===================================
Clock tree stage, slow corner   Figure
==============================  ===================================
Setup WNS / TNS                 -2.044 ns / -1305.0 ns
Hold WNS                        -1.807 ns, 859 endpoints
Insertion, all sinks            5.039 ns (limit 5.1 ns)
Partition clock pins            spread 0.96 ns
``aclk`` registers              1.1 ns ahead of the rest
==============================  ===================================

The delay cells were sized with a Metal5 wire model, under which the pins
spread by 0.06 ns; the figures above use the platform's clock wire model. The
stage's re-match after global routing is meant to settle the difference. Hold
repair stopped after one buffer, because every fix costs setup on paths that
already miss. The tree builder does not balance the gated AXI branch, and
adding delay ahead of the AXI clock gate did not move ``aclk``'s latency in
the timer within one session.

The top's first global route was still running after 40 minutes when the
session's time ran out, so the top has no routed database or GDS.

Not run
-------

The top's routing and GDS, its sign-off run, the levels check, flat timing
and the flat clock-tree check, the IR sum of both levels, and TM2.bR on the
final GDS. ``make signoff`` has not run end to end. The scan shift simulation
has not run on sign-off's final netlists.

Weaknesses
----------

* During the partition's runs, make removed the detailed-route database three
  times after a later recipe failed. The cause was not found, so a stage that
  fails should be followed by a check that the earlier checkpoints still exist.
* The four-state testbench repeats about 50 lines of the main testbench's
  clock and reset set-up, and the four-state and scan shift scripts share
  their tool checks.
* The partition's SRAM clock pins arrive 0.023 ns after the flip-flops' mean,
  where the plan has them lead by up to 0.15 ns.
* The partition's views for the top were written from the same final
  database that was signed off, and the top's clock tree is balanced to them.
  The flow's own rule for them (``ABSTRACT_SOURCE=10_finish``) has not yet run
  through make.
