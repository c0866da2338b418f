Run 15: the force-bank read registered
======================================

Run 15 is the first flow run of the RTL change cea9699, made as the
candidate for release 1.4. It meets the skew requirement and misses setup
at SS, so it is not released. ``make -j6 final`` ran on 5c24ec4 in a clean
clone from an emptied
build folder, every stage from synthesis on at the flow's 12 threads. Its
twin is the build folder of the working checkout, which took the same
RTL through the tree stage for the judgement below and then ran the
rest of the same commit's flow beside it.

.. image:: run15_layout.png

The picture is run 15's final placement (``make picture``).

Why the change
--------------

Runs 12 to 14 missed the skew limit at SS (89.6 ps against 80 ps) while
the tree itself held every sink within 51.0 ps at its stage (run 11's
record). The four force banks' read data left the macro 240 ps into the
cycle at SS, and the forward select and the 40-bit saturating add of the
accumulate followed in the same cycle. Those paths needed their read
clocks 10 to 59 ps earlier than the tree gave them, so the routed ECO
moved each force bank's read gate to the net above its driver, 62 to 69 ps
earlier, which set the skew. In run 14's sign-off the read of
``pipe[0].u_pipe.u_frc_a`` into ``s10_accumulator[1][12]`` was still the
worst setup path (+2.7 ps).

The RTL now presents the read address in stage 8 and registers the read
word in stage 9 (``s9_read_word``). The accumulate add starts from that
register, ``LATENCY_RW`` stays 12, and an update three cycles after the
last of the same word takes the write data as its read word (the
specification, section "Force-bank update", gives the schedule).

The flow changed with it:

* The routed ECO no longer moves read gates (``flow/eco_route.tcl``), and
  no stage moves a clock pin outside the skew window.
* The tree stage creates the trunk's rule of three widths and spacings,
  so the closing ECO neither changes the rule nor routes a listed net
  again.
* Register gate groups keep their registers within a 20 um box. Halving
  by count alone put the reset pins' first registers in the sparse
  southwest behind a gate 20 um away, shared with registers 40 um north,
  and in run 14's sign-off that clock reached ``ctl_rst_n``'s register
  47 ps before the mean register clock at SS and 31 ps after it at FF.
* Rules that changed no cell in runs 12 to 14 were taken out: the routed
  ECO's removal of hold cells from port paths and its clock-driver split,
  and the closing rounds' later-clock buffer. Their history stays in
  those runs' records.

Judged at the tree stage
------------------------

