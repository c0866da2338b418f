# rxf_unit: replica-exchange force unit

`rxf_unit` is the replica-exchange force unit of a molecular-dynamics
accelerator, built as an ASAP7 macro for a 1.0 GHz core clock. It computes
short-range pair forces for four replicas of one spatial region in two pair
pipelines, accumulates j-forces in 1R1W force banks and i-forces in
registers, and at the end of each step decides Metropolis swaps of the
replicas' temperatures. It holds ten SRAM macros and is configured over a
500 MHz AXI4-Lite port.

![Run 14 placement by unit](runs/run14_layout.png)

The picture is run 14's final placement (`make picture`), with each standard
cell coloured by its unit or pipeline stage group and the fill and power
grid left out. A cell that synthesis left unnamed takes the group of the
cells it is wired to. Pipeline 0 is placed north and pipeline 1 south, each
with its own position banks (west), table (middle, against the outer edge)
and force banks (east).

**Status: release 1.3 (run 14) is the release; this commit is not
released and not signed off.** Release 1.3 ends in SIGNOFF PASS with all
29 checks that apply passed, but misses the clock skew requirement: 89.6 ps
at SS against 80 ps, because the routed ECO moved the force banks' read
clocks early for the reads into the accumulators. This commit removes that
cause in the RTL: the force-bank read is issued a stage earlier and its
word registered before the accumulate add (specification, section
"Force-bank update"), and the flow no longer moves any clock pin outside
the skew window. Its run 15 meets the skew requirement after routing on
sign-off's parasitics (44.7 ps at SS, 36.2 ps at TT, 35.0 ps at FF) and
holds every other figure of release 1.3 but one: setup at SS misses by
21.0 ps on four endpoints, three of them the stage-9 multiplier
(`s8_force` into `s9_force_high`) and one `ctl_rst_n` into its first
register (-10.1 ps). The miss stands in `signoff/pending` with its causes
(`runs/run15.rst`), and the next release waits for it.

