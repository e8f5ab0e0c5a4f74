Loop gain study
===============

The study closes one channel through the ToD counter, the sequencer and
``loop_compare`` in the reference model, with the seven-cycle loop latency,
and picks the gains that the bench uses. It was run with
``python3 -m model.study`` at commit c399cc2, after the stamp was changed to
carry 1/16 ns. Channel 0 serves beams 0 to 7 in dwells of 7.5 us, so each beam
returns every 60 us. ``RATE_WINDOW`` is 4096 and the DPLL is off.

The chosen gains are KP = 24576 and KI = 18944. Every case settles below 1 ns
within eight dwells, and the true boundary error, computed from the ToD
fraction and the full phase, ends within 0.1 ns.

======================  =========  ================  ===============  ===============
Case                    Rate       Settled at dwell  Last e (ns)      Last exact (ns)
======================  =========  ================  ===============  ===============
4 ns late               60 Msym/s  5                 -0.04            -0.03
4 ns late               40 Msym/s  3                 +0.02            +0.06
target d + 12 ns        60 Msym/s  5                 +0.05            +0.00
target d + 12 ns        40 Msym/s  4                 -0.07            -0.10
target 1 us             60 Msym/s  5                 +0.04            -0.06
target 1 us             40 Msym/s  1                 +0.11            +0.03
4 ns late, window 64    60 Msym/s  8                 -0.04            -0.03
4 ns late, window 64    40 Msym/s  6                 -0.08            -0.04
======================  =========  ================  ===============  ===============

The plan's original correction, an integral of the error alone (KP 0,
KI 24576), never settles. At 60 Msymbol/s its error runs +4.0, +1.3, -2.3,
-4.4, -3.4, -0.1, +3.3, +4.4 ns and keeps a peak of 4.3 ns over the last ten of
forty dwells.

Before the change to 1/16 ns, the same study showed the measured error settling
to zero while the true boundary stayed up to 1.04 ns off, because the stamp
dropped the ToD fraction. That finding moved the stamp to sixteenths of a
nanosecond.

The gains scale with the revisit time. The bench's plans revisit a beam every
21.6 us, and the bench uses KP 62976 and KI 3072 from ``python3 -m model.study
--dwell-ns 2708``, with a settle limit of 2 ns.
