============================
Release 1.0 of ``stim``
============================

Release 1.0 is the hand-off set of the block built by ``make signoff`` and ``make views`` from a clean checkout of the
release commit, 93405cf. **The block is not signed off**: the release goes on from this routed database, the best so
far, with every open row listed below. It takes the place of the sets built from seventh-pass-d (commit eded66c,
runs/seventh-pass.rst) and fifth-pass-d (commit d3cf1d4, runs/fifth-pass.rst), neither of which was a build of its
release commit.

What was built
==============

eighth-pass-a is a fresh clone of commit 93405cf with an empty build folder, run with ``make signoff NUM_CORES=7
SIGNOFF_FLAGS=--record`` (every stage from synthesis to the final database and GDS, then ``signoff run
signoff/stim.toml --record`` and the own checks) and then ``make views NUM_CORES=7`` (runs/eighth-pass.rst). The
sign-off's ``--record`` renewed runs/signoff.csv in the clone; commit a5b06ff carries that file and the pending rows
from this run, and the clone was brought forward to it for a second sign-off of the same database (section
*Sign-off*). Commits after 93405cf change only documents, runs/signoff.csv, signoff/pending and one comment of
flow/eco.tcl; the flow reads none of the first three, and the comment changes nothing that it runs.

Sign-off
========

The first sign-off, at commit 93405cf, ended with ``SIGNOFF FAIL stim (not signed off): 26 passed; failed: electrical;
open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record``: the capacitance check passed at every
corner and mode, so its pending row had nothing under it. Routing, DRC, LVS, antennas, placement, macros, grid, IR
drop, crossings, equivalence, gate-level runs, constraints, exceptions, power, goals, coverage and mutants passed, and
so did hold at every corner and mode. The second sign-off, at commit a5b06ff without the capacitance row
(``signoff run signoff/stim.toml --out build/signoff/stim-open`` in the clone), whose record check compared its figures
with runs/signoff.csv of that commit and passed, gave:

::

    SIGNOFF OPEN stim (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults

.. table:: Figures of eighth-pass-a at sign-off

   ==============================  ==========================================================================
   Figure                          Value
   ==============================  ==========================================================================
   Setup WNS, func                 -0.037 ns at ss (2 of 10,286 endpoints), +3.090 ns at tt, +4.219 ns at ff
   Setup WNS, shift                +1.706 ns at ss
   Hold WNS                        +0.342 ns at ss, +0.152 ns at tt, +0.073 ns at ff
   Slew / capacitance misses       467 / 0 pins at ss, 17 / 0 at tt, 0 / 0 at ff
   Clock latency, clk (mean)       6.003 ns at ss, 3.302 ns at tt, 2.134 ns at ff
   Port-register window            0.631 ns at ss, 0.355 ns at tt, 0.244 ns at ff
   Clock-pin slew at tt            253.3 ps (7 pins over 150 ps)
   Die                             2,503.32 x 1,672.8 um, 4,187,554 um2
   Cells                           34,487 synthesized, 51,567 placed with taps, 4,942 flops
   Cell area                       497,626 um2 (utilization 51.9% with the macros)
   Wire                            3.459 m, 373,106 vias
   Power at tt (workload)          89.5 mW, 54.7 mW of it the SRAMs' estimate
   Static drop                     1.18 mV (0.065%)
   ==============================  ==========================================================================

Own checks
==========

In the run: check-cells-final (0 cells outside the approved list), check-hold-share (2,200 hold buffers, 2.22% of the
cell area), check-utilization (51.91% final), check-scan-shift, check-reset-x, the self-tests, ``make formal-offset``
and ``make formal-catch`` passed. check-clock-slew failed with 8 clock-network pins over 0.5 ns at ss (worst 0.527 ns
at ``clkbuf_5_29_0_clk_root/A``) and none at tt or ff.
``make views`` wrote the GDS, LEF, netlists, SPEF for each extraction corner, the SDC of each mode and a Liberty
for each sign-off corner, each in its own session, into build/views; its check passed 60 of 60 items (outline, 589
signal pins by side and layer, the met5 supply straps, obstructions, the merged SRAMs, and the row, pattern and
readback arcs of each Liberty against the block's own timing report within its tolerances). ``make cells-report
CELL_LIST_RUN=eighth-pass-a`` wrote runs/cell-list.rst from the final netlist.

Open rows
=========

Every row of signoff/pending at the release record, with its figure and cause:

.. table:: Open items at release

   ===========================  ==========================================  ====================================================
   Item                         eighth-pass-a                               Cause
   ===========================  ==========================================  ====================================================
   Setup at ss                  -0.037 ns on 2 endpoints                    the catch scheduler's ``remainder[14]`` and the
                                                                            interpolator's ``product_low[8]``; the routed-layout
                                                                            repair does not repair setup
   Slew                         467 pins at ss, 17 at tt, none at ff        nets before the cells that the routed-layout repair
                                                                            sized up, and long nets with antenna diodes
   Clock-pin slew at tt         253.3 ps, 7 pins                            one register-tree leaf stretched to a lone flop
                                                                            650 um away
   Port-register window         0.631 ns at ss, 12 registers                ``buffer_din0`` at the west end of the north band,
                                                                            the far end of its tree
   Own clock-slew check         0.527 ns, 8 pins at ss                      a level-3 tree net that also drives a gate tap
   ===========================  ==========================================  ====================================================

The capacitance row of release 1.0's earlier builds is closed: no pin over its limit at any corner in eighth-pass-a.

Not run
=======

``signoff run signoff/stim.toml --release`` was not run: it fails on any open item, and five rows are open. SIGNOFF PASS
was not reached.
