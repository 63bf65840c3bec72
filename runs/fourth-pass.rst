=====================================================================
fourth-pass: routed layout kept, clock trunk, port registers balanced
=====================================================================

The third pass ended with a routed layout that the router and the antenna check found clean (third-pass-e, 5_2_route),
and with a routed-layout repair that broke it again. This pass first signed off that layout as it was, then with a
repair that keeps the routed wires, and took what both showed into the RTL, the clock tree and the repair margins.

Changes
=======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   dd8e199   RTL: the catch scheduler gives each entry's wait and the remainder a subtractor of its own (proved equal)
   d399a1f   clock trunk from the pin, leaves below gates, port-register balance, repair margins, targeted repair
   6471966   ``make formal-catch``: the catch scheduler equals its frozen revision
   8524c9a   clock tree: a branch within 0.1 ns of its target keeps its tap in later rounds
   272bffd   repair margins at global route only, and no taps on the trunk from the clock pin
   ========  ==========================================================================================================

Routed layout without the repair
================================

third-pass-f is third-pass-e's routed database (commit 6e92d8f) taken through fill and the final stage with the
routed-layout repair left out (``PRE_FILLCELL_TCL`` empty), in a build of its own, and signed off with the pending list
of the second pass. Routing, DRC, LVS and antennas are clean and hold passes everywhere; their pending rows failed only
as stale. What failed is what the flow's estimates had hidden, and the clock tree:

::

    fail setup/func/ss_100C_1v60: -0.4717 ns, u_register_file.ack_toggle_reg/Q to u_drop_sequencer.trim_low_csb0_reg/D;
         6 of 10272 endpoints miss
    fail slew/func/ss_100C_1v60: 4052 pins over; worst u_catch_scheduler._0584_/B 1.995 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_history.u_macro/dout1[26] 69.72 fF (at most 27.56)
    fail slew/func/tt_025C_1v80: 323.76 ps (at most 150), u_descriptor_bank.gen_shadow[1].shadow_descriptor[8]_reg/CLK;
         596 of 4943 pins over
    fail port_skew/func/ss_100C_1v60/clk: 0.87356 ns (at most 0.5), u_readback_pipe.rb_out[8]_reg/CLK at 6.189,
         mean 5.315; 830 of 1776 port registers over

The slew misses are long nets that repair at global route had sized against the flow's wire estimates. 2,427 of the
4,183 pins over the limit are antenna diodes, added after that repair on the same nets. Of the 4,183, 2,055 lie
between 0.50 and 0.55 ns and 1,491 between 0.55 and 0.70 ns. The root buffer of ``clk`` stood at the core's centre,
moved there by the tree builder, so the port drove the 830 um trunk from the north edge and the root saw 1.35 ns of
slew. The gated trees below the shadow-descriptor and slot-tag gates had leaves of up to twelve flops spread over
330 um, and 596 register clock pins were over 150 ps at tt. The north band's ingress and readback registers were
clocked 0.9 ns after the mean of the port registers.

Repair that keeps the routed wires
==================================

The third pass's routed-layout repair ran repair_design and setup repair, which estimate every net again from its
placement: on this layout they found 1,633 slew misses, buffered 851 nets and made 4,553 nets route again. Commit
d399a1f replaced them with a script that sizes up, in place, the drivers of the slew and capacitance misses that the
extracted wires show, and with hold repair. On third-pass-e's routed database (third-pass-g) it sized 212 of 547
drivers and added 35 hold buffers; 727 nets were routed again, and the two detailed routes of the stage ended with no
violations and 4 antenna nets. Signed off, routing, DRC and LVS stayed clean:

.. table:: Sign-off of third-pass-e's routed layout, without and with the targeted repair

   ==========================  ====================  ====================
   Item                        third-pass-f          third-pass-g
   ==========================  ====================  ====================
   Setup, func, ss (ns)        -0.472 (6 endpoints)  -0.593 (5 endpoints)
   Hold, worst (ns)            +0.037                +0.037
   Slew misses, ss / tt / ff   4,052 / 394 / 136     3,488 / 354 / 112
   Capacitance misses          3 (SRAM outputs)      3 (SRAM outputs)
   Clock-pin slew at tt (ps)   323.8                 324.3
   Port-register skew (ns)     0.874                 0.883
   Antenna nets                0                     4
   Routing, DRC, LVS           clean                 clean
   ==========================  ====================  ====================

Sizing alone cannot bring a net under the limit when its driver is already the strongest approved cell, so most of the
slew misses must be prevented at global route.

First run of the new flow
=========================

fourth-pass-a ran ``make signoff`` in a clean clone of commit d399a1f. Placement closed with clk WNS +0.013 ns at ss,
where third-pass-d had -0.068 ns; the catch scheduler's path no longer led. The tree step then reported:

