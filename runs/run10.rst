Run 10: the whole flow from an emptied build folder
===================================================

Run 10 builds the frozen RTL from an emptied build folder to a filled GDS
with one flow, at 12 threads, and signs it off with ``make signoff``. Its
stages up to the detailed route are run 8's flow unchanged; the routed ECO
of run 9 gets three rule changes, each from a figure of run 9, and its two
stages now share one file for their set-up, placement and routing. CI
places the design without the timing-driven iterations.

Causes on run 9's database
--------------------------

* Clock slew at TT (62.6 ps on 9 pins): run 9's ECO split the leaf
  ``clkbuf_leaf_27_clock_trunk_1_y`` by location, and the copy, placed at
  the centre of the half that it took, clocks that half at 18 to 21 ps of
  slew. The
  buffer itself stayed where the tree builder had put it, at x = 47.3 um,
  the west end of the half that it kept, whose registers of
  ``u_energy.high[0]`` stand 11 to 19 um east of it::

     u_energy.high[0][47]$_SDFF_PN0_/CLK    58.3   87.2  slew 62.6
     u_energy.high[0][66]$_SDFF_PN0_/CLK    61.1   87.8  slew 62.5
     u_energy.high[0][64]$_SDFF_PN0_/CLK    60.1   89.1  slew 62.3

  The flow's extraction reads the same 62.6 ps there as sign-off.
* Setup between registers (+5.3 ps, ``u_energy.low`` into
  ``u_energy.high[0][94]``): the resized leaf clocks the capture 5.8 ps
  earlier than in run 8, and no stage after the clock edits swaps a cell.
* CI (30 min 36 s on e6e54ae, 35 min 12 s on the stop of release 1.1): the
  first timing-driven iteration of global placement rebuffers every net
  (73,475 pins) in 10 to 11 minutes whatever the thread count. With its
  first iteration at 39% overflow instead of 63% the rebuffering ran at the
  same rate (about 7,300 pins a minute), so a later iteration does not
  shorten it.

The fixes
---------

1. A split clock buffer moves to the centre of the loads that it keeps, as
   its copy does (``flow/eco_route.tcl``, edit 2).
2. Clock drivers are resized from 62 ps of register clock slew at SS
   instead of 65 ps: TT read 0.87 times SS on leaf 27, but 0.90 times on
   the registers of ``pipe[0].u_pipe.s0_atom_i`` on leaf 40 after its
   resize (59.3 ps at TT, 65.6 ps at SS, on the trial below), so 65 ps at
   SS stood only about 1 ps under the limit, and 62 ps stands about 4 ps
   under it.
3. The hold round (``flow/eco_hold.tcl``) first swaps the LVT cells of the
   paths under the 10 ps setup margin at SS to SLVT, with the swap ECO's
   procedures, now in ``flow/eco_swap.tcl``, and undoes a swap that lies
   on a path under 15 ps of hold. Its hold buffers then go in over up to
   three rounds, so that an endpoint that one buffer leaves under the
   margin gets another.
4. ``flow/eco_edit.tcl`` holds the set-up, extraction, placement and
   routing that ``9_eco_route`` and ``9_eco_hold`` repeated.
5. CI runs global placement with ``PLACE_TIMING_DRIVEN=0``. The release
   flow keeps the timing-driven iterations: from run 8's ``4_scan.odb``
   without them, the placement stage's setup repair began at -202.9 ps of
   WNS and -182.3 ns of endpoint TNS over 2,076 endpoints, against
   -82.7 ps, -45.9 ns and 1,646 endpoints after the timing-driven placement
   of run 8. That trial was stopped during the repair.

Trial on run 8's database
-------------------------

