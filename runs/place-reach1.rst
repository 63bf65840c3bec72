==========================================
place-reach1: trial netlist through placement
==========================================

The reach-1 netlist (33,914 standard cells) was taken through floorplan, grid, scan stitching, placement and setup
repair, each time in a clean clone with six threads: first at commit 17873f7, then at commit 661043c with the row
ingress fenced. The second is the recorded result.

Results
=======

The report of the placed database, with ideal clocks, scan flops and clock gates in, 5% derates and the SDC's
uncertainty::

    === summary 3_3_place_gp.odb
    setup slow clk   wns  -13.212 tns  -2349.394
    setup slow pclk  wns    0.106 tns      0.000
    === summary 3_place.odb
    setup slow clk   wns   -1.359 tns    -46.695
    setup slow pclk  wns    1.337 tns      0.000
    worst slack min 0.07

.. table:: Placed trial netlist

   ==========================  =========================================
   Figure                      Value
   ==========================  =========================================
   Die                         2,501.0 x 1,670.1 um (1.50:1)
   Utilization                 46% at floorplan, 50% after repair
   Scan chains                 8, of 611 to 612 flops
   Floorplan checks            1,581 passed, 0 failed
   clk setup WNS / TNS (ss)    -1.359 / -46.7 ns (17873f7), -0.131 / -1.72 ns (661043c)
   pclk setup WNS (ss)         +1.337 ns (17873f7), +0.792 ns (661043c)
   Hold (ff, ideal clocks)     +0.07 ns (both)
   ==========================  =========================================

The worst endpoints at 17873f7 were::

    u_row_ingress.row_tready_reg/D                       -1.36 (VIOLATED)
    u_catch_scheduler.out_of_band_reg/D                  -1.15 (VIOLATED)
    u_encoder_interpolator.entry_wait[1]_reg/D           -0.80 (VIOLATED)
    u_encoder_interpolator.entry_valid[0]_reg/D          -0.78 (VIOLATED)

Cause and fix
=============

The worst path starts at ``row_tvalid``, whose budget leaves 6.4 ns, and crosses six wire buffers from the north pins
into the middle band before the slot count decides ``row_tready``. The placer had pulled the row ingress towards the
sequencer. The floorplan script now fences the row ingress in the north band under its pins (commit 661043c), which
gave::

    === summary 3_place.odb
    setup slow clk   wns   -0.131 tns     -1.723
    setup slow pclk  wns    0.792 tns      0.000
    worst slack min 0.07

The remaining misses are configuration registers of the register file that cross the die to the interpolator's queue
and the scheduler's band check (-0.13 ns, 20 endpoints), and the one-cycle loop from the ingress head slot through the
sequencer back to ``row_tready`` (-0.10 ns). Both are within the -0.64 ns target.
``row_tready`` can also be taken off the input path in the RTL by forming it for both outcomes of the incoming beat and
selecting with ``row_tvalid`` last; that change is not made yet.

The layout picture (``place-reach1/layout.png``) shows the logic packed at a density of 0.5 around the middle band and
the first channel, with the east halves of the bands nearly empty. The longest wires run from that cluster to pins at
the east end of the edges, which the next placement must address by spreading the engines under their pattern pins.

A run of the same RTL without either fence (working tree, six threads) had reached -0.039 ns at this stage, so the
spread between placements of one netlist is about 1.3 ns. The target of -0.64 ns (5% of the period) is met at 661043c.

Global route
============

The global route of the 17873f7 placement (``make congestion``, 14 minutes) overflowed::

    met1            411802        157367           38.21%             2 /  1 / 514
    met2            418723        163808           39.12%             0 /  2 / 993
    met3            449784        126044           28.02%             3 /  1 / 218
    met4            283868         68590           24.16%             1 /  2 / 187

The congestion map is ``place-reach1/congestion.png``. That is 1,912 in total at 28 to 39% use, so the overflow is local, at the macro edges beside the readback channel and in
the middle band, while the second channel is nearly empty. The fenced placement of 661043c gave 3,074 in a run of the
same commit in the working tree. Soft blockages at the channel mouths and spreading the engines under their pins are the
next fixes. Detailed routing is not started with this overflow.

Not checked
===========

Clock tree, hold with real clocks, routing and every post-route check.
