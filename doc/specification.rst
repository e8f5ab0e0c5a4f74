Bangor-BAE specification
========================

Bangor-BAE aligns the symbol clocks of 32 beams and stamps their dwells for a
beam-hopping gateway modulator. It takes symbols for 32 beams from the framer,
resamples each beam on its own symbol clock with a Farrow interpolator, and
hands one sample per cycle and channel to the pulse shaper. A time plan in the
block says which beam each channel serves in each dwell. The first sample of
every dwell is stamped with time of day, and the stamp steers the beam's symbol
clock so that its symbol boundaries land on the dwell start plus the beam's
feeder-path delay target.

The block is built in IHP SG13G2 for a 120 MHz core clock (8.333 ns). The top
level ``bangor_bae`` holds four copies of the hardened channel partition
``bae_channel`` (``u_channel0`` in the west to ``u_channel3`` in the east),
shared logic, and the two time-plan SRAMs at the east end. Each channel serves
eight beams. Channel *n* serves global beams 8n to 8n + 7, and its local beam
*b* is global beam 8n + b.

Ports, registers and the outcome of every collision are given in the
interface description (*Bangor-BAE interface*). This document gives the
function, the arithmetic, the timing and the physical plan.

Conventions
-----------

Cycle *n* is the core clock cycle that begins at rising edge *n* of ``clk``. A
register that captures a value computed in cycle *n* shows it in cycle *n* + 1.
All latencies are counted in core cycles.

Signed values are two's complement. ``a >>> k`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat(x, lo, hi)`` clamps *x* into
[lo, hi]. Intermediate results are wide enough never to overflow, unless a
width is stated.

The package ``bae_pkg`` holds every size and latency named here.

=====================  =======  ==============================================
Constant               Value    Meaning
=====================  =======  ==============================================
``INTERP_ORDER``       2        Interpolator order, 2 (parabolic) or 3 (cubic)
``FIFO_DEPTH``         128      Symbols in each beam FIFO
``LANDING_DEPTH``      8        Entries in a channel's landing FIFO
``PHASE_BITS``         24       NCO phase and rate width
``MU_BITS``            12       Fractional delay width
``DWELL_LEAD``         32       Command arrival to dwell start, cycles
``TOD_LATENCY``        2        ToD counter to the partition's local ToD
``SAMPLE_LATENCY``     14       Sample's cycle to the partition output register
``OUTPUT_LATENCY``     1        Partition output register to the output pins
``LOOP_LATENCY``       7        Stamp outputs to the updated beam rate
=====================  =======  ==============================================

Clocks and resets
-----------------

``clk`` is the only clock input. A divide-by-2 register toggles on every core
edge and never stops, through every reset. When the core reset is released,
one synchronous clear of that register sets its phase, which can stretch one
half-period of ``axi_clk`` by one core cycle and never shortens it.

``aclk`` is ``clk`` passed by a clock gate whose enable is the divide-by-2
register, so it rises on every second core edge. ``axi_clk`` is the inverted
divide-by-2 register, driven to its output pin. Both rise on the same core
edge, so the AXI4-Lite master, which runs on ``axi_clk``, and the AXI slave,
which runs on ``aclk``, see one clock of 60 MHz. ``axi_clk`` runs whenever
``clk`` runs, from the first core reset on. Because ``aclk`` is ``clk`` gated,
transfers between the two domains are synchronous and need no synchronizer.

``tod_ref`` is a 10 MHz reference, asynchronous to ``clk``. It passes a
two-stage synchronizer before any use.

Both resets are active low, asserted asynchronously and released through a
two-stage reset synchronizer: ``rst_n`` on ``clk`` for the core domain, which
includes the partitions, and ``axi_rst_n`` on ``aclk`` for the AXI slave.
The core reset then passes one release register in each region of the
floorplan (the east region, the input stations' column, the west strip and
each partition), so that no recovery path crosses the die. The
release registers all have the same depth, so the whole core leaves reset on
the third ``clk`` edge after ``rst_n`` rises. Assertion passes through them
asynchronously.