Before the whole run, the ECO stages of fixes 1 to 4 ran on a copy of run
8's ``9_eco_shift.odb`` and its extraction (the stages that run 10 repeats,
see below). The first version of the hold round, with one buffer per
endpoint and the resize from 65 ps, left ``u_energy.high[1][4]/SI`` at
-1.6 ps of hold at FF, where its one buffer had taken it from -11.0 ps.
The moved buffer now stands 12 um east of the register gate
``_140147_``, which it drives and which clocks
``u_energy.high[1][4]``, so that register is clocked later, and the scan
hop into it comes from ``pipe[0].u_pipe.s4_active`` on the copy. Fixes
2 and 3 in full then gave, in the flow's one-corner report (``make
eco-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 9, flow
     - trial, flow
   * - setup WNS, ``func`` SS
     - +5.3 ps (``u_energy.high[0][94]``)
     - +7.4 ps (``pipe[0].u_pipe.s9_force_high[0][72]``)
   * - hold WNS, ``func`` FF
     - +5.7 ps
     - +8.1 ps
   * - hold WNS, ``shift`` FF (port paths)
     - -7.1 ps
     - -4.6 ps (``ctl_rst_n``)
   * - clock slew at TT, worst
     - 62.6 ps (9 pins over 60 ps)
     - 59.7 ps (``pipe[0].u_pipe.s0_atom_i[96]``, none over)
   * - edits
     - 1 read gate, 1 resize, 1 split, 23 hold buffers
     - 1 read gate, 7 resizes (leaf 40 and 6 register gates), 1 split,
       30 swaps, 36 hold buffers in 3 rounds

The swap found 42 paths under 10 ps in the two-corner session, where the
control clock's latency mixes the corners, and 30 LVT cells on them; its
second round found none left. The path that still holds the worst setup
slack, into ``s9_force_high[0][72]``, had +6.8 ps in run 8 already and no
LVT cell to swap.

The whole run
-------------

``make build/rxf_unit/final.gds`` ran from an emptied build folder on
6c2a988 and was restarted once, at the start of the placement stage, on
29e5538, which changed only the ECO stages' scripts; fixes 2 and 3 in full
(0f7d7b0) were committed before the run reached the routed ECO.
Synthesis to global placement took 2,367 s, and the restarted part
10,420 s, on a machine that ran the trial and CI beside it. ``make -j3 views-update`` then rebuilt the LEF and the Liberty
views (6a90894), the clock slew row left the pending list (56de428), and
``make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 12
--record'`` ran on 56de428, where every stage was up to date::

   SIGNOFF PASS rxf_unit: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

Stages repeated. Synthesis, the floorplan, the grid, the scan swap and
global placement wrote databases equal byte for byte to run 8's. The
placement stage did not: its repair logged the same figures, but
``optimize_mirroring`` mirrored 20,260 instances against 20,261 in run 8,
with the same inputs and thread count. From there the stages logged run
8's figures to the last digit through the tree, the hold stage and the
global route (-73.7 ps and -18,672.1 ps at SS in its two-corner session),
and the swap ECO's first round swapped 480 cells on 369 paths against 461
on 353, so the routed databases differ in detail. The routed ECO chose the
same edits as on the trial: the read gate of ``pipe[0].u_pipe.u_frc_a``
(launch slack -21.4 ps), seven resizes, the split of leaf 27, two port
hold buffers and one hold buffer taken out of ``ctl_rst_n``, 30 nets
routed again; the hold round swapped 13 cells and put in 34 buffers, 57
nets routed again, 0 violations in both.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9, sign-off
     - run 10, flow (``make eco-report``)
     - run 10, sign-off
   * - setup WNS, ``func`` SS
     - +2.4 ps (``ctl_rst_n``), +5.3 ps between registers
     - +8.7 ps (``s9_force_high[0][72]``); ``ctl_rst_n`` above it
     - +2.3 ps (``ctl_rst_n``), +8.7 ps between registers
   * - setup WNS, ``func`` TT and FF
     - +46.8 ps, +68.7 ps
     - +57.1 ps, +78.7 ps
     - +46.7 ps, +69.3 ps
   * - hold WNS, SS, TT, FF (both modes)
     - +29.6, +16.1, +5.7 ps
     - +29.7, +16.1, +8.1 ps; ``shift`` FF -3.3 ps on ``ctl_rst_n``
     - +29.7, +16.1, +8.1 ps
   * - clock slew at TT
     - 62.6 ps on 9 pins
     - 59.3 ps
     - 59.3 ps (``pipe[0].u_pipe.s0_atom_i[96]``), none over 60 ps
   * - cells, SLVT share
     - 91,148, 10.53%
     - 91,159, 10.6%
     - 91,159, 10.56% (own report)

