==========================================================================
tenth-pass: a third repair round, against the second round's extraction
==========================================================================

ninth-pass-b left three open classes at sign-off: 195 pins over the 0.5 ns slew limit at ss, five SRAM port 1 outputs
over their 27.56 fF capacitance limit, and the own clock-slew check (7 pins at ss, worst 0.506 ns). This pass read each
miss in ninth-pass-b's databases, wrote a third round of the routed-layout repair (``flow/eco_third.tcl``, sourced by
``flow/eco.tcl`` after the second round) and tried it on ninth-pass-b's repaired database in a scratch build. No
sign-off was run on a third-round database in this pass.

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
when the third round was committed; the stage was stopped 42 minutes in, the clone was brought forward to b3df067 and
then def0e66, and ``make signoff`` was started again at 14:14, so that the repair stage runs all three rounds. It had
not finished when this record was written, and nothing in the README comes from it.

What is still open
==================

- The sign-off of a third-round database: none has run.
- Slew: in trial c, 80 pins by the repair's own extraction; the worst is ``u_encoder_interpolator._4082_`` (1.33 ns),
  one of the 12 drivers without room, then the readback stage's ``stage_1[1]_reg`` (0.79 ns) and the input-port
  nets of the readback stage with their hold buffers 65 um from the pins.
- Capacitance and the own clock-slew check: cleared in trials b and c by the repair's own extraction (hold +0.05 ns
  over the corners with the flow's constraints), not yet read by the sign-off.
- ``u_catch_scheduler.remainder[14]_reg``, about 2 mm from its logic behind 20 repair buffers (setup +0.12 ns).
