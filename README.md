# Ljutomer-STIM

Ljutomer-STIM is the drop-stimulation and catch scheduler for one staggered row of a 2,048-nozzle continuous-inkjet
printhead. Every drop period it turns a row bitmap, each nozzle's drop history, per-nozzle trims and neighbour crosstalk
into 256 pattern beats of eight nozzles by 16 heater slots, and it fires catch drops wherever no row prints. It is one
hardened block, `stim`, on sky130hd at 78 MHz, built from the approved cell subset with six SRAM macros.

![Routed block](runs/tenth-pass/layout.png)

**The current RTL is not signed off.** The only signed-off layout is tenth-pass-f (commit 45a088d), the build of
release 1.1 and of every figure under Targets. Its RTL comes before commits 480bfb1 and 07f9a84 and keeps both faults
that they mend (design review rows A1 and A2): after a sharp speed-up a row is discarded while its position still
waits in the due queue, and a `TABLE_DATA` write refused with `apb_pslverr` because `rst_n` fell is carried out all
the same. Release 1.1 and the integration notes' figures are of that block.

No layout of the mended RTL has passed sign-off. The last finished layout run, eleventh-pass-e (flow of 16522c1 on
eleventh-pass-d's build, RTL of 7beb790; runs/eleventh-pass.rst), gave **SIGNOFF FAIL** on setup in func at ss
(-0.361 ns, TNS -1.284 ns, from `row_tvalid` to `u_row_ingress.row_tready_reg`) and on 5 pins over the 0.5 ns slew
limit at ss and 3 at tt; routing, LVS and parasitics passed there.

No layout run of the current RTL, commit 4237f5a (the head tag register), has finished; runs/twelfth-pass.rst records
each run with its figures so far. twelfth-pass-e, a clean clone with the flow of
6f5480d, which gathers the interpolator and catch scheduler into one band and moves each pulse engine's stages before
its raster into the middle band after global placement, read -0.140 ns at placement and -0.23 ns (TNS -0.45 ns) after
the clock tree. Three earlier placements of the same RTL had split a unit across a macro row (-1.55 to -2.48 ns at
placement). twelfth-pass-a, the RTL and flow of 8a3a95e on the placement that eleventh-pass-d also had, ended its five repair
rounds 0.99 ns short in func at ss by their own extraction; its sign-off had not finished.

tenth-pass-f, a clean clone of commit 45a088d with an empty build and every stage at that commit, gave **SIGNOFF
PASS** (30 checks passed; not applicable: frozen, rebuilt, levels, faults) with every own check passing, and `signoff
run --release` on the same build passed as well (runs/tenth-pass.rst).

The routed-layout repair runs as stages of their own in `make route`, each in its own OpenROAD session with its own
database: the first and second rounds (`flow/eco.tcl`), the third round (`flow/eco_third.tcl`: SRAM output loads to
their pins, a twin for a slow clock buffer, `repair_design` against the extracted wires with only the sizes that fit),
the fourth round (`flow/eco_fourth.tcl`: an input port's buffer load to its pin, a repeater halfway for strong
drivers' far loads, a small buffer at each weaker driver's output, and stray antenna diodes moved back beside their
gates), the fifth round (`flow/eco_fifth.tcl`: port registers outside 80% of the clock window to a nearer-mean leaf,
short series buffers off paths near a miss, setup by sizing, and every port's net routed again) and the fillers
(`flow/fill.tcl`). The fifth round (commit 16522c1, changed in 1474cc2) is not
yet part of any signed-off layout.

Release 1.1 (runs/release-1.1.rst) is the hand-off set of tenth-pass-f, commit 45a088d: `make views` on its build,
whose view check passed 60 of 60 items. It has both faults that the later RTL mends, and the integration notes' figures
are still tenth-pass-f's. It takes the place of release 1.0 (runs/release-1.0.rst), eighth-pass-a's set
at commit 93405cf, which was not signed off.

## Targets

Each figure names the run that produced it, recorded in [runs/](runs/). tenth-pass-f is the build described above
(commit 45a088d, the RTL before the mends) and the build of release 1.1; eighth-pass-a (commit 93405cf) is the build of
release 1.0. The bench, coverage and mutant figures of the current RTL are given under Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss_100C_1v60 | setup WNS +0.117 ns in func at ss; +3.045 ns at tt, +4.160 ns at ff; +1.535 ns in shift at ss [eighth-pass-a -0.037 ns on 2] | tenth-pass-f |
| Hold | met at every corner and mode | +0.369 ns at ss, +0.133 ns at tt, +0.065 ns at ff [+0.073 ns at ff] | tenth-pass-f |
| Drop start to first beat | at most 9 cycles | 8 cycles | tenth-pass-f (bench) |
| First to last beat of a period | at most 264 cycles | 256 cycles | tenth-pass-f (bench) |
| Cells | about 34,000 (bar 68,000) | 34,487 in the synthesized netlist | tenth-pass-f |
| Cells outside the approved list | 0 | 0 | tenth-pass-f (check-cells-final) |
| Hold buffers | under 8% of cell area | 2,338 buffers, 2.37% of 499,238 um2 [2.22%] | tenth-pass-f (check-hold-share) |
| Outline | at most 4,190,000 um2, about 1.5:1 | 2,503.32 x 1,672.8 um (1.50:1), 4,187,554 um2 | tenth-pass-f |
| Scan | 8 balanced chains | 8 chains of 617 and 618 flops, 4,942 flops, each shifted intact | tenth-pass-f (check-scan-shift) |
| Static IR drop | 3% per rail | 1.18 mV (0.07%) on VSS, 0.95 mV on VDD, passes | tenth-pass-f |
| Power | reported | 89.8 mW in the workload run at tt [89.5 mW] | tenth-pass-f |
| DRC / LVS | clean | clean | tenth-pass-f |
| Antennas | none | none | tenth-pass-f |
| Routing | no violations | none | tenth-pass-f |
| Slew | 0.5 ns (SDC) | none over at any corner in either mode [467, 17, 0 pins at ss, tt, ff] | tenth-pass-f |
| Capacitance | Liberty and SDC | none over; worst 22.04 fF against 27.56 at an SRAM output [none] | tenth-pass-f |
| Clock-pin slew | 150 ps at tt | 129.5 ps, none of 4,943 register clock pins over [253.3 ps, 7] | tenth-pass-f |
| Port-register window | 0.5 ns | 0.433 ns at ss, 0.215 ns at tt, 0.136 ns at ff, none of 1,774 port registers over [0.631 ns at ss] | tenth-pass-f |
| Own clock-slew check | 0.5 ns (SDC) on the clock network | none over; worst 0.463 ns at ss, 0.301 ns at tt, 0.231 ns at ff [8 pins, 0.527 ns] | tenth-pass-f (check-clock-slew) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | tenth-pass-f |
| Mutants | 85% of all, 70% in control | 29 of 30, all 20 control mutants | tenth-pass-f |

Figures in brackets are eighth-pass-a's. The port-register window is the sign-off's port-skew figure: the latest
arrival among the core clock's port registers from the mean of all its registers. The README's earlier window figures
(up to ninth-pass-b) were read from the sign-off's timing tables on a count of 1,767 registers.

## Status

The RTL was frozen at commit 6d8e94c. Two later changes restructured paths that a setup report named, and each changed
module was proved equal to its frozen version: commit c64b3d1 (the claim path of the second pass) and commit dd8e199 (the
catch scheduler, whose plan-cycle path missed setup by 1.85 ns in the third pass's sign-off). `make formal-catch` repeats
the second proof. Any later change to rtl/ names the report, review row or failing test that calls for it in its commit
message.

Commits 480bfb1 and 07f9a84 changed the RTL after tenth-pass-f's sign-off, for review rows A1 and A2:

- Each net forward edge caps the print time of every position already placed at that of a position on the edge
  (specification 5.4), so positions fall due in order and no row of a queued position is discarded. Bench scenario
  `speed_step` (edge period 1,500 then 300) fails on the RTL of 45a088d (706 mismatches, row 1 discarded and an
  underrun) and passes now.
- A `TABLE_DATA` write is acknowledged first and carried out when a commit toggle from the APB side arrives, which
  flips only when the access completes without error (specification 4.2 and 4.3). The commit synchronizer, the loaded
  write and the port 0 chip selects and write enable are not cleared by `rst_n`. The `resets` run's sweep of `rst_n`
  4 to 16 clk cycles into a table write fails on the RTL of 45a088d (16 of 24 refused writes kept the new word) and
  passes now.
- 07f9a84 keeps the gap bit of the next position as a flag beside the position index, because the re-synthesized
  compare of the index with `PAGE_ROWS` missed setup by 0.453 ns after the clock tree in eleventh-pass-a.

Commit 4237f5a takes the row ingress's head tag from a register loaded each cycle with the tag of the slot that heads
the ring in the next cycle, because the worst setup paths of eleventh-pass-d, -e and -f ran from the head pointer
through the 16-way select of the slot tags and the claim compare to `row_tready_reg` and `discarded_reg`. The tag is
the one the select gave whenever `head_valid` is set. This change was not proved equal to the row ingress before it:
an unbounded proof (abc pdr) ran out of its 30 minutes twice and is not in the tree, so the equality rests on the
bench, coverage and mutants.

On 4237f5a the bench passes 16 of 16 runs, coverage is 100% of lines and 99.7% of branches, and the mutants 29 of 30
(96.7%) with every control mutant killed (`signoff run --only lock,design,bench` and `--only coverage,mutants`); the
survivor is the equivalent one below. No ECO was made: the mends go through new layout runs (runs/eleventh-pass.rst,
runs/twelfth-pass.rst), and no ECO script or patch is kept for them.

Closed:

- Specification, interface, design review and integration notes in [doc/](doc/).
- Reference model (model/) and the self-checking testbench (tb/), with vectors generated by the model in tests/cases/.
  All runs pass on the RTL in about 30 s.
- The whole RTL at full size with `CROSSTALK_REACH` = 1.
- Constraints for the `func` and `shift` modes, the flow's own constraints, and the sign-off configuration.
- The flow from synthesis to GDS: floorplan, grid, scan insertion, stitching and restitching by place, placement with
  buffers that take the nets round the macros, clock trees whose trunk and branches go round them too, with taps for the
  gates, the SRAM clock pins and the port registers' leaves, kept on their own side of the macros, and trees of small
  leaves below the larger gates, hold-buffer chains of the input ports laid from pin to load, repair at global route, antenna repair, routing, a routed-layout repair in four
  stages of five rounds, fill cells (`make finish`), and `make signoff`, which runs the sign-off command and the own checks.
- Sign-off of the RTL before the mends: SIGNOFF PASS in tenth-pass-f (and before it in tenth-pass-d and -e), and
  `signoff run --release` passing on it with an empty pending list.
  Setup and hold at every corner and mode, slew, capacitance and fanout, the clock-pin slew at tt, the port-register
  window, routing, DRC, LVS, antennas, placement, macros, grid, IR drop, crossings, equivalence, gate-level bench
  runs, constraints, exceptions, power, the goals, coverage, mutants and the record pass, and so do the own checks of
  cells, hold share (2.37%), utilization, clock slew (worst 0.463 ns at ss), reset and scan shift (8 chains of 617
  and 618 flops, each shifted intact).
- Hand-off views with their own check (`make views`, `make check-views-selftest`) and the cell-list report
  (runs/cell-list.rst, `make cells-report`); release 1.1's views from tenth-pass-f, 60 of 60 items of the view check.

Open:

- Sign-off of the current RTL (4237f5a) with the flow of this commit, and with it a release of hand-off views without
  the two faults; release 1.1 and the integration notes' figures are of tenth-pass-f.
  The open timing is setup in func at ss: the paths through the claim compare to `row_tready_reg` and
  `discarded_reg`, the trim SRAM's enable register `trim_low_csb0_reg` far from its logic, and any path of a unit that
  global placement splits across a macro row. In twelfth-pass-e one clock gate of the register file,
  `u_register_file.gen_table_addr[0].u_gate`, stood across a macro from its loads, so that its branch took a waypoint
  buffer and was left out of the tree's balancing (FLW-0938); the flow does not yet move such a gate to its registers.
- The row ingress of 4237f5a is not proved equal to its revision before (an abc pdr proof ran out of time twice).
- The routed-layout repair's legalization and reroute tail is written out in the third and fourth rounds and shared
  through `flow/eco_route.tcl` only by the fifth; folding the older rounds onto it changes their stages' files and waits
  for a run that starts before them.
- A completed table write survives a `presetn` that falls after the master has sampled the completion only because the
  commit toggle reaches the core first, by about one clk cycle at the specified clock periods. The bench's `presetn`
  sweep passes, but it does not model metastability in the commit synchronizer, so this margin is found by reasoning
  and not tested.
- In tenth-pass-f the functional setup margin at ss is +0.117 ns; the worst path runs from `u_register_file.drop_period[0]_reg` to
  `u_catch_scheduler.remainder[14]_reg`. Global placement left the remainder's top four bits (`remainder[12]` to
  `[15]`) at y = 1,006 to 1,009 um, under the row buffer's high macro (y = 1,034 to 1,450 um), while the other twelve
  bits and the next-state logic sit above it at y = 1,469 to 1,480 um; after the placement without pins all sixteen had
  stood together at y = 900 to 1,011 um (tenth-pass-d's placement databases). Placement's wire estimate runs straight
  across the macro, so it did not count the way round: the D wire runs about 1.1 mm east, down the channel at
  x = 1,612 to 1,632 um and back west, through 20 repeaters and two channel buffers (`macro_way_213`, `macro_way_214`),
  4.79 ns of the path in the sign-off's report. The next functional path at ss has +0.166 ns
  (`gen_lane[3].u_pulse_engine.pair_last[16]_reg`), so moving the four registers back to their logic would raise the
  margin by about 0.05 ns. The flow has not been changed for it.
- The one mutant that survives the sign-off's draw, `rtl/conflict_resolver.sv` line 230 (`s2_valid` stuck at 1 in the
  load of the resolver's `period_offset`), is equivalent: `make formal-offset` proves this without a bound (abc pdr), and
  fails on the stuck-at-0 mutant of that line. The sign-off command's own proof of the whole block does not finish, so
  the command still counts the mutant as a survivor (29 of 30, which meets the 85% bar).

Flat timing across a hierarchy does not apply: `stim` is a single level, signed off flat.

## Use

Tools the project needs: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, Python 3 with pytest, the sky130A kit with its SRAM macros under `$PDK_ROOT`, and the installed `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Project tests: model tests, vectors against their generator, approved-cell check self-test |
| `signoff run signoff/stim.toml --only lock,design,bench` | Testbench on the RTL |
| `make place` | Synthesis, floorplan, grid, scan and placement, with the floorplan checks |
| `make finish` | The same through clock trees, routing and the final database and GDS |
| `make signoff` | Everything from a clean checkout, then `signoff run signoff/stim.toml` and the own checks |
| `make signoff SIGNOFF_FLAGS=--record` | The same, and renews runs/signoff.csv after a change that moves the figures |
| `make views` | Hand-off views of the routed block in build/views/, with their own check |
| `make check-views-selftest` | The view check and the cell list on their planted faults |
| `make cells-report CELL_LIST_RUN=NAME` | runs/cell-list.rst from the final netlist |
| `make formal-offset` | Proof that the surviving mutant is equivalent, and its failing control |
| `make formal-catch` | Proof that the catch scheduler equals its frozen revision, and its failing control |
| `make ci-place` | The flow through global placement, as CI runs it |
| `bash .ci/run` | Everything that CI runs |

The flow's switches, given on make's command line, are `STIM_GRT_REPAIR` (repair at global route, 1 by default),
`STIM_GRT_MARGINS` (slew and capacitance margins for that repair, 0), `STIM_ROUTED_REPAIR` (the routed-layout repair,
1), `STIM_BANDS` (the interpolator and the catch scheduler after global placement: 2 gathers them into the one of the
north and middle bands that holds more of their cells, 1 moves them into the middle band, 0 leaves them; 2),
`STIM_ENGINE_TREES` (each pulse engine's stages before its raster moved into the middle band after global placement,
1), `STIM_NORTH_BAND` (the row ingress's cells moved into the north band after global placement, 1),
`STIM_LEAF_SPLIT` (finer clock leaves below the gates that keep the tree builder's tree, 2; 1 cuts them beside the leaf
buffer, 2 below it, 0 leaves them), `STIM_PORT_TAPS` (taps for the port registers' clock leaves, 1) and
`STIM_OPERATION_FIRST` (setup repaired with the test controls held at 0 before the repair with them free, after the
tree and at global route, 1); runs/sixth-pass.rst to runs/ninth-pass.rst, runs/eleventh-pass.rst and
runs/twelfth-pass.rst give what they did.

`make test` is the test command. The own checks of the routed layout are `check-cells-final`, `check-hold-share`,
`check-utilization`, `check-clock-slew`, `check-scan-shift` and `check-reset-x`, each with a self-test on a planted fault.