========================  =====================================================
Reset                     Effect
========================  =====================================================
``rst_n`` alone           Every core register, both time-plan banks' control,
                          the ToD counter and the four channels return to their
                          reset values. The plan stops. ``fr*_ready`` and
                          ``ps*_valid`` go low. The contents of both plan
                          banks are undefined afterwards, so write the plan
                          again. The AXI slave takes no access from the
                          fourth ``aclk`` edge after the assertion until the
                          core has left reset, and an access that the reset
                          cut ends with SLVERR.
``axi_rst_n`` alone       The AXI slave returns to idle and drops any response
                          it owes. The core performs a forwarded access whole
                          or not at all and discards its result. Core state,
                          the plan and the sample streams are untouched.
Both                      As ``rst_n``, and the AXI slave is idle afterwards.
========================  =====================================================

Each domain sees the other's reset only through synchronizers, so that no
register samples a register of the other domain while a reset clears it. The
slave reads the core's reset state through a two-stage synchronizer on
``aclk``. Its own reset asserts on an ``aclk`` edge, two edges after
``axi_rst_n`` at most (three when the assertion comes just before an edge), so
the request and its payload change only on ``aclk`` edges. The register file's
response registers have no asynchronous reset and hold still once loaded, and
a result is shown to the slave three cycles after it is loaded, once a
two-stage synchronizer of the core reset on ``clk`` has seen the core out of
reset after the load. The core takes no access while that synchronizer shows
the core in reset. Only when both resets are asserted does the slave's reset
assert at once, since the core then samples nothing.

Each reset must be held low for its minimum length, counted in cycles of
``clk`` that keep running during the reset.

================  ==========  ================================================
Reset             Minimum     Derivation
================  ==========  ================================================
``rst_n``         2 cycles    Every core register resets asynchronously, so no
                              pipeline has to drain. The slave ends a cut
                              access at the fourth ``aclk`` edge after the
                              assertion at the latest, 7 cycles after it. The
                              core leaves reset on the third edge after
                              ``rst_n`` rises and takes no access for three
                              more edges, so with two cycles of reset the
                              request is gone before the core can take it.
``axi_rst_n``     4 cycles    The core can take a forwarded access until the
                              slave's own reset asserts, 4 cycles after the
                              assertion at most. The longest, a partition
                              register read, completes 9 cycles after the core
                              takes it, and the core drops its result in the
                              next cycle, 14 cycles after the assertion. After
                              the release the slave takes no access for six
                              ``aclk`` edges (the AXI reset's two
                              synchronizers and that of the core's reset
                              state), 12 cycles. The reset must last 3 cycles,
                              rounded up to whole ``aclk`` periods.
================  ==========  ================================================

No port accepts a transfer while the logic behind it is in reset. The one
exception is the AXI4-Lite port in the first ``aclk`` edges after ``rst_n``
asserts, before the slave's synchronizer shows the core in reset: an access
taken there ends with SLVERR and nothing of it is performed. In shift mode the
tester holds both resets inactive at their pins, and each reset synchronizer,
release register and the slave's synchronized reset pass their pins directly
while ``test_mode`` is high.

Data flow
---------

Symbols enter on the east edge, one stream per channel, and travel west to
their channel. Samples leave on the west edge. Stamps travel east to the top,
and rate corrections travel back west.

Symbol link
~~~~~~~~~~~

Each framer stream is a valid/ready stream of 32-bit symbols
(``fr<n>_data = {i[15:0], q[15:0]}``) with a local beam tag ``fr<n>_beam``. A
symbol transfers on a rising edge of ``clk`` at which ``fr<n>_valid`` and
``fr<n>_ready`` are both high. ``fr<n>_ready`` is a registered output.

The top's input station holds the symbol in a skid buffer and sends it over the
symbol link when it holds a credit. The station starts with
``LANDING_DEPTH`` credits after reset, spends one for each symbol sent, and
gets one back for each ``sym_credit`` pulse. The partition's landing FIFO takes
each symbol in the cycle that ``sym_valid`` is high at its ports, and pulses
``sym_credit`` one cycle after it removes an entry. The credit loop is short
enough that a stream runs at one symbol per cycle. A symbol that transfers at
the edge that begins cycle *k* is written into its beam FIFO in cycle *k* + 1
when no older symbol waits and a credit is free, and later while older
symbols wait or the stream stalls.

