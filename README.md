# rxf_unit: replica-exchange force unit

`rxf_unit` is the replica-exchange force unit of a molecular-dynamics
accelerator, built as an ASAP7 macro for a 1.0 GHz core clock. It computes
short-range pair forces for four replicas of one spatial region in two pair
pipelines, accumulates j-forces in 1R1W force banks and i-forces in
registers, and at the end of each step decides Metropolis swaps of the
replicas' temperatures. It holds ten SRAM macros and is configured over a
500 MHz AXI4-Lite port.

![Run 4 layout](runs/run4_final.png)

**Status: not signed off.** Run 4 takes the frozen RTL (a5e3af6) to a
routed, filled GDS, and the whole `signoff` run on it ends in SIGNOFF FAIL:
21 checks pass, and slack, routing, IR drop, DRC and the proof against the
RTL are open (figures below, causes in `signoff/pending`). The grid with
M7 straps (run 5) passes the IR and DRC checks in a partial sign-off run.
Run 6 carries that grid, synthesis that keeps the RTL's state encoding, the
share selects changed after the freeze (a1caa59; the freeze and each later
RTL change with its reason are under "RTL freeze" in the specification) and the routing-marker
fixes; it reached global route, with a routed estimate of -60.2 ps against
run 4's -82.0 ps, where setup repair stopped with a router error
(GRT-0228), and has not been through sign-off (`runs/run6.rst`).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | -48.2 ps extracted, 528 endpoints (sign-off slack check); -82.0 ps on the global-route estimate (run 6: -60.2 ps there, not yet signed off) | run 4, 9545755; run 6, adf7bf5 |
| placed timing | WNS no worse than -50 ps at SS | -23.4 ps (run 6), -41.6 ps (run 4), -23.1 ps (run 3), -9.1 ps (run 2) | runs 2 to 6 |
| hold | slack >= 0 in every mode and corner | -2.6 ps (func, FF, 2 endpoints), -20.2 ps (shift, FF, 75 endpoints), extracted | run 4, sign-off slack check |
| output budgets | every port within its budget | pass (run 3 missed by 18.0 ps at `s_axi_rdata`) | run 4, sign-off slack check |
| slew, capacitance, input buffers | 320 ps; a buffer on every input | pass at every corner and mode | run 4, sign-off electrical check |
| throughput | 2 pairs per cycle (goal 1,990 per 1,000 cycles) | 2,000 pairs per 1,000 cycles | bench `+test=workload`, a5e3af6 |
| j-force read-to-write latency | at most 16 cycles, fixed | 12 cycles, checked by an RTL assertion | RTL a5e3af6 |
| placed cells | about 50,000 (estimate), ceiling 100,000 | 78,206 at synthesis; 93,662 after the tree and repair | run 4 |
| utilization | 53% at the floorplan, 1.2:1 | 53.0% at the floorplan; 58.3% of the core less macros and halos after routing | run 4 |
| SLVT share | at most 32% of cells | 11.24% | run 4, `make report-utilization` |
| macro area | ten macros, 3,972 um2 | 3,972.7 um2 | run 4 |
| insertion delay | 350 ps (420 ps through the divider) at SS | 386.9 ps at a register-file write clock, registers up to 363.8 ps; `ctl_clk` 356.3 ps (run 6's tree on the placement estimate: registers 383.1 ps) | run 4, `make report-clock`, sign-off SPEF; run 6, tree stage report |
| skew | 80 ps at SS | 95.9 ps (macros included) | run 4, `make report-clock` |
| divider budget | tap 130, divider and mux 140, control subtree 150 ps | 83.4, 117.7, 155.2 ps | run 4, `make report-clock` |
| routing overflow | none | 0 on M2 to M7 (M2 48.0%, M3 39.1%) | run 4 |
| routing | no violation, no open | 2 M4 spacing markers at position-bank pins, 3 M5 rectangle-only markers on `clk` at its pin | run 4, sign-off routing check |
| DRC | deck clean | 39 of M6.W.2 at the grid's via stacks (run 4); none with the M7-strap grid | run 4; run 5, partial sign-off |
| LVS, equivalence, gate simulation | pass | pass | run 4 |
| proof against the RTL | pass | 1,556 `u_axi_regs` registers differ: synthesis re-encoded a state machine | run 4, sign-off rtl check |
| static IR drop | 3% per rail | VDD 10.0%, VSS 3.3% (run 4); VDD 1.02%, VSS 1.07% with the M7-strap grid | run 4; run 5, partial sign-off |
| power | (figure) | 31.65 mW on the workload | run 4, sign-off power check |
| macro power | 2.0 mW single port, 3.0 mW 1R1W | 0.43 to 0.98 mW per macro, 7.7 mW in all | run 4, `make report-macro-power` |
| stage balance | every pipeline logic stage at 70% or more, routed | 87.3% to 96.4% | run 4, `make report-stage` |
| scan | 8 chains, full scan, shift simulated on the final netlist | 8 chains, 3 lockup latches; the shift simulation passes on `final.v` | run 4, `make scan-shift-sim` |
| four-state reset | no unknown control output after reset | passes | synthesis netlist of run 4, `make reset-x-sim` |
| coverage | 90% lines and branches | 99.9% lines, 97.1% branches | sign-off coverage check, run 4 |
| mutants | 85% of all, 70% of control | pass | sign-off mutants check, run 4 |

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
(fill, `final.odb`, `final.def`, `final.v`, `final.gds` and a picture), which
takes the ECO's database unless `FINAL_FROM=9_route` is given.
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

Run on run 4 (flow 9545755, RTL a5e3af6): the whole flow to GDS, the
whole `signoff` run with `--record` (`runs/signoff.csv`), and every own
check through `make own-checks` (figures in `runs/run4.rst`). These are
the two halves of `make signoff`, run one after the other by hand so that
`signoff` could take `--record`; `make signoff` itself has not been run
from a clean checkout. Not run on
run 4: the ECO stage (`make eco`), which was tried on the run-3 routed
database up to its detailed route (repair on the extracted parasitics took
the failing setup endpoints from 1,273 to 244; the reroute of the whole
block was stopped to free the machine). The grid with M7 straps is committed
after run 4 and ran to GDS as run 5, with grid, routing, DRC, power, IR
and LVS from `signoff` (`runs/run5.rst`); the synthesis with `-nofsm` ran
only as far as a synthesis netlist. Neither has been through a whole
sign-off run. The macro
figures rest on the kit's typical-only macro models.

Run 6 (adf7bf5, RTL a1caa59) ran as `make signoff` in an emptied build
folder, with `--record` given to `signoff`, and reached the setup repair of
the global-route stage, which stopped with GRT-0228 (the router's
edge-usage underflow during repair); detailed routing, the ECO stage, the
sign-off run and the own checks did not run on it. The early sign-off and the floorplan check pass on its placed
database. The stage-balance script's new clone group (the share selects)
was run on its tree database only.
