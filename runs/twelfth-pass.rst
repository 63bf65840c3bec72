=====================================================================
twelfth-pass: the head tag register and units gathered by band
=====================================================================

The worst paths of eleventh-pass-d, -e and -f start at the row ingress's head pointer, pass the 16-way select of the
slot tags and the drop sequencer's claim compare, and end at ``u_row_ingress.row_tready_reg`` and
``u_row_ingress.discarded_reg``. Commit 4237f5a takes the head tag from a register loaded each cycle with the tag of
the slot that heads the ring in the next cycle, so that the claim and discard only pick one of two prepared tags. The
tag is the one the select gave in every cycle in which ``head_valid`` is set: a slot's tag is written at its row's
first beat, at least 31 cycles before the row is committed, and never while the slot holds a row. On 4237f5a the bench
passes 16 of 16 runs, coverage is 100% of lines and 99.7% of branches and the mutants 29 of 30 with every control
mutant killed, the survivor being the equivalent one of ``rtl/conflict_resolver.sv`` line 230 (``signoff run
--only lock,design,bench`` and ``--only coverage,mutants``); ``make test`` passes. A proof of the new row ingress
against its revision of 8a3a95e (a miter with both copies leaving reset together, ``scan_en`` low and a claim only of
a valid head, by abc pdr) was tried twice in a scratch folder and ran out of its 30 minutes both times, undecided; it
is not in the tree, and the equality rests on the bench, coverage and mutants.

Every run below started from an empty build in a clone of its commit, except twelfth-pass-c, whose build was
twelfth-pass-b's copied through the placement of the pins. Slack at placement and after the tree is the flow
constraints' at ss by the placement estimate.

twelfth-pass-a
==============

A clean clone of 8a3a95e (the RTL before 4237f5a), ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, to see
where the flow of 8a3a95e ends on the placement that eleventh-pass-d and -f had.

======================  ==========================================================================================
stage                   result
======================  ==========================================================================================
placement               +0.018 ns (clk), +3.685 ns (pclk), as eleventh-pass-d and -f
clock tree              -0.14 ns, TNS -0.25 ns; hold +0.14 ns; the hook 12 minutes
global route            -0.31 ns, hold +0.09 ns; 23 overflowed edges (14 on met3) left for detailed routing
detailed route          0 violations; 39 minutes at 8 threads
repair, rounds 1 and 2  flow constraints -0.69 ns, TNS -1.40 ns before; 103 drivers sized up, 83 nets split;
                        -0.68 ns, TNS -1.39 ns at the end of the second round
repair, rounds 3 to 5   -0.97 ns, TNS -2.36 ns after the fourth round; fifth round: 19 of 1,779 port registers
                        beyond 80% of the clock window moved to nearer leaves, 649 nets routed again; func at ss
                        -0.99 ns, TNS -1.50 ns by the round's own extraction
fill, final report      finished; the sign-off was running when this record was written
======================  ==========================================================================================

Up to global route its figures equal eleventh-pass-g's, which had the same placement and flow. The first round's
detailed route stopped on the same pin as eleventh-pass-g's, ``u_register_file.gap_rows[6]_reg/RESET_B``; the
route of 8a3a95e logged FLW-0935, destroyed the wire of ``fanout_core_rst_n_1_15_x`` and finished. Its repair rounds
left setup 0.99 ns short by their own extraction, against 0.78 ns in eleventh-pass-d's fourth round, so this
placement of the RTL before 4237f5a is not expected to sign off; its sign-off verdict is not in this record.

twelfth-pass-b
==============

A clean clone of 4237f5a, ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record``, stopped in its clock tree step.
Global placement of the changed netlist came out otherwise: 1,026 of the interpolator's cells and 838 of the catch
scheduler's 846 stood in the middle band and 2,693 of the interpolator's in the north band, where twelfth-pass-a had
both units whole in the north band. The waypoint buffers took 597 nets round the macros (182.5 mm of detour, against
356 nets and 117.5 mm in twelfth-pass-a), and setup at placement was -2.009 ns, TNS -26.36 ns: the interpolator's
path from ``entry_wait[4]_reg`` to ``entry_wait[7]_reg`` crossed the upper macro row three times (``macro_way_801``
and ``802``, ``811``, ``737`` and ``738``). No later stage would have mended that, so the run was stopped, and commit
27fa285 gathers both units into whichever of the two bands holds more of their cells (``STIM_BANDS=2``).

