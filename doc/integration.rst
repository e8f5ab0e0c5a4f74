Bangor-BAE integration notes
============================

You place Bangor-BAE as one hard block in IHP SG13G2, with the framer on its
east side, the pulse shaper on its west side, and the clock generator at its
northeast corner. It runs on one 120 MHz core clock, forwards a 60 MHz clock
for its AXI4-Lite port, and takes a 10 MHz time reference. The ports and
registers are described in the interface description (*Bangor-BAE
interface*).

Outline
-------

The block is a rectangle of about 3.5:1. From west to east it holds the
output pin registers, the four channel partitions in a row with channels
between them, and the east region with the shared logic and the two plan
SRAMs. Each partition carries a FIFO SRAM along its north and its south edge.

==========================  ======================
Item                        Built (run ninth-pass)
==========================  ======================
Block                       4,800.00 x 1,349.46 um
Block area                  6,477,408 um2
Partition ``bae_channel``   770.40 x 1,341.90 um
East region width           about 1,410 um
==========================  ======================

Pins
----

Every pin is a rectangle of 1.0 x 0.2 um on the die boundary. The pins of
each group are spread evenly over its span, in the order given, with a bus's
highest bit first.

=======  ======  =======  =====================================================
Edge     Layer   Pins     Content, north to south or east to west
=======  ======  =======  =====================================================
North    Metal2  1        ``clk``, centred 20 um west of the northeast corner
East     Metal3  284      ``fr0_*``, ``fr1_*``, ``fr2_*``, ``fr3_*``,
                          ``tod_ref``, ``rst_n``, ``axi_rst_n``, ``axi_clk``,
                          ``s_axi_*``, ``test_mode``, ``scan_en``,
                          ``scan_in``, ``scan_out``, over the whole edge
West     Metal3  156      ``ps0_*`` to ``ps3_*`` in channel order, each
                          channel in its own quarter of the edge, ``ps0`` at
                          the north
South            0        none
=======  ======  =======  =====================================================

Clocks
------

You drive ``clk`` at 120 MHz (8.333 ns) into the pin at the northeast corner,
from the clock generator beside it, with at least the strength of an
``sg13g2_buf_2``. Inside the block the clock must reach every register and
SRAM within 5.1 ns of the pin, with at most 0.7 ns of skew. Run third-pass
measured 8.952 ns and 5.719 ns at the slow corner, flat over both levels,
because the router detoured the clock trunk. That is a listed miss, and the
final run's figure replaces it. The Liberty view carries the block's
insertion delay, so your tree can balance the framer and the pulse shaper
against it.

``axi_clk`` is a 60 MHz clock that the block drives on its east edge, next to
the AXI4-Lite pins. Clock your AXI4-Lite master from it. It rises on the same
core edge as the block's internal AXI clock, and it runs whenever ``clk``
runs, from the first core reset on. Apply ``rst_n`` once after power-up with
``clk`` running before you rely on ``axi_clk``. When ``rst_n`` is released,
one half-period of ``axi_clk`` can last one core cycle longer (16.7 ns). It is
never shortened. The block's timing assumes 20 fF on ``axi_clk``, and any
clock tree of your own behind the pin takes its delay out of your side of the
AXI4-Lite budget.

Resets
------

Both resets are active low. You may assert them at any time, and the block
releases them through its own synchronizers. Hold each one low for at least
its minimum length, counted in cycles of ``clk``, which must keep running.

==============  ==========  ===============================================
Reset           Minimum     Effect
==============  ==========  ===============================================
``rst_n``       2 cycles    The whole core, the plan and the four channels
                            return to reset, ``fr*_ready`` and ``ps*_valid``
                            go low, and from the fourth ``aclk`` edge after
                            the assertion the AXI4-Lite port accepts nothing
                            until the core leaves reset.
``axi_rst_n``   4 cycles    Only the AXI4-Lite slave returns to idle, and a
                            forwarded access is performed whole or not at
                            all, with its response dropped. The sample
                            streams and the plan run on.
==============  ==========  ===============================================

An AXI4-Lite access that a core reset cuts ends with SLVERR, as does one that
the port takes in the first ``aclk`` edges after ``rst_n`` asserts. The plan
banks' contents are undefined after a core reset. The specification (section
Clocks and resets) gives the full effect of each reset.

Time reference
--------------

``tod_ref`` is a 10 MHz reference, asynchronous to ``clk``. The block detects
its rising edges through a two-stage synchronizer and disciplines its time of
day to them. Keep its high and low phases each longer than two core cycles
(16.7 ns), which a 10 MHz reference near 50% duty cycle does. The path from
the pin to the first stage is bounded at 8 ns by a ``set_max_delay``, with no
hold check. Software loads the time of day with a value on the reference's
100 ns grid, because the DPLL measures each reference edge against a grid
counted from that load.

Port timing
-----------

The framer and pulse-shaper budgets count from the mean arrival of ``clk`` at
the block's registers. The AXI4-Lite budgets count from the rising edge of
``axi_clk`` at its pin. Your side of each budget is the delay in the table,
and the block keeps the rest of the period. Minimum delays are 0 ns on every
port.

==========================  =========  =============  ==============
Ports                       Clock      Your side      Block's side
==========================  =========  =============  ==============
``fr<n>_*`` in              ``clk``    3.3 ns         5.03 ns
``fr<n>_ready`` out         ``clk``    3.3 ns         5.03 ns
``ps<n>_*`` out             ``clk``    4.2 ns         4.13 ns
``s_axi_*`` in              axi_clk    7.5 ns         9.17 ns
``s_axi_*`` out             axi_clk    7.5 ns         9.17 ns
Other ports, functional     ``clk``    4.0 ns         4.33 ns
Every port, scan shift      ``clk``    10 ns          30 ns
==========================  =========  =============  ==============

