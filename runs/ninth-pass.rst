==========================================================================
ninth-pass: taps on their own side of the macros, and repair in place
==========================================================================

eighth-pass-a, the release 1.0 database, missed setup at ss on two endpoints, slew on 467 pins at ss, the clock-pin slew
at tt on one leaf, the port-register window at ss on 12 registers and the own clock-slew check on 8 pins. This pass read
each class from that database, its tree step and its routed-layout repair, tried the fixes in scratch builds of the tree
step and of the repair stage, and ran the flow once more in a clean clone.

What eighth-pass-a's database shows
===================================

Every figure in this section was read in scratch OpenROAD sessions from eighth-pass-a's databases: the tree step's
(``4_cts.odb``) with placement estimates, the routed one before its repair (``5_2_route.odb``) with that repair's own
extraction, and the final one with the sign-off's parasitics.

**Port-register window.** The 12 ``u_row_ingress.buffer_din0`` registers outside the window hang on two leaves at the
west end of the north band, ``clknet_leaf_101_clk_root`` and ``clknet_leaf_100_clk_root`` (+0.640 and +0.398 ns from the
register mean at ss with the sign-off's parasitics; +0.864 and +0.631 ns in the tree step). The port-register balance
had given both leaves taps of their own, ``port_clock_tap_6`` and ``_7``, which joined the level-5 net
``clknet_5_10_0_clk_root`` 463 and 534 um away, below the upper macro row. The waypoint pass that follows the balance
then took each tap's wire round the macro by the west edge strip with two clkbuf_8 (``clock_way_13`` to ``_16``), and
the repeater pass put a third clkbuf_8 (``clock_repeater_9``) before ``clkbuf_leaf_101``: up to three levels that the
balance had not seen. ``port_clock_tap_5`` and ``_8`` joined level-5 nets 490 and 524 um away as well, and the
waypoint pass after the balance put ten clkbuf_8 on five clock nets.

**Clock-pin slew at tt.** ``u_descriptor_bank.waveform_csb1_reg`` hung on a branch net 650 um from its nearest buffer;
``adopt_branch_sinks`` moved it to that buffer's leaf, ``clknet_leaf_258_clk_root``, whose six other flops then saw
223 ps and the flop itself 253 ps (150 ps limit).

**Own clock-slew check.** ``clknet_3_7_0_clk_root`` drives four level-5 buffers, ``clock_gate_tap_15`` and two antenna
diodes; the repeater pass, which acts above 0.45 ns with placement estimates, had left it, and routed it gave 0.527 ns.

**Setup.** Read with the functional constraints at ss, the routed database before its repair missed setup by 0.07 ns;
its repair's own timing, with the flow's constraints, read -0.33 ns. Those constraints also time ``scan_en`` into the
scan flops' SCE pins with a budget that neither sign-off mode uses (both hold the test controls at 0), and in a trial
of the repair with setup repair against them the worst endpoint left was such a pin,
``u_register_file.trim_low_capture[10]_reg/SCE``, at -0.21 ns. The worst functional path, ``u_register_file.drop_period[0]_reg`` to
``u_catch_scheduler.remainder[14]_reg``, ends in a chain of 20 repair buffers (``wire945`` to ``wire964``, 4.4 ns) and
two waypoint buffers: the register stands about 2 mm from the logic that feeds it.

**Slew.** Of the 1,410 pins over the slew or capacitance limit before the repair (the SRAM pins that only the kit's
original view limits to 0.04 ns left out), the worst are on two kinds of net: buffers that the repair at global route put at
the two faces of an SRAM, whose nets then routed round the macro (``net5355``: a buf_8 at (2,035, 1,473) um driving a
buf_8 457 um below it through 0.315 pF and 2.7 kOhm, 1.10 ns at ss), and the readback crossing's buf_4 repeaters, whose
460 um wires carry 11 to 22 antenna diodes each. The repair sized each driver to its strongest size, and legalization
then moved the cells that had no room. In eighth-pass-a the worst miss, ``u_encoder_interpolator._3920_/B`` at 1.281 ns,
is the input of a cell so sized (xor2_1 to xor2_4) and moved 63 um in the dense north band; in a trial of the repair
``_3921_`` moved 47 um, and the net from its unsized driver came back with 69.5 fF (1.0 fF before) and 2.44 ns.

Changes
=======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   69fb8bf   ``join_tree`` (``flow/clock_tree.tcl``): a tree net on the far side of a macro from the clock inputs is no
             candidate for a tap while another lies within reach. ``adopt_branch_sinks``: a flop farther than 150 um
             from every buffer on its branch net gets a clkbuf_8 leaf of its own, halfway to the nearest buffer, with
             the other far flops of that net within 100 um. ``repeat_slow_clock_sinks`` (``flow/post_cts.tcl``): on a
             tree net that drives a tap the bar for a repeater is 0.40 ns at ss, against 0.45 ns elsewhere
   dc682b8   ``flow/eco.tcl``: a driver of a slew or capacitance miss is sized up only to a size that fits between its
             neighbours in its row, unless it drives a net over 200 um; the split buffers for the drivers left skip
             the antenna diodes, stand halfway to a single far load, and a net whose far loads a macro blocks gets
             two buf_8 at the channel mouths (``eco_way_N_M``); setup is repaired against the extracted wires with
             ``scan_en`` and ``scan_mode`` held at 0 and a margin of 0.1 ns; after the antenna repair the drivers of
             misses are sized up once more where a larger size fits in place
   ========  ==========================================================================================================

Trials before the run
=====================

**Tree step.** ``do-4_1_cts`` of commit 69fb8bf on a copy of eighth-pass-a's placement at two threads, read with
placement estimates at ss (arrivals) and tt (clock-pin slew), with the functional constraints; the port-register figures
count 1,767 registers on port paths against the mean of the core clock's registers, as in runs/eighth-pass.rst.

.. table:: Tree step on eighth-pass-a's placement

   ===================================  =======================  =====================  =========  ==============
   Tree step                            Port registers over      Clock pins over 150    Clock      Setup, hold
                                        0.5 ns at ss (worst)     ps at tt (worst)       waypoints  after the step
   ===================================  =======================  =====================  =========  ==============
   eighth-pass-a (commit 93405cf)       24 (+0.864 ns)           7 (228 ps)             10         -0.15, +0.14
   commit 69fb8bf                       0 (+0.482 ns)            0 (138 ps)             0          0.00, +0.15
   ===================================  =======================  =====================  =========  ==============

In the trial no tap joined a net across a macro, so the waypoint pass found no clock net to take round one; the four
west-end port taps joined ``clknet_5_14_0_clk_root`` and ``clknet_6_21__leaf_clk_root`` 524 to 653 um away on their own
side of the row, the worst of them 0.36 ns from its target after the last round. Four flops on branch nets got leaves
of their own (``clock_branch_leaf_1`` to ``_4``), ``waveform_csb1_reg`` among them (79 ps at tt), and the repeater pass
put 85 clkbuf_8 before 146 slow clock inputs (81 before 139 in eighth-pass-a). ``clock_gate_tap_15`` joined
``clknet_5_31_0_clk_root`` instead of the level-3 net.

**Routed-layout repair.** ``do-5_3_fillcell`` on a copy of eighth-pass-a's routed database (``5_2_route.odb``) at
seven threads, each read afterwards in a scratch session with the repair's own extraction at ss and the functional
constraints. The pins counted are those over the slew or capacitance limit, without the SRAM address and mask pins that
only the kit's original view limits to 0.04 ns (the flow's and the sign-off's views do not); before the repair they are
1,410 and setup is -0.07 ns.

.. table:: Routed-layout repair on eighth-pass-a

   ========================================================  =========  =========  ========================================
   eco.tcl                                                   Pins over  Setup, ss  What decided it
   ========================================================  =========  =========  ========================================
   eighth-pass-a's, then repair_design and setup repair      529        -0.68 ns   ``_3920_`` and ``_3921_`` moved 63 and
   with the flow's constraints                                                     59 um in legalization
   repair_design against the extraction in place of the      466        -1.45 ns   its new buffers sized against nets
   sizing rounds, then the same setup repair                                       without parasitics: ``wire8848``, a
                                                                                   clkbuf_1, drove 147 um at 1.63 ns;
                                                                                   ``_3921_`` moved 47 um, 2.44 ns
   sizes only where they fit in place; ways round the        688        -0.02 ns   23 buf_4 readback repeaters found no
   macros; setup with the test controls at 0                                       room: 480 of the pins, diodes mostly
   the same, and drivers of nets over 200 um free to move    275        -0.03 ns   (kept)
   the same, setup margin 0.1 ns and a last sizing after     325        -0.03 ns   (commit dc682b8); the last sizing
   the diodes                                                                      sized no driver
   a second round on that result: extraction, setup by       229        +0.12 ns   7 cells sized for setup, 10 drivers
   sizing alone, sizing in place, hold (commit b1abbe5)                            in place, 46 nets routed again
   ========================================================  =========  =========  ========================================

The last trial ran the stage on the previous trial's repaired database with the repair's sizing rounds and splits taken
out, which is what the second round of commit b1abbe5 does after the first; its setup repair used sizing alone, since an
earlier attempt with the default moves stopped with RSZ-0074 (no global-route tree for a net that the first round had
routed again).

Runs
====

ninth-pass-a is a clean clone of commit 69fb8bf, run with ``make signoff NUM_CORES=7``; the clone was brought forward to
commit dc682b8, which changed only ``flow/eco.tcl`` and ``scripts/layout_report.py``, before its routed-layout repair
began, so its stages up to detailed routing are those of 69fb8bf and its repair is that of dc682b8 (one round). Its
sign-off then gave ``SIGNOFF FAIL``: setup met at every corner and mode, and so did the clock-pin slew and the port
window, which left their pending rows with nothing under them; capacitance failed on five SRAM outputs without a
pending row; slew missed on 241 pins at ss and 6 at tt.

ninth-pass-b is a clean clone of commit b1abbe5, which adds the repair's second round. Its build folder started from a
copy of ninth-pass-a's, without the repair stage and what follows, with every file's time set anew in the order of its
old time, so that ``make signoff NUM_CORES=7`` ran the repair stage, the final stages and the sign-off only. The
stages before the repair read no file that b1abbe5 or dc682b8 changed; a clean ``make signoff`` of b1abbe5 at seven
threads runs the same stages on the same inputs, though no such run was made.

* **Tree step** (69fb8bf). 39 flops on branch nets moved to a leaf and four of them, too far from any, got leaves of
  their own; the 16 gate taps ended within 0.451 ns of their targets, the 12 SRAM taps within 0.163 ns, the nine port
  taps within 0.359 ns; 85 repeaters went to 146 slow clock inputs; no tap needed a waypoint. Setup 0.00 ns and hold
  +0.15 ns with placement estimates at the end of the step (eighth-pass-a: -0.15 and +0.14 ns).
* **Global route.** repair_design found 1,254 slew and 17 capacitance misses, resized 1,129 cells and put 234 buffers on
  1,118 nets; setup repair started from 53 endpoints and ended at -0.05 ns; hold repair needed 128 buffers; antenna
  repair put in 4,958 diodes over four rounds. The final congestion report gave 48 overflowed edges (none in
  eighth-pass-a), which detailed routing took.
* **Detailed route.** 23,371, 10,234, 8,613, 1,034 and 323 markers after iterations 0 to 4, none at the end, and none
  after the round that followed its antenna repair.
* **Routed-layout repair, first round.** Four sizing rounds sized 110 drivers (103, 6, 1, 0 of 233, 146, 142, 141); 1,299
  larger sizes had no room and 13 drivers of long nets were sized without it; the farthest resized cell moved 24.5 um;
  118 nets were split and 18 taken round a macro; 5 SRAM output nets over their capacitance limit were routed again;
  setup repair with the test controls held sized 3 cells; 136 cells added and 610 nets routed again; its detailed route
  converged and antenna repair took three rounds (162, 11 and 1 diodes). Its own timing read +0.10 ns in the func mode
  at ss (ninth-pass-a).
* **Second round** (ninth-pass-b). Setup repair sized 2 cells, 7 drivers of misses were sized in place, hold needed
  nothing, 32 nets were routed again, and antenna repair took two rounds of two diodes. Its own timing read +0.12 ns in
  the func mode at ss and +1.54 ns in shift. The stage took 60 minutes (40 in ninth-pass-a).

.. table:: ninth-pass-a and -b against eighth-pass-a (sign-off figures)

   ===============================  ========================  ========================  ========================
   Figure                           eighth-pass-a             ninth-pass-a              ninth-pass-b
   ===============================  ========================  ========================  ========================
   Setup at ss (func)               -0.037 ns, 2 endpoints    +0.097 ns                 +0.117 ns
   Setup at tt, ff; shift at ss     +3.090, +4.219; +1.706    +3.047, +4.161; +1.538    +3.047, +4.161; +1.538
   Hold at ss, tt, ff               +0.342, +0.152, +0.073    +0.375, +0.127, +0.062    +0.375, +0.128, +0.062
   Slew over 0.5 ns (ss, tt, ff)    467, 17, 0 pins           241, 6, 0 pins            195, 6, 0 pins
   Capacitance (ss, tt, ff)         none                      5, 5, 3 pins              5, 5, 3 pins
   Clock-pin slew at tt             253.3 ps, 7 pins          129.5 ps, none            129.5 ps, none
   Port-register window at ss       0.631 ns, 12 registers    0.434 ns                  0.435 ns
   Own clock-slew check at ss       0.527 ns, 8 pins          0.506 ns, 7 pins          0.506 ns, 7 pins
   clk latency at ss (mean)         6.003 ns                  5.995 ns                  5.995 ns
   Hold buffers                     2,200 (2.22%)             -                         2,323 (2.36%)
   Final utilization                51.91%                    -                         51.93%
   Wire length                      3,459,404 um              3,497,100 um              3,497,100 um
   Cell area                        497,626 um2               498,350 um2               498,419 um2
   Power in the workload run (tt)   89.5 mW                   89.8 mW                   89.8 mW
   ===============================  ========================  ========================  ========================

Wire length and cell area are the sign-off's figures, given to five digits. The port-register windows of the ninth pass are the farthest of the 1,767 port registers from the register mean,
read from the sign-off's timing tables; the sign-off's own port-skew check passed at every corner in both runs. The
hold-buffer share and utilization of ninth-pass-a were not read (its own checks ran, and were not compared).

Sign-off
========

ninth-pass-b's sign-off at commit b1abbe5 ended with ``SIGNOFF FAIL stim (not signed off): 26 passed; failed: slack,
clocks, electrical, record``. Under slack and clocks only the pending rows failed, since nothing failed under them any
more (``remove the row``: setup in func at ss, the clock-pin slew and the port skew); electrical failed on capacitance,
closed in eighth-pass-a, whose row had gone; the record check failed on one figure,
``excepted_endpoints: 1392, recorded as 1394``. Routing, DRC, LVS, antennas, placement, macros, grid, IR drop,
crossings, equivalence, gate-level runs, constraints, exceptions, power, goals, coverage and mutants passed. The own
checks: cells (0 outside the approved list), hold share (2,323 hold buffers, 2.36%), utilization (51.93%), scan shift
and reset passed; the clock-slew check failed on 7 pins at ss. Commit 4532bea removes the three rows and adds the
capacitance row, and the sign-off of the same database at that commit with ``--record`` (``signoff run
signoff/stim.toml -j 7 --out build/signoff/stim-rec --record`` in the clone) ended with ``SIGNOFF OPEN stim (not signed
off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record``: slack and clocks passed
at every corner and mode, and only the slew and capacitance rows stayed open. Its 17 figures renewed runs/signoff.csv.
A third sign-off of the same database at commit e21aa7e, which carries that file (``--out build/signoff/stim-final``),
gave ``SIGNOFF OPEN stim (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels,
faults``, the record check passing on all 19 figures.

The layout picture of ninth-pass-b (``make images-final``) is in runs/ninth-pass/. The placement stages did not change
in this pass: ninth-pass-a's ``3_place.odb`` is byte for byte eighth-pass-a's, whose global route
runs/eighth-pass/congestion.png maps (no overflow), so no new congestion map was made.

What the pass shows
===================

* The port-register window and the clock-pin slew at tt both came from clock wires that the balance did not see: taps
  that joined nets across a macro row, whose waypoints and repeaters came after the balance, and a flop hung on a leaf
  650 um away. With taps kept on their own side of the macros and a leaf of its own for a far flop, both meet their
  limits.
* Setup at ss came from the routed-layout repair timing its changes against wires that it then changed: repaired once
  more against its own extraction, with the test controls held as both sign-off modes hold them, it meets timing.
* Sizing in place, with only the drivers of long nets free to move, and ways round the macros for the nets that a
  macro blocks took the slew misses at ss from 467 pins to 241, and the second round to 195; what is left is mostly nets in the dense
  north band whose drivers have no room, the readback crossing's repeaters with their antenna diodes, and split
  buffers that legalization put far from their loads.
* The capacitance misses are SRAM port 1 outputs whose short nets to their load buffers routed far (``u_trim_high``
  ``dout1[1]``: a buf_2 44 um from the pin, 104.8 fF before the repair and about 115 fF after it routed the net again).

Next steps
==========

1. SRAM outputs over their capacitance limit: a buffer at the pin's face instead of a new route for the same net, and
   the route of such a net read from the routed database (its detour) before the next attempt.
2. Slew: room for the sized drivers in the dense north band (a placement density limit there, or padding for the
   cells that the repair sized in earlier runs), a repeater halfway along each readback crossing wire so that its
   antenna repair needs fewer diodes, and split buffers placed where there is room.
3. The own clock-slew check at ss: the gates' leaf buffers whose inputs end over 0.5 ns (``clock_gate_leaf_24``).
4. ``u_catch_scheduler.remainder[14]_reg`` stands about 2 mm from the logic that feeds it, behind 20 repair buffers:
   its placement, before the margin that the repair gives it runs out.
