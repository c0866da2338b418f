Run 9: a routed ECO on run 8's database
=======================================

Run 9 adds two stages after the swap ECO's shift round: ``9_eco_route``
(``flow/eco_route.tcl``), which edits clock connections, clock drivers and
port paths, and ``9_eco_hold`` (``flow/eco_hold.tcl``), a hold round on
what the first one left. Every earlier stage's inputs are unchanged in
content from run 8's release commit, so their databases are run 8's, built
from an emptied build folder at 89cea11; ``make`` ran no earlier stage
again. Each stage makes edits chosen by rules from the timing of its own
session, places only the cells that it adds or resizes, routes only the
nets that it touches, and extracts the result in a session of its own.

Causes on run 8's routed database
---------------------------------

Read on ``9_eco_shift.odb`` with the flow's extraction, before any change.
The flow's figures here equal sign-off's for paths between registers
(-19.4 ps at SS, 40 endpoints, in both).

* Setup, ``pipe[0].u_pipe.s10_accumulator[1]`` (-19.4 ps): the force bank
  ``u_frc_a`` launched its read data at 238.8 ps. Its read gate hangs two
  levels above its leaf, as planned, but on ``clkbuf_1_1_0``, a
  ``BUFx12f`` with eight loads (50 fF) whose output slew at the read
  gates' clock inputs was 111 ps at SS; the gate (``ICGx5``) then took
  85 ps, and the two levels of early launch were gone (capture at
  235.2 ps). The paths out of those registers kept +43.8 ps, their hold
  at FF +14.7 ps, the gate's enable 464 ps of setup slack, and no path
  into the macro is captured on its read clock. The 25-cell cone had no
  LVT cell left.
* Clock slew at TT (68.8 ps on 17 pins): the registers of
  ``u_energy.high[0]`` are driven by the leaf buffer
  ``clkbuf_leaf_27_clock_trunk_1_y`` (``BUFx12f``, 31 loads), at 79.0 ps
  of slew at SS, not by a gate copy as run 8's record had it.
* Hold in ``shift`` (-2.9 ps at SS, -2.1 ps at FF): ``scan_in[0]`` and
  ``scan_in[1]`` reach the first flop of their chains through the port's
  wire alone, and sign-off read the same two paths at +3.5 ps and +3.9 ps
  in ``func``.

The flow's two-corner sessions read setup at SS at -34.6 ps on the response
masks, which sign-off, one corner at a time, read at +40.2 ps: the control
clock's latency mixes the two corners there. The new ``make eco-report``
times the ECO's database one mode and one corner a session, with the mode's
constraints as sign-off reads them; it is the flow's last estimate below.
On run 8's database it read what sign-off read for register paths, and
port paths worse than sign-off, since the port budgets count from the
register nearest the mean clock arrival, which each session chooses for
itself:

.. list-table::
   :header-rows: 1

   * - path (run 8's database)
     - flow, one corner
     - sign-off
   * - setup, ``s10_accumulator[1]``, ``func`` SS
     - -19.4 ps
     - -19.4 ps
   * - hold, ``s6_slot`` to ``s7_slot``, ``func`` FF
     - +6.8 ps
     - +6.8 ps
   * - hold, ``scan_in[0]``, ``func`` FF
     - +0.5 ps
     - +6.3 ps
   * - hold, ``scan_in[1]``, ``shift`` FF
     - -16.7 ps
     - -2.1 ps
   * - hold, ``scan_in[0]``, ``shift`` SS
     - -3.2 ps
     - -2.9 ps

The edits
---------

1. A read gate whose macro launches paths under the ECO setup margin
   (10 ps) at SS moves to the net one level above its driver, if its
   enable and the paths captured on that clock keep 100 ps, against the
   70 ps that the move gained in a trial on run 8's database. On run 8:
   ``pipe[0].u_pipe.u_frc_a.u_read_gate.u_icg``, from
   ``clkbuf_1_1_0_clock_trunk_1_y`` to ``clknet_0_clock_trunk_1_y``.
2. A clock driver whose register clock pins' slew at SS is over 65 ps is
   resized (``BUFx12f`` to ``BUFx16f``, ``ICGx3`` to ``ICGx5``), or split
   when over 75 ps: a copy on the same input takes the half of its loads
   away from it. On run 8: ``clkbuf_leaf_40`` (68.2 ps) resized,
   ``clkbuf_leaf_27`` (79.0 ps) split, its copy taking 15 of 31 loads.
3. A path from an input port under 10 ps of hold at either corner gets a
   ``BUFx2`` in front of its endpoint: ``scan_in[0]`` (+0.5 ps) and
   ``scan_in[1]`` (-1.9 ps).
4. An input port path under the setup margin at SS loses hold buffers of
   the flow's hold repair, from the port end, while its hold keeps 5 ps:
   ``ctl_rst_n`` (-1.8 ps of setup at SS, +18.7 ps of hold at FF in the
   ECO's session) loses ``hold22108`` (11.0 ps at FF).

5. The hold round (``9_eco_hold``), on the extracted result of the four
   edits: a ``BUFx2`` in front of each register endpoint under 8 ps of
   hold at either corner, on ``clk`` to ``clk`` paths with 30 ps of setup
   slack or more. The split leaf also drives register clock gates of
   ``u_scheduler``, and 12 scan hops (Q to SI) between its two halves
   read -4.4 ps to -0.8 ps at FF; 23 endpoints got a buffer, all with
   more than 850 ps of setup slack.

Placement legalised the new and resized cells alone (at most 4.9 um of
displacement), and the router's incremental mode and the detailed router
routed the touched nets again: 11 nets in ``9_eco_route`` (1,087 s, 0
violations) and the 23 buffers' nets in ``9_eco_hold`` (914 s, 0
violations).

Attempt 9a: edits 1 to 3
------------------------

The first version of the stage (fb0a884) resized ``clkbuf_leaf_27`` to
``BUFx16f`` rather than splitting it, and had no edit 4. It routed 9 nets
again with no violation (stage 1,301 s, of which the detailed route 9 min
22 s at 12 threads), and ``make signoff`` on it gave::

   SIGNOFF OPEN rxf_unit (not signed off): 27 passed; open: slack, clocks

* Setup at SS: -13.5 ps on one endpoint, ``ctl_rst_n`` into the reset
  synchroniser ``u_clock_reset.ctl_rst_n_pin``. Sign-off took
  ``u_scheduler.table_data[30]`` (285.8 ps) as the reference for the
  port budget; the synchroniser is clocked at 225.9 ps, and its input ran
  through four hold buffers and the input buffer (85 ps). The flow read
  its hold at FF at +18.3 ps. Between
  registers, the worst setup slack was +5.3 ps (``u_energy.low`` into
  ``u_energy.high[0][94]``, +11.1 ps before the leaf was resized, since
  its registers are now clocked earlier); the accumulator group went from
  -19.4 ps to above +7.4 ps.
* Hold: +8.1 ps worst over both modes and every corner.
* Clock slew at TT: 64.6 ps on 9 pins of the resized leaf: most of its
  slew comes from the length of its net.
* Own checks: all pass except insertion and skew (listed): the moved read
  clock is the earliest clock pin at 210.0 ps, so skew over every sink
  reads 126.7 ps at SS (99.6 ps at TT, 86.7 ps at FF) and insertion
  336.8 ps.

The split in edit 2, edit 4 and the hold round were added for attempt 9b.

Attempt 9b
----------

The whole stage set of this record (``9_eco_route`` with edits 1 to 4,
then ``9_eco_hold``) on becba99, ``final`` from ``9_eco_hold``, the views
rebuilt (6a41ed8), and ``make signoff SIGNOFF='signoff run
signoff/rxf_unit.toml -j 12 --record'``. That run failed only on the
pending list: every timing item of the slack check passed, and the row
that listed them had to go. With the row removed (b777927) the whole
``make signoff`` ran again; its figures are below and in the README.

The flow's last estimate (``make eco-report``, one mode and corner a
session, on ``9_eco_hold``'s extraction) and sign-off, on the same
database:

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (sign-off)
     - run 9, flow estimate
     - run 9, sign-off
   * - setup WNS, ``func`` SS
     - -19.4 ps, 40 endpoints
     - +5.3 ps (registers, ``u_energy.low`` into ``u_energy.high[0][94]``);
       ``ctl_rst_n`` above +10.9 ps, the flow choosing another reference register
     - +2.4 ps (``ctl_rst_n``), +5.3 ps between registers
   * - setup WNS, ``func`` TT and FF
     - pass
     - +56.9 ps, +76.2 ps
     - +46.8 ps, +68.7 ps
   * - hold WNS, ``func`` SS, TT, FF
     - +3.5 ps (SS, ``scan_in[0]``)
     - +29.6, +16.1, +5.7 ps
     - +29.6, +16.1, +5.7 ps
   * - hold WNS, ``shift`` SS, TT, FF
     - -2.9 ps (SS), -2.1 ps (FF)
     - +29.6, +16.1 ps; FF -7.1 ps on ``ctl_rst_n`` and two more port paths
     - +29.6, +16.1, +5.7 ps
   * - clock slew at TT
     - 68.8 ps on 17 pins
     - (not reported)
     - 62.6 ps on 9 pins
   * - cells, SLVT share
     - 91,123, 10.54%
     - 91,148, 10.5%
     - 91,148, 10.53% (own report)

The 5 ps of hold that the block keeps for the top level is met at +5.7 ps
(``u_scheduler.issue_atom_b[61]`` into ``queue_atom_b[0][61]``, a scan hop
with an ECO buffer, at FF). Setup at SS between registers has +5.3 ps, the
input port ``ctl_rst_n`` +2.4 ps; the flow's estimate of +10 ps between
registers was not reached: ``u_energy.high[0][94]`` lost 5.8 ps when its
leaf was first resized, and ``pipe[0].u_pipe.s9_force_high[0][72]`` had
+6.8 ps in run 8 already. The flow's port figures in ``shift`` at FF stay
about 14 ps worse than sign-off's, as on run 8.

The clock slew miss is not fixed by splitting the leaf: the 9 registers
of ``u_energy.high[0]`` that read over 60 ps at TT read 64.6 ps with the
leaf resized and 62.6 ps with it split. The rest of the slew is the length
of their net, which a cluster of their own in the tree stage would take.

The whole run on b777927::

   SIGNOFF OPEN rxf_unit (not signed off): 28 passed; open: clocks;
   not applicable: frozen, antenna, levels, faults, record

Other sign-off figures: IR drop VDD 0.80%, VSS 0.95%; power 31.62 mW on
the workload at TT; 0 router violations, opens and shorts; the DRC deck
clean on its 61 windows; ``rtl`` proves 9,994 of 10,002 registers and every
port, output, clock, reset and macro input, with the 8 other compare
points the same over 64 random runs of 20,000 cycles. Figures went to
``runs/signoff.csv`` with ``--record``.

Own checks (``make own-checks`` in the same ``make signoff``, on
sign-off's SS parasitics): utilization 57.2%, SLVT 10.53%, stage balance
79.9% to 95.6%, macro power 7.74 mW, scan shift (8 chains of 1,242 and
1,243 flops), four-state reset and random-start resets pass; insertion
and skew fail, listed: skew 126.7 ps at SS, 99.6 ps at TT, 86.7 ps at FF,
from the moved read clock of ``pipe[0].u_pipe.u_frc_a`` at 210.0 ps to
``pipe[0].u_pipe.s11_share_b[0][49]`` at 336.8 ps, and the control subtree
162.9 ps; insertion 336.8 ps and ``ctl_clk`` 356.3 ps are within their
limits.

The layout picture is ``run9_layout.png``.

CI time
-------

The stop before this run measured 30 min 36 s for ``.ci/run`` on a clean
clone. Global placement, measured here alone on run 8's ``4_scan.odb``:

.. list-table::
   :header-rows: 1

   * - threads
     - Nesterov to the first timing-driven iteration
     - first timing-driven iteration (repair_design)
     - second iteration
     - global placement in all
     - scan stitching
   * - 3
     - 41 s
     - 624 s
     - 88 s
     - 772 s
     - 111 s
   * - 12
     - 33 s
     - 686 s
     - 96 s
     - 834 s
     - 106 s

The first timing-driven iteration's ``repair_design``, at 63% overflow,
takes 10 to 11 minutes whatever the thread count, and sets the time of the
CI flow part: synthesis 211 s, floorplan, grid and scan 136 s, global
placement and stitching about 940 s, then the early sign-off (3.0 min on
the stop before). The function part took 464 s on three cores of its own.
Fewer timing-driven iterations, or a later first one, change every later
stage's placement, so they wait for a full run.

What went unchecked
-------------------

* Edit 1 is useful skew outside the 80 ps window; its cost in skew is in
  the own check's figures, and its gain was judged on the extracted
  routed database only.
* Edit 4's hold margin rests on the flow's port figures being worse than
  sign-off's at FF (table above, by 5.8 ps in ``func`` and 14.6 ps in
  ``shift``), which held on run 8's database.
* The stages before ``9_eco_route`` were not run again for this run.
* ``flow/eco_hold.tcl`` repeats the 60 lines of placement and routing of
  ``flow/eco_route.tcl`` (``duplicates`` finds them). Moving them into a
  file that both read changes ``9_eco_route``'s inputs and so reruns it;
  that waits for the next run of the stage.
