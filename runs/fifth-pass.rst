================================================
fifth-pass: ways round the macro rows, release
================================================

The fourth pass ended with no routed layout of its RTL: the closing run's setup repair at global route stopped at
-1.503 ns, about 1.4 ns short of where third-pass-e's had ended, and its hold repair did not finish. This pass found
the cause in the global route itself, changed the flow at placement and the clock trunk, and built the release from
that flow.

Why the global route read 2.5 ns worse
======================================

fourth-pass-a to -g had all read setup at global route about 2 ns below the estimate after the tree. A scratch session
on fourth-pass-g's tree-step database (``4_cts.odb``) timed it with placement estimates, then ran the same global route
as the flow (``-allow_congestion``, 89 of overflow) and timed it again with the route's parasitics. The register path
that led the repair went from met to 2.5 ns short:

::

    placement estimates   u_row_ingress.head_slot[2]_reg to u_row_ingress.discarded_reg    +0.061 ns
    global route          u_row_ingress.head_slot[2]_reg to u_row_ingress.discarded_reg    -2.322 ns
    global route          u_row_ingress.head_slot[2]_reg to u_row_ingress.row_tready_reg   -2.545 ns

The path leaves the row ingress in the north band, runs through the drop sequencer's credit logic and returns. Two of
its wires change: ``net1220``, from a repair buffer at (1124, 1480) um to the next at (1235, 1015) um, had 0.103 pF
estimated and 0.477 pF routed (1.455 ns of slew at ss), and ``net845`` between (1331, 1015) and (1334, 1466) um likewise.
Each pair of buffers stands at the north and south faces of the row buffer's upper macro (x 910 to 1593 um, y 1034 to
1450 um). The estimate runs straight across the macro, but signals route on met1 to met4, which the SRAMs block, so the
route goes round through the nearer channel, 340 um each way, with no buffer on the detour. The clock trunk of commit
39ffd02 had the same fault: its second repeater, on the macro's north face, drove 0.307 pF to the third on its south
face (0.797 ns of slew at ss), and the trunk took 2.57 ns to reach the tree's root.

Counted over the whole database, 469 nets of the global placement and 431 of the tree step had a driver and a sink on
opposite sides of a macro that blocks every shortest route between them, with 154.6 mm and 153.8 mm of detour between
them (up to 700 um a net). Repair at placement and after the tree sizes and buffers these nets against a wire that does
not exist, and repair at global route then finds them far too slow and cannot move the buffers onto the detour.

Ways round the macros
=====================

Commit 838610c adds ``flow/macro_detours.tcl``. After global placement, each group of sinks that a macro blocks from
its driver gets two buf_8 at the mouths of the channel (or edge strip) on the shorter way round, 22 um outside the
macro, so that every wire that the later repairs see runs where it can route. Nets with ports, clock nets and nets held
by ``dont_touch`` are left alone, and the new buffers are held by ``dont_touch`` so that setup repair against placement
estimates does not take them out again. The clock trunk's repeaters follow the same way round. On fourth-pass-g's
global placement:

::

    [INFO FLW-0980] Waypoint buffers: 1040 on 469 nets that a macro blocked (469 nets, 154.6 mm of detour before,
                    0 nets, 0.0 mm after).
    trunk of clk: (1256 1663) (1256 1472) (1615 1472) (1615 1011) (1251 1011) (1251 830), 1,555 um, six repeaters

fifth-pass-a, a clean clone of commit 838610c, held the new buffers by ``dont_touch``, and repair_design at placement
stopped on them at once:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'macro_way_629/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_encoder_interpolator._1496_

Commit 97eb403 drops the ``dont_touch`` and sets ``SKIP_BUFFER_REMOVAL = 1`` instead, so that no repair removes a
buffer; fifth-pass-b is a clean clone of that commit, run with ``make signoff NUM_CORES=12``.

fifth-pass-b
============

