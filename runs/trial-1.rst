Trial netlist
=============

This run takes the first full-size RTL of both levels through synthesis and
placement. It decided the interpolator order and showed where the top's size
and placed timing stand. The RTL is the one of commit 7fb3057, with the channel
of commit 845eb63.

Cell counts
-----------

Cells are counted after synthesis with the flow's script (``make synth``),
without buffers and tie cells. The channel was synthesized at both orders.

===============================  ============  ===========  ===========  ========
Level                            Logic cells   Flip-flops   Clock gates  Buffers
===============================  ============  ===========  ===========  ========
``bae_channel``, order 3         29,657        3,117        62           7,821
``bae_channel``, order 2         20,751        2,821        62           1,680
``bangor_bae`` without channels  47,212        5,981        133          49,579
===============================  ============  ===========  ===========  ========

The estimate is 16,000 cells per partition and 14,000 at the top, 78,000 in
all. Order 2 comes nearest, so ``INTERP_ORDER`` is 2. The block then holds
4 x 20,751 + 47,212 = 130,216 logic cells. The partition is 30% over its
estimate because the specified Horner arithmetic needs two 21 x 12 multipliers
per component even at order 2. The top is 3.4 times its estimate.
``loop_compare`` alone is about 26,900 cells: four parallel lanes, each with
two 17 x 21 gain products, an 8 x 20 residue product and the error wrap, and
about 2,700 bits of per-beam tables. The locked size limit of the top is 28,000
cells, so the size check allows 42,000, and the top's 47,212 miss it.

The synthesis script sets an output load that ABC reads in picofarads, which is
what inserts about 50,000 buffers at the top and 7,821 in the order-3 channel.
With Yosys's default ABC script the top has 37,620 cells. Both figures are
kept, and the script is to be corrected before the next run.

Placement
---------

================  =================  ============  ========  ========  ==========
Level             Die (um)           Utilization   WNS (ns)  TNS (ns)  Hold (ns)
================  =================  ============  ========  ========  ==========
``bae_channel``   962.88 x 1156.68   53.0%         +0.038    0.000     -0.069
``bangor_bae``    5754.24 x 1186.92  50.0% (east)  -3.438    -1238.8   -0.318
================  =================  ============  ========  ========  ==========

Figures are at the slow corner with ideal clocks, 5% derates and 250 ps setup
uncertainty, from ``5_place.summary`` of each level. Hold is not repaired
before the clock tree.

The partition meets the 0.42 ns target with margin. Its worst paths are the
reset's recovery checks, with 1.9 ns of slack.

The top misses it. Its worst path is the core reset's recovery check across
the 5.75 mm die::

   u_clock_reset.u_core_reset.stage2/Q   0.322
   place34939/X (sg13g2_buf_16)          4.811
   place34938/X (sg13g2_buf_2)           6.245
   place34937/X (sg13g2_buf_4)          10.063
   ps2_data[0]/RESET_B                  11.198   slack -3.438

The next are the output paths of channel 3's pulse-shaper pin registers,
from register to pin against the 4.2 ns budget (slack -2.38 ns). Their
placement in that run was not recorded, so their cause is still open. The
reset's cause is distance. The die is wider than the plan's 4,200 um because
the top's logic is 3.4 times its estimate, and no reset station sits between
the east region and the west strip.

Fixes for the next run
----------------------

* Release the core reset through one reset station per region, all of equal
  depth, so that no recovery path crosses the die.
* Hold the pulse-shaper pin registers in the west strip and read their
  output paths again.
* Correct the output load in the synthesis script and count again.
* Reduce the top, starting with ``loop_compare``, and recompute the outline.

Mutants
-------

``signoff run signoff/bangor_bae.toml --only mutants`` passed both bars on this
RTL (483 s on 8 cores in the CI run). Nine mutants survived and still need
better tests, since the bars allow for them but the bench does not yet catch
them:

* ``dwell_control.sv:165``, a lane's flush selected by a stuck beam bit.
* ``input_station.sv:45``, the skid buffer's count without reset.
* ``dwell_control.sv:227``, ``consume_mu`` without reset.
* ``beam_fifo.sv:50``, the head-taken test stuck at 0.
* ``plan_memory.sv:89``, bit 7 of the plan pointer stuck at 0 (plans of more
  than 128 entries are not run).
* ``event_counter_bank.sv:31``, two mutants of the shared counter adder.
* ``channel_registers.sv:121``, the ``BEAM_ENABLE`` decode stuck at 0 in one
  channel.
* ``axi_lite_slave.sv:46``, the read side ignoring the core reset.

Layout
------

.. image:: trial-1/bae_channel_place.png
   :width: 400

The placed partition: FIFO SRAMs against the north and south edges, logic
between them, sample pins on the west edge and the top's pins on the east.
