Run 13: the closing rounds of the routed ECO, run twice
=======================================================

Run 13 keeps run 12's flow up to the hold round of the routed ECO
(``9_eco_hold``) and adds two closing rounds (``9_eco_close`` and
``9_eco_close2``, ``flow/eco_close.tcl``) ahead of the final stage. It ran
twice at 12 threads, side by side: once in a copy of run 12's build folder,
where make found every stage up to ``9_eco_hold`` up to date by content
and ran only the closing rounds and the final stage (7 cores), and once in
a clean clone from an emptied build folder, every stage from synthesis on
(8 cores). ``make -j6 build/rxf_unit/final.gds`` ran on 35f3d59 in both;
the clean clone had first built run 12's flow on 2abcc2a to its final
stage, and each had run the closing rounds of earlier commits (below).

.. image:: run13_layout.png

The picture is run 13's final placement (``make picture``).

Why a closing round
-------------------

Run 12 missed setup at SS on 36 control outputs by up to 22.8 ps. Each
carried two or three hold buffers (about 70 ps at SS) from the flow's hold
repair. That repair, like every stage after the tree, loads the slow and
the fast corner in one session, and there the control clock takes the
slow corner's latency up to its divider at the fast corner too, so the
flow saw hold misses on those outputs that sign-off, one corner at a time,
does not: timed with one corner loaded, they had 71 to 78 ps of hold at
FF. Run 12 also left one routing marker, two M4.W.3 markers and two scan
enable pins over the slew limit at FF.

A closing round first times its input in six sessions, one mode and one
corner each (the judges), and then makes its edits from their tables in a
session with both corners, where it places only new and resized cells and
routes only the nets that it touches:

1. hold cells out of port paths that miss the 10 ps setup margin at SS,
   from the port end, while every judged mode and corner keeps 10 ps of
   hold on that port, each cell counted with its delay on that corner's
   worst hold path;
2. SLVT twins and larger sizes on the worst path of each register endpoint
   under the setup margin, each kept only when the endpoint gains and the
   worst judged endpoint does not lose;
3. a buffer ahead of a capture register's clock gate, where every register
   behind it keeps its margins with the buffer's delay (24 ps at SS, 14 ps
   at FF) and its clock passes the latest register clock by 10 ps at most;
4. hold buffers at endpoints under 10 ps (from ports) or 8 ps (between
   registers) of hold in any judged mode and corner, where setup keeps
   30 ps;
5. the far loads of a net over 92% of its slew limit on a buffer halfway
   from the driver, and an output over it on a driver of twice the drive;
6. the trunk nets on a rule of three widths and spacings (below), and the
   signal net that lay beside the trunk, routed again.

The second round repeats the first on its routed and extracted result.

The trunk's rule
----------------

Run 12's two M4.W.3 markers lay on a 153 nm jog of the trunk
(``clock_trunk_0_y``), and its spacing marker on a signal wire that the
hold round routed 60 nm from the trunk's M4 wire. The tree stage gives the
trunk twice the minimum width and spacing on M4 to M7. The deck's M4.W.3
to M7.W.3 flag a wire shorter than 481 nm whose width is an even multiple
of the minimum, and a wire wider than the minimum needs 72 nm to its
neighbours, which the rule's 48 nm did not hold the router to. Run 12's
trunk had other segments under 481 nm (117 nm at (53.1, 26.8) um), which
no marker named; the deck ran on 61 of the die's 304 windows. With three
widths and three spacings (72 nm on M4 and M5, 96 nm on M6 and M7) the
width is an odd multiple and the spacing covers the wide-metal rule. The
tree stage itself still creates the double rule, since changing it would
rebuild every stage from the tree on.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - commit
     - closing round
     - the flow's estimate at SS after it
   * - 9ad8ddf
     - one round: port hold cells out, sizes, hold buffers, slew, the
       wide trunk rule
     - -5.6 ps (``ctl_rst_n``), -3.8 ps on the read of
       ``pipe[0].u_pipe.u_frc_a``, -2.0 ps into ``s9_force_high[0][36]``;
       control outputs +24.9 ps
   * - 67af496
     - two rounds, and a read gate whose read data still missed setup
       moved to the net above its clock driver (53.4 ps earlier)
     - the move rerouted two upper nets of the tree: after the first
       round 126 hold misses at FF (down to -6.5 ps between
       ``pipe[1]`` registers), ``ctl_rst_n`` at -22.0 ps; stopped in the
       second round and taken out
   * - 35f3d59 (run 13)
     - two rounds; no read-gate move; the later-clock buffer an SLVT
       ``BUFx2`` with a bounded skew growth
     - below