fifth-pass-b placed 1,040 waypoint buffers on 469 nets after global placement, and repair at placement ended at
-0.253 ns (``u_row_ingress.row_tready``, now with its detours in the estimate), where fourth-pass-g had ended at
+0.002 ns on the straight estimates. The tree step put the clock trunk round the macro (six repeaters over 1,554 um) and ended at -0.77 ns
after hold repair (1,086 hold endpoints, 798 buffers). Its global route took 21 minutes, with more overflow than
fourth-pass-g (118 after layer assignment, in the middle band between x 1,250 and 1,490 um), and the flow's
repair_design took 1,667 s. Setup repair then started from -4.307 ns with its 0.2 ns margin, on 577 endpoints, and
stood at -3.188 ns after 740 iterations, when the run was stopped:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.307 |     -449.6 |     -516.4 |    577 | u_catch_scheduler.remainder\[14\]_reg/D
     741* |       0 |     200 |      121 |      1 |    47 |    +0.1% |   -3.188 |     -281.9 |     -387.4 |    577 | u_register_file.trim_low_capture\[26\]_reg/SCE

A scratch global route of its tree-step database (five congestion iterations) showed why. The worst register path,
``u_register_file.drop_period[3]_reg`` to ``u_catch_scheduler.remainder[14]_reg`` at -2.909 ns, is launched 1.4 ns
after its capture: the register file's branch of the tree routes round the upper macro row, with 0.194 and 0.263 pF on
two tree nets (0.69 ns of slew), where the tree builder had laid it straight across. The same path carries a chain of 28
``buf_1`` that the repair after the tree had added as a hold fix, against the straight estimate in which that branch
was early. Counted as for the signal nets, 21 nets of the tree were blocked by a macro, with 3.2 mm of detour.

Commit b59fd10 gives the tree's nets the same ways round (two ``clkbuf_8`` at the channel mouths of each blocked tree
net) before the tree step measures any arrival or repairs anything. On fifth-pass-b's tree step database the pass put
42 buffers on the 21 nets and moved the estimated setup WNS from -0.77 to -1.16 ns, the true cost of those detours that
the repair after the tree now sees. The commit also adds ``STIM_GRT_REPAIR=0``, which leaves out the flow's repair at
global route, since its repair_design alone had taken 28 minutes in fourth-pass-g and fifth-pass-b.

From fifth-pass-b's placement, two runs went on side by side in clones of commit b59fd10 (the placement database copied,
the tree step and all after it run again, ``make signoff``): fifth-pass-c with the repair at global route
(``NUM_CORES=8``) and fifth-pass-d without it (``NUM_CORES=7 STIM_GRT_REPAIR=0``). At the tree step, the pass found only
6 blocked nets of the tree builder's own (2.0 mm), so the 21 of fifth-pass-b's finished tree had come from the gate and
SRAM taps and the repeaters added after it. Both runs were stopped in the tree step, and commit 6f92fe7 runs the pass a
second time after the repeaters, before the constraints are read again and repair runs. The clones were brought forward
to that commit, which changes only the tree step, and both runs started again from the placement database. Both stopped
at the second pass, which named its first buffer ``clock_way_1`` again (``invalid command name "NULL"`` when odb refused
the name); commit d3cf1d4 numbers a second pass on after the first. Brought forward to that commit, both clones ran every stage
again from synthesis (the flow took their sources as newer than the copied results), so fifth-pass-c and -d are full
runs of commit d3cf1d4 in clean checkouts, every flow stage run again into the copied build folders.

fifth-pass-c and -d
===================

Both runs are identical up to global route. Placement ended at -0.253 ns, as in fifth-pass-b. The tree step's first
clock pass put 12 buffers on 6 tree nets (2.0 mm of detour) and its second 30 on 15 nets (1.3 mm) that the taps and
repeaters had added. Setup repair after the tree ended at -0.149 ns, but hold repair then found 1,266 endpoints and
added 2,123 hold buffers, and left setup at -0.90 ns (TNS -3.05 ns) with the placement estimates. Global route took 25
minutes and ended with 150 of overflow after layer assignment.

fifth-pass-d skips the repair at global route. Timed with the global route's parasitics, it stood at -3.82 ns (TNS
-229.7 ns, flow constraints), so the ways round the macros had not closed the gap. Its worst register path shows two
further causes:

::

    u_register_file.drop_period[6]_reg/Q      launch 6.94 ns, behind clock_way_11/12 on its branch
    macro_way_45/X   buf_8   0.63 pF  1.49 ns slew   the channel leg of a waypoint pair, detoured in the crowded channel
    rebuffer7034 ... rebuffer6996   28 x buf_1        5.9 ns, a chain that the repair after the tree had added
    u_catch_scheduler.remainder[14]_reg/D     -3.82 ns

