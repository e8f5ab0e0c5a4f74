Run fourteenth-pass: the reset-crossing change, and both levels rebuilt from it
===============================================================================

This pass changed the top's RTL so that the AXI slave and the core see each
other's reset only through synchronizers (commit a416e7e), and rebuilt both
levels from committed files on a new machine, whose build folder started
empty. The partition's RTL did not change. Every figure below is from this
pass. Both levels ran the flow scripts of commit f464b2c, the top on the RTL
of commit a416e7e.

The reset-domain crossings
--------------------------

Both resets assert asynchronously, and before the change each domain read
the other's reset, or registers that the other reset clears, as plain data.
Zero-delay simulation clears every register at once and cannot show the
result, so ``tb/reset_skew_tb.sv`` models the skew: at a reset's assertion,
part of the registers that read across the crossing see it one clock edge
later, and capture what they would have captured with the reset inactive.
On the RTL before the change (``bench-reset-skew-fails``, which reverses
``tb/reset_skew/mend.patch`` on a copy), every scenario failed::

    reset_skew: FAIL 1a: write to 1800 cut by the core reset not answered within 32 aclk cycles
    reset_skew: FAIL 1b: write to 1800 cut by the core reset answered 00
    reset_skew: FAIL 1c: write to 1800 accepted in cycle 274, during the core reset, never answered
    reset_skew: FAIL 1d: read of ID answered OKAY with bae00000
    reset_skew: FAIL 2a: ToD jumped in cycle 498 to 0000085500000000...
    reset_skew: FAIL 2b: read of ID after the AXI reset: read of 0000 not answered within 32 aclk cycles

On the changed RTL every late register's forced value equals what the RTL
captures, and the run ends ``BENCH PASS`` (670 cycles). The change and what
follows from it for the ports (a handshake at the first four ``aclk`` edges
after ``rst_n`` asserts ends with SLVERR, the response comes three cycles
later, the minimum reset lengths are 2 and 4 cycles) are in the
specification and the interface.

===========================================  ===============================
Check                                        Result
===========================================  ===============================
Sign-off bench, top (14 runs)                pass
Coverage, top                                lines 100%, branches 99.8%
Mutants, top                                 all 26 of 30 (86.7%), control
                                             19 of 20 (95.0%)
``make fourstate`` at 2 and 4 cycles         pass (``fourstate-fails`` fails)
``make bench-lost-resets``                   pass, six registers
``make equiv-reset-mend``                    pass: slave 1 s, register file
                                             422 s, top connections
``make equiv-scan-join``                     pass
``.ci/run`` from a clone of 90089cc          pass in 935 s (8 threads, the
                                             machine shared with the top's
                                             flow at 10)
===========================================  ===============================

The mutant draw at the new RTL keeps four survivors, each a lost reset: the
input stations' skid count, beam 4's discard counter, ``consume_mu`` and
``consume_beam``. The last is new in this draw, and ``bench-lost-resets``
now covers it. The skew bench checks one assertion point per scenario, not a
sweep. The register file's proof assumes a reset of at least two ``clk``
edges, and leaves the response data out while ``response_ready`` is low.

The partition
-------------

The partition ran from synthesis to GDS in 26 minutes at 8 threads, with
setup +0.547 ns and hold +0.023 ns at the flow's finish. Its sign-off run
failed on one antenna net, where run seventh-pass's partition passed::

    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: corr_rate[9] on Metal2 at hold8373/A (ratio 215.39, at most 200.00)

The ECO stage, never run on the partition in its present form before, had
put a hold buffer on that input 114 um from its pin. Its four antenna rounds
each added a diode that legalization placed 40 to 90 um from the gate, and
the router rebuilt the net the same way each time. The router keeps the
wires of a net that it has routed, so a jumper that the repair puts into the
net's guide is never built: commit f464b2c destroys the repaired nets' wires
after each repair. On a copy of the ECO's database one round then cleared
the net, but in the rebuilt partition (from the clock tree on, 29 minutes)
the ECO's rounds again left the same net at 215.39. A trial that put a cell
beside each failing gate and legalized moved 26,057 cells of the routed
database (120 um at most) and broke the routing (DRT-0206). The partition's
sign-off with ``--record`` reads setup +0.389 ns, hold +0.046 ns and
23.15 mW, 28 checks passed and antenna failed; the row is in
``signoff/pending``.

The top
-------

The top ran from the changed RTL through make at 10 threads: synthesis
40,354 logic cells, global placement 38 minutes, then placement, the clock
tree and the trunk, and the global-route stage in 74 minutes::

    stage           WNS (ns)   TNS (ns)   hold (ns)
    4_global_place  -2.402     -202.688   -0.343
    5_place         -0.374       -2.201   -0.444
    6_cts           -1.226      -12.833   -1.963
    7_global_route  -2.070      -80.690   -1.638

    slow clk: 5930 sinks, insertion 3.915 ns, skew 1.917 ns, SRAM lead over the flops' mean 0.312 ns
    global route: 0 overflow, 37.87% usage (Metal2 56.81%, Metal3 54.17%)

.. image:: fourteenth-pass/top_global_route.png
   :alt: The top after global route, run fourteenth-pass

The setup repair at global route went from -2.015 to -1.109 ns in its own
view, and the stage's report read -2.070 ns, the gap of review rows 51 to 53
again. The worst paths are those of run thirteenth-pass, the loop
comparator's lanes from ``receive_select`` and ``period_table`` into
``offset_product``.

The change adds one new timing miss. The slave's power-up reset,
``aclk_rst_n | core_rst_n``, carries the core's release register to the
reset pins of ``hold_first`` and ``hold_second`` on ``aclk``. After the hold
repair put about 4 ns of delay cells on it, that path misses recovery by
0.208 ns and removal by 0.092 ns (fast corner). It can do no harm: the core
reset releases those registers only while ``aclk_rst_n`` is low, and then
their D input and their state are both 0. A false path with a bench
assertion of that condition is the fix; it is not in this run.

Detailed routing took 2 hours 12 minutes at 10 threads. The first pass left
44,816 violations and the seventeenth 25. The antenna round found 88 nets,
and its second route ended at 25 violations again (24 shorts and one
spacing) with 5 antenna nets left. With extracted parasitics::

    8_detail_route: slow corner wns -2.695 ns, tns -85.702 ns, worst hold -1.521 ns

The ECO stage's setup repair went from -2.062 to -1.086 ns in its own view,
and its hold repair took 314 endpoints from -1.521 to -0.755 ns. It changed
9,110 instances and destroyed the wires of 15,396 nets, and its route ended
with no violations. The antenna round then found 84 nets, and the repair
stopped on its own legalization::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [ERROR DPL-0036] Detailed placement failed.
    Error: eco.tcl, 304 DPL-0036

The repair legalizes its diodes within the placer's default reach of 500
sites and 100 rows, and three diodes beside the decap found no site there.
The stage wrote no database. Commit 27b86e5 catches that error in the round,
releases the cells that the repair left firm, and legalizes the new diodes
alone with the level's reach.

What was not run
----------------

- The top's ECO did not finish, so its finish, GDS, ``signoff run`` and the
  flat checks did not run on this pass's top. The last whole sign-off run of
  the top is still that of run third-pass.
- No timing exception covered the slave's power-up reset path in this run.
- The partition's antenna net stays open (``signoff/pending``).
