======================================
Ljutomer-STIM drop stimulation block
======================================

1 Design
========

Ljutomer-STIM schedules the heater pulses of one staggered row of 2,048 continuous-inkjet nozzles. In every drop period it
sends 256 pattern beats, each holding eight nozzles by 16 heater slots, and it fires catch drops wherever no row is printed.
The head driver chip carries two copies, one per nozzle row, and the heater driver array abuts the block's south edge.

The block is one hardened level, ``stim``, on sky130hd with the approved cell subset. The core clock ``clk`` runs at 78 MHz
(12.8 ns) at ss_100C_1v60, and hold is also checked at ff_n40C_1v95.

Data flows from north to south. Row bitmaps arrive on the north edge and fill a 16-row buffer. The conflict resolver turns
row bits and drop history into a drop class for every nozzle. Eight pulse engines turn classes, trims and crosstalk into
heater slots, and the pattern leaves on the south edge. The encoder interpolator on the west edge decides which drop period
prints which row, and at which sub-drop offset.

A nozzle is numbered 0 to 2,047 from west to east. A group is eight adjacent nozzles, ``8g`` to ``8g+7``, handled as lanes 0
to 7. Group ``g`` leaves as beat ``g`` of its drop period.

2 Units
=======

The RTL has one module per file. The cell counts below are those of the first synthesis by the project's flow, with
``CROSSTALK_REACH`` set to 1 (section 6.4). They are standard cells after mapping to the approved list at ss.

.. table:: Units

   ==========================  ==========================================================================  ==========
   Module                      Function                                                                     Cells
   ==========================  ==========================================================================  ==========
   ``stim``                    Top level, instances only                                                    9
   ``row_ingress``             AXI4-Stream sink, row slot state, stale-row discard                          1,275
   ``row_buffer``              Two 512 x 32 macros used as one 64-bit row store                             0
   ``encoder_interpolator``    Quadrature decode, edge period, row placement, web-speed band                3,282
   ``drop_sequencer``          Drop timer, strobe, period start, group issue, SRAM read addresses           864
   ``catch_scheduler``         Drop period plan: row, catch drops or exercise drops                         583
   ``conflict_resolver``       Drop class and split phase per nozzle, history write-back                    624
   ``descriptor_bank``         Current, shadow and previous class descriptors, per-nozzle select            3,583
   ``pulse_engine``            Crosstalk, trims and raster of one lane (eight copies)                       8 x 2,071
   ``pattern_output``          Beat queue, valid/ready, drop strobe                                         4,697
   ``readback_pipe``           Two core-clock flop stages on the readback bus                               256
   ``apb_bridge``              APB slave on ``pclk``, toggle handshake into the core clock                  205
   ``register_file``           Registers, table access, status and counters                                 1,960
   ``sram_512x32``             Wrapper of sky130_sram_2kbyte_1rw1r_32x512_8                                 0
   ``sram_256x32``             Wrapper of sky130_sram_1kbyte_1rw1r_32x256_8                                 0
   ``clock_gate``              Wrapper of sky130_fd_sc_hd__sdlclkp_4                                        1
   ``synchronizer``            Flop chain for one asynchronous bit                                          2 to 3
   ``reset_synchronizer``      Asynchronous assert, synchronous release, scan bypass                        4
   ==========================  ==========================================================================  ==========

3 Memories
==========

Six sky130 SRAM macros are used, each a 1RW plus 1R OpenRAM macro. A macro latches its inputs at the rising edge and gives
read data after the falling edge, so a read addressed in cycle ``n`` is captured at the end of cycle ``n+1``. Every macro
input is driven straight from a flip-flop, and every macro output is captured in a flip-flop with no logic before it.

.. table:: SRAM use

   ==========================  ==============================  ==========================  ==========================
   Instance                    Organisation                    Port 0 (RW)                 Port 1 (R)
   ==========================  ==============================  ==========================  ==========================
   ``u_row_buffer.u_low``      16 rows x 32 words, bits 31:0   Row ingress writes          Resolver reads
   ``u_row_buffer.u_high``     16 rows x 32 words, bits 63:32  Row ingress writes          Resolver reads
   ``u_waveform_table``        64 bands x 8 classes            APB, stopped only           Descriptor loads
   ``u_trim_low``              Lanes 0 to 3, 2 nozzles a word  Engine reads, APB stopped   Engine reads
   ``u_trim_high``             Lanes 4 to 7, 2 nozzles a word  Engine reads, APB stopped   Engine reads
   ``u_history``               256 groups x 8 nozzles x 4 b    Write-back, group 0 read    Reads, one group ahead
   ==========================  ==============================  ==========================  ==========================

The row buffer address is ``{slot[3:0], word[4:0]}``. Word ``w`` of a row holds nozzles ``64w`` to ``64w+63``, nozzle
``64w+b`` in bit ``b``.

