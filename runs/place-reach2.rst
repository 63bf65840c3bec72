=========================================
place-reach2: first placement at reach 2
=========================================

The first pass through placement used the reach-2 netlist (40,635 cells) and the floorplan of the plan.

Cause
=====

After detailed placement the worst setup slack at ss was -7.49 ns (TNS -9,489 ns). The worst path ran from ``scan_en``
through a chain of 30 ``buf_8`` cells, one after the other, to the scan-enable pins of the flops::

    5.12    5.12 ^ input external delay
    0.27    5.44 ^ input296/X (sky130_fd_sc_hd__buf_8)
    0.41    5.85 ^ load_slew6821/X (sky130_fd_sc_hd__buf_8)
    ...
    0.42   18.88 ^ load_slew6600/X (sky130_fd_sc_hd__buf_8)
   18.88   data arrival time
   -6.82   slack (VIOLATED)

Repair had buffered the 4,900-pin enable net for slew as a daisy chain instead of a tree. Later passes on the same
netlist, with the scan enable buffered as a fan-out tree (its buffers are the ``fanout_scan_en_*`` cells), brought the
slack to -3.62 and then -3.28 ns (TNS -14.6 ns).

Global route
============

The global route of the -3.28 ns placement overflowed on all four signal layers::

    met1            429144        172087           40.10%             2 /  1 / 356
    met2            438423        177792           40.55%             1 /  3 / 736
    met3            470581        139693           29.69%             2 /  1 / 263
    met4            297378         74738           25.13%             1 /  2 / 170
    Total          1635526        564310           34.50%             6 /  7 / 1525

The total use is only 34%, so the overflow is local. The layout picture showed the logic packed into the middle band and
the two channels at a placement density of 0.5, with the north and south bands nearly empty. The overflow cells lie at the
channel mouths between the descriptor bank and the engines.

Fix
===

The reach went to 1 (synth-reach), which removes about 6,700 cells. Two fences were added by the floorplan script: the
row ingress stays in the north band under its pins beside the row buffer's port 0, and the drop sequencer next to the
readback channel below it, because the one-cycle loop of the slot logic between them had been spread over a millimetre.