The landing FIFO removes its oldest entry in a cycle in which one of these
holds:

* the beam is enabled and its beam FIFO holds fewer than 128 symbols, and the
  symbol is written into the beam FIFO, or
* the beam is disabled, and the symbol is discarded and counted in the beam's
  ``DISCARD_COUNT``.

Otherwise the oldest entry waits, the whole stream of the channel stalls
without loss, and the beam's ``STALL_COUNT`` counts the cycle. A full, enabled
beam therefore stalls its channel's stream until its dwell drains it.
Clearing a beam's bit in ``BEAM_ENABLE`` empties its FIFO at once.

Beam FIFOs
~~~~~~~~~~

Each channel holds eight FIFOs of 128 symbols in two two-port 512x32 SRAMs,
beams 0 to 3 in one and 4 to 7 in the other, addressed by beam and pointer.
Port A writes and port B reads. A symbol leaves its FIFO when the interpolator
consumes it, not when it is read ahead, so symbols read ahead for a dwell that
ends before using them stay in the FIFO for the beam's next dwell.

While the active and the waiting beam both run at rates of 2/3 or below, a
symbol written into a beam FIFO in cycle *n* is certainly available to a
consumption in cycle *n* + 11 or later, and never to one before cycle *n* + 1.
Between the two, availability depends on the read-ahead schedule and is not
specified. The read-ahead keeps four symbols for the active beam and four for
the waiting dwell, and two beams in one SRAM share its read port, so at higher
rates a dwell start, which takes three symbols at once, can find symbols
missing that are older. At rates of 2/3 or below, the bound is set by a
waiting beam that receives four symbols in consecutive cycles shortly before
its start, while the active beam in the same SRAM takes two of every three
reads. The old lane still reads in the start cycle, so the fourth symbol is
read in the cycle after the start, and a strobe 10 cycles after its write can
miss it. Keep each beam's nominal rate plus its window at 2/3 or below
(80 Msymbol/s).

Symbol-clock NCOs
~~~~~~~~~~~~~~~~~

Each channel runs eight NCOs, one per beam, in every cycle from the release of
reset, whether or not the beam is in a dwell. The phase *P* and the rate *R*
are unsigned fractions of a symbol with ``PHASE_BITS`` = 24 bits. In cycle *n*,
for beam *b*::

    R(n)   = sat(NOMINAL_RATE[b] + ACC[b](n), 0, 2^24 - 1)
    sum    = P(n) + R(n)
    wrap   = sum[24]
    P(n+1) = sum[23:0]

A wrap is a symbol strobe. Because the rate is below 1, there is at most one
strobe per cycle, and strobes may come in adjacent cycles when the rate is
above 0.5. The phase associated with cycle *n* is *P(n+1)*. In a cycle with a
strobe it is the residue, the part of a symbol that has passed since the
boundary.

``ACC[b]`` is the accumulated correction, a signed value limited to the
window ``RATE_WINDOW`` of its channel. A correction *c* that is in the
partition's receive register in cycle *n* gives::

    ACC[b](n+1) = sat(ACC[b](n) + c, -RATE_WINDOW, +RATE_WINDOW)

A correction that would push past the window is cut at the window's edge,
and any later correction back toward nominal takes effect at once. The window
may reach above a rate of 0.5, so a beam at 60 Msymbol/s can be sped up.
``ACC`` is clamped only when a correction is applied, so a window lowered
below the present ``ACC`` takes hold at the beam's next correction. Reset
clears *P* and ``ACC``.

Dwells
~~~~~~

A dwell command (``dwell_valid`` with ``dwell_beam``) at a partition's ports in
cycle *c* starts a dwell of that beam in cycle *t_s* = *c* + ``DWELL_LEAD``.
From cycle *t_s* on, the channel's samples belong to the new beam. A second
command for the beam that is already active starts a new dwell of it. A
command that arrives while an earlier one waits for its start replaces it. The
sequencer never issues two commands less than 64 cycles apart, so this only
happens when a plan breaks that rule, which it cannot. A channel whose
``CONTROL.ENABLE`` is low ignores dwell commands.

