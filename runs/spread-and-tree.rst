=================================================
spread-and-tree: placement density and clock tree
=================================================

The reach-1 netlist of commit 1902c49 was placed three ways and taken through a trial clock tree, to find why global
routing overflowed and how the tree should be built. These runs used working-tree copies with four to six threads, not
clean clones, and were stopped once they had given their figure. The settings that came out of them are in commit a72dcf1.

Placement
=========

At a density of 0.5 the placed logic gathered around the middle band and the first channel, and the east and west halves
of the bands stayed empty (``place-reach1/layout.png``). The cells fill about a tenth of the free core, so the density
target, not the area, decided how tightly they packed.

.. table:: Placement variants (global route with clock nets left out, layer adjustments 0.45, 0.35, 0.10, 0.10)

   =======  ========  ======================  ================================  =====================================
   Variant  Density   Channels                Placed clk WNS / TNS (ns, ideal)  Global route
   =======  ========  ======================  ================================  =====================================
   A        0.40      unit fences, no block   -0.244 / -0.54                    7,858 congested cells at iteration 25
   B        0.36      soft blockages          -1.201 / -72.3                    714 congested cells at iteration 20
   C        0.28      soft blockages          -2.430 / -10.7                    finished, overflow 146
   =======  ========  ======================  ================================  =====================================

A and B were stopped in the router's overflow iterations, so their figures are congested cells from its interim reports,
not a final overflow. The worst paths of B and C at placement were not read. Both ran with constraints that still timed
the test controls into pclk registers against the clk tree, which the clock-tree trial below showed to be the worst
paths of A. The final report of C::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            411839        156594           38.02%             1 /  0 / 58
    met2            418723        150654           35.98%             0 /  1 / 78
    met3            449784        117999           26.23%             1 /  0 /  5
    met4            283868         53143           18.72%             0 /  1 /  5
    Total          1564214        478390           30.58%             2 /  2 / 146

Fences and blockages could not be combined. With both, global placement diverged::

    [INFO GPL-0017] Fixed instances area:       363806.419 um^2
    [INFO GPL-0019] Utilization:                    -5.219 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counted the whole blockage area against each fence's own region. The fences of the row ingress and the
sequencer were dropped, and the gaps between the macros of each row became soft blockages.

Clock tree
==========

The stock tree on variant A balanced the SRAMs and clock gates against the registers by three delay buffers at the root,
and its latencies at ss were::

    LAT clk reg slow    n  4802 min  3.756 mean  5.189 max  5.617
    LAT clk sram slow   n    12 min  3.639 mean  4.623 max  5.346
    LAT pclk reg slow   n    93 min  1.066 mean  1.346 max  1.376

The clk port drove a 0.153 pF net at 0.66 ns of slew, and the SRAM clock pins saw up to 0.70 ns against the 0.5 ns limit.
The worst setup paths (-1.24 ns) ran from ``scan_mode`` and ``scan_en`` into pclk registers. Their 40% budget counts from
the mean arrival of clk, about 4 ns later than that of pclk, and neither port changes in a sign-off mode.

The flow now places a ``clkbuf_8`` at each clock pin, builds clusters of ten sinks within 60 um, puts a ``clkbuf_8``
halfway along the wire of every clock sink slower than 0.4 ns at ss, and gives the test controls' paths into pclk one
more period in the flow constraints only. Cluster sizes of 30 and buffer distances of 100 and 200 um were also tried, and
gave slower slews or later arrivals. On variant A's placement, the clock-tree stage then ended at::

    [INFO FLW-0953] Repeaters at 149 clock sinks slower than 0.40 ns.
    [INFO RSZ-0032] Inserted 3468 hold buffers.
    worst slack max -0.60
    worst slack min 0.15
    tns max -38.75

The remaining paths ran from the drop-period compare in the register file into the scheduler's remainder chain and the
interpolator's queue (-0.58 ns). The limited period and row scale are registered since commit 6d8e94c.