The timing assumes that every input is driven by an ``sg13g2_buf_2`` and that
every output drives 20 fF. With a weaker driver or a heavier load, time the
path again with the block's Liberty view.

Power
-----

The block's supply pins are its horizontal TopMetal2 straps, which run over
the whole block. They are 3.0 um wide and alternate between VDD and VSS every
20 um, so each net has a strap every 40 um (run third-pass). You join your grid
to them on TopMetal2, at the block's edges or with straps of your own. Where
one of your TopMetal2 lines is wider than 5 um and runs beside one of the
block's for more than 50 um, keep 5 um between them (TM2.bR).

The static IR-drop limit is 3% per rail, shared as 2.0% inside a partition
and 1.0% at the top, and counted from the TopMetal2 straps. Leave the block
its whole 3%, because the drop of your grid up to the straps comes on top of
it and belongs to your own budget. The two levels' drops sum to 0.386% (partition
0.069% in run second-pass, top 0.317% in run third-pass).

Layers and keep-outs
--------------------

The block uses every routing layer up to TopMetal2. Route nothing of yours
over it, and on TopMetal2 make only the joins to its supply straps. The
signal pins sit on the die boundary on Metal3 and the clock pin on Metal2, so
keep the tracks in front of them free for your wires to the framer, the pulse
shaper, the AXI4-Lite master and the clock generator. The macro halos and
the channels between the partitions lie inside the outline.

Test ports and modes
--------------------

=============  ===============  ============  ================================
Mode           ``test_mode``    ``scan_en``   Use
=============  ===============  ============  ================================
``func``       0                0             Normal operation at 120 MHz
``shift``      1                1             Scan shift at 25 MHz on ``clk``
Capture        1                0             One capture cycle between shifts
=============  ===============  ============  ================================

The block has eight scan chains, full scan with mux-D flip-flops. Chains 0 to
3 (``scan_in[3:0]`` to ``scan_out[3:0]``) each run through the four
partitions in series, with a lockup latch at every partition's scan output.
Chains 4 to 7 (``scan_in[7:4]`` to ``scan_out[7:4]``) cover the top's own
logic.

Hold ``test_mode`` high for the whole test. The reset synchronizers then pass
the reset pins directly, and the AXI clock gate passes every core edge. Hold
``rst_n`` and ``axi_rst_n`` inactive while shifting. In functional use you tie
``test_mode``, ``scan_en`` and ``scan_in`` low, and ``scan_out`` reads zero.

Views
-----

``make handoff RUN=NAME`` builds the views of both levels, ``bangor_bae``
and ``bae_channel``, from their final databases, under
``build/handoff/LEVEL/``. Its ``manifest.txt`` names the run and the commit
that made each view. The file names follow the level, with the corner or the
mode added where there is one (``bangor_bae_slow.lib``,
``bae_channel_shift.sdc``), and the power-aware netlist ends in ``.pg.v``.

=================  ===========================================  =========================================
View               Content                                      Use it for
=================  ===========================================  =========================================
GDS                The merged layout, partitions and SRAMs      Your stream-out, DRC and LVS
                   included
LEF                Outline, signal pins, TopMetal2 supply       Your floorplan, placement and routing
                   pins and obstructions
Liberty            Timing of the block's ports, one view each   Your static timing with the block as one
                   at the slow, typical and fast corners        cell, setup at slow and hold at fast
Netlist, scan      Gate-level Verilog of both levels with the   Gate-level simulation, scan pattern
                   scan chains                                  generation and checks of the chains
Netlist, power     The same with supply connections             Your LVS of the chip
SPEF               Extracted parasitics of both levels at each  Flat timing across the block's boundary
                   corner                                       with the netlist, in place of Liberty
SDC                Constraints of the ``func`` and ``shift``    The budgets and exceptions under which the
                   modes, as the views were timed               views were made
=================  ===========================================  =========================================

The partition's LEF in the hand-off covers Metal1 to Metal4 over the whole
partition and Metal5 between its bands. The flow's own copy,
``bae_channel.lef``, leaves Metal1 to Metal4 open in the bands, where the
top places obstructions of its own, because the global router lowers the
Metal5 capacity above a block's lower-layer obstructions. Use the hand-off
copy for anything outside the flow.

The block's Liberty view is timed with ``clk`` alone. The generated clocks
``aclk`` and ``axi_clk`` are removed in the sessions that write it, because
with them in place the AXI4-Lite ports got no timing arcs. The view therefore
relates the AXI4-Lite ports to ``clk``, and ``axi_clk`` has an arc from
``clk``. Your SDC must create ``axi_clk`` as the divide-by-2 clock at the pin
and give the AXI4-Lite ports the multicycle paths that the block's own SDC
gives them. ``VDD`` and ``VSS`` appear in the view as supply pins with a
voltage map.

The SPEF views at the slow and fast corners are scaled from the typical
extraction by fixed factors (resistance 1.17 and 0.83, coupling 1.105 and
0.895, ground capacitance 1.155 and 0.852), the median ratios of the kit's
corner rule sets to its nominal set. They are close to, but not the same as,
the parasitics that ``signoff`` extracts, so use them for flat timing across
the boundary and take sign-off figures from ``signoff``.
