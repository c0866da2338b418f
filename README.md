# rxf_unit: replica-exchange force unit

`rxf_unit` is the replica-exchange force unit of a molecular-dynamics
accelerator, built as an ASAP7 macro for a 1.0 GHz core clock. It computes
short-range pair forces for four replicas of one spatial region in two pair
pipelines, accumulates j-forces in 1R1W force banks and i-forces in
registers, and at the end of each step decides Metropolis swaps of the
replicas' temperatures. It holds ten SRAM macros and is configured over a
500 MHz AXI4-Lite port.

![Run 7 placement by unit](runs/run7_layout.png)

The picture is run 7's final placement (`make picture`), with each standard
cell coloured by its unit or pipeline stage group and the fill and power
grid left out. A cell that synthesis left unnamed takes the group of the
cells it is wired to. Pipeline 0 is placed north and pipeline 1 south, each with
its own position, table and force-bank macros.

**Status: not signed off.** Run 7 takes the RTL of 2ce0a79 (the frozen RTL
with the changes after the freeze that the specification lists under "RTL
freeze") from synthesis to a routed, filled GDS as one `make signoff`, with
the whole `signoff` run and every own check (`runs/run7.rst`). `signoff`
ends in SIGNOFF OPEN: 26 checks pass, hold, routing, DRC, IR drop, LVS,
equivalence and the electrical checks among them. Open: setup at SS
misses by 59.7 ps over 765 endpoints, 408 registers of the control port's
swap log differ from the RTL in the proof against it, and the clock tree is
over its insertion and skew limits (figures below, causes in
`signoff/pending`).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | -59.7 ps extracted, 765 endpoints, TNS -12.7 ns (sign-off slack check); -84.3 ps on the global-route estimate; run 4: -48.2 ps | run 7, e2b757b (RTL 2ce0a79) |
| placed timing | WNS no worse than -50 ps at SS | -56.4 ps (run 7), -23.4 ps (run 6, a netlist of the same logic), -41.6 ps (run 4) | runs 4, 6 and 7 |
| hold | slack >= 0 in every mode and corner | +0.1 ps, the worst of `func` and `shift` at every corner, extracted (run 4: -20.2 ps in `shift`) | run 7, sign-off slack check |
| output budgets | every port within its budget | pass | run 7, sign-off slack check |
| slew, capacitance, input buffers | 320 ps; a buffer on every input | pass at every corner and mode | run 7, sign-off electrical check |
| throughput | 2 pairs per cycle (goal 1,990 per 1,000 cycles) | 2,000 pairs per 1,000 cycles | bench `+test=workload`, run 7's sign-off |
| j-force read-to-write latency | at most 16 cycles, fixed | 12 cycles, checked by an RTL assertion | RTL 2ce0a79 |
| placed cells | about 50,000 (estimate), ceiling 100,000 | 77,859 at synthesis; 94,005 after the tree, repair and routing | run 7 |
| utilization | 53% at the floorplan, 1.2:1 | 53.0% at the floorplan; 58.4% of the core less macros and halos after routing | run 7, `make report-utilization` |
| SLVT share | at most 32% of cells | 10.00% | run 7, `make report-utilization` |
| macro area | ten macros, 3,972 um2 | 3,972.7 um2 | run 7 |
| insertion delay | 350 ps (420 ps through the divider) at SS | 402.2 ps at a register-file write clock; `ctl_clk` 359.2 ps (run 4: 386.9 ps) | run 7, `make report-clock`, sign-off SPEF |
| skew | 80 ps at SS | 120.4 ps at SS, 100.0 ps at TT, 90.4 ps at FF (macros included; run 4: 95.9 ps at SS) | run 7, `make report-clock` |
| divider budget | tap 130, divider and mux 140, control subtree 150 ps | 85.1, 119.8, 154.3 ps | run 7, `make report-clock` |
| routing overflow | none | 0 on M2 to M7 (M2 47.7%, M3 39.1%) | run 7 |
| routing | no violation, no open | 0 violations, 0 opens, 0 shorts | run 7, sign-off routing check |
| DRC | deck clean | 0 markers in the judged rules, on the 61 of 304 windows that the deck ran on | run 7, sign-off drc check |
| LVS, equivalence, gate simulation | pass | pass | run 7 |
| proof against the RTL | pass | 408 `u_axi_regs` registers (swap log bits 3 to 26, read data) differ; synthesis dropped the log's five zero bits and renumbered its flops, so the proof pairs the wrong ones | run 7, sign-off rtl check |
| static IR drop | 3% per rail | VDD 0.91%, VSS 1.01% | run 7, sign-off ir check |
| power | (figure) | 31.30 mW on the workload (TT) | run 7, sign-off power check |
| macro power | 2.0 mW single port, 3.0 mW 1R1W | 0.43 to 0.97 mW per macro, 7.74 mW in all | run 7, `make report-macro-power` |
| stage balance | every pipeline logic stage at 70% or more, routed | 84.8% to 97.7% | run 7, `make report-stage` |
| scan | 8 chains, full scan, shift simulated on the final netlist | 8 chains of 1,242 and 1,243 flops, 3 lockup latches; the shift simulation passes on `final.v` | run 7, `make scan-shift-sim` |
| four-state reset | no unknown control output after reset | passes | synthesis netlist of run 7, `make reset-x-sim` |
| resets from random starts | reset tests pass at the minimum reset length | 48 of 48 runs pass (3 tests, 16 seeds each) | RTL of 89cea11, `make reset-random-sim` |
| coverage | 90% lines and branches | 99.9% lines, 97.1% branches | run 7, sign-off coverage check |
| mutants | 85% of all, 70% of control | 96.7% of all, 95% of control | run 7, sign-off mutants check |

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

After synthesis it runs two parts side by side, each with its own log in
`build/ci/`, which is printed when the part fails. `ci-function` checks
that the generated cases match the model, runs the model's own test, runs
the reset tests on the RTL from random start states (`make
reset-random-sim`) and runs `signoff` on the bench with coverage and
mutants. `ci-flow` runs the flow through global placement, the self-test
of the flow's clock-gate timing views (`make flow-selftest`), the early
sign-off on the globally placed database and the check of that database
against the floorplan and scan targets. CI fails when either part fails.

On a clean clone of b8fc6b8, `.ci/run` took 34 min 22 s, over the 20 minutes
that CI aims at. Synthesis took 4.4 min, then the flow part 29.9 min
(global placement 23.8 min, the early sign-off 3.0 min) beside the function
part's 7.3 min. The flow ran at its 12 threads while another 12-thread flow
shared the 15-core machine, at a load average of 4 to 20.

The flow's stages are `make synth`, `floorplan`, `pdn`, `scan`,
`place_global`, `place`, `cts` (the tree and repair at SS and FF in
`func`), `hold_shift` (hold repair with the `shift` constraints),
`route_global`, `route` and `final` (fill, `final.odb`, `final.def`,
`final.v`, `final.gds` and the placement picture, which `make picture`
redraws from them). `eco` (extraction of the routed
wires and threshold-voltage swaps on the paths under the setup margin) and
`eco_shift` (swaps taken back on `shift` hold paths) come between `route`
and `final`; they route nothing again. The hold stage in `shift`, global route and the
ECO stages time the registers behind clock gates through run-time copies
of the kit's sequential views (`flow/icg_arcs.tcl`; `make flow-selftest`
shows it refusing a bad view).
Each saves its database in `build/rxf_unit/` and reruns only when the
content of an input changes. `make report` writes the placement reports.