The channel leg, estimated at about 460 um, routed with 0.63 pF, so the channels themselves are now full enough for the
global router to send their nets round (the congestion map of the placement, ``fifth-pass/congestion.png``, is
saturated in both channels and along the middle band). The 28 ``buf_1`` in series stood on the same path in fifth-pass-b;
neither placement database holds any ``rebuffer`` cell, and the tree step's database of fifth-pass-d holds 121
(58 ``buf_1``). They came from the repair after the tree, which with ``SKIP_BUFFER_REMOVAL = 1`` can no longer take a
buffer out again; fourth-pass-g's tree step, without that setting, left 69 (17 ``buf_1``). Whether that setting made
the chain was not tested in this pass.

fifth-pass-c ran the flow's repair at global route. Its repair_design took 1,994 s (1,219 cells resized, 792 buffers in
1,430 nets), and setup repair started on 387 endpoints and stood at -4.212 ns with its 0.2 ns margin after 1,140
iterations, still on ``u_catch_scheduler.remainder[14]_reg``, whose chain of ``buf_1`` the repair may not take out. The
run was stopped there, since its detailed route and sign-off could not have finished in the time left, and fifth-pass-d
went on to detailed routing without that repair.

Sign-off of fifth-pass-d
========================

fifth-pass-d routed to zero violations in three detailed-route rounds with antenna repair between them (1,509 s of
global route, then about 55 minutes of detailed route at seven threads), and its sign-off gave:

::

    SIGNOFF FAIL stim (not signed off): 26 passed; failed: slack; open: clocks, electrical, record

.. table:: Sign-off of fifth-pass-d against third-pass-f (third pass's RTL and flow)

   ==========================  ============================  ====================
   Item                        fifth-pass-d                  third-pass-f
   ==========================  ============================  ====================
   Setup, func, ss (ns)        -4.596 (148 endpoints)        -0.472 (6 endpoints)
   Setup at tt / ff (ns)       +2.920 / +4.139               -
   Hold, worst (ns)            -0.732 at ss, -0.250 at ff    +0.037
   Slew misses, ss / tt / ff   7,154 / 1,355 / 799           4,052 / 394 / 136
   Capacitance misses (ss)     21                            3
   Clock-pin slew at tt (ps)   347.4                         323.8
   Port-register skew (ns)     1.836                         0.874
   Clock latency, mean (ns)    6.413                         5.315
   Antenna nets                0                             0
   Routing, DRC, LVS           clean                         clean
   Wire (m)                    4.358                         4.088
   ==========================  ============================  ====================

The layout is physically clean, but every timing and electrical figure is worse than third-pass-f's. Without any
repair at global route, nothing corrected what the estimates after the tree had missed: hold on the row inputs into the
slot tags (about 400 endpoints), the slew of long nets routed round the crowded channels, and setup on the paths with
the buffer chain. The tree's branches to the north band now go round the upper macro row by a channel and arrive late,
which doubled the port-register spread. The ways round the macros made the estimates honest about the detours, but the
detours themselves remain and cost latency and channel capacity; the cure lies in the floorplan (channel width, macro
faces towards their readers, the north band's paths) and in a repair at global route that converges, not in more
buffers.

What is open
============

Release 1.0 is fifth-pass-d's database (runs/release-1.0.rst). The attempts on each open class so far:

* Setup at ss: the third pass's repair order and routed-layout repair (third-pass-e to -g), the restructured catch
  scheduler (commit dd8e199), repair at global route with a 0.2 ns margin (fourth-pass-g, fifth-pass-b and -c, each
  stalled), and the ways round the macros (fifth-pass-b to -d). The chain of ``buf_1`` on the worst path and the
  crowded channels are the causes now in view; neither has been tried.
* Hold: held at every corner in third-pass-f with the repair at global route; it fails in fifth-pass-d, which left that
  repair out. A hold repair that converges after the tree, or on the routed database, has not been tried.
* Slew and capacitance: repair at global route (third pass), the targeted routed-layout repair (third-pass-g), and the
  ways round the macros; the nets that route round the crowded channels remain.
* Port-register skew and clock-pin slew at tt: four trees of the fourth pass, the trunk from the pin, and the branches
  round the macros; the north band's branch is now later than before.
* Scan balance: not attempted.
