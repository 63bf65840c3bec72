=====================================================================
sixth-pass: repair chains, the middle band's units, leaves and chains
=====================================================================

The fifth pass built release 1.0 from fifth-pass-d, whose sign-off missed setup by 4.60 ns at ss, hold at every corner,
7,154 slew limits, the clock-pin slew at tt and the scan balance. This pass read that layout's paths again, found three
causes that the fifth pass had not tried, and ran the flow again with the repair at global route.

What fifth-pass-d's sign-off shows
==================================

Every figure in this section was read from fifth-pass-d's routed database with the sign-off's own parasitics at ss (one
OpenSTA session on ``final.odb`` and ``ss_100C_1v60.spef`` with the functional constraints).

**A chain of repair buffers.** The 148 failing endpoints split into groups by the units at their ends: 66 from the
register file into the interpolator, 43 from the register file into the pulse engines, 14 into the catch scheduler, 12
inside the row ingress, 10 from the resolver into the engines, 2 inside the interpolator and 1 from the row ingress into
the sequencer. Eleven of them run through one chain of 29 ``buf_1``
(``rebuffer6996`` to ``rebuffer7034``), all within 30 um of each other, between ``u_catch_scheduler._0916_`` and the
inverted input of ``_1004_``. The chain is in the tree step's database (``4_cts.odb``) and in no earlier one. Hold slack
through it was +6.95 ns at ss, so it mended no hold miss; on the worst remainder path it carries 5.9 ns of delay, and
setup slack through it is -3.01 ns. With ``SKIP_BUFFER_REMOVAL = 1`` no later repair may take a buffer out again, which
is why the repair at global route of fifth-pass-c stalled on the same endpoint at -4.21 ns.

**The interpolator in the north band.** The specification's floorplan puts the interpolator at the west end of the
middle band, with the resolver, descriptor bank, sequencer and catch scheduler. Counted by band in fifth-pass-d's
placement, 2,993 of the interpolator's 3,287 cells stood in the north band (x 873 to 1,759 um), with 113 of the catch
scheduler's 915 cells and 240 of the sequencer's 811. The worst path of the sign-off, from
``u_register_file.drop_period[3]_reg`` to ``u_encoder_interpolator.entry_wait[16]_reg`` (-4.596 ns), crosses the upper
macro row four times, through both channels: from the register file down to the catch scheduler, up to the
interpolator's cells in the north band and down again, with eight waypoint buffers on it. Global placement counts wire
straight across the macros, so it saw no cost in that split.

**Long nets left unrepaired.** The next paths, from the register file's crosstalk coefficients (``xt_last``,
``xt_this``) into the pulse engines, carry one repair buffer that drives 0.746 pF and gives its far end 4.1 ns of slew
(``wire4093``, 2.09 ns of wire delay): the nets that route round the crowded channels, which no repair at global route
sized, since fifth-pass-d left that repair out.

**Clock-pin slew at tt.** Of the 619 register clock pins over 150 ps at tt, all but a few hang on the leaves of the trees
below the slot-tag and shadow-descriptor gates (``clkbuf_1_0__f_*``, ``clkbuf_1_1__f_*``: 10 to 15 flops each, up to
347 ps) or on small register-file gates that drive their nine flops directly (``sdlclkp_4``, up to 207 ps). The tree
builder's sink clustering (12 flops within 50 um) gave the register tree's own leaves no such pin.

**Scan balance.** The stitching cut the chains only between units, and a unit of flops that feed each other's D input
holds up to 64 flops, so the cuts missed the mean by up to two flops each way.

Changes
=======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   87c2500   ``flow/buffer_chains.tcl``: every chained link of repair buffers after the first is removed after the repair
             that follows the tree, and hold is repaired again; the repair at global route is on again
             (``STIM_GRT_REPAIR=1``), its setup repair bounded at 1,500 iterations, then the removal, then hold repair
   af6a783   ``flow/bands.tcl``: the middle band's units brought back from the north band after each global placement
   f8eec6f   ``scripts/scan_insert.tcl``: chains cut between any two flops but inside a synchronizer, each to the floor or
             ceiling of the mean; ``STIM_BANDS`` switch for the band moves
   2b51b8a   ``flow/clock_tree.tcl``: leaves below the gates cut to 12 flops within 60 um; the band moves limited to the
             interpolator and the catch scheduler
   ========  ==========================================================================================================