At *t_s* the channel consumes the two oldest symbols of the beam, *p0* and
*p1*, and loads its symbol history with (0, 0, *p0*, *p1*). Samples of cycles
*t_s* up to the first strobe are zero (the guard). The first cycle *t_w* ≥ *t_s*
with a strobe of the beam carries the dwell marker and is stamped. At every
strobe the channel consumes the beam's next symbol and shifts it into the
history, oldest out. In a cycle with a strobe the shift comes first, so the
sample of *t_w* is interpolated from (0, *p0*, *p1*, *p2*) at the residue,
between *p0* and *p1*.

A consumption that finds the FIFO empty uses a zero symbol and adds one to the
beam's ``UNDERRUN_COUNT``. The channel keeps its last beam active until the
next dwell starts, so the sample stream has no gap between dwells.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Each sample is interpolated from the active beam's history
(*x0*, *x1*, *x2*, *x3*), oldest first, between *x1* and *x2*, at the
fractional delay ``mu = P(n+1)[23:12]`` of the active beam (12 bits,
unsigned). I and Q are interpolated alike and apart. The interpolator's result
*y* has two fractional bits.

With ``INTERP_ORDER`` = 3 (cubic Lagrange)::

    k3 = (x3 - x0) + 3 (x1 - x2)
    k2 = 3 (x0 + x2) - 6 x1
    k1 = 6 x2 - 2 x0 - 3 x1 - x3
    g2 = k2 + ((k3 * mu) >>> 12)
    g1 = k1 + ((g2 * mu) >>> 12)
    g0 = (g1 * mu) >>> 12
    y  = 4 x1 + ((g0 * 10923) >>> 14)

With ``INTERP_ORDER`` = 2 (piecewise parabolic, alpha = 0.5)::

    k2 = x0 - x1 - x2 + x3
    k1 = 3 x2 - x0 - x1 - x3
    g1 = k1 + ((k2 * mu) >>> 12)
    g0 = (g1 * mu) >>> 12
    y  = 4 x1 + 2 g0

The constant 10923 is 65536 / 6 rounded, so the cubic's division by six has a
relative error of 3e-5. Both orders have the same latency and throughput.

Sample formatter
~~~~~~~~~~~~~~~~

The formatter rounds and saturates each component,
``out = sat((y + 2) >>> 2, -32768, 32767)``, and builds the 37-bit word
``{beam[4:0], i[15:0], q[15:0]}`` with the global beam number. Guard samples
are zero with the new beam's number.

The sample of cycle *n* is in the partition's output register (``smp_*``) in
cycle *n* + ``SAMPLE_LATENCY`` and on the ``ps<n>_*`` pins one cycle later.
``smp_dwell`` marks the sample of *t_w*. ``smp_valid`` is high for every
sample of a cycle at or after the first dwell start since the channel was
enabled, so an enabled channel emits one sample in every cycle, dwell
boundaries included. Clearing ``CONTROL.ENABLE`` forgets the active dwell, and
samples of cycles from the clear on are not valid. Samples already in the
pipeline still leave.

Time of day
~~~~~~~~~~~

The ToD counter holds 48 bits of nanoseconds and a 24-bit fraction. In every
cycle it adds the step, ``TOD_STEP`` (8 integer and 24 fractional bits of a
nanosecond, reset value 0x0855_5555 for 8.333333 ns) plus the DPLL's
adjustment. ToD(*n*) is the counter's integer part in cycle *n*, and ToD16(*n*) is the
counter in units of 1/16 ns, its integer part with the top four bits of the
fraction.

The top broadcasts ToD16 bits 47:0 through one station to all four partitions
at once, and each partition registers it. The local ToD of a partition in
cycle *n* is therefore ToD16(*n* − 2), with ``TOD_LATENCY`` = 2, equal for all
four channels. Stamps carry sixteenths of a nanosecond, so the stamp's own
rounding stays below 62.5 ps.
ToD reaches the stamp register three register stages after the counter,
within the limit of four.

A write of ``TOD_LO`` loads the counter with ``{TOD_HI, TOD_LO}`` as written,
clears the fraction and clears the DPLL's 100 ns grid counter. The counter
shows the new value in the cycle after the register file performs the write.