The waveform table address is ``8*band + class``.

Trim word ``2g+h`` of ``u_trim_low`` holds lanes ``2h`` and ``2h+1`` of group ``g``, and the same word of ``u_trim_high``
holds lanes ``4+2h`` and ``5+2h``. The timing trim of the lower lane is in bits 7:0, its energy trim in bits 15:8, and the
upper lane's trims follow in bits 23:16 and 31:24. Both trims are signed.

History word ``g`` holds nozzle ``8g+k`` in bits ``4k+3:4k``: the class of its last processed drop in bits 2:0 and its
activity flag in bit 3.

SRAM contents are undefined after power-up and are not cleared by either reset. The row buffer is read only where a
complete row was written. The history is cleared by a 256-cycle sweep at every start. The waveform and trim tables must be
loaded by software before the first start.

The address and write-mask pins of the macros carry a 40 ps slew limit in their Liberty that no approved cell meets at ss.
Each such pin is driven by a strong buffer placed close to it, held to the SDC's own transition limit, and listed as a macro
pin exception in the sign-off configuration. The macros' Liberty is typical only, so every timing figure through them is an
estimate and carries a 10% derate.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has two clocks. Clock uncertainty is 3% of each period for setup and 50 ps for hold. Derates are 5% early and late
on cells and nets, and 10% on the SRAMs.

.. table:: Clocks

   =========  ==============  ===============  ==============================================
   Clock      Func period     Shift period     Notes
   =========  ==============  ===============  ==============================================
   ``clk``    12.8 ns         50 ns            Core clock
   ``pclk``   40 ns           50 ns            APB clock, asynchronous to ``clk``
   =========  ==============  ===============  ==============================================

Each clock port drives one ``clkbuf_8`` placed at its pin, so that the port sees a short net. The tree builder starts
the ``clk`` tree at the core's centre, about 830 um from the pin, and ``clkbuf_8`` repeaters at most 250 um apart carry
the trunk from the root buffer to it, round the row buffer's upper macro by the nearer channel (about 1,550 um, six
repeaters), since the macro blocks met1 to met4 on the straight line. The clock gates and the SRAM clock pins are taken off the clock before the tree is
built, so that the tree builder makes one register tree for ``clk``, of ``clkbuf_8`` only, with leaves of up to 12 flops
within 50 um in one clustering level and no dummy loads. It also builds the trees below the gates that have more than ten
flops. The smaller gates drive their flops directly, split into leaves with a ``clkbuf_8`` each where they lie more
than 100 um apart (width plus height). With ``STIM_LEAF_SPLIT=1`` (not the default) the smaller gates split at 40 um, and
each leaf of the trees below the larger gates is cut into parts of at most 12 flops within 60 um, each further part with
a ``clkbuf_8`` at its centre on the leaf buffer's input net; with ``STIM_LEAF_SPLIT=2`` every part's ``clkbuf_8`` hangs on
the leaf buffer's output instead.

Each clock gate then joins the register tree through a tap of its own, a ``clkbuf_8`` or ``clkbuf_4`` placed at the input
of a tree buffer within 700 um, never on the trunk. The tap point and the tap's drive are chosen in rounds from the measured delay of the gate's
branch, so that the gate's flops arrive at the mean arrival of the register tree at ss, the point from which the port
budgets count. Each SRAM clock pin has a ``clkbuf_8`` 17 um from the pin and a tap chosen in the same way against the mean
of the registers on that SRAM port. Each leaf of the register tree that holds registers on port paths, and whose port
registers arrive on average more than 0.25 ns from the register mean, joins the tree through a tap of its own in the
same way, so that the port registers stay within the 0.5 ns window that the port budgets assume. The clock sinks that
still see more than 0.45 ns of slew at ss share ``clkbuf_8`` repeaters, one for each group of at most twelve sinks of a
net within 100 um, halfway between the net's driver and the group. No delay cells or buffer chains balance the tree. The
constraints are read again once the tree is built.

4.2 Clock-domain crossings
--------------------------

Only three schemes cross between clocks or from outside.

* ``web_enc_a``, ``web_enc_b`` and ``web_splice`` each pass a two-flop synchronizer into ``clk``.
* An APB access crosses by a toggle request and acknowledge. The request toggle passes a three-flop synchronizer into
  ``clk``, and the acknowledge toggle a three-flop synchronizer into ``pclk``. Address, write data, strobes and direction
  stay in ``pclk`` registers, unchanged while the request travels. Read data and the error bit stay in ``clk`` registers,
  unchanged while the acknowledge travels. A ``TABLE_DATA`` write that completes without error also flips a commit toggle,
  which passes a three-flop synchronizer into ``clk``. Its word, address and strobes wait in ``clk`` registers, loaded
  when the core acknowledged the access.
* Each domain's synchronized reset reaches the other domain as a level through a two-flop synchronizer.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 12.8 ns, with its hold check false.

