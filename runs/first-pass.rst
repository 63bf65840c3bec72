=====================================
first-pass: first full pass to GDS
=====================================

The frozen RTL was taken from synthesis to GDS and through the whole sign-off by ``make signoff`` in a clean clone. The
clone started at commit a055b68 with ``NUM_CORES=6`` and was brought forward to each commit below as a stage failed, so
that it ran global routing onward at commit 868dc41 with ``NUM_CORES=8``. The stages before routing gave the same
results at four and six threads. An earlier clone of commit 18e15ac stopped at global routing and is described at the
end.

Flow
====

.. table:: Flow stages

   ======================  =========================================================================================
   Stage                   Result
   ======================  =========================================================================================
   Placement               clk WNS +0.002 ns, pclk +3.705 ns, hold +0.05 ns (ss and ff, ideal clocks)
   Clock tree              201 repeaters, 12 SRAM clock buffers, 1,851 hold buffers; setup +0.03 ns, hold +0.14 ns
   Global route            overflow 407 (met1 105, met2 246, met3 49, met4 7), 33.1% of the resources
   Antenna repair (GRT)    1,156 violations; 501 jumpers, then 2,388 diodes; 54 nets left
   Global-route timing     setup -1.15 ns, hold -0.12 ns (global-route parasitics)
   Detailed route          30 passes, 72 markers; then 3 antenna rounds with 4 more diodes, 86 markers in the router's report
   ======================  =========================================================================================

The clock-tree and global-route figures use the flow's own parasitic estimates. Sign-off extracts the routed layout
afresh, and its figures below are the ones that count.

Sign-off
========

