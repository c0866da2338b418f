# rxf_unit: replica-exchange force unit

`rxf_unit` is the replica-exchange force unit of a molecular-dynamics
accelerator, built as an ASAP7 macro for a 1.0 GHz core clock. It computes
short-range pair forces for four replicas of one spatial region in two pair
pipelines, accumulates j-forces in 1R1W force banks and i-forces in
registers, and at the end of each step decides Metropolis swaps of the
replicas' temperatures. It holds ten SRAM macros and is configured over a
500 MHz AXI4-Lite port.

![Run 18 placement by unit](runs/run18_layout.png)

The picture is run 18's final placement (its final stage), with each standard
cell coloured by its unit or pipeline stage group and the fill and power
grid left out. A cell that synthesis left unnamed takes the group of the
cells it is wired to. Pipeline 0 is placed north and pipeline 1 south, each
with its own position banks (west), table (middle, against the outer edge)
and force banks (east).

**Status: release 1.6 (run 18) is the release.** It is a new layout of
the RTL, built from committed files by `make` in a clean clone: the RTL
holds release 1.5's `LOG_PEEK` and mends two defects of release 1.5:
after a drain held by `frc_ready` a step now keeps every beat and its own
step-end beat, and the status bits follow their cause on the `clk` edges
that the interface gives. `ID` reads
0x52584603 (interface document, sections "Force beats", "Registers" and
"Revisions"). `signoff/rxf_unit.toml` ends in SIGNOFF PASS on run 18,
every own check passes on its final database, and nothing is pending. The
setup slack at SS is +0.8 ps on one path, `ctl_rst_n` into its pin
register, under the flow's own aim of +10 ps (section "What was run and
what was not").