4.3 Resets
----------

The block has two resets, ``rst_n`` for the core and ``presetn`` for the APB side, both active low. Each asserts
asynchronously in its own domain and releases through a two-flop reset synchronizer. In ``scan_mode`` the synchronizers are
bypassed and the reset ports act directly.

A reset enters the other domain only as a synchronized level. The request synchronizer in the core is one stage longer than
the reset-level synchronizer beside it, and likewise for the acknowledge in the APB domain. The reset level therefore always
arrives no later than a toggle change that the same reset caused, and it masks the toggle synchronously. No flop of a running
domain changes asynchronously because of the other domain's reset.

.. table:: Reset outcomes

   ===========================  ===============================================================================
   Event                        Outcome
   ===========================  ===============================================================================
   ``rst_n`` low                Core flops clear at once, except the table write path below. Configuration returns
                                to its reset values, the block is stopped, ``row_tready``, ``pat_valid`` and
                                ``pat_strobe`` are low, and the row buffer is empty. Table and history contents are
                                kept but the history is cleared again at the next start.
   ``rst_n`` seen by APB side   Within three ``pclk`` cycles the APB side clears its request and acknowledge
                                state. An access in progress completes with ``apb_pslverr`` and has no effect.
   APB access, core in reset    Completes in its first access cycle with ``apb_pslverr`` and ``apb_prdata`` of 0,
                                and has no effect. An access in the first two ``pclk`` cycles after ``presetn``
                                rises can take wait states first.
   ``presetn`` low              APB flops clear at once, ``apb_pready`` and ``apb_pslverr`` are low. The core keeps
                                running and its registers keep their values.
   ``presetn`` seen by core     Within three ``clk`` cycles the core clears its request synchronizer and its
                                acknowledge toggle. An access that the core had not yet started is dropped. An access
                                is never carried out twice.
   ===========================  ===============================================================================

The minimum low time of ``rst_n`` is four ``pclk`` periods (160 ns), so that the APB side sees it. The minimum low time of
``presetn`` is four ``pclk`` periods as well, which also covers the three ``clk`` cycles the core needs. Both may be low
together. After ``rst_n`` rises, the core accepts an APB access once its synchronized reset has released, two ``clk`` cycles
later, and the APB side has seen that release, at most three ``pclk`` cycles later. Until then an access completes with
``apb_pslverr``. After ``presetn`` rises, the APB side
likewise treats the core as in reset until its synchronizer has sampled the core's state, so an access in the first two
``pclk`` cycles completes with ``apb_pslverr``. A table read that the core has already begun is completed, including
the ``TABLE_ADDR`` increment, whatever ``presetn`` does.

A ``TABLE_DATA`` write is acknowledged before the table is written. The core loads the word, address and strobes into
registers of its own and writes port 0 of the macro only when the commit toggle of section 4.2 arrives, that is, once
the APB side has completed the access without error. The commit synchronizer, the loaded write, the APB reset level
that clears them and the port 0 chip selects and write enable are not cleared by ``rst_n``. A write that completes with
``apb_pslverr`` therefore leaves the tables as they were, whenever ``rst_n`` falls. A write that completes without error
reaches the macro within six ``clk`` cycles of the completing ``pclk`` edge, even if ``rst_n`` falls meanwhile, as long
as ``clk`` runs. The ``TABLE_ADDR`` increment follows three cycles later unless the core is in reset by then, and the core
takes its next access only after both. A ``presetn`` that falls before the commit toggle has reached the core drops the
write. The commit path has no reset of its own and is cleared through ``presetn``, which must therefore be asserted with
``clk`` running after power-up.

4.4 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at 20 MHz, ``scan_en`` and ``scan_mode`` are 1,
and every port is held to 40% of the 50 ns period. Full scan uses eight chains of balanced length from ``scan_in[k]`` to
``scan_out[k]``. ``scan_en`` switches scan flops to shift and enables every clock gate through its test pin. ``scan_mode``
bypasses the reset synchronizers. A chain that passes from one clock to the other has a lockup latch, and no chain ends on
the first stage of a synchronizer. In the RTL ``scan_out`` is tied low until insertion. The flow swaps the flops for
their scan twins after the floorplan, stitches the chains by location after a first, rough global placement, and cuts and
connects them again once the last global placement and the readback placement have set the flops' places, so that a
chain crosses a macro row only between bands; the lockup latch stands beside the flop that launches into it.

5 Operation
===========

5.1 Run and stop
----------------

The block is stopped after reset. Writing ``RUN`` = 1 in ``CONTROL`` while stopped starts it. The start clears the
counters, the descriptor registers and the row placement, and begins a history sweep that writes zero to all 256 history
words on port 0, one a cycle. At the same time the descriptors of band 0 are loaded into the shadow set. The first drop start
comes 264 cycles after the cycle in which the start takes effect, and every later one ``DROP_PERIOD`` cycles after the one
before.

