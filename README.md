# rxf_unit: replica-exchange force unit

`rxf_unit` is the replica-exchange force unit of a molecular-dynamics
accelerator, built as an ASAP7 macro for a 1.0 GHz core clock. It computes
short-range pair forces for four replicas of one spatial region in two pair
pipelines, accumulates j-forces in 1R1W force banks and i-forces in
registers, and at the end of each step decides Metropolis swaps of the
replicas' temperatures. It holds ten SRAM macros and is configured over a
500 MHz AXI4-Lite port.

![Run 3 layout](runs/run3_final.png)

**Status: not signed off.** Run 3 takes the full design to a routed, filled
GDS. Setup misses by about 100 ps at SS after the tree, the clock
insertion target is missed, two router violations remain, and the full
`signoff` run has not been made on it. The RTL is not frozen.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | -68.7 ps extracted, 581 endpoints (sign-off slack check); -99.5 ps on the global-route estimate | run 3, 65cf6a6 |
| placed timing | WNS no worse than -50 ps at SS | -23.1 ps (run 3), -9.1 ps (run 2) | runs 2 and 3 |
| hold | slack >= 0 in every mode and corner | -21.5 ps (func, FF), -37.8 ps (shift, FF), extracted | run 3, sign-off slack check |
| slew | 320 ps | 25 pins over at SS, worst 337 ps | run 3, sign-off electrical check |
| throughput | 2 pairs per cycle (goal 1,990 per 1,000 cycles) | 2,000 pairs per 1,000 cycles | bench `+test=workload`, 78d2e17 |
| j-force read-to-write latency | at most 16 cycles, fixed | 12 cycles, checked by an RTL assertion | RTL 78d2e17 |
| placed cells | about 50,000 (estimate), ceiling 100,000 | 78,066 at synthesis; 79,186 placed plus 3,624 taps; 90,453 at global route | run 3 |
| starting utilization | 53%, 1.2:1 | 52.9%, core 178.0 x 148.5 um | run 2 |
| SLVT share | at most 32% of cells | 10.8% placed, 11.1% at global route | run 3 |
| macro area | ten macros, 3,972 um2 | 3,972.7 um2 | run 3 |
| insertion delay | 350 ps (420 ps through the divider) at SS | clk 370.5 ps, macro clock pins up to 389.9 ps, `ctl_clk` 368.0 ps | run 3, global route |
| skew | 80 ps at SS | 81.8 ps | run 3, global route |
| divider budget | tap 130, divider and mux 140, control subtree 150 ps | 83.4, 120.9, 163.7 ps | run 3, global route |
| routing overflow | none | 0 on M2 to M7 (M2 46.9%, M3 38.3%) | run 3 |
| routing | no violation, no open | 2 M4 spacing violations at position-bank pins | run 3 |
| static IR drop | 3% per rail | not run | |
| macro power | 2.0 mW single port, 3.0 mW 1R1W | not run | |
| stage balance | every pipeline logic stage at 70% or more, routed | 92% to 117% of the period on placement estimates (run-2-era placement); not run on a routed database | |
| scan | 8 chains, full scan | 8 chains of 1,242 flops, 3 lockup latches; shift simulation passes on a placed netlist | run 2 |
| four-state reset | no unknown control output after reset | passes (809 cycles) | synthesis netlist of 78d2e17 |
| coverage | 90% lines and branches | 99.9% lines, 97.1% branches | sign-off coverage check, 78d2e17 |
| mutants | 85% of all, 70% of control | 29 of 30 (one more proved equivalent), 18 of 20 | sign-off mutants check, 2e716a4 |

Open items, each with its figure and cause, are listed in `signoff/pending`.
The block is flat, so flat timing across a hierarchy does not apply.

## Documents

The specification, the interface, the integration notes, the verification
plan and the design review are in `doc/`. The runs table and a record of
each run that decided something are in `runs/`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
configured in `signoff/rxf_unit.toml`), Yosys with its built-in
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3.11 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the generated cases match the model, runs the model's own
test, runs `signoff` on the bench with coverage and mutants, runs the flow
from synthesis through detailed placement, runs the early sign-off on the
placed database and holds it to the floorplan and scan targets.

The flow's stages are `make synth`, `floorplan`, `pdn`, `scan`,
`place_global`, `place`, `cts` (the tree and repair at SS and FF in
`func`), `hold_shift` (hold repair with the `shift` constraints), 
`route_global`, `route`, `eco` (extraction of the routed wires, repair on
the extracted parasitics and routing of the changed nets) and `final`
(fill, `final.odb`, `final.def`, `final.v`, `final.gds` and a picture).
Each saves its database in `build/rxf_unit/` and reruns only when the
content of an input changes. `make report` writes the placement reports.

The project's own checks are `make reports` (utilization and SLVT share,
insertion and skew per corner, stage balance with the clone list, macro
power from the sign-off power run; one target each: `report-utilization`,
`report-clock`, `report-stage`, `report-macro-power`), `make
scan-shift-sim` and `make reset-x-sim`, and `make reports-selftest` and
`make gatesim-selftest` show each of them failing on a bad input. The case
files are regenerated by `python3 model/gen_cases.py`.

`make signoff` builds the flow to GDS, runs `signoff run
signoff/rxf_unit.toml` in full, then every own check and self-test
(`make own-checks`, through `scripts/signoff_checks.sh`). It exits non-zero
when `signoff` fails, when an own check fails that `signoff/pending` does
not list, or when a listed own check passes.

## What was run and what was not

Run: the bench on the RTL (eleven runs, all passing), coverage and mutants
through `signoff`, the whole flow to GDS (run 3), the early sign-off and
the floorplan check on the run-2 placement, the four-state reset
simulation on the synthesis netlist, the scan shift simulation on a
placed netlist of run 2, and the report scripts on earlier placement and
tree databases. Not run on the run-3 layout: the full `signoff` run (DRC,
LVS, equivalence, gate-level simulation, power and IR drop among it), the
project's reports on the routed database, and the scan shift simulation
on the final netlist. A part of the sign-off ran on it: size, placement,
grid, macros, parasitics, corners and the sign-off clock items pass,
electrical fails and slack is open (figures above and in `runs/`). The
routing check had not finished when this was written. `make signoff` does
not exist yet. The macro figures
rest on the kit's typical-only macro models.
