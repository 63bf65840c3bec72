# Ljutomer-STIM

Ljutomer-STIM is the drop-stimulation and catch scheduler for one staggered row of a 2,048-nozzle continuous-inkjet
printhead. Every drop period it turns a row bitmap, each nozzle's drop history, per-nozzle trims and neighbour crosstalk
into 256 pattern beats of eight nozzles by 16 heater slots, and it fires catch drops wherever no row prints. It is one
hardened block, `stim`, on sky130hd at 78 MHz, built from the approved cell subset with six SRAM macros.

![Routed block](runs/tenth-pass/layout.png)

The block is **not signed off**. The best build is tenth-pass-b, a clean clone run with `make signoff NUM_CORES=7`:
its stages through detailed routing ran at commit 773be48, its first and second routed-layout repair rounds at
0f95554, its third round at f9d0355, and its fourth round, the fillers, the final stages, the sign-off and the own
checks at 76dd11a; between those commits only the repair's own scripts changed, and they were rearranged into
stages without changing what each round does to the database (runs/tenth-pass.rst). Its sign-off gave **SIGNOFF OPEN** with 29 checks passed
and one open, electrical, on its pending slew row alone: 30 pins over the 0.5 ns slew limit at ss and 2 at tt in both
modes. Setup and hold at every corner and mode, capacitance, the clock-pin slew at tt, the port-register window,
routing, DRC, LVS, antennas, IR drop, the function checks and every own check pass on it (the hold-share check after
its table learned the fourth round's buffer names, commit 4629029, rerun on the same database). The sign-off of the
third-round database, tenth-pass-a, had 80 slew pins at ss. A clean clone of commit c459413 with every stage at that
one commit (tenth-pass-c) reproduced tenth-pass-b's databases byte for byte through the fourth round, the repaired database
that tenth-pass-b signed off among them; it was stopped before its fillers, and has no sign-off.

The fourth round has since been rewritten (commit dd3c1d0; runs/tenth-pass.rst, trials g to i). Its trial read no
slew pin over the limit by the repair's own extraction and +0.12 ns of functional setup at ss. Two sign-offs of it were
running when this README was written: tenth-pass-d, a clean clone whose every stage ran with the files of dd3c1d0, and
tenth-pass-e, trial i's repaired database signed off in tenth-pass-b's build. Until they are recorded, the figures
below are tenth-pass-b's.

The routed-layout repair runs as stages of their own in `make route`, each in its own OpenROAD session with its own
database: the first and second rounds (`flow/eco.tcl`), the third round (`flow/eco_third.tcl`: SRAM output loads to
their pins, a twin for a slow clock buffer, `repair_design` against the extracted wires with only the sizes that fit),
the fourth round (`flow/eco_fourth.tcl`: an input port's buffer load to its pin, a repeater halfway for strong
drivers' far loads, a small buffer at each weaker driver's output, and stray antenna diodes moved back beside their
gates) and the fillers (`flow/fill.tcl`). tenth-pass-b signed off the fourth round's first version, which moved split
buffers towards their small drivers; in the dense north band they found no free site there.

Release 1.0 (runs/release-1.0.rst) is still the hand-off set of eighth-pass-a, commit 93405cf; no views were written
from ninth-pass-b or the tenth-pass builds.

## Targets

Each figure names the run that produced it, recorded in [runs/](runs/). tenth-pass-b is the build described above;
eighth-pass-a (commit 93405cf) is the build of release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss_100C_1v60 | setup WNS +0.050 ns in func at ss; +3.044 ns at tt, +4.160 ns at ff; +1.534 ns in shift at ss [eighth-pass-a -0.037 ns on 2] | tenth-pass-b |
| Hold | met at every corner and mode | +0.368 ns at ss, +0.132 ns at tt, +0.064 ns at ff [+0.073 ns at ff] | tenth-pass-b |
| Drop start to first beat | at most 9 cycles | 8 cycles | tenth-pass-b (bench) |
| First to last beat of a period | at most 264 cycles | 256 cycles | tenth-pass-b (bench) |
| Cells | about 34,000 (bar 68,000) | 34,487 in the synthesized netlist | tenth-pass-b |
| Cells outside the approved list | 0 | 0 | tenth-pass-b (check-cells-final) |
| Hold buffers | under 8% of cell area | 2,338 buffers, 2.37% of 499,137 um2 [2.22%] | tenth-pass-b (check-hold-share, rerun at 4629029) |
| Outline | at most 4,190,000 um2, about 1.5:1 | 2,503.32 x 1,672.8 um (1.50:1), 4,187,554 um2 | tenth-pass-b |
| Scan | 8 balanced chains | 8 chains of 617 and 618 flops, 4,942 flops, each shifted intact | tenth-pass-b (check-scan-shift) |
| Static IR drop | 3% per rail | 1.18 mV (0.07%) on VSS, 0.95 mV on VDD, passes | tenth-pass-b |
| Power | reported | 89.8 mW in the workload run at tt [89.5 mW] | tenth-pass-b |
| DRC / LVS | clean | clean | tenth-pass-b |
| Antennas | none | none | tenth-pass-b |
| Routing | no violations | none | tenth-pass-b |
| Slew | 0.5 ns (SDC) | 30 pins over at ss, 2 at tt, none at ff; worst 1.321 ns [467, 17, 0] | tenth-pass-b |
| Capacitance | Liberty and SDC | none over [none] | tenth-pass-b |
| Clock-pin slew | 150 ps at tt | 129.5 ps, none of 4,943 register clock pins over [253.3 ps, 7] | tenth-pass-b |
| Port-register window | 0.5 ns | 0.433 ns at ss, 0.215 ns at tt, 0.136 ns at ff, none of 1,774 port registers over [0.631 ns at ss] | tenth-pass-b |
| Own clock-slew check | 0.5 ns (SDC) on the clock network | none over; worst 0.469 ns at ss, 0.305 ns at tt, 0.233 ns at ff [8 pins, 0.527 ns] | tenth-pass-b (check-clock-slew) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | tenth-pass-b |
| Mutants | 85% of all, 70% in control | 29 of 30, all 20 control mutants | tenth-pass-b |

Figures in brackets are eighth-pass-a's. The port-register window is the sign-off's port-skew figure: the latest
arrival among the core clock's port registers from the mean of all its registers. The README's earlier window figures
(up to ninth-pass-b) were read from the sign-off's timing tables on a count of 1,767 registers.

## Status

The RTL was frozen at commit 6d8e94c. Two later changes restructured paths that a setup report named, and each changed
module was proved equal to its frozen version: commit c64b3d1 (the claim path of the second pass) and commit dd8e199 (the
catch scheduler, whose plan-cycle path missed setup by 1.85 ns in the third pass's sign-off). `make formal-catch` repeats
the second proof. Any later change to rtl/ names the report, review row or failing test that calls for it in its commit
message.

Closed:

- Specification, interface, design review and integration notes in [doc/](doc/).
- Reference model (model/) and the self-checking testbench (tb/), with vectors generated by the model in tests/cases/.
  All runs pass on the RTL in about 30 s.
- The whole RTL at full size with `CROSSTALK_REACH` = 1.
- Constraints for the `func` and `shift` modes, the flow's own constraints, and the sign-off configuration.
- The flow from synthesis to GDS: floorplan, grid, scan insertion, stitching and restitching by place, placement with
  buffers that take the nets round the macros, clock trees whose trunk and branches go round them too, with taps for the
  gates, the SRAM clock pins and the port registers' leaves, kept on their own side of the macros, and trees of small
  leaves below the larger gates, repair at global route, antenna repair, routing, a routed-layout repair in three
  stages of four rounds, fill cells (`make finish`), and `make signoff`, which runs the sign-off command and the own checks.
- In tenth-pass-b: setup and hold at every corner and mode, capacitance, the clock-pin slew at tt, the port-register
  window, routing, DRC, LVS, antennas, placement, macros, grid, IR drop, crossings, equivalence, gate-level bench runs,
  constraints, exceptions, power, the goals, coverage, mutants and the record pass, and so do the own checks of cells,
  hold share (2.37%), utilization, clock slew (worst 0.469 ns at ss), reset and scan shift (8 chains of 617 and 618
  flops, each shifted intact).
- Hand-off views with their own check (`make views`, `make check-views-selftest`) and the cell-list report
  (runs/cell-list.rst, `make cells-report`), for release 1.0.

Open:

- Slew: 30 pins over 0.5 ns at ss and 2 at tt, none at ff, in tenth-pass-b; worst `eco_split_849100/A` at 1.321 ns,
  a split buffer of the routed-layout repair 43 um from its driver, an a211oi_1 in the dense north band with no free
  site nearer. The fourth round was rewritten after it (runs/tenth-pass.rst, trials g to i): a driver under drive 8
  gets a new buffer at its output that takes its loads and diodes, a driver at drive 4 or more gets a repeater halfway
  to its loads over 150 um away, and antenna diodes left outside their net's box by earlier routes move beside a gate
  of the net. Its trial i, on the same third-round database, read no pin over the limit by the repair's own
  extraction at ss (worst 0.4999 ns) with the functional setup at ss +0.12 ns. The pending slew row is removed in the
  commit of that round on this reading; the sign-off of a clean clone of that commit (tenth-pass-d) had not finished
  when this README was written, so slew stays open here until it has.
- The functional setup margin at ss is +0.050 ns, after the fourth round's repeater on a path into the pulse engines.
- The one mutant that survives the sign-off's draw, `rtl/conflict_resolver.sv` line 230 (`s2_valid` stuck at 1 in the
  load of the resolver's `period_offset`), is equivalent: `make formal-offset` proves this without a bound (abc pdr), and
  fails on the stuck-at-0 mutant of that line. The sign-off command's own proof of the whole block does not finish, so
  the command still counts the mutant as a survivor (29 of 30, which meets the 85% bar).
- SIGNOFF PASS, and `signoff run --release`, which needs an empty pending list.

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
1), `STIM_BANDS` (the middle band's units moved out of the north band after global placement, 0), `STIM_NORTH_BAND`
(the row ingress's cells moved into the north band after global placement, 1), `STIM_LEAF_SPLIT` (finer clock leaves
below the gates that keep the tree builder's tree, 2; 1 cuts them beside the leaf buffer, 2 below it, 0 leaves them)
and `STIM_PORT_TAPS` (taps for the port registers' clock leaves, 1); runs/sixth-pass.rst, runs/seventh-pass.rst,
runs/eighth-pass.rst and runs/ninth-pass.rst give what they did.

`make test` is the test command. The own checks of the routed layout are `check-cells-final`, `check-hold-share`,
`check-utilization`, `check-clock-slew`, `check-scan-shift` and `check-reset-x`, each with a self-test on a planted fault.