Setup at SS keeps +2.3 ps on the input port ``ctl_rst_n``, whose budget
counts from the register nearest the mean clock arrival, and +8.7 ps
between registers; the flow's last estimate of +10 ps between registers
is not reached, since the path into ``s9_force_high[0][72]`` has no LVT
cell left. The worst hold at FF, +8.1 ps (``u_scheduler.queue_atom_b[0][64]``
into ``issue_atom_b[168]``), keeps the 5 ps for the top level. The flow's
port figures in ``shift`` at FF stay at least 11 ps worse than sign-off's.

Other sign-off figures: IR drop VDD 0.80%, VSS 0.94%; power 31.63 mW on
the workload at TT; 0 router violations, opens and shorts; the DRC deck
(258 rules) clean on its 61 windows; ``rtl`` proves 9,994 of 10,002
registers and every port, output, clock, reset and macro input, with no
difference over 64 random runs of 20,000 cycles. Figures went to
``runs/signoff.csv`` with ``--record``.

Own checks (``make own-checks`` in the same ``make signoff``, on
sign-off's SS parasitics): utilization 57.2%, SLVT 10.56%, stage balance
79.9% to 95.5%, macro power 7.74 mW, scan shift (8 chains of 1,242 and 1,243
flops), four-state reset and random-start resets (48 of 48 runs) pass; insertion and skew
fail, listed: skew 125.2 ps at SS, 98.2 ps at TT, 85.4 ps at FF, from the
moved read clock of ``pipe[0].u_pipe.u_frc_a`` at 209.5 ps to
``pipe[0].u_pipe.s11_share_b[0][49]`` at 334.7 ps, and the control
subtree 163.0 ps; insertion 334.7 ps and ``ctl_clk`` 355.8 ps are within
their limits.

The layout picture is ``run10_layout.png``.

CI
--

CI took 10 min 31 s on a clean clone of e207641 (``.ci/run``) with the
machine otherwise idle: synthesis 173 s, floorplan, grid and scan 122 s,
global placement and stitching 189 s, the early sign-off 136 s, the flow
part 452 s and the function part 372 s beside it. Earlier, a clean clone
of 0f7d7b0 took 17 min 13 s, of which
synthesis 200 s, floorplan, grid and scan 187 s, global placement and
stitching 430 s and the early sign-off 204 s, with the function part
(647 s) beside the flow part (829 s). The machine ran the trial's ECO and
the whole run at the same time, at a load of 17 to 30 on 15 cores; an
earlier clean clone of 6c2a988 took 26 min 8 s at a load of about 30.

What went unchecked
-------------------

* The clock slew at TT passes by 0.7 ps on the registers of leaf 40, which
  the resize took from 68.2 ps to 65.6 ps at SS; a split of that leaf was
  not tried.
* The placement stage is not repeatable to the byte at a fixed thread
  count (``optimize_mirroring``), so a rebuild of the release commit can
  differ from this run in detail.
* The swap round of the hold stage reads the two-corner session, whose
  setup figures on control clock paths are too low; its 13 swaps include
  cells on such paths.
* ``duplicates`` still pairs the hold buffer insertion of the two ECO
  stages (six lines alike in shape), the antenna loop of
  ``flow/eco_edit.tcl`` with that of ``flow/route.tcl``, and the six
  ``source`` lines that every back-end stage opens with.
* The non-timing-driven trial placement was stopped during its setup
  repair, so only its starting figures are known.
