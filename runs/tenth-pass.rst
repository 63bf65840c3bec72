==================================================================================
tenth-pass: third and fourth repair rounds, each against the last one's extraction
==================================================================================

ninth-pass-b left three open classes at sign-off: 195 pins over the 0.5 ns slew limit at ss, five SRAM port 1 outputs
over their 27.56 fF capacitance limit, and the own clock-slew check (7 pins at ss, worst 0.506 ns). This pass read each
miss in ninth-pass-b's databases, wrote a third round of the routed-layout repair (``flow/eco_third.tcl``, sourced by
``flow/eco.tcl`` after the second round) and tried it on ninth-pass-b's repaired database in a scratch build. The
release run tenth-pass-a signed off a third-round database; the repair's rounds became stages of their own on the
way, and a fourth round followed from what tenth-pass-a left.

What ninth-pass-b's database shows
==================================

Every figure here was read in scratch OpenROAD sessions from ninth-pass-b's repaired database (``5_2_eco.odb``) with
the repair's own extraction at ss and the functional constraints, or from the sign-off's reports of ninth-pass-b.

**Capacitance.** Four of the five SRAM outputs over the limit drive a single buffer that the repair at global route had
put 80 to 100 um along the macro's north face (``u_trim_low.u_macro/dout1[1]`` to ``wire8808``, 79 um;
``u_history.u_macro/dout1[0]`` to ``wire8796``, 102 um), each with an antenna diode beside the buffer: 29.5 to 36.9 fF.
The fifth, ``u_trim_high.u_macro/dout1[1]`` (116.6 fF), drives a buf_2 only 26 um away, but its pin lies under a met4
strap of the core grid (x 1,939.7 to 1,941.3 um; the pin 1,939.56 to 1,939.94 um), which the macro grid's 5 um halo
stops just above the pin. The pin's wire can therefore leave only on met3 in that 5 um strip, which the nets running
along the macro's face fill, and the router took it 220 um west, up past y 760 um and back east (its wire has 155
segments). A picture of the strip (scratch session, not committed) shows the halo strip packed with horizontal met3.

**Slew.** Of the 325 lines of the sign-off's slew report at ss, 130 are SRAM address and mask pins against their own
40 ps limit, which the sign-off configuration lists as macro pins; the other 195 pins lie on about 60 nets:

- small drivers in the dense north band that had no room to grow in place (``u_encoder_interpolator._4082_``, an
  a211oi_1, 1.28 ns; maj3_1, xnor2_1 and nor2_1 drivers of the same unit);
- buf_8 repair buffers with 450 to 630 um wires that the antenna diodes of the later rounds loaded further
  (``load_slew2362``, ``load_slew2364``, ``wire5951``, ``wire4438``, ``wire4453``, ``macro_way_684``);
- input ports of the readback stage whose hold buffers stand 65 um from the pin (``rb_in[66]`` to ``hold8537``,
  0.137 pF with 12 antenna diodes at ss);
- the clock net ``clock_gate_driver_5_net`` (7 pins), the same as the own clock-slew check.

**repair_design on the routed database.** With the repair's extraction read for all three corners, ``repair_design``
found 73 slew, 5 capacitance and 1 fanout violations, resized 36 cells and inserted 15 buffers in 69 nets, in 13 s
(EST-0027: the nets that it changes have no parasitics, so it judges them with ideal wires).

**Reproducibility.** The release run of this pass (below) is a clean clone of commit 773be48, which changes no file
that the stages before the repair read since ninth-pass-a; its ``3_place.odb`` and ``5_2_route.odb`` are byte-identical
to ninth-pass-a's (MD5 ``527d5b2f...`` and ``f56991a7...``).

The third round
===============

``flow/eco_third.tcl`` extracts the second round's layout, reads the three corners' parasitics and then:

1. **SRAM outputs.** Each SRAM output whose net is within 15% of the views' limit (read from the views; the stage
   stops if none is found) gets its first load at the pin: a single buffer load is moved to the point just outside the
   face above the pin, 3 um beside the met4 strap where one lies over the pin, and its diodes move with it; any other
   net gets a buf_4 there.
2. **Clock.** A clock buffer whose loads see more than 0.5 ns of slew at ss gets a twin clkbuf_8 driven from the same
   net, which takes over the half of its loads, split across the longer side of their box, whose centre lies farther
   from it. The loads keep their level.
