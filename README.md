# Ljutomer-STIM

Ljutomer-STIM is the drop-stimulation and catch scheduler for one staggered row of a 2,048-nozzle continuous-inkjet
printhead. Every drop period it turns a row bitmap, each nozzle's drop history, per-nozzle trims and neighbour crosstalk
into 256 pattern beats of eight nozzles by 16 heater slots, and it fires catch drops wherever no row prints. It is one
hardened block, `stim`, on sky130hd at 78 MHz, built from the approved cell subset with six SRAM macros.

![Routed block](runs/seventh-pass/layout.png)

The block is **not signed off**. Release 1.0 is the routed database of seventh-pass-d, a full run of commit eded66c in a clean
clone (runs/seventh-pass.rst, runs/release-1.0.rst). Routing, DRC, LVS, antennas, hold at every corner, IR drop, the
function checks and the own checks of cells, hold share (with the release commit's list of buffer names),
utilization, reset and scan shift pass on it. Open are setup at ss (-0.392 ns on one endpoint, the row ingress's ready path), 1,242 pins over the 0.5 ns slew
limit at ss (none at tt or ff), two SRAM output pins over their capacitance limit, the clock-pin slew at tt (280 ps
against 150 ps), the port-register window at ss (0.737 ns against 0.5 ns) and the own clock-slew check (2 pins at ss).
Its first sign-off gave SIGNOFF FAIL on the record check alone, whose figures were the previous release's; the
sign-off of the same database at commit 4ec3065 with `--record` gave SIGNOFF OPEN and renewed runs/signoff.csv.

Since the previous release database (fifth-pass-d, setup -4.60 ns on 148 endpoints and hold -0.73 ns), the scan chains
are cut and connected again once the flops stand at their final places: the first stitch, made on a rough placement,
had sent 440 scan links across the macro rows (seventh-pass-a), and in sixth-pass-b 112 of them ran from each readback
stage 2 flop at the north edge to the next stage 1 flop at the south edge; those links and their antenna diodes filled
the channels and the `rb_in` pin field. With them gone the global-route stage took 10 minutes instead of 105, detailed routing converged, and setup
closed on all but the row ingress's ready path (runs/seventh-pass.rst).

## Targets

Each figure names the run that produced it, recorded in [runs/](runs/). seventh-pass-d is the full run of commit eded66c
signed off by `make signoff`; fifth-pass-d (commit d3cf1d4) is the previous release database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss_100C_1v60 | setup WNS -0.392 ns on 1 of 10,278 endpoints in func at ss; +2.727 ns at tt, +3.954 ns at ff; +1.595 ns in shift at ss [fifth-pass-d -4.596 ns on 148] | seventh-pass-d |
| Hold | met at every corner and mode | +0.304 ns at ss, +0.120 ns at tt, +0.056 ns at ff [-0.732 ns at ss] | seventh-pass-d |
| Drop start to first beat | at most 9 cycles | 8 cycles | seventh-pass-d (bench) |
| First to last beat of a period | at most 264 cycles | 256 cycles | seventh-pass-d (bench) |
| Cells | about 34,000 (bar 68,000) | 34,487 in the synthesized netlist | seventh-pass-d |
| Cells outside the approved list | 0 | 0 | seventh-pass-d (check-cells-final, runs/cell-list.rst) |
| Hold buffers | under 8% of cell area | 2,387 buffers, 2.44% of 493,334 um2 | seventh-pass-d (check-hold-share, see Status) |
| Outline | at most 4,190,000 um2, about 1.5:1 | 2,503.32 x 1,672.8 um (1.50:1), 4,187,554 um2 | seventh-pass-d |
| Scan | 8 balanced chains | 8 chains of 617 and 618 flops, 4,942 flops, each shifted intact | seventh-pass-d (check-scan-shift) |
| Static IR drop | 3% per rail | 1.175 mV (0.065%), passes | seventh-pass-d |
| Power | reported | 89.9 mW in the workload run at tt | seventh-pass-d |
| DRC / LVS | clean | clean | seventh-pass-d |
| Antennas | none | none | seventh-pass-d |
| Routing | no violations | none | seventh-pass-d |
| Slew | 0.5 ns (SDC) | 1,242 pins over at ss, none at tt and ff [7,154, 1,355, 799] | seventh-pass-d |
| Capacitance | Liberty and SDC | 2 pins over at every corner (worst u_history.u_macro/dout1[12] at 157.8 fF) [21 at ss] | seventh-pass-d |
| Clock-pin slew | 150 ps at tt | 280.2 ps, 592 of 4,943 register clock pins over [347.4 ps, 619] | seventh-pass-d |
| Port-register window | 0.5 ns | 0.737 ns at ss, 385 of 1,774 port registers over; within it at tt and ff [1.836 ns at ss] | seventh-pass-d |
| Own clock-slew check | 0.5 ns (SDC) on the clock network | 2 pins over at ss, worst 0.578 ns [70 pins, 1.305 ns] | seventh-pass-d (check-clock-slew) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | seventh-pass-d |
| Mutants | 85% of all, 70% in control | 29 of 30, all control mutants | seventh-pass-d |

Figures in brackets are fifth-pass-d's, the previous release database.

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
  gates, the SRAM clock pins and the port registers' leaves, repair at global route, antenna repair, routing, fill cells
  (`make finish`), and `make signoff`, which runs the sign-off command and the own checks.
- In seventh-pass-d: routing, DRC, LVS, antennas, placement, macros, grid, IR drop, crossings, equivalence, gate-level bench runs,
  constraints, exceptions, power, the goals, coverage, mutants and hold at every corner and mode pass, and so do the own
  checks of cells, utilization, reset and scan shift (8 chains of 617 and 618 flops, each shifted intact). The
  hold-buffer share check failed in that run on the port taps' names (`port_clock_tap_*`), which its list of origins
  lacked; with the release commit's list, `make check-hold-share` passes on the same database (2.44%).
- Hand-off views with their own check (`make views`, `make check-views-selftest`) and the cell-list report
  (runs/cell-list.rst, `make cells-report`).

Open (each a row of signoff/pending):

- Setup at ss: -0.392 ns on one endpoint, `row_tvalid` to `u_row_ingress.row_tready_reg`. One gate of the row ingress
  on that path (`u_row_ingress._1409_`) stands in the middle band just below the upper macro row, where its other
  inputs come from, so the path crosses that row twice through the first channel (five repeaters, 1.17 ns, on the way
  back), and the register is clocked 0.54 ns before the mean arrival from which the port budget counts.
- Slew at ss: 1,242 pins over 0.5 ns (worst 0.774 ns), none at tt or ff: nets that the route and the 5,213 antenna
  diodes loaded after the repair at global route. Margins for that repair (`STIM_GRT_MARGINS=1`) stalled it in
  seventh-pass-c.
- Capacitance: two port 1 data outputs of the history SRAM (`dout1[12]` at 157.8 fF, `dout1[24]` at 78.2 fF against
  27.56 fF), whose nets route far longer than the distance to their loads.
- Clock tree: the port-register window at ss (0.737 ns, the north band's registers, whose gate and leaf taps find no tree
  net early enough within reach), the clock-pin slew at tt (280 ps; 537 of the 592 pins are flops below the
  shadow-descriptor and slot-tag gates, whose own trees spread leaves of 11 to 13 flops over up to 224 x 218 um) and
  the own clock-slew check (2 pins at ss, worst a shadow-descriptor gate's clock input at 0.578 ns).
- The one mutant that survives the sign-off's draw, `rtl/conflict_resolver.sv` line 230 (`s2_valid` stuck at 1 in the
  load of the resolver's `period_offset`), is equivalent: `make formal-offset` proves this without a bound (abc pdr), and
  fails on the stuck-at-0 mutant of that line. The sign-off command's own proof of the whole block does not finish, so
  the command still counts the mutant as a survivor (29 of 30, which meets the 85% bar).
- SIGNOFF PASS, and `signoff run --release`, which needs an empty pending list.
- A clean-checkout `make signoff` of the release commit itself has not run; seventh-pass-d is a clean clone of commit
  eded66c, whose flow the release commit's defaults repeat (runs/release-1.0.rst).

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
0), `STIM_BANDS` (the middle band's units moved out of the north band after global placement, 0), `STIM_LEAF_SPLIT`
(finer clock leaves below the gates, 0; 1 cuts them beside the leaf buffer, 2 below it) and `STIM_PORT_TAPS` (taps for
the port registers' clock leaves, 1); runs/sixth-pass.rst and runs/seventh-pass.rst give what they did.

`make test` is the test command. The own checks of the routed layout are `check-cells-final`, `check-hold-share`,
`check-utilization`, `check-clock-slew`, `check-scan-shift` and `check-reset-x`, each with a self-test on a planted fault.
