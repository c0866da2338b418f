Run 14: release 1.3, the capture gates' LVT twins
==================================================

Run 14 keeps run 13's flow and adds one rule to the second closing round
of the routed ECO (``flow/eco_close.tcl``): a capture register's clock
gate that the later-clock buffer would break takes its LVT twin. It is
release 1.3's run. ``make -j6 final`` ran on 14cc683 in a clean clone
from an emptied build folder, every stage from synthesis on at the flow's
12 threads (2 h 42 min, sharing the machine with the twin below and with
trials). Its twin ran the same commit in a copy of run 13's build folder,
where make found every stage up to the detailed route up to date and ran
the routed ECO, the closing rounds and the final stage again; there
``make -j3 views-update`` and ``make signoff`` ran, and its views were
committed. The release clone then ran ``make signoff`` with ``--record``,
``make -j3 views`` and ``make integration-figures``, as the README's
release section gives them.

.. image:: run14_layout.png

The picture is run 14's final placement (``make picture``).

Why the twin
------------

Run 13's sign-off found setup at SS 3.7 ps short on 8 endpoints: the read
of ``pipe[0].u_pipe.u_frc_a`` into seven of its accumulators
(``s10_accumulator[1][*]``) and ``s8_force[2]`` into
``s9_force_high[0][36]``. Their data paths were SLVT already, and the
closing rounds' sizing gained under 1 ps a cell there. Every one of those
registers stands behind an always-enabled ``ICGx3`` gate, and the rule
that clocks such a gate later through an SLVT ``BUFx2`` (24 ps at SS,
14 ps at FF) found no gate: the registers behind each gate capture paths
with 15 to 21 ps of hold.

Timed on run 13's final database with sign-off's parasitics, one mode and
one corner a session, the gate's LVT twin (same footprint, same pins)
gave its registers 6.4 to 7.3 ps of setup at SS and took about 3 ps of
their hold at FF. On the four gates of the failing endpoints (``clock_leaf_gate_509``,
``510``, ``456`` and ``497``) setup at SS went from -1.76, -3.71, -1.72
and -1.12 ps to +5.54, +3.10, +4.71 and +5.81 ps; the least hold behind
them went to 11.2 ps at FF (scan-in of ``s10_accumulator[1][12]``'s
gate), 16.9 ps at TT and 27.9 ps at SS, the same in ``shift``; the paths
that those registers launch lost 8 to 9 ps of setup and kept at least
36.7 ps. The clocks stay inside the latest register clock, so the skew at
SS and TT stays as it was (run 14: 89.6 and 70.8 ps; 62.3 ps at FF, where
run 13 read 62.0 ps).

The rule
--------

In the second closing round, after the sizing and the buffer rule, each
gate of a register endpoint still under the setup margin (10 ps at SS)
that the buffer leaves takes its LVT twin. The twin changes no wire, so
the session's timing after the swap is exact, and the swap stays only if:

* the endpoint gains and the worst judged endpoint under the margin does
  not fall;
* every register behind the gate keeps 10 ps of setup at SS on the paths
  that it launches, 8 ps of hold at SS and FF on the paths that it
  captures, and a clock no more than 10 ps after the latest register
  clock;
* every port that those registers capture keeps 10 ps of hold in each of
  the six judged modes and corners, with the clock's measured move (SS
  for SS and TT, FF for FF) taken off the judges' figures. The same port
  check now also bounds the buffer rule.

A first version checked the ports in the edit session only (``func``, SS
and FF). On run 13's database it also twinned ``clock_leaf_gate_0``, the
gate of the reset input's first register, and sign-off's ``shift`` hold at
FF on ``ctl_rst_n`` fell from 7.8 to 5.1 ps. With the judges' tables the
rule leaves that gate (13.9 ps of ``shift`` hold at TT).

Results
-------

The first closing round did what run 13's did (62 hold cells out of port
paths, 46 cells sized, 15 hold buffers, one net split for slew, two output
drivers resized, the trunk on the wide rule). The second sized 14 cells
and gave 13 gates their LVT twins, each 7.1 to 8.1 ps later at SS and 2.6
to 3.0 ps at FF by the session's timing:

.. list-table::
   :header-rows: 1

   * - gate
     - endpoint that chose it
     - setup at SS before and after, the flow's session
   * - ``clock_leaf_gate_510``
     - ``pipe[0].u_pipe.s10_accumulator[1][12]``
     - -3.8 to +3.0 ps
   * - ``clock_leaf_gate_456``
     - ``pipe[0].u_pipe.s9_force_high[0][36]``
     - -1.3 to +5.1 ps
   * - ``clock_leaf_gate_509``
     - ``pipe[0].u_pipe.s10_accumulator[1][13]``
     - -1.9 to +5.4 ps
   * - ``clock_leaf_gate_497``
     - ``pipe[0].u_pipe.s10_accumulator[1][0]``
     - -1.3 to +5.6 ps
   * - ``clock_leaf_gate_480``, ``507``, ``501``, ``488``, ``396``,
       ``489``, ``493``, ``492``, ``504``
     - nine more registers between 0.0 and 9.1 ps
     - +6.3 to +15.8 ps