The twin's tree stage ran on the new RTL with the new tree settings, and a
trial ran the new tree stage alone on run 14's placed database (old RTL),
to tell the tree's share from the RTL's. Figures at SS with the tree's own
clocks and the placement's wire estimate (``flow/cts.tcl``'s own summary,
``make report-cts`` and ``make report-clock`` on ``7_cts.odb``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - trial: new tree, old RTL
     - run 15's twin
   * - placed setup WNS at SS, ideal clocks
     - -54.7 ps
     - (run 14's placement)
     - -5.3 ps
   * - tree stage setup WNS at SS
     - -51.3 ps (the read of a force bank into ``s10_accumulator``)
     - -66.6 ps (the same read)
     - -38.4 ps (``s9_force_high``, the stage-9 multiplier)
   * - tree stage setup TNS at SS
     - -3,602 ps
     - -3,740 ps
     - -4,141 ps
   * - skew over every sink, SS / TT / FF
     - 51.0 / 47.2 / 47.3 ps
     - 48.4 / 42.2 / 40.0 ps
     - 47.7 / 43.1 / 41.8 ps
   * - insertion at SS, ``clk`` / ``ctl_clk``
     - 321.9 / 321.7 ps
     - 325.2 / 321.7 ps
     - 323.6 / 327.0 ps
   * - ``ctl_rst_n``'s first register against the mean register clock,
       SS / FF
     - -0.6 / +1.3 ps
     - -16.2 / -3.1 ps
     - -22.9 / -7.6 ps

The change did what it was for at the tree stage: the read into
``s9_read_word`` keeps 650 ps of slack, the accumulate paths into
``s10_accumulator`` stand at -15.9 ps like the other register stages
before routing, and the tree's spread over every sink shrank. The
placement met its -50 ps aim for the first time since run 6 (-5.3 ps,
against run 14's -54.7 ps). The worst path moved to the stage-9
multiplier, 36.7 and 37.6 ps short at the tree stage on both pipelines,
where run 14's tree stage read -14.5 and -2.5 ps with the old RTL and the
trial -14.9 and -2.3 ps. The tree settings therefore do not explain it,
and the placement of the new RTL does. The read address now comes from
``s7_replica`` and ``s7_slot``, which were placed beside the force banks
(x 127 to 133 um, where run 14 had them at 80 to 86 um), and the picture
shows pipeline 0's table stages (s5 to s7) spread into the force stages'
area in the northeast. The stage-9 registers spread east with them
(``s9_force_high`` up to x 174.7 um against 166.8 um), and the routed
stage-9 paths came out about 7 to 14 ps longer (931.6 and 935.8 ps in
pipelines 0 and 1 against 925.2 and 921.9 ps in run 14's stage-balance
report).

Routed and signed off
---------------------

The twin ran the rest of the flow; its routed ECO resized 3 clock drivers
and put in one hold buffer, the first closing round sized 67 cells and put
in 3 hold buffers, split one net for slew and resized 2 output drivers, and
the second sized 10 cells and gave 10 capture gates their LVT twins (6.2
to 7.8 ps later at SS). No hold cell came out of a port path: the first
round found none that every judged mode and corner could spare.

``make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 8'`` in the
twin's folder::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.021037 ns (at least 0),
           pipe[1].u_pipe.s8_force[3]$_DFF_P_/QN to
           pipe[1].u_pipe.s9_force_high[0][36]$_SDFF_PN0_/D; 4 of 21420
           endpoints miss, by 0.05095 ns in all
   SIGNOFF FAIL rxf_unit (not signed off): 27 passed; failed: slack,
   rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views were still release 1.3's;
the twin's views are committed with this record. ``record`` compares with
release 1.3's recorded figures. The own checks:

.. list-table::
   :header-rows: 1

   * - figure, sign-off's parasitics
     - run 15 (twin)
     - run 14, release 1.3
   * - skew over every sink, SS / TT / FF
     - 44.7 / 36.2 / 35.0 ps (pass)
     - 89.6 / 70.8 / 62.3 ps
   * - insertion at SS, ``clk`` / ``ctl_clk``
     - 304.9 / 321.5 ps
     - 316.6 / 317.3 ps
   * - tap, divider and mux, control subtree
     - 86.1, 102.5, 132.8 ps
     - 86.0, 102.6, 128.7 ps
   * - setup WNS at SS
     - -21.0 ps (stage-9 multiplier); ``ctl_rst_n`` -10.1 ps
     - +2.7 ps (a force bank's read); ``ctl_rst_n`` +4.7 ps
   * - hold WNS
     - +9.1 ps (FF, ``func`` and ``shift``, between registers)
     - +7.9 ps (``ctl_rst_n`` in ``shift`` at FF)
   * - clock slew at TT
     - 44.3 ps
     - 44.5 ps
   * - stage balance
     - 78.7% to 93.6%
     - 79.1% to 93.4%
   * - SLVT share
     - 12.88%
     - 11.70%
   * - power (TT, workload), cell area
     - 31.44 mW, 12,182 um2
     - 31.18 mW, 12,090 um2
   * - macro power, force banks on the workload
     - 0.72 to 0.78 mW (7.74 mW for all ten macros)
     - 0.72 to 0.78 mW (7.74 mW), in its twin's report
   * - IR drop VDD / VSS
     - 0.79% / 0.88%
     - 0.81% / 0.87%
   * - wire length
     - 395,080 um
     - 386,690 um

Every other check of ``signoff`` passed, with coverage at 99.9% of lines
and 97.2% of branches and mutants at 29 of 30 (all) and 19 of 20
(control), as in run 14.

In that run the scan shift simulation did not finish: the script that
prepares the netlist (``scripts/gatesim_netlist.py``) walked from every
flop through buffers and AO22 cells to find the ones that drive a clock,
without remembering the nets that it had walked, and on run 15's netlist
the reconvergent AO22 logic multiplied its frontier at every level. It
ran 35 min and was stopped, so the check failed. The walk now takes each
net once (2 s on run 15's netlist, and the same output as before on run
14's), and ``make own-checks`` then passed every own check on the same
database: utilization and SLVT share, skew and insertion, stage balance,
macro power, scan shift (8 chains of 1,273 and 1,274 flops, 3 lockup
latches), the four-state reset, the random-start runs and the self-tests.

What limits setup
-----------------

The four failing endpoints at SS:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - cause
   * - ``pipe[1].u_pipe.s9_force_high[0][36]``
     - -21.0 ps
     - 939 ps of data path from ``s8_force[3]``, whose gate hangs on a
       leaf of 16 gates (70 ps at SS) and clocks it at 292.5 ps, while the
       capture gate's leaf clocks at about 232 ps
   * - ``pipe[0].u_pipe.s9_force_high[0][72]``, ``[73]``
     - -15.6, -4.1 ps
     - the same multiplier in pipeline 0, launched at 293.6 ps
   * - ``u_clock_reset.ctl_rst_n_pin``
     - -10.1 ps
     - its clock arrives at 225.8 ps at SS, 59 ps before the mean
       register clock that the input budget counts from, and the three
       hold buffers that the port needs at FF stay on the path

The gate groups within 20 um did not fix ``ctl_rst_n``. They gave the
pin register a gate of its own beside it, but that gate hangs on a leaf
of three gates whose net also reaches gates 20 um away, so the clock is
fast at SS, where cell delays dominate, and relatively late at FF, where
the wire's share is larger (the register sat 21 ps after the mean at FF
in the flow's extraction of ``9_eco_hold``). Hold at FF keeps its three
hold buffers, and they cost the setup at SS.

A move of the launching gate to an earlier leaf net within the skew
window was looked at on the routed database and not made: for pipeline
1's gate (``clock_leaf_gate_304``) the leaf ``clkbuf_leaf_37`` 33 um away
arrives 24.5 ps before its present leaf, but pipeline 0's gate has no
leaf within 40 um more than 5.5 ps earlier, so the move would not close
the stage. The next attempt is the multiplier itself or the placement of
stages 5 to 9, not the clock.

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - output (MD5, first 12 digits)
     - run 15 and its twin
   * - ``1_synth.v``, ``6_place.odb``, ``7_cts.odb``, ``9_route.odb``
     - equal byte for byte (ea95defee9ae, ef96fcc15e85, 327ebd22181f,
       6721af609ebe)
   * - ``9_eco.odb``, ``9_eco_route.odb``, ``9_eco_hold.odb``
     - equal byte for byte
   * - extracted SPEF of every routed ECO stage and both closing rounds,
       without the date line
     - equal (the second closing round's b4b8626d9e11)
   * - ``final.v``
     - equal (2deced0b143e)
   * - ``8_route_global.odb``, ``9_eco_close.odb``, ``9_eco_close2.odb``,
       ``final.odb``, ``final.gds``
     - not equal byte for byte, while the next stage's database, the
       extracted wires and the netlist are equal, as for the routed ECO
       stages of runs 12 to 14

The mirroring, tried again
--------------------------

The placement stage ran as it did before the flow dropped the mirroring
(``optimize_mirroring`` after the legal placement) on run 15's
``5_place_global.odb``, in two fresh sessions at the flow's 12 threads,
started side by side from the release clone and from the working
checkout with build folders of different name lengths. Both mirrored
21,582 cells (HPWL 314,984.3 to 310,836.1 um) and wrote equal databases.
Run 14's pair on its own input had mirrored 20,260 and 20,261 cells, so
the flow still does not mirror.