| figure | run 15 (this commit) | release 1.3 (run 14) | release 1.2 (run 10) |
|---|---|---|---|
| setup WNS at SS, sign-off | -21.0 ps (stage-9 multiplier, 4 endpoints), `ctl_rst_n` -10.1 ps | +2.7 ps (a force bank's read), control outputs +27.7 ps | +2.3 ps |
| placed setup WNS at SS (aim -50 ps) | -5.3 ps, meets the aim | -54.7 ps, misses the aim | -54.7 ps, misses the aim |
| hold WNS, sign-off | +9.1 ps | +7.9 ps | +8.1 ps at FF |
| skew over every sink, SS / TT / FF | 44.7 / 36.2 / 35.0 ps | 89.6 / 70.8 / 62.3 ps | 125.2 / 98.2 / 85.4 ps |
| insertion at SS, `clk` / `ctl_clk` | 304.9 / 321.5 ps | 316.6 / 317.3 ps | 334.7 / 355.8 ps |
| control subtree (150 ps) | 132.8 ps | 128.7 ps | 163.0 ps |
| repeatable rebuild | yes: the clean clone's rebuilt views equal the twin's committed ones (`rebuilt` passed) | yes: views equal to the twin's (`rebuilt` passed) | no (views differed by 1 to 4 ps) |
| sign-off verdict | SIGNOFF FAIL (slack; record holds release 1.3's figures) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| power on the workload (TT), cell area | 31.44 mW, 12,182 um2 | 31.18 mW, 12,090 um2 | 31.63 mW, 12,023 um2 |

## Targets and results

The figures are release 1.3's (run 14, `runs/run14.rst`), from its
`make signoff` and own checks on sign-off's parasitics, since this commit
is not released. Where run 15 (this commit's flow, `runs/run15.rst`)
differs, the row gives it too.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | run 15: -21.0 ps (missed, listed in `signoff/pending`). Release 1.3: +2.7 ps extracted (`pipe[0].u_pipe.u_frc_a` read into `s10_accumulator[1][12]`), sign-off slack check; `ctl_rst_n` into its reset synchroniser +4.7 ps; the flow's last estimate reads +2.7 ps between registers and -5.5 ps on `ctl_rst_n` (the flow's own extraction), against the +10 ps that it aims at; release 1.2: +2.3 ps | run 14 |
| placed timing | WNS no worse than -50 ps at SS | run 15: -5.3 ps, which meets the aim. Release 1.3: -54.7 ps, which missed it (runs 8 to 14; -56.4 ps in run 7, -23.4 ps in run 6) | run 15; runs 6 to 10, run 14's placement equals run 12's |
| hold | slack >= 0 in every mode and corner | +7.9 ps at FF (`ctl_rst_n` in `shift`), which keeps the 5 ps that the block leaves to the top level, +8.0 ps between registers at FF, +16.5 ps at TT, +25.3 ps at SS | run 14, sign-off slack check |
| output budgets | every port within its budget | pass; the control outputs +27.7 ps at SS over one `clk` cycle | run 14, sign-off slack check |
| slew, capacitance, input buffers | 320 ps; a buffer on every input | pass at every corner and mode (worst slew 274.8 ps at SS) | run 14, sign-off electrical check |
| clock slew | sign-off's clock limits | 44.5 ps at TT against 60 ps (`u_swap.beta_a[8]`), no pin over | run 14, sign-off clocks check |
| throughput | 2 pairs per cycle (goal 1,990 per 1,000 cycles) | 2,000 pairs per 1,000 cycles | bench `+test=workload`, run 14's sign-off |
| j-force read-to-write latency | at most 16 cycles, fixed | 12 cycles, checked by an RTL assertion | RTL 89cea11 |
| placed cells | about 50,000 (estimate), ceiling 100,000 | 77,461 at synthesis; 91,360 after the tree, repair, routing and the ECO | run 14 |
| outline | die at most 27,800 um2, fixed at the RTL freeze | 182.088 x 152.550 um, 27,777.5 um2 | run 14, sign-off goals check |
| utilization | 53% at the floorplan, 1.2:1 | 52.9% at the floorplan (the frozen netlist's 52.9%); 57.5% of the core less macros and halos after routing | run 14, `make report-utilization` |
| SLVT share | at most 32% of cells | 11.70% (10,687 of 91,360 cells) | run 14, `make report-utilization` |
| macro area | ten macros, 3,972 um2 | 3,972.7 um2 | run 14, sign-off goals check |
| insertion delay | 350 ps (420 ps through the divider) at SS | 316.6 ps at SS (`u_energy.low[1][93]`); `ctl_clk` 317.3 ps | run 14, `make report-clock`, sign-off SPEF |
| skew | 80 ps at SS | run 15: 44.7 ps at SS, 36.2 ps at TT, 35.0 ps at FF, macros included, met. Release 1.3: 89.6 ps at SS, 70.8 ps at TT, 62.3 ps at FF, from the read clock of `pipe[1].u_pipe.u_frc_a` at 227.0 ps, which the routed ECO moved early for setup | run 15 and run 14, `make report-clock` |
| divider budget | tap 130, divider and mux 140, control subtree 150 ps | 86.0, 102.6, 128.7 ps | run 14, `make report-clock` |
| routing overflow | none | 0 on M2 to M7 | run 14's global route and incremental routes |
| routing | no violation, no open | 0 violations, 0 opens, 0 shorts | run 14, sign-off routing check |
| DRC | deck clean | 0 markers in the judged rules (258 rules), on the 61 windows that the deck ran on | run 14, sign-off drc check |
| LVS, equivalence, gate simulation | pass | pass | run 14 |
| proof against the RTL | pass | pass: every port, output, clock, reset and macro input; 9,996 of 10,004 registers proved and 0 differences over 64 random runs of 20,000 cycles | run 14, sign-off rtl check |
| static IR drop | 3% per rail | VDD 0.81%, VSS 0.87% | run 14, sign-off ir check |
| power | (figure) | 31.18 mW on the workload (TT) | run 14, sign-off power check |
| macro power | 2.0 mW single port, 3.0 mW 1R1W | 0.43 to 0.98 mW per macro, 7.74 mW in all | run 14, `make report-macro-power` |
| stage balance | every pipeline logic stage at 70% or more, routed | 79.1% to 93.4% | run 14, `make report-stage` |
| scan | 8 chains, full scan, shift simulated on the final netlist | 8 chains of 1,242 and 1,243 flops, 3 lockup latches; the shift simulation passes on `final.v` | run 14, `make scan-shift-sim` |
| four-state reset | no unknown control output after reset | passes | synthesis netlist of run 14, `make reset-x-sim` |
| resets from random starts | reset tests pass at the minimum reset length | run 15: 176 of 176 runs pass (11 bench runs with the assertions on, 16 seeds each, both resets 4 cycles from time 0). Release 1.3: 48 of 48 (3 tests) | RTL of cea9699 in run 15's sign-off; RTL of 89cea11 in run 14's |
| coverage | 90% lines and branches | 99.9% lines, 97.1% branches | run 14, sign-off coverage check |
| mutants | 85% of all, 70% of control | 96.7% of all, 95% of control | run 14, sign-off mutants check |
| hand-off views | LEF and Liberty equal to the rebuilt ones | pass (4 of 4) | run 14, sign-off rebuilt check |

Open items, each with its figure and cause, are listed in `signoff/pending`:
run 15's setup at SS, and the sign-off record, which still holds release
1.3's figures.
The block is flat, so flat timing across a hierarchy does not apply.

## Release 1.3

Release 1.3 of `rxf_unit` is built from commit 14cc683 (run 14); the
commits after it up to cb598cc change no flow file and add run 14's views,
records and documents. Later commits change the RTL and the flow (run 15)
and are not released, so the release is rebuilt from its own commit. Releases 1.2 (56de428, run 10), 1.1 (b777927, run 9) and 1.0
(38c42f9, run 8) are superseded; a clean rebuild of release 1.2 did not
repeat it (`runs/run11.rst`). The whole flow ran in a clean clone from an
emptied build folder, and the release was made as:

    make -j6 final                   # every stage, the routed ECO and its closing rounds included
    make -j3 views-update            # LEF and Liberty views, committed (here from run 14's twin)
    make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 8 --record'
    make -j3 views
    make integration-figures VIEWS_RUN_NAME="run 14"

The committed views come from run 14's twin, a second build of the same
flow in run 13's build folder; the release's own `make signoff` held its
rebuilt views equal to them (`rebuilt`, 4 of 4).

What passed: all 29 checks of `signoff` that apply (SIGNOFF PASS), among
them setup and hold in both modes at every corner, the clock checks,
routing, DRC, LVS, the proof against the RTL, equivalence, gate
simulation, IR drop, power, the electrical checks, the goals, the record
and the rebuilt views; the own checks of utilization and SLVT share, stage
balance, macro power, scan shift, four-state reset and random-start
resets, and their self-tests. What is open: the clock tree's skew at SS
(89.6 ps against 80 ps), own check, listed in `signoff/pending` after
three attempts at its causes: the four force banks' read paths need their
read clocks earlier than the tree gives them, and the routed ECO takes the
net above each read gate for setup. The flow's last setup estimate also
stays under the +10 ps that it aims at (+2.7 ps between registers, -5.5 ps
on `ctl_rst_n`, which sign-off passes at +4.7 ps). To rebuild: empty
`build/`, check out the release and run the commands above; `make views`
writes every hand-off view into `build/rxf_unit/views/`.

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
(run 15's record). One agreeing pair does not undo run 14's disagreeing
one on its input, so the flow still leaves the cells unmirrored.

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
with the assertions on (`make reset-random-sim`) and runs `signoff` on the bench with coverage and
mutants. `ci-flow` runs the flow through global placement, the self-test
of the flow's clock-gate timing views (`make flow-selftest`), the early
sign-off on the globally placed database and the check of that database
against the floorplan and scan targets. CI fails when either part fails.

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
`place_global`, `place` (repair and legal placement, without the cells'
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
setup while every judged mode and corner keeps 10 ps of hold, gives the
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

Run 15 ran this commit's flow (5c24ec4, with the RTL of cea9699) in a
clean clone from an emptied build folder, every stage from synthesis on.
Its twin ran the same flow in the working checkout's build folder, first
through the tree stage, where `make report-cts` and `make report-clock`
judged the change, then to the final stage beside the clone. The two
gave equal databases up to the routed ECO, equal extracted wires and an
equal final netlist. The twin then ran `make signoff` (SIGNOFF FAIL on
slack, with `rebuilt` and `record` against release 1.3's views and figures)
and the own checks, and its views were committed; in the clone, `signoff
run --only rebuilt` held its own rebuilt views equal to them. A trial ran
the new tree stage alone on run 14's placed database. Run 15's placed
database was placed again with the mirroring in two fresh sessions
(`runs/run15.rst`). The mutant run, the bench with the new run
`+test=forwarding` and `make reset-random-sim` ran on the RTL of cea9699,
and CI's `make ci` passed on a clean clone of f065372.

Release 1.3's run 14 ran in a clean clone from an emptied build folder,
with `make signoff --record`, `make -j3 views` and `make
integration-figures`; its twin ran in a copy of run 13's build folder, and
`signoff run --release` passed on cb598cc (`runs/run14.rst`). Runs 11 to
13 are in their records.

Not run on run 15: `make -j6 eco-report`, `make -j3 views` and `make
integration-figures`, since it is not released, so the integration notes'
figures stay release 1.3's. Not run at all: flat timing with the top
level. `duplicates` still pairs the group centres of the split gates and
the always-enabled gates in `flow/cts.tcl`, the hold-buffer insertion of
the ECO stages (`flow/eco_hold.tcl` and `flow/eco_close.tcl`), the
buffer-pin loop of `flow/eco_route.tcl` and `flow/eco_close.tcl`, two path
walks inside `flow/eco_close.tcl`, the area sums of `flow/floorplan.tcl`
and `flow/report.tcl`, and the stages' opening and closing lines; this
change adds the case builders' common opening in `model/gen_cases.py` and
declaration lists of the RTL. The DRC deck ran on 61 windows of the die,
as `signoff` chooses them. The macro figures rest on the kit's
typical-only macro models. `make ci` runs in CI on each landed commit.