Trials before the runs, each on one of fifth-pass-d's databases in a scratch session:

* The chain removal on ``4_cts.odb`` removed 32 buffers (the chain of 29 and three shorter ones) and left none chained;
  a short setup repair after it ran, and no clock buffer was touched.
* The band move on ``3_3_place_gp.odb`` moved 3,396 cells; detailed placement then moved cells 1.1 um on average
  (101.9 um at most) and raised the wire length by 1%.
* The new cuts, on ``2_floorplan.odb`` with a rough global placement and the band move, gave chains of 618, 618, 618,
  618, 618, 618, 617 and 617 flops with one lockup latch (the chain report of ``scan_stitch``).
* The tree step of commit 2b51b8a's tree scripts on fifth-pass-d's placement (``make do-4_1_cts`` in a scratch build)
  left 49 of 4,993 register clock pins over 150 ps at tt with placement estimates, where fifth-pass-d's own tree step
  left 653 in the same measurement. It added 407 buffers to cut the wide leaves, and 580 repeaters at clock inputs
  slower than 0.45 ns, against 130 in fifth-pass-d, since the new buffers load the nets that fed the old leaves.
  Its repair ended at -0.09 ns of setup at ss (TNS -0.18 ns) with placement estimates, against -0.90 ns in fifth-pass-d.

Runs
====

Each run is a clean clone of its commit, run with ``make signoff NUM_CORES=7``; two ran side by side.

sixth-pass-a (commit f8eec6f, band moves of all five middle-band units) placed with clk WNS -1.244 ns (TNS -9.86 ns) at
ss with placement estimates, on 11 endpoints, all from ``u_row_ingress.head_slot`` to ``row_tready`` and
``discarded``. The moved cells of the sequencer are its row credit logic, which the ingress's ready path passes
through: moved into the middle band, they put that path through both channels and back. It had 1,248 waypoint buffers on
572 nets. It was stopped after placement; commit 2b51b8a moves only the interpolator and the catch scheduler.

sixth-pass-b (commit f8eec6f with ``STIM_BANDS=0``, the control without the band moves) placed at -0.244 ns (TNS
-0.44 ns) with 1,028 waypoint buffers on 461 nets. Its tree step found no chain of repair buffers and ended at 0.00 ns
of setup and +0.14 ns of hold with placement estimates, after 1,562 hold buffers on 1,081 endpoints. Its global route
took 1,318 s and ended with 330 of overflow. repair_design then took 2,198 s (1,198 cells resized, 821 buffers in 1,441
nets, from 1,583 slew and 9 capacitance misses), and setup repair started from -2.32 ns on 160 endpoints:

::

       90* |  0 |  54 |  30 | 0 | 18 | +0.0% | -2.319 | -411.6 | -107.4 | 160 | u_row_ingress.discarded_reg/D
    final  |  0 | 297 | 186 | 3 | 56 | +0.1% | -1.915 | -280.8 |  -70.4 | 115 | u_row_ingress.row_tready_reg/D
    Took 1639 seconds: repair_timing ... -setup -max_iterations 1500 -verbose
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
     7# rsz::remove_buffers_cmd(...)

The chain removal after that repair found chained buffers and crashed the router's net callback when it removed them.
Commit 0a4edd1 leaves the buffer move out of setup repair at global route (sizing, pin swaps, cloning and load splits
remain, after repair_design has buffered the long nets), bounds it at 800 iterations and only reports chains there.

A global route of sixth-pass-b's tree-step database in a scratch session, before any repair, read -2.70 ns at ss. Its
worst paths are the register file's ``drop_period`` into the interpolator's ``entry_wait`` and ``entry_tag``, as in
fifth-pass-d, which the control keeps by design. The ready path of the row ingress reads -1.96 ns there: a waypoint
buffer on the channel leg of its trip into the sequencer drives 0.491 pF (1.16 ns of slew, 1.93 ns over two stages),
where the leg is about 460 um, and the ingress's own registers are clocked 0.72 ns apart (6.906 ns at ``head_slot[2]``,
6.183 ns at ``row_tready``).