Writing ``RUN`` = 0 while running requests a stop. The stop takes effect at the next drop start, which then does not occur.
The block is shown stopped once the period in progress and any waiting period have been issued, every beat has been
accepted on the pattern port, and any shadow load has completed. Configuration registers and tables accept writes only while
the status shows stopped. Other writes to them complete with ``apb_pslverr`` and change nothing.

5.2 Drop periods
----------------

Each drop start raises ``pat_strobe`` for one cycle, cycle 0 of the period. The drop period is ``DROP_PERIOD`` cycles, with
a floor of 264 cycles (295.5 kHz). A value below 264 is used as 264.

Four cycles before each drop start the catch scheduler forms the period's plan (section 5.6). The plan either prints one row at a sub-drop
offset, or gives catch drops. A period begins in cycle 1 after its drop start if the previous period is free by then, and
otherwise waits. Once begun, it issues its 256 groups in order, one per cycle while credit allows (section 5.9).

The previous period is free from cycle ``i+4``, where ``i`` is the cycle in which it issued group 255. A waiting period
issues its group 0 in that cycle if credit allows. By then group 255's history
write has left port 0 of ``u_history``, which the next period's first read needs.

.. table:: Late and skipped periods

   ==================================  ======================================================================
   Drop start finds                    Outcome
   ==================================  ======================================================================
   Previous period free by cycle 1     The new period begins in cycle 1.
   Previous period not free by         The new period waits and begins as soon as the previous one is free.
   cycle 1, none waiting               ``LATE`` is set and ``LATE_COUNT`` counts it.
   A period already waiting            The new period is skipped. It sends no beats, its due row is discarded,
                                       ``SKIPPED`` is set and ``SKIP_COUNT`` counts it.
   ==================================  ======================================================================

At most one period waits, so the backlog never exceeds one period. Because a period issues in 256 cycles and the floor is 264,
a late period recovers at least four cycles in every following period while ``pat_ready`` is high.

The strobe keeps its time whatever the beats do. The driver array counts accepted beats and frames each pattern by
``pat_last``, which comes with beat 255. At each strobe it fires the newest complete pattern that it has not yet fired. A
strobe with no such pattern fires the driver array's own standby stimulation, which lies outside this block. After a reset
of the block the driver array restarts its beat count at the next beat, since a reset discards any part-sent pattern.

5.3 Cycle table
---------------

The table gives the stage of a group issued in cycle ``i``. Group 0 of a period that begins on time is issued in cycle 1
after its drop start.

.. table:: Pipeline

   ===========  ===========================================================================================
   Cycle        Work
   ===========  ===========================================================================================
   i            Row word and history addresses registered at the macros' inputs (port 1; group 0 also reads
                its own history on port 0)
   i+1          SRAM access
   i+2          Row word and history captured. Resolver classes lanes 0 to 7+R with the split carry; trim
                addresses registered at the trim macros
   i+3          History write-back on port 0; descriptor select: this drop's energies of nozzles ``8g-R`` to
                ``8g+7+R``, last drop's energies from the history classes, each lane's pulse fields; trim access
   i+4          Crosstalk products; trims captured; trimmed base
   i+5          Carry-save tree of the products and the base, one carry-propagate add
   i+6          Split into two sub-pulses, raster to 16 slots with the sub-drop offset
   i+7          Beat at the head of the beat queue, ``pat_valid`` high
   ===========  ===========================================================================================

With ``pat_ready`` held high, group 0 is issued in cycle 1 and its beat is valid in cycle 8, within the limit of 9 cycles
from the drop start. Groups issue in consecutive cycles, so beat 255 is valid in cycle 263 and the 256 beats of one period
leave in 256 cycles, within the limit of 264 from the first beat to the last. The testbench measures both figures in its
sustained workload run.

5.4 Encoder interpolator
------------------------

The quadrature inputs pass a two-flop synchronizer. Cycle ``t`` begins at rising edge ``t`` of ``clk``. A transition of
``web_enc_a`` or ``web_enc_b`` that is first sampled at edge ``t`` is an edge event in cycle ``E = t+1``. The decoder state
is ``{a, b}``, and the forward order is 00, 10, 11, 01, 00, so A leads in the forward direction. A step to the next state in
forward order is a forward edge, a step to the previous state is a backward edge, and a change of both bits is an encoder
error, which sets ``ENCODER_ERROR`` and counts as nothing. The decoder state is 00 after reset, so pins that rest
elsewhere give one edge or one encoder error as the synchronizer fills.

Only net forward edges count. A backward edge adds one to a reverse count (16 bits, saturating). A forward edge takes one
from the reverse count when it is not zero, and otherwise is a net forward edge.

