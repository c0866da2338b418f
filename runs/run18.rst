Run 18: the force-port and status change, release 1.6
=====================================================

Run 18 is the first flow run of the RTL of 6388a3f and the release run of
release 1.6. It holds ECO 1's ``LOG_PEEK`` in the RTL (65f5411) and the
mend of two defects of release 1.5 (6388a3f): the force pool's writers all
count against its room, so a step after a drain held by ``frc_ready`` keeps
every beat and its own step-end beat, and ``BUSY``, ``READY`` and
``CORE_RESET`` reach the control domain through copies that load only
between ``ctl_clk`` edges. ``ID`` reads 0x52584603. ``make -j6 final`` ran
in a clean clone from an emptied build folder, every stage from synthesis
on at the flow's 12 threads, on a new machine with no earlier build. There
was no twin this time.

.. image:: run18_layout.png

The picture is run 18's final placement (``make picture``).

Why the change
--------------

Release 1.5 replaced a j-force with zeros, or lost a step's step-end beat,
when a step without i-atoms followed a drain that ``frc_ready`` held. The
step-end entry of the held step waited for pool room while the next step's
drain started, and the drain's room check and the entry's write each left
the other out, so both took the last free entry in one cycle. The drain now
holds from a step's finish until its step-end entry is in the pool, and
both checks count every writer. The status bits came straight from ``clk``
registers into the control read mux, so a read on the ``ctl_clk`` edge of
a change returned the new value in a zero-delay simulation and the old one
in the layout. The bench's held-drain steps and its reads on every
``ctl_clk`` edge around each change fail on the RTL before the change and
pass after it (verification plan, sections "Held drains" and "Reads on
ctl_clk edges").

Judged at placement and at the tree stage
-----------------------------------------

Figures at SS, with the placement's wire estimate up to the tree stage and
the flow's own extraction after routing. The summaries of the routed stages
load both corners in one session, where the control clock takes the slow
latency up to the divider at FF too.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.4)
     - run 18
   * - synthesis
     - 77,644 cells, 13,883 um2
     - 77,029 cells, 13,845 um2
   * - placed setup WNS / TNS at SS, ideal clocks (aim -50 ps)
     - -1.1 / -2.0 ps
     - -8.2 / -16.8 ps (8 endpoints)
   * - tree stage setup WNS / TNS at SS, both corners loaded
     - -11.0 / -272 ps
     - +3.6 / 0 ps
   * - cells after the tree
     - 86,767
     - 86,582
   * - global route at SS, both corners loaded; overflow
     - -66.6 / -10,377 ps; none
     - -40.0 / -6,730 ps; none (M2 48.6% used)
   * - detailed route
     - 0 violations
     - 0 violations in 1,296 s

The routed ECO swapped 317 cells to SLVT on the paths under the setup
margin and 19 back where ``func`` hold at FF fell under 15 ps, resized 3
clock gates for slew, and its hold round put in 7 buffers at macro write
data pins. After it every path between registers kept the margin, and one
endpoint did not: ``ctl_rst_n`` into its pin register, at -20.0 ps at SS.

The ctl_rst_n pin register
--------------------------

Its budget is 170 ps after the mean register clock, and the register sits
beside its pin at the south edge, as the placement stage puts it. The tree
hung the gate of both reset pin registers (and of two scheduler registers
near them) on a level-3 net 66 um away, with no leaf buffer between. That
clock path ends in wire, whose delay is about the same at every corner,
while the mean register clock is made of cells. The judged session of the
first closing round, one corner at a time:

.. list-table::
   :header-rows: 1

   * - ``ctl_rst_n``, flow's extraction of ``9_eco_hold``
     - SS
     - FF
   * - mean register clock (the budgets' reference)
     - 284.4 ps
     - 153.1 ps (hold reference)
   * - the pin register's clock
     - 202.7 ps, 82 ps early
     - 170.7 ps, 18 ps late
   * - three hold cells (BUFx2)
     - 52.8 ps
     - 28.0 ps
   * - slack
     - setup -20.0 ps
     - hold 13.2 ps (``func``)

Every cell on the path or in its clock moves setup at SS and hold at FF in
the ratio of the mean clock (about 1.85), so with 5.2 ps of hold room over
the rounds' 8 ps a cell edit can give about 10 ps at SS. The first closing
round gave the input buffer the next size and the register its SLVT twin
(-20.0 to -16.5 ps), and the second gave the gate its LVT twin (8.1 ps later
at SS, 3.1 ps at FF, -16.7 to -9.6 ps). No hold cell could come out. After
the second round the flow's extraction reads -10.5 ps, and sign-off's
extraction reads +0.8 ps: setup passes, but the flow's aim of +10 ps is
missed by 9.2 ps on this one path.

A trial moved both pin registers with a gate of their own beside the
nearest leaf buffer (``clknet_leaf_54``, 49.8 um east along the south
edge), in the routed ECO of a copy of the build (64c867e). That leaf proved
as wire-bound as the level-3 net: the registers' clock came only 17 ps
later at SS and 9 ps later at FF, while the 46 um of wire behind the pin's
``BUFx2`` input buffer added 18.7 ps of delay and 9.9 ps of setup time at
SS. ``ctl_rst_n`` read -31.6 ps in the extraction of ``9_eco_route``
against -20.0 ps without the move, and the trial was stopped there and
taken out (ba575be). A clock for the pin registers made of cells, from the
tree stage on, would move with the mean between corners; that needs the
whole back end again and was not tried in this run.

The mirroring, tried again
--------------------------

The placement stage ran with ``optimize_mirroring`` after the legal
placement on run 18's ``5_place_global.odb``, in two fresh sessions at the
flow's 12 threads, started side by side from the release clone and from the
working checkout with build folders of different name lengths. Both
mirrored 20,166 cells (HPWL 311,691.0 to 307,843.1 um) and wrote equal
databases. Run 14's pair on its own input had mirrored 20,260 and 20,261
cells, so the flow still does not mirror.

Signed off
----------

In the clean clone, after ``make -j3 views-update`` (the LEF came out
byte for byte equal to the committed one, the Liberty views changed),
``make signoff SIGNOFF_FLAGS='-j 10 --record'``::

   PASS  slack        36 of 36 items passed
         0.0008 ns (at least 0), ctl_rst_n to u_clock_reset.ctl_rst_n_pin$_DFF_P_/D
   PASS  mutants      2 of 2 items passed
         survivors 1, 30 and 100
   figures: ... setup_slack_ns=0.0008 hold_slack_ns=0.008668
   SIGNOFF PASS rxf_unit: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record
   OWN CHECKS: no unlisted failure

``lock`` had no locked limits beside the clone to compare, and ``signoff
lock`` passes in the working checkout. ``record`` wrote the 13 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off's parasitics
     - run 18, release 1.6
     - run 17, release 1.5
     - run 16, release 1.4
   * - setup WNS at SS
     - +0.8 ps (``ctl_rst_n``); ``ctl_phase`` +20.3 ps
     - +10.1 ps (``ctl_rst_n``)
     - +10.1 ps (``ctl_rst_n``), +10.5 ps between registers
   * - hold WNS
     - +8.7 ps (``func`` and ``shift`` at FF, ``u_scheduler.load_atom[150]``
       into a position bank's write data)
     - +5.9 ps
     - +5.9 ps (``shift`` at FF, ``frc_ready``)
   * - skew over every sink, SS / TT / FF
     - 58.1 / 46.5 / 43.9 ps
     - 59.7 / 46.8 / 44.5 ps
     - 59.7 / 46.8 / 44.5 ps
   * - insertion at SS, ``clk`` / ``ctl_clk``
     - 302.1 / 320.2 ps
     - 309.7 / 320.2 ps
     - 309.7 / 319.9 ps
   * - tap, divider and mux, control subtree
     - 86.7, 103.0, 130.5 ps
     - 86.3, 101.0, 132.8 ps
     - 86.3, 101.0, 132.6 ps
   * - clock slew
     - 44.0 ps
     - 43.4 ps
     - 43.3 ps
   * - stage balance
     - 77.4% to 92.8%
     - 77.0% to 93.6%
     - 77.0% to 93.6%
   * - SLVT share
     - 10.85%
     - 12.00%
     - 12.00%
   * - power (TT, workload), cell area
     - 30.46 mW, 11,870 um2
     - 30.83 mW, 11,881 um2
     - 30.83 mW, 11,880 um2
   * - cells after routing
     - 87,352
     - 87,761
     - 87,752
   * - macro power on the workload
     - 0.43 to 0.97 mW a macro, 7.70 mW in all
     - 7.74 mW in all
     - 7.74 mW in all
   * - IR drop VDD / VSS
     - 1.02% / 1.07%
     - 0.91% / 0.99%
     - 0.91% / 0.99%
   * - wire length
     - 391,046 um
     - 389,059 um
     - 388,939 um

Coverage is 99.9% of lines and 97.3% of branches, with the i-force
saturation of the force port's reduction (``rxf_frc_out``, line 83) the one
line no run reaches. Mutants are 28 of 30 (all) and 19 of 20 (control),
with the three survivors that the verification plan explains (section
"Mutants"). The proof against the RTL settled 10,256 of 10,269 registers
and left 13 compare points to 64 random runs of 20,000 cycles, with no
difference. The DRC deck ran on 61 of the die's 304 windows, as
``signoff`` chose them.

The views
---------

``make -j3 views`` built every view in the clone and its report found no
figure short of its budget. The LEF is byte for byte release 1.5's, and
``make views-lef-pins`` reads 397 pins with 413 shapes equal. ``make
views-compare`` sets release 1.5's Liberty figures beside these (integration
notes, section "Release 1.6"); the largest move is the control port's
clock-to-output at FF, 44.2 ps earlier.

``signoff run signoff/rxf_unit.toml -j 10 --release`` then ran in the
clone on 4358368, the commit with this record: SIGNOFF PASS, 29 passed,
with ``record`` comparing the figures just written. CI's ``make ci``
passed on clean clones of 92f354c (9 min 22 s) and 5bed233 (8 min 42 s).
Not run: ``make -j6 eco-report`` on run 18.
