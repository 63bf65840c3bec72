====================================
synth-reach: cell count against reach
====================================

The first synthesis of the whole RTL was run with ``CROSSTALK_REACH`` at 1, 2 and 3, each by ``make synth`` on a copy of
the tree that differed only in ``rtl/stim_pkg.sv`` (commit c671f87 for the RTL). Counts are standard cells after mapping
to the approved list at ss, from the flow's own cell report.

.. table:: Cells against reach

   ======  ======  ===========  ==========  ================  ==================
   Reach   Taps    Std cells    One engine  Descriptor bank   Area (um2)
   ======  ======  ===========  ==========  ================  ==================
   1       6       33,914       2,071       3,583             288,103
   2       10      40,635       2,891       3,744             342,938
   3       14      46,630       3,604       4,038             384,070
   ======  ======  ===========  ==========  ================  ==================

The report line of the chosen reach::

    total                                          33920     288102.6
    PASS every cell is approved

The eight engines are the part that grows with the reach, about 820 cells an engine for each step. Reach 1 is nearest
the planned 34,000 cells. A logic-only timing pass of the datapath at ss gave the carry-save stage +2.2 ns at reach 1,
-1.0 to +0.2 ns at reach 2 and -0.7 to -2.7 ns at reach 3, so reach 1 was set in ``stim_pkg`` and the vectors were
regenerated for it. The largest unit after the engines is the beat queue (4,697 cells), which holds eight 129-bit beats.
