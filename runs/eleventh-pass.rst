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

.. table:: eleventh-pass-c by stage

   ===================  ======================================================================================
   Stage                Result
   ===================  ======================================================================================
   Clock tree           846 buffers of 145 input port chains laid pin to load (FLW-0906); worst slack -0.33 ns
                        and hold +0.14 ns with the flow's constraints (eleventh-pass-b: -0.33, +0.15); 13 minutes
   Global route         no overflow in the final congestion report (eleventh-pass-b: 90); repair put 292 buffers
                        on 1,224 nets and 85 hold buffers; worst slack -0.85 ns with the flow's constraints
                        (eleventh-pass-b: -0.98), hold +0.14 ns; 35 minutes
   Detailed route       25,172, 11,100, 9,805, 767, 62, 12, 12 and 0 violations in iterations 0 to 7; five rounds
                        of antenna repair then left one net (``u_row_buffer.u_high.u_macro/web0``, met3 side area);
                        42 minutes at 14 threads
   Routed repair        first round: 102 drivers sized up, 88 nets split, 12 taken round a macro, 105 cells added,
                        544 nets routed again; second: 9 drivers, 60 nets; third: 1 SRAM output load moved to its
                        pin, 11 drive-8 drivers split or taken round a macro, 38 cells, 196 nets; fourth: 15 cells,
                        32 nets. ``check_antennas`` on the third round's database: no violation
   ===================  ======================================================================================

The flow's first make was stopped when it reached the sign-off command, and ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` then ran the sign-off and the own checks on the same build, since the figures of the new RTL
were bound to move from those that ``runs/signoff.csv`` holds. That file is not committed from this run, as the run
did not sign off.

Sign-off
--------

``SIGNOFF FAIL stim (not signed off): 26 passed; failed: slack, clocks, goals; not applicable: frozen, rebuilt,
levels, faults, record`` (``record`` wrote its figures instead of comparing them). The three that failed::

    fail setup/func/ss_100C_1v60: -0.40781 ns (at least 0), u_encoder_interpolator.fraction[1]_reg/Q to
         u_encoder_interpolator.product_low[9]_reg/D; 4 of 10421 endpoints miss, by 0.9801 ns in all
    fail port_skew/func/ss_100C_1v60/clk: 0.55597 ns (at most 0.5), u_encoder_interpolator.reverse_count[2]_reg/CLK
         at 6.512, mean 5.956; 1 of 1776 port registers over
    fail die_area_um2: 4.2128e+06 (at most 4.19e+06)

- **Setup.** The four failing endpoints are ``product_low`` bits of the encoder interpolator's multiply. The worst path
  leaves ``_3604_``, an a222oi_1, through four clkbuf_1 repair buffers (``wire9120`` to ``wire9123``, 0.19 to 0.22 ns
  each), a buf_8 of the first repair round (``eco_split_309034``) and two more small buffers (``wire3141``,
  ``wire3140``) before ``_3605_``: 1.63 ns between the two gates, then two maj3 pairs of the adder at 0.72 to 0.75 ns
  each.
- **Port-register window.** One register of the encoder interpolator's reverse count, at 0.556 ns after the mean
  against 0.5 ns.
- **Outline.** ``scripts/floorplan.py`` sizes the core from the synthesized netlist's cell area at 46% utilization.
  The mended RTL synthesizes to 35,315 cells (tenth-pass-f: 34,487), and the outline came out at 2,510.22 x
  1,678.24 um, 4,212,752 um2, over the specification's 4,190,000 um2 (tenth-pass-f: 4,187,554 um2). eleventh-pass-b had
  the same floorplan. No repair of the routed layout can change this; it needs a floorplan capped at the limit and a
  new run from the floorplan.

Figures of the sign-off (``report.json`` of this run): setup in func +3.239 ns at tt and +4.338 ns at ff, in shift
+1.433 ns at ss; hold +0.385 ns at ss, +0.155 ns at tt, +0.080 ns at ff in both modes; DRC, LVS, antennas and routing
clean (0 router violations); 52,367 placed cells, 507,659 um2 of cells, utilization 51.85%; 3,520,483 um of wire;
power 90.1 mW in the workload run at tt; IR drop 1.175 mV (0.065%); clock-pin slew 136.7 ps at tt; bench 16 of 16,
coverage 100% of lines and 99.7% of branches, mutants 29 of 30 with every control mutant killed.