3. **Drive-8 drivers** still over a limit have their far loads split off as in the first round.
4. **repair_design** with the extracted wires; each size that it picks is kept only if it fits in the cell's row gap,
   or after shifting up to three movable neighbours in the row by as little as they need; otherwise a smaller size
   above the old one is tried, and failing that the old size stays. Buffers that it inserts on nets wider than 100 um
   are made buf_8 (commit def0e66, after trial b below).
5. Hold repair, legalization with the unchanged cells locked, and a reroute of the changed nets with up to three
   rounds of antenna repair.

Trials
======

Each trial ran the third round alone in a scratch build on a copy of ninth-pass-b's ``5_2_eco.odb`` with the trial's
own extraction of it, six threads. Figures are the repair's own extraction at ss with the functional constraints, read
by a scratch session with the ss library; on ninth-pass-b's own database the same reading gives 195 slew pins (as the
sign-off did) and the five SRAM capacitance misses.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Outcome
   * - a
     - first version: the diodes of the moved loads destroyed; twins above 0.45 ns
     - five twins (the tree root among them), 305 hold buffers for 167 endpoints that the twins' unextracted wires
       made early; detailed routing of 697 nets to 0 violations, then ``repair_antennas`` crashed (signal 11 in
       ``RepairAntennas::setDiodeLoc``, ``dbInst::getBBox``) on the destroyed diodes. Not kept.
   * - b
     - diodes moved with their loads; twins above 0.5 ns; the neighbour shift
     - see below
   * - c
     - b with repair_design's wide-net buffers made buf_8 (def0e66)
     - the same moves, splits and sizes as b; 3 inserted buffers made buf_8; 247 nets rerouted, two rounds of
       diodes (8, then 1, then 0 antenna nets); see below

Trial b moved six SRAM output loads to their pins, gave ``clock_gate_driver_5`` one twin (3 of its 6 leaves), split 18
nets of drive-8 drivers and took 4 round a macro; repair_design resized 36 cells, of which 24 stayed at their size (19
after shifting neighbours) and 12 went back for want of room, and inserted 12 buffers; hold repair added 15 buffers.
50 cells were added and 247 nets rerouted; detailed routing ended at 0 violations and one round of diodes cleared the
8 antenna nets.