::

    [INFO FLW-0976] Root buffer of clk back at its pin from (1250.74 837.76), 3 trunk repeaters over 832 um.
    [INFO FLW-0977] clk: 1767 port registers at a mean of 5.067 ns, 138 branches to move.
    [INFO FLW-0970] Round 2: branches up to 1.253 ns from their targets.
    [INFO FLW-0978] clk port registers: 1767, mean 5.227 ns, from 4.533 to 5.781 ns, 54 over 0.5 ns from the mean.

Its first global route stopped with overflow, as it now must:

::

    met3            449533        154176           34.30%             3 /  0 / 94
    met4            284440         75677           26.61%             1 /  2 / 300
    Total          1567220        612697           39.09%             4 /  3 / 400
    [ERROR GRT-0116] Global routing finished with congestion.

The repair margins, set for every stage, had added 2,889 buffers at placement and 1,137 hold buffers at the tree (50,768
nets against 46,325 in third-pass-e), and the early congestion reports put the overflow along the trunk from the clock
pin (x 1,100 to 1,300 um, y 1,000 to 1,300 um), where the north band's port taps had joined it. The balance also moved
every branch in every round, so that loads and target moved with the taps. Commits 8524c9a and 272bffd keep a settled
branch where it is, take the trunk out of the tap points and keep the margins for the repair at global route.

fourth-pass-c (a clean clone of commit 272bffd) placed with clk WNS +0.002 ns and built the tree with 2,051 hold buffers.
Without the trunk's tap points the slot-tag gates found no early enough point, and the port registers ended wider apart
than in fourth-pass-a:

::

    [INFO FLW-0975] After the last round: worst branch clock_gate_tap_42 at +0.800 ns from its target.
    [INFO FLW-0978] clk port registers: 1767, mean 5.189 ns, from 4.532 to 5.875 ns, 315 over 0.5 ns from the mean.

Its first global route stopped as well:

::

    met2            420221        198431           47.22%             0 /  7 / 136
    met3            449533        146094           32.50%             6 /  0 / 157
    met4            284440         69135           24.31%             0 /  6 / 198
    Total          1567947        605948           38.65%             8 / 14 / 510
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports put 150 to 215 of it over the rb_in pins (x 700 to 900 um, y 0 to 100 um), where the readback
stage 1 leaves, early against the mean, had been moved onto taps whose wires now ran through the pin field, as the
stage's own wires had in third-pass-b and c. The rest lay at the history SRAM's north face. The design had 47,855 nets
and 5.23 m of wire, against 46,325 nets and 4.88 m in third-pass-e. Commit 2d370d4 moves only the branches that come
after the mean, and lets gates of up to 48 flops drive their leaves directly, one level below the gate.

A trial of commit 2d370d4's tree on fourth-pass-c's placement (tree and global route only, in a scratch build) moved 34
branches, but the port registers spread further, from 4.386 to 5.935 ns (292 over 0.5 ns from the mean), and its global
route stopped with 555 of overflow (met4 361, met3 180) where the plane route had 20 at its last pass. The tree showed
why the balance did not settle: 31 taps, 16 of gates and 15 of port leaves, had gone onto one level-3 net,
``clknet_3_3_0_clk_root`` at (766 1030) um below the north band, which slowed with each tap, so that every branch on it
stayed late (``clock_gate_tap_42`` +0.96 ns). The clean clone of that commit (fourth-pass-e) was stopped at its tree
step, and a clone of commit 272bffd with congestion allowed at global route, kept as a fallback, was stopped in global
route. Commit 3d879fe gives a net a fourth tap only when no other within reach has room, and lets clock nets use met2 to
met4 as well as met3 and met4.

The same trial with commit 3d879fe's tree (fourth-pass-f's clone was stopped once the trial had answered) moved 28
branches, but the slot-tag gates stayed more than 1.1 ns late (``clock_gate_tap_42`` +1.151 ns), since every early net
within reach had its three taps, and the port registers spread from 4.391 to 6.107 ns, 254 over 0.5 ns from the mean.
Its global route overflowed again after layer assignment, with clock nets allowed on met2:

::

    met3            449533        157572           35.05%             2 /  0 / 134
    met4            284440         78364           27.55%             0 /  2 / 142
    Total          1567939        595304           37.97%             2 /  3 / 282

.. table:: Trees tried in this pass (port registers at ss with placement estimates, and the first global route)

   ===================  =====================================  ==============  ============  =========  ========
   Run or trial         Tree                                   Port registers  Over 0.5 ns   Hold bufs  Overflow
   ===================  =====================================  ==============  ============  =========  ========
   third-pass-e         gates and SRAM pins on taps            -               830 (signed)  1,622      0
   fourth-pass-a        + trunk, split leaves, port taps       4.533 to 5.781  54            2,759      400
   fourth-pass-c        + no taps on the trunk, settled rule   4.532 to 5.875  315           2,051      510
   trial of 2d370d4     + direct leaves, late branches only    4.386 to 5.935  292           -          555
   trial of 3d879fe     + three taps a net, clocks on met2     4.391 to 6.107  254           2,709      282
   ===================  =====================================  ==============  ============  =========  ========