The later clock for a capture register's gate found no gate in run 13:
the force banks' accumulators that their read paths reach have scan-in
paths with 15 to 21 ps of hold at SS, which a 24 ps buffer would break,
and the ``s9_force_high`` captures the same. A move of their read gate is
what remains, at the cost of skew.

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - output
     - run 13 and its clean rebuild
   * - ``7_cts.odb``, ``9_route.odb`` and ``final.v`` of run 12's flow
     - equal byte for byte to run 12's (1e46eceb227d, 991987ce1829,
       c265f23a317e); the SPEF body of ``9_eco_hold`` too
   * - extracted SPEF of both closing rounds
     - equal after the header (``9_eco_close`` b4cafa692238,
       ``9_eco_close2`` cf9c5236465d)
   * - ``final.v``
     - equal (75763f8167ac)
   * - ``9_eco_close.odb``, ``9_eco_close2.odb``, ``final.odb``
     - not equal byte for byte, as for run 12's routed ECO stages, while
       the extracted wires and the netlist are equal
   * - LEF and Liberty views (``make -j3 views-update`` in each folder,
       each on sign-off's parasitics of its own final database)
     - equal byte for byte (LEF 39e476adcf2f, Liberty at SS c4c30f40092b)
   * - the flow's last estimate (``make -j6 eco-report``)
     - equal, every mode and corner

Results
-------

The flow's last estimate (``make -j6 eco-report``, one mode and corner a
session, the flow's extraction of ``9_eco_close2``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 12
   * - setup WNS, ``func`` SS
     - -5.6 ps (``ctl_rst_n``), 9 endpoints under 0 ps: the read of
       ``pipe[0].u_pipe.u_frc_a`` into ``s10_accumulator[1][12]`` -3.7 ps
       and six more of its accumulators down to -1.2 ps,
       ``s9_force_high[0][36]`` -1.7 ps; control outputs +24.9 ps
     - -25.7 ps (control outputs), 46 endpoints under 0 ps
   * - setup WNS, ``func`` TT and FF
     - +36.2 ps and +58.4 ps
     - +19.4 ps and +43.7 ps
   * - hold WNS, every mode and corner
     - +8.0 ps (FF)
     - +0.5 ps (``shift`` FF)

The first round took 62 hold cells out of 37 port paths, sized or swapped
46 cells, put 15 hold buffers in (the ``shift`` hold at FF of the
scheduler's table data and ``scan_in[3]`` among them), gave the far 16 of
the 77 loads of the scan enable net that reached 323 ps of slew at FF a
buffer of their own, gave ``scan_out[4]`` and ``scan_out[5]`` a ``BUFx4``
driver (375 ps of slew at SS in the flow's estimate, with the SDC's 10 fF
load) and moved the three trunk nets to the wide rule. The second round
sized 14 cells. ``ctl_rst_n`` keeps its four hold cells: its ``shift``
hold at FF alone (8.2 ps) leaves no room.

Sign-off
--------

In run 13's folder, with run 13's views in ``views/`` and run 12's pending
rows, ``make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 12'``
(1,228 s for the ``signoff`` run)::

   SIGNOFF FAIL rxf_unit (not signed off): 25 passed; failed: routing,
   drc, electrical, record; open: slack; not applicable: frozen, antenna,
   levels, faults

* routing, drc, electrical and record failed only on their pending rows
  from run 12: each row named a miss that run 13 no longer has ("nothing
  fails under the pending row"). Their items all passed: no routing
  marker, no judged deck marker (on the 61 windows that the deck ran on),
  no pin over its slew or capacitance limit, and the record's figures
  within 2% (setup -0.0037 ns against the recorded +0.0023 ns). The rows
  were taken out.
* slack: setup -3.7 ps at SS on 8 of 20,894 endpoints, 12.7 ps in all:
  the read of ``pipe[0].u_pipe.u_frc_a`` into ``s10_accumulator[1][12]``
  (-3.7 ps), ``[1][13]`` (-1.8 ps), ``[1][10]`` (-1.7 ps), ``[1][11]``
  (-1.4 ps) and three more, and ``s8_force[2]`` into
  ``s9_force_high[0][36]`` (-1.7 ps). Outputs +27.7 ps (``ctl_data_enable[0]``
  into ``s_axi_rdata[8]``). Hold +7.8 ps (``ctl_rst_n`` in ``shift`` at
  FF), +8.0 ps between registers at FF, +23.9 ps at SS.
* rebuilt: 4 of 4; clocks: 13 of 13 (port skew, clock slew, tree).
* power 31.19 mW on the workload (TT), cell area 12,090 um2, wire length
  386,690 um.
* Own checks: all passed but the listed skew (clock report: skew 89.6,
  70.8 and 62.0 ps at SS, TT and FF; insertion 316.6 ps, ``ctl_clk``
  317.3 ps, tap 86.0 ps, divider and mux 102.6 ps, control subtree 128.7
  ps).

With those rows taken out, ``make signoff`` ran again on the same
database and views (the ``signoff`` run 867 s)::

   SIGNOFF OPEN rxf_unit (not signed off): 29 passed; open: slack; not
   applicable: frozen, antenna, levels, faults

Routing, drc, electrical and record now pass, and slack is open on its
pending row with the same figures. The own checks then ended in "no
unlisted failure": every one passed but the listed skew.

What the read path needs
------------------------

The force bank's read data leave the macro 240 ps after its read clock
(218 ps in the typical-only view, with the 10% derate), whatever the load,
and cross about twenty SLVT cells of the accumulator's add to
``s10_accumulator[1]``. The read gate already takes its clock one level up
the tree (run 12's record), and its ``ICGx5`` drives a 25 fF wire to the
macro, 82 ps at SS. The accumulators' own clocks arrive 302 to 304 ps at
SS, 13 to 15 ps before the latest register. What run 13 tried and left:

* a later clock for the accumulators' gates: their scan-in paths keep 15
  to 21 ps of hold at SS, less than the 24 ps of the buffer;
* the read gate a further level up: 53 ps earlier by the session's
  estimate, which would take the skew past 130 ps; the reroute of the two
  upper clock nets that it touched left 126 hold misses at FF.

Each remaining way costs more than a closing ECO: the gate moved beside the
macro with its clock wire driven by the tree's buffer, hold padding on the
scan-in paths with a later accumulator clock, or the read path's logic or
placement changed, which is a new run from synthesis or placement.

The mirroring, tried again
--------------------------

The README's ``tool:`` row says that ``optimize_mirroring`` followed the
process's memory layout. On run 12's placed database, whose HPWL equals
the pre-mirror database of run 11 (310,074 um), seven fresh sessions
mirrored 20,261 cells each and wrote equal databases: two from each of two
folders (one with a longer name), two of those with a longer environment,
one with address randomisation off, and two started by make from the clean
clone and from the development checkout. The difference did not show
again; the sessions that gave 20,260 in run 11 ran the placement's repair
first. The row stays, and the flow still does not mirror.
