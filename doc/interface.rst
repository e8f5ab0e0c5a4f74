Bangor-BAE interface
====================

This is what you see at the ports and registers of ``bangor_bae`` and of its
channel partition ``bae_channel``. The function behind it is in the
specification (*Bangor-BAE specification*), whose conventions apply here.

Top-level ports
---------------

================================  ====  ======  ==========================================
Port                              Dir   Width   Description
================================  ====  ======  ==========================================
``clk``                           in    1       Core clock, 120 MHz
``rst_n``                         in    1       Core reset, active low, asynchronous
``axi_rst_n``                     in    1       AXI reset, active low, asynchronous
``fr<n>_valid``                   in    1       Framer symbol valid, channel *n* = 0 to 3
``fr<n>_ready``                   out   1       Framer symbol ready, registered
``fr<n>_data``                    in    32      Symbol ``{i[15:0], q[15:0]}``
``fr<n>_beam``                    in    3       Local beam of the symbol
``ps<n>_valid``                   out   1       Sample valid
``ps<n>_data``                    out   37      Sample ``{beam[4:0], i[15:0], q[15:0]}``
``ps<n>_dwell``                   out   1       First sample of a dwell
``axi_clk``                       out   1       AXI4-Lite clock, 60 MHz
``s_axi_awvalid``                 in    1       Write address valid
``s_axi_awready``                 out   1       Write address ready
``s_axi_awaddr``                  in    16      Write byte address
``s_axi_wvalid``                  in    1       Write data valid
``s_axi_wready``                  out   1       Write data ready
``s_axi_wdata``                   in    32      Write data
``s_axi_wstrb``                   in    4       Byte strobes, must be 1111
``s_axi_bvalid``                  out   1       Write response valid
``s_axi_bready``                  in    1       Write response ready
``s_axi_bresp``                   out   2       OKAY (00) or SLVERR (10)
``s_axi_arvalid``                 in    1       Read address valid
``s_axi_arready``                 out   1       Read address ready
``s_axi_araddr``                  in    16      Read byte address
``s_axi_rvalid``                  out   1       Read data valid
``s_axi_rready``                  in    1       Read data ready
``s_axi_rdata``                   out   32      Read data
``s_axi_rresp``                   out   2       OKAY (00) or SLVERR (10)
``tod_ref``                       in    1       10 MHz time reference, asynchronous
``test_mode``                     in    1       Test mode, low in functional use
``scan_en``                       in    1       Scan shift enable
``scan_in``                       in    8       Scan chain inputs
``scan_out``                      out   8       Scan chain outputs
================================  ====  ======  ==========================================

The framer ports are sampled and driven on ``clk``, as are the sample
outputs. The AXI4-Lite ports are sampled and driven on the rising edge of
``axi_clk``. ``test_mode``, ``scan_en`` and ``scan_in`` are held low in
functional use. ``scan_out`` then reads zero, because each chain ends in a gate
that ``test_mode`` holds closed.

Partition ports
---------------

================  ====  =====  =====================================================
Port              Dir   Width  Description
================  ====  =====  =====================================================
``clk``           in    1      Core clock
``rst_n``         in    1      Core reset from its release register at the top
``channel_id``    in    2      Channel number, tied at the top
``sym_valid``     in    1      Symbol from the top's input station
``sym_data``      in    32     Symbol
``sym_beam``      in    3      Local beam
``sym_credit``    out   1      One landing-FIFO entry freed
``smp_valid``     out   1      Sample valid, from the output register
``smp_data``      out   37     Sample word
``smp_dwell``     out   1      Dwell marker
``tod_time``      in    48     ToD broadcast in 1/16 ns, of the previous cycle
``dwell_valid``   in    1      Dwell command
``dwell_beam``    in    3      Local beam of the dwell
``stamp_valid``   out   1      Stamp, one cycle after the marked strobe
``stamp_beam``    out   3      Local beam
``stamp_time``    out   32     Local ToD of the strobe in 1/16 ns, bits 31:0
``stamp_phase``   out   8      Residue bits 23:16
``corr_valid``    in    1      Rate correction
``corr_beam``     in    3      Local beam
``corr_rate``     in    16     Signed correction in units of 2^-24 symbol per cycle
``reg_valid``     in    1      Register request, one cycle
``reg_write``     in    1      Write when high
``reg_addr``      in    10     Channel in bits 9:8, word in bits 7:0
``reg_wdata``     in    32     Write data
``reg_ready``     out   1      Answer, two cycles after the request, if selected
``reg_rdata``     out   32     Read data with ``reg_ready``, else zero
``test_mode``     in    1      Test mode
``scan_en``       in    1      Scan shift enable
``scan_in``       in    4      Scan chain inputs
``scan_out``      out   4      Scan chain outputs
================  ====  =====  =====================================================