No tree of this kind reached detailed routing. The north band's late port registers need an early point that the
register tree does not offer within reach of the band, and the taps and split leaves added 150 to 350 mm of wire and up
to 1,100 hold buffers. Commit 39ffd02 goes back to third-pass-e's tree, keeps the root buffers at their pins with the
trunk repeaters, and keeps the RTL change, the repair margins at global route and the targeted routed-layout repair.
Port-register skew and the clock-pin slew at tt stay open.

Closing run
===========

fourth-pass-g ran ``make signoff NUM_CORES=12`` in a clean clone of commit 39ffd02. It placed with clk WNS +0.002 ns,
built the tree with 1,276 hold buffers (setup -0.10 ns and hold +0.13 ns after repair, flow constraints and placement
estimates), and its first global route stopped too, with less overflow than any run of the pass:

::

    met2            420221        185528           44.15%             0 /  1 /  6
    met3            449533        150824           33.55%             3 /  0 / 61
    met4            284440         74579           26.22%             0 /  2 / 22
    Total          1567948        587165           37.45%             3 /  3 / 89
    [ERROR GRT-0116] Global routing finished with congestion.

Six of the 89 remained in the plane after the last pass, in capacity-0 cells at the history SRAM's north face (x 1,200 to
1,450 um), on its ``dout1`` nets and ``sram_clock_2``. third-pass-e had routed the same floorplan without overflow, so
the margin is small. Commit 7d17c39 lets the route end with overflow, as the second pass did, and since an incremental
route without ``-allow_congestion`` stops on any overflow (GRT-0232), it runs the repair at global route in the
post-route hook with congestion allowed. The clone was brought forward to that commit, which changes only the global
route stage and after, and ``make signoff NUM_CORES=12`` ran again from the tree step's database. It stopped in the
flow's own closing incremental route (the recover-power step), which passes no flag and stopped on the same 89 edges
(GRT-0116), so commit ca084be makes every global route of the stage allow congestion. With that, the repair ran, but
repair_design with the 20% slew and capacitance margins visited about 400 nets a minute (10,000 of 46,000 in 25
minutes, against 46,000 in 6 minutes in third-pass-e without them), and the run was stopped. Commit d526c48 keeps only
the setup margin, and the clone, brought forward to it, ran ``make signoff NUM_CORES=12`` again from the tree step's
database. The repair in the hook was still slow, 1,000 to 1,750 nets a minute: it ran after the flow's closing
incremental route, and the flow's own repair_design, run before that route, had taken 6 minutes for every net in
third-pass-e. Commit 858bce3 goes back to the flow's own repair at global route, whose incremental routes now allow
congestion through the hook, and leaves out the electrical repair after the antenna rounds. Commit d0d5b13 runs the
routed-layout repair only on request (``STIM_ROUTED_REPAIR=1``), since on third-pass-e's layout it left setup 0.12 ns
worse and four antenna nets for two detailed routes. The clone was brought forward to commit 858bce3 and ran
``make signoff NUM_CORES=12`` from the tree step's database once more.

In that run the first global route again ended at 89 of overflow, now allowed. The flow's repair_design took 1,659 s
(1,256 cells resized, 879 buffers in 1,530 nets), against 360 s in third-pass-e, and setup repair found 269 endpoints
within its 0.2 ns margin, from -2.204 ns (``u_row_ingress.row_tready``, then the catch scheduler's ``plan_offset``)
against the global route's parasitics. The tree step had left -0.10 ns against placement estimates, so the global
route's estimates again read about 2 ns worse, as they did in third-pass-d (-1.326 ns). Setup repair ended far short,
where third-pass-e's had reached -0.091 ns:

::

    final |      21 |     493 |      356 |      4 |   123 |    +0.2% |   -1.503 |     -150.7 |     -129.1 |    344 | u_row_ingress.discarded_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 759 endpoints with hold violations.

The worst endpoints lie in the row ingress at the north band, next to the clock pin, and in the catch scheduler. The
difference from third-pass-e in the register tree is the trunk: the root buffer at the pin with three repeaters in
place of the port's own 830 um wire to the tree's start, which moves every register's arrival by the same amount but
changes the tree's reconvergence and the port registers' budgets, and the new RTL's placement. Which of these costs
the 1.4 ns was not found in this pass. Hold repair then worked through the 759 endpoints and stood at -0.474 ns after
760 iterations, when the run was stopped, since its detailed route and sign-off could not have finished in the time
left, and its global-route database was never written.

What is open
============

No layout of this pass's RTL has been routed in detail or signed off. The signed-off figures of the pass are those of
third-pass-f and -g above, on the third pass's RTL. The open items are setup (the cross-die path from the register
file to the drop sequencer, and whatever the new RTL's routed layout shows), slew after the antenna diodes, the history
SRAM's output capacitance, clock-pin slew at tt, port-register skew, global-route overflow, and the recorded figures.
The views and release 1.0 wait for a signed-off or closing layout.
