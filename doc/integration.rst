=================================
Ljutomer-STIM integration notes
=================================

.. |layout| replace:: tenth-pass-f, commit 45a088d, the database of release 1.1

1 Block
=======

``stim`` is one hardened block on sky130hd. The head driver chip places two copies, one per staggered nozzle row, each with
its heater driver array abutting the south edge. ``make views`` writes every view from one routed database into
build/views and checks them against it (section 9). The views of release 1.1 come from a signed-off database
(SIGNOFF PASS), and the README says which items of the block are still open.

Figures that depend on the layout are marked with the run that gave them (|layout|). They change with every routed
database and are taken again from the closing run.

2 Outline and pins
==================

The outline is 2,503.32 x 1,672.8 um with its origin at the lower left corner. Signals use met1 to met4 only. The abstract
obstructs li1 and met1 to met4 over the whole outline and leaves met5 free apart from the supply straps (section 7).

Every signal pin is a 0.28 x 1.0 um shape on met2 at the north and south edges, or a 1.0 x 0.30 um shape on met3 at the
west edge. The table gives each group by edge, with its span and bit order.

.. table:: Pins by edge

   ==============================================  ======  ======================  =============================
   Ports                                           Edge    Span (um)               Order
   ==============================================  ======  ======================  =============================
   ``row_tdata[63:0]``, ``row_tuser[23:0]``,       North   x = 66.93 to 687.93     Bit 0 west, then
   ``row_tvalid``, ``row_tlast``, ``row_tready``                                   ``row_tuser``, then the controls
   ``rb_out[127:0]``                               North   x = 727.03 to 902.29    Bit 0 west, above ``rb_in[k]``
   ``rst_n``, ``clk``                              North   x = 1,246.83 and        ``rst_n`` west
                                                           1,256.49
   ``presetn``, ``pclk``, ``apb_*``                North   x = 1,804.81 to         ``apb_paddr``, controls,
                                                           2,477.33                ``apb_pwdata``, ``apb_pstrb``,
                                                                                   ``apb_prdata``, bit 0 west
   ``rb_in[127:0]``                                South   x = 727.03 to 902.29    Bit 0 west, in the readback
                                                                                   channel
   ``pat_data[127:0]``                             South   x = 41.17 to 2,462.15   Lane 0 west, bit 0 west
   ``pat_valid``, ``pat_last``, ``pat_strobe``,    South   x = 1,321.81 to         Between lanes 3 and 4
   ``pat_ready``                                           1,372.87
   ``web_*``, ``scan_en``, ``scan_mode``,          West    y = 719.78 to 991.78    South to north in that order
   ``scan_in[7:0]``, ``scan_out[7:0]``
   ==============================================  ======  ======================  =============================

