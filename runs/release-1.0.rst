============================
Release 1.0 of ``stim``
============================

Release 1.0 is the hand-off set of the block built from commit d3cf1d4. **The block is not signed off**: the release goes
on from the best routed database of that commit, with every open row listed below.

What was built
==============

fifth-pass-d is a full run of commit d3cf1d4 in a clean clone of the repository: ``make signoff NUM_CORES=7
STIM_GRT_REPAIR=0``, every stage from synthesis to the final database and GDS, then ``signoff run signoff/stim.toml``
and the own checks (runs/fifth-pass.rst gives how the clone came to that commit). ``STIM_GRT_REPAIR=0`` leaves out the
flow's repair at global route; the run with it, fifth-pass-c, stalled in that repair and was stopped. The clone was then
brought forward to commit 168f388, which adds the pending rows and one own check's list of buffer names, and the sign-off
ran again on the same database with ``--record`` (section *Sign-off*). ``make views`` ran on the database before the
clone was brought forward (its scripts are the same at both commits), and ``make check-hold-share`` and ``make
cells-report CELL_LIST_RUN=fifth-pass-d`` after. The release commit differs from
168f388 only in the documents, the cell list, the layout picture and the flow's default of ``STIM_GRT_REPAIR``, now 0,
so that a plain ``make signoff`` runs the flow as fifth-pass-d did; none of these is read by the sign-off.

Sign-off
========

The first sign-off of fifth-pass-d ended with ``SIGNOFF FAIL stim (not signed off): 26 passed; failed: slack; open:
clocks, electrical, record``. Hold failed without a pending row, since the earlier runs had held it. Routing, DRC, LVS,
antennas, placement, macros, grid, IR drop, crossings, equivalence, gate-level runs, constraints, exceptions, power,
goals, coverage and mutants passed. The second sign-off, at commit 168f388 with every miss in signoff/pending and
``--record``, gave:

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stim (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

runs/signoff.csv now holds fifth-pass-d's figures, against which later runs are compared.

.. table:: Figures of fifth-pass-d at sign-off

   ==============================  ==========================================================================
   Figure                          Value
   ==============================  ==========================================================================
   Setup WNS, func                 -4.596 ns at ss (148 of 10,278 endpoints), +2.920 ns at tt, +4.139 ns at ff
   Setup WNS, shift                +1.299 ns at ss
   Hold WNS                        -0.732 ns at ss, -0.426 ns at tt, -0.250 ns at ff
   Slew / capacitance misses       7,154 / 21 pins at ss, 1,355 / 9 at tt, 799 / 7 at ff
   Clock latency, clk (mean)       6.413 ns at ss, 3.511 ns at tt, 2.258 ns at ff
   Port-register skew              1.836 ns at ss, 0.986 ns at tt, 0.611 ns at ff
   Clock-pin slew at tt            347.4 ps
   Die                             2,503.32 x 1,672.8 um, 4,187,554 um2
   Cells                           34,487 synthesized, 53,317 placed with taps, 4,942 flops
   Cell area                       502,272 um2 (utilization 52.0% with the macros)
   Wire                            4.358 m, 415,981 vias
   Power at tt (workload)          97.5 mW, 54.7 mW of it the SRAMs' estimate
   Static drop                     1.18 mV (0.065%)
   ==============================  ==========================================================================

Own checks
==========

check-cells-final, check-utilization and the self-tests passed. check-hold-share failed on buffer names that its list
of origins lacked (the trunk repeaters, the waypoint buffers, the gate taps and leaves, the readback repeaters and scan
buffers, the SRAM output buffers), all placed by the flow's scripts; the release commit adds them, and on the same
database ``make check-hold-share`` then passes (2,123 hold buffers, 2.13% of the cell area). check-clock-slew failed (1.305 ns at
``clock_way_18/A`` at ss, 70 pins over 0.5 ns), and check-scan-shift failed on balance (chains of 616 to 619 flops) while
every chain shifted intact. check-reset-x passed.

Open rows
=========

Every row of signoff/pending at the release commit, with its best figure and cause:

.. table:: Open items at release

   ===========================  ==========================================  ====================================================
   Item                         fifth-pass-d (best signed-off figure)       Cause
   ===========================  ==========================================  ====================================================
   Setup at ss                  -4.596 ns (-0.472 ns, third-pass-f)         buf_1 chain from the repair after the tree, channel
                                                                            legs routed round crowded channels, no repair at
                                                                            global route
   Hold                         -0.732 ns at ss (+0.037 ns, third-pass-f)   row inputs into the slot tags; no hold repair at
                                                                            global route
   Slew                         7,154 pins at ss (4,052, third-pass-f)      long nets round the crowded channels, not sized at
                                                                            global route
   Capacitance                  21 pins at ss (3, third-pass-f)             the same nets, and the trims' port 1 outputs
   Clock-pin slew at tt         347.4 ps (323.8 ps, third-pass-f)           flops below the gates with their own trees
   Port-register skew           1.836 ns (0.874 ns, third-pass-f)           north band's branch round the upper macro row
   Own clock-slew check         1.305 ns at clock_way_18/A                  channel leg of a tree branch round a macro
   Scan balance                 616 to 619 flops a chain                    stitching of this RTL's netlist; cause not found
   ===========================  ==========================================  ====================================================

Not run
=======

``signoff run signoff/stim.toml --release`` was not run: it fails on any open item, and eight rows are open. SIGNOFF PASS was
not reached.