Every own check passed: check-cells-final (196 of 196), check-hold-share (2,097 hold buffers, 10,552.6 um2, 2.08% of
507,659.4 um2), check-utilization (45.96% at the start, 51.85% final), check-clock-slew (12 of 12; worst 0.471 ns at ss,
at ``clkbuf_1_1_0_clk_root/A``), check-scan-shift (5,001 flops on 8 chains of 625 and 626, each shifted intact),
check-reset-x, the four self-tests, ``formal-offset`` and ``formal-catch``.

The layout picture of this run is runs/eleventh-pass/layout.png (``6_final.odb``, drawn by ``flow/images.tcl``).

After eleventh-pass-c
=====================

Commit 7beb790 caps the outline in ``scripts/floorplan.py`` at the specification's 4,190,000 um2: the core shrinks in
0.1% steps until the outline fits. Run alone on eleventh-pass-c's synthesized netlist, the script gives a die of
2,503.78 x 1,672.8 um (4,188,322 um2), 46.23% utilization at the start and channels of 191.5 um. No layout has been
run with it yet: eleventh-pass-d, a clean clone of 7beb790 with an empty build, ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record``, had just started when this was written. The setup miss and the port-register window of
eleventh-pass-c have no repair round in the flow yet.

A first look at a repair of the setup miss, in a scratch session (not committed) on eleventh-pass-c's ``5_2_eco.odb``
with the fourth round's own extraction (``5_eco_after_*.spef``) and the func constraints: the session reads -0.41 ns
and TNS -0.89 ns as the sign-off does, and ``repair_timing -setup -setup_margin 0.1`` stopped OpenROAD with signal 11
in its first iteration, both with the default moves and with ``-skip_pin_swap -skip_buffer_removal`` as the first
round uses them. Why it crashed was not looked into; a repair round for the miss has still to be written.

The fifth repair round (commit 16522c1)
=======================================

``flow/eco_fifth.tcl`` is a stage of its own after the fourth round: it reads ``5_2_eco.odb`` with the fourth round's
extraction and writes ``5_2_eco_fifth.odb``, which the fillers now take. It

- moves a port register whose clock arrives more than 80% of its window from the port registers' mean to the leaf
  buffer of the same clock and gate, within 150 um, whose output arrives nearest the mean;
- removes buffers in series from paths within 0.2 ns of missing, where the buffer is its driver's only load and the
  driver and the buffer's loads lie within 100 um (hold buffers and the clock network keep theirs);
- repairs setup by sizing alone, with ``scan_en`` and ``scan_mode`` held at 0, and then hold;
- legalizes the changed cells and routes again the changed nets and every port's net (``flow/eco_route.tcl``).

Buffering moves of ``repair_timing`` stopped on RSZ-0074 (no global-route tree for ``u_encoder_interpolator._3117_``),
and the resizer's ``remove_buffers`` on GRT-0703, in trials on eleventh-pass-c's database; the round therefore removes
buffers in the database itself and sizes with ``-skip_buffering -skip_buffer_removal``. The signal 11 of the earlier
scratch repair came from running ``repair_timing`` without ``global_route -start_incremental``: its rebuffering asked
the global router for pin positions that had never been loaded.

Trial eleventh-pass-tc, in a scratch folder on eleventh-pass-c's ``5_2_eco.odb`` with the round before its port-net
reroute: ``u_encoder_interpolator.reverse_count[2]_reg`` moved from ``clknet_leaf_103_clk_root`` (5.819 ns, mean of
1,781 port registers 5.175 ns) to ``clknet_leaf_105_clk_root`` (5.365 ns); seven buffers removed (``wire9120`` to
``wire9123``, ``wire1034``, ``wire925``, ``wire1535``); sizing found nothing left under the margin; 8 nets routed again,
0 router violations. The round's own extraction then read setup in func +0.16 ns at ss (TNS 0), in shift +1.61 ns,
hold +0.07 ns. That is the flow's extraction and timing; the trial's database was not signed off.

eleventh-pass-d
===============

A clean clone of 7beb790 with an empty build (``/var/cache`` folder), ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record``. That run was stopped in detailed routing; it was taken up from its global route in a clone
at 1fcd0da, whose flow files equal 7beb790's (the commits between change
records only), with the build's files touched so that no finished stage ran again.

