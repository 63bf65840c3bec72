============================
Release 1.1 of ``stim``
============================

Release 1.1 is the hand-off set of the block built by ``make signoff`` and ``make views`` from a clean checkout of the
release commit, 45a088d. **The block is signed off**: the sign-off gave SIGNOFF PASS, and ``signoff run --release``
passed on the same build with an empty pending list. It takes the place of release 1.0 (runs/release-1.0.rst), the
set of eighth-pass-a at commit 93405cf, which was not signed off.

What was built
==============

tenth-pass-f is a fresh clone of commit 45a088d with an empty build folder, run with ``make signoff NUM_CORES=7``
(every stage from synthesis to the final database and GDS, then ``signoff run signoff/stim.toml`` and the own checks),
and then ``make views NUM_CORES=3`` and ``signoff run signoff/stim.toml --release -j 7 --out build/signoff/release``
(runs/tenth-pass.rst, section *tenth-pass-f: every stage at one commit*). Its first ``make signoff`` was stopped in
detailed routing when the machine's processes ended; the same command then went on in the same clone from the
global-route database. Every stage ran at commit 45a088d. Commits after 45a088d change only documents and records;
the flow reads none of them.

The databases of tenth-pass-f are byte-identical to those of tenth-pass-d (commit dd3c1d0, whose flow files are the
same): ``3_place.odb`` ``527d5b2f...``, ``5_2_route.odb`` ``f56991a7...``, ``5_2_eco.odb`` ``96aa0fb3...`` and
``6_final.odb`` ``b2b3cec7...``.

Sign-off
========

::

    SIGNOFF PASS stim: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command gives its reasons for the four: the configuration freezes nothing (frozen), no rebuilt view is listed
(rebuilt), no macro is a hardened block with a GDS and no netlist (levels), and no fault is listed for the run
(faults). The ``--release`` run passed as well. The record check
passed on all 19 figures against runs/signoff.csv.

.. table:: Figures of tenth-pass-f at sign-off

   ==============================  ==========================================================================
   Figure                          Value
   ==============================  ==========================================================================
   Setup WNS, func                 +0.117 ns at ss, +3.045 ns at tt, +4.160 ns at ff
   Setup WNS, shift                +1.535 ns at ss
   Hold WNS                        +0.369 ns at ss, +0.133 ns at tt, +0.065 ns at ff
   Slew / capacitance misses       none at any corner in either mode; worst capacitance 22.04 of 27.56 fF
   Clock latency, clk (mean)       6.006 ns at ss, 3.302 ns at tt, 2.133 ns at ff
   Port-register window            0.433 ns at ss, 0.215 ns at tt, 0.136 ns at ff
   Clock-pin slew at tt            129.5 ps (none of 4,943 register clock pins over 150 ps)
   Die                             2,503.32 x 1,672.8 um, 4,187,554 um2
   Cells                           34,487 synthesized, 51,832 placed with taps, 4,942 flops
   Cell area                       499,238 um2 (utilization 51.9% with the macros)
   Wire                            3.491 m, 379,770 vias
   Power at tt (workload)          89.8 mW, 54.7 mW of it the SRAMs' estimate
   Static drop                     1.18 mV (0.065%) on VSS, 0.95 mV on VDD
   DRC, LVS, antennas, routing     clean
   Mutants, coverage               29 of 30 killed (all 20 control mutants); 100% lines, 99.7% branches
   ==============================  ==========================================================================

Own checks
==========

In the run: check-cells-final (196 of 196 items; 193 cell types in the layout, 0 outside the approved list), check-
hold-share (2,338 hold buffers, 2.37% of the cell area), check-utilization (51.95% final), check-clock-slew (worst
0.463 ns at ss, none over 0.5 ns at any corner), check-scan-shift (8 chains of 617 and 618 flops shifted intact),
check-reset-x, the self-tests of every own check, ``make formal-offset`` and ``make formal-catch`` passed.

``make views`` wrote the GDS, LEF, netlists, SPEF for each extraction corner, the SDC of each mode and a Liberty for
each sign-off corner, each Liberty in an OpenROAD session of its own with only its corner's cell library, into
build/views; its check passed 60 of 60 items (outline, 589 signal pins by side and layer, the met5 supply straps,
obstructions, the merged SRAMs, and the row, pattern and readback arcs of each Liberty against the block's own timing
report within its tolerances). The fast view's clock-to-output arcs are the fast corner's own: ``row_tready`` 2.661 ns
at ff, 4.133 ns at tt and 7.631 ns at ss. ``make cells-report CELL_LIST_RUN=tenth-pass-f`` then wrote runs/cell-list.rst
from the final netlist (193 cell types, 330,499 instances, none outside the approved list).

The same ``make views`` on tenth-pass-d's build gave the same check output line for line, and the same LEF, Liberty,
netlist and SDC files byte for byte; its SPEF files differ from tenth-pass-f's only in the ``*DATE`` line. Its GDS
differs in 3,090 bytes; the two were not compared shape by shape.

Open items
==========

The pending list is empty. What the README lists as open for the block:

- The functional setup margin at ss is +0.117 ns; the worst path ends at ``u_catch_scheduler.remainder[14]_reg``,
  one of four remainder registers that global placement left under the row buffer's high macro, away from their
  next-state logic (runs/tenth-pass.rst, section *What is still open*).
- The one mutant that survives the sign-off's draw is proved equivalent by ``make formal-offset``; the sign-off's own
  proof does not finish, so the command counts it as a survivor.

Not run
=======

The supply netlist was not run through LVS at a chip level, and no tool but the view check has read the abstract. The
view check does not compare the hold arcs, the APB and scan ports, or the SDC files with a chip's reading of them.
