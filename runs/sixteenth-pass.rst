Run sixteenth-pass: ECO trials on the partition and the top of runs fourteenth-pass and fifteenth-pass
======================================================================================================

This pass built nothing from synthesis. It ran the ECO stage again, as
trials, on the detailed routes of the partition of run fourteenth-pass and
of the top of run fifteenth-pass, with the changes of commits 0b24db1,
29ee0f7, df9840d and e800ce6, and ran the partition's ``signoff run`` again.
The machine was replaced before the top's second trial had ended, and its
databases and logs went with it: the figures below are those read while the
runs went on, and the top's second trial has no timing figures.

The partition's sign-off, run fourteenth-pass's database
--------------------------------------------------------

The partition's ``signoff run --record`` ran on the finished partition of
run fourteenth-pass, the one that the top of run fifteenth-pass holds, at 6
jobs in 16 minutes 45 seconds. It ended ``SIGNOFF OPEN`` with 28 checks
passed and the antenna check open on one net, ``corr_rate[9]`` on Metal2 at
``hold8373/A``, ratio 215.39 against 200, as in run fourteenth-pass. Its
report names the RTL of commit c1975b4, so the top's ``levels`` check could
read it; no top sign-off ran after it in this pass.

The partition's ECO with the antenna swap (trial)
-------------------------------------------------

The ECO stage ran at 4 threads on the partition's detailed route of run
fourteenth-pass, with the flow of commit df9840d, which gives
``corr_rate[9]``'s hold buffer ``hold8373`` a ``sg13g2_buf_1`` in place of
its delay cell before the nets are routed again. The repairs put in 22 hold
buffers and touched 52 instances; one antenna round put in 25 diodes and 3
jumpers, and the route ended with 0 violations::

    eco: hold8373 on corr_rate[9] swapped from sg13g2_dlygate4sd3_1 to sg13g2_buf_1 for its antenna ratio
    9_eco and 10_finish: slow corner wns +0.567 ns, worst hold +0.028 ns

At the fast corner the path from ``corr_rate[9]`` into
``u_nco.correction_rate[9]`` kept 0.147 ns of hold, where it had 0.386 ns
with the delay cell. The views were written one corner a session. The
partition's ``signoff run`` on that finish, in a separate work tree, passed
29 checks, the antenna check's nets among them, with setup +0.405 ns, hold
+0.050 ns and 23.153 mW; it failed only because the pending row
``bae_channel:antenna`` then had nothing failing under it.

Its LEF differs from that of run fourteenth-pass in the obstructions of the
3 um strips along the edges (Metal2 to Metal5 shapes, 283 lines of the
difference), and its timing views differ too. The top built on run
fourteenth-pass's views could not take it without a new layout, so the top
kept run fourteenth-pass's partition in this pass.

The top's ECO, held cells (trial)
---------------------------------

The ECO stage ran again at 8 threads on the top's detailed route of run
fifteenth-pass, with commit 0b24db1, which holds every cell that the repairs
left as it was during the legalization. The repair pass touched 1,546
instances, against 8,146 in run fifteenth-pass; the legalization moved the
new and resized cells up to 742.9 um (80,775 um in all), and the wires of
2,660 nets were destroyed, against 12,842, with 1,987 more for their
extended ends. The global route of those nets still ended with congestion
(GRT-0115). The first route reached 1 violation, and its antenna round put
in 112 diodes and 3 jumpers. The repair had saved the guides again and
marked those in congested gcells, so that the detailed router stopped::

    [ERROR DRT-0352] Input route guides are congested.

Commit e800ce6 gives the antenna repair ``-allow_congestion``, as the ECO's
global route has. The second trial with it passed that point, routed the
repair pass and reached the fast-corner hold pass (one router marker left,
9 instances touched there). The machine was replaced before that pass, the
finish and the GDS had ended, and none of the trial's timing was read. The
diode numbering of commit 29ee0f7 was reached only in that unfinished pass.

What this pass left
-------------------

* The partition's swap clears its antenna net in a trial; it has to be
  built into a layout of both levels, since the partition's LEF changes.
* The top's ECO with held cells routes far fewer nets, but its global route
  is still congested and its timing is unmeasured.
* Scratch scripts of these trials were not committed; the flow's scripts at
  the commits above are what ran.