| figure | release 1.6 (run 18) | release 1.5 (run 17, ECO 1 on release 1.4) |
|---|---|---|
| setup WNS at SS, sign-off | +0.8 ps (`ctl_rst_n`); `ctl_phase` +20.3 ps | +10.1 ps (`ctl_rst_n`) |
| hold WNS, sign-off | +8.7 ps (`func` and `shift` at FF, a position bank's write data) | +5.9 ps (`shift` at FF), +8.3 ps in `func` |
| skew over every sink, SS / TT / FF | 58.1 / 46.5 / 43.9 ps | 59.7 / 46.8 / 44.5 ps |
| insertion at SS, `clk` / `ctl_clk` | 302.1 / 320.2 ps | 309.7 / 320.2 ps |
| cells, cell area | 87,352, 11,870 um2 | 87,761, 11,881 um2 |
| power on the workload (TT) | 30.46 mW | 30.83 mW |
| LEF abstract | byte for byte release 1.5's | release 1.4's pins |
| sign-off verdict | SIGNOFF PASS, 28 checks | SIGNOFF PASS on both configurations |

## Targets and results

The figures are release 1.6's (run 18, `runs/run18.rst`), from the release
clone's `make signoff` with `--record` and its own checks on the final
database, on sign-off's parasitics. Release 1.5's and 1.4's figures are in
their records (`runs/run17.rst`, `runs/run16.rst`).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 (the flow aims at +10 ps) | +0.8 ps extracted, `ctl_rst_n` into its pin register, whose clock comes from a level-3 net through long wire (specification, section "Timing budgets"); `ctl_phase` +20.3 ps | run 18, sign-off slack check |
| placed timing | WNS no worse than -50 ps at SS | -8.2 ps (8 endpoints, -16.8 ps in all) | run 18, `make report` |
| hold | slack >= 0 in every mode and corner, 5 ps kept for the top level | +8.7 ps at FF in `func` and `shift` (`u_scheduler.load_atom[150]` into a position bank), +12.2 ps at SS, +16.8 ps at TT in `func` | run 18, sign-off slack check |
| output budgets | every port within its budget | pass; `ctl_phase` +20.3 ps at SS, the least | run 18, sign-off slack check |
| slew, capacitance, input buffers | 320 ps; a buffer on every input | pass at every corner and mode (worst slew 275.7 ps) | run 18, sign-off electrical check |
| clock slew | sign-off's clock limits | 44.0 ps against 60 ps (`u_axi_regs.log_entry[12][23]`), no pin over | run 18, sign-off clocks check |
| throughput | 2 pairs per cycle (goal 1,990 per 1,000 cycles) | 2,000 pairs per 1,000 cycles | bench `+test=workload`, run 18's sign-off |
| j-force read-to-write latency | at most 16 cycles, fixed | 12 cycles, checked by an RTL assertion | RTL 6388a3f |
| placed cells | about 50,000 (estimate), ceiling 100,000 | 87,352; 77,019 in synthesis | run 18 |
| outline | die at most 27,800 um2, fixed at the RTL freeze | 182.088 x 152.550 um, 27,777.5 um2 | run 18, sign-off goals check |
| utilization | 53% at the floorplan, 1.2:1 | 53.0% at the floorplan; 56.5% of the core less macros and halos after routing | run 18, `make report-utilization` |
| SLVT share | at most 32% of cells | 10.85% (9,477 of 87,352 cells) | run 18, `make report-utilization` |
| macro area | ten macros, 3,972 um2 | 3,972.7 um2 | run 18, sign-off goals check |
| insertion delay | 350 ps (420 ps through the divider) at SS | 302.1 ps at SS (`pipe[0].u_pipe.s9_read_word[0][86]`); `ctl_clk` 320.2 ps | run 18, `make report-clock`, sign-off SPEF |
| skew | 80 ps at SS | 58.1 ps at SS, 46.5 ps at TT, 43.9 ps at FF, macros included, from `ctl_rst_n`'s register (244.1 ps at SS) to the latest sink | run 18, `make report-clock` |
| divider budget | tap 130, divider and mux 140, control subtree 150 ps | 86.7, 103.0, 130.5 ps | run 18, `make report-clock` |
| routing overflow | none | 0 on M2 to M7 | run 18, global route |
| routing | no violation, no open | 0 violations, 0 opens, 0 shorts | run 18, sign-off routing check |
| DRC | deck clean | 0 markers in the judged rules (258 rules), on the 61 windows that the deck ran on | run 18, sign-off drc check |
| LVS, equivalence, gate simulation | pass | pass | run 18 |
| proof against the RTL | pass | pass: every port, output, clock, reset and macro input; 10,256 of 10,269 registers proved and 0 differences over 64 random runs of 20,000 cycles | run 18, sign-off rtl check |
| static IR drop | 3% per rail | VDD 1.02%, VSS 1.07% | run 18, sign-off ir check |
| power | (figure) | 30.46 mW on the workload (TT) | run 18, sign-off power check |
| macro power | 2.0 mW single port, 3.0 mW 1R1W | 0.43 to 0.97 mW per macro, 7.70 mW in all | run 18, `make report-macro-power` |
| stage balance | every pipeline logic stage at 70% or more, routed | 77.4% to 92.8% | run 18, `make report-stage` |
| scan | 8 chains, full scan, shift simulated on the final netlist | 8 chains of 1,273 and 1,274 flops, 3 lockup latches; the shift simulation passes on `final.v` | run 18, `make scan-shift-sim` |
| four-state reset | no unknown control output after reset | passes | synthesis netlist, run 18, `make reset-x-sim` |
| resets from random starts | reset tests pass at the minimum reset length | 176 of 176 runs pass (11 bench runs with the assertions on and the reset sweeps in, 16 seeds each, both resets 4 cycles from time 0) | run 18, `make reset-random-sim` |
| resets in each cycle of a transfer | the resets alone and together, in each cycle of a transfer between the clocks | a core, a control and a combined reset of 4 cycles in every cycle of the `SEED` and `TABLE_HI` transfers, of a step end to its `STEP_DONE` and of a `SEQ_ERROR` event; every outcome checked (verification plan, section "Reset sweeps") | bench `+test=reset_core`, `reset_ctl`, `reset_both`, run 18's sign-off |
| coverage | 90% lines and branches | 99.9% lines, 97.3% branches | run 18, sign-off coverage check |
| mutants | 85% of all, 70% of control | 93.3% of all (28 of 30), 95% of control (19 of 20) | run 18, sign-off mutants check |
| hand-off views | LEF and Liberty equal to the rebuilt ones | pass (4 of 4) | run 18, sign-off rebuilt check |

Nothing is listed in `signoff/pending`. The block is flat, so flat timing
across a hierarchy does not apply.

## Release 1.6

Release 1.6 of `rxf_unit` is built from commit 6388a3f (run 18, RTL
6388a3f). The commits after it change no RTL, constraint or flow stage
input, and add the bench's new cases, the documents, the views and run
18's record; make compares the content of each stage's inputs, so the
release clone kept its databases when it took them. In a clean clone from
an emptied build folder:

    make -j6 final                   # every stage, the routed ECO and its closing rounds included
    make -j3 views-update            # LEF and Liberty views, committed
    make signoff SIGNOFF_FLAGS='-j 10 --record'
    make -j3 views
    make integration-figures VIEWS_RUN_NAME="run 18"
    make views-compare VIEWS_RUN_NAME="run 18"

What passed: all 28 checks of `signoff` that apply (SIGNOFF PASS), among
them setup and hold in both modes at every corner, the clock checks,
routing, DRC, LVS, the proof against the RTL, equivalence, gate
simulation, IR drop, power, the electrical checks, the goals and the
rebuilt views; the record was written (`runs/signoff.csv`). `lock` had
nothing to compare in the release clone, which has no locked limits beside
it; `signoff lock` passes in the working checkout. The own checks of
utilization and SLVT share, insertion and skew, stage balance, macro power,
scan shift, four-state reset and random-start resets, and their
self-tests, passed, and `signoff run --release` passed on 4358368 with
the record compared (29 checks).

## Earlier releases

Release 1.5 (run 17) was ECO 1 on release 1.4's routed database
(`LOG_PEEK` and `ID` 0x52584602). Its scripts, patches and sign-off
configuration stay in `eco/` (`eco/eco.mk`, `eco/rxf_unit_eco1.toml`) and
are no longer part of the build or CI: they run at commit 0c2f1e9, where
the Makefile includes `eco/eco.mk`, the configuration stands at
`signoff/rxf_unit_eco1.toml` and `make signoff` builds both releases; they
need GNU patch. The RTL holds ECO 1's change from 65f5411 on, and
release 1.6's layout no longer needs the ECO. Release 1.4 (08a9648, run
16), 1.3 (14cc683, run 14), 1.2 (56de428, run 10), 1.1 (b777927, run 9) and
1.0 (38c42f9, run 8) are superseded; each record gives how it was built.