sixth-pass-c (commit 2b51b8a) moved 3,105 cells (2,992 of the interpolator, 113 of the catch scheduler) after global
placement and placed at -0.111 ns (TNS -0.11 ns), with 1,186 waypoint buffers on 553 nets. Its tree step cut the wide
leaves below the gates with 407 buffers and needed repeaters at 598 clock inputs; the gate taps ended up to 1.053 ns
from their targets (0.436 ns in sixth-pass-b). Setup ended at -0.02 ns with placement estimates, but hold repair stopped
at -0.16 ns (RSZ-0064) on a scan input of the resolver (``history_next[25]_reg/SCD``) whose capture clock passes two of
those repeaters. With placement estimates at tt, 71 register clock pins were over 150 ps, against 661 in sixth-pass-b.
The run was stopped in its global route, since it would have met the same crash, and it went on from its tree step's
database at commit 0a4edd1 (the clone brought forward, which changes only the global-route hook), as did sixth-pass-b.

Brought forward, sixth-pass-c's global route ran for 90 minutes and was stopped in its second series of congestion
iterations. Its congestion reports counted 19,141 of overflow at the 25th iteration, against 409 in sixth-pass-b's, and
most of it lay over the macro rows themselves (4,077 over the lower row's west macro, 3,463 and 2,966 over the centre
macros of the upper and lower rows, 2,560 in the middle band's centre, 2,336 over the upper row's east macro), where the
router had pushed nets once the channels were full. The moves put 29.7k um2 of cells into the middle band's centre,
which already held 75.9k um2 there, and 92 more nets had to cross a macro row through the channels (553 against 461):
the interpolator's 146 nets to the register file and 61 to the row ingress now cross the upper row, where before its
137 nets to the catch scheduler crossed it. The band move trades one kind of crossing for another and the
channels cannot carry the sum; commit d42d97b turns the moves and the leaf cuts off by default (``STIM_BANDS=0``,
``STIM_LEAF_SPLIT=0``), so that the flow runs as sixth-pass-b did.

A tree step with the cut parts hung below the leaf buffer instead of beside it (one more level for the gated flops), on
sixth-pass-c's placement in a scratch build, needed repeaters at 176 clock inputs instead of 598, repaired hold fully
(+0.15 ns, 2,221 hold buffers) and left 72 pins over 150 ps at tt; the gate taps ended up to 0.959 ns from their
targets. That variant is not in the flow.

sixth-pass-b, brought forward
=============================

From its tree step's database at commit 0a4edd1, sixth-pass-b's global route repeated its first run exactly (1,316 s,
330 of overflow). repair_design took about 37 minutes as before, and setup repair without the buffer move then ran its
800 iterations in 481 s and ended at -2.393 ns (TNS -327.1 ns with its 0.2 ns margin, 100 endpoints), worst the
interpolator's ``entry_wait[20]``, which the buffer move had brought to -1.915 ns in the first run. No chain of repair
buffers was left. Hold repair started from -0.485 ns on 930 endpoints and ended within 0.11 ns of its 0.15 ns margin
after 1,459 s. Antenna repair took three rounds (129, 83 and 80 violations), and the stage closed at -2.49 ns of setup
and -0.28 ns of hold over the three corners with the global route's parasitics.

Its detailed route converged far more slowly than fifth-pass-d's, whose global route had 150 of overflow:

.. table:: Detailed-route violations by iteration (first round)

   =========  ============  ============
   Iteration  fifth-pass-d  sixth-pass-b
   =========  ============  ============
   0          34,695        44,003
   1          13,338        28,717
   2          11,875        26,131
   3          1,232         15,749
   4          155           14,488
   =========  ============  ============

The fourth iteration took about 30 minutes and removed only 8% of the markers, so the run was stopped in its fifth
iteration as not converging. The global route's last congestion report (``congestion.rpt``, after repair) put 292 of its
501 overflow in the south band below the lower row's first channel, the ``rb_in`` pin field where readback stage 1 and
its port buffers stand and the bus enters the channel with that channel's 118 waypoint pairs; the next largest shares
were 38 in the lower row between x 910 and 1,593 um (the history SRAM and the inner parts of its channels) and 37 in the
south band's west end. sixth-pass-b has no sign-off, so no figure of the open classes has moved. Its global-route
database (``5_1_grt.odb``, after repair and antenna repair) is the point to resume from; 186 of its 5,133 antenna diodes
sit on clock nets (ten of them on one leaf below a shadow-descriptor gate), which may explain part of the hold that
the stage lost after antenna repair (not checked).

What the pass shows
===================

* The chain of 29 ``buf_1`` came from setup repair's buffer move, which can leave such chains at the tree step and at
  global route alike. The removal after the tree step is in the flow; at global route the move is left out, since
  removing buffers there crashes the router.