The edge period is the number of cycles between the events of two consecutive net forward edges, saturating at 65,535. Its
counter runs from reset, whether or not the block is running, and starts saturated. The web is moving from a net forward
edge whose measured period is below 65,535 and that follows an earlier net forward edge. It is stopped from reset, and in
every cycle ``c`` with ``c - E`` above twice the edge period or above 65,535, where ``E`` is the last net forward edge's
event. A value named at a cycle is the one held in registers during that cycle, and an event in cycle ``E`` updates them
at the end of that cycle.

Rows are tied to edges. The register ``EDGES_PER_ROW`` (unsigned 16.16 fixed point) gives the web length of one row in
edges. Values below 1.0 are used as 1.0, so at most one row position falls between two edges. A distance ``D`` (16.16) holds
the length from the last net forward edge to the next row position. It is 0 after a start. At each net forward edge:

* if ``D`` < 1.0, a row position lies before the next expected edge. It is placed with the fraction ``f = D[15:0]``, and ``D``
  becomes ``D + EDGES_PER_ROW - 1.0``;
* otherwise ``D`` becomes ``D - 1.0``.

The placed position's delay after the edge event is ``floor(f * period / 65536)`` cycles, where ``period`` is the edge
period just measured, computed by a 16 x 16 multiply. When the web is not moving after this edge, the delay is 0. The row
position's print time is ``E + delay + DROP_PERIOD + 8``. The fixed lead of one drop period and eight cycles lets the
placement finish before the plan of any drop start that it could reach. A period error is removed at the next edge,
because ``D`` moves by exactly one edge per edge. Every position placed at an earlier edge lies before the next one, so
at each net forward edge ``E`` the print time of every position already placed becomes at most ``E + DROP_PERIOD + 8``,
that of a position on the edge itself. Positions therefore fall due in position order however sharply the edge period
falls. Positions are placed only while ``STATE`` is running or stopping, and
an edge event in the cycle in which a start takes effect is not placed.

Placed positions enter a due queue of two entries, in which they are held from cycle ``E+3``. Each holds the cycles left
until its print time, its position tag and a gap bit. A placement that finds the queue full, after the removals of its
own cycle, is discarded and sets ``DOUBLE_ROW``, and its tag is used up all the same. A start clears the distance, the
position count and the queue, but not the reverse count, the edge period or the motion.

Positions are numbered in pages. Each page holds ``PAGE_ROWS`` printed positions followed by ``GAP_ROWS`` gap positions. A
page of zero positions, or of more than 65,536, is taken as 65,536 positions. A position's tag is its page number modulo 256
and its index in the page. The first position after a start is page 0, index 0.
A position whose index is ``PAGE_ROWS`` or more is a gap position.

The web-speed band comes from the edge period and ``BAND_CONFIG``. The band is valid while the web is moving and ``BAND_BASE``
<= period < ``BAND_BASE + 64 * 2^BAND_SHIFT``, and it is then ``(period - BAND_BASE) >> BAND_SHIFT``. The band is a
register, so the band seen in a cycle comes from the edge period and motion held in the cycle before.

5.5 Sub-drop offset
-------------------

Each drop start's plan is formed in its plan cycle, four cycles before the drop start, from the values held in that cycle.
With ``w`` the cycles left of a queue entry in the plan cycle, the entry's cycles left at the drop start are ``w - 4``. The
entry is due in this period when ``w - 4`` is below ``DROP_PERIOD``. Since it was not due at the plan before, ``w - 4`` is
at least 0. The sub-drop offset is ``floor(16 * (w - 4) / DROP_PERIOD)``, 0 to 15,
found by four compare-and-subtract steps. It is the shift of the period's pulses in heater slots, since one slot is a
sixteenth of the drop period. Section 6.6 keeps every shifted pulse inside the 16 slots. A catch period has an offset of 0.

5.6 Catch scheduler
-------------------

The plan of each drop start follows the first rule in the table that applies, with the values of its plan cycle. In the plan
cycle every due queue entry is removed, whatever the rule, and the plan sets its flags, even if a stop then cancels the
drop start. A stop requested before the plan cycle cancels the plan too, and the due entries stay in the queue.

.. table:: Period plan

   ======  ===========================================  ==========================================================
   Rule    Condition at the drop start                  Plan
   ======  ===========================================  ==========================================================
   1       ``web_splice`` (synchronized) is high        Catch drops. ``SPLICE`` is set.
   2       Two entries due                              Catch drops. ``DOUBLE_ROW`` is set.
   3       One entry due, a gap position                Catch drops (page gap).
   4       One entry due, band not valid                Catch drops. ``OUT_OF_BAND`` is set if the web is moving;
                                                        a stopped web is idle.
   5       One entry due                                Print the position's row at the entry's offset.
   6       No entry due                                 Catch drops (idle or between rows).
   ======  ===========================================  ==========================================================

A drop start is an exercise period when ``EXERCISE_INTERVAL`` is not 0 and the number of drop starts since the start is a
multiple of it. Drop starts are counted from 1.