Time-of-day DPLL
~~~~~~~~~~~~~~~~

The DPLL keeps a 100 ns grid counter *m* beside the ToD counter. It adds the
same step every cycle and wraps at 100 ns, so *m* is the time since the last
100 ns grid line, counted from the last load of ToD. Software loads ToD with a
value on the reference's grid.

A rising edge of ``tod_ref`` is detected two synchronizer stages and one edge
register after it arrives. In the cycle of detection the phase error *pe* is
*m* in units of 1/256 ns, wrapped into [−50 ns, +50 ns). When the DPLL is
enabled, each detection updates the adjustment::

    u   = KP_D * (pe - pe_prev) + KI_D * pe
    ADJ = sat(ADJ - (u >>> 16), -65536, 65535)

``ADJ`` is added to the fraction of the step, a range of about ±470 ppm.
``pe_prev`` keeps the previous error. The DPLL reports lock after 16
consecutive detections with a magnitude of *pe* below 2 ns, and a detection
with a magnitude of 2 ns or more clears the lock and restarts the count. The
synchronizer and detection delay a reference edge by 2 to 3 cycles, so a
locked ToD has its grid lines about 20 ns after the reference edges. That
constant offset is common to all beams and is absorbed by the delay targets.
*pe*, *pe_prev* and ``DPLL_PHASE`` follow every detection. The gains are
unsigned.

The result of a detection in cycle *d* shows in ``DPLL_PHASE`` and
``STATUS.DPLL_LOCKED`` from cycle *d* + 1. Its update of ``ADJ`` shows in
``DPLL_ADJUST`` and in the ToD's step from cycle *d* + 11, and it is applied
if the DPLL is enabled in cycle *d* + 10, even where the detection came while
the DPLL was still disabled. With the DPLL disabled, ``ADJ`` is held at zero
and the lock count stays at zero. A disable that the register file performs
in cycle *w* holds ``ADJ`` at zero from cycle *w* + 2.

Stamps
~~~~~~

For the strobe of *t_w*, the stamp unit presents in cycle *t_w* + 1, for one
cycle:

==================  =========================================================
Field               Value
==================  =========================================================
``stamp_beam``      local beam
``stamp_time``      bits 31:0 of the local ToD of *t_w*, ToD16(*t_w* − 2)
``stamp_phase``     residue bits 23:16, *P(t_w + 1)[23:16]*
==================  =========================================================

The residue places the boundary inside the cycle. With *Ts* the beam's symbol
period, the boundary happened ``residue × Ts`` before the stamped time.

The time plan and the dwell start use the same local ToD as the stamp, so a
boundary that falls exactly on a dwell's start gives an error of zero whatever
the symbol rate.

Time plan
~~~~~~~~~

The plan is a list of up to 512 entries in one of two single-port 512x64
SRAMs, the active bank. Software writes the other, the shadow bank, through
AXI. Each entry starts one dwell in each channel that it names.

========  ==========  ========================================================
Bits      Field       Meaning
========  ==========  ========================================================
31:0      OFFSET      Start, in ns after the plan's epoch
34:32     BEAM0       Local beam for channel 0
35        VALID0      Channel 0 starts a dwell at this entry
38:36     BEAM1       Channel 1
39        VALID1
42:40     BEAM2       Channel 2
43        VALID2
46:44     BEAM3       Channel 3
47        VALID3
63:48     (spare)     Stored and read back, no effect
========  ==========  ========================================================

A channel that an entry does not name keeps its current dwell. Offsets
increase along the plan and stay below the plan period.

The plan repeats. Its absolute start times are ``EPOCH`` + OFFSET, and at each
pass through the end of the plan the sequencer adds the active period to
``EPOCH``. Software sets ``EPOCH`` before it starts a plan and reads it back
to follow the passes.

The sequencer reads the next entry ahead and issues its dwell commands to all
four channels in the same cycle. The cycle of an issue is the one before its
commands reach the partitions. With a constant step, an entry of absolute
start *S* is issued so that its dwells start in cycle *t_S* + 2, where *t_S* is
the first cycle with ToD(*t_S*) ≥ *S*. The local ToD at the dwell start is then
ToD(*t_S*), the first value at or past *S*.