* Placement's estimates, with the waypoints, read -0.11 to -0.24 ns, the global route -2.3 to -2.7 ns. The gap now lies
  in the channels: the waypoint pairs' channel legs route with up to 0.49 pF where the leg is about 460 um, because the
  channels are full, and moving units across the macro row (sixth-pass-c) or adding repair buffers (sixth-pass-b) fills
  them further. The floorplan's channel budget, not the repair, bounds setup, slew and the detailed route's convergence.
* The global route's overflow in sixth-pass-b gathers where the readback bus leaves its ``rb_in`` pins and enters the
  lower row's first channel, which the plan gives to that bus; the waypoint pass sends 118 further crossings through the
  same channel because it takes the shorter way round. Steering crossings to the second channel and the edge strips by
  each channel's load, not by distance alone, is the next change that this record supports.
* The ready path of the row ingress runs through the sequencer's credit logic in the middle band and back within one
  cycle; in every run of the pass it is among the worst after global route. It needs the credit logic beside the ingress
  or a register on the path (an RTL change), not a placement move of the whole sequencer (sixth-pass-a).
* The finer leaf cuts bring the clock-pin slew at tt down with placement estimates (661 to 71 pins over 150 ps), but as
  built they load the nets above the old leaves; the variant that hangs the parts below the leaf buffer needs a third of
  the repeaters and repairs hold fully, and should be the next trial of that class.

Channel count
=============

The waypoint pairs count the signal nets that must cross a macro row, one pair for each group of sinks that a macro
blocks, by the channel or edge strip that they take (read from each run's placement database, ``3_place.odb``; the
readback bus, the table-write bus and the SRAM drive nets come on top):

.. table:: Waypoint pairs by row and channel

   ==========  =============  =============  =========  =========
   Row         West strip     Channel 1      Channel 2  East strip
   ==========  =============  =============  =========  =========
   Upper, b    1              68             167        19
   Upper, c    1              83             227        19
   Lower, b    3              118            115        22
   Lower, c    3              118            115        22
   ==========  =============  =============  =========  =========

Channel 1 of the upper row is 191 um wide and also carries the 128 bits of the readback bus; channel 2 of the upper row,
also 191 um wide, carries the most crossings, and the band moves of sixth-pass-c added 60 to it. At the 6.9 um global
route grid, a 191 um channel holds about 415 met2 and 207 met4 tracks before the grid's straps and the layer
adjustments (0.35 on met2, 0.10 on met4) take their share. The count is a first step of the channel budget that the
floorplan still lacks: it does not yet weigh the nets that turn along the macro faces at the channel mouths, where the
congestion maps put the overflow.

Attempts on the open classes
============================

.. table:: Attempts so far, by class (runs/fourth-pass.rst, runs/fifth-pass.rst and this record)

   ========================  =====================================================================================
   Class                     Attempts
   ========================  =====================================================================================
   Setup at ss               third-pass repair order and routed repair; catch scheduler restructured (dd8e199);
                             repair at global route with a 0.2 ns margin (stalled in fourth-pass-g, fifth-pass-b,
                             -c); ways round the macros (fifth-pass-b to -d); chain removal and the repair at global
                             route without the buffer move (sixth-pass-b, -2.39 ns at global route); band moves
                             (sixth-pass-a and -c, stopped on the ready path and on overflow)
   Hold                      repair at global route (third-pass-f passed); none at global route (fifth-pass-d
                             failed); repair at global route after the chain removal (sixth-pass-b, within its margin
                             at global route, -0.28 ns after antenna repair, not signed off)
   Slew and capacitance      repair at global route (third pass); targeted routed-layout repair (third-pass-g); ways
                             round the macros (fifth pass); repair at global route again (sixth-pass-b, 1,583 slew
                             and 9 capacitance misses repaired there, not signed off)
   Clock-pin slew at tt      four trees of the fourth pass; trunk from the pin; leaf cuts below the gates
                             (sixth-pass-c, 71 pins over with estimates, not routed)
   Port-register skew        four trees of the fourth pass; trunk from the pin; branches round the macros
   Own clock-slew check      ways round the macros for the tree's nets (fifth pass)
   Scan balance              cuts between flops (f8eec6f: 617 and 618 flops in sixth-pass-b's stitching report; the
                             own check has not run on such a netlist)
   ========================  =====================================================================================