When a print period begins, the row at the head of the row buffer in the cycle before is printed if it is readable and
its tag equals the plan's tag. For a period on time that is cycle 0. The period begins even without credit, and its group 0
then waits for credit. Otherwise the
period gives catch drops, ``UNDERRUN`` is set and ``UNDERRUN_COUNT`` counts it. A skipped period's row is discarded as in
section 5.7.

5.7 Row ingress
---------------

A row is 32 beats of 64 bits on the row stream, beat ``w`` carrying word ``w``, with ``row_tlast`` on beat 31 only.
``row_tuser`` is sampled on beat 0: bits 15:0 are the row's index in its page and bits 23:16 its page number modulo 256.
A row with ``row_tlast`` on another beat, or without it on beat 31, is discarded at its ``row_tlast`` beat and sets
``FRAME_ERROR`` without counting as a discarded row, and its slot is free again from the next cycle. A row without
``row_tlast`` on beat 31 runs on over its own slot until ``row_tlast`` comes.

The buffer holds 16 row slots in arrival order. A row takes a slot with its first beat, and a first beat is accepted only
while fewer than 16 slots are taken. ``row_tready`` is high in every cycle in which the next beat can be accepted, and low in
reset. A slot becomes readable in the cycle after its last beat is accepted. The head is the oldest slot that is
neither held for printing nor discarded. Slots are freed in arrival order. The print slot is free from cycle ``i+4``,
where ``i`` is the cycle in which its period issued group 255, and a discarded row's slot is free from the cycle after its
discard, once every older slot is free.

Tag A is before tag B when ``(A.page - B.page) mod 256`` is 128 or more, or the pages are equal and ``A.index`` <
``B.index``. A row is stale when its tag is before the oldest open position, which is the waiting plan's position if a
waiting plan prints, else the oldest due queue entry, else the next position to be placed, which a placed position stays
until its entry reaches the due queue in cycle ``E+3``. Because positions fall due in position order (section 5.4), the
waiting plan's position is older than every queued one, and no row of a queued position is stale. A readable row at the
head of the buffer that is stale in cycle ``c`` is discarded at the end of cycle ``c``, so at most one a cycle, and only while
``STATE`` is running or stopping. A claim by a beginning period wins over a discard in the same cycle. A discard sets
``DISCARDED`` and counts in ``DISCARD_COUNT``. A row whose position was skipped, fell
into a double row, a splice, an out-of-band period or a page gap, or whose period has passed, is discarded this way, and
later rows keep their places. A plan counts as waiting from its plan cycle until its period begins or is skipped.

5.8 Band changes and descriptors
--------------------------------

The descriptor bank holds the current set of eight class descriptors, a shadow set, and the eight energy fields of the
previous set. While running and not stopping, when the band is valid and differs from the band of the current set, and the shadow
set is free, the bank loads that band's eight descriptors from port 1 of ``u_waveform_table`` into the shadow set, one a
cycle. The shadow set is free when it is neither loading, nor ready, nor taken by a drop start and waiting for its swap.

A load decided in cycle ``d`` reads in cycles ``d+1`` to ``d+8``, and the shadow set is ready from cycle ``d+11``. At the next drop start whose period is not skipped, the plan
takes the ready set along. This is decided in the drop start's own cycle, not in its plan cycle. When group 0 of that period reaches descriptor select, the previous energies take the current
set's energies and the current set takes the shadow set. The shadow set is free again from the cycle in which group 0
reaches descriptor select, and the band is then compared with the set that the swap brought in. A band chosen during a
load therefore waits for that load and its swap. ``STATUS`` shows the band of the current set from the cycle after the
swap.
Every group carries its period's plan, so descriptors and offset switch with group 0 of the new period whatever the pattern
port does.

At every other period's group 0 the previous energies also take the current set's energies, so the last-drop taps always
use the set that was current in the nozzle's last processed drop. The start clears the current set to zero, and the plan of
the first drop start takes the band 0 set loaded during the sweep.

5.9 Pattern output and credit
-----------------------------

Beats enter a queue of eight beats whose head drives ``pat_data``, ``pat_valid`` and ``pat_last`` straight from flops. A beat
leaves in a cycle with ``pat_valid`` and ``pat_ready`` both high. The sequencer issues a group only while fewer than eight
groups are issued and not yet accepted, counted at the start of the cycle, so a beat accepted in a cycle returns its credit
in the next. The datapath between issue and queue never stalls, because an OpenRAM macro latches
its address at every edge and cannot hold read data. Credit therefore takes the place of a pipeline stall, and no beat is
lost or reordered.

5.10 Readback
-------------

The 128-bit heater-check readback bus passes from ``rb_in`` to ``rb_out`` through two ``clk`` flop stages, so
``rb_out`` in cycle ``t+2`` equals ``rb_in`` in cycle ``t``. The stages hold no reset.