.. list-table::
   :header-rows: 1

   * - Check (repair's own extraction, ss)
     - ninth-pass-b
     - trial b
     - trial c
   * - Setup, func / shift
     - +0.12 / +1.53 ns
     - +0.12 / +1.53 ns
     - +0.12 / +1.53 ns
   * - Slew pins over 0.5 ns
     - 195
     - 86
     - 80
   * - Capacitance misses
     - 5 SRAM outputs, worst 116.6 fF
     - no SRAM output; 2 buf_1 that repair_design inserted (``load_slew9172`` and ``load_slew9174``, 0.14 and
       0.15 pF against 0.08)
     - none
   * - ``clock_gate_leaf_24`` to ``_29`` inputs
     - 0.506 ns (sign-off's extraction)
     - none over 0.5 ns
     - none over 0.5 ns

The worst slew pins of trial b are those two buf_1 outputs (2.66 ns), each on a 370 x 300 um net of a former buf_8
repeater, and then ``u_encoder_interpolator._4082_`` (1.33 ns), whose larger size found no room even with the
neighbours shifted. The ``rb_in[66]`` port net and its 12 diodes are unchanged (0.65 ns): the third round does not
touch input ports.

The release run
===============

tenth-pass-a is a clean clone of commit 773be48 run with ``make signoff NUM_CORES=7`` from an empty build. Its routed
database matched ninth-pass-a's (above). Its repair stage had started with commit 773be48's ``eco.tcl`` (two rounds)
when the third round was committed; the stage was stopped 42 minutes in, the clone was brought forward to commit
0f95554, and ``make signoff`` was started again, so that the repair stage ran all three rounds in one session.

**The abort.** The first and second rounds ran as before (the same log lines as ninth-pass-b's), and the third round
moved the six SRAM output loads and gave ``clock_gate_driver_5`` its twin, as in its trials; at its first inserted
buffer the session stopped::

  [ERROR DRT-0073] No access point for ANTENNA_68/DIODE (sky130_fd_sc_hd__diode_2).
  terminate called after throwing an instance of 'std::runtime_error'
  [ERROR DRT-0073] No access point for ANTENNA_70/DIODE (sky130_fd_sc_hd__diode_2).
  Command terminated by signal 6

Once a session has run ``detailed_route``, the router keeps its pin access up to date through later changes. The
third round had moved two antenna diodes with their SRAM output's buffer to the point just outside the macro face,
which is off the rows until legalization, and the next change made the router look for their access points there.
The trials had run the round in a fresh session on a saved database, where this cannot happen.

**The fix** (commit f9d0355). The routed-layout repair became stages of their own in ``make route``, each in its own
session with its own database: the first and second rounds (``flow/eco.tcl``, writing ``5_2_eco_second.odb``), the
third round (``flow/eco_third.tcl``) and the filler cells (``flow/fill.tcl``, writing ``5_3_fillcell.odb``); the
flow's own filler step now stops with an error if anything bypasses them. The procedures moved unchanged to
``flow/eco_procs.tcl``. The third round's split and way buffers number on from the first round's (in trial c, whose
counters started at zero, the four ways reused the first round's names, and each got one buffer instead of two).

**The restart.** The clone was brought forward to f9d0355 and ``make signoff NUM_CORES=7`` started again. The
second round's ``5_2_eco_second.odb``, which the aborted session had written at the start of the third round with the
same code as f9d0355's ``eco.tcl``, was newer than the routed database, so make kept it and ran the third round, the
fillers, the final stages, the sign-off and the own checks. The third round did what trial c did (6 SRAM loads moved,
1 twin, 18 splits and 4 ways, 24 sizes kept and 12 undone, 50 cells added, 247 nets rerouted, 0 DRC markers, 0
antenna nets after two rounds of diodes).

**Sign-off.** SIGNOFF FAIL (29 passed; failed: electrical). Every class but slew passes:

.. list-table::
   :header-rows: 1

   * - Check
     - ninth-pass-b
     - tenth-pass-a
   * - Setup func, ss / tt / ff
     - +0.117 / +3.047 / +4.161 ns
     - +0.117 / +3.044 / +4.160 ns
   * - Setup shift, ss
     - +1.538 ns
     - +1.534 ns
   * - Hold, ss / tt / ff
     - +0.375 / +0.128 / +0.062 ns
     - +0.369 / +0.133 / +0.065 ns
   * - Slew over 0.5 ns, ss / tt / ff (both modes)
     - 195 / 6 / 0
     - 80 / 2 / 0; worst ``eco_split_849100/A`` 1.329 ns at ss
   * - Capacitance misses
     - 5 SRAM outputs, worst 116.6 fF
     - none
   * - Own clock-slew check (0.5 ns)
     - 7 pins at ss, worst 0.506 ns
     - none; worst 0.465 ns at ss (``clkbuf_leaf_321_clk_root/A``), 0.303 ns at tt, 0.232 ns at ff
   * - Port-register window (sign-off's port-skew figure)
     - 0.435 ns
     - 0.433 ns
   * - Routing, DRC, LVS, antennas
     - clean
     - clean (0 router violations, 0 DRC)
   * - Hold buffers (check-hold-share)
     - 2.36%
     - 2,338 buffers, 2.37% of 499,055 um2
   * - Power (workload run, tt)
     - 89.8 mW
     - 89.8 mW

The electrical check failed on slew and on the pending capacitance row, under which nothing failed any more; that row
and the clock-slew row are removed in the commit of this record, and the slew row carries tenth-pass-a's figures. All
own checks passed: cells (196), hold share, utilization (51.94% final), clock slew (12), scan shift (8 chains of 617
and 618 flops), reset, the self-tests and both proofs. The layout picture is ``tenth-pass/layout.png``.

The 80 slew pins at ss, by net: ``rb_in[66]`` and ``rb_in[51]`` (15 pins; input ports whose hold buffers stand 65 um
from the pins, ``rb_in[66]``'s route 676 um long inside a 19 x 21 um box of loads with 12 diodes), five buf_8
repair buffers whose loads stand 300 to 600 um away (17 pins; ``load_slew2362``, 865 um of route), small drivers of
the dense north band whose larger sizes had no room (about 35 pins; ``u_encoder_interpolator._4082_``, an a211oi_1
driving a split buf_8 43 um away), and the readback stage's ``stage_1[1]_reg`` and ``stage_1[0]_reg`` (0.79 ns).

The fourth round
================

``flow/eco_fourth.tcl`` (commit 76dd11a), a stage of its own after the third round, extracts the third round's
database and takes each net with a pin over its slew or capacitance limit (limits under 0.1 ns, the SRAM address and
mask pins, left out):

1. an input port whose single load is a buffer: the buffer moves to the pin, and its diodes with it;
2. a driver at drive 8: a buf_8 halfway to the centre of its loads over 150 um away takes them over;
3. any smaller driver: its farthest buffer load, if more than 10 um away, moves beside it.

Then hold repair, legalization with the unchanged cells locked, and a reroute of the changed nets with up to three
rounds of antenna repair, as in the third round.

**Trial d** ran the fourth round's stage in a scratch build on a copy of tenth-pass-a's third-round database, seven
threads, with the committed scripts. It moved the two port loads (``hold8537`` with 12 diodes, ``hold8586`` with 1),
added 5 repeaters, moved 14 split buffers towards their small drivers and left 3 nets; hold repair added nothing; 38
nets were rerouted to 0 DRC markers and 0 antenna nets. By its own extraction at ss, read with the functional
constraints by a scratch session:

.. list-table::
   :header-rows: 1

   * - Check
     - before (tenth-pass-a's third round)
     - trial d
   * - Slew pins over 0.5 ns (limit above 0.1 ns)
     - 80
     - 30
   * - Worst slew
     - ``eco_split_849100/A`` 1.33 ns
     - ``eco_split_849100/A`` 1.32 ns
   * - Setup func, ss
     - +0.12 ns
     - +0.05 ns
   * - Capacitance misses
     - none
     - none

The port nets and the drive-8 nets left the list. The small drivers' split buffers mostly did not: legalization put
``eco_split_849100`` back on the site that it had left (787.98, 1,661.92 um), 43 um from its a211oi_1 driver, since
the dense north band has no free site nearer, and ``hold8537`` landed 43 um north of its pin for the same reason along
the south edge. Of the 30 pins left, 15 are on such nets (``_4082_``, ``u_row_ingress._1389_`` at 0.74 ns,
``_3962_``, ``_3933_``, ``_3921_``), and the rest are diodes and buffers within 0.02 ns of the limit. The setup loss
is a repeater on a critical path: the worst functional path at ss now runs from
``u_conflict_resolver.s3_class_last[12]_reg`` to ``gen_lane[3].u_pulse_engine.pair_last[16]_reg`` through
``wire1789``, a buf_8 whose 600 um net got ``eco_repeater_19190`` (0.43 ns of the path); the round places repeaters by
distance alone and reads no slack.

**Trial e** tried to make the room that trial d lacked: the small driver's farthest buffer load went in beside the
driver (right, then left, then in the rows above and below) with up to eight movable neighbours on each side shifted
along the row by as little as they needed, the third round's neighbour shift for a cell that comes from elsewhere. It
ran on the same third-round database with seven threads. It placed 9 of the 14 buffers that way, but the shifted
neighbours' nets were rerouted too (97 nets against 38), and by its own extraction at ss the result was worse than
trial d's: 74 slew pins, the worst ``load_slew9167`` (a clkbuf_1 that the rule had taken for the farthest buffer load
of ``u_encoder_interpolator._0942_``, 13 um from its driver) at 2.11 ns on the net that it drives, which the move
lengthened; ``wire1789``'s rerouted net came back at 0.240 pF against 0.194, and the functional setup at ss went to
-0.04 ns. ``eco_split_849100`` came to 0.67 ns. Trial e's change was not committed. A rule that moves a load must weigh
the net that the load drives as well, and a buffer 13 um from its driver is not the cause of that driver's slew.

The release run of the fourth round
===================================

tenth-pass-b restarted tenth-pass-a's clone at commit 76dd11a (then brought to 9ea6887, which changes only records)
from its third-round database, renamed ``5_2_eco_third.odb``, the name that the third round's stage now writes; make
ran the fourth round, the fillers, the final stages, the sign-off and the own checks (``make signoff NUM_CORES=7``).
Its ``5_2_eco.odb`` is byte-identical to trial d's (MD5 ``38d492d1...``): the round repeats exactly at a fixed thread
count. The round did what trial d did.

**Sign-off.** SIGNOFF OPEN (29 passed; open: electrical, on the pending slew row alone):

.. list-table::
   :header-rows: 1

   * - Check
     - tenth-pass-a
     - tenth-pass-b
   * - Setup func, ss / tt / ff
     - +0.117 / +3.044 / +4.160 ns
     - +0.050 / +3.044 / +4.160 ns
   * - Setup shift, ss
     - +1.534 ns
     - +1.534 ns
   * - Hold, ss / tt / ff
     - +0.369 / +0.133 / +0.065 ns
     - +0.368 / +0.132 / +0.064 ns
   * - Slew over 0.5 ns, ss / tt / ff (both modes)
     - 80 / 2 / 0
     - 30 / 2 / 0; worst ``eco_split_849100/A`` 1.321 ns at ss, 0.750 ns at tt
   * - Capacitance misses
     - none
     - none
   * - Own clock-slew check (0.5 ns)
     - none; worst 0.465 ns at ss
     - none; worst 0.469 ns at ss, 0.305 ns at tt, 0.233 ns at ff
   * - Port-register window (sign-off's port-skew figure)
     - 0.433 ns
     - 0.433 / 0.215 / 0.136 ns at ss / tt / ff
   * - Routing, DRC, LVS, antennas
     - clean
     - clean
   * - Hold buffers (check-hold-share)
     - 2,338, 2.37%
     - 2,338, 2.37% of 499,137 um2
   * - Power (workload run, tt)
     - 89.8 mW
     - 89.8 mW

The 30 pins at ss: 15 lie on six nets of small drivers (the five of trial d and
``gen_lane[1].u_pulse_engine._2622_``, an o311ai_1, at 0.61 ns), whose split buffers stand 30 to 50 um away, except
``u_row_ingress._1389_``'s, 5 um away, whose net runs on to ``u_drop_sequencer._0563_``, and ``_2622_``'s, in the row
above it: an o311ai_1 at 0.61 ns with the buf_8 3 um away, so that its load is mostly the buf_8's input, and a
split buffer for so weak a driver would better be a smaller one (not tried). 15 are within 0.02 ns of the limit: the diodes
``ANTENNA_2066`` to ``_2069`` at 0.507 to 0.516 ns, ``ANTENNA_2011``, ``_2855``, ``_1913``, ``_1914``, ``_2487``,
``eco_split_529067/A``, ``wire4473/A``, ``eco_repeater_29191/A`` and the ``u_encoder_interpolator._3956_`` net at
0.5006 ns. The two pins at tt are ``eco_split_849100/A`` and its driver's output.

The own hold-share check failed at first: ``eco_repeater_19190`` to ``_59194``, the fourth round's repeaters, were
buffers of no known origin to it. The fourth round's and the third round's buffer names were added to its table of
flow-script buffers (commit 4629029), and ``make check-hold-share`` on the same database then passed (2,338 hold
buffers, 2.37%). Every other own check passed in the run: cells (196), utilization (51.94% final), clock slew (12),
scan shift, reset, the self-tests and both proofs.

``make images-final`` after the run merged the GDS again (the flow's merge target ran once more), so the build's GDS
no longer has the hash that the sign-off recorded; the sign-off read the GDS that the run had merged before it. The
layout picture ``tenth-pass/layout.png`` is tenth-pass-b's; tenth-pass-a's is in the tree at commit f372ff0.

Trial f and the reproduction run
================================

**Trial f** (after tenth-pass-b, not committed) replaced the fourth round's third rule: every smaller driver over a
limit got a new buf_2 at its output, placed at the driver for legalization to settle, that took all its loads over.
It ran on the same third-round database with four threads. It inserted 17 buf_2 (22 cells added with the repeaters),
rerouted 50 nets to 0 DRC markers and 0 antenna nets, and by its own extraction at ss read 11 slew pins against trial
d's 30, with the functional setup at ss unchanged (+0.05 ns), shift +1.53 ns and hold +0.05 ns. Its worst pin,
``eco_driver_149207``'s output at 0.92 ns, is a buf_2 that the rule put after ``gen_lane[0].u_pulse_engine.pair_last[10]_reg``,
an sdfxtp_4 driving a 362 um net: a buf_2 weakens such a driver. The other 10 pins are the diodes and loads within
0.03 ns of the limit that tenth-pass-b has too. A rule that adds the buf_2 only where the driver is weaker than the
buffer and the net spans less than about 100 um, and a repeater elsewhere, is the next change to try; no sign-off of
it has run.

**Reproduction.** tenth-pass-c is a clean clone of commit c459413, whose flow scripts are those of tenth-pass-b's
stages, run with ``make signoff NUM_CORES=7`` from an empty build, every stage at that one commit. Its ``3_place.odb``,
``5_2_route.odb``, ``5_2_eco_second.odb`` (written by the first and second rounds' own stage) and
``5_2_eco_third.odb`` are byte-identical to those of tenth-pass-a and -b (MD5 ``527d5b2f...``, ``f56991a7...``,
``4d2e7ec1...``, ``1364ff89...``), and so is its fourth round's ``5_2_eco.odb``, the repaired database that
tenth-pass-b signed off (``38d492d1...``). Its run was stopped when the machine's session ended, in the closing timing
reports of the fourth round's stage, after the repaired database had been written and compared (make then deleted
it); its fillers, final stages and sign-off did not run.

The fourth round rewritten: trials g to i
=========================================

Trials g, h and i ran the fourth round's stage in the scratch build of trials d to f, on the same copy of
tenth-pass-a's third-round database (which tenth-pass-c reproduced byte for byte), seven threads each. Figures are the
round's own extraction at ss read with the functional constraints by a scratch session with the ss library, as for
trials d to f; setup and hold are the round's own reports.

**Trial g** kept the port rule and replaced the other two. A driver at drive 4 or more with loads over 150 um away
gets a buf_8 halfway to them, which takes them over together with the antenna diodes that stand over 150 um from the
driver; any other driver under drive 8 gets a new buffer at its output (a buf_4 where a load stands over 100 um away,
else a buf_2) that takes every load and diode of the net. It inserted 16 output buffers and 6 repeaters, moved the two
port loads and left no net; 50 nets were rerouted to 0 DRC markers and 0 antenna nets. It read 5 slew pins, all within
0.005 ns of the limit, with the functional setup at ss at +0.12 ns (trial d +0.05): ``wire1789``'s net no longer runs
to the diode ``ANTENNA_2011``, 600 um west of its driver, since the diode went with the far load to the repeater's net.
The 5 pins lay on two nets whose antenna diodes stood far outside the box of their other pins, left behind where an
earlier route had run: ``eco_repeater_29199``'s net (its loads at x 1,245 to 1,262 um, its diodes ``ANTENNA_2068``
and ``_2069`` at x 947 to 955 um, 830 um of route for a 162 um box) and ``macro_way_688_x`` (``ANTENNA_1913`` and
``_1914`` 100 um east of its farthest load).

**Trial h** added to trial g: a diode that stands over 10 um outside the box of its net's other pins moves beside the
net's nearest gate pin, on every net that the round changes and on every net within 2% under the slew limit. It moved
22 diodes and rerouted 54 nets. The two nets of trial g came under the limit, but ``readback_repeater_3_7_x``, a
473 um readback net with 17 diodes, went from 0.49 to 0.54 ns: four of its diodes moved to its one gate, antenna
repair added six more along the wire, and its 19 pins went over. A net with many diodes is a long wire that needs them
along its length.

**Trial i** is trial h with the near-limit nets' diodes moved only on nets with at most four diodes. It moved 9 diodes
and rerouted 51 nets (0 DRC markers, 0 antenna nets after one round of 4 diodes):

.. list-table::
   :header-rows: 1

   * - Check (own extraction, ss)
     - third round
     - trial d (tenth-pass-b)
     - trial g
     - trial h
     - trial i
   * - Slew pins over 0.5 ns (limit above 0.1 ns)
     - 80
     - 30
     - 5
     - 19
     - 0; worst 0.4999 ns
   * - Setup func / shift
     - -
     - +0.05 / +1.53
     - +0.12 / +1.53
     - +0.12 / +1.54
     - +0.12 / +1.54 ns
   * - Hold (flow constraints, all corners)
     - -
     - +0.05
     - +0.05
     - +0.05
     - +0.05 ns
   * - Cells added / nets rerouted
     - -
     - 5 / 38
     - 22 / 50
     - 22 / 54
     - 22 / 51

Trial i's script is ``flow/eco_fourth.tcl`` as committed with this record, and its output buffers, ``eco_driver_N``, joined the hold-share check's table of flow-script buffers. Since no pin is over the
limit by the round's own extraction, which gave the same 30 pins as the sign-off in tenth-pass-b, the pending slew row
is removed in the same commit. The worst pins are within 0.1 ps of the limit (``gen_lane[4].u_pulse_engine._2425_/Y``
at 0.4999 ns), nets that earlier rounds left at the limit; a sign-off extraction that differs by that much would fail
them.

**Release run tenth-pass-d** is a clean clone of commit ba41fec run with ``make signoff NUM_CORES=7`` from an empty
build. It was brought to commit dd3c1d0, which changes only the fourth round's script, the hold-share check's table and
the pending list, while its third round ran and before its fourth round began, so every stage ran with the files of
dd3c1d0. Its sign-off is recorded below.

**tenth-pass-e** signs off trial i's repaired database ahead of it: tenth-pass-b's clone and build, brought to commit
dd3c1d0, with trial i's ``5_2_eco.odb`` put in place of tenth-pass-b's (its earlier databases are those of trial i's
input), then ``make signoff NUM_CORES=7``, which ran the fillers, the final stages, the sign-off and the own checks.

Trial h's session stopped with ``invalid command name "977"`` after its last command: its script had been edited
(comments only) while it ran, and OpenROAD reads a script as it goes. Which of its later commands were read from the
edited file is not known, so trial h's figures stand as a reading of what it left, not as a clean run; trial i ran
from a copy of the script that nothing edited.

Sign-off of the rewritten round: tenth-pass-e and tenth-pass-d
==============================================================

**tenth-pass-e** (trial i's repaired database in tenth-pass-b's clone and build at dd3c1d0, above) ran the fillers,
the final stages, the sign-off and the own checks in 36 minutes: ``SIGNOFF PASS stim: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, every own check passing (``make signoff`` exit 0). ``signoff run
signoff/stim.toml --release -j 4 --out build/signoff/release`` on the same build then gave SIGNOFF PASS as well.

**tenth-pass-d** (the clean clone, above) ran its fourth round with dd3c1d0's script: the same counts as trial i
(16 output buffers, 6 repeaters, 2 port loads, 9 diodes moved, 22 cells added, 51 nets rerouted), and its
``5_2_eco.odb`` is byte-identical to trial i's (MD5 ``96aa0fb3...``); its ``3_place.odb``, ``5_2_route.odb``,
``5_2_eco_second.odb`` and ``5_2_eco_third.odb`` are again ``527d5b2f...``, ``f56991a7...``, ``4d2e7ec1...`` and
``1364ff89...``, and its ``6_final.odb`` is byte-identical to tenth-pass-e's (``b2b3cec7...``). ``make signoff
NUM_CORES=7`` ended with exit 0: ``SIGNOFF PASS stim: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
and every own check passed; ``signoff run signoff/stim.toml --release -j 7 --out build/signoff/release`` on its
build then gave SIGNOFF PASS too. Its figures equal tenth-pass-e's in every item but the RTL simulation's time:

.. list-table::
   :header-rows: 1

   * - Check
     - tenth-pass-b
     - tenth-pass-d
   * - Setup func, ss / tt / ff
     - +0.050 / +3.044 / +4.160 ns
     - +0.117 / +3.045 / +4.160 ns
   * - Setup shift, ss
     - +1.534 ns
     - +1.535 ns
   * - Hold, ss / tt / ff
     - +0.368 / +0.132 / +0.064 ns
     - +0.369 / +0.133 / +0.065 ns
   * - Slew over 0.5 ns, ss / tt / ff (both modes)
     - 30 / 2 / 0
     - 0 / 0 / 0
   * - Capacitance misses
     - none
     - none; worst ``u_history.u_macro/dout1[10]`` 22.04 fF at ss (limit 27.56)
   * - Own clock-slew check (0.5 ns)
     - worst 0.469 ns at ss
     - worst 0.463 ns at ss, 0.301 ns at tt, 0.231 ns at ff
   * - Clock-pin slew at tt (150 ps)
     - 129.5 ps
     - 129.5 ps
   * - Port-register window, ss / tt / ff
     - 0.433 / 0.215 / 0.136 ns
     - 0.433 / 0.215 / 0.136 ns
   * - Routing, DRC, LVS, antennas
     - clean
     - clean
   * - Hold buffers (check-hold-share)
     - 2,338, 2.37% of 499,137 um2
     - 2,338, 2.37% of 499,238 um2
   * - Utilization (final, check-utilization)
     - 51.94%
     - 51.95%
   * - Power (workload run, tt) / IR drop
     - 89.8 mW / 1.18 mV
     - 89.8 mW / 1.18 mV on VSS, 0.95 mV on VDD
   * - Wire length
     - -
     - 3,491,427 um, 379,770 vias

The worst functional setup path at ss now runs from ``u_register_file.drop_period[0]_reg`` to
``u_catch_scheduler.remainder[14]_reg`` (+0.117 ns), as in tenth-pass-a: the fourth round's repeater no longer
lengthens the path through ``wire1789``. The record check passed on all 19 figures against runs/signoff.csv
(ninth-pass-b's), so the file was not renewed. The pending list is empty.

The layout picture ``tenth-pass/layout.png`` is now tenth-pass-e's, whose ``6_final.odb`` is tenth-pass-d's byte for
byte (``make images-final`` in tenth-pass-e's build after its runs; it merged the GDS once more). tenth-pass-b's is in
the tree at commit 45a088d. The placement is unchanged since eighth-pass-a (``3_place.odb`` ``527d5b2f...``), so the
congestion map of its global route is still runs/eighth-pass/congestion.png (no overflow).

tenth-pass-d's checkout was brought forward once, between two stages that the change did not touch; tenth-pass-f
(next section) ran every stage at one commit.

tenth-pass-f: every stage at one commit
=======================================

**tenth-pass-f** is a clean clone of commit 45a088d, whose flow files are those of dd3c1d0, with an empty build
folder, run with ``make signoff NUM_CORES=7``. Its first invocation was stopped in detailed routing when the machine's
processes ended; the same command in the same clone then went on from the global-route database, so detailed routing
and every later stage ran again from the start of their stage. Every stage of the clone ran at commit 45a088d.

- Its databases are byte-identical to tenth-pass-d's: ``3_place.odb`` ``527d5b2f...``, ``5_2_route.odb``
  ``f56991a7...``, ``5_2_eco_second.odb`` ``4d2e7ec1...``, ``5_2_eco_third.odb`` ``1364ff89...``, ``5_2_eco.odb``
  ``96aa0fb3...`` and ``6_final.odb`` ``b2b3cec7...``. The layout picture (runs/tenth-pass/layout.png, drawn from
  that final database) and the congestion map of that placement (runs/eighth-pass/congestion.png) are therefore
  tenth-pass-f's as well.
- ``make signoff NUM_CORES=7`` ended with exit 0: ``SIGNOFF PASS stim: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``. The record check passed on all 19 figures.
- Its sign-off report has the same 95 figures as tenth-pass-d's, each equal but the RTL simulation's time (12.4 s
  against 9.1 s), so the table of the previous section holds for tenth-pass-f as well.
- Every own check passed: check-cells-final (196 of 196 items; 193 cell types in the layout, 0 outside the approved
  list), check-hold-share (2,338 hold buffers, 11,822.6 um2, 2.37% of 499,237.6 um2), check-utilization (51.95% final,
  +5.95 points from the start), check-clock-slew (12 of 12; worst 0.463 ns at ss, 0.301 ns at tt, 0.231 ns at ff, at
  ``clkbuf_leaf_322_clk_root/A``), check-scan-shift (8 chains of 617 and 618 flops shifted intact), check-reset-x, the
  self-tests of every own check, ``make formal-offset`` and ``make formal-catch``.
- ``make views`` and ``signoff run signoff/stim.toml --release -j 7 --out build/signoff/release`` on its build made
  release 1.1 (runs/release-1.1.rst).

What is still open
==================

- Slew, capacitance and every other sign-off class are closed in tenth-pass-d. Five rounds of the routed-layout
  repair were needed for slew (runs/ninth-pass.rst for the first two, this record for the rest); the repair still
  works against local density, and room for the repair's cells in the dense north band at placement would make it
  less delicate.
- ``u_catch_scheduler.remainder[14]_reg`` ends the worst functional setup path at ss (+0.117 ns). Global placement
  left ``remainder[12]`` to ``[15]`` at y = 1,006 to 1,009 um under the row buffer's high macro (y = 1,034 to
  1,450 um), and the other twelve bits with the next-state logic above it at y = 1,469 to 1,480 um; after the
  placement without pins all sixteen had stood together at y = 900 to 1,011 um (``3_1_place_gp_skip_io.odb`` and
  ``3_3_place_gp.odb`` of tenth-pass-d). The D wire runs about 1.1 mm round the macro through the channel at x = 1,612
  to 1,632 um, through 20 repeaters and ``macro_way_213`` and ``macro_way_214``: 4.79 ns of the path in the
  sign-off's ss report. The next functional endpoint has +0.166 ns (``gen_lane[3].u_pulse_engine.pair_last[16]_reg``).
