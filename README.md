# Ljutomer-STIM

Ljutomer-STIM is the drop-stimulation and catch scheduler for one staggered row of a 2,048-nozzle continuous-inkjet
printhead. Every drop period it turns a row bitmap, each nozzle's drop history, per-nozzle trims and neighbour crosstalk
into 256 pattern beats of eight nozzles by 16 heater slots, and it fires catch drops wherever no row prints. It is one
hardened block, `stim`, on sky130hd at 78 MHz, built from the approved cell subset with six SRAM macros.

![Routed block](runs/ninth-pass/layout.png)

The block is **not signed off**. The best build is ninth-pass-b: `make signoff` of commit b1abbe5 in a clean clone,
which ran the routed-layout repair, the final stages and the sign-off on a copy of the routed database of
ninth-pass-a, a clean-clone run whose earlier stages read no file that b1abbe5 changed (runs/ninth-pass.rst). Setup and hold at every corner and mode, the clock-pin slew at tt, the port-register window,
routing, DRC, LVS, antennas, IR drop, the function checks and the own checks of cells, hold share, utilization, reset
and scan shift pass on it. Open are 195 pins over the 0.5 ns slew limit at ss and 6 at tt, five SRAM port 1 outputs
over their 27.56 fF capacitance limit (worst 116.6 fF), and the own clock-slew check (7 pins at ss, worst 0.506 ns).
Its sign-off at commit b1abbe5 gave SIGNOFF FAIL on the three pending rows that nothing failed under any more (setup,
clock-pin slew, port window), on capacitance, which had no pending row, and on the record check. The sign-off of the
same database at commit 4532bea, with those rows removed and the capacitance row added, run with `--record`, gave
SIGNOFF OPEN (28 passed; open: electrical), and its figures are now runs/signoff.csv; the sign-off of the same
database at commit e21aa7e, which carries that file, gave SIGNOFF OPEN with 29 passed, the record check among them
(open: electrical).

The flow now has a third round of the routed-layout repair (`flow/eco_third.tcl`, commits b3df067 and def0e66): it
moves each SRAM output's first load to the pin, gives a clock buffer over the slew limit a twin for its far loads, and
runs `repair_design` against the extracted wires, keeping only the sizes that fit in their rows. In a scratch trial on
ninth-pass-b's repaired database, at commit def0e66 (trial c), it took the slew pins at ss from 195 to 80 and the SRAM
capacitance misses from five to none, and left no clock-network pin of the slow gate tree over 0.5 ns, by the repair's
own extraction, with setup unchanged (+0.12 ns) (runs/tenth-pass.rst). No sign-off has been run on a third-round
database, so none of the targets below comes from it; a clean-clone release run of the current flow (tenth-pass-a) had
not finished when this README was written.

Release 1.0 (runs/release-1.0.rst) is still the hand-off set of eighth-pass-a, commit 93405cf; no views were written
from ninth-pass-b.

Since eighth-pass-a (setup -0.037 ns, 467 slew pins at ss, 7 clock pins over 150 ps at tt, the port window 0.631 ns,
no capacitance miss), no clock tap joins a tree net across a macro, a flop far from every buffer of its branch net gets
a leaf of its own, and the routed-layout repair sizes cells only where they fit, takes blocked nets round the macros,
repairs setup with the test controls held as both sign-off modes hold them, and runs a second round against its own
extraction (runs/ninth-pass.rst).

## Targets