``signoff run signoff/stim.toml`` read the routed layout (``6_final.odb`` and ``6_final.gds``) and gave::

    FAIL  drc          3 of 4 items passed, 1601 s
            fail pending/*: nothing fails under the pending row stim:drc: remove the row
    OPEN  slack        35 of 42 items passed, 172 s
    OPEN  clocks       12 of 16 items passed, 389 s
    OPEN  electrical   7 of 19 items passed, 171 s
    SIGNOFF FAIL stim (not signed off): 6 passed; failed: gatesim, equiv, rtl, crossings, placement, ...

Every check that failed did so only on its pending row, written before the layout existed, except ``structure``, which
failed on the scan lockup latch that no ``[[allow]]`` entry named. The latch is now listed, and ``signoff run --only
structure`` on the same layout passes (7 of 7). The pending list now holds only the misses below, so the verdict of the
same layout would be SIGNOFF OPEN; the whole run has not been repeated to show it. A run of ``--only
slack,clocks,electrical,placement,routing,power,ir,size,bench --record`` on the same layout, with the new list, gave
OPEN for slack, clocks and electrical and PASS for the rest, and wrote runs/signoff.csv.

A second clone, of commit 38d8880, ran ``make signoff NUM_CORES=8`` from an empty build folder without a
stop. It gave the same layout and the same figures as above (global-route overflow 407, 86 router markers, setup
-0.88063 ns, hold -1.687 ns, 4,331 slew and 21 capacitance misses, 92.0 mW, 486,365 um2 of cells), and its verdict
was::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
            exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL stim (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable:
            lock, frozen, rebuilt, levels, faults

Every miss but ``record`` stood on its pending row. The own checks gave the same lines as below, with
``check-clock-slew`` failing on the same 16 pins. The figures file had been written by an ``--only`` run that left
out the checks that give those four figures, so ``make signoff`` now takes ``SIGNOFF_FLAGS=--record`` for a run that
renews it.

.. table:: Slack by mode and corner (ns)

   =====  ===============  ========  ========
   Mode   Corner           Setup     Hold
   =====  ===============  ========  ========
   func   ss_100C_1v60     -0.881    -1.687
   func   tt_025C_1v80     +1.090    -0.587
   func   ff_n40C_1v95     +0.882    -0.092
   shift  ss_100C_1v60     +0.897    -0.032
   shift  tt_025C_1v80     +6.635    -0.076
   shift  ff_n40C_1v95     +8.871    -0.068
   =====  ===============  ========  ========

The sign-off's own lines for the misses::

    fail setup/func/ss_100C_1v60: -0.88063 ns (at least 0), u_drop_sequencer.waiting_reg/Q to
         u_row_ingress.row_tready_reg/D; 14 of 10284 endpoints miss, by 2.857 ns in all
    fail hold/func/ss_100C_1v60: -1.687 ns (at least 0), scan_lockup_0/Q to
         gen_lane[1].u_pulse_engine.gen_tree[0].rows[60]_reg/SCD; 12 of 10099 endpoints miss
    fail hold/shift/ff_n40C_1v95: -0.068006 ns (at least 0), row_tdata[30] to u_row_ingress.buffer_din0[30]_reg/D
    fail slew/func/ss_100C_1v60: 4331 pins over; worst sram_drive_74/A 2.888 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 21 pins over; worst wire2960/X 350.6 fF (at most 198.7)
    fail port_skew/func/ss_100C_1v60/clk: 1.2023 ns (at most 0.5), u_row_ingress.gen_slot[8].tag[6]_reg/CLK at 4.064
    fail slew/func/tt_025C_1v80: 284.62 ps (at most 150), u_descriptor_bank.lane_pulse[56]_reg/CLK; 654 of 4943 pins over

.. table:: Layout figures

   =================================  ===========================================================
   Figure                             Value
   =================================  ===========================================================
   Die                                2,503.3 x 1,672.8 um
   Cell area                          486,365 um2 (no fill, decap, tap or macros)
   Utilization                        51.65% (cells, taps and macros over the core)
   Router violations (sign-off)       0; DRC and LVS clean, antennas none
   Wire length                        3.63 m (met1 1.29, met2 1.21, met3 0.81, met4 0.33), 376,811 vias
   IR drop                            0.065% (1.18 mV) on the worse rail, fed at the met5 pins
   Power                              92.0 mW (SRAMs 54.7 mW, clock 15.4 mW, leakage 0.10 mW), an estimate
   Clock latency (clk, ss)            5.27 ns mean; skew 2.51 ns; pclk 1.37 ns
   =================================  ===========================================================

The power and the SRAM paths rest on the SRAMs' typical-only Liberty, so they are estimates.

Own checks
==========

``make signoff`` ran the own checks after the command. Their lines::

    PASS hold buffers 3081, 15650.0 um2 of 486365.2 um2 cell area (no fill, decap, tap or macros): 3.22%, limit under 8%
    PASS start 45.98% (291133 um2 cells and 1613405 um2 macros over 4141970 um2 core), planned 46% within 0.5 points
    PASS final 51.65% (525936 um2 cells with taps and diodes, 1613405 um2 macros), +5.67 points from the start, limit 68%
    PASS total: 4942 flops shifted on 8 chains, 4942 scan flops in the netlist
    PASS row_tready: known in all 26 samples in reset and 84 after (low in reset, then the slot state)
    cells: 201 passed, 0 failed
    FAIL func  ss_100C_1v60  worst 0.770 ns at clock_repeater_199/A (sky130_fd_sc_hd__clkbuf_8), limit 0.500 ns,
         16 of 8110 pins over

.. table:: Cells by class in the routed layout

   ===============  ======  ==========
   Class            Count   Area (um2)
   ===============  ======  ==========
   Flops            4,943   137,070
   Clock gates      51      1,149
   Clock buffers    1,497   17,949
   Hold buffers     3,081   15,650
   Repair buffers   7,706   82,160
   Drive buffers    448     6,727
   Antenna diodes   2,691   6,734
   Logic            29,513  218,928
   Taps             31,626  39,571
   ===============  ======  ==========

The chains hold 617 to 618 flops each, every one shifted intact. ``make views`` wrote the GDS, abstract, Liberty at
ss, tt and ff, netlist, SPEF and both SDCs from this layout.

What the misses call for
========================

The setup misses are on the row-ingress loop, which the RTL can cut by forming ``row_tready`` for both outcomes of the
sequencer's claim. The func hold misses run from the lockup latch, which only scan uses, so the func
constraints need an exception for it with its reason, and the shift hold misses need hold repair on the row inputs.
The slew and capacitance misses come from leaving out repair at global route: the SRAM address nets that antenna repair
loaded with diodes, and long nets from the SRAM outputs. Port-register skew comes from the gated branches of the row
ingress and descriptor bank, which the tree builder balanced coarsely. None of these has been changed yet, and no ECO
stage has run.


Cause and fix
=============

Three stages failed in the clone before this run completed, each on a setting of the flow, and each was fixed in a
commit of its own:

- The incremental routes after repair at global route stopped on the overflow that the first route had allowed
  (GRT-0232), since the flow passes its routing arguments only to the first route (commit 6446365). Repair at global
  route was then left out (commit b83ab00), since it rerouted the congested cells after every pass.
- ``repair_antennas`` stopped on the dont_touch of the SRAM address and mask nets (ODB-0373, commit 0761be0), and its
  incremental reroute then stopped on the overflow after 22 minutes of five passes (commit c857aa5: one pass, with
  ``-allow_congestion``).

The clone of commit 18e15ac built its clock tree with the SRAM clock pins on the tree of the clock gates. The pins were
clocked up to 1.4 ns after the flops that drive them, and hold at the SRAM inputs stayed at -2.15 ns after repair::

    u_trim_high.u_macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)    3.32    2.45   -0.87 (VIOLATED)
    u_history.u_macro/addr1[0] (sky130_sram_1kbyte_1rw1r_32x256_8)  3.32    2.51   -0.82 (VIOLATED)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Since commit a055b68 each SRAM clock pin has its own ``clkbuf_8`` driven from the input of the nearest leaf buffer of the
register tree. That clone then stopped in global routing on GRT-0232, as above.
