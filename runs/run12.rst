Run 12: the new clock tree, run twice in two folders
====================================================

Run 12 builds the frozen RTL with the clock tree chosen in run 11 (every
register one gate below a leaf, clusters of 16 gates within 40 um, every
macro gate beside its nearest leaf buffer) and without cell mirroring. It
ran twice side by side from emptied build folders at 12 threads, each
pinned to 7 cores: the run itself in one folder, and a twin in a folder
with a longer name and one more environment variable, so that a result
that follows the process's memory layout would show. ``make
build/rxf_unit/final.gds`` started on 5420668 in both. Both were stopped
in the routed ECO and restarted at that stage on 5f587e4, which changed
only ``flow/eco_route.tcl`` (below); make reran the routed ECO and the
stages after it, and found every earlier stage up to date by content.

.. image:: run12_layout.png

The picture is run 12's final placement (``make picture``), with the always-enabled gates
and their tie cells among the registers that they clock.

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - stage output
     - run 12 and its twin
   * - ``1_synth.v`` to ``7_cts_shift.odb``, ``9_route.odb``,
       ``9_eco.odb``, ``9_eco_shift.odb``, ``final.v``
     - equal byte for byte (``7_cts.odb`` 1e0c5c75ae61, ``9_route.odb``
       aae02084a586, ``final.v`` 529cc71da606)
   * - extracted SPEF of the routed ECO and of the hold round
     - equal after the header, whose date line differs
   * - ``final.gds``
     - equal in every record but the 165 date records of the library and
       its structures
   * - ``8_route_global.odb``, ``9_eco_route.odb``, ``9_eco_hold.odb``,
       ``final.odb``
     - not equal byte for byte, though their logs are equal line for line
       and their instances, masters, locations, orientations, route guides
       and pin access points are equal (compared by script); the routed
       database after each of them (``9_route.odb``) and the wires that
       the extraction reads are equal

So the flow now repeats in everything that a later stage or a view reads,
in two folders. Four databases still differ in bytes that we could not
place, in stages that run the router's pin access; the next stage's
database is equal again.

The routed ECO's read gates
---------------------------

On the first pass, the routed ECO looked only for an earlier clock net
inside the skew limit, as run 11's candidates had planned. It found none:
the four force banks' read paths stood at -49.0 ps
(``pipe[0].u_pipe.u_frc_a`` into ``s10_accumulator[1][12]``), -13.9,
-6.8 and +0.1 ps at SS on the extracted wires, and the net above each read
gate's driver arrives about 62 to 69 ps earlier, while the skew limit left
at most about 40 ps. The stage now takes, where no net inside the limit
brings the launch slack to the 10 ps margin, the net that does with the
least gain, and says so (FLW-77). All four read gates moved, by 61.8 to
69.4 ps::

   [WARNING FLW-0077] pipe\[0\].u_pipe.u_frc_a.u_read_gate.u_icg: launch
     slack -49.0 ps needs 59.0 ps, more than the skew limit leaves (clock
     after 233.9 ps); moved 64.1 ps earlier

Results
-------

The flow's last estimate (``make eco-report``, one mode and corner a
session, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
   * - setup WNS, ``func`` SS
     - -25.7 ps (``ctl_data_enable[1]`` into ``s_axi_rdata[12]``), 46
       endpoints under 0 ps: ``ctl_rst_n`` -11.2 ps,
       ``s9_force_high[0][36]`` -8.5 ps, the read of
       ``pipe[0].u_pipe.u_frc_a`` -4.2 ps
   * - setup WNS, ``func`` TT and FF
     - +19.4 ps and +43.7 ps
   * - hold WNS, ``shift`` FF
     - +0.5 ps (``u_axi_regs.write_data[0]`` into
       ``u_scheduler.table_data[96]``)
   * - clock report on sign-off's SS parasitics (``make report-clock``)
     - skew 89.6 ps at SS, 70.8 ps at TT, 62.0 ps at FF, from the read
       clock of ``pipe[1].u_pipe.u_frc_a`` (231.7 ps) to
       ``u_energy.low[1][93]`` (321.3 ps); insertion 321.3 ps, ``ctl_clk``
       317.3 ps, tap 86.1 ps, divider and mux 102.6 ps, control subtree
       128.6 ps

Against release 1.2 (run 10) the skew at SS fell from 125.2 to 89.6 ps,
and at TT and FF it is inside 80 ps; the control subtree is inside its
150 ps budget (163.0 ps before), and the insertion fell from 334.7 to
321.3 ps. What is left of the skew is the four read clocks that the ECO
moved for setup: without them the sinks span 271 to 321 ps at the tree
stage.