6 Drop classes and pulses
=========================

6.1 Drop classes
----------------

A nozzle prints in a print period when its row bit is 1. Nozzles outside 0 to 2,047 never print and have no energy. Its last
drop is the class in its history word.

.. table:: Drop classes

   =======  =================  =================================================================
   Class    Name               Condition
   =======  =================  =================================================================
   0        ``CATCH``          Does not print, and no exercise drop
   1        ``SINGLE_FIRST``   Prints, no neighbour prints, last drop did not print
   2        ``SINGLE_REPEAT``  Prints, no neighbour prints, last drop printed
   3        ``EARLY_FIRST``    Prints, a neighbour prints, early phase, last drop did not print
   4        ``EARLY_REPEAT``   Prints, a neighbour prints, early phase, last drop printed
   5        ``LATE_FIRST``     Prints, a neighbour prints, late phase, last drop did not print
   6        ``LATE_REPEAT``    Prints, a neighbour prints, late phase, last drop printed
   7        ``EXERCISE``       Does not print, exercise period, activity flag 0
   =======  =================  =================================================================

A last drop printed when its class is 1 to 6. The neighbours of nozzle ``n`` are ``n-1`` and ``n+1``.

6.2 Split alternation
---------------------

Where neighbours print together, early and late phases alternate along the run. Nozzle ``n`` is late when it prints, nozzle
``n-1`` prints, and nozzle ``n-1`` is not late. The phase is carried from group to group through nozzle ``8g+7``, and nozzle
``-1`` does not print.

The rule is the recurrence ``L(n) = a(n) & ~L(n-1)`` with ``a(n) = p(n) & p(n-1)``. Each step is the map ``x -> 0`` when
``a(n)`` is 0 and ``x -> ~x`` when it is 1. Two maps compose into another of the same kind. Taken in pairs of lanes, the
carry and at most seven pair maps cover eight lanes plus the look-ahead, which a three-level parallel prefix of two-input
cells solves in one cycle.

6.3 Activity flag
-----------------

The history's bit 3 is the activity flag. A printing nozzle writes 1. A nozzle that does not print writes 0 in an exercise
period and keeps its flag otherwise. So a nozzle that has not printed since the last exercise period gets an exercise drop
unless it prints.

6.4 Crosstalk window
--------------------

``CROSSTALK_REACH`` (``R``) in ``stim_pkg`` is the number of neighbours on each side. The window of nozzle ``n`` covers
nozzles ``n-R`` to ``n+R`` in this drop and in the last drop, ``4R+2`` taps.

.. table:: Cell count against reach (first synthesis, standard cells)

   ======  ======  ============  ==============  ============
   Reach   Taps    Cells         One engine      Note
   ======  ======  ============  ==============  ============
   1       6       33,914        2,071           chosen
   2       10      40,635        2,891
   3       14      46,630        3,604
   ======  ======  ============  ==============  ============

The reach of 1 comes nearest the planned 34,000 cells. It also gives the carry-save stage (cycle ``i+5``) the most slack,
about 2 ns at ss before placement, where a reach of 2 left between -1.0 and +0.2 ns and a reach of 3 was 0.7 to 2.7 ns
short.

The correction of nozzle ``n``, in units of 1/1024 slot, is

``S(n) = 64 * T(n) + sum over j = -R..R of ( CT[|j|] * Ethis(n+j) + CL[|j|] * Elast(n+j) )``

where ``T`` is the nozzle's signed timing trim in sixteenths of a slot, ``CT[d]`` and ``CL[d]`` are signed 6-bit
coefficients from ``XT_THIS`` and ``XT_LAST``, ``Ethis`` is the energy field of the descriptor of the nozzle's class in the
current set, and ``Elast`` that of its last class in the previous energies. Each product is at most 14 bits and the sum fits
in 18 bits signed for every reach. The correction in slots is ``c = floor((S + 512) / 1024)``, rounding half up.

6.5 Descriptor
--------------

A descriptor is one 32-bit word of the waveform table.

.. table:: Descriptor fields

   ========  ===============  ==================================================================
   Bits      Field            Meaning
   ========  ===============  ==================================================================
   3:0       ``START``        Early sub-pulse start slot
   6:4       ``WIDTH_EARLY``  Early sub-pulse width in slots, 0 turns it off
   10:7      ``GAP``          Late sub-pulse start minus early start, in slots
   13:11     ``WIDTH_LATE``   Late sub-pulse width in slots, 0 turns it off
   21:14     ``ENERGY``       Drop energy for the crosstalk taps, unsigned
   31:22     (unused)         Stored and read back, not used
   ========  ===============  ==================================================================

6.6 Raster
----------

With ``W`` the nozzle's signed energy trim and ``o`` the period's sub-drop offset, the engine computes:

