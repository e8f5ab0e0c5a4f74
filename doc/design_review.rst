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
     - The slave takes no access once its synchronized copy of the core's
       reset state shows the core in reset, and ends a cut access with
       SLVERR. An AXI reset makes the core drop the forwarded access's
       result. The minimum reset lengths are derived in the specification.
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

Closure review
--------------

The first routed top (run third-pass) was read against the requirements, and
the reshaped floorplan was then reviewed on its own by a reviewer that had no
part in it. Rows 18 to 28 are the findings from the routed top, rows 29 to 37
those of the floorplan review. A test or run marked open has not run on the
reshaped design yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - The block was 4.9:1, because it kept the partition's 1,157 um height
       and grew east, and about 270 x 220 um beside each FIFO SRAM held
       nothing.
     - high
     - The partition is as narrow as its SRAMs, halos and gaps allow and as
       tall as its rows need at 53% (770.40 x 1,341.90 um). The block is
       4,800.00 x 1,349.46 um, 3.56:1, with the east region at 50% (4,752.96
       um wide until the plan column lost its rows, row 48).
     - floorplan check's aspect item (3.3 to 3.7), run sixth-pass
   * - 19
     - Channel 0's symbol link ran 4.6 mm from the input station at the east
       pins to ``u_channel0``, against the 3.5 mm haul behind the
       partition's 2.5 ns input budget.
     - high
     - The input stations, their link and ready registers included, are
       moved into a column 600 to 700 um west of the east pins, which brings
       the link to about 3.3 mm and leaves the framer's haul under 0.8 mm.
     - flat setup on ``sym_*`` of every channel, open
   * - 20
     - The detailed router routed the clock trunk as ordinary nets, up to 6.7
       times their span, so the partitions were clocked from 3.48 to
       8.15 ns.
     - high
     - The trunk is routed alone before any other net, with twice the width
       and spacing on Metal5, and its stage fails on a net over 1.3 times its
       span. Later stages time it with its extracted parasitics.
     - trunk stage's length report, within 5% of the span (run sixth-pass);
       on the north band's Metal5 since the die margins are obstructed (run
       seventh-pass, row 41); flat clock insertion and skew, open
   * - 21
     - The top's sinks spread over 1.58 ns at global route, because its
       groups were matched on their means.
     - high
     - Every leaf of the top's tree is brought to the partitions' flop
       arrival by delay cells, ``aclk``'s registers included.
     - clock report at global route, flat clock check, open
   * - 22
     - The top's flow allowed global-route overflow and skipped the repairs,
       the antenna repair and the routed ECO.
     - high
     - The global route stops on any overflow, and every repair, the
       antenna repair and the ECO run at both levels.
     - the flow's stage scripts, run sixth-pass
   * - 23
     - The west strip's north end had no room for ``ps0``'s registers, their
       clock delay cell and diodes (DPL-0036).
     - medium
     - The strip takes the 60 um channel limit.
     - antenna repair at the top, open
   * - 24
     - The east region went from 50% to 66.0% placed and 71.8% routed.
       Timing-driven placement kept 25,560 buffers from repairs on a
       half-spread placement (224,000 um2).
     - medium
     - Global placement keeps only the buffers of its repairs below 30%
       overflow (``keep_resize_below_overflow`` 0.3), since with none kept
       the place stage left setup at -3.9 ns (run sixth-pass). Of the
       buffers it keeps, the place stage removes each that stands alone on a
       net of under 400 um within the fanout limit, and the top's clock tree
       takes ``sg13g2_buf_4`` leaves and an ``sg13g2_buf_8`` tree where the
       builder chose ``sg13g2_buf_16`` throughout.
     - floorplan check's utilization item: 68.0% at global route in run
       eighth-pass (run I); 58.7% placed and 61.9% after the tree in run
       ninth-pass (run L2), against 61.1% and 65.8% in run I; after global
       route and detailed route, open
   * - 25
     - The partitions' scan inputs were tied low in the RTL and joined at
       layout, so the equivalence and RTL checks failed ``macros``.
     - medium
     - The top joins the chains in series in the RTL, after the freeze, and
       the flow stitches only chains 4 to 7.
     - ``equiv-scan-join``; ``signoff`` rtl ``macros`` 1,224 of 1,224
   * - 26
     - Neither SDC limited the clock-path transition, and five clock pins
       were over 150 ps at the typical corner.
     - medium
     - Both SDCs set 0.22 ns on the clock path, and the clock-slew check
       reads every pin of the clock network at each corner and mode and
       fails without a limit.
     - ``check-clock-slew``, ``check-clock-slew-fails``
   * - 27
     - The bench anchored absolute ToD alignment on the first dwell start it
       saw, so a design that starts every dwell one cycle late passed.
     - medium
     - The bench checks dwell starts and stamps against ``EPOCH`` and the
       plan entries.
     - ``bench-absolute``, ``bench-absolute-fails``
   * - 28
     - The size rows listed the cell estimates as misses although the
       measured sizes are the planned ones.
     - low
     - The specification states the planned sizes with the top's cells by
       unit.
     - specification, Size
   * - 29
     - The top's global placement read ``floorplan(east_edge_offset)`` at a
       commit whose top settings did not set it, so a clean checkout stopped
       there. CI places only the partition.
     - high
     - The top's settings and the scripts that read them land together.
     - make of the top through placement from a clean checkout, open
   * - 30
     - The station patterns missed the 140 link registers and four ready
       registers, which synthesis names after the top's nets, so the placer
       alone set the link's length.
     - medium
     - The link and ready registers are found by what they drive and moved
       into the column with the stations.
     - 144 registers found on the placed top of run sixth-pass; flat setup
       on ``sym_*``, open
   * - 31
     - As a fence, the station column took 134,190 um2 of rows for
       20,321 um2 of registers and made the placer diverge (GPL-0307). Its
       replacement moves the registers after global placement and leaves
       their logic behind, and nothing holds them in the column after
       legalization.
     - medium
     - Each channel's station registers, link and ready registers included,
       are moved after global placement into a block of the column at the
       height of that channel's framer pins (row 39).
     - positions after legalization within 18 um of their blocks, run
       seventh-pass; after the clock tree, open
   * - 32
     - ``ps3``'s pins lie 1.0 to 1.1 mm below ``u_channel3``'s ``smp_*``
       pins and 2.5 mm west, so a register beside its pin makes the sample
       haul up to 3.62 mm, over the plan's 3.5 mm. The output budget keeps
       0.35 ns over its sum.
     - low
     - A haul item in the floorplan check covers the sample buses.
     - flat setup on ``smp_*`` of ``u_channel3``, open
   * - 33
     - The east gap beside the FIFO SRAMs shrank from 253.4 to 54.7 um, and
       no document gave its track count.
     - low
     - The bus plan gives it: 113 Metal2 and 113 Metal4 tracks for 112 nets
       in the north band and 108 in the south, and 63 each in the 30.2 um
       west gap for 44 nets.
     - partition global route without overflow, detailed route without
       violations, run sixth-pass
   * - 34
     - ``tod_time[47:32]`` and ``reg_wdata[31:24]`` have no load in the
       partition, yet take 24 north-band tracks over every partition.
     - low
     - The bus plan states it; the top ties them at each instance if a band
       runs short.
     - bus plan recount on the routed top, open
   * - 35
     - The ``channel_id`` pins sit between the bands, where the channel
       strips have no rows, so their tie cells land up to 231 um away.
     - low
     - Place ``channel_id`` in the south band.
     - open
   * - 36
     - The reshaped partition's tree takes 1.974 ns at global route against
       its 1.6 ns share, which leaves 0.13 ns of the 5.1 ns limit with the
       top's 3.0 ns.
     - low
     - Shorten the partition's tree, or restate the split between the levels.
     - flat clock check, open
   * - 37
     - The specification, the bus plan and the budgets page still gave the
       old outline, the 40 um strip and the stations at the east edge.
     - low
     - The pages give the built outline, the strip and the station column.
     - reading against run sixth-pass's floorplan reports
   * - 38
     - While the interface description was completed, the RTL was read to
       count lock while the DPLL is disabled (``tod_dpll``), so
       ``STATUS.DPLL_LOCKED`` can read 1 with the DPLL off, where the
       specification says the lock count stays at zero. The bench's model
       counts the same way, so the bench cannot see it.
     - medium
     - The specification stands. The RTL holds the lock count at zero while
       the DPLL is disabled, and the bench's reference does the same and
       checks ``STATUS.DPLL_LOCKED`` with the DPLL off, also after a disable.
       The update that ends after an enable is stated in the specification.
     - ``dpll`` run; ``make bench-dpll-disabled`` and
       ``bench-dpll-disabled-fails`` (the old counting fails the run)
   * - 39
     - All four input stations kept the height of the partitions' link pins
       and filled the north end of their column to 94-100%, which left
       9,446 gcells of global-route overflow there.
     - high
     - Each station takes a block of its own in the column, at the height of
       its channel's framer pins.
     - run seventh-pass, run D: 7 gcells of overflow left in the east region
   * - 40
     - The global router takes a block's obstructions below Metal5 into the
       capacity of Metal5 above them, so the bands over a partition kept 8 or
       9 of 17 tracks a gcell, and the crossings of ``u_channel3`` overflowed
       by 13,060 gcells.
     - high
     - The abstract covers Metal1 to Metal5 between the bands only, the top
       covers Metal1 to Metal4 over each partition with its own
       obstructions, and a separate LEF covers them whole for chip
       integration.
     - router resources with five variants of the LEF; run seventh-pass, run
       E: no overflow
   * - 41
     - The clock trunk ran on Metal2 and Metal3 in the 3.78 um die margin
       above the partitions, outside the bands.
     - medium
     - The die margins over the partitions are obstructed up to Metal5.
     - trunk stage's layer report: 820 um of Metal5 on each tap net, run
       seventh-pass
   * - 42
     - The leaf balance of the top's tree read arrivals on stale parasitics
       after each delay cell, and flipped the same 314 leaves in every pass.
       Leaves read 2.84 to 3.20 ns were 1.95 to 2.87 ns once routed.
     - high
     - The edited clock nets are routed again and read between passes, and
       each leaf moves one way.
     - run E's database: 3.09 to 3.25 ns against 3.14 ns in 4 passes, run
       seventh-pass
   * - 43
     - With the slow and fast corners loaded together, the flow gives
       ``aclk`` the slow corner's source latency at the fast corner as well
       (3.62 ns against 1.75 ns), so the flow reads hold into ``aclk``
       registers up to 2.27 ns short. The global-route stage's hold repair
       then gives up without a buffer, and real fast-corner misses stay:
       timed with the fast corner alone, ``aclk`` arrives 0.56 ns after the
       core leaves and hold misses by 0.310 ns (func) and 0.414 ns (shift).
     - high
     - The top's ECO adds a hold pass with the fast corner loaded alone
       (``ECO_PASS=fast_hold``). The cause, a tree matched at the slow corner
       with delay cells that scale differently from buffers, stays.
     - run eighth-pass: fast-corner timing of run I's global-route
       database; the pass on a copy of the partition; the pass on the top,
       open
   * - 44
     - Leaf delay cells added after cells were taken out through the
       database stopped the resizer with EST-0104, and cells written through
       the database stopped the timing repair after the match the same way.
     - high
     - Each leaf pass inserts with the resizer first and takes cells out
       after its insertions, and the parasitics are read again before the
       next pass.
     - run E's database: the match and a timing repair after it run clean
       (run seventh-pass); run I's global-route stage ran to the end from
       ``make`` (run eighth-pass)
   * - 45
     - The specification promised that a symbol written into a beam FIFO is
       certainly available 8 cycles later at rates of 2/3 or below. The RTL
       misses it up to 10 cycles after the write (a four-symbol burst into
       the waiting beam while the active beam in the same SRAM takes two reads
       in three), and the bench's reference checked only from 16 cycles.
     - medium
     - The specification gives 11 cycles, with the worst case, and the
       reference checks from 11.
     - run eighth-pass: exhaustive search on a model of the two lanes,
       random search on the partition RTL (four seeds), the top bench's
       eleven tests over ten seeds, and a directed burst at the bound
   * - 46
     - The global-route stage's antenna repair left a wire on 57,438 nets
       once it inserted jumpers, and the detailed router took them as routes
       at gcell centres and stopped with DRT-1231 on 69 pins that they
       crossed (run I).
     - high
     - The detailed-route stage removes every wire but the clock trunk's
       before routing.
     - run eighth-pass: run I stopped, run J routed past the same point with
       no DRT-1231
   * - 47
     - The global router counted the full Metal5 over the plan SRAMs, where
       the supply's via arrays under every TopMetal1 strap and the TopVia1
       pads of each turn leave far fewer tracks. It filled the east SRAM's
       Metal5 with the east region's own nets, and the detailed router left
       2,131 Metal5 shorts there.
     - high
     - The top's global route keeps 75% of Metal5 (the share that the via
       pads leave) and half of TopMetal1 over both plan SRAMs, 10 um inside
       their outlines (``flow/bangor_bae_route_regions.tcl``), and the plan
       column holds no logic (row 48). Keeping 30% of Metal5 left 984 gcells
       of overflow after 100 iterations (run ninth-pass, run K).
     - run eighth-pass, run J: 2,500 violations after seven iterations; run
       ninth-pass, run L2: no overflow after 21 iterations; detailed route,
       open
   * - 48
     - The plan's shared logic column between the plan SRAMs counts as the
       east region's rows, and the placer filled it with 2,200 of the east
       region's cells, of which only 253 flops belong to the plan memory.
       489 of the 726 nets that the global router took across the east plan
       SRAM on Metal5 joined those cells to the rest of the east region, 45
       to 63 in each 50 um of its height.
     - high
     - The plan column holds no logic over the plan SRAMs' height, and the
       east region is widened by its area so that the start stays at 50%.
       The SRAMs' capture and address registers stand east of the east
       SRAM. This departs from the plan, whose column holds the SRAMs'
       pin-side logic. Since run eleventh-pass the column's rows stay,
       under a soft blockage, for repeaters alone (row 49).
     - run ninth-pass, run L2: no global-route overflow after 21
       iterations, floorplan check 32 of 32 on the placed database;
       detailed route and the SRAMs' setup at sign-off, open
   * - 49
     - With no rows in the plan column, the place stage's long-wire
       repeaters on nets across the plan SRAMs and the column were
       legalized into the nearest rows, 335 of them in the 90 um strip
       north of the SRAMs, whose 50 um bins rose from 65% to 101% of their
       rows; 839 of the detailed router's 1,120 markers after eight
       iterations lay there (run tenth-pass, run M1).
     - high
     - The column's rows are kept under a soft blockage
       (``floorplan(plan_column_rows)`` ``repeaters``), which global
       placement honours and repair and legalization do not, and which the
       start utilization leaves out. Global placement counts a blockage into
       every region, so the global-place stage takes each soft blockage and
       its rows out for global placement and puts them back after it (run
       N1 diverged in the west strip's region without that).
     - run eleventh-pass, run N2: 249 buffers in the column at global
       route, the two bins north of the column at 78% and 73% against 100%
       and 94%, no overflow, floorplan check 32 of 32; detailed route, open
   * - 50
     - The top's detailed router kept about 110 markers through its
       iterations 8 to 10, each iteration taking 8 to 17 minutes, so that 64
       iterations would not end in a session. 41 of the 71 on Metal2 lay
       within 2.5 um of a TopMetal1 strap's centre, at the pins of dense
       cells beside the five-cut via stacks that join every rail to the
       straps (run twelfth-pass).
     - medium
     - The top's detailed route ends after iteration 12, with one antenna
       round, and the ECO stage clears what remains: it pads the cells under
       each marker on Metal1 to Metal3 apart, keeps the rows beside the via
       stacks near them free for its legalization and routes every net that
       a marker names again. Three-cut stacks were tried on a branch and
       left the cluster.
     - run twelfth-pass, run A: 46 violations after iteration 12 and the
       antenna round; run B: 44 before its antenna round; the ECO's
       result, open
   * - 51
     - After detailed route the top missed setup by 1.886 ns with extracted
       parasitics, against +0.641 ns at global route, and its clock
       insertion rose from 3.094 to 4.693 ns. The ``clk`` port's net, 1,392
       um from the pin to the east root buffer and to the trunk's head, is
       not a trunk net: it read 0.035 pF (its pins) at global route and
       0.214 pF extracted, on the port's ``sg13g2_buf_2`` driver; the east
       root buffer that the flow creates at the pin stands 1.4 mm from it
       after the clock-tree stage, since the tree builder moves a listed
       root net's driver to the root of its H-tree. The worst
       path's 24 nets read 20% more wire capacitance extracted than
       estimated (run twelfth-pass, run A).
     - high
     - Open. The east root buffer is to stay at the pin (held there through
       the tree builder, or put back after it, so that the long wire hangs
       on a root buffer rather than on the port), and the estimate before
       detailed route must read the wires that extraction reads, or leave
       that margin.
     - run twelfth-pass, run A; the roots put back after the tree builder
       (commit a0b17a3): the ``clk`` port's net read 0.040 pF and 0.100 ns
       extracted in run thirteenth-pass, run D1; the estimate, rows 52 and
       53; setup open
   * - 52
     - The flow's wire models, the platform's layer values, read the top's
       routed wires 35% lighter than its extraction on the same routed
       lengths (830.3 against 1,119.2 pF over 33,599 nets): Metal5, where the
       top runs most of its wire, at 0.086 against 0.194 fF/um. The flow
       also extracted nominal wires for both corners, where sign-off times
       the slow corner with maximum and the fast with minimum wires, about
       11% from nominal (run thirteenth-pass).
     - high
     - The top's estimates take a fit of its layer, via, signal and clock
       wire values to the extraction of a routed top (``make wire-fit``,
       ``scripts/correlate_rc.py``), and each corner's estimates and
       extraction are scaled by 1.11 (slow) and 0.89 (fast). Open until a
       top routed with them shows the estimate at global route within reach
       of the extraction.
     - run thirteenth-pass; fix on branch ``rc-model``, open
   * - 53
     - From the trunk stage on, the top was timed and repaired without wires:
       reading the trunk's SPEF after an estimate replaced the estimate of
       every other net, so run D1's global route read +0.867 ns of setup
       and 3.024 ns of clock insertion where its wires give -1.964 ns and
       5.406 ns, and its detailed route extracted -2.559 ns and 5.134 ns.
       The clock matching at global route had also put its delay cells
       straight on the groups' long root nets (1.71 ns of slew on the east
       group's) and left the SRAMs out (1.06 ns early) (run
       thirteenth-pass).
     - high
     - The estimate is written with the trunk's nets put in from their SPEF
       and read as one (``estimate_with_trunk``, ``flow/merge_spef.py``); a
       delayed group's root net is driven by a root-sized buffer at the root
       with the delay cells ahead of it; the SRAMs are held within their
       lead after the match and in the ECO. Open until a top routed with
       them holds its global-route figures after extraction.
     - run thirteenth-pass; fix on branch ``rc-model``, open
   * - 54
     - Each domain read the other's reset, or registers that the other reset
       clears asynchronously, as plain data. With the assertion reaching two
       registers of one edge at different times, a core reset could clear
       the slave's request while ``bvalid`` stayed low (the bus hangs), raise
       ``bvalid`` with OKAY for a cut access, or complete a handshake with
       no request behind it; an AXI reset could let the core take a partly
       cleared write (``TOD_STEP`` landing in ``TOD_LO``) or set ``busy``
       with no access, so that no later access was answered. Zero-delay
       simulation cannot show these.
     - high
     - The slave reads the core's reset state through a two-stage
       synchronizer on ``aclk``, and its own reset asserts on an ``aclk``
       edge, so the request and its payload change only on ``aclk`` edges.
       The register file's response registers have no asynchronous reset,
       hold still once loaded and are shown to the slave only after a
       synchronizer of the core reset has seen the core out of reset after
       the load. Only with both resets asserted does the slave's reset
       assert at once.
     - ``bench-reset-skew`` (with ``bench-reset-skew-fails`` on the RTL
       before the fix), reset_core, reset_axi
   * - 55
     - The sequencer's look-ahead threshold, the entry's start less 32
       steps, was taken modulo 2^48 ns. An entry whose start lay less than
       32 steps (about 267 ns) above a multiple of 2^48 ns got a threshold
       near the top of the range and was not issued until ToD came within
       32 steps of 2^48 ns, about 78 hours later, where the specification
       has a late entry issued at once. A plan written after a core reset
       with ``EPOCH`` = 0 and a first OFFSET below 267 ns waited so. A
       scratch simulation of one-entry plans after a core reset (run
       fourteenth-pass) issued no entry in 20,000 cycles for starts of 0,
       200 and 266 ns, and issued starts of 267 and 300 ns at once as late
       and one of 5,000 ns on time.
     - medium
     - The threshold is formed two bits wider than the ToD count, and one
       below zero is taken as zero, so ToD has reached it and the entry is
       issued at once and late (commit c1975b4). A start that passes
       2^48 ns before ToD does is still issued at once and late.
     - ``plan_near_zero`` run (offsets 0, 200 and 266 ns, dwells in cycle
       *w* + 41, ``LATE_COUNT`` 1); ``make bench-plan-near-zero`` and
       ``bench-plan-near-zero-fails`` (the RTL before the fix fails the
       run at all three offsets)
