==========================================
place-reach1: trial netlist through placement
==========================================

The reach-1 netlist (33,914 standard cells) was taken through floorplan, grid, scan stitching, placement and setup
repair, in a clean clone of commit 17873f7 with six threads.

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
   clk setup WNS / TNS (ss)    -1.359 ns / -46.7 ns
   pclk setup WNS (ss)         +1.337 ns
   Hold (ff, ideal clocks)     +0.07 ns
   ==========================  =========================================

The worst endpoints were::

    u_row_ingress.row_tready_reg/D                       -1.36 (VIOLATED)
    u_catch_scheduler.out_of_band_reg/D                  -1.15 (VIOLATED)
    u_encoder_interpolator.entry_wait[1]_reg/D           -0.80 (VIOLATED)
    u_encoder_interpolator.entry_valid[0]_reg/D          -0.78 (VIOLATED)

Cause and fix
=============

The worst path starts at ``row_tvalid``, whose budget leaves 6.4 ns, and crosses six wire buffers from the north pins
into the middle band before the slot count decides ``row_tready``. The placer had pulled the row ingress towards the
sequencer. The floorplan script now fences the row ingress in the north band under its pins (commit after 17873f7).
``row_tready`` can also be taken off the input path in the RTL by forming it for both outcomes of the incoming beat and
selecting with ``row_tvalid`` last; that change is not made yet.

The layout picture (``place-reach1/layout.png``) shows the logic packed at a density of 0.5 around the middle band and
the first channel, with the east halves of the bands nearly empty. The longest wires run from that cluster to pins at
the east end of the edges, which the next placement must address by spreading the engines under their pattern pins.

A run of the same RTL without either fence (working tree, six threads) had reached -0.039 ns at this stage, so the
spread between placements of one netlist is about 1.3 ns. The target of -0.64 ns (5% of the period) is not met by this
recorded run.

Not checked
===========

Clock tree, hold with real clocks, routing and every post-route check. The congestion map of this placement is in
``congestion.rpt`` beside this file once the global route has been run.