Latencies at the ports
----------------------

======================================================  =====================
Path                                                    Cycles
======================================================  =====================
Sample's cycle to ``smp_*``                             14
``smp_*`` to ``ps<n>_*``, every channel                 1
ToD counter to the stamp register, every channel        3
Marked strobe to ``stamp_*``                            1
``stamp_*`` to the beam's new rate in use               7
``dwell_*`` at the partition to the dwell start         32
Sequencer's issue to ``dwell_*`` at the partition       1
``reg_*`` request to ``reg_ready``                      2
``sym_*`` entry removed to ``sym_credit``               1
======================================================  =====================

AXI4-Lite behaviour
-------------------

The slave handles one access at a time. It waits for both ``awvalid`` and
``wvalid`` and then raises ``awready`` and ``wready`` together for one cycle.
``arready`` rises for one cycle when ``arvalid`` is high. No new access is
accepted until the response of the previous one has been taken, and the slave
takes none in the cycle after it raised a ready output. Every ready and valid
output is low while ``axi_rst_n`` is asserted. After ``rst_n`` asserts, a ready
output can still be high, and a handshake complete, at the first four ``aclk``
edges: the slave reads the core's reset state through a two-stage synchronizer
and takes accesses until it shows the core in reset, which is by the third
edge. Such an access ends with SLVERR and nothing of it is performed. From the
fourth edge every ready output is low until the third ``aclk`` edge after the
core leaves reset.

The response is SLVERR when:

* ``wstrb`` is not 1111 (nothing is written),
* the address is not mapped, which includes every address whose bits 1:0 are
  not 00 (writes do nothing, reads return zero),
* the write goes to the shadow bank, ``PLAN_LENGTH`` or ``PLAN_PERIOD`` while
  a swap is pending (nothing is written),
* a core reset cut the access before the core had shown its result to the
  slave.

Writes to read-only registers and to unused bits are ignored with OKAY.
Unused bits read as zero. An access takes at most 28 cycles of ``clk`` from its
acceptance to its response.

Access timing
~~~~~~~~~~~~~

The register file takes an access from the slave in cycle *a*, the core cycle
that begins at the ``aclk`` edge at which the slave raises ``awready`` and
``wready``, or ``arready``, one ``aclk`` period before the handshake. An access
is therefore forwarded, and a write can take effect, before its handshake
completes. The register file performs a global or beam-table access in cycle
*a* + 1. A write performed in a cycle
takes effect from the next cycle, and a read returns the value that the
register holds in the cycle in which it is performed. A channel access is on
the partition's ``reg_*`` ports in cycle *a* + 2 and is performed by the
channel in cycle *a* + 3. A plan-window access reads or writes the shadow
bank's SRAM in cycle *a* + 2. The register file shows the result to the slave
three cycles after it has it, and the slave answers at the next ``aclk`` edge.
The collisions below are stated in these cycles.

Register map
------------

Global registers
~~~~~~~~~~~~~~~~