The first entry becomes eligible in cycle *w* + 8, where *w* is the cycle in
which the register file performs the write of ``RUN`` = 1, and never less
than 64 cycles after the previous issue, also across a stop and a restart.
Every later entry becomes eligible no earlier than 64 cycles after the
previous issue, whether or not it names a channel. An entry whose start is
already too near or past when it becomes eligible is issued at once, starts
late, and counts in ``LATE_COUNT``, so a late first entry has its dwells start
in cycle *w* + 41. While the DPLL changes the step, a start can move by a
fraction of a nanosecond.

Plan changes use the shadow bank, its length ``PLAN_LENGTH`` (1 to 512) and
its period ``PLAN_PERIOD``, which are double-buffered with the bank. Each bank
keeps its own length and period, and the registers address the shadow's, so
after a flip they read those of the plan that was active before it.

* Writing 1 to ``PLAN_CONTROL.ARM`` arms a swap and sets
  ``STATUS.SWAP_PENDING``. While a swap is pending, AXI writes to the shadow
  bank, ``PLAN_LENGTH`` and ``PLAN_PERIOD`` are refused with SLVERR and change
  nothing.
* With a plan running, the banks flip when the read-ahead pointer wraps to
  entry 0, which happens in the cycle the plan's last entry is issued. A swap
  armed before that cycle takes effect there. The sequencer then reads entry 0
  of the new plan, and its first pass has the epoch that follows the old
  plan's last pass.
* With no plan running, the banks flip at once.
* Writing 1 to ``PLAN_CONTROL.RUN`` starts the active plan at entry 0 with the
  current ``EPOCH``. Writing 0 stops it after any command already issued; the
  channels keep their current dwells.

The flip clears ``STATUS.SWAP_PENDING``, so every armed swap completes.

``EPOCH`` + OFFSET is taken modulo 2^48 ns and compared with ToD as an
unsigned number, so an entry whose start passes 2^48 ns before ToD does is
issued at once and late. ToD reaches 2^48 ns after about 78 hours of counting
from zero. Reload ToD and ``EPOCH``, with no plan running, before then.

The sequencer looks 32 steps ahead of each start and takes a look-ahead below
zero as reached. An entry whose start lies less than 32 steps above zero, for
example OFFSET 0 with ``EPOCH`` at its reset value after a core reset, is
therefore issued at once and late.

Beam loop
~~~~~~~~~

``loop_compare`` has four lanes, one per channel, which take stamps in
parallel. The top keeps for each global beam its symbol period *Ts*
(``SYMBOL_PERIOD``, 20 bits of 1/256 ns), its delay target *D*
(``DELAY_TARGET``, 24 bits of 1/256 ns), the start *S* of its latest dwell,
which is written when that dwell starts, and its previous error. *S* is the
entry's absolute start, ``EPOCH`` + OFFSET. All times below are in units of
1/256 ns and computed modulo 2^36 where they hold ToD.

For a stamp of beam *b* with time *T* (1/16 ns) and residue *r*::

    boundary = 16 T - ((r * Ts) >> 8)
    d        = boundary - (256 S + (D mod Ts))       signed, 36 bits
    h        = Ts >> 1
    e        = d + k Ts, for the k in {-2, -1, 0, 1, 2} that gives -h <= e < Ts - h

If no *k* fits, *e* is −*h* for negative *d* and *Ts* − *h* − 1 otherwise. A
positive error means a late boundary. ``D mod Ts`` is computed in the
background after each write of either register and is used by stamps that
arrive 40 or more cycles after the write. With *Ts* = 0 it is held as
D mod 2^20. A beam with a period of zero has an error of zero and gets no
correction.

The correction is proportional plus integral in increment form, with
unsigned gains::

    u    = KP * (e - e_prev) + KI * e
    corr = sat(u >>> 16, -CORR_LIMIT, +CORR_LIMIT)

It is sent to the beam's channel when ``LOOP_CONTROL.ENABLE`` is set, and the
channel adds it to ``ACC``, which raises the rate of a late beam. *e* is kept
as ``LOOP_ERROR[b]`` and as the next *e_prev* whether or not the loop is
enabled. Because the NCO integrates the rate, the accumulated corrections form
a proportional-integral control of the rate, which is what makes the loop
settle.