The pattern pins step over the readback channel between ``pat_data[39]`` and ``pat_data[40]``. The north edge holds 308 pins, the south edge 260 and the west edge 21.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` (78 MHz) and ``pclk`` (25 MHz) are asynchronous to each other and enter on met2 at the north edge, at x = 1,256.49 um
and x = 1,812.63 um. Each drives one ``clkbuf_8`` at its pin. The block's tree is built, so the chip's
tree must treat each clock pin as a sink with the insertion delay below and balance its own registers against it. ``pclk``
may stop while no APB access is in progress, but must run while ``rst_n`` is low. The encoder and splice inputs are
asynchronous and pass synchronizers inside the block. In shift mode both clocks run at 20 MHz with ``scan_en`` and
``scan_mode`` high, and the eight chains run from ``scan_in[k]`` to ``scan_out[k]``.

The Liberty gives each clock pin a minimum and a maximum clock tree path, the earliest and latest rising arrival at a
register without derates. The mean is the sign-off's mean arrival at the registers, midway between early and late with
the 5% derates, from which the port budgets count. The table gives them for each corner (|layout|).

.. table:: Clock insertion delay (ns)

   ==============  ======================  ======================  ========  ========
   Corner          ``clk`` min to max      ``pclk`` min to max     ``clk``   ``pclk``
                                                                   mean      mean
   ==============  ======================  ======================  ========  ========
   ss_100C_1v60    5.456 to 6.992 (1.536)  1.367 to 1.423 (0.056)  6.006     1.436
   tt_025C_1v80    3.005 to 3.861 (0.857)  0.754 to 0.789 (0.035)  3.302     0.794
   ff_n40C_1v95    1.938 to 2.489 (0.552)  0.499 to 0.526 (0.026)  2.133     0.527
   ==============  ======================  ======================  ========  ========

The spread in parentheses covers every register, including those behind the clock gates. At the port registers the sign-off
measures 0.433 ns at ss, 0.215 ns at tt and 0.136 ns at ff (|layout|), against the specification's 0.5 ns: none of the
1,774 port registers arrives more than 0.5 ns from the mean at any corner.

3.2 Resets
----------

Both resets are low active and assert asynchronously. Each releases through a two-flop reset synchronizer in its own
domain, so the chip may release them at any time. The minimum low time of ``rst_n`` is four ``pclk`` periods (160 ns),
so that the APB side sees it, and the minimum low time of ``presetn`` is four ``pclk`` periods as well. Either may be
applied alone or both together. ``presetn`` must be asserted with ``clk`` running after power-up, because it also clears
the table write path, which ``rst_n`` leaves alone so that a table write completed on the bus is carried out.

After ``rst_n`` rises, an APB access to the core completes with ``apb_pslverr`` until the core's synchronized reset has
released (two ``clk`` cycles) and the APB side has seen it (three more ``pclk`` cycles). After ``presetn`` rises, an access
in the first two ``pclk`` cycles completes with ``apb_pslverr``. The block is stopped after ``rst_n`` and must be started
by software, after the tables are loaded, as the specification describes.

4 Port timing
=============

4.1 Budgets
-----------

Every data port is constrained against the mean clock arrival at the block's registers. The table gives the
specification's budget for each interface, counted from that mean, with 3% of the period as setup uncertainty.

.. table:: Port budgets (func mode)

   ================  ==============================================  ========  ==========
   Interface         Ports                                           Clock     Budget
   ================  ==============================================  ========  ==========
   Row stream        ``row_*``                                       ``clk``   6.4 ns
   Pattern           ``pat_*``                                       ``clk``   4.5 ns
   Readback          ``rb_in``, ``rb_out``                           ``clk``   5.8 ns
   APB               ``apb_*``                                       ``pclk``  16 ns
   ================  ==============================================  ========  ==========

An input with budget B meets setup if its setup arc S from ``clk`` satisfies S <= T - U - L - B, and an output with budget
B if its clock-to-output arc C satisfies C <= T - U + L - B. T is the period, U the setup uncertainty and L the mean
arrival of table 3. The chip must deliver each input within the budget and capture each output with the budget left,
from the same reference.

4.2 What the Liberty encodes
----------------------------

The Liberty views are written with ``write_timing_model``, one corner per OpenROAD session, from the functional
constraints without driving cells. Clocks are propagated with no source latency, so every arc counts from the clock pin
and includes the block's own insertion delay. Inputs carry scalar setup and hold arcs, and outputs carry clock-to-output
tables indexed by the total load, which includes the pin capacitance that the model gives each output. Each corner is
timed with the sign-off's extraction of that corner. Since each session loads only its own corner's cell library, the
fast view carries the fast corner's own clock-to-output arcs (``row_tready`` 2.661 ns at ff against 7.631 ns at ss,
|layout|), and hold at the chip is not hidden behind slow-corner delays.

The model leaves out the clock uncertainty and the 5% derates. The table gives the largest arc of each group at ss
against the bound of section 4.1, first as the model gives it and then with the derates, from the check of section 9
(|layout|).

.. table:: Largest arcs at ss_100C_1v60 (ns)

   ====================  ============  ================  =========  ========  ========
   Group                 Model         With derates      Bound      tt model  ff model
   ====================  ============  ================  =========  ========  ========
   Row inputs, setup     -0.997        -0.529            0.013      -0.796    -0.575
   ``row_tready``        7.631         8.002             12.019     4.133     2.661
   ``pat_ready``, setup  -0.299        0.252             1.913      -0.272    -0.179
   Pattern outputs       9.620         10.070            13.919     5.209     3.333
   ``rb_in``, setup      -2.919        -2.498            0.613      -1.741    -1.142
   ``rb_out``            7.636         7.996             12.619     4.151     2.681
   ====================  ============  ================  =========  ========  ========

Every group meets its bound with the derates; the closest is the row inputs' largest setup arc with the derates
(``row_tlast``), 0.542 ns inside it. The derates add at most 0.55 ns to a setup arc and 0.48 ns to a clock-to-output arc
at ss, 0.30 and 0.26 ns at tt, and 0.20 and 0.17 ns at ff. Every cell and wire on a clock-to-output
path carries the same 5%, so a late cell derate of 1.05 on the block's arcs restores the block's own figure. No derate on a
setup arc does, so the chip must keep the listed margin on the inputs, or time them against the budgets of section 4.1.

The chip top must propagate its clocks. In an OpenSTA session that read the second pass's tt view with an ideal clock,
the block's insertion delay was taken out of the clock-to-output arcs (``rb_out[0]`` 0.885 ns), and with a propagated
clock it was kept (4.831 ns); that session was not repeated on the release views.

The model lumps each output's port net into the pin capacitance that its last driver sees, so its clock-to-output arcs
run 5 to 106 ps later at ss than the routed net gives (|layout|). This is pessimistic for setup and optimistic by the
same amount for hold at the chip, where the largest excess at ff is 49 ps, on ``pat_data[100]``. The driver array's hold margin on the pattern and readback pins must
cover that excess and the 5% early derate.

5 Readback bus
==============

The readback bus passes from ``rb_in`` to ``rb_out`` through two ``clk`` flop stages, so ``rb_out`` in cycle t+2 equals
``rb_in`` in cycle t. The first stage sits beside ``rb_in`` in the south band and the second beside ``rb_out`` in the
north band, so the wire between them crosses the block in the readback channel within one full cycle. Bit k enters and
leaves at the same x, so the driver array and the chip's readback logic line up with the channel. The stages hold no reset, so ``rb_out`` is undefined
for two cycles after power-up. The chip's paths into ``rb_in`` and out of ``rb_out`` each have the readback budget of
section 4.1.

6 Pattern output
================

A beat leaves in a cycle with ``pat_valid`` and ``pat_ready`` both high, and ``pat_ready`` may be held low for any time
without loss or reordering. Lane k of a beat is ``pat_data[16k+15:16k]`` and bit s of a lane is heater slot s. A period
sends 256 beats, and ``pat_last`` is high with beat 255. The driver array counts accepted beats from the first beat after
reset and after each ``pat_last``, so it frames each pattern by ``pat_last`` alone.

``pat_strobe`` is high for one cycle at every drop start and keeps its time whatever the beats do. At each strobe the
driver array fires the newest complete pattern that it has not yet fired, and otherwise its own standby stimulation. A
reset of the block discards any part-sent pattern, and the driver array restarts its count at the next beat.

7 Power
=======

The block has no power ring of its own. Its supply pins are the met5 straps of the chip grid, which continue over the
block and join its met4 straps by via4. The SRAM supply rings are reached only by via4 from these straps, since the macros
wall in their met3 and met4 rings. The chip must run its met5 straps over the block on the same positions, as the table
gives them from the grid script.

.. table:: Met5 supply straps

   ==================  ==================================================================
   Item                Value
   ==================  ==================================================================
   Direction           Horizontal, across the whole outline
   Width               3.2 um
   Pitch per net       54.4 um (20 cell rows)
   ``VSS`` straps      Centred at y = 19.04 + 54.4 n um, n = 0 to 30 (31 straps)
   ``VDD`` straps      Centred at y = 46.24 + 54.4 n um, n = 0 to 29 (30 straps)
   Pins and ports      ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) in the LEF and in the
                       supply netlist, joined to ``VPWR``, ``VPB``, ``vccd1`` and to
                       ``VGND``, ``VNB``, ``vssd1`` inside
   ==================  ==================================================================

The offsets count from the outline's lower edge. The core starts 5.44 um above it, and the grid script places the first
strap 13.6 um above the core.

The specification allows 3% static drop per rail across the hierarchy, and the drops of the levels add. The table gives
the sign-off's drop inside the block, fed at the met5 pins with 5 mW for each SRAM (|layout|).

.. table:: Static drop inside the block

   ======  ===================  ===========================  ====================
   Rail    Drop                 Worst at                     Left for the chip
   ======  ===================  ===========================  ====================
   VDD     0.947 mV (0.053%)    ``u_trim_low``               2.947% (53.0 mV)
   VSS     1.18 mV (0.065%)     ``u_row_buffer.u_low``       2.935% (52.8 mV)
   ======  ===================  ===========================  ====================

The percentages are of the 1.8 V supply.

8 Models and caveats
====================

The SRAM macros have a typical Liberty only. Every timing figure through them, at every corner, is an estimate, and the
block's constraints derate them by 10%.

The LEF abstract carries no antenna data, since ``write_abstract_lef`` writes none. The chip's antenna check must take the
block's pins as unprotected gates and drivers of unknown area.

The Liberty views hold no power data. The block's power from the sign-off's workload run is 89.8 mW at tt, 54.7 mW of it
the SRAMs' estimate (|layout|).

9 Views and their checks
========================

The table lists the views that ``make views`` writes into build/views. The sign-off corners are ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95.

.. table:: Hand-off views

   ===========================  =====================================================================================
   File                         Contents
   ===========================  =====================================================================================
   ``stim.gds``                 The flow's final GDS with the SRAM layouts merged, the file that the sign-off reads
   ``stim.lef``                 Abstract: outline, pins, met5 supply straps as pins, obstructions on li1 to met4
   ``stim_CORNER.lib``          Functional-mode timing model of each corner (section 4.2)
   ``stim.v``                   Netlist for simulation, without physical-only cells
   ``stim_pwr.v``               Netlist with supply ports and every cell, for LVS at the chip
   ``stim_CORNER.spef``         The sign-off's extraction of each corner, where its run left one
   ``stim.spef``                The flow's own extraction with the platform's rule file
   ``stim_func.sdc``,           The constraints of each mode as written by OpenROAD, with the budget references
   ``stim_shift.sdc``           resolved to register clock pins at ss
   ``check_views.txt``          The output of the view check
   ===========================  =====================================================================================

``scripts/check_views.py`` compares the views with the routed database as ``make views`` runs it, and
``make check-views-selftest`` shows it failing on planted faults (tests/cases/views_faults.*). It checks the following.

* The LEF's SIZE, and every signal pin's name, shape, layer, edge and direction, against the DEF and the floorplan's pin
  plan.
* The ``VDD`` and ``VSS`` pins against the DEF's met5 straps and the width, pitch and offset of the grid script.
* The obstructions, the GDS top cell, its extent and the merged SRAMs with their instance counts.
* For each Liberty, its corner, its pins, and every setup arc at the row, pattern and readback ports against the block's
  own report from the clock pin in the same session, within 20 ps. The clock-to-output arcs may exceed the report by up to
  120 ps and never undercut it by more than 20 ps, because of the lumped port wire.
* That each corner was timed with the sign-off's extraction of the same database, and that the clock latency falls from ss
  to tt to ff.

The check does not compare the hold arcs, the APB and scan ports, or the SDC files with the chip's reading of them. The
supply netlist was not run through LVS, and no tool but the check has read the abstract. The database of the views
signed off: ``make signoff`` gave SIGNOFF PASS and ``signoff run --release`` passed on it, with no pending item
(runs/release-1.1.rst). The view check passed all 60 of its items on the release views.
