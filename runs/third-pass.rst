==========================================================
third-pass: floorplan strips, one clock tree, repair order
==========================================================

The second pass ended with SIGNOFF OPEN, and most of its misses came from one routed-database ECO that buffered and
rerouted 7,037 nets through a global route with 464 of overflow. This pass moves repair to global route at three
corners, forbids overflow there, rebuilds the clock tree without delay chains and gives the macro faces, the SRAM
outputs and the readback stages their own room. It was run in a working build, one stage at a time. Its global route now
ends without overflow; detailed routing and the sign-off of that layout are recorded below where they ran.

Changes
=======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   75f1b31   limits: the locked outline goal, die area at most 4,190,000 um2 (the die is 4,185,246 um2)
   01606ef   formal proof that the one surviving mutant is equivalent, and the offset_credit scenario
   f8aa80e   hand-off views, their check and the cell-list report
   8d552de   floorplan: 30.18 um strips at the outer macro faces, SRAM outputs and readback stages at their pins
   7e85f34   clock tree: gates and SRAM clock pins join one register tree through taps chosen by arrival
   56bbff8   repair at global route at ss, tt and ff, no overflow allowed, five antenna rounds
   ========  ==========================================================================================================

Clock tree trials
=================

The trials ran the tree builder alone on the second pass's placement (commit d27c750) with only ss loaded and the
placement's wire estimates, and read the register clock pins' arrival. The stock tree balanced the clock gates on a macro
tree of their own and padded the register tree by two clkbuf_8 (0.87 ns) to match it.

.. table:: Register-tree latency at ss by tree-builder settings

   =====  ===========  ============================================  =============  ===============================
   Trial  Gates        Buffers and clustering                        Median (ns)    Notes
   =====  ===========  ============================================  =============  ===============================
   e1     on the tree  clkbuf_2/4/8, 10 flops in 60 um (stock)        5.29           the first pass's settings
   e2     taken off    clkbuf_2/4/8, 10 in 60 um                      4.34
   e3     taken off    clkbuf_8, 20 in 80 um, two levels              4.26           p5 4.04, p95 4.44
   e4     taken off    clkbuf_8, 16 in 70 um, buffers every 250 um    5.00
   e5     taken off    clkbuf_8, 12 in 50 um                          4.39
   e6     taken off    clkbuf_8, 12 in 50 um, two levels              4.54
   e7     taken off    clkbuf_8, 12 in 50 um, buffers every 150 um    5.75
   e8     taken off    clkbuf_8, 12 in 50 um, buffers every 100 um    7.89
   =====  ===========  ============================================  =============  ===============================

Each stage of the register tree costs 0.45 to 0.8 ns at ss, since the H-tree's branch nets carry 0.1 to 0.15 pF, and the
tree has seven stages from the pin at the north edge to the leaves. The second pass's 6.50 ns came from that tree, the
0.87 ns of padding and 1.2 ns of clkbuf_1 chains.

The gates were then joined to the e3 tree through taps. Joined straight onto trunk nets, without taps, they slowed whole
subtrees and moved the mean from 4.05 to 4.90 ns. With a clkbuf_8 or clkbuf_4 tap at a tree buffer's input the mean
stayed at 4.17 to 4.24 ns. Two-level clustering then left nets of up to 20 leaf buffers whose far ends saw more than 0.45
ns, and 917 sinks got a repeater, so the flow takes the e5 settings. Gates of 24 flops driven directly gave their far
flops 0.45 to 0.6 ns of slew, so every gate with more than ten flops gets a tree of its own.

Placement and clock tree
========================

The first attempt (third-pass-a) ran from a working tree that placed the readback stage flops FIRM; that version never
landed. About 100 of them sat on tap cells, and detailed
placement stopped (DPL-0033); the flops are now legalized like any other cell. The second attempt (third-pass-b) placed
and built the tree from the files of commit 56bbff8:

::

    [INFO FLW-0966] Moved 246 SRAM output flops and placed 52 output buffers at their pins.
    [INFO FLW-0968] Placed 512 readback repeaters in 4 stations at rows 11, 158, 304, 451, segments of 400, 397, 400, 397 um.
    check_floorplan: 2346 passed, 0 failed
    readback: stage 1 within 34.5 um of rb_in, stage 2 within 38.9 um of rb_out
    setup slow clk   wns    0.006 tns      0.000
    [INFO FLW-0975] After the last round: worst branch clock_gate_tap_47 at +0.333 ns from its target.
    [INFO FLW-0975] After the last round: worst branch sram_clock_tap_11 at -0.383 ns from its target.
    [INFO FLW-0953] Repeaters at 156 clock sinks slower than 0.45 ns.

After repair at the clock tree, setup was at 0.00 ns and hold at -0.06 ns over the three corners (flow constraints,
placement estimates).

Global route
============

Global route of third-pass-b stopped after its 30 congestion passes, as it now must:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            414767        192722           46.47%             3 /  1 / 108
    met2            420054        201013           47.85%             0 /  8 / 425
    met3            450194        143975           31.98%             4 /  0 / 168
    met4            284256         69164           24.33%             0 /  5 / 101
    Total          1569271        606874           38.67%             7 / 14 / 802
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts 689 of the 802 in the 200 um square above the rb_in pins (x 700 to 900 um, y 0 to 100 um),
on the rb_in nets, the stage 1 outputs, the readback repeaters and the scan-enable tree there. The overflow at the outer
macro faces is gone (44 in capacity-0 cells, against 416). The readback stage placed each bit's port buffer behind its
flop, so that the wires from the pin to the buffer, from the buffer to the flop and from the flop to the first repeater
ran one over another in the same column: about three vertical wires for each bit in the 176 um between the pins, where
met2 and met4 give about 420 tracks after the layer adjustments. Commit c7e8ba2 put the port buffers in the two rows at the core edge and the flops in the eight behind them, so that
each bit crosses those rows with one wire. That run (third-pass-c) placed with clk WNS -0.130 ns and a clean floorplan
check (stage flops within 33.5 and 36.2 um of their pins), built the tree (worst gate branch +0.442 ns, worst SRAM tap
+0.312 ns, 133 slew repeaters; setup +0.01 ns and hold +0.15 ns after repair) and stopped at global route again:

::

    met1            414720        189681           45.74%             4 /  1 / 107
    met2            420054        198198           47.18%             1 /  7 / 411
    met3            450194        146934           32.64%             5 /  1 / 182
    met4            284256         71755           25.24%             0 /  4 / 121
    Total          1569224        606568           38.65%            10 / 13 / 821

693 of the 821 lie in the same 200 um square above the pins. Between x 600 and 1,000 um, 452 of the vertical and 250 of
the horizontal overflow lie within 50 um of the core edge, in the flop rows. The order of the rows was not the cause:
128 flops, 128 port buffers and their scan, clock and readback nets were packed into 176 x 30 um, 64% of it under flop
area. The flops now take four times as many rows (32, standing 44 um apart in a row), and the floorplan check holds each
within 110 um of its pin.

That run (third-pass-d, commit cd38f55) placed with clk WNS -0.068 ns and a clean floorplan check (stage flops
within 96.1 um of their pins), built the tree (worst gate branch +0.347 ns, worst SRAM tap +0.220 ns, 94 slew
repeaters; setup -0.00 ns and hold +0.14 ns after repair) and routed globally without overflow:

::

    met1            414629        173911           41.94%             0 /  0 /  0
    met2            420054        180393           42.95%             0 /  0 /  0
    met3            450194        144043           32.00%             0 /  0 /  0
    met4            284256         74282           26.13%             0 /  0 /  0
    Total          1569133        572629           36.49%             0 /  0 /  0

Repair at global route then took setup from -1.326 ns (99 endpoints) to -0.091 ns (7 endpoints, flow constraints, where
scan enable is free and its paths are timed at 12.8 ns), and hold to +0.070 ns with 448 endpoints repaired, all within
the 0.15 ns margin but a few. The antenna repair's four rounds took the faults from 1,546 to 71 with 8,050 diodes; the
fifth round's reroute stopped on congestion:

::

    [INFO GRT-0015] Inserted 450 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair now stops after four rounds and leaves the rest to detailed routing and the routed-layout repair
(third-pass-e, commit 6e92d8f, started from global route).

Detailed route
==============

In third-pass-e the global route again ended without overflow, and after the four antenna rounds the flow's timing at
global route was setup -0.25 ns and hold -0.04 ns. Detailed routing converged in 20 passes and 23 minutes:

::

    [INFO DRT-0199]   Number of violations = 31280.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Extracted with the kit's rules at the three corners, the routed layout read setup -0.90 ns (TNS -25.9 ns) and hold
-0.03 ns against the flow constraints. The routed-layout repair resized 18 cells and added 83 buffers and 37 hold
buffers, 629 cells in all, and had to route 4,553 nets again: still far more than the tens of nets that it should touch,
since every net whose cells moved in legalization counts.

The repair made the layout worse, as it did in the second pass. Its detailed routes ended at 32 markers, and the
antenna check found 9 nets; read again with the kit's rules, the layout gave:

::

    === after stim_func.sdc
    worst slack max -1.85
    worst slack min 0.00
    tns max -13.33
    wire4698/A                              0.50    5.11   -4.61 (VIOLATED)

So the repair's reroute, not the placement or the first routes, is what breaks slew, setup, routing and antennas: the
routed database before it (5_2_route.odb) is clean in the router's check and in antennas, at setup -0.90 ns. The next
step is a repair that keeps every unchanged wire and routes only the nets that it changed, or none at all.

Sign-off of the final database
==============================

``signoff run signoff/stim.toml -j 12`` on third-pass-e's final database, with the pending list of the second pass,
had these results when this record was written (DRC had not finished):

::

    FAIL  slack        41 of 44 items passed
    FAIL  clocks       13 of 16 items passed
    FAIL  routing      4 of 6 items passed
    FAIL  lvs          10 of 12 items passed
    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   7 of 19 items passed
    fail setup/func/ss_100C_1v60: -1.8476 ns, u_register_file.drop_period[1]_reg/Q to u_catch_scheduler.plan_offset[0]_reg/D; 20 of 10272 endpoints miss
    fail pending/hold/func/*: nothing fails under the pending row stim:slack:hold/func/*: remove the row
    fail port_skew/func/ss_100C_1v60/clk: 0.89602 ns, u_readback_pipe.rb_out[0]_reg/CLK at 6.287, mean 5.391; 861 of 1776 port registers over
    fail slew/func/tt_025C_1v80: 327.88 ps (at most 150), u_descriptor_bank.gen_shadow[1].shadow_descriptor[8]_reg/CLK
    fail rules/Short/met1: 6, u_row_buffer.u_low.u_macro and net11133 at 685.170 1064.635 um

Hold now passes in every mode and corner, so its pending rows fail as stale. Everything else is worse than the second
pass or new: setup at ss (-1.85 ns, after the repair's reroute), 3,593 slew and 6 capacitance misses (worst 5.11 ns on a
rerouted net), 9 antenna nets, 6 met1 shorts and one LVS fault at ``u_row_buffer.u_low``'s edge, all from the
routed-layout repair, and two from the new tree. Port-register skew is 0.896 ns: the readback stage 2 flops at the north
edge are clocked 0.9 ns after the mean. Clock-pin slew at tt is 328 ps on the shadow-descriptor flops behind a gate with
a tree of its own. The own check of clock-tree slew failed with 86 pins over 0.5 ns at ss, worst 1.32 ns at
``clk_root_buffer/A``. The cell check passed (194 cell types, none outside the approved list).

The pending list was not rewritten from this run, since its layout is not the best one of this flow: the routed database
before the repair is. The next run signs off that database, after a repair that keeps the routed wires. The figures of detailed routing are the router's own and the flow's extraction, not the
sign-off's. The clock-tree figures are placement estimates at ss; latency and port-register skew at sign-off are not
known yet. The row ingress's
slot-tag gates stay up to 0.33 ns late, since the north band has no early tree point within 700 um of them.
