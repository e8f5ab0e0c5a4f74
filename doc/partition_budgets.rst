Bangor-BAE partition budgets
============================

The channel partition ``bae_channel`` is hardened once and placed four times
in ``bangor_bae``, so one set of budgets serves all four instances. Each of
its bus ports faces a register at the top: a station in the east region, a
release register in a channel strip or an output pin register in the west
strip. The wire between them is one haul on a crossing band, with repeaters
in the channel strips and no register on the way (*Bangor-BAE bus plan*). The
budgets below divide the 8.333 ns cycle between that haul and the
partition's own logic behind the port. If you move a station or lengthen a
haul at the top, derive the budget again here and change this page, both
partition SDCs and the partition's sign-off configuration together.

Port budgets
------------

A budget is the delay outside the partition, counted from the mean arrival of
``clk`` at the partition's registers. An input budget is the latest time at
which the top's data reaches the port. An output budget is the time that the
top needs after the port, so the partition must drive the port by the period
less the budget and the 0.25 ns setup uncertainty. The minimum is 0 ns on every
port, which means that the partition meets hold with data that arrives exactly
at the mean clock edge. The top adds hold buffers where a short haul needs
them.

A band port's budget follows from the station and the haul:

===============================================  ==========  ===========
Term                                             Input (ns)  Output (ns)
===============================================  ==========  ===========
Station register, clock to output                0.45
Haul of at most 3.5 mm, repeater in every strip  1.50        1.50
Station register setup                                       0.15
5% derate on the haul                            0.10        0.10
Clock offset between the levels                  0.40        0.40
Sum                                              2.45        2.15
Budget in both SDCs                              2.50        2.50
===============================================  ==========  ===========

The clock offset is the top's 0.2 ns skew share at the partition pins and the
0.2 ns of variation left between the levels. Both sides are held at 2.5 ns, so
the partition keeps 8.333 − 0.25 − 2.5 = 5.58 ns for the path between its
port and its first or last register. The budget holds only while every haul
is at most 3.5 mm. Channel 0's symbol link, the longest, was 4.6 mm with the
input stations at the east pins. The stations now stand in a column 600 to
700 um west of the pins, which makes it about 3.3 mm (run sixth-pass).

The test ports come from the top's own pins, so their budget is the top's pin
budget plus a haul of 2 ns. In functional mode the top's pins get 4 ns,
which gives 6 ns. In scan shift they get 10 ns of the 40 ns cycle, which
gives 12 ns. A
scan input fed by the neighbouring partition's lockup latch changes after the
latch opens on the falling edge, at 20 ns, and one band haul later, so
``scan_in`` is budgeted at 22.5 ns. The partition next to the top's pins gets
its scan data at 12 ns, which is earlier. ``test_mode``, ``scan_en`` and, in
scan shift, ``rst_n`` are held constant by case analysis, and still carry a
budget so that no input is unconstrained.

``channel_id`` is tied at each instance and carries the band budget. ``clk``
has no budget, since the top's clock tree drives it (see the next section).

The edges and bands below are those of the partition's abstract. Every pin is
on Metal3.

================  ===  =====  =================  ==========  ===========
Port              Dir  Width  Edge and band      func (ns)   shift (ns)
================  ===  =====  =================  ==========  ===========
``clk``           in   1      east, north band   clock       clock
``rst_n``         in   1      east, south band   0 to 2.5    0 to 12.0
``channel_id``    in   2      east, middle       0 to 2.5    0 to 2.5
``sym_valid``     in   1      east, north band   0 to 2.5    0 to 2.5
``sym_data``      in   32     east, north band   0 to 2.5    0 to 2.5
``sym_beam``      in   3      east, north band   0 to 2.5    0 to 2.5
``sym_credit``    out  1      east, north band   0 to 2.5    0 to 2.5
``smp_valid``     out  1      west, north band   0 to 2.5    0 to 2.5
``smp_data``      out  37     west, north band   0 to 2.5    0 to 2.5
``smp_dwell``     out  1      west, north band   0 to 2.5    0 to 2.5
``tod_time``      in   48     east, north band   0 to 2.5    0 to 2.5
``dwell_valid``   in   1      east, north band   0 to 2.5    0 to 2.5
``dwell_beam``    in   3      east, north band   0 to 2.5    0 to 2.5
``stamp_valid``   out  1      east, south band   0 to 2.5    0 to 2.5
``stamp_beam``    out  3      east, south band   0 to 2.5    0 to 2.5
``stamp_time``    out  32     east, south band   0 to 2.5    0 to 2.5
``stamp_phase``   out  8      east, south band   0 to 2.5    0 to 2.5
``corr_valid``    in   1      east, south band   0 to 2.5    0 to 2.5
``corr_beam``     in   3      east, south band   0 to 2.5    0 to 2.5
``corr_rate``     in   16     east, south band   0 to 2.5    0 to 2.5
``reg_valid``     in   1      east, north band   0 to 2.5    0 to 2.5
``reg_write``     in   1      east, north band   0 to 2.5    0 to 2.5
``reg_addr``      in   10     east, north band   0 to 2.5    0 to 2.5
``reg_wdata``     in   32     east, north band   0 to 2.5    0 to 2.5
``reg_ready``     out  1      east, south band   0 to 2.5    0 to 2.5
``reg_rdata``     out  32     east, south band   0 to 2.5    0 to 2.5
``test_mode``     in   1      east, south band   0 to 6.0    0 to 12.0
``scan_en``       in   1      east, south band   0 to 6.0    0 to 12.0
``scan_in``       in   4      east, south band   0 to 6.0    0 to 22.5
``scan_out``      out  4      east, south band   0 to 6.0    0 to 12.0
================  ===  =====  =================  ==========  ===========