``clock_leaf_gate_0`` kept its SLVT cell: the reset input's first register
behind it captures ``ctl_rst_n``, whose ``shift`` hold at TT (13.9 ps in
the judges' table) would fall under 10 ps.

The flow's last estimate (``make -j6 eco-report``, one mode and corner a
session, the flow's extraction of ``9_eco_close2``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 13
   * - setup WNS, ``func`` SS
     - -5.5 ps (``ctl_rst_n``), the only endpoint under 0 ps; +2.7 ps
       between registers (the read of ``pipe[0].u_pipe.u_frc_a`` into
       ``s10_accumulator[1][12]``); control outputs +24.9 ps
     - -5.6 ps (``ctl_rst_n``), 9 endpoints under 0 ps, -3.7 ps between
       registers
   * - setup WNS, ``func`` TT and FF
     - +36.2 ps and +58.4 ps
     - +36.2 ps and +58.4 ps
   * - hold WNS, every mode and corner
     - +8.0 ps (FF)
     - +8.0 ps (FF)

Sign-off
--------

``make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 8'`` in the
twin's folder, with its own views copied to ``views/`` by ``make -j3
views-update`` and the slack row taken out of ``signoff/pending``::

   SIGNOFF PASS rxf_unit: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

(``lock`` is not applicable there because that folder has no locked limits
beside it.)

* slack: setup +2.7 ps at SS (the read of ``pipe[0].u_pipe.u_frc_a`` into
  ``s10_accumulator[1][12]``), ``ctl_rst_n`` into its reset synchroniser
  +4.7 ps at SS, where the flow's own extraction reads -5.5 ps; outputs
  +27.7 ps at SS (``ctl_data_enable[0]`` into ``s_axi_rdata[8]``); hold
  +7.9 ps (``ctl_rst_n`` in ``shift`` at FF), +8.0 ps between registers at
  FF, +16.5 ps at TT and +25.3 ps at SS.
* clocks: clock slew 44.5 ps at TT (``u_swap.beta_a[8]``), port skew
  25.3 ps at SS on ``clk``; electrical: worst slew 274.8 ps at SS.
* power 31.18 mW on the workload (TT), cell area 12,090 um2, 91,360 cells,
  wire length 386,690 um, IR drop 0.81% (VDD) and 0.87% (VSS).
* Own checks: all passed but the listed skew (clock report: skew 89.6,
  70.8 and 62.3 ps at SS, TT and FF; insertion 316.6 ps, ``ctl_clk``
  317.3 ps, tap 86.0 ps, divider and mux 102.6 ps, control subtree 128.7
  ps). SLVT share 11.70% (run 13: 11.71%), stage balance 79.1% to 93.4%.

The release
-----------

In the release clone, once the twin's views were committed (c5aff2a,
which changes no flow file, so make found every stage up to date),
``make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 8 --record'``::

   SIGNOFF PASS rxf_unit: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

``lock`` passed against the locked limits beside the clone, ``rebuilt``
held the release's own LEF and Liberty views, rebuilt from its final
database, equal to the twin's committed ones (4 of 4), and every figure of
the run equals the twin's (setup +2.7 ps, hold +7.9 ps, 31.18 mW, 12,090
um2, 386,690 um). ``record`` is not applicable in a run that writes the
figures (``runs/signoff.csv``). The own checks then ended as in the twin:
every one passed but the listed skew (89.6, 70.8 and 62.3 ps at SS, TT and
FF). ``make -j3 views`` and ``make integration-figures VIEWS_RUN_NAME="run
14"`` followed; the figures of the integration notes are the release's.

With those figures and the record committed (cb598cc), ``signoff run
signoff/rxf_unit.toml -j 12 --release --out build/signoff_release`` in the
release clone::

   SIGNOFF PASS rxf_unit: 30 passed; not applicable: frozen, antenna,
   levels, faults

with every figure as above and the record within its bounds.

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - output (MD5, first 12 digits)
     - run 14 and its twin
   * - ``1_synth.v``, ``6_place.odb``, ``7_cts.odb``, ``9_route.odb``
     - equal byte for byte, and equal to run 13's (52276528a3bd,
       d48986c37d3f, 1e0c5c75ae61, aae02084a586)
   * - extracted SPEF of ``9_eco_route``, ``9_eco_hold`` and the first
       closing round, without the date line
     - equal, and equal to run 13's (be5bea67fe33, 2de4a8638e3c,
       0707d2787ba7): the new port check changed nothing in the first
       round
   * - extracted SPEF of the second closing round, without the date line
     - equal (a14fba19525d); run 13's differs by the 13 twins
   * - ``final.v``
     - equal (8bd286f25325)
   * - ``9_eco_close2.odb``, ``final.odb``, ``final.gds``
     - not equal byte for byte, as for the routed ECO stages of runs 12
       and 13, while the extracted wires and the netlist are equal
   * - LEF and Liberty views
     - the twin's were committed; the release's ``make signoff`` rebuilt
       its own from its final database and held them equal
       (``rebuilt``, below)
   * - the flow's last estimate (``make -j6 eco-report``)
     - equal, every mode and corner

The mirroring, tried again
--------------------------

The README's ``tool:`` paragraph says that ``optimize_mirroring`` follows
the process, not only the database. Run 13's seven fresh sessions of the
mirroring alone gave equal results. Here the placement stage ran as it
did before the flow dropped the mirroring: ``flow/place.tcl`` with
``optimize_mirroring`` after the legal placement, on run 14's
``5_place_global.odb``, in two fresh sessions at the flow's 12 threads,
started side by side from the release clone and from the twin's checkout
(a longer folder name and a longer environment), each on six cores of its
own. Their logs are equal up to the mirroring; one mirrored 20,260 cells
(HPWL 306,151.0 um) and the other 20,261 (306,150.8 um), and the written
databases differ. The flow still does not mirror.