Each figure names the run that produced it, recorded in [runs/](runs/). ninth-pass-b is the build of commit b1abbe5
described above; eighth-pass-a (commit 93405cf) is the build of release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 12.8 ns at ss_100C_1v60 | setup WNS +0.117 ns in func at ss; +3.047 ns at tt, +4.161 ns at ff; +1.538 ns in shift at ss [eighth-pass-a -0.037 ns on 2] | ninth-pass-b |
| Hold | met at every corner and mode | +0.375 ns at ss, +0.128 ns at tt, +0.062 ns at ff [+0.073 ns at ff] | ninth-pass-b |
| Drop start to first beat | at most 9 cycles | 8 cycles | ninth-pass-b (bench) |
| First to last beat of a period | at most 264 cycles | 256 cycles | ninth-pass-b (bench) |
| Cells | about 34,000 (bar 68,000) | 34,487 in the synthesized netlist | ninth-pass-b |
| Cells outside the approved list | 0 | 0 | ninth-pass-b (check-cells-final) |
| Hold buffers | under 8% of cell area | 2,323 buffers, 2.36% of 498,419 um2 [2.22%] | ninth-pass-b (check-hold-share) |
| Outline | at most 4,190,000 um2, about 1.5:1 | 2,503.32 x 1,672.8 um (1.50:1), 4,187,554 um2 | ninth-pass-b |
| Scan | 8 balanced chains | 8 chains of 617 and 618 flops, 4,942 flops, each shifted intact | ninth-pass-b (check-scan-shift) |
| Static IR drop | 3% per rail | 1.17 mV (0.07%) on VSS, 0.95 mV on VDD, passes | ninth-pass-b |
| Power | reported | 89.8 mW in the workload run at tt [89.5 mW] | ninth-pass-b |
| DRC / LVS | clean | clean | ninth-pass-b |
| Antennas | none | none | ninth-pass-b |
| Routing | no violations | none | ninth-pass-b |
| Slew | 0.5 ns (SDC) | 195 pins over at ss, 6 at tt, none at ff [467, 17, 0] | ninth-pass-b |
| Capacitance | Liberty and SDC | 5 SRAM output pins over at ss and tt, 3 at ff; worst 116.6 fF against 27.56 fF [none] | ninth-pass-b |
| Clock-pin slew | 150 ps at tt | 129.5 ps, none of 4,943 register clock pins over [253.3 ps, 7] | ninth-pass-b |
| Port-register window | 0.5 ns | 0.435 ns at ss, 0.216 ns at tt, 0.137 ns at ff [0.631 ns at ss] | ninth-pass-b |
| Own clock-slew check | 0.5 ns (SDC) on the clock network | 7 pins over at ss, worst 0.506 ns [8 pins, 0.527 ns] | ninth-pass-b (check-clock-slew) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | ninth-pass-b |
| Mutants | 85% of all, 70% in control | 29 of 30, all 20 control mutants | ninth-pass-b |

Figures in brackets are eighth-pass-a's. The port-register window figures are the farthest of 1,767 port registers from
the mean arrival of the core clock's registers, read from the sign-off's timing tables; the sign-off's port-skew check,
on its own count of 1,774 registers, passed at every corner.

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
  leaves below the larger gates, repair at global route, antenna repair, routing, a two-round repair stage on the routed
  layout, fill cells (`make finish`), and `make signoff`, which runs the sign-off command and the own checks.
- In ninth-pass-b: setup and hold at every corner and mode, the clock-pin slew at tt, the port-register window, routing,
  DRC, LVS, antennas, placement, macros, grid, IR drop, crossings, equivalence, gate-level bench runs, constraints,
  exceptions, power, the goals, coverage and mutants pass, and so do the own checks of cells, hold share (2.36%),
  utilization, reset and scan shift (8 chains of 617 and 618 flops, each shifted intact).
- Hand-off views with their own check (`make views`, `make check-views-selftest`) and the cell-list report
  (runs/cell-list.rst, `make cells-report`), for release 1.0.

Open (each a row of signoff/pending):

- Slew: 195 pins over 0.5 ns at ss and 6 at tt, none at ff; worst `eco_split_849100/A` at 1.281 ns, a split buffer of
  the routed-layout repair 45 um from its driver, an a211oi_1 in the dense north band that had no room to grow. The
  other misses are mostly drivers in that band, the readback crossing's repeaters with their antenna diodes, and split
  buffers placed far from their loads.
- Capacitance: five SRAM port 1 outputs, worst `u_trim_high.u_macro/dout1[1]` at 116.6 fF against 27.56 fF, whose net
  to a buf_2 44 um from the pin routed far; the routed-layout repair routed it again without gain.
- The own clock-slew check: 7 pins at ss, worst 0.506 ns at `clock_gate_leaf_24/A`, on a gate's tree whose driver feeds
  six leaf buffers over 260 x 190 um.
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