The round trip has fixed stages:

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
0      Stamp outputs of the partition (stamp register)
1      Top receive register
2      Product ``r * Ts`` and reference ``256 S + (D mod Ts)``
3      Wrapped error *e*
4      Gain products
5      Saturated correction register, driving ``corr_*``
6      Partition receive register
7      ``ACC`` updated, the new rate in use
=====  =====================================================================

``LOOP_LATENCY`` is therefore 7, at the limit of 7. The loop gains are chosen
with this delay, which is short against any dwell.

Register bus
~~~~~~~~~~~~

The register file in the core domain serves AXI accesses. Accesses to
0x1000 to 0x1FFF go over the register bus to the channels, with
``reg_addr = addr[11:2]``. A channel decodes ``reg_addr[9:8]`` against
``channel_id``. A request at a partition's ports in cycle *c* is performed in
cycle *c* + 1, and ``reg_ready`` with ``reg_rdata`` is at its ports in cycle
*c* + 2 for one cycle. A channel that is not selected drives zero on both, and
the top ORs the four answers. The top takes the answer one cycle later.

Physical plan
-------------

The outline was planned as a rectangle of about 3.5:1, about 4,200 by
1,200 um. It is computed by the floorplan script from the synthesized cell
area, scan flip-flops included, at the starting utilization: 53% in a
partition and 50% for the top's logic over the east region alone. The RTL is
frozen at commit 05b0354. The first outline kept the partition's height at
the top's and grew east to 4.9:1. The partition is now as narrow as its FIFO
SRAMs, their halos and the gaps beside them allow, and as tall as its logic
rows need, which gives the block its 3.5:1 (run sixth-pass).

================  ====================  ==========  ==============  ============
Level             Die (um)              Area (um2)  Cell area       Start
                                                    (um2)           utilization
================  ====================  ==========  ==============  ============
``bae_channel``   770.40 x 1,341.90     1,033,820   349,477         53.0%
``bangor_bae``    4,800.00 x 1,349.46   6,477,408   743,459 (top)   50.0% (east)
================  ====================  ==========  ==============  ============

The block is 3.56:1. Its east region is about 1,410 um wide, since the column
between the plan SRAMs keeps no rows over their height and the region grew by
its area (run ninth-pass).

One change was made to the RTL after the freeze, in the top level alone. The
frozen top tied the partitions' scan inputs low and left their scan outputs
open, and the flow joined the partitions' chains only after placement. The
layout then differed from the RTL at 16 partition inputs, so the equivalence
and RTL checks of sign-off failed their ``macros`` item. The top now joins the
chains in series in the RTL, as the Test section gives them, and the flow
stitches only the top's own chains 4 to 7. The changed top is proven equal to
the frozen one with Yosys (``make equiv-scan-join``) at every output, register
and input of a partition, SRAM or clock gate, except the 16 partition scan
inputs and ``scan_out[3:0]``. The same run proves the join itself.
``make equiv-scan-join-fails`` shows the proof failing on a top in which
``u_channel2`` takes channel 1's dwell command, and on one whose chains skip
``u_channel1``.

From west to east the block holds a 60 um strip of output pin
registers, the four partitions in a row with channels of at most 60 um between
them, and the east region with the plan SRAMs standing upright side by side, pins
facing a column between them that holds no logic, and the shared logic east of
them. Each partition has one FIFO SRAM against its north edge and
one against its south edge, pins facing the logic between them. The input
stations, with their link and ready registers, stand in a column 600 to 700 um
west of the east pins, so that channel 0's symbol link is about 3.3 mm.

The sample pins are on the west edge in channel order, ``ps0`` at the north.
Framer, time reference, AXI4-Lite, reset and test pins are on the east edge,
with ``axi_clk`` next to the AXI pins. The clock pin is on the north edge at
the east corner.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1. The top routes signals up to TopMetal1 and crosses a partition
only on Metal5 tracks that the partition leaves free, in two crossing bands,
one over each SRAM row. TopMetal2 carries power only. The long buses, their
bands and stations are given in the bus plan (*Bangor-BAE bus plan*).