======================  ==========================================================================================
stage                   result
======================  ==========================================================================================
floorplan               2,503.78 x 1,672.8 um, 4,188,322 um2, 46.23% at the start (the cap of 7beb790)
placement               setup at ss +0.018 ns (clk), +3.685 ns (pclk) by the placement estimate
clock tree              -0.12 ns, TNS -0.29 ns (flow constraints); hold +0.14 ns
global route            overflow 0; -0.42 ns, hold +0.11 ns
detailed route          0 violations after the 1st optimization iteration (about 40 min at 12 threads)
repair, rounds 1 to 4   flow constraints -0.49 ns before, -0.58 after the first two rounds, -0.78 after the third
                        (700 cells added, 1,243 nets routed again), -0.78 after the fourth; func -0.78 ns, TNS -1.81
sign-off                SIGNOFF FAIL: 25 passed; failed routing, lvs, parasitics, slack
======================  ==========================================================================================

What failed:

- **Setup, func at ss.** -0.786 ns, TNS -2.113 ns, 7 of 10,397 endpoints. The worst runs from
  ``u_apb_bridge.u_apb_level.q_reg`` to ``u_drop_sequencer.trim_low_csb0_reg``: two pairs of ``macro_way`` buffers
  round macros, then 17 repeaters (``wire882`` to ``wire898``, ``wire8692``, 0.23 to 0.34 ns each) carry the enable
  to the register beside the trim SRAM, 4.5 ns of the path. The others end at ``u_row_ingress.row_tready_reg``
  (-0.469), ``u_row_ingress.discarded_reg`` (-0.323) and two ``rows`` registers of pulse engine 0 (-0.250, -0.142).
- **Routing, LVS, parasitics.** One open net, ``rb_in[0]``: the fourth round moved its antenna diode and routed it
  again, and the new wire joins ``hold8687`` and the diode but not the pin (727.03, 0.5 um, met2). In a scratch run on
  ``5_2_eco.odb``, that net's wire removed and routed again alone reached the pin on met3.

What passed that eleventh-pass-c failed: the port-register window (0.378 ns at ss, 1,774 port registers; the worst
is early, not late) and the outline (4,188,323 um2). Other figures: setup in func +2.738 ns at tt, +4.059 ns at ff; in
shift +0.534 ns at ss; hold +0.405 ns at ss, +0.176 ns at tt, +0.091 ns at ff; DRC clean; antennas clean; 0 router
violations; 53,196 placed cells, 510,080 um2 of cells, utilization 52.20%; 3,463,055 um of wire; power 89.7 mW in the
workload run at tt; clock-pin slew 124.7 ps at tt; bench 16 of 16, coverage 100% and 99.7%, mutants 29 of 30. Every own
check passed (check-cells-final, check-hold-share, check-utilization, check-clock-slew, check-scan-shift,
check-reset-x, the four self-tests, ``formal-offset``, ``formal-catch``).

The fifth round on eleventh-pass-d, timed only (scratch, before legalization and routing): the port window needed no
move (no port register beyond 80% of the window); eight buffers were removed (among them ``wire886`` and ``wire887`` of
the repeater chain and ``rebuffer6414``) and sizing resized ten cells, which took the func setup at ss from
-0.78 ns to -0.26 ns, with the removed buffers' joined nets unextracted, so the figure is optimistic. Left under zero
there: ``row_tready_reg`` -0.26, ``rows[67]_reg`` -0.17, ``trim_low_csb0_reg`` -0.11, ``discarded_reg`` -0.08 ns. Sizing
cannot take the 17-repeater wire to the trim SRAM's enable register much further; that register needs to sit nearer
its logic, or the enable's path needs a placement that keeps it short, which is a new placement run. A useful-skew
step (a later leaf for such registers) was tried in the same scratch run and stopped OpenROAD with signal 11; it
is not in the round.

eleventh-pass-e
===============

The flow of 16522c1 on eleventh-pass-d's build from its fourth round, in a clone at 16522c1 (``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record``: fifth round, fillers, finish, sign-off). The build no longer exists, so the figures
below are those that its logs and sign-off summary printed; no excerpt of them is committed.

- Fifth round: no port register beyond 80% of its window; eight series buffers removed (``rebuffer6414``,
  ``wire886``, ``wire801``, ``wire887``, ``u_descriptor_bank._5457_``, ``wire712``, ``wire1036``, ``wire984``); ten
  cells resized; 613 nets routed again (587 of them port nets), 0 router violations. Its own extraction read setup in
  func at ss -0.32 ns, TNS -1.04 ns.
- Sign-off: SIGNOFF FAIL, 27 passed. Routing, LVS and parasitics passed (``rb_in[0]`` reached its pin). Failed:
  slack, setup in func at ss -0.361 ns, TNS -1.284 ns, 7 endpoints, the worst from ``row_tvalid`` to
  ``u_row_ingress.row_tready_reg``; and electrical, 5 pins over the 0.5 ns slew limit at ss (worst ``wire1687/A`` and
  ``load_slew1688/A`` at 1.06 ns) and 3 at tt.

