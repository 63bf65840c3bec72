=================================
Ljutomer-STIM integration notes
=================================

1 Block
=======

``stim`` is one hardened block on sky130hd. The head driver chip places two copies, one per staggered nozzle row, each with
its heater driver array abutting the south edge. The block is delivered as GDS, a LEF abstract, Liberty views for the slow
and fast corners, the gate netlist, SPEF and the SDC of each mode (``make views``). Until the block signs off, the views
come from the best routed database, and the README says which checks are open.

2 Pins
======

Pins sit on the edges that the data flow gives them. The table gives the edge of each group.

.. table:: Pin edges

   ==============================================  ======  ==================================================
   Ports                                           Edge    Placement
   ==============================================  ======  ==================================================
   ``row_*``, ``apb_*``, ``clk``, ``pclk``,         North   Over the north band
   ``rst_n``, ``presetn``
   ``rb_out[127:0]``                               North   In the readback channel, bit k above ``rb_in[k]``
   ``rb_in[127:0]``                                South   In the readback channel
   ``pat_*``                                       South   West to east in lane order, under the engines
   ``web_*``, ``scan_*``                           West    At the height of the middle band
   ==============================================  ======  ==================================================

Signals use met1 to met4 only. Pin shapes are on met2 (north and south edges) and met3 (west edge).

3 Clocks and resets
===================

``clk`` is 78 MHz and ``pclk`` 25 MHz, asynchronous to each other. Both resets are low active, assert asynchronously and
must stay low for at least four ``pclk`` periods (160 ns). Either may be applied alone. The encoder and splice inputs are
asynchronous and pass synchronizers inside the block. In shift mode both clocks run at 20 MHz with ``scan_en`` and
``scan_mode`` high, and the eight chains run from ``scan_in[k]`` to ``scan_out[k]``.

Port budgets count from the mean clock arrival at the block's registers. The chip must give each input the budget in the
table of ports in the interface description, from the same reference.

4 Power
=======

The block has no power ring of its own. The chip grid's met5 straps continue over the block and are its supply pins, so
the chip must run its met5 straps over the block at the same pitch and offset. The block joins them to its met4 straps by
via4, and its met4 straps to the met1 rails. The SRAM supply rings are reached only by via4 from the met5 straps, since the
macros wall in their met3 and met4 rings.

.. table:: Met5 supply straps

   ==================  ==========================================
   Item                Value
   ==================  ==========================================
   Direction           Horizontal, across the whole block
   Width               3.2 um
   Pitch per net       54.4 um (20 cell rows)
   VSS straps          y = 19.04 + 54.4 n um from the die's lower edge
   VDD straps          y = 46.24 + 54.4 n um, 27.2 um above each VSS
   Nets                VDD (VPWR, vccd1) and VSS (VGND, vssd1)
   ==================  ==========================================

Static drop inside the block is judged from the met5 pins, at most 3% of the supply per rail with 5 mW for each SRAM. The
chip's own drop to the met5 straps comes on top, so the chip budget must leave room for it.
