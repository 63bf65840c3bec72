============================
Release 1.0 of ``stim``
============================

Release 1.0 is the hand-off set of the block built from commit eded66c. **The block is not signed off**: the release
goes on from the best routed database so far, that of seventh-pass-d, with every open row listed below. It takes the
place of the set built from fifth-pass-d (commit d3cf1d4, recorded in runs/fifth-pass.rst), whose setup missed by 4.60
ns and whose hold missed at every corner.

What was built
==============

seventh-pass-d is a full run of commit eded66c in a clean clone of the repository: ``make signoff NUM_CORES=7
STIM_GRT_MARGINS=0``, every stage from synthesis to the final database and GDS, then ``signoff run signoff/stim.toml``
and the own checks (runs/seventh-pass.rst). ``STIM_GRT_MARGINS=0`` leaves out the slew and capacitance margins of the
repair at global route, which stalled that repair in seventh-pass-c. ``make views`` ran in the clone once the sign-off
had written its report. The clone was then brought forward to commit 4ec3065, which renews the pending rows from this
run, adds the port taps' names to the hold-share check's list of origins and makes ``STIM_GRT_MARGINS=0`` the default
(commit 7aa7daf), and the sign-off ran again on the same database with ``--record`` (section *Sign-off*); ``make
check-hold-share`` and ``make cells-report CELL_LIST_RUN=seventh-pass-d`` ran there too. The release commit differs
from 4ec3065 only in the documents, the cell list and runs/signoff.csv, so that a plain ``make signoff`` runs the flow
as seventh-pass-d did; none of these is read by the flow.

Sign-off
========

The first sign-off of seventh-pass-d ended with ``SIGNOFF FAIL stim (not signed off): 26 passed; failed: record; open:
slack, clocks, electrical``. The record check failed because every main figure had moved from release 1.0's earlier
record (setup -0.392 ns against -4.596, hold +0.056 against -0.732, power 89.9 against 97.5 mW, wire 3.42 against 4.36
m, 1,380 endpoints under exceptions against 1,378). Routing, DRC, LVS, antennas, placement, macros, grid, IR drop,
crossings, equivalence, gate-level runs, constraints, exceptions, power, goals, coverage and mutants passed, and so did
hold at every corner and mode. The second sign-off, at commit 4ec3065 with ``--record``, gave:

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stim (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

runs/signoff.csv now holds seventh-pass-d's figures, against which later runs are compared.

.. table:: Figures of seventh-pass-d at sign-off

   ==============================  ==========================================================================
   Figure                          Value
   ==============================  ==========================================================================
   Setup WNS, func                 -0.392 ns at ss (1 of 10,278 endpoints), +2.727 ns at tt, +3.954 ns at ff
   Setup WNS, shift                +1.595 ns at ss
   Hold WNS                        +0.304 ns at ss, +0.120 ns at tt, +0.056 ns at ff
   Slew / capacitance misses       1,242 / 2 pins at ss, 0 / 2 at tt, 0 / 2 at ff
   Clock latency, clk (mean)       5.938 ns at ss, 3.264 ns at tt, 2.114 ns at ff
   Port-register window            0.737 ns at ss, 0.397 ns at tt, 0.262 ns at ff
   Clock-pin slew at tt            280.2 ps
   Die                             2,503.32 x 1,672.8 um, 4,187,554 um2
   Cells                           34,487 synthesized, 51,575 placed with taps, 4,942 flops
   Cell area                       493,334 um2 (utilization 51.8% with the macros)
   Wire                            3.415 m, 367,535 vias
   Power at tt (workload)          89.9 mW, 54.7 mW of it the SRAMs' estimate
   Static drop                     1.18 mV (0.065%)
   ==============================  ==========================================================================

Own checks
==========

In the run: check-cells-final (0 cells outside the approved list), check-utilization (51.80% final), check-scan-shift
(8 chains of 617 and 618 flops, each shifted intact), check-reset-x and the self-tests passed. check-hold-share failed
on the port taps' names (``port_clock_tap_*``), which its list of origins lacked; at commit 4ec3065 ``make
check-hold-share`` passes on the same database (2,387 hold buffers, 2.44% of the cell area). check-clock-slew failed
with 2 clock-network pins over 0.5 ns at ss (worst 0.578 ns at the clock input of
``u_descriptor_bank.gen_shadow[0].u_clock_gate.u_cell``) and none at tt or ff. ``make views``: 60 of 60 items of the
view check passed.

Open rows
=========

Every row of signoff/pending at the release commit, with its figure and cause:

.. table:: Open items at release

   ===========================  ==========================================  ====================================================
   Item                         seventh-pass-d                              Cause
   ===========================  ==========================================  ====================================================
   Setup at ss                  -0.392 ns on 1 endpoint                     ``row_tvalid`` to ``row_tready``: an ingress gate
                                                                            in the middle band, so the path crosses the upper
                                                                            macro row twice; register 0.54 ns early
   Slew                         1,242 pins at ss, none at tt or ff          nets loaded by the route and the antenna diodes
                                                                            after the repair at global route
   Capacitance                  2 pins at every corner                      two history SRAM port 1 outputs whose nets route
                                                                            far longer than the distance to their loads
   Clock-pin slew at tt         280.2 ps, 592 pins                          flops below the shadow-descriptor and slot-tag
                                                                            gates, whose own trees spread wide leaves
   Port-register window         0.737 ns at ss, 385 registers               north band's registers; no tree net early enough
                                                                            within the taps' reach
   Own clock-slew check         0.578 ns, 2 pins at ss                      a shadow-descriptor gate's clock input behind a
                                                                            ``clkbuf_4`` tap
   ===========================  ==========================================  ====================================================

Not run
=======

``signoff run signoff/stim.toml --release`` was not run: it fails on any open item, and six rows are open. SIGNOFF PASS was
not reached. No clean checkout of the release commit itself ran ``make signoff``; the release figures are those of the
clean clone of commit eded66c above, whose flow the release commit's defaults repeat.
