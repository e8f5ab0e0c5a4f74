Run seventeenth-pass: the partition from an empty build folder to sign-off, and the top on it
=============================================================================================

This pass ran the flow from an empty build folder on a new machine: the
partition from synthesis to GDS at 8 threads, its views from the routed
database one corner a session, its whole ``signoff run``, and the top from
synthesis at 12 threads on those views. The flow is that of commit 80feac2,
whose ECO stage measures the wires of its detour report by decoding their
paths; the RTL is that of commit c1975b4 and the bench that of commit
dc77294. The top was stopped in its detailed route, since its global route
read setup -4.157 ns; its section gives the stages that it finished.

.. image:: seventeenth-pass/partition_final.png
   :width: 45%
   :alt: The routed partition bae_channel after the finish stage, its two FIFO SRAMs at the north and south edges

The partition, stage by stage
-----------------------------

Slow corner figures are the flow's, with 5% derates and 250 ps setup
uncertainty; from the clock tree on, the clock is propagated::

    synthesis        21,074 logic cells, 2,821 flops, 62 clock gates
    4_global_place:  slow corner wns -0.239 ns, tns -14.455 ns, worst hold -0.061 ns
    5_place:         slow corner wns 0.173 ns, tns 0.000 ns, worst hold -0.078 ns
    6_cts:           slow corner wns 0.106 ns, tns 0.000 ns, worst hold 0.042 ns
    7_global_route:  slow corner wns -0.044 ns, tns -0.044 ns, worst hold -0.013 ns
    8_detail_route:  0 router violations
    8_detail_route:  slow corner wns 0.540 ns, tns 0.000 ns, worst hold -0.096 ns
    9_eco:           slow corner wns 0.567 ns, tns 0.000 ns, worst hold 0.028 ns
    10_finish:       slow corner wns 0.567 ns, tns 0.000 ns, worst hold 0.028 ns

The ECO upsized one buffer on a clock-gate enable path, held 25,975 cells in
its legalization and gave ``corr_rate[9]``'s hold buffer ``hold8373`` a
``sg13g2_buf_1`` in place of its delay cell for its antenna ratio. It touched
52 instances, destroyed the wires of 4 nets and of 939 nets with extended
ends, and routed them again with 0 violations after two antenna rounds
(17, then 3 violations found). Its detour report, the step that had stopped
the stage before commit 80feac2, ran::

    eco: hold8373 on corr_rate[9] swapped from sg13g2_dlygate4sd3_1 to sg13g2_buf_1 for its antenna ratio
    9_eco: 0 router violations
    9_eco: 0 of 943 nets routed again run more than twice their pins' half perimeter and over 200 um beyond it

The clock after the ECO: slow insertion 1.956 ns, skew 0.302 ns; fast
insertion 0.828 ns, skew 0.118 ns, over 2,829 sinks.

The partition's sign-off
------------------------

``signoff run signoff/bae_channel.toml -j 3 --record`` ran twice on this
finish. The first run, in 34 minutes, ended ``SIGNOFF FAIL`` with 28 checks
passed: its antenna check found 0 nets over their ratio, and failed only
because ``signoff/pending`` still listed the antenna row for ``corr_rate[9]``
(runs fourteenth-pass and sixteenth-pass) with nothing failing under it. The
row was removed, and the second run ended::

    PASS  antenna      1 of 1 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bae_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.405 ns (``read_beam[0]`` to ``reg_rdata[10]``), hold
+0.050 ns, port skew 0.177 ns at the slow corner, IR drop 0.084% on VSS and
0.070% on VDD, power 23.15 mW on the workload run, line and branch coverage
100% and 100% (98.7% of branches by the partition's own bench alone), and
mutants 93.3% of all (28 of 30) and 95% of control (19 of 20). Its two
survivors are the lost resets of ``y_5`` and ``rate_window`` that the README
lists. Both runs wrote their figures into ``runs/signoff.csv``; the second
run's stand there.

The top on this partition
-------------------------

The top was synthesized again (40,434 logic cells, 6,017 flops, the same
count as run fifteenth-pass, from the same RTL) and built by ``make`` at 12
threads on the views above::

    4_global_place:  slow corner wns -3.038 ns, tns -580.281 ns, worst hold -0.249 ns
    5_place:         slow corner wns -1.683 ns, tns -21.813 ns, worst hold -0.440 ns
    6_cts:           slow corner wns -1.996 ns, tns -42.401 ns, worst hold -2.479 ns
    6_trunk:         slow corner wns -1.996 ns, tns -44.255 ns, worst hold -2.480 ns
    7_global_route:  slow corner wns -4.157 ns, tns -150.855 ns, worst hold -1.672 ns
    7_global_route:  overflow 0, 37.72% usage, 7,649,704 um over 61,824 nets

.. image:: seventeenth-pass/top_global_route.png
   :width: 100%
   :alt: The top after global route, its four partitions west and the plan SRAMs in the east region

Placement reads 0.79 ns worse than run fifteenth-pass's -0.893 ns on the
same top netlist. The top's scripts up to placement did not change between
the two (its settings gained only the ECO's layer adjustment), so the
difference comes from the partition's new views; their paths at the ports
were not compared with those of run fourteenth-pass in this pass.

At global route the worst ``clk`` path runs from ``active_bank`` to
``epoch[2]`` and arrives at 15.0 ns. After the bank select's mux, xnor and
o21ai it passes 32 ``sg13g2_buf_1`` cells named ``rebuffer713..``, one after
another, which lie within 130 x 155 um round ``active_bank`` (x 3,890 to
4,020 um, y 869 to 1,024 um) and take 8.4 ns, from 5.72 to 14.13 ns. None of these cells is
in the placement's or the clock tree's timing report, so the global-route
stage's repairs put them in; the stage holds 2,291 cells named
``rebuffer`` in all. Why the repair chained them was not found in this pass.
Run fifteenth-pass's global route read -0.975 ns. The clock at global route:
slow insertion 3.749 ns, skew 1.921 ns over 5,930 sinks.

With timing 4 ns from met, the run was stopped in its detailed route, which
had started; no detailed route, ECO, finish, GDS or top sign-off of this pass
exists.

Tests of this pass
------------------

* ``make test-detours`` runs the detour report's procedures on a database of
  the test's own (``tests/detours.tcl``) and ``test-detours-fails`` runs it
  with the wire length taken from ``dbWire getLength`` again, which must fail;
  both passed as expected, and ``make ci`` runs them.
* ``make bench-underrun-read`` ran the ``counters`` run on the RTL (BENCH
  PASS), and ``bench-underrun-read-fails`` on a copy whose underrun read adds
  another beam's arriving count, where the run's own check and the model
  failed on every read of beam 5 (first at cycle 8,370).
* ``.ci/run`` from a clone of commit dc77294 with an empty ``HOME`` passed
  in 15 minutes 49 seconds, beside the flow runs of this pass.
