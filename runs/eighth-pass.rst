=========================================================================
eighth-pass: the gates' trees and taps, the north band, the routed repair
=========================================================================

seventh-pass-d, the release 1.0 database, missed setup on one path, slew at ss on 1,242 pins, capacitance on two SRAM
outputs, the clock-pin slew at tt, the port-register window at ss and the own clock-slew check. This pass read each
class from that database and its tree step, tried the fixes in scratch builds of its stages, and ran the flow once more
in a clean clone.

What seventh-pass-d's database shows
====================================

Every figure in this section was read in scratch OpenROAD sessions from seventh-pass-d's final database with the
sign-off's own parasitics (``parasitics/*.spef``), or from its tree-step database (``4_cts.odb``) with placement
estimates, with the functional constraints.

**Clock-pin slew at tt.** Of the 619 register clock pins over 150 ps at tt, 574 lie below the clock gates: the 384 slot
tags of the row ingress and the 176 shadow-descriptor flops, on leaves of 11 to 14 flops that the tree builder made for
each gate of 12 to 32 flops. Each such gate got one buffer and two leaves, whatever the spread of its flops: a slot
tag's 24 flops lie over up to 300 x 180 um and a shadow descriptor's 22 over up to 400 x 260 um, since each register is
one word of a bus whose bits are sliced across the unit. The other 45 pins include flops that the tree builder hangs
on a branch net beside its leaf buffers (``clknet_6_25__leaf_clk_root`` drove eleven leaf buffers over 220 x 130 um and
two pulse-engine flops, 273 ps).

**Port-register window at ss.** The sign-off holds each register on a port path within 0.5 ns of the mean arrival of
all the core clock's registers (5.938 ns at ss). Grouped by register, the tree step's placement estimates agree with
the sign-off's extracted arrivals within 0.1 ns:

.. table:: Port registers' clock arrival at ss against the register mean (seventh-pass-d)

   ===============================  =======  ======================  ======================
   Registers                        Count    Tree step (estimate)    Sign-off (extracted)
   ===============================  =======  ======================  ======================
   Row ingress slot tags            384      +0.38 to +0.65 ns       +0.38 to +0.67 ns
   Row ingress ``buffer_din0``      64       -0.20 to +1.06 ns       -0.27 to +0.74 ns
   Pattern output entries           896      -0.30 to +0.19 ns       -0.36 to +0.04 ns
   Readback stage 2 (``rb_out``)    128      -0.07 to +0.22 ns       -0.05 to +0.27 ns
   ===============================  =======  ======================  ======================

So the window is set in the tree step, and the slot tags are late there already. The tree step's log shows why: the
16 slot-tag gates each had a tap of its own, all 16 joined the same tree net, whose new loads slowed it and every leaf
below it, and the four rounds of the balance (1.00, 1.02, 0.77 and 0.95 ns from the targets) did not settle; the last
left ``clock_gate_tap_42`` 0.56 ns late. Three repeaters for slow clock inputs then went onto that net after the
balance.

**Setup.** The only miss, ``row_tvalid`` to ``u_row_ingress.row_tready_reg`` (-0.392 ns), runs from the pin through
``u_row_ingress._1394_`` to ``_1409_``, which global placement left at (858, 1,028) um in the middle band with two other
row-ingress gates, and back over five repeaters (1.17 ns) through the first channel of the upper macro row. The
register file paths that come next are the row ingress's own loop through the sequencer's row credit logic
(``head_slot`` to ``row_tready_reg``, +0.002 ns at sign-off).

**Slew and capacitance at ss.** With its own extraction, eco.tcl's timing session counted 1,372 pins over the slew or
capacitance limit on 164 driving cells. The two capacitance misses are port 1 outputs of the history SRAM whose nets
routed far beyond their loads: ``dout1[12]`` drives a flop 23 um above its pin, but its route has 114 met2 segments and
two antenna diodes (157.8 fF).

Changes
=======

.. table:: What the pass changed, and why

   ========  ==========================================================================================================
   Commit    Change
   ========  ==========================================================================================================
   0cfbc11   ``rebuild_gate_tree`` (``flow/clock_tree.tcl``): the tree below each gate of 12 to 32 flops is built again
             as leaves of at most 8 flops within 260 um (width plus height), each a clkbuf_8 at its flops' centre; the
             gate drives up to four leaves directly, one level less than the tree builder's tree, and more through one
             clkbuf_8. ``adopt_branch_sinks``: a flop on a branch net moves to the leaf of the nearest buffer on that
             net. Gates of the same depth that stand together share a tap, at most eight within 200 um; the choice of
             a tap's net counts the change of its wire's delay with distance (0.4 ns a millimetre) besides the cost of
             distance; the gates' trees are built before their taps are set
   93405cf   ``stim_north_band_strays`` (``flow/bands.tcl``, ``STIM_NORTH_BAND``, on): the row ingress's cells that
             global placement leaves below the north band move into its lowest rows at the same x. eco.tcl: the sizing
             repeats in up to six rounds until no driver can grow, the nets of drivers already at drive 8 get a buf_8 before
             their far loads, SRAM outputs over their capacitance limit are routed again, and antenna repair runs up
             to three rounds. ``STIM_LEAF_SPLIT=2`` and ``STIM_ROUTED_REPAIR=1`` become the defaults
   ========  ==========================================================================================================

