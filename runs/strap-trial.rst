Strap trial
===========

This run tests the first item of what closure needs in the third pass: Metal5
in the crossing bands, which the partition's SRAM supply straps took. The
partition's FIFO SRAMs, which lie under the bands, had a VDD and VSS strap
pair on Metal5 every 30.24 um (every eight rows), 2 um wide: seven pairs over
each SRAM. In this run ``pdn(sram_m5_pitch)`` is 90.72 um (every 24 rows),
which leaves three VSS and two VDD straps over each SRAM; width and offset
are unchanged. Everything else is the flow at commit 386e0ec. The partition
and then the top were built with ``make`` from synthesis in
``/var/cache/bangor-bae/closure-flow`` on 4 threads, the top up to its global
route.

Partition
---------

The partition's logic does not route in the bands, so its result is that of
the second pass: 0 router violations after the ECO stage, and at the slow
corner after extraction WNS +0.445 ns, TNS 0 and worst hold +0.039 ns (the
flow's figures, equal to the second pass's). Its abstract gives the top five
Metal5 supply pins in each band instead of fourteen.

``signoff run signoff/bae_channel.toml`` ran whole on it, from a worktree
outside the project's folder, so that ``lock`` had no lock to compare and was
not applicable. Every other check passed except ``drc`` and ``lvs``, which stopped at once: the make target of the run
stopped at the final database, without the GDS. The GDS was then streamed
with the flow's script and ``signoff run --only drc,lvs`` run on it: both
passed (DRC 3 of 3 items, LVS 10 of 10). So every check passed, though in
two runs rather than one whole run. The static IR drop is unchanged at 0.069% (VDD, worst at a standard
cell, not at the SRAMs) and 0.058% (VSS), against the partition's 2%; the
grid check passed its 7 items.

Top
---

================================================  ==============  ===============
Top, slow corner                                  Third pass      Strap trial
================================================  ==============  ===============
Placed WNS, TNS (Metal4 wire model)               +0.029, 0 ns    +0.063, 0 ns
After the tree: WNS, worst hold                   -0.466, -2.042  -0.242, -1.942
Global route overflow, 50 iterations, all layers  5,914           70
Of it on Metal5                                   5,520           63
Global router's run time                          35 min          12 min
================================================  ==============  ===============

The 70 gcells left (``strap-trial/bangor_bae_congestion_route.png``, drawn by
``scripts/congestion_map.py``) lie at ``u_channel3``'s north-west corner, along
its south band and in a column of the east region beside the plan SRAMs;
none fills a band. The stage's clock match after the router was still
running when this record was written, so this run has no timing at global
route and no detailed route.

Outcome
-------

Thinning the straps in the bands removes the top's band congestion at no cost
to the partition's IR drop or timing. The flow takes the 90.72 um pitch from
this run on; one whole ``signoff run`` of the partition with it is still to
be made before the top's next pass.