The sign-off configuration of the partition holds the same figures as the
least budgets that its SDCs may give, and ``signoff run`` fails an SDC that
gives less. Every input is driven by an ``sg13g2_buf_2`` and every output
loads 20 fF, as the top's repeaters and stations do.

Clock at the ``clk`` pin
------------------------

The specification allows 5.1 ns of insertion from the block's ``clk`` pin to
any register or SRAM, and 0.7 ns of skew over all of them. It is shared out
as follows:

================================================  =============  =========
Share                                             Insertion      Skew
================================================  =============  =========
Top, block pin to the four partition pins         3.0 ns         0.2 ns
Partition, ``clk`` pin to every sink              1.6 ns         0.3 ns
Variation between the levels                                     0.2 ns
Left over                                         0.5 ns
================================================  =============  =========

Inside the partition the SRAM clock pins may lead the flip-flops by at most
0.15 ns and never trail them. The top must therefore deliver ``clk`` to each
partition pin at most 3.0 ns after the block's pin, with the four pins within
0.2 ns of each other. The registers on the partition's port paths stay within
500 ps of the mean arrival, which is what the port budgets count from.

The partition's tree has 1.916 ns of mean insertion and 0.317 ns of skew at
the slow corner in its sign-off (run seventh-pass), and 1.977 ns and
0.311 ns in the flow's report. The insertion is about 0.3 ns over the 1.6 ns
share, and that comes out of the 0.5 ns left over (review row 36). The port
skew at sign-off is 0.180 ns and the worst clock slew 67 ps (run
seventh-pass). The partition's Liberty views carry its insertion, so the top
balances its own registers against it.

IR-drop share
-------------

Static drop is limited to 3% per rail over both levels. The partition's
share is 2.0%, counted from its TopMetal1 supply pins to its cell rails, and
the top's is 1.0%, counted from its TopMetal2 straps to the partition's
TopMetal1 pins. The partition's sign-off gives 0.069% (run seventh-pass).
With the top's 0.317% (run third-pass) the sum is 0.386%. The top's share
has not been measured in the 3.5:1 outline.

Layers and bands left to the top
--------------------------------

The partition routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
Metal5 straps over the FIFO SRAMs and vertical TopMetal1 straps, 2.2 um wide
every 50.4 um, which are its supply pins. Over a partition the top has the
following:

============  =================================  ==================================
Layer         Partition                          Top, over the partition
============  =================================  ==================================
Metal1 to 4   Signals, rails, SRAM obstructions  Obstructions only, to keep the
                                                 global router off them
Metal5        Signals outside the bands, SRAM    Signals in the two crossing bands
              straps inside them                 only, 488 free tracks in each
TopMetal1     Supply pins                        Vias down to the supply pins, no
                                                 signal
TopMetal2     Nothing                            Supply straps, joined to the
                                                 partition's TopMetal1 pins
============  =================================  ==================================

The bands lie over the two SRAM rows and span the partition's full width. In
the abstract of run seventh-pass (770.40 x 1,341.90 um) the south band runs
from 3.78 to 223.55 um and the north band from 1,118.35 to 1,338.12 um. The
flow writes these heights beside the abstract (``bae_channel.bands.tcl``),
and the top reads them from there. Inside a band the partition's only Metal5 shapes are its SRAM straps,
a VDD and VSS pair every 90.72 um, 2.0 um wide, five straps to a band. Three
tracks of the north band are kept for the clock trunk. The track count per
bus is in the bus plan.

Feedthroughs
------------

The partition has no feedthroughs. Every pin of its abstract is a port of the
RTL, and every bus that crosses it runs in a band on the top's own wires.
Because the four instances are one hardened block, a feedthrough added later
would exist in all four, with its pins in this table.

Checking the budgets
--------------------

``make check-budgets`` runs ``scripts/check_budgets.py``, which reads the port
table above, both partition SDCs and the partition's LEF, and fails on any
port whose name, direction, width, edge or budget in either mode differs
between them, on an SDC delay that names no port, and on anything it cannot
read. ``CHANNEL_LEF`` selects the LEF, by default the one that the flow
writes. ``make check-budgets-fails`` shows it failing on a copy of this page
with one shift budget changed and on a LEF with one extra pin.

The check passed with the SDCs of this page's commit, both on the flow's
abstract and on the hand-off LEF of the routed partition (run seventh-pass).
