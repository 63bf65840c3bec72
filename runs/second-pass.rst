=======================================================
second-pass: claim path, clock tree and routed-layout ECO
=======================================================

The second full pass took the changes that the first pass called for through the whole flow and sign-off. A clean clone
of commit de1f7aa ran ``make -k signoff images-final NUM_CORES=10 SIGNOFF_FLAGS=--record`` from an empty build folder.
Its routed-layout ECO stopped in the antenna round (GRT-0183), and the clone was brought forward to commit f156db4, which
made the same stage run again from the saved routed database. The sign-off's gate-level build then stopped on a net and
an instance of the same name, and the clone was brought forward to commit d27c750, which reran only the final stage.
Each commit changed only the stage that it reran, so every stage's inputs are those of commit d27c750. The pending list
of commit 01141d9 was then written from that run's report, and ``make signoff`` ran again in the same clone, rerunning
only the sign-off and the own checks.

Changes
=======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   4c63b9c   func constraints: the scan lockup latch's path into clk is bounded like a crossing, its hold check false
   c64b3d1   RTL: the sequencer compares the head tag with both sources before choosing, and the row ingress forms its
             full test for a claimed and an unclaimed slot (proved equal to the frozen RTL, module by module)
   33ad6b4   clock tree: loose leaves split, SRAM clocks fed through taps, clkbuf_1 chains balance each branch, no dummy
             loads
   de1f7aa   routed-layout ECO before fill: extraction, repair_design, setup and hold repair, reroute, antenna round
   65dbdbf   testbench: ``full_on_claim``, for the mutant that the restructured row ingress gave
   f156db4   ECO: non-default rules taken off the clock nets before rerouting
   d27c750   final database: nets that share an instance's name are renamed
   ========  ==========================================================================================================

Flow
====

