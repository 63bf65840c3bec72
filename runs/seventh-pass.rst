=========================================================
seventh-pass: scan chains by the final places, and bands
=========================================================

sixth-pass-b's detailed route did not converge, and its global route put 292 of its 501 overflow in the ``rb_in`` pin
field below the lower row's first channel. This pass read what stands in that field, found that most of it was scan
wiring, changed the stitching, and ran the flow twice side by side.

What the ``rb_in`` field holds
==============================

Every figure in this section was read from the global-route databases (``5_1_grt.odb``) of fifth-pass-d and
sixth-pass-b in a scratch OpenROAD session, over the box x 680 to 940 um, y 0 to 120 um above the ``rb_in`` pins.

.. table:: Cells in the ``rb_in`` field

   ===========================================  ============  ============
   Cells                                        fifth-pass-d  sixth-pass-b
   ===========================================  ============  ============
   Antenna diodes (``diode_2``)                 2,527         2,224
   Hold buffers (``hold*``, ``buf_2``)          363           747
   Readback stage 1 flops                       128           128
   Port buffers and readback repeaters          256           250
   ===========================================  ============  ============

**Scan links across the die.** The 2,527 diodes of fifth-pass-d's field sit on 152 nets, up to 44 on one net, and the
nets with the most are scan inputs: ``net4541``, driven by a ``buf_8`` repeater, has one load, the ``SCD`` pin of
``u_readback_pipe.stage_1[82]_reg``. The chains were stitched after the first, rough global placement, when each
readback stage 1 flop still stood beside its stage 2 flop, and the stitching kept each such pair together as a direct
shift link (stage 1's Q is stage 2's D). Once ``place_readback.tcl`` moved the stages to their pins, the chain ran from
each stage 2 flop at the north edge to the next stage 1 flop at the south edge: 112 links across the die, each through
the first channel of both macro rows, beside the 128 bits of the bus itself. Counted over the whole block in
sixth-pass-b's database, 459 of the 4,920 scan links joined flops on two sides of a macro row: 240 within the readback
stages (128 of them the bus's own nets, which carry the link at no cost) and the rest between the units of the middle
and the outer bands, which the second global placement had moved away from the places that the stitching saw.

**Hold buffers at the port registers.** The 747 hold buffers of sixth-pass-b's field feed the ``D`` pins of readback
stage 1, up to six a bit. At ff, in the tree step's database with placement estimates, the stage 1 flops were clocked
0.147 ns after the clock arrival that the port budgets count from (``rb_in[5]``: capture 2.348 ns, reference 2.201 ns),
and the input's minimum delay of 0.0 ns, the 50 ps hold uncertainty and the flow's 0.15 ns margin then ask for about
0.3 ns of delay on every bit. fifth-pass-d skipped the repair at global route and so had half as many there.

Change
======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   ac2a17e   ``scan_restitch`` (``scripts/scan_insert.tcl``): the chains are cut and connected again after the last
             global placement and the readback placement, before the ways round the macros; a direct shift link needs
             its two flops within 100 um, and a flop inside a macro row's span is ordered at the row's nearer edge;
             buffers left driving no scan input are removed
   76b602c   the scan enable and reset tree procedures that ac2a17e had dropped, restored
   bdbf16a   ``STIM_LEAF_SPLIT=2``: the cut parts of a wide leaf below a clock gate hang below the leaf buffer
   ========  ==========================================================================================================

Trials before the runs, in scratch builds:

* ``do-3_3_place_gp`` on sixth-pass-b's ``3_2_place_iop.odb`` with the restitch: scan links across a macro row 439 before
  the restitch and 7 after, 128 readback scan buffers removed, waypoint buffers 914 on 413 nets (1,028 on 461 in
  sixth-pass-b); ``check_floorplan.py`` traced eight chains of 617 and 618 flops.
* The same with ``STIM_BANDS=1``, through detailed placement and the placement's global route (``flow/congestion.tcl``):
  all 3,287 cells of the interpolator in the middle band, setup -0.120 ns at ss with placement estimates, 497 nets
  with waypoints, and 65 of overflow (met2 41, met3 16, met1 5, met4 3) at 35.5% of the routing resources.
* The placement's global route of seventh-pass-a's ``3_place.odb`` (the restitch without the band moves): no overflow,
  at 28.8% of the routing resources.

Runs
====

Each run is a clean clone of its commit, run with ``make signoff NUM_CORES=7``, the two side by side.

seventh-pass-a (commit 76b602c, the head's default flow: restitch, no band moves, no leaf cuts) restitched 440 links
across a macro row down to 7 and removed 128 buffers; the ways round the macros then took 804 buffers on 385 nets
(1,028 on 461 in sixth-pass-b). It placed at -0.011 ns (TNS -0.01 ns) at ss with placement estimates. Its tree step
needed 474 hold buffers (1,562 in sixth-pass-b) and closed at -0.40 ns of setup and -0.01 ns of hold with placement
estimates. The global-route stage took 10 minutes, against 105 in sixth-pass-b: the route took 104 s and ended with
127 of overflow (met4 87, met3 37), repair_design took 201 s (1,228 slew and 8 capacitance misses; 1,110 cells resized
and 172 buffers on 1,094 nets), setup repair started from -0.822 ns on 36 endpoints and ended at -0.537 ns on 16, worst
the catch scheduler's ``remainder[14]``, and hold repair needed 37 buffers. Antenna repair inserted 5,052 diodes in four
rounds and left 5 nets; the stage closed at -0.58 ns of setup and +0.14 ns of hold over the three corners with the
global route's parasitics. Detailed routing converged: 23,946, 9,595, 8,609, 834 and 55 markers after iterations 0 to
4 and none at the end of the first round, and the round after its antenna repair went from 1,731 to none.

seventh-pass-a's sign-off (``make signoff`` in its clone; the flow took 59 minutes to the final database, against
more than three hours for sixth-pass-b's first four stages) gave SIGNOFF FAIL, on two checks that a stale record
explains: ``slack`` failed only because hold passed under the pending hold row (``nothing fails under the pending row
stim:slack:hold/*``), and ``record`` because the figures moved from release 1.0's by more than the record allows.
Routing, DRC, LVS, antennas, IR drop, the function checks and the own checks of cells, hold share, utilization, reset
and scan shift passed:

.. table:: seventh-pass-a against fifth-pass-d (release 1.0)

   ===============================  =========================================  =========================================
   Figure                           fifth-pass-d                               seventh-pass-a
   ===============================  =========================================  =========================================
   Setup at ss                      -4.596 ns, 148 endpoints                   -0.560 ns, 2 endpoints (-0.621 ns in all)
   Setup at tt, ff                  +2.920 ns, +4.139 ns                       +2.646 ns, +3.882 ns
   Hold at ss, tt, ff               -0.732, -0.426, -0.250 ns                  +0.449, +0.199, +0.122 ns
   Slew over 0.5 ns (ss, tt, ff)    7,154, 1,355, 799 pins                     1,394, 57, 5 pins
   Capacitance (ss)                 21 pins                                    3 pins
   Clock-pin slew at tt             347.4 ps, 619 pins                         575.2 ps, 630 pins
   Port-register window at ss       1.836 ns, 504 registers                    0.780 ns, 144 registers
   Own clock-slew check at ss       1.305 ns, 70 pins                          0.949 ns, 54 pins
   Scan chains                      616 to 619 flops                           617 to 618 flops (check-scan-shift passes)
   Hold buffers                     2.13% of cell area                         3.17% (3,125 buffers)
   Final utilization                -                                          51.92%
   Wire length                      4,357,800 um                               3,491,811 um
   Power in the workload run (tt)   97.5 mW                                    91.2 mW
   ===============================  =========================================  =========================================

What the misses are:

* **Setup.** Both endpoints are the row ingress's ``row_tready`` and its twin, from ``row_tvalid`` through the
  sequencer's row credit logic in the middle band and back to the north band within one cycle; no other path misses.
* **Slew.** The worst pins are ``sram_drive_74/A`` and ``sram_drive_96/A`` (1.68 ns): ``trim_addr1[0]`` is a constant 1,
  and synthesis left one ``buf_4`` behind its tie cell, which carried it 1.75 mm to both trim SRAMs' drive buffers (0.37
  pF). Repair does not size a net that a constant drives. The sign-off timer's slew report at ss (``max_slew.rpt``,
  func) lists 1,524 pins over the limit, 579 of them antenna diode pins, with a median of 0.517 ns and nine in ten
  under 0.614 ns: nets that the route and the 5,052 diodes loaded after a repair at global route that kept no margin.
* **Capacitance.** ``u_history.u_macro/dout1[24]`` (142 fF) and ``u_trim_high.u_macro/dout1[1]`` (58.8 fF): each drives
  one repair buffer 20 to 90 um away, but its net routed with 0.139 pF.
* **Clock-pin slew at tt.** The worst pin is the lockup latch's gate (575 ps): the stitching placed the latch at the
  first flop after the clock change, and its gate hangs on the launching flop's leaf. The other pins are the flops
  below the shadow-descriptor and slot-tag gates, as before.
* **Port window.** The 144 registers are the row ingress's slot tags, behind their gates, whose taps in the north band
  end up to 0.57 ns late: the band's tree comes back up round the upper macro row, and no tree net within the taps'
  reach arrives early enough.
* **Own clock-slew check.** ``clock_repeater_7/A`` and the other repeaters of one pclk leaf (0.949 ns): the tree step
  put one repeater at each slow sink, and nineteen of them on the same 900 um leaf from the middle band to the north.

seventh-pass-b (commit bdbf16a with ``STIM_BANDS=1 STIM_LEAF_SPLIT=2``: the restitch, the interpolator and catch
scheduler moved into the middle band, and the cut leaf parts hung below the leaf buffers) placed at -0.013 ns (TNS
-0.02 ns). Its tree step cut the wide leaves below the gates with 458 buffers and the smaller gates' flops into 77
leaves, but the gate taps then ended up to 1.227 ns from their targets (0.574 ns in seventh-pass-a), since the gated
flops had one level more than the taps could make up; the row ingress's slot tags came late, hold repair started from
-1.219 ns on 1,453 endpoints and added 2,879 hold buffers (474 in seventh-pass-a). Its global route's congestion reports, written
every fifth iteration, read 2,880, 1,990, 1,295, 1,033 and 866 of overflow when it was stopped (seventh-pass-a's route
ended at 127), most of it in the middle band's centre (x 1,000 to 1,600 um, y 600 to 1,000 um), where the moved cells
stood. It was stopped after 68 minutes in global route:
seventh-pass-a had by then met setup everywhere but on the ingress ready path without the band moves, so the moves had
nothing left to gain, and the run had no sign-off.

Changes after seventh-pass-a
============================

.. table:: What the sign-off of seventh-pass-a led to

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   10d0740   port taps: each leaf of the register tree whose port registers lie more than 0.25 ns from the register
             mean joins the tree through a tap of its own (``STIM_PORT_TAPS``, on); slow clock sinks of one net share
             repeaters, at most twelve within 100 um; each load of a buffer behind a tie cell gets a tie of its own;
             the lockup latch stands beside its launching flop; repair_design at global route keeps 30% slew and 20%
             capacitance margins; the hold and scan-shift rows leave signoff/pending
   eded66c   ``STIM_GRT_MARGINS`` switches those margins, since they slowed repair_design about twentyfold
   ========  ==========================================================================================================

Trials on seventh-pass-a's placement, each a tree step (``do-4_1_cts``) in a scratch build:

* Port taps: 18 leaves joined, the last round within 0.129 ns of its targets; with placement estimates at ss the
  readback registers outside the 0.5 ns window fell from 76 to none, while the 370 slot-tag registers of the row
  ingress stayed outside it, since they hang below gates.
* The trunk from the clock pin as a further choice of net for the taps: the tree step came out identical (the same
  0.574 ns gate branch, the same slack), because the trunk's nets arrive far earlier than the slot-tag gates need and
  no candidate between them lies within reach. Not kept.
* The gates' own trees taken down, each gate driving leaves of at most ten flops within 50 um: 102 tree buffers
  removed and 599 leaves built, but the gates then drove about a dozen buffers each and their branches ended up to
  1.433 ns from their targets (0.574 ns before). Not kept.

seventh-pass-c (commit 10d0740) gave 6 loads of buffered constants their own tie cells and placed at +0.022 ns. Its
tree step joined 26 leaves of port registers through taps of their own (the last round within 0.178 ns of its
targets), while the slot-tag gates' taps still ended up to 0.560 ns late; the slow clock sinks took 52 repeaters for
107 sinks (175 repeaters, one a sink, in seventh-pass-a). Hold repair there started from -1.018 ns on 1,137 endpoints,
worst the row ingress's ``buffer_din0`` registers behind the row inputs, and added 2,317 hold buffers (474 in
seventh-pass-a); the step closed at -0.69 ns of setup and +0.15 ns of hold with placement estimates. Its global route
ended with no overflow in 87 s. repair_design, now with the 30% slew and 20% capacitance margins, went through 3,000
of its 46,710 nets in about three minutes and then wrote no progress line for 24 minutes, so the run was stopped and
commit 7aa7daf turns the margins off by default. seventh-pass-d runs commit eded66c with ``STIM_GRT_MARGINS=0``,
which is that default.

seventh-pass-d (commit eded66c with ``STIM_GRT_MARGINS=0``, the flow of commit 7aa7daf's defaults) repeated
seventh-pass-c exactly up to its global route, as a run at a fixed thread count does. Its global-route stage took 12
minutes: the route ended with no overflow, repair_design took 294 s (1,191 slew and 1 capacitance misses; 1,086 cells
resized, 141 buffers on 1,051 nets), setup repair started from -0.858 ns on 92 endpoints and ended at -0.698 ns, worst
``row_tready``, and hold repair needed 28 buffers. Antenna repair inserted 5,213 diodes in four rounds and left one
net; the stage closed at -0.69 ns of setup and +0.12 ns of hold over the three corners. Detailed routing took 25
minutes: 24,914, 10,373, 9,703, 789 and 76 markers after iterations 0 to 4 and none at the end of the first round, and
three rounds after antenna repair (1,585, 138 and 9 markers at their starts) each ended with none.

Its sign-off gave SIGNOFF FAIL on the record check alone (the figures had moved from release 1.0's record); slack,
clocks and electrical were open on their pending rows, and every other check passed, hold at every corner and mode
among them. Own checks: cells, utilization, reset and scan shift passed; hold share failed on the port taps' names,
which its list of origins lacked, and passes with the list of commit 4ec3065 (2.44%); clock slew failed on 2 pins.

.. table:: seventh-pass-d against seventh-pass-a

   ===============================  =========================================  =========================================
   Figure                           seventh-pass-a                             seventh-pass-d
   ===============================  =========================================  =========================================
   Setup at ss                      -0.560 ns, 2 endpoints                     -0.392 ns, 1 endpoint
   Hold at ss, tt, ff               +0.449, +0.199, +0.122 ns                  +0.304, +0.120, +0.056 ns
   Slew over 0.5 ns (ss, tt, ff)    1,394, 57, 5 pins                          1,242, 0, 0 pins
   Capacitance                      3 pins at ss and tt, 2 at ff               2 pins at every corner
   Clock-pin slew at tt             575.2 ps, 630 pins                         280.2 ps, 592 pins
   Port-register window at ss       0.780 ns, 144 registers                    0.737 ns, 385 registers
   Own clock-slew check at ss       0.949 ns, 54 pins                          0.578 ns, 2 pins
   pclk latency at ss (Liberty)     3.347 to 4.933 ns                          1.363 to 1.424 ns
   Hold buffers                     3,125 (3.17%)                              2,387 (2.44%)
   Wire length                      3,491,811 um                               3,415,454 um
   Power in the workload run (tt)   91.2 mW                                    89.9 mW
   ===============================  =========================================  =========================================

The tie cells took the constant address bit off the slew list, the shared repeaters the pclk leaf (the pclk tree's
latency at ss fell from up to 4.93 ns to 1.42 ns), and the lockup latch beside its launching flop the worst clock pin.
The port taps brought the readback registers into the window but not the north band's: the window's worst register is
now ``u_row_ingress.buffer_din0[18]_reg`` (0.737 ns), and more of the ingress's registers lie just outside it (385
against 144), since the taps moved leaves that were early as well as late while the gated slot tags stayed late. The
ready path's capture register is clocked 0.09 ns nearer the mean than in seventh-pass-a (0.54 ns before it), and the
path's slack rose by 0.17 ns.

What the pass shows
===================

* Most of what sixth-pass-b's layout crowded into the channels and the ``rb_in`` field was scan wiring laid down on a
  rough placement. Stitching again by the final places took the scan links across a macro row from 440 to 7 or 8, and
  with them went their diodes, most of the global-route overflow (127 in seventh-pass-a, none in seventh-pass-c and
  -d), the slow global-route stage (10 to 12 minutes) and the detailed route's divergence. The interpolator's band split no longer costs setup: its paths meet timing without the
  band moves, which then only crowded the middle band (seventh-pass-b).
* The remaining setup miss is one path of the row ingress; the register file and interpolator paths of fifth-pass-d
  all meet. Read from seventh-pass-d's final database: ``row_tvalid`` (pin at x 674 um on the north edge) reaches
  ``u_row_ingress._1394_`` at (759, 1,646) um, then ``u_row_ingress._1409_`` at (859, 1,028) um, in the middle band just
  below the upper macro row, where its other inputs come from, and climbs back through the first channel over five
  repeaters to ``u_row_ingress._1410_`` at (853, 1,482) um and ``row_tready_reg``. Moving the ingress's cells that
  global placement leaves outside the north band back into it, as the plan puts the unit, keeps the late input on one
  side of the row; clocking ``row_tready_reg`` at the mean would add 0.54 ns.
* The port window and the clock-pin slew at tt now come from the gated registers of the north band and the descriptor
  bank: their gates' branches are too long for the taps to reach the mean, and their own trees spread wide leaves. Two
  trials on the gates' trees (leaf parts hung below the leaf buffer, seventh-pass-b; the gates' trees taken down) each
  made the branches longer still. A tree below each gate built with the register tree's clustering, so that its leaves
  are small and its depth is known before the taps are set, is the next change of that class.
* Slew at ss is marginal on most of its 1,242 pins; a slew margin in the repair at global route stalled it
  (seventh-pass-c), so the next attempt is a scripted repair on the routed database that sizes the drivers of the
  extracted misses in place (``STIM_ROUTED_REPAIR``), which costs one more detailed route.

A trial after seventh-pass-d, in a scratch build of its commit from synthesis through detailed placement: the 43 cells
of the row ingress that global placement left below the north band moved up into its lowest rows after global
placement. Placement's worst slack was +0.009 ns against seventh-pass-d's +0.022 ns; at placement the ready path's worst
is ``head_slot`` through the sequencer's row credit logic in the middle band and back (two repeaters on the way in and
six on the way out, with placement estimates), which the move does not touch, and the route that shows the sign-off's path was not run. The move is not in the flow.

Next steps
==========

1. The row ingress's ready path: it depends on the sequencer's row credit logic in the middle band within one cycle,
   so a register on that path (an RTL change with its bench and equivalence record), or the credit logic placed with
   the ingress, and its register's leaf tapped to the mean.
2. Trees below the gates with the register tree's clustering, built before the taps are set.
3. The routed-database repair of the slew and capacitance misses, as a stage of its own.
4. A clean-checkout ``make signoff`` of the release commit.