Setup is no longer met at SS. The control outputs lose most: the
shorter control subtree brings ``ctl_clk`` about 35 ps earlier (317.3 ps
against 355.8 ps), while the output masks, which are ``clk`` registers
and launch one ``clk`` cycle before that edge, now stand behind a gate
and launch later. The worst of them also carries two LVT hold buffers
(``hold21472`` and ``hold21473``, 74 ps at SS) from the flow's hold
repair, which runs in two-corner sessions that give the fast corner the
slow corner's latency up to the divider, so part of that repair may not be
needed at sign-off. The hold round swapped 383 cells to SLVT and took 75
of them back for hold under 15 ps. The
register-to-register paths into ``s9_force_high`` lose a few ps, and
``ctl_rst_n`` keeps its three port hold buffers.

Sign-off
--------

In the twin's folder, with run 12's views in ``views/``, ``make signoff
SIGNOFF='signoff run signoff/rxf_unit.toml -j 8'``::

   SIGNOFF FAIL rxf_unit (not signed off): 24 passed; failed: routing,
   drc, slack, electrical, record; not applicable: lock, frozen, antenna,
   levels, faults

* rebuilt: 4 of 4, so the twin's LEF and Liberty views equal run 12's.
* slack: setup -8.5 ps between registers at SS (``s8_force[1]`` into
  ``s9_force_high[0][36]``, 10 endpoints) and -22.8 ps on outputs
  (``ctl_data_enable[1]`` into ``s_axi_rdata[12]``, 36 endpoints); hold
  +0.3 ps.
* routing: one M4 spacing marker between ``_018582_`` and
  ``clock_trunk_1_y`` at (91.0, 76.7) um, beside the trunk's end, where
  the routed ECO added the four read gates' wires. drc: two M4.W.3
  markers at (53.08, 59.86) and (53.28, 59.86) um.
* electrical: the scan enable pins of two clock gates (``_140174_``,
  ``_140173_``) at 0.323 ns of slew at FF, against 0.32 ns.
* record: the setup slack against the recorded +2.3 ps.
* Passed: the bench, coverage, mutants, equivalence, the proof against the
  RTL, gate simulation, LVS, placement, grid, IR drop, power (31.17 mW),
  the clock checks, constraints and exceptions, goals. The own checks pass
  but the listed skew (89.6 ps at SS), among them utilization (57.5%,
  SLVT 11.66%), stage balance, macro power (7.74 mW), scan shift and the
  reset simulations.
* lock was not applicable in the twin's folder, which has no locked
  limits beside it.

What failed or was not done
---------------------------

Setup at SS. After the runs, sessions of one corner each on the final
database and sign-off's parasitics listed the 46 endpoints under 0 ps at
SS and read the hold slack of the same endpoints at FF:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS (ps)
     - hold cells on the path, their delay at SS
     - hold at FF (ps)
   * - 36 control outputs (``s_axi_rdata``, ``s_axi_*ready``,
       ``s_axi_bvalid``, ``ctl_irq``), from the output masks
     - -25.7 to -8.7
     - 3, 68 to 77 ps
     - +71.4 to +77.7
   * - ``ctl_rst_n`` into its synchroniser
     - -11.2
     - 4, 69 ps
     - +22.0
   * - ``s9_force_high[0][36]`` and ``[72]`` of pipeline 0
     - -8.5 and -4.4
     - none
     - +95.5 and +124.6
   * - the read of ``pipe[0].u_pipe.u_frc_a`` into seven
       ``s10_accumulator[1]`` bits
     - -4.2 to -0.1
     - none
     - +88.3 to +105.6

The control outputs' hold buffers are not needed: alone at FF their hold
slack is over 70 ps, and taking the buffers out gives back about 70 ps at
SS. They come from the flow's hold repair in two-corner sessions, where
``ctl_clk`` takes the slow corner's latency up to the divider at the fast
corner too, so those sessions read the outputs' hold far worse than it is.
The same holds for ``ctl_rst_n``, whose flow session read 12.4 ps where
the one-corner session reads 22.0 ps. The next run should take hold
buffers out of port paths that miss setup, judging hold in a session of
the fast corner alone, and close the few ps left between registers by
swaps or sizing. None of this was tried in run 12.

The skew at SS (89.6 ps) comes from the four read clocks that the routed
ECO moved. Release 1.3 was not made, and release 1.2 (56de428) stays the
release.