.. table:: Flow stages

   ======================  =========================================================================================
   Stage                   Result
   ======================  =========================================================================================
   Placement               clk WNS +0.026 ns, pclk +3.701 ns, hold +0.05 ns (ss and ff, ideal clocks)
   Clock tree              414 leaf clusters, 183 repeaters, 1,242 delay buffers ahead of 610 branches (51 gated)
                           and the 12 SRAM taps; setup -0.16 ns, hold +0.14 ns after repair
   Global route            overflow 464 (met1 105, met2 277, met3 73, met4 9); 1,174 antenna faults, 2,566 diodes
   Global-route timing     setup -1.77 ns, hold -0.09 ns (flow constraints, global-route parasitics)
   Detailed route          30 passes, 191 markers; antenna check clean after the router's own rounds
   ECO, before             func ss: setup -1.60 ns, TNS -22.0 ns, hold -0.17 ns (extracted with the kit's rules)
   ECO, repair             1,750 cells resized, 410 buffers; setup repair to -1.448 ns (flow constraints); 88 hold
                           buffers; 580 cells added, 7,037 nets routed again
   ECO, route              30 passes to 43 markers; 230 antenna faults, 570 diodes; 30 more passes, 99 markers
   ECO, after              func ss: setup -0.83 ns, TNS -10.2 ns; hold -0.03 ns; 16 antenna nets left
   ======================  =========================================================================================

The ECO's own timing reports after the repair print only the worst slew and capacitance pin, so they do not count the
misses. The sign-off counts them below.

Sign-off
========

The first sign-off of the layout, with the pending list of the first pass::

    FAIL  antenna      0 of 1 items passed
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        37 of 42 items passed
    FAIL  clocks       15 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row stim:clocks:slew/*: remove the row
    FAIL  routing      3 of 8 items passed
    FAIL  lvs          9 of 11 items passed
    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL stim (not signed off): 21 passed; failed: routing, antenna, drc, lvs, clocks; open: slack,
            electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

With the pending list of commit 01141d9, ``make signoff SIGNOFF_FLAGS=--record`` in the same clone reran only the
sign-off and the own checks, and gave::

    OPEN  lvs          9 of 11 items passed, 692 s
    OPEN  drc          3 of 4 items passed, 1235 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stim (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not
            applicable: lock, frozen, rebuilt, levels, faults, record

That run wrote runs/signoff.csv. Its figures equal those of the first sign-off of the layout.

.. table:: Slack by mode and corner (ns)

   =====  ===============  ========  ========
   Mode   Corner           Setup     Hold
   =====  ===============  ========  ========
   func   ss_100C_1v60     -0.826    +0.021
   func   tt_025C_1v80     +2.394    -0.030
   func   ff_n40C_1v95     +3.470    -0.027
   shift  ss_100C_1v60     +1.713    +0.021
   shift  tt_025C_1v80     +6.981    -0.030
   shift  ff_n40C_1v95     +9.066    -0.027
   =====  ===============  ========  ========

The table compares the main figures with the first pass.

.. table:: First and second pass

   =============================  ===================================  ====================================
   Figure                         first-pass (38d8880)                 second-pass (d27c750)
   =============================  ===================================  ====================================
   Setup, func ss                 -0.881 ns, 14 endpoints              -0.826 ns, 41 endpoints, TNS -10.39
   Hold, worst                    -1.687 ns (lockup latch, func ss)    -0.030 ns (row inputs, tt)
   Slew over 0.5 ns, ss           4,331 pins                           2,296 pins (worst rb_out[114] 5.09 ns)
   Capacitance, ss                21 pins                              4 pins (SRAM data outputs)
   Port-register skew, ss         1.202 ns                             0.525 ns (3 registers over 0.5)
   Clock-pin slew, tt             284.6 ps                             93.1 ps
   Clock latency, clk ss          5.27 ns                              6.50 ns
   Antenna nets                   0                                    16
   Routing shorts                 0                                    4 (and 56 router rule faults)
   DRC                            clean                                3 (m3.2)
   LVS                            clean                                24 SRAM-edge faults, 1 short
   Power                          92.0 mW                              94.4 mW (clock 17.0 mW)
   Cell area                      486,365 um2                          507,070 um2
   Utilization, final             51.65%                               52.18%
   IR drop                        1.18 mV                              1.18 mV
   =============================  ===================================  ====================================

The mutant run passed with one survivor, the one of the first pass (``rtl/conflict_resolver.sv`` line 230). The control
survivor that the restructured row ingress had given in an RTL-only run (line 186, the full test of a claimed slot
stuck at 0) is killed by ``full_on_claim``.

Own checks
==========

::

    PASS hold buffers 2738, 13813.2 um2 of 507070.1 um2 cell area (no fill, decap, tap or macros): 2.72%, limit under 8%
    PASS start 45.97% (289470 um2 cells and 1613405 um2 macros over 4139677 um2 core), planned 46% within 0.5 points
    PASS final 52.18% (546641 um2 cells with taps and diodes, 1613405 um2 macros), +6.21 points from the start, limit 68%
    FAIL func  ss_100C_1v60  worst 0.802 ns at clock_repeater_135/A (sky130_fd_sc_hd__clkbuf_8), limit 0.500 ns,
         84 of 10679 pins over
    PASS total: 4942 flops shifted on 8 chains, 4942 scan flops in the netlist
    PASS row_tready: known in all 26 samples in reset and 84 after (low in reset, then the slot state)
    cells: 196 passed, 0 failed

Cause and fix
=============

The restructured claim path took the sequencer-to-ingress loop off the worst paths; the setup misses now run from the
conflict resolver into the pulse engines and from the drop period into the catch scheduler's remainder. The lockup
latch's hold miss is gone with its exception, and the branch delays brought port-register skew from 1.20 to 0.53 ns at
ss and clock-pin slew at tt under its limit. They also deepened the tree by about 1.2 ns and added 1,242 clkbuf_1,
since each round raised the mean that the next round chased.

The ECO repaired against the routed wires, but 7,037 nets were routed again through a layout whose global route had
overflowed by 464. Nets that it buffered took detours far longer than their estimate (a 484 um net came back at 0.96 pF
in the trial on the first-pass layout), so half the slew misses remain. Its second detailed route stopped at 30 passes
with 99 markers, among them wires over the ``u_waveform_table`` SRAM's obstruction and across the rails beside it, which
are the routing shorts, the m3.2 faults and the LVS faults. The next pass needs a routable global route first (overflow
0), one more router round or a wider channel at that SRAM's corner, a second antenna round, and a branch balance that
stops at the mean of the first round.

The layout picture is ``second-pass/layout.png``.