tool: OpenROAD's `optimize_mirroring` gives a result that follows the
process's memory layout, not only the database: on one database it
mirrored 20,261 cells in sessions started from one folder and 20,260 in
sessions started by make from another, and 20,260 or 20,261 after the
placement's repair in one session (`runs/run11.rst`). The flow on this
commit does not call it. Tried again on run 12's placed database, which
has the same HPWL as that pre-mirror database (310,074 um): seven fresh
sessions, started from two folders, with and without make, with a longer
environment and with address randomisation off, each mirrored 20,261
cells and wrote equal databases (run 13's record). Tried again on run 14's
globally placed database as the placement stage ran it before, repair and
legal placement followed by `optimize_mirroring` in one session: two
fresh sessions started side by side from two folders, with equal logs up to
the mirroring, mirrored 20,260 and 20,261 cells and wrote different
databases (run 14's record). Tried again on run 15's globally placed
database in the same way, from the release clone and from the working
checkout: both sessions mirrored 21,582 cells and wrote equal databases
(run 15's record), and on run 18's in the same way: both sessions
mirrored 20,166 cells and wrote equal databases (run 18's record). Two
agreeing pairs do not undo run 14's disagreeing one on its input, so the
flow still leaves the cells unmirrored.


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
every bench run but the random one on the RTL from random start states
with the assertions on (`make reset-random-sim`) and runs `signoff` on the
bench with coverage and mutants. `ci-flow` runs the flow through global
placement, the self-test of the flow's clock-gate timing views (`make
flow-selftest`), the early sign-off on the globally placed database and
the check of that database against the floorplan and scan targets. CI
fails when either part fails. A clean clone of 5bed233 took 8 min 42 s
(the function part 379 s, the flow part 411 s) while a sign-off run shared
the machine.

CI places the design without the timing-driven iterations of global
placement (`PLACE_TIMING_DRIVEN=0`), since none of its checks (constraints,
taps, floorplan, pin sides, chains and layers) depends on them, while the
first of them rebuffers every net in 10 to 11 minutes whatever the thread
count. `make` and `make signoff` keep them: without them run 8's netlist
entered the placement stage's setup repair at -202.9 ps of WNS and
-182.3 ns of endpoint TNS, against -82.7 ps and -45.9 ns with them
(`runs/run10.rst`). CI took 10 min 31 s on a clean clone of e207641 on
an otherwise idle machine (synthesis 173 s, floorplan, grid and scan
122 s, global placement and stitching 189 s, the early sign-off 136 s, the
flow part 452 s in all and the function part 372 s beside it), against
30 min 36 s on e6e54ae with the timing-driven placement; a clean clone of
0f7d7b0 took 17 min 13 s while two flow runs shared the machine.

The flow's stages are `make synth`, `floorplan`, `pdn`, `scan`,
`place_global`, `place` (input buffers, the reset ports' first registers
beside theirs, repair and legal placement, without the cells'
mirroring, whose result depends on the process's memory layout), `cts` (the tree, with every register one clock gate below a
leaf and each gate's registers within 20 um, the trunk on its wide rule,
and repair at SS and FF in `func`), `hold_shift` (hold repair with the `shift` constraints),
`route_global`, `route` and `final` (fill, `final.odb`, `final.def`,
`final.v`, `final.gds` and the placement picture, which `make picture`
redraws from them). `eco` (extraction of the routed
wires and threshold-voltage swaps on the paths under the setup margin) and
`eco_shift` (swaps taken back on `shift` hold paths) come between `route`
and `final` and route nothing again; `eco_route` (clock drivers resized
where the register clock slew is high, and hold buffers at input ports)
and `eco_hold` (threshold-voltage
swaps on paths that those edits left under the setup margin, then hold
buffers at register endpoints that they left under 8 ps) place only their
new, moved or resized cells and route only the nets that they touch.
`eco_close` and `eco_close2` are the closing rounds of the routed ECO, the
second on the first one's routed and extracted result. Each first times
its input with one mode and one corner loaded a session, as `signoff`
does (six judges, which `make -j6` runs side by side), since with both
corners loaded the control clock takes the slow latency up to the divider
at FF too; it then takes the flow's hold cells out of port paths that miss
setup while every judged mode and corner keeps 8 ps of hold (a cell
that does not fit is passed over and the next one tried), gives the
cells of register paths under the setup margin their SLVT twins or larger
sizes, in the second round gives a capture register's gate its LVT twin
(about 7 ps later at SS, 3 ps at FF, with no wire changed) where every
register behind it keeps its margins and the latest register clock moves
by 10 ps at most, puts hold buffers at endpoints under the hold margins in
any mode and corner, and gives the far loads of a net over 92% of its slew
limit a buffer of their own and an output over it a larger driver
(`flow/eco_close.tcl`).
`make -j6 eco-report` times the last of them one mode and one corner a
session. Every stage from the tree on, and the
clock and stage reports, time the registers behind clock gates through
run-time copies of the kit's sequential views without the gates' arc
condition (`flow/icg_arcs.tcl`), since OpenSTA passes no clock edge
through a gate whose enable is held at 1; `make flow-selftest` shows it
refusing a bad view, and `make reports-selftest` shows the clock report
failing with the kit's views.
Each saves its database in `build/rxf_unit/` and reruns only when the
content of an input changes. `make report` writes the placement reports
and `make report-cts` the tree stage's timing per pipeline stage with the
tree's own clocks.

The project's own checks are `make reports` (utilization and SLVT share,
insertion and skew per corner, stage balance with the clone list, macro
power from the sign-off power run; one target each: `report-utilization`,
`report-clock`, `report-stage`, `report-macro-power`), `make
scan-shift-sim`, `make reset-x-sim` and `make reset-random-sim`, and `make
reports-selftest`, `make gatesim-selftest` and `make reset-random-selftest`
show each of them failing on a bad input. The case
files are regenerated by `python3 model/gen_cases.py`.

`make signoff` builds the flow to GDS and the LEF and Liberty views, runs
`signoff run signoff/rxf_unit.toml` and then every own check and self-test
on the final database (`make own-checks`, through
`scripts/signoff_checks.sh`). `SIGNOFF_FLAGS` gives the run its flags
(default `-j 4`). It exits non-zero when the `signoff` run fails, when an
own check fails that `signoff/pending` does not list, or when a listed own
check passes.

`make -j3 views` writes the hand-off views from the final database and
sign-off's parasitics into `build/rxf_unit/views/` (GDS, LEF, Liberty and
SPEF per corner, netlist, and an SDC per mode for integration), compares
the integration SDC's port slack with the modes' own, and runs
`views-report` and its self-test. `make -j3 views-update` copies the LEF
and the Liberty views to `views/` for a commit, and `make
integration-figures` writes the figures of the integration notes. `make
views-compare` writes the table of the integration notes that sets the
Liberty figures of release 1.5 (`views/eco1/`) beside the committed ones,
and `make views-lef-pins` compares the two releases' LEF pins; both show
their scripts failing on a bad input. None of them runs a flow stage. `make signoff` builds the LEF and the Liberty views
itself before the whole `signoff` run, whose `rebuilt` check holds the
committed ones equal to them, and `make views` comes after it, since its
report reads the sign-off report and the clock report.

## What was run and what was not

Run 18 ran the whole flow in a clean clone from an emptied build folder on
6388a3f, on a machine with no earlier build, so there was no twin build to
compare byte for byte. The clone then took the later commits, which change
no stage input, and ran `make -j3 views-update`, `make signoff
SIGNOFF_FLAGS='-j 10 --record'`, `make -j3 views`, `make
integration-figures` and `make views-compare`. The sign-off's bench,
coverage and mutants ran the bench of 92f354c, with the held-drain steps,
the reads on every `ctl_clk` edge around each status change and the reset
sweeps, each of which was first shown failing on a bad RTL copy in a
scratch build (verification plan,
sections "Held drains", "Reads on ctl_clk edges" and "Reset sweeps"). CI's
`make ci` passed on clean clones of 92f354c and 5bed233, in 9 min 22 s and
8 min 42 s. `signoff run --release` then passed in the release clone on
4358368, the commit with run 18's record (29 checks, `record` compared).

The setup slack of `ctl_rst_n` into its pin register is +0.8 ps at SS,
the block's worst, under the flow's aim of +10 ps. The tree clocks the two
reset pin registers from a level-3 net through about 66 um of wire, 82 ps
before the mean register clock at SS and 18 ps after it at FF in the
flow's extraction, so the path carries three hold cells for FF. The
closing rounds sized the input buffer, the register and the gate (-20.0 to
-10.5 ps in the flow's extraction). A trial that moved the registers with
a gate of their own beside the nearest leaf buffer made the path worse
(-31.6 ps) and was taken out (run 18's record). A clock for the pin
registers built of cells from the tree stage on was not tried.

Not run: `make -j6 eco-report` on run 18, and flat timing with the top
level. A pop and a push on one edge with a log that is not full is placed
by no bench case. The DRC deck ran on the windows of the die that
`signoff` chooses. The macro figures rest on the kit's typical-only macro
models. `make ci` runs in CI on each landed commit. `duplicates` still
pairs the group centres of the split gates and the always-enabled gates in
`flow/cts.tcl`, the hold-buffer insertion of the ECO stages
(`flow/eco_hold.tcl` and `flow/eco_close.tcl`), the buffer-pin loop of
`flow/eco_route.tcl` and `flow/eco_close.tcl`, two path walks inside
`flow/eco_close.tcl`, the area sums of `flow/floorplan.tcl` and
`flow/report.tcl`, the stages' opening and closing lines, the case
builders' common opening in `model/gen_cases.py`, the bench's declaration
lists and declaration lists of the RTL.