Size
~~~~

The plan estimated 16,000 logic cells per partition and 14,000 at the top,
78,000 for the block. The frozen RTL, with ``INTERP_ORDER`` = 2, synthesizes
to 21,074 logic cells per partition and 40,262 at the top, 124,558 for the
block (run second-pass, commit 05b0354). These are the planned sizes from the
freeze on, about 21,000 per partition and 40,000 at the top. Logic cells are
counted as the flow counts them, with flip-flops and clock gates and without
buffers, ties and SRAMs.

The partition's size follows from the interpolator order. The partition
synthesized to 29,657 cells at order 3 and 20,751 at order 2 (run trial-1),
and order 2 came nearest to the estimate with the same latency and
throughput, so ``INTERP_ORDER`` is 2. Even at order 2 the Horner form needs
two 21 x 12 multipliers for each of I and Q, and in a synthesis of the same
RTL that keeps the hierarchy the interpolator is about 8,700 of the
partition's cells.

The top is about three times its estimate, and ``loop_compare`` is most of
it. Its four lanes take stamps in parallel, so that four channels can stamp in
one cycle and the round trip stays within its 7 cycles. Each lane has two gain
products of 17 by 21 bits in carry-save form, the 8 by 20 bit residue
product, and the error wrap with six bound compares and five wrapped
candidates. The unit also keeps each beam's previous error and ``D mod Ts``,
the latter from three serial reducers. The register file holds the
32 delay targets and symbol periods in about 1,400 flip-flops.

=======================  ===========  ==========  ======
Unit                     Logic cells  Flip-flops  Share
=======================  ===========  ==========  ======
``loop_compare``         28,575       2,737       71.0%
``register_file``        4,864        1,737       12.1%
``dwell_sequencer``      1,496        209         3.7%
``tod_dpll``             1,363        144         3.4%
``input_station``, 4     1,353        460         3.4%
``plan_memory``          1,103        296         2.7%
``tod_counter``          885          120         2.2%
``axi_lite_slave``       194          89          0.5%
``output_station``, 4    141          156         0.4%
``clock_reset``          36           21          0.1%
Across units             252          37          0.6%
Top                      40,262       6,006       100%
=======================  ===========  ==========  ======

Each unit's figure is the top's flat count, made with the flow's synthesis
script on the RTL of commit 05b0354, less the count of the same synthesis
with that unit left as a black box. That run of the unchanged top reproduces
the 40,262 cells of run second-pass. The row across units holds what the
synthesis optimizes across unit boundaries and the top module's own gates.

Clock plan
~~~~~~~~~~

The clock enters at the northeast corner and runs west as a balanced trunk to
equal arrival at the four partition clock pins. Insertion delay is at most
5.1 ns from the pin to every register and SRAM, and skew at most 0.7 ns over
every sink. The budget is 3.0 ns and 0.2 ns at the top to the partition pins,
and 1.6 ns and 0.3 ns inside a partition, which leaves 0.2 ns for variation
between the levels. SRAM clock pins lead the partition's flip-flops by at most
0.15 ns. ``aclk`` is a gated branch of the same tree at the same insertion.

Power plan
~~~~~~~~~~

A partition's grid is Metal1 rails, Metal5 horizontal straps over the SRAMs,
and TopMetal1 vertical straps, which are its supply pins. The top adds
TopMetal1 straps in its own regions and TopMetal2 horizontal straps over the
whole block, each at most 5 um wide or at least 5 um from its neighbours. The
static drop limit of 3% per rail is shared as 2.0% in a partition and 1.0% at
the top.

Test
~~~~

Scan is full and mux-D. In shift mode (``test_mode`` and ``scan_en`` high) the
resets pass from their pins, the AXI clock gate passes every core edge, and all
flip-flops shift at 25 MHz. A partition has four chains with a lockup latch at
each scan output. The top joins them in series through the four partitions on
``scan_in[3:0]`` and ``scan_out[3:0]``, and has four chains of its own on
``scan_in[7:4]`` and ``scan_out[7:4]``. No chain ends on a synchronizer's first
stage.