* width adjustment ``v = floor((W + 8) / 16)``, -8 to 8;
* widths ``we = clamp(WIDTH_EARLY + v, 1, 7)`` and ``wl = clamp(WIDTH_LATE + v, 1, 7)``, or 0 where the field is 0;
* starts ``se = clamp(START + c + o, 0, 16 - we)`` and ``sl = clamp(START + GAP + c + o, 0, 16 - wl)``.

Slot ``s`` of the lane is 1 when ``se <= s < se + we`` or ``sl <= s < sl + wl``. A sub-pulse pushed past slot 15 by the
offset, the trim or the crosstalk therefore ends in slot 15, keeping its width, and is never cut or wrapped. Descriptors for
printing classes are meant to leave room for the offset at the end of the slots, and the clamp only acts at the edge of that
range.

7 Floorplan
===========

The outline is a rectangle of about 1.5:1, long side east-west. The core is the synthesized standard-cell area plus the
macro area, divided by the starting utilization of 46%. The floorplan script recomputes it from the synthesis.

The macros stand in two rows across the middle, so that every macro has logic on both long faces. The lower row holds
``u_trim_low``, ``u_history`` and ``u_trim_high`` in R0, so that port 1 faces north towards the resolver. The upper row holds
``u_row_buffer.u_low``, ``u_row_buffer.u_high`` and ``u_waveform_table`` in MX, so that port 0 faces north towards the row
ingress and the APB registers.

.. table:: Bands from south to north

   ==================  =============================================================================
   Band                Contents
   ==================  =============================================================================
   South band          Raster and output of the engines, pattern output, readback stage 1
   Lower macro row     ``u_trim_low``, ``u_history``, ``u_trim_high``
   Middle band         Resolver, descriptor bank, crosstalk, sequencer, catch scheduler, interpolator
   Upper macro row     ``u_row_buffer.u_low``, ``u_row_buffer.u_high``, ``u_waveform_table``
   North band          Row ingress, APB bridge and registers, readback stage 2
   ==================  =============================================================================

Two vertical channels about 190 um wide cut both macro rows at the same x positions. The first carries the readback bus
between its pins, which lie directly below and above it. The second carries the table-write bus and the engines' traffic
between the middle and south bands. The west and east macro columns stand 30 um in from the core edge, because their outer
faces hold the port 0 address and control pins (west) and port 1 address pins (east). The strip holds the 15 um halo and
rows wide enough for tap cells, and the floorplan script prints the pins and tracks of every macro face.

Readback stage 1 sits in 32 rows behind two rows of port buffers at the south core edge, each flop at the x of its
``rb_in`` pin and 44 um from its neighbours in a row, and stage 2 likewise at the north edge under ``rb_out``, with a full
cycle between them. Packed into eight rows, the stage overflowed global routing above the pins. Four stations of ``buf_4`` repeaters, in bit order so that the bus
never crosses itself, divide the crossing into segments of about 400 um along the first channel. Every SRAM data output is
captured by a flop placed beside its pin, or buffered at the pin where the net has more than one load. The flops that drive
SRAM inputs sit beside their pins, and every address and write-mask pin has its own ``buf_8``. Pattern pins run west to east
in lane order under their engines. Encoder and scan pins sit on the west edge at the height of the middle band. Macros keep
a placement halo of at least 15 um.

Every net whose driver and sink lie on opposite sides of a macro, so that the macro blocks each shortest route between
them, gets two ``buf_8`` at the mouths of the channel or edge strip on the shorter way round, 22 um outside the macro,
after global placement. The repairs then buffer wires that run where they can route, and not a straight line across a
macro that the route must go round.

Global placement counts wire straight across the macros as well, and it can split a unit across a macro row: the
interpolator between the north and middle bands, or an engine's carry-save tree between the middle and south bands,
whose paths then cross the row two or three times. After each global placement the interpolator and the catch
scheduler are therefore gathered at the same x into whichever of the north and middle bands holds more of their cells
(``STIM_BANDS=2``, the default), and each engine's stages before its raster, every cell outside the fan-out of its
``position_held`` registers, are moved from the south band into the middle band (``STIM_ENGINE_TREES=1``), so that a
macro row is crossed at a register. ``STIM_BANDS=1`` moves both units wholly into the middle band instead; in
sixth-pass-c that overflowed global routing at the macro rows.

The gaps between the macros of each row carry soft placement blockages, so that they stay free for routing, and the cells
are placed at a density of 0.28. The cells fill about a tenth of the free core, and at a density of 0.5 they packed around
the middle band until global routing overflowed at the channel mouths.

Signals route on met1 to met4. The SRAM supply rings on met3 and met4 are walled in by obstructions and can be reached only
by via4 from met5. The block therefore carries the chip grid's met5 straps as its supply pins, joined by via4 to every SRAM
ring bar, over met1 rails and met4 straps. Static drop is judged from the met5 pins, at most 3% per rail with 5 mW for each
SRAM.
