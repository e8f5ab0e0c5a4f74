Bangor-BAE integration notes
============================

You place Bangor-BAE as one hard block in IHP SG13G2, with the framer on its
east side, the pulse shaper on its west side, and the clock generator at its
northeast corner. It runs on one 120 MHz core clock, forwards a 60 MHz clock
for its AXI4-Lite port, and takes a 10 MHz time reference. The ports and
registers are described in the interface description (*Bangor-BAE
interface*).

Clocks
------

You drive ``clk`` at 120 MHz (8.333 ns) into the pin at the northeast corner.
Inside the block the clock reaches every register and SRAM within 5.1 ns,
with at most 0.7 ns of skew. The Liberty view carries the block's insertion
delay, so your tree can balance the framer and the pulse shaper against it.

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
``rst_n``       4 cycles    The whole core, the plan and the four channels
                            return to reset, ``fr*_ready`` and ``ps*_valid``
                            go low, and the AXI4-Lite port accepts nothing
                            until the core leaves reset.
``axi_rst_n``   16 cycles   Only the AXI4-Lite slave returns to idle, and a
                            forwarded access is dropped. The sample streams
                            and the plan run on.
==============  ==========  ===============================================

An AXI4-Lite access that a core reset cuts ends with SLVERR. The specification
(section Clocks and resets) gives the full effect of each reset.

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

``tod_ref`` is asynchronous to ``clk`` and passes a two-stage synchronizer.
Its path from the pin to the first stage is bounded at 8 ns by a
``set_max_delay``, with no hold check. Keep its high and low phases each
longer than two core cycles (16.7 ns), which a 10 MHz reference near 50% duty
cycle does.

The timing assumes that every input is driven by an ``sg13g2_buf_2`` and that
every output drives 20 fF. With a weaker driver or a heavier load, time the
path again with the block's Liberty view.

Scan
----

The block has eight scan chains, full scan with mux-D flip-flops, shifted at
25 MHz on ``clk``. Chains 0 to 3 (``scan_in[3:0]`` to ``scan_out[3:0]``) each
run through the four partitions in series, with a lockup latch at every
partition's scan output. Chains 4 to 7 (``scan_in[7:4]`` to
``scan_out[7:4]``) cover the top's own logic.

Hold ``test_mode`` high for the whole test. The reset synchronizers then pass
the reset pins directly, and the AXI clock gate passes every core edge. Hold
``rst_n`` and ``axi_rst_n`` inactive while shifting, raise ``scan_en`` to
shift and lower it to capture. In functional use you tie ``test_mode``,
``scan_en`` and ``scan_in`` low, and ``scan_out`` reads zero.

Pins
----

=======  ==================================================================
Edge     Pins
=======  ==================================================================
North    ``clk``, at the east corner
East     ``fr0_*`` to ``fr3_*``, ``tod_ref``, the AXI4-Lite port with
         ``axi_clk`` beside it, ``rst_n``, ``axi_rst_n``, ``test_mode``,
         ``scan_en``, ``scan_in``, ``scan_out``
West     ``ps0_*`` to ``ps3_*`` in channel order, ``ps0`` at the north
South    none
=======  ==================================================================

Power
-----

The block's supply pins are its horizontal TopMetal2 straps for VDD and VSS,
which run over the whole block. Each strap is at most 5 um wide, or else at
least 5 um from its neighbours, to meet TM2.bR. You join your grid to them on
TopMetal2, at the block's edges or with straps of your own that follow the
same rule where they run beside the block's. The block uses no layer above
TopMetal2.

The static IR drop limit is 3% per rail, shared as 2.0% inside a partition
and 1.0% at the top. The 3% is counted from the TopMetal2 straps, so the drop
of your own grid up to the straps comes on top.

Views
-----

The Makefile builds the hand-off views under build/. Their targets will be
named in the README.

==========  =================================================================
View        Contents
==========  =================================================================
GDS         The full layout, partitions and SRAMs included
LEF         Outline, signal pins, TopMetal2 supply pins and obstructions
Liberty     Timing model of the block's ports at the sign-off corners
Netlist     Gate-level Verilog of the top and the partition, scan included
SPEF        Extracted parasitics of both levels at the sign-off corners
SDC         Constraints of the functional and scan-shift modes
==========  =================================================================
