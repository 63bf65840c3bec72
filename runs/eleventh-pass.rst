=====================================================================
eleventh-pass: due queue order and the table write commit path
=====================================================================

Two faults were found in the block that tenth-pass-f signed off (design review rows A1 and A2). After a sharp
speed-up a later row position could fall due before an earlier one, and the stale test then discarded the earlier
position's row while that position was still queued. A ``TABLE_DATA`` write that completed with ``apb_pslverr``
because ``rst_n`` fell had already been made, and ``rst_n`` could cut a macro write short at its latching edge.
Commit 480bfb1 changed the RTL for both, and a new layout was run from a clean clone rather than an ECO on
tenth-pass-f's database, because the commit path adds registers and a crossing.

Tests of the two faults
=======================

Both tests fail on the RTL of tenth-pass-f and pass on 480bfb1 (``signoff run --only design,bench``, the
new tests and vectors with the old RTL in a scratch copy):

.. table:: New tests on the old and new RTL

   ==================================================  ==================================  ==============
   Test                                                RTL of 45a088d                      RTL of 480bfb1
   ==================================================  ==================================  ==============
   ``speeds``, scenario ``speed_step``                 706 mismatches, from drop 10 on     pass
   ``resets``, ``rst_n`` 4 to 16 cycles into a table   16 of 24 refused writes kept the    pass
   write, in half-cycle steps                          new word
   ==================================================  ==================================  ==============

The sign-off's mutant draw on 480bfb1 then left two new survivors (the cap of the second due queue entry inverted,
``commit_last`` stuck at 0). Scenario ``speed_queue`` and a completed write ahead of each write of the ``rst_n``
sweep, so that refused writes meet both states of the commit toggle, kill both (commit 7027254): 29 of 30, the
survivor the equivalent mutant at ``rtl/conflict_resolver.sv`` line 230.

eleventh-pass-a: stopped after the clock tree
=============================================

A clean clone of 480bfb1 (brought to 7027254, which changes only the bench) ran ``make signoff NUM_CORES=12``.
Placement ended with three failing endpoints at ss with ideal clocks, all in the encoder interpolator::

    setup slow clk   wns   -0.344 tns     -0.671
    Startpoint: u_encoder_interpolator.next_tag[0]_reg
    Endpoint: u_encoder_interpolator.entry_gap[1]_reg
     ... 14 x sky130_fd_sc_hd__maj3_2, 0.67 to 0.74 ns each ...
                                        -0.344   slack (VIOLATED)

The clock tree's repair left two (``[WARNING RSZ-0062] Unable to repair all setup violations``, WNS -0.453 ns at
``u_encoder_interpolator.entry_gap``), and the run was stopped there. The new due queue logic made synthesis map the
encoder interpolator afresh, and the compare of the position index with ``PAGE_ROWS`` came out as a ripple of maj3
cells: OpenSTA on the synthesized netlists, unplaced at ss, gives 10.84 ns to ``entry_gap[1]`` against 6.80 ns in
45a088d's netlist, and the worst core path of the module rose from below 8.96 ns to 10.84 ns.

Commit 07f9a84 keeps a gap flag beside the position index instead: the index counts up by one from 0 and ``PAGE_ROWS``
changes only while stopped, so the flag is set when the index meets ``PAGE_ROWS`` and loaded again at a start and a
page end. The bench passes 16 of 16 and the mutants 29 of 30 with the same survivor. The synthesized netlist's worst
core path unplaced is then 9.15 ns, a clock gate's enable in the register file; the encoder's paths are below it.

eleventh-pass-b
===============

A clean clone of 07f9a84 with an empty build, ``make signoff NUM_CORES=14``. The figures so far are the flow's own,
read with the flow's constraints, which also time ``scan_en`` into the scan flops' SCE pins although neither sign-off
mode does (both hold the test controls at 0):

.. table:: eleventh-pass-b by stage

   ===================  ======================================================================================
   Stage                Result
   ===================  ======================================================================================
   Placement            setup -0.063 ns at ss with ideal clocks (one endpoint), hold +0.04 ns
   Clock tree           worst slack -0.33 ns after its repair, hold +0.15 ns
   Global route         worst slack -0.98 ns at ``u_row_ingress.buffer_din0[32]_reg/SCE``, hold +0.11 ns;
                        overflow 90 (61 of it on met2), 4,498,896 um of wire
   Detailed route       1,110 violations in iteration 17, 225 in iteration 22; the first attempt was ended
                        there. The second: 61 in iteration 39, 30 in iterations 43 to 45, 24 in iterations 46 and 47
   ===================  ======================================================================================