The project's own checks are `make reports` (utilization and SLVT share,
insertion and skew per corner, stage balance with the clone list, macro
power from the sign-off power run; one target each: `report-utilization`,
`report-clock`, `report-stage`, `report-macro-power`), `make
scan-shift-sim`, `make reset-x-sim` and `make reset-random-sim`, and `make
reports-selftest`, `make gatesim-selftest` and `make reset-random-selftest`
show each of them failing on a bad input. The case
files are regenerated by `python3 model/gen_cases.py`.

`make signoff` builds the flow to GDS, runs `signoff run
signoff/rxf_unit.toml` in full, then every own check and self-test
(`make own-checks`, through `scripts/signoff_checks.sh`). It exits non-zero
when `signoff` fails, when an own check fails that `signoff/pending` does
not list, or when a listed own check passes.

`make -j3 views` writes the hand-off views from the final database and
sign-off's parasitics into `build/rxf_unit/views/` (GDS, LEF, Liberty and
SPEF per corner, netlist, and an SDC per mode for integration), compares
the integration SDC's port slack with the modes' own, and runs
`views-report` and its self-test. `make -j3 views-update` copies the LEF
and the Liberty views to `views/` for a commit, and `make
integration-figures` writes the figures of the integration notes. None of
them runs a flow stage. `make signoff` builds the LEF and the Liberty views
itself before the whole `signoff` run, whose `rebuilt` check holds the
committed ones equal to them, and `make views` comes after it, since its
report reads the sign-off report and the clock report.

## What was run and what was not

Run 7 ran as `make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 12
--record'` on the committed files: synthesis to GDS, the whole `signoff`
run and every own check (`runs/run7.rst`). It was not from an emptied build
folder: synthesis and every later stage reran because their inputs had
changed, but the flow was stopped and started again three times in the same
folder: twice for flow changes (during synthesis and during the tree
stage, which then ran again in full) and once when the tree stage stopped
on an unclocked split gate (fixed in b8bf58f). The stages from `route` on
ran under `make route`, then `make signoff`. `signoff` was run a second
time on the same build, with the pending rows of routing, IR drop and DRC
removed, since nothing failed under them any more.

Not run on run 7: the ECO stages (`make eco`, `make eco_shift`), which are
out of the default flow. On the run-3 routed database the functional ECO's
repair took the failing setup endpoints from 1,273 to 244 before its
detailed route, which re-routed the whole block and was stopped; on run 4's
routed database the shift round's 241 hold buffers led to a detailed route
whose first pass ended with 1,978,028 markers, stopped after 50 minutes on
three cores. The DRC deck ran on 61 of the die's 304 windows, as `signoff`
chooses them. The macro figures rest on the kit's typical-only macro
models. `make ci` ran in CI on each landed commit; `make flow-selftest`
ran by hand.