=========  ================  ======  ==========  =============================================
Address    Name              Access  Reset       Description
=========  ================  ======  ==========  =============================================
0x0000     ``ID``            RO      fixed       ``{16'hBAE0, 8'h01, 4'h0, INTERP_ORDER[3:0]}``
0x0004     ``STATUS``        RO      0           0 ``PLAN_RUNNING``, 1 ``SWAP_PENDING``, 2 ``ACTIVE_BANK``, 3 ``DPLL_LOCKED``
0x0008     ``PLAN_CONTROL``  RW      0           0 ``RUN``, 1 ``ARM`` (write 1 to arm, reads ``SWAP_PENDING``)
0x000C     ``PLAN_LENGTH``   RW      1           Shadow plan length, 10 bits, reads back as written, 0 is taken as 1, above 512 as 512
0x0010     ``PLAN_PERIOD``   RW      0           Shadow plan period in ns, 32 bits
0x0014     ``EPOCH_LO``      RW      0           Epoch bits 31:0
0x0018     ``EPOCH_HI``      RW      0           Epoch bits 47:32
0x001C     ``LATE_COUNT``    RW      0           Late entries, 16 bits, saturating, a write clears
0x0020     ``TOD_LO``        RW      0           ToD bits 31:0, see below
0x0024     ``TOD_HI``        RW      0           ToD bits 47:32, see below
0x0028     ``TOD_STEP``      RW      0x08555555  Step, 8 integer and 24 fractional bits of a ns, below 100 ns
0x002C     ``DPLL_CONTROL``  RW      0           0 ``ENABLE``
0x0030     ``DPLL_GAINS``    RW      0           31:16 ``KP_D``, 15:0 ``KI_D``
0x0034     ``DPLL_PHASE``    RO      0           Last *pe*, signed, 1/256 ns
0x0038     ``DPLL_ADJUST``   RO      0           ``ADJ``, signed, 2^-24 ns
0x0040     ``LOOP_CONTROL``  RW      0           0 ``ENABLE``
0x0044     ``LOOP_GAINS``    RW      0           31:16 ``KP``, 15:0 ``KI``
0x0048     ``CORR_LIMIT``    RW      0x7FFF      Correction limit, 15 bits
=========  ================  ======  ==========  =============================================

A read of ``TOD_LO`` returns ToD bits 31:0 and copies bits 47:32 into a hold
register, which a read of ``TOD_HI`` returns, so reading ``TOD_LO`` then
``TOD_HI`` gives one consistent value. A write of ``TOD_HI`` is held, and a
write of ``TOD_LO`` loads the counter with both halves.

``EPOCH_LO`` and ``EPOCH_HI`` read the epoch of the pass that the read-ahead
entry belongs to. Software writes them only while no plan runs.

Per-beam registers
~~~~~~~~~~~~~~~~~~

For global beam *b* = 0 to 31:

================  =================  ======  =====  ===============================================
Address           Name               Access  Reset  Description
================  =================  ======  =====  ===============================================
0x0400 + 4 *b*    ``DELAY_TARGET``   RW      0      Feeder-path delay target, 24 bits, 1/256 ns
0x0480 + 4 *b*    ``SYMBOL_PERIOD``  RW      0      Symbol period, 20 bits, 1/256 ns
0x0500 + 4 *b*    ``LOOP_ERROR``     RO      0      Last error *e*, 21 bits signed, sign-extended
================  =================  ======  =====  ===============================================

Channel registers
~~~~~~~~~~~~~~~~~

Channel *n* occupies 0x1000 + 0x400 *n* to 0x13FF + 0x400 *n*. Word *w* of
channel *n* is at 0x1000 + 0x400 *n* + 4 *w*. For local beam *b* = 0 to 7:

=========  ===================  ======  ======  ==============================================
Word       Name                 Access  Reset   Description
=========  ===================  ======  ======  ==============================================
0x00       ``CONTROL``          RW      0       0 ``ENABLE``
0x01       ``RATE_WINDOW``      RW      0       Correction window, 16 bits, 2^-24 symbol/cycle
0x02       ``BEAM_ENABLE``      RW      0xFF    One bit per beam, a cleared bit empties the FIFO
0x03       ``CHANNEL_STATUS``   RO      0       2:0 active beam, 3 dwell active, all 0 with no dwell
0x08 + b   ``NOMINAL_RATE``     RW      0       Rate, 24 bits, 2^-24 symbol per cycle
0x10 + b   ``FIFO_LEVEL``       RO      0       Symbols in the beam FIFO, 0 to 128
0x18 + b   ``UNDERRUN_COUNT``   RW      0       16 bits, saturating, a write clears
0x20 + b   ``STALL_COUNT``      RW      0       16 bits, saturating, a write clears
0x28 + b   ``DISCARD_COUNT``    RW      0       16 bits, saturating, a write clears
0x30 + b   ``RATE_ACC``         RO      0       ``ACC``, 17 bits signed, sign-extended
=========  ===================  ======  ======  ==============================================

A nominal rate of 0.5 (0x800000) is 60 Msymbol/s.

Plan window
~~~~~~~~~~~

0x8000 to 0x8FFF address the shadow bank. Entry *k* is at 0x8000 + 8 *k*,
bits 31:0 at the lower word and bits 63:32 at the upper word. Each half is
written alone. The active bank cannot be read or written.

Collisions and order
--------------------

Where two requests can meet on one register, memory or stream in the same
cycle, the tables give the outcome. A case that is not listed cannot happen,
because the slave and the register bus carry one access at a time.

AXI4-Lite port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Complete write and a read offered in one cycle
     - The write is taken first. The read is taken after the write's response
       has been accepted, so a read of the same register returns the value as
       written.
   * - Read offered while only ``awvalid`` or only ``wvalid`` is high
     - The read is taken first. The write waits for both valids and for the
       read's response.
   * - Access offered while a response is outstanding
     - Not taken. Its ready output stays low until the response has been
       accepted.
   * - Access during ``rst_n``
     - An access offered in the first ``aclk`` edges after the assertion can
       still be taken, up to a handshake at the fourth edge, and ends with
       SLVERR with nothing performed. Later ones are not taken until the core
       has left reset. An access that the core holds when the reset asserts
       ends with SLVERR, unless the core had shown its result before the
       reset reached the slave. A read that ends so returns zero, and the
       reset values stand afterwards.
   * - Access during ``axi_rst_n``
     - Ready and valid outputs are low, so no handshake completes. An access
       that the slave has forwarded is performed by the core whole or not at
       all, and its result is dropped. This includes a write whose ready
       outputs were up when the reset asserted, and an access offered as it
       asserts, which the slave can still forward at the next ``aclk`` edge
       (the next two when the assertion comes just before an edge). No late
       response reaches the slave after the reset.
   * - First cycle after a reset ends
     - An access offered then is taken as soon as the slave's ready rises and
       completes normally.

Registers written by software and by the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a channel register, *c* is the cycle in which the channel performs the
access. For a top register, *w* is the cycle in which the register file
performs it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write of ``UNDERRUN_COUNT``, ``STALL_COUNT`` or ``DISCARD_COUNT`` while
       the beam counts
     - The clear wins. The counter then counts stalls and discards from cycle
       *c* + 1 on, and underruns of strobes from cycle *c* + 1 on. Events of earlier
       cycles are lost.
   * - Read of a channel counter while the beam counts
     - Returns the stalls and discards of cycles up to *c* − 1 and the underruns
       of strobes up to *c* − 1.
   * - Write of ``LATE_COUNT`` while an entry is issued late
     - The clear wins, and late entries count from cycle *w* + 1 on.
   * - Write of ``NOMINAL_RATE`` and a correction of the same beam
     - Both take effect. The rate is ``NOMINAL_RATE`` + ``ACC`` from the next
       cycle.
   * - Write of ``RATE_WINDOW`` and a correction in cycle *c*
     - The correction is clamped to the window of its own cycle, the old one.
       Later corrections use the new window, and ``ACC`` is not clamped again
       until the beam's next correction.
   * - Read of ``RATE_ACC``, ``FIFO_LEVEL`` or ``CHANNEL_STATUS`` as it changes
     - Returns the value of cycle *c*. ``FIFO_LEVEL`` is net of the
       consumptions of strobes and dwell starts up to cycle *c* − 1 and does
       not yet hold a symbol written in cycle *c*. A dwell that starts in cycle
       *c* is shown.
   * - Write of ``EPOCH_LO`` or ``EPOCH_HI`` while a plan wraps
     - The write wins and that pass's ``PLAN_PERIOD`` is not added. An entry
       already read ahead keeps the start computed from the old epoch. Write
       the epoch only while no plan runs.
   * - Write of ``PLAN_CONTROL.ARM`` in the cycle in which the last entry is
       issued
     - The swap takes effect at that wrap, and the sequencer's next read is
       entry 0 of the new bank.
   * - Write of ``PLAN_CONTROL.RUN`` = 0 in the cycle of an issue
     - That entry is issued, and no later one. An armed swap then takes effect
       at once.
   * - Write of ``PLAN_CONTROL.RUN`` = 1 while a plan runs
     - No effect. Write 0 and then 1 to restart at entry 0.
   * - Write of ``PLAN_CONTROL`` = 0x2 while a plan runs
     - ``RUN`` is written too, so the plan stops and the banks flip at once.
       Write 0x3 to arm a swap for the next wrap.
   * - Write of ``PLAN_CONTROL`` = 0x3 while no plan runs
     - The banks flip and the new active plan starts at entry 0.
   * - Write of ``TOD_LO`` while ToD counts
     - The load wins. ToD shows the written value in cycle *w* + 1, the fraction
       and the DPLL's grid counter are cleared, and a reference edge detected
       in cycle *w* is measured against the grid before the load.
   * - Read of ``TOD_LO`` between the writes of ``TOD_HI`` and ``TOD_LO``
     - The read's copy of bits 47:32 and the written ``TOD_HI`` are held apart,
       so the load uses the written value.
   * - Write of ``TOD_STEP`` while an entry waits for its start
     - The new step is used for counting from cycle *w* + 1 on, and by the
       sequencer's look-ahead of 32 steps for issues from cycle *w* + 3 on, so
       it can move the issue of the waiting entry.
   * - Write of ``DELAY_TARGET`` or ``SYMBOL_PERIOD`` while a stamp of the beam
       is in the loop
     - The stamp takes ``SYMBOL_PERIOD`` in the cycle the top receives it.
       ``D mod Ts`` is new for stamps received 40 or more cycles after the
       write, so a stamp in between can see the new period with the old
       ``D mod Ts``.
   * - Write of ``LOOP_GAINS``, ``CORR_LIMIT`` or ``LOOP_CONTROL`` while a
       stamp is in the loop
     - A stamp uses the gains in force in round-trip cycle 3 and the limit and
       enable in cycle 4, so a write can take effect in the middle of one
       correction.
   * - Read of ``LOOP_ERROR`` as a stamp updates it
     - Returns the value of cycle *w*. The stamp's error is there from
       round-trip cycle 3 on.

Plan memory and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Plan-window access and a sequencer read in one cycle, on any entries
     - Both happen. AXI reaches only the shadow bank and the sequencer reads
       only the active one, so they never share a bank, even at the same index.
   * - Plan-window write while a swap is armed
     - Refused with SLVERR when the register file takes it. The bank is
       unchanged.
   * - Plan-window read that overlaps a flip
     - Returns the entry of the bank that is the shadow in cycle *a* + 1. Read
       after ``SWAP_PENDING`` clears for a defined answer.
   * - ``PLAN_LENGTH`` or ``PLAN_PERIOD`` write while a plan runs
     - Changes the shadow's values only. The running plan's length and period
       never change until the flip.
   * - Arm while no plan runs
     - The banks flip at once, and ``SWAP_PENDING`` reads 0 again.
   * - Dwell start and the top's record of its start
     - The start *S* of a channel's latest dwell is in the top's table from 2
       cycles after the dwell starts at the partition. A stamp of that dwell
       reaches the top's receive register at least 2 cycles after the start, so
       it is compared with its own dwell's *S*, and a stamp of the previous
       dwell never is.
   * - Two dwell commands for one channel within ``DWELL_LEAD``
     - The later replaces the earlier, which never starts. The sequencer never
       issues commands less than 64 cycles apart.
   * - Dwell command and a write of ``CONTROL.ENABLE``
     - A command is taken if the channel is enabled in the cycle in which it
       reaches the ports. Clearing the enable drops a waiting and an active
       dwell from cycle *c* + 1 on.
   * - Four stamps in one cycle
     - All four are handled in the same cycle by four lanes, each with its own
       beams' tables.

Symbol streams and beam FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beam FIFO write and read ahead in one cycle
     - Both happen on different entries. A symbol written in a cycle is read
       ahead from the next cycle on.
   * - Symbol for a FIFO that holds 128 symbols in the cycle after a
       consumption from it
     - The symbol is written, into the place of the oldest consumed symbol,
       because the level of a cycle is net of the consumptions of strobes and
       dwell starts up to the cycle before, and the consumed symbols have
       already been read ahead.
   * - Symbol for a full, enabled beam
     - The channel's stream stalls without loss, and ``STALL_COUNT`` counts
       each cycle.
   * - Symbol for a disabled beam
     - Accepted, discarded, counted in ``DISCARD_COUNT``.
   * - ``BEAM_ENABLE`` cleared while symbols of the beam arrive
     - Symbols written up to cycle *c* are emptied in cycle *c* + 1, and symbols
       from cycle *c* + 1 on are discarded. A strobe of cycle *c* still gets its
       symbol, and later consumptions of the beam find the FIFO empty.
   * - ``sym_credit`` and a new symbol in one cycle at the station
     - Both are counted. The station's credits never exceed ``LANDING_DEPTH``,
       so the landing FIFO never overflows. It does not check for an overflow
       itself.