The removal rule looked only at the box round the driver and the buffer's loads, so a removal could leave a weak
driver on the buffer's whole net. Which of the eight removals gave the slew misses was not found before the build was
lost.

After eleventh-pass-e
=====================

Commit 1474cc2, with 29e1d80 adding a switch for it:

- ``flow/eco_fifth.tcl`` sizes up buffers below drive 8 whose output net spans over 100 um on paths within 0.2 ns of
  missing, before the removals, and removes a series buffer only where its driver's Liberty drive resistance at ss
  is at most the buffer's.
- After the tree and at global route, setup is repaired first with ``scan_en`` and ``scan_mode`` held at 0 and then
  with them free (``STIM_OPERATION_FIRST=1``, the default). With them free from the start the repair at global route
  worked on ``scan_en``'s paths into the SCE pins, which neither sign-off mode times. ``STIM_OPERATION_FIRST=0``
  repairs as 7beb790 does.

eleventh-pass-f
===============

A clean clone of 7dfcb9c with an empty build (``/var/cache`` folder), ``make signoff NUM_CORES=7
SIGNOFF_FLAGS=--record``. The clone was brought to 82d71a3 during detailed routing and to 8a3a95e during its first
repair round, so synthesis to global route ran the flow of 7dfcb9c (setup repaired with ``scan_en`` and ``scan_mode``
free, as ``STIM_OPERATION_FIRST=0`` does) and the repair rounds that of 8a3a95e. Figures are those that its logs
printed; the run did not finish, since the machine and its ``/var/cache`` were replaced while it was in the antenna
and route loops of its second repair round, and no excerpt of it is committed.

======================  ==========================================================================================
stage                   result
======================  ==========================================================================================
placement               setup at ss +0.018 ns (clk), +3.685 ns (pclk) by the placement estimate, as eleventh-pass-d
clock tree              -0.12 ns, TNS -0.29 ns (flow constraints); hold +0.14 ns; 16 minutes
global route            overflow 0; -0.42 ns, hold +0.11 ns; 31 minutes
detailed route          0 violations; 85 minutes
repair, rounds 1 and 2  flow constraints -0.49 ns, TNS -1.36 ns before, -0.58 ns, TNS -1.56 ns after the first two
                        rounds' sizing, as in eleventh-pass-d
======================  ==========================================================================================

OpenSTA on the global route's database in the func mode (a scratch session) put the worst paths at
``u_row_ingress.discarded_reg`` and ``u_row_ingress.row_tready_reg`` (-0.42 ns). Both start at the ring's head
pointer (``head_slot[2]``), pass the 16-way select of the slot tags and the drop sequencer's claim compare, and reach
the port register through a string of ``wire`` and ``buf_8`` repeaters. The next were a ``rows`` register of pulse
engine 7 (-0.14 ns); the trim SRAM's enable register had +0.77 ns at that stage.

eleventh-pass-g
===============

A clone at 82d71a3, brought to 8a3a95e in its first repair round, whose build was eleventh-pass-f's copied through
placement (the floorplan files' paths changed to the clone, every file touched), with ``STIM_OPERATION_FIRST=1``:
setup repaired first with the test controls held at 0 after the tree and at global route. ``make signoff
NUM_CORES=7 SIGNOFF_FLAGS=--record``.

======================  ==========================================================================================
stage                   result
======================  ==========================================================================================
clock tree              -0.14 ns, TNS -0.25 ns (flow constraints); hold +0.14 ns
global route            -0.31 ns, hold +0.09 ns; a few overflowed edges left for detailed routing; 38 minutes
detailed route          0 violations; 56 minutes
repair, round 1         flow constraints -0.69 ns, TNS -1.40 ns before
======================  ==========================================================================================

The first round's detailed route stopped on DRT-1231, ``Pin u_register_file.gap_rows\[6\]_reg/RESET_B does not
have access point``, on a net that the round had not touched. Commit 8a3a95e routes such a pin's net again, up to
five times (``stim_detailed_route`` in ``flow/eco_procs.tcl``); the round, started again at that commit, logged
FLW-0935 for ``fanout_core_rst_n_1_15_x``, whose wire it destroyed and routed again, and went on. The run did not
finish before the machine was replaced. Repair in operation first gave 0.11 ns better setup at global route than
eleventh-pass-f, but 0.20 ns worse once routed, so neither order closed the claim path that both runs' worst paths
share.