Trials before the run
=====================

Each trial is a stage run in a scratch build that holds a copy of seventh-pass-d's databases, with the figures read
from its database by the scratch sessions above (ss with placement estimates for arrivals and setup, tt for the clock
pins' slew). The port-register figures count 1,767 registers on port paths, found through the combinational cells from
and to the data ports, against the mean of the core clock's registers; the sign-off counts 1,774.

.. table:: Tree steps (``do-4_1_cts``)

   ===========================================  ===========  =====================  =====================  ==========
   Tree step                                    Placement    Clock pins over 150    Port registers over    Setup, hold
                                                             ps at tt (worst)       0.5 ns (worst)         after step
   ===========================================  ===========  =====================  =====================  ==========
   seventh-pass-d                               seventh      607 (275 ps)           366 (+1.067 ns)        -0.69, +0.15
   gate trees rebuilt first, shared taps        seventh      47 (275 ps)            407 (+1.179 ns)        -0.65, +0.15
   and wire delay counted, reach 1,000 um,      seventh      18 (273 ps)            344 (+0.876 ns)        -0.84, +0.15
   0.1 ns/mm, ``STIM_LEAF_SPLIT=2``
   the same, flops off the branch nets          north band   1 (151 ps)             398 (+0.990 ns)        -0.01, +0.13
   reach 700 um, 0.5 ns/mm (commit 0cfbc11)     north band   1 (151 ps)             316 (+0.945 ns)        -0.04, +0.14
   and settled taps kept, two final rounds      north band   1 (151 ps)             268 (+0.761 ns)        -0.01, +0.15
   ===========================================  ===========  =====================  =====================  ==========

"seventh" is seventh-pass-d's placement, "north band" that of commit 93405cf's placement stages, run on seventh-pass-d's
floorplan at four threads. In every trial the slot tags are most of the registers outside the window: in the last one
252 of the 268, at +0.51 to +0.76 ns. Read from that trial's tree, the nets within 300 um of the slot-tag gates arrive
at 5.76 to 5.80 ns at ss (the register mean is 6.00 ns), the nearest level-5 net at 5.22 ns lies 376 um away in the
channel, and the nearest level-3 net at 4.74 ns 621 um away below the upper macro row. A gate, its leaves and a tap
take about 1.2 ns with a short tap wire and 1.7 to 2.0 ns with a wire of 600 um to the gates, so neither kind of net
lands the slot tags within 0.5 ns of the mean. A further trial gave each gate group's tap a relay, a clkbuf_8 at the
gates' centre, so that the long wire had one load: the rounds settled the slot-tag groups within 0.1 ns of their
targets but one, whose later moves on the shared level-3 net then left a settled tap 0.78 ns late, and the step
stopped in the final rounds on a fault of the trial's script. None of the last two is in the flow.

Placement (``do-3_3_place_gp`` to ``do-3_place``, the north-band move of commit 93405cf): 59 row-ingress cells moved,
among them ``_1395_``, ``_1407_`` and ``_1409_``, which now stand at y 1,471 um beside ``_1410_``. With placement
estimates at ss, the path from ``row_tvalid`` to ``row_tready_reg`` went from +0.037 to +0.553 ns, and the ingress's
loop through the sequencer (``head_slot`` to ``row_tready_reg``) from +0.022 to +0.084 ns.

Routed-layout repair (``do-5_3_fillcell`` with ``STIM_ROUTED_REPAIR=1`` on a copy of seventh-pass-d's routed database),
counted with each run's own extraction at ss in the func mode:

.. table:: Routed-layout repair on seventh-pass-d

   =========================================  ============================  ===================  ==============
   eco.tcl                                    Cells changed                 Slew and cap misses  Setup at ss
   =========================================  ============================  ===================  ==============
   none (seventh-pass-d's routed database)    -                             1,372 pins           -0.23 ns
   one sizing round (commit 5186e1d)          117 sized, 3 hold buffers     596 pins             -0.27 ns
   sizing rounds, SRAM outputs routed again   149 sized in 4 rounds         550 pins             -0.25 ns
   and split nets (commit 93405cf)            149 sized, 35 splits, 3 hold  518 pins             -0.16 ns
   =========================================  ============================  ===================  ==============

Each round's second detailed route converged to no markers. After the last trial one antenna pin was left after its
single round of diodes, which commit 93405cf answers with up to three rounds. Most of the 518 pins left are nets that
the incremental route itself lengthened, on drivers that the first round had not listed (``u_register_file._2679_``
at 0.85 ns after the first round, the net into a cell that round sized up), and antenna diodes on long nets.

Run
===

eighth-pass-a is a clean clone of commit 93405cf, run with ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``, then
``make views NUM_CORES=7``; it took about two hours to the final database (placement 15 minutes, the tree step 11, the
global-route stage 28, detailed routing 29 and the routed-layout repair 20). A second sign-off of the same database ran
at commit a5b06ff, whose pending rows are this run's.

* **Placement.** 59 cells of the row ingress moved into the north band.
* **Tree step.** 39 flops on branch nets moved to their nearest leaves; the trees of 24 gates were rebuilt with 109
  leaves (9 of them behind a driver), and the small gates' flops split into 77 leaves; the 51 gates joined the tree
  through 16 taps, the worst 0.451 ns late after the last round (0.56 ns in seventh-pass-d); 8 leaves of port
  registers got taps of their own; 81 repeaters went to 139 slow clock inputs. The step closed at -0.15 ns of setup
  (TNS -0.78 ns) and +0.14 ns of hold with placement estimates (seventh-pass-d: -0.69 and +0.15 ns).
* **Global route.** No overflow. repair_design found 1,220 slew misses, resized 1,090 cells and put 165 buffers on
  1,073 nets; setup repair started from 202 endpoints and ended at -0.187 ns, worst the enable of the register file's
  ``gen_config[5]`` byte gate; hold repair needed 33 buffers; antenna repair inserted diodes in six rounds and left 2
  nets. The stage closed at -0.31 ns of setup and +0.11 ns of hold over the three corners (seventh-pass-d: -0.69 and
  +0.12 ns).
* **Detailed route.** 23,877, 10,485, 9,392, 759 and 34 markers after iterations 0 to 4, none at the end, and none
  after the round that followed its antenna repair.
* **Routed-layout repair.** Sizing in six rounds (141, 34, 22, 14, 5 and 4 drivers of 216, 111, 100, 92, 85 and 84)
  sized 220 cells and left 80 drivers of misses at their size; 50 of their nets were split with a buf_8; no SRAM output
  was over its limit; 768 nets were routed again. Its detailed route converged, antenna repair then needed two rounds
  (104 and 5 nets) and left none. With its own extraction the repair read -0.33 ns of setup before it and -0.04 ns after
  it in the func mode at ss.

.. table:: eighth-pass-a against seventh-pass-d (release 1.0 before this pass)

   ===============================  =========================================  =========================================
   Figure                           seventh-pass-d                             eighth-pass-a
   ===============================  =========================================  =========================================
   Setup at ss                      -0.392 ns, 1 endpoint                      -0.037 ns, 2 endpoints (-0.038 ns in all)
   Setup at tt, ff; shift at ss     +2.727, +3.954; +1.595 ns                  +3.090, +4.219; +1.706 ns
   Hold at ss, tt, ff               +0.304, +0.120, +0.056 ns                  +0.342, +0.152, +0.073 ns
   Slew over 0.5 ns (ss, tt, ff)    1,242, 0, 0 pins                           467, 17, 0 pins
   Capacitance                      2 pins at every corner                     none
   Clock-pin slew at tt             280.2 ps, 592 pins                         253.3 ps, 7 pins
   Port-register window at ss       0.737 ns, 385 registers                    0.631 ns, 12 registers
   Own clock-slew check at ss       0.578 ns, 2 pins                           0.527 ns, 8 pins
   clk latency at ss (mean)         5.938 ns                                   6.003 ns
   Hold buffers                     2,387 (2.44%)                              2,200 (2.22%)
   Final utilization                51.80%                                     51.91%
   Wire length                      3,415,454 um                               3,459,404 um
   Power in the workload run (tt)   89.9 mW                                    89.5 mW
   ===============================  =========================================  =========================================

Its first sign-off, with ``--record``, ended with ``SIGNOFF FAIL stim (not signed off): 26 passed; failed:
electrical; open: slack, clocks``: the capacitance check passed at every corner, so the pending capacitance row had
nothing left under it (``remove the row``). Routing, DRC, LVS, antennas, placement, macros, grid, IR drop, crossings,
equivalence, gate-level runs, constraints, exceptions, power, goals, coverage and mutants passed, and so did hold at
every corner and mode. Own checks: cells (0 outside the approved list), hold share (2,200 hold buffers, 2.22%),
utilization (51.91%), scan shift and reset passed; the clock-slew check failed on 8 pins at ss. ``make views``: see
runs/release-1.0.rst.

The layout picture (``make images-final``) and the congestion map of the placement's global route (``make
congestion``: no overflow, 28.69% of the routing resources) are in runs/eighth-pass/.

What is left:

* **Setup.** Two endpoints: the catch scheduler's ``remainder[14]``, from ``u_register_file.drop_period[8]_reg``, by
  0.037 ns, and the interpolator's ``product_low[8]`` by 0.002 ns; the row ingress's paths meet timing. The routed-layout
  repair sizes for slew and capacitance and repairs hold only.
* **Slew.** 467 pins at ss and 17 at tt. The worst, ``u_encoder_interpolator._3920_/B`` (1.281 ns at ss, 0.677 ns at
  tt), is on a net driven by a ``nand2_1`` that the repair left at its size while it sized the net's load
  ``_3920_`` from ``xor2_1`` to ``xor2_4``: the sizing takes each driver straight to its strongest approved size (drive
  8 at most), whose larger inputs load the net before it, and its rounds ended at their limit of six with four drivers still growing.
* **Clock-pin slew at tt.** 7 pins, all on one leaf of the register tree, ``clknet_leaf_258_clk_root``: six
  ``u_register_file.waveform_capture`` flops at (2,252 to 2,315, 1,471) um and ``u_descriptor_bank.waveform_csb1_reg``
  650 um away beside the waveform SRAM (253 ps, the worst; 223 ps for the others), read with the sign-off's tt
  parasitics in a scratch session. Such a lone flop hangs on a branch net, and ``adopt_branch_sinks`` moves it to the
  leaf of the nearest buffer on that net however far that is. None of the 7 lies below a gate.
* **Port window at ss.** 12 registers, all ``u_row_ingress.buffer_din0`` at the west end of the north band (worst
  ``buffer_din0[6]`` at +0.631 ns), at the far end of the north band's tree; the slot tags are inside the window.
* **Own clock-slew check.** 8 pins at ss, worst ``clkbuf_5_29_0_clk_root/A`` at 0.527 ns, on the level-3 net
  ``clknet_3_7_0_clk_root``, which drives four level-5 buffers, the gate tap ``clock_gate_tap_15`` and two antenna
  diodes.

Trials after the run
====================

Two trials of the routed-layout repair on a copy of eighth-pass-a's routed database (``do-5_3_fillcell`` at six and
eight threads). Each driver was sized by the next stronger size instead of the strongest, in up to twelve rounds: the
rounds converged after five (141, 10, 3, 1 and 0 drivers, 155 in all, 76 left at their size), 46 nets were split. With
setup repair by sizing and pin swaps added before the hold repair, its own extraction then read 545 pins over the slew
or capacitance limit (597 after eighth-pass-a's repair, 1,540 before it) but -2.49 ns of setup at ss in the func mode
(TNS -23.3 ns): ``u_encoder_interpolator._3920_``, an ``xor2_1``, drove its sized load ``_3921_`` at 2.28 ns of slew.
Without the setup repair the repair's own timing still read -2.48 ns with the flow's constraints, its worst slew 2.32
ns at ``_3921_/B`` on the same net. Neither is in the flow; the cause, a load grown by steps while its driver kept its
size, was not read further.

What the pass shows
===================

* The clock-pin slew at tt came from the gates' trees, which the tree builder shapes by flop count rather than by the
  flops' spread; built again as small leaves they meet the limit (7 pins left, none below a gate, all on one leaf
  that the move of a lone flop stretched).
* The port window and the setup miss came from the north band. Kept in the north band, the row ingress's ready path
  meets timing; with their gates' trees one level shallower and shared taps, the slot tags came within the window at
  sign-off, although the trial tree steps with placement estimates still put most of them outside it. What stays
  outside it is the far west end of the north band's register tree.
* The routed-layout repair took the slew misses from 1,242 pins to 467 and the SRAM outputs off the capacitance list;
  sizing each driver straight to its strongest size leaves misses on the nets before the sized cells.

Next steps
==========

1. Sizing in the routed-layout repair that sizes a net's driver before its loads, so that no load outgrows its driver
   (both trials above failed on that), and setup repair of the two endpoints left (the catch scheduler's remainder,
   the interpolator's product) in the same stage.
2. The west end of the north band's register tree, whose leaves come 0.5 to 0.6 ns after the mean: taps for those
   leaves after the repeaters, as the last trial tree step did (268 registers outside the window there against 316).
3. The level-3 net ``clknet_3_7_0_clk_root``, loaded by a gate tap (0.527 ns at ss): a repeater limit below 0.45 ns on
   tree nets that carry taps.
4. A flop on a branch net far from every buffer of that net gets a leaf of its own instead of joining a distant one.
