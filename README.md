# rxf_unit: replica-exchange force unit

`rxf_unit` is the replica-exchange force unit of a molecular-dynamics
accelerator, built as an ASAP7 macro for a 1.0 GHz core clock. It computes
short-range pair forces for four replicas of one spatial region in two pair
pipelines, accumulates j-forces in 1R1W force banks and i-forces in
registers, and at the end of each step decides Metropolis swaps of the
replicas' temperatures. It holds ten SRAM macros and is configured over a
500 MHz AXI4-Lite port.

![Run 17 placement by unit](runs/run17_layout.png)

The picture is run 17's final placement (its final stage), with each standard
cell coloured by its unit or pipeline stage group and the fill and power
grid left out. A cell that synthesis left unnamed takes the group of the
cells it is wired to. Pipeline 0 is placed north and pipeline 1 south, each
with its own position banks (west), table (middle, against the outer edge)
and force banks (east).

**Status: release 1.5 (run 17) is the release.** It is release 1.4 with
ECO 1, made on release 1.4's final routed database: `LOG_PEEK` at 0x028
returns the oldest swap-log entry without removing it, and `ID` reads
0x52584602 (interface document, sections "Reading the log without
removing an entry" and "Revisions"). Release 1.4's RTL, model, bench,
constraints and flow scripts are unchanged, and `make` still rebuilds its
database; the RTL, model and bench changes are patches in `eco/`. The ECO
adds 9 gates, removes, resizes and moves none, and routes 24 nets again.
Both sign-off configurations, `signoff/rxf_unit.toml` (release 1.4) and
`signoff/rxf_unit_eco1.toml` (ECO 1), end in SIGNOFF PASS on run 17, every
own check passes on each final database, and nothing is pending.

| figure | release 1.5 (run 17, ECO 1) | release 1.4 (run 16) |
|---|---|---|
| setup WNS at SS, sign-off | +10.1 ps (`ctl_rst_n`), as in release 1.4; the changed read paths keep 430 ps in the 2 ns control cycle | +10.1 ps (`ctl_rst_n`); between registers +10.5 ps |
| hold WNS, sign-off | +5.9 ps (`shift` at FF), +8.3 ps in `func` | +5.9 ps (`shift` at FF), +8.3 ps in `func` |
| skew over every sink, SS / TT / FF | 59.7 / 46.8 / 44.5 ps | 59.7 / 46.8 / 44.5 ps |
| insertion at SS, `clk` / `ctl_clk` | 309.7 / 320.2 ps | 309.7 / 319.9 ps |
| cells, cell area | 87,761, 11,881 um2 | 87,752, 11,880 um2 |
| power on the workload (TT) | 30.83 mW | 30.83 mW |
| what the ECO changed (sign-off `frozen`) | 9 cells added, 0 removed, 0 resized, 0 moved, 24 nets routed again; ports, pins, pin order, outline, clock tree and placement unchanged | |
| sign-off verdict | SIGNOFF PASS on both configurations: 28 checks on `rxf_unit.toml`, 29 on `rxf_unit_eco1.toml` (with `frozen`) | SIGNOFF PASS, 28 checks |

## Targets and results

The figures are release 1.5's (run 17, `runs/run17.rst`), from the release
clone's `make signoff` with `--record` and its own checks on the ECO's
final database, on sign-off's parasitics. Release 1.4's figures are in its
record (`runs/run16.rst`), and run 17's rebuild of release 1.4 passed its
own configuration as well.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 (the flow aims at +10 ps) | +10.1 ps extracted, `ctl_rst_n` into its first register, as in release 1.4; the control outputs +13.6 ps; the read data registers that the ECO changed keep 430 ps in the 2 ns control cycle | run 17, sign-off slack check; `make eco1-paths` |
| placed timing | WNS no worse than -50 ps at SS | -1.1 ps (release 1.4's placement, which the ECO keeps) | run 16, `make report` |
| hold | slack >= 0 in every mode and corner, 5 ps kept for the top level | +5.9 ps in `shift` at FF (`frc_ready`), +8.3 ps in `func` at FF, +14.4 ps at TT, +21.9 ps at SS | run 17, sign-off slack check |
| output budgets | every port within its budget | pass; the control outputs +13.6 ps at SS over one `clk` cycle | run 17, sign-off slack check |
| slew, capacitance, input buffers | 320 ps; a buffer on every input | pass at every corner and mode (worst slew 260.3 ps at FF) | run 17, sign-off electrical check |
| clock slew | sign-off's clock limits | 43.4 ps at TT against 60 ps (`u_axi_regs.log_entry[13][6]`), no pin over | run 17, sign-off clocks check |
| throughput | 2 pairs per cycle (goal 1,990 per 1,000 cycles) | 2,000 pairs per 1,000 cycles | bench `+test=workload` on the patched RTL, run 17's sign-off |
| j-force read-to-write latency | at most 16 cycles, fixed | 12 cycles, checked by an RTL assertion | RTL 3c4e05f, unchanged by the ECO |
| placed cells | about 50,000 (estimate), ceiling 100,000 | 87,761 (release 1.4's 87,752 and the ECO's 9 gates); 77,178 in the synthesis of the patched RTL | run 17 |
| outline | die at most 27,800 um2, fixed at the RTL freeze | 182.088 x 152.550 um, 27,777.5 um2, unchanged (`frozen`) | run 17, sign-off goals and frozen checks |
| utilization | 53% at the floorplan, 1.2:1 | 53.1% at the floorplan (release 1.4); 56.5% of the core less macros and halos after the ECO | run 17, `make report-utilization` |
| SLVT share | at most 32% of cells | 12.00% (10,528 of 87,761 cells) | run 17, `make report-utilization` |
| macro area | ten macros, 3,972 um2 | 3,972.7 um2 | run 17, sign-off goals check |
| insertion delay | 350 ps (420 ps through the divider) at SS | 309.7 ps at SS (`pipe[1].u_pipe.s9_read_word[0][57]`); `ctl_clk` 320.2 ps | run 17, `make report-clock`, sign-off SPEF |
| skew | 80 ps at SS | 59.7 ps at SS, 46.8 ps at TT, 44.5 ps at FF, macros included, from `ctl_rst_n`'s register (249.9 ps at SS) to the latest sink | run 17, `make report-clock` |
| divider budget | tap 130, divider and mux 140, control subtree 150 ps | 86.3, 101.0, 132.8 ps | run 17, `make report-clock` |
| routing overflow | none | release 1.4: 0 on M2 to M7; the ECO's incremental global route reported no congestion | runs 16 and 17 |
| routing | no violation, no open | 0 violations, 0 opens, 0 shorts; the ECO's detailed route ended with 0 violations | run 17, sign-off routing check |
| DRC | deck clean | 0 markers in the judged rules (258 rules), on the 61 windows that the deck ran on | run 17, sign-off drc check |
| LVS, equivalence, gate simulation | pass | pass; `equiv` proves the ECO's netlist against the synthesis of the patched RTL (every output, register, clock, reset and macro input) | run 17 |
| proof against the RTL | pass | pass against the patched RTL: every port, output, clock, reset and macro input; 10,252 of 10,266 registers proved and 0 differences over 64 random runs of 20,000 cycles | run 17, sign-off rtl check |
| static IR drop | 3% per rail | VDD 0.91%, VSS 0.99% | run 17, sign-off ir check |
| power | (figure) | 30.83 mW on the workload (TT) | run 17, sign-off power check |
| macro power | 2.0 mW single port, 3.0 mW 1R1W | 0.43 to 0.97 mW per macro, 7.74 mW in all | run 17, `make report-macro-power` |
| stage balance | every pipeline logic stage at 70% or more, routed | 77.0% to 93.6% | run 17, `make report-stage` |
| scan | 8 chains, full scan, shift simulated on the final netlist | 8 chains of 1,273 and 1,274 flops, 3 lockup latches; the shift simulation passes on the ECO's `final.v` | run 17, `make scan-shift-sim` |
| four-state reset | no unknown control output after reset | passes | synthesis netlist of the patched RTL, run 17, `make reset-x-sim` |
| resets from random starts | reset tests pass at the minimum reset length | 176 of 176 runs pass on the patched RTL and bench (11 bench runs with the assertions on, 16 seeds each, both resets 4 cycles from time 0) | run 17, `make eco-reset-random-sim` |
| coverage | 90% lines and branches | 99.9% lines, 97.2% branches, patched RTL | run 17, sign-off coverage check |
| mutants | 85% of all, 70% of control | 93.3% of all (28 of 30), 95% of control (19 of 20), patched RTL; no mutant was drawn in the changed lines, whose hand mutants the bench catches (verification plan, section "ECO 1 bench") | run 17, sign-off mutants check |
| hand-off views | LEF and Liberty equal to the rebuilt ones; the ECO's LEF pins equal release 1.4's | pass (4 of 4 for each configuration); 397 pins with 413 shapes equal | run 17, sign-off rebuilt checks, `make eco-lef-pins` |

Nothing is listed in `signoff/pending`. The block is flat, so flat timing
across a hierarchy does not apply.

## Release 1.5

Release 1.5 of `rxf_unit` is ECO 1 on release 1.4 (base release, commit
08a9648, run 16). It is built from commit a75a5a6 (run 17): release 1.4's
stages from the same files, then ECO 1's stages in
`build/rxf_unit_eco1/`. The commits after a75a5a6 change no flow, RTL or
ECO file and add run 17's record, figures and documents. In a clean clone
from an emptied build folder, release 1.4's flow ran on dc044e9, and the
clone then took the ECO's commits, which change no input of release 1.4's
stages, so make kept their databases:

    make -j6 final                   # release 1.4, every stage
    make signoff SIGNOFF_FLAGS='-j 10 --record'   # ECO 1, views, both configurations, own checks
    make -j3 views                   # both releases' hand-off views
    make eco-views-compare ECO_RUN_NAME="run 17"

The committed views of ECO 1 (`views/eco1/`) come from the twin, the
working checkout's build of the same commits; the release's `make signoff`
held its rebuilt views equal to them (`rebuilt`). Closed: the change
request (design review, R28), with the bench's same-edge and back-to-back
cases, the sign-off of both configurations and the own checks on each
final database. Open: nothing is pending. A pop and a push on one edge
with a log that is not full is placed by no bench case (verification plan,
section "What the bench cannot reach").

## Release 1.4, the base release

Release 1.4 of `rxf_unit` is built from commit 08a9648 (run 16, RTL
3c4e05f), and is the base of release 1.5. Releases 1.3 (14cc683, run 14),
1.2 (56de428, run 10), 1.1 (b777927, run 9) and 1.0 (38c42f9, run 8) are
superseded. The whole flow ran in a clean clone from an emptied build
folder, and the release was made on its own commits as:

    make -j6 final                   # every stage, the routed ECO and its closing rounds included
    make -j3 views-update            # LEF and Liberty views, committed (here from run 16's twin)
    make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 8 --record'
    make -j3 views
    make integration-figures VIEWS_RUN_NAME="run 16"

The clone's `make -j6 final` ran every stage from synthesis on 3c4e05f. A
rule tried in the routed ECO (0ec9712) was taken out again (08a9648), and
the clone and its twin were stopped and ran again from the routed ECO on;
make compares the content of each stage's inputs, and the stages before the
routed ECO have the same inputs on 08a9648, so their databases stand as
built (run 16's record). The committed views come from run 16's twin, a
second build of the same commits in the working checkout's build folder;
the release's own `make signoff` held its rebuilt views equal to them
(`rebuilt`, 4 of 4). The twin's databases equal the clone's byte for byte
up to the routed ECO's input, but for the global route's database, whose
next stage is equal again as in runs 12 to 15. From the routed ECO on the
databases differ byte for byte while every extracted SPEF (without its
date line) and the final netlist are equal.

What passed: all 28 checks of `signoff` that apply (SIGNOFF PASS), among
them setup and hold in both modes at every corner, the clock checks,
routing, DRC, LVS, the proof against the RTL, equivalence, gate
simulation, IR drop, power, the electrical checks, the goals and the
rebuilt views; the record was written (`runs/signoff.csv`). `lock` had
nothing to compare in the release clone, which has no locked limits beside
it; `signoff lock` passes in the working checkout. The own checks of
utilization and SLVT share, insertion and skew, stage balance, macro power,
scan shift, four-state reset and random-start resets, and their
self-tests, passed, and `signoff run --release` passed on 8c65c65 with
the record compared (29 checks). To rebuild: empty `build/`, check out
the release and run the commands above; `make views` writes every hand-off
view into `build/rxf_unit/views/`. Run 17 rebuilt it from an emptied
folder on dc044e9 with the same final netlist and extracted SPEFs.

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
configured in `signoff/rxf_unit.toml` for release 1.4 and in
`signoff/rxf_unit_eco1.toml` for ECO 1, release 1.5), GNU patch, Yosys with its built-in
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3.11 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

After synthesis it runs three parts side by side, each with its own log in
`build/ci/`, which is printed when the part fails. `ci-function` checks
that the generated cases match the model, runs the model's own test, runs
every bench run but the random one on the RTL from random start states
with the assertions on (`make reset-random-sim`) and runs `signoff` on the bench with coverage and
mutants. `ci-flow` runs the flow through global placement, the self-test
of the flow's clock-gate timing views (`make flow-selftest`), the early
sign-off on the globally placed database and the check of that database
against the floorplan and scan targets. `ci-eco-function` applies ECO 1's
patches to a copy of the RTL, model and bench (`make eco-sources`), runs
the patched model's own test and runs `signoff` on the patched bench with
coverage and mutants (`signoff/rxf_unit_eco1.toml`). CI fails when any
part fails. A clean clone of b9fe74a took 14 min 52 s (the ECO part 561 s,
the function part 634 s, the flow part 728 s) while two sign-off runs and
the views shared the machine; bef247a took 12 min 32 s beside a flow run.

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

ECO 1 is made on release 1.4's final database by its own stages, in
`build/rxf_unit_eco1/`. `make eco-sources` applies `eco/*.patch` to a copy
of `rtl/`, `model/` and `tb/` and writes that copy's case files, and `make
eco-synth` synthesises the patched RTL, the reference of the ECO's `equiv`
check. `make eco-plan` runs `eco/find_patch.py` on release 1.4's
`final.v`: it finds the gates from register names, by simulating the read
mux on every word address, and checks the patched mux before it writes the
plan. `make eco-route` runs `eco/eco1.tcl`, which adds the gates to a copy
of the final database, places them on free sites with every other cell
locked and routes only the touched nets, and then extracts the result in
a session of its own. `make eco-final` fills the rows and writes the
ECO's final database, netlist, GDS and picture with release 1.4's final
stage. `make -j6 eco1-report` and `make -j4 eco1-paths` time the ECO one
mode and corner a session, the second beside release 1.4 on the paths
that the ECO changed. `make eco-selftest` shows the plan's check failing
on a plan with a pin left out.

`make signoff` builds release 1.4's flow to GDS and ECO 1 on it, runs
`signoff run signoff/rxf_unit.toml` and then every own check and self-test
on release 1.4 (`make own-checks`, through `scripts/signoff_checks.sh`),
and then `signoff run signoff/rxf_unit_eco1.toml` and the own checks on the
ECO's database (`make eco-own-checks`: utilization, insertion and skew,
stage balance, macro power, scan shift, four-state reset, random-start
resets on the patched RTL and bench, the plan's self-test and the
comparison of the ECO's LEF pins with release 1.4's, `make eco-lef-pins`).
`SIGNOFF_FLAGS` gives both runs their flags (default `-j 4`). It exits
non-zero when either `signoff` run fails, when an own check fails that
`signoff/pending` does not list, or when a listed own check passes.

`make -j3 views` writes the hand-off views from the final database and
sign-off's parasitics into `build/rxf_unit/views/` (GDS, LEF, Liberty and
SPEF per corner, netlist, and an SDC per mode for integration), compares
the integration SDC's port slack with the modes' own, and runs
`views-report` and its self-test. `make -j3 views-update` copies the LEF
and the Liberty views to `views/` for a commit, and `make
integration-figures` writes the figures of the integration notes. `make
views` also builds the ECO's views in `build/rxf_unit_eco1/views/` (`make
eco-views`), `make eco-views-update` copies its LEF and Liberty views to
`views/eco1/`, and `make eco-views-compare` writes the table of the
integration notes that sets the two releases' Liberty figures side by
side. None of them runs a flow stage. `make signoff` builds the LEF and the Liberty views
itself before the whole `signoff` run, whose `rebuilt` check holds the
committed ones equal to them, and `make views` comes after it, since its
report reads the sign-off report and the clock report.

## What was run and what was not

Run 17 ran release 1.4's flow in a clean clone from an emptied build
folder on dc044e9, took the ECO's commits there (a75a5a6), and ran `make
signoff SIGNOFF_FLAGS='-j 10 --record'`, which made ECO 1 and its views
and ran both sign-off configurations and the own checks on each final
database; then `make -j3 views`. Its twin, the working checkout's build,
ran the ECO on run 16's twin database. There the plan was developed, the
first plan's database (11 gates, 45 moved pins) and the final plan's
passed every sign-off check but `record`, the own checks ran on the ECO's
database, the changed paths were timed before and after (`make -j4
eco1-paths`) and the ECO's views were built for the commit. The clone's
and the twin's ECO netlists and extracted SPEFs are equal (run 17's
record). The bench, coverage and mutants of the patched RTL ran with the
ECO's configuration, and hand mutants of the changed logic ran in a
scratch build (verification plan, section "ECO 1 bench"). CI's `make ci`
passed on a clean clone of b9fe74a in 14 min 52 s.

Release 1.4's runs and release 1.3's run 14 are in their records.

`signoff run --release` passed on b9fe74a in the release clone on both
configurations, with the record compared: SIGNOFF PASS with 29 checks on
`signoff/rxf_unit.toml` and 30 on `signoff/rxf_unit_eco1.toml` (`lock`
not applicable there). `make -j3 views` built both releases' views in the
clone, with their reports and self-tests. Not run: `make -j6 eco1-report` and `make -j6 eco-report`
on run 17 (the sign-off slack check and `make eco1-paths` stand for the
ECO's timing). Not run at all: flat timing with the top level. A pop and a
push on one edge with a log that is not full is placed by no bench case.
`duplicates` still pairs the group centres of the split gates and the
always-enabled gates in `flow/cts.tcl`, the hold-buffer insertion of the
ECO stages (`flow/eco_hold.tcl` and `flow/eco_close.tcl`), the buffer-pin
loop of `flow/eco_route.tcl` and `flow/eco_close.tcl`, two path walks
inside `flow/eco_close.tcl`, the area sums of `flow/floorplan.tcl` and
`flow/report.tcl`, the stages' opening and closing lines (now
`eco/eco1.tcl` too), the case builders' common opening in
`model/gen_cases.py` and declaration lists of the RTL; the ECO adds the
log wrapper of its own stages in `eco/eco.mk`, beside the Makefile's, and
two walks of the netlist in `eco/find_patch.py` (`duplicates --change`
from dc044e9). The DRC deck ran on the windows of
the die that `signoff` chooses. The macro figures rest on the kit's
typical-only macro models. `make ci` runs in CI on each landed commit.