twelfth-pass-c
==============

Twelfth-pass-b's build through the placement of the pins, copied into a clone of 27fa285, ``make signoff
NUM_CORES=7``. The gather moved 1,864 cells (interpolator 1,026, catch scheduler 838) into the north band. Setup at
placement was -1.551 ns, TNS -5.16 ns, now in pulse engine 4: global placement had left 898 of its 2,135 cells in the
south band, and its carry-save tree's path from ``gen_tree[0].rows[4]_reg`` to ``position_held[7]_reg`` crossed the
lower macro row twice (``macro_way_137`` and ``138``, ``macro_way_208``) with 17 repeaters. The run then stopped at
the placement checks, which found each of the 8 scan chains in the netlist different from the chain file; the build
had been copied from another clone's folder, and the cause was not looked into. Commit b3a363f gathers each engine's
stages before its raster (every cell outside the fan-out of its ``position_held`` registers, about 1,900 of about
2,130) into whichever of the middle and south bands holds more of them.

twelfth-pass-d
==============

A clean clone of b3a363f, ``make signoff NUM_CORES=7``. Its global placement differed from twelfth-pass-b's. The
gather moved 1,068 cells of the interpolator and catch scheduler into the north band, and lanes 0 and 4 into the
south band (588 and 935 cells), the other lanes' few south cells into the middle band. Setup at placement was
-2.478 ns, TNS -4.77 ns: lane 4's operand registers (``gen_tree[0].rows[66]`` to ``[68]``) now stood in the south
band, two macro rows from ``u_register_file.xt_last[10]_reg`` that feeds them. The clock tree step then stopped in the
flow's own hook (``post_cts.tcl``: "can't use empty string as operand of '-'") after the first round of branch
balancing. Commit 81e73a3 moves every engine's stages before the raster into the middle band, as the specification's
floorplan has them. The hook's stop came from the same placement: a branch of the register tree whose sinks had no
clock arrival (see twelfth-pass-e); commit 6f5480d leaves such a branch as it is, with warning FLW-0938, instead of
stopping.

twelfth-pass-e
==============

A clean clone of 81e73a3, brought to 6f5480d before its clock tree step (the commits between change only
``flow/clock_tree.tcl``), ``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record``. Its synthesis and global placement equal
twelfth-pass-d's. The interpolator and catch scheduler were gathered as there (1,068 cells into the north band), and
every engine's stages before its raster went into the middle band (1,328 cells of lane 0, 968 of lane 4, 27 to 130 of
each other lane).

======================  ==========================================================================================
stage                   result
======================  ==========================================================================================
placement               -0.140 ns, TNS -0.140 ns (clk), one endpoint: ``u_register_file.xt_last[12]_reg`` to lane
                        4's ``gen_tree[0].rows[67]_reg`` across the upper macro row; +4.083 ns (pclk)
clock tree              -0.23 ns, TNS -0.45 ns; hold +0.14 ns; worst gate branch +0.428 ns from its target
                        (twelfth-pass-a: +0.408 ns)
PENDING-E
======================  ==========================================================================================

In the clock tree step, ``clock_gate_tap_11``, the tap of the gate ``u_register_file.gen_table_addr[0].u_gate``, had
no clock arrival at its sinks in any balancing round (FLW-0938); twelfth-pass-d had stopped on such a branch,
which its log does not name.
The gate's output net reaches its loads only through ``macro_way_971``, a waypoint buffer that the flow put on it
after global placement because a macro blocked the net; the branch's sinks are read from the gate's own output net,
so they held no register, and the balancing left the branch as it was. How far that branch's registers then stand
from the tree's target was not measured. Moving such a gate beside its registers before the waypoint buffers are laid
would mend it; the flow has no such step yet.