The first attempt at detailed routing was ended at iteration 22 by the end of the machine's working period, with the
databases up to ``5_1_grt.odb`` saved. The detailed route was then run again in the same clone and build from
``5_1_grt.odb`` (the ORFS target ``5_2_route.odb`` alone, ``NUM_CORES=14``), since the router keeps no checkpoint
of its own. At the same thread count it gave the same violation count in every iteration up to iteration 22, as the
router should. It took 24 minutes to reach iteration 5, and the later iterations took 3 to 10 minutes each.
Iteration 51 still had 21 violations (shorts: 9 on met1, 5 on met2, 7 on met4) when the machine's processes ended,
about six hours after the rerun began. No routed database was written, and the run was not continued: at that pace
detailed routing alone would not leave time for the repair and the sign-off, so the cause was looked for first.

Where eleventh-pass-b's routing stuck
=====================================

The router's own reports every fifth iteration (``5_route_drc.rpt-5`` to ``-50``) put its violations in one field:
x 700 to 850 um, y 0 to 50 um, the rows in front of the 128 ``rb_in`` pins on the south edge (x 728 to 904 um). That
field held 981 of the 1,037 violations after iteration 5, 242 of 244 after iteration 20, and every one from iteration
25 on; 19 of the 21 at iteration 50 lie at x 750 to 800 um. The global
route's congestion report put 61 of its 90 overflow in the same field. The figures below come from scratch OpenROAD
sessions on eleventh-pass-b's ``4_cts.odb`` and ``5_1_grt.odb`` (build of that run, not committed):

- The box x 700 to 860 um, y 0 to 60 um holds 967 cells (taps and fillers not counted) whose area is 77% of the box;
  523 of them are hold buffers. In 20 by 10 um bins, the rows up to y 30 um are 90 to 110% full (cell centres
  counted).
- Each ``rb_in`` bit goes from the pin through six to eight buf_2 hold buffers and the port's input buffer to its
  ``u_readback_pipe.stage_1`` flop. Hold repair puts each buffer at the pin, and legalization then moved them to the
  nearest free sites, so the chains run back and forth: ``rb_in[34]`` goes to buffers at x 773, 768, 696, 763, 749,
  721 and 730 um before its flop at x 765 um, all within 40 um of the edge.
- The hold need is the constraints': ``rb_in`` has a minimum input delay of 0 at the clock arrival of the register
  nearest the mean (``u_readback_pipe.rb_out[36]_reg``). At ff with placement parasitics that register's clock
  arrives at 2.25 ns early and ``stage_1[34]_reg`` at 2.45 ns late (OCV derates and 0.05 ns of uncertainty), and repair
  keeps a 0.15 ns margin. tenth-pass-f had a like number of hold buffers (2,338).

Two trials on a copy of ``4_cts.odb``, each followed by a plain global route (the stage's layer adjustments, no
repair, four threads) to compare with the same route of the database as it was:

.. table:: Global route of the clock-tree database, trials

   ==========================================================  ================  ====================  ===============
   Database                                                    Total overflow    Overflow before the   Wire (um)
                                                                                 ``rb_in`` pins
   ==========================================================  ================  ====================  ===============
   eleventh-pass-b's ``4_cts.odb``                             122               61 of 90 in report    4,346,399
   hold buffers legalized with two sites of padding each side  490               (grew)                4,421,699
   short input-port chains laid along the way pin to load      23                0                     4,315,501
   ==========================================================  ================  ====================  ===============

Padding spread the buffers further from each other without taking the chains' wires out of the field. Laying each
chain on the line from its pin to its flop takes the back-and-forth out: ``flow/port_chains.tcl`` (commit 22acc57)
does it for every input port chain made only of the input buffer and hold buffers whose load lies within 200 um of
the pin (846 buffers of 145 chains here), and ``flow/post_cts.tcl`` calls it before the stage's last legalization.
Longer chains are left alone, since their buffers may take the net round a macro.

eleventh-pass-c
===============

A clone of 22acc57 whose build holds eleventh-pass-b's stages through placement, copied, with every later result
removed; ``make signoff NUM_CORES=14`` then ran the clock tree onwards. 22acc57 differs from 07f9a84 in no file that
synthesis, floorplan or placement reads (only ``flow/port_chains.tcl``, ``flow/post_cts.tcl`` and the records), so
a clean build of 22acc57 at 14 threads would run those stages on the same inputs (no such build was made).
