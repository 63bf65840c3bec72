# Ljutomer-STIM

Ljutomer-STIM is the drop-stimulation and catch scheduler for one staggered row of a 2,048-nozzle continuous-inkjet
printhead. Every drop period it turns a row bitmap, each nozzle's drop history, per-nozzle trims and neighbour crosstalk
into 256 pattern beats of eight nozzles by 16 heater slots, and it fires catch drops wherever no row prints. It is one
hardened block, `stim`, on sky130hd at 78 MHz, built from the approved cell subset with six SRAM macros.

![Routed block](runs/eighth-pass/layout.png)

The block is **not signed off**. Release 1.0 is the routed database of eighth-pass-a, a `make signoff` and `make views`
of the release commit 93405cf in a clean clone (runs/eighth-pass.rst, runs/release-1.0.rst). Routing, DRC, LVS,
antennas, capacitance, hold at every corner, IR drop, the function checks and the own checks of cells, hold share,
utilization, reset and scan shift pass on it. Open are setup at ss (-0.037 ns on two endpoints, the catch scheduler's
remainder and the interpolator's product), 467 pins over the 0.5 ns slew limit at ss and 17 at tt, the clock-pin slew
at tt (7 pins of one leaf, 253 ps against 150 ps), the port-register window at ss (0.631 ns against 0.5 ns, 12
registers) and the own clock-slew check (8 pins at ss, worst 0.527 ns). Its sign-off with `--record` gave SIGNOFF FAIL
only because the capacitance check passed under its pending row; the sign-off of the same database at commit a5b06ff,
whose pending list no longer has that row, gave SIGNOFF OPEN (27 passed, the record check among them; open: slack, clocks, electrical).

Since seventh-pass-d, the previous build of release 1.0 (setup -0.392 ns, 1,242 slew misses, 592 clock pins over 150 ps
at tt, the port window 0.737 ns on 385 registers), the trees below the slot-tag and shadow-descriptor gates are built
again as small leaves, gates that stand together share a tap, the row ingress's cells stay in the north band, and a
repair stage on the routed layout sizes and splits the drivers of the extracted slew misses (runs/eighth-pass.rst).

## Targets

Each figure names the run that produced it, recorded in [runs/](runs/). eighth-pass-a is the `make signoff` of commit
93405cf in a clean clone; seventh-pass-d (commit eded66c) is the previous build of release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss_100C_1v60 | setup WNS -0.037 ns on 2 of 10,286 endpoints in func at ss; +3.090 ns at tt, +4.219 ns at ff; +1.706 ns in shift at ss [seventh-pass-d -0.392 ns on 1] | eighth-pass-a |
| Hold | met at every corner and mode | +0.342 ns at ss, +0.152 ns at tt, +0.073 ns at ff [+0.056 ns at ff] | eighth-pass-a |
| Drop start to first beat | at most 9 cycles | 8 cycles | eighth-pass-a (bench) |
| First to last beat of a period | at most 264 cycles | 256 cycles | eighth-pass-a (bench) |
| Cells | about 34,000 (bar 68,000) | 34,487 in the synthesized netlist | eighth-pass-a |
| Cells outside the approved list | 0 | 0 | eighth-pass-a (check-cells-final, runs/cell-list.rst) |
| Hold buffers | under 8% of cell area | 2,200 buffers, 2.22% of 497,626 um2 [2.44%] | eighth-pass-a (check-hold-share) |
| Outline | at most 4,190,000 um2, about 1.5:1 | 2,503.32 x 1,672.8 um (1.50:1), 4,187,554 um2 | eighth-pass-a |
| Scan | 8 balanced chains | 8 chains of 617 and 618 flops, 4,942 flops, each shifted intact | eighth-pass-a (check-scan-shift) |
| Static IR drop | 3% per rail | 1.175 mV (0.065%), passes | eighth-pass-a |
| Power | reported | 89.5 mW in the workload run at tt [89.9 mW] | eighth-pass-a |
| DRC / LVS | clean | clean | eighth-pass-a |
| Antennas | none | none | eighth-pass-a |
| Routing | no violations | none | eighth-pass-a |
| Slew | 0.5 ns (SDC) | 467 pins over at ss, 17 at tt, none at ff [1,242, 0, 0] | eighth-pass-a |
| Capacitance | Liberty and SDC | none over at any corner [2 pins] | eighth-pass-a |
| Clock-pin slew | 150 ps at tt | 253.3 ps, 7 of 4,943 register clock pins over [280.2 ps, 592] | eighth-pass-a |
| Port-register window | 0.5 ns | 0.631 ns at ss, 12 of 1,774 port registers over; within it at tt and ff [0.737 ns, 385] | eighth-pass-a |
| Own clock-slew check | 0.5 ns (SDC) on the clock network | 8 pins over at ss, worst 0.527 ns [2 pins, 0.578 ns] | eighth-pass-a (check-clock-slew) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | eighth-pass-a |
| Mutants | 85% of all, 70% in control | 29 of 30, all control mutants | eighth-pass-a |

Figures in brackets are seventh-pass-d's.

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
  gates, the SRAM clock pins and the port registers' leaves and trees of small leaves below the larger gates, repair at
  global route, antenna repair, routing, a repair stage on the routed layout, fill cells (`make finish`), and `make
  signoff`, which runs the sign-off command and the own checks.
- In eighth-pass-a: routing, DRC, LVS, antennas, capacitance, placement, macros, grid, IR drop, crossings,
  equivalence, gate-level bench runs, constraints, exceptions, power, the goals, coverage, mutants and hold at every
  corner and mode pass, and so do the own checks of cells, hold share (2.22%), utilization, reset and scan shift (8
  chains of 617 and 618 flops, each shifted intact).
- Hand-off views with their own check (`make views`, `make check-views-selftest`) and the cell-list report
  (runs/cell-list.rst, `make cells-report`).

Open (each a row of signoff/pending):

- Setup at ss: -0.037 ns on two endpoints, `u_register_file.drop_period[8]_reg` to
  `u_catch_scheduler.remainder[14]_reg`, and `u_encoder_interpolator.product_low[8]_reg` at -0.002 ns. The routed-layout
  repair sizes for slew and capacitance and repairs hold, not setup.
- Slew: 467 pins over 0.5 ns at ss and 17 at tt, none at ff; worst `u_encoder_interpolator._3920_/B` at 1.281 ns, on a
  net whose driver the routed-layout repair left at its size while it sized the net's load up to drive 4. The repair
  sizes each driver straight to its strongest approved size, whose larger inputs load the net before it, and its six rounds ended with drivers
  still growing.
- Clock tree: the clock-pin slew at tt (253 ps; 7 pins, all on one leaf of the register tree that a lone flop 650 um
  away stretched), the port-register window at ss (0.631 ns; 12 `u_row_ingress.buffer_din0` registers at the west end
  of the north band, the far end of its tree) and the own clock-slew check (8 pins at ss, worst 0.527 ns on a level-3
  tree net that also drives a gate tap).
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
and `STIM_PORT_TAPS` (taps for the port registers' clock leaves, 1); runs/sixth-pass.rst, runs/seventh-pass.rst and
runs/eighth-pass.rst give what they did.

`make test` is the test command. The own checks of the routed layout are `check-cells-final`, `check-hold-share`,
`check-utilization`, `check-clock-slew`, `check-scan-shift` and `check-reset-x`, each with a self-test on a planted fault.
