Bangor-BAE design review
========================

The plan was reviewed before design work by reading the requirements and the
plan and working concrete cases through them step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. The table keeps
every case that failed, with the fix as the specification now states it and
the testbench run or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Every correction went straight into the rate, and the NCO integrates
       the rate, so the loop integrated twice. A beam starting 4 ns late under
       a gain that halves the error swings through 4, 2, −1, −3.5 and
       −4.25 ns and never settles, whatever the gain.
     - high
     - ``loop_compare`` sends the increment form Kp (e − e_prev) + Ki e with
       e_prev kept per beam, and the channel adds it to ``ACC``. The round
       trip is 7 cycles, at its limit.
     - loop
   * - 2
     - A dwell command carried a beam but no start. With the command
       40 cycles ahead and a 16-cycle prefetch, the channel could not place
       the beam switch, guard and stamp, nor split two dwells of one beam in
       a row.
     - high
     - A dwell starts exactly ``DWELL_LEAD`` (32) cycles after its command
       reaches the partition, and a second command for the active beam starts
       a new dwell.
     - latency
   * - 3
     - The first sample is the first wrap after the start, so at
       60 Msymbol/s stamp less start can only be d or d + 8.33 ns. A target
       of d + 12 ns or of 1 us gives an error of one sign on every dwell, and
       the unbounded rate ramps until the FIFO overflows.
     - high
     - The error is taken at the symbol boundary against the start plus
       ``DELAY_TARGET`` mod Ts and wrapped into half a symbol period each
       way, using the per-beam ``SYMBOL_PERIOD``. ``ACC`` is held within
       ±``RATE_WINDOW``.
     - loop
   * - 4
     - A stamp held only the cycle's ToD, so every boundary inside one
       8.33 ns cycle gave the same stamp and the loop dithered by about 4 ns.
     - medium
     - ``stamp_phase`` carries residue bits 23:16, and the top subtracts the
       residue times Ts from the stamp.
     - loop
   * - 5
     - With a swap armed, entry 0 had already been read ahead from the old
       bank, so the new plan began with the old entry 0 (on every swap of a
       one-entry plan). A shadow write just before the flip could land in the
       new active bank or meet a sequencer read.
     - medium
     - The banks flip when the read-ahead pointer wraps to entry 0, with
       ``PLAN_LENGTH`` and ``PLAN_PERIOD`` double-buffered. While
       ``STATUS.SWAP_PENDING`` is set, writes to the shadow bank and those
       registers are refused with SLVERR.
     - plan
   * - 6
     - The divider was cleared while both resets were asserted. Taken from
       the synchronized resets this deadlocks the AXI reset synchronizer, and
       taken from the pins it releases asynchronously. In a joint reset
       ``axi_clk`` also stopped, leaving the AXI master without a clock.
     - medium
     - The divide-by-2 register toggles through every reset. One synchronous
       clear when ``rst_n`` is released sets its phase and can only stretch
       one half-period of ``axi_clk`` by a core cycle.
     - reset_core, reset_axi, reset_both
   * - 7
     - An AXI write forwarded to the core and then a core reset left the
       response missing while the slave kept accepting. An AXI reset during a
       partition register read let the late answer complete the first read
       after the reset.
     - high
     - The slave keeps its ready outputs low while the core is in reset and
       ends a cut access with SLVERR. An AXI reset makes the core drop the
       forwarded access and its late response. ``rst_n`` is held at least
       4 cycles and ``axi_rst_n`` at least 16.
     - reset_core, reset_axi, reset_both
   * - 8
     - The register bus had 42 partition inputs for 44 wires and no channel
       select. A write to channel 2's beam-5 rate wrote all four channels, and
       a read returned four answers OR-ed together.
     - medium
     - ``reg_addr[9:0]`` carries the channel in bits 9:8, decoded against
       ``channel_id``. A channel that is not selected drives zero on
       ``reg_ready`` and ``reg_rdata``, and the top ORs the four answers.
     - smoke
   * - 9
     - SRAM clock pins leading by 0.4 ns inside a 0.3 ns partition share
       gave 0.75 to 0.9 ns of skew against 0.7 ns. The plan also understated
       the SRAM read time (6.6 to 6.9 ns) and input hold (1.1 to 1.4 ns).
     - high
     - SRAM clock pins lead the partition's flip-flops by at most 0.15 ns,
       inside its 0.3 ns share, and the SRAM figures come from the Liberty.
     - clock insertion and skew script
   * - 10
     - 14,000 top cells at 50% need about 0.56 mm², but counted over the
       east region, the channels and the strip (about 1.1 mm²) the top sat
       near 25%. Flat plan SRAMs also fixed the east region at 865 um or more.
     - medium
     - Top utilization is counted over the east region alone, the plan SRAMs
       stand upright, and the first outline is about 4,200 by 1,200 um.
     - floorplan check in CI
   * - 11
     - ``aclk`` from a divider register, a cell and a mux with a tree of its
       own reached the AXI registers about 1.3 ns late, near 5.9 ns against
       the 5.1 ns insertion limit, with 1.3 ns of skew on AXI-to-core
       transfers.
     - high
     - ``aclk`` is ``clk`` through a clock gate enabled by the divide-by-2
       register, a gated branch of the same tree at the same insertion.
     - clock insertion and skew script, flat timing
   * - 12
     - TopMetal2 straps allowed "5 um wide or 5 um apart", so 10 um straps
       4 um apart met the plan and failed TM2.bR.
     - low
     - Each TopMetal2 strap is at most 5 um wide, or else at least 5 um from
       its neighbours.
     - TM2.bR spacing script
   * - 13
     - ``axi_clk`` taken straight from the divider rose one core edge, half
       its period, before ``aclk``, so the 7.5 ns AXI budgets could not
       close. Generated clocks written as a plain divide-by-2 hid the offset.
     - high
     - ``axi_clk`` is driven from the inverted divider, so it rises on the
       same core edge as ``aclk``, and both generated clocks are defined by
       their true edges.
     - flat timing
   * - 14
     - Absolute start times kept the plan from repeating. In a two-entry plan
       starting at 1,000 and 2,000 ns, both starts have passed after the
       wrap. A swap armed with no plan running never flipped, so shadow
       writes stayed refused.
     - high
     - Entries hold offsets from ``EPOCH``, and the double-buffered
       ``PLAN_PERIOD`` is added to ``EPOCH`` at each pass. With no plan
       running, an armed swap flips at once.
     - plan
   * - 15
     - A 60 Msymbol/s beam could not be sped up because the rate was capped
       at 0.5, and a clamped beam never came back because accumulation
       stopped while clamped.
     - high
     - ``RATE_WINDOW`` may reach above a rate of 0.5, with strobes in
       adjacent cycles. ``ACC`` saturates at the window, so a correction back
       toward nominal acts at once.
     - loop
   * - 16
     - Stamps were two cycles early against the dwell start, because ToD
       reaches the partition two cycles late. At 40 Msymbol/s with a zero
       target the error read −16.67 ns and wrapped to +8.33 ns.
     - high
     - The dwell start is defined on the same local ToD as the stamp, so an
       entry of start S begins in cycle t_S + 2 and a boundary on the start
       gives zero error at any rate.
     - loop, latency
   * - 17
     - A full beam FIFO either blocked every beam of its channel or lost
       symbols that the link had already accepted.
     - high
     - A full, enabled beam stalls its channel's stream without loss and
       counts ``STALL_COUNT``. A disabled beam's FIFO is emptied, and its
       symbols are accepted, discarded and counted in ``DISCARD_COUNT``.
     - fifo

The bench runs named in the table pass on the RTL of run trial-1. The flow
checks named for findings 9, 11 and 12 (the clock insertion and skew script,
flat timing across ``aclk`` and ``clk``, and the TM2.bR spacing script) need a
clock tree, routing and a GDS, which do not exist yet, so those rows stay open
until their checks run. The floorplan check of finding 10 runs in CI on the
partition through global placement.
