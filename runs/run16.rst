Run 16: the stage-9 multiplier split again, release 1.4
=======================================================

Run 16 is the first flow run of the RTL change 3c4e05f and the release
run of release 1.4. ``make -j6 final`` ran in a clean clone from an
emptied build folder, every stage from synthesis on at the flow's 12
threads. Its twin is the build folder of the working checkout, which ran
the same commits beside it.

.. image:: run16_layout.png

The picture is run 16's final placement (``make picture``).

Why the change
--------------

Run 15 met the skew requirement and missed setup at SS by 21.0 ps on four
endpoints. Three were the stage-9 multiplier, which took about 940 ps of
SLVT cells at SS: stage 8 multiplied the force by the low 6 bits of each
displacement and stage 9 by the high 12, so stage 9's tree held twelve
partial-product rows and five carry-save levels ahead of its carry chain.
The split is now 9 and 9 bits (``FORCE_LOW_BITS``), four carry-save levels
in each stage, with the contribution unchanged bit for bit. The fourth
endpoint was ``ctl_rst_n`` into its first register (-10.1 ps), which
global placement had put 38 um north of its pin on a clock gate of its
own, behind three hold buffers.

The flow changed with it:

* The placement stage puts the first register of ``rst_n`` and of
  ``ctl_rst_n`` beside the port's input buffer (3c4e05f).
* The closing round's port rule passes over a hold cell that does not fit
  and tries the next one, and keeps 8 ps of hold on the port path in place
  of 10 ps (08a9648). It took 6 hold cells out of three ``s_axi_rdata``
  paths in run 16.

The pin registers
-----------------

Beside their pins, the two reset registers share one gate at the south
edge, and the tree builder hung that gate straight on a level-two net 70
um away, with no leaf buffer. In the flow's extraction of ``9_eco`` the
registers were clocked 80 ps before the mean register clock at SS and 6 ps
after it at FF, since the wire is a larger share of that clock path than of
the others'. The port path kept the two hold buffers that the tree stage
had put in for FF, and read -4.8 ps of setup at SS, while every path
between registers read +10.5 ps or more:

.. list-table::
   :header-rows: 1

   * - ``ctl_rst_n`` in the flow's extraction
     - setup at SS
     - hold at FF, ``func`` / ``shift``
   * - run 15, register 38 um from its pin (closing round 2)
     - -12.0 ps, three hold cells
     - 19.8 / 18.0 ps
   * - run 16, register at its pin (``9_eco``)
     - -4.8 ps, two hold cells (16.1 and 21.4 ps at SS)
     - 17.1 / 13.4 ps
   * - run 16 with the gate moved to the nearest leaf net, 48.6 um away
       (``9_eco_route``, trial)
     - +29.0 ps
     - -8.9 ps (``func``)

The move to a leaf net (commit 0ec9712) was run in the routed ECO of both
builds and judged on its extraction. The long wire to the leaf made the
clock later than the mean at FF, and the port's hold buffers are put in
before that edit, so hold at FF failed. It was taken out again (08a9648),
and the clean clone and the twin were stopped and ran again from the routed
ECO on. Make compares the content of each stage's inputs, so every stage
before the routed ECO stands as built from the emptied folder on 3c4e05f.

Neither hold cell could come out: removing the smaller one would have
left 4.7 ps of hold in ``shift`` at FF. The closing round's sizing then
gave the port's input buffer the next size and the register its SLVT twin,
which took the path from -4.8 to -1.2 ps in the flow's extraction, and
sign-off's extraction reads +10.1 ps. The margin rests on two cells, since
each hold cell costs about 1.85 ps of setup at SS for each ps of hold that
it gives at FF. The register's clock path holds 70 um of wire, which is why
it is early at SS and late at FF against the mean; a clock path for the
pin registers whose delay is in cells would move with the other registers'
clocks between corners, if a later change needs more room here.

Judged at placement and at the tree stage
-----------------------------------------

Figures at SS with the placement's wire estimate: ideal clocks at
placement (``make report``), the tree's own clocks at the tree stage
(``flow/cts.tcl``'s own summary and ``make report-cts``), and ``make
report-clock`` on ``7_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - synthesis
     - 76,862 cells, 13,831 um2
     - 77,644 cells, 13,883 um2
   * - placed setup WNS at SS, ideal clocks (aim -50 ps)
     - -5.3 ps
     - -1.1 ps (4 endpoints, -2.0 ps in all), meets the aim
   * - tree stage setup WNS / TNS at SS, both corners loaded
     - -38.4 ps / -4,141 ps
     - -11.0 ps / -272 ps
   * - stage 9 at the tree stage, pipelines 0 and 1 (``make report-cts``)
     - -36.7 / -37.6 ps
     - +16.1 / +15.9 ps
   * - stage 8 at the tree stage, pipelines 0 and 1
     - -11.6 / -10.1 ps
     - +15.5 / +16.2 ps
   * - skew over every sink at the tree stage, SS / TT / FF
     - 47.7 / 43.1 / 41.8 ps
     - 68.6 / 53.2 / 45.6 ps
   * - insertion at SS, ``clk`` / ``ctl_clk``
     - 323.6 / 327.0 ps
     - 324.9 / 322.1 ps
   * - cells after the tree
     - 90,008
     - 86,767

The split did what it was for: both multiplier stages keep about 16 ps at
the tree stage, where stage 8 too was 10 to 12 ps short in run 15, and the tree stage's TNS fell from -4,141 to -272 ps. The
skew at the tree stage rose because the reset registers, now at the south
edge, are the earliest sinks (256.3 ps at SS against a latest of 324.9 ps).
After routing, global route read -66.6 ps and -10,377 ps at SS with both
corners loaded (run 15: -73.2 ps and -36,405 ps), with no overflow.

Routed ECO and closing rounds
-----------------------------

The routed ECO resized 3 clock drivers and put 2 hold buffers on scan
inputs, and its hold round put in 6 register hold buffers. The first
closing round took 6 hold cells out of three ``s_axi_rdata`` output paths
(the rule now passes over a cell that does not fit), gave ``ctl_rst_n``'s
input buffer the next size and its register the SLVT twin (-4.8 to -1.2
ps in the flow's extraction), split one net for slew and resized one port
driver. The second round gave one capture gate its LVT twin and resized
one port driver. The closing rounds' hold-buffer rule put in no buffer in
run 16, and three in run 15's first round. It stays, because it guards the
hold that the rounds' own edits take.

Signed off
----------

In the clean clone, ``make signoff SIGNOFF='signoff run
signoff/rxf_unit.toml -j 8 --record'``::

   PASS  slack        36 of 36 items passed
   figures: ... setup_slack_ns=0.010141 hold_slack_ns=0.005946
   SIGNOFF PASS rxf_unit: 28 passed; not applicable: lock, frozen,
   antenna, levels, faults, record
   OWN CHECKS: no unlisted failure

``lock`` had no locked limits beside the clone to compare, and ``signoff
lock`` passes in the working checkout. ``record`` wrote the 13 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off's parasitics
     - run 16, release 1.4
     - run 15
     - run 14, release 1.3
   * - setup WNS at SS
     - +10.1 ps (``ctl_rst_n``), +10.5 ps between registers
     - -21.0 ps (stage-9 multiplier); ``ctl_rst_n`` -10.1 ps
     - +2.7 ps (a force bank's read); ``ctl_rst_n`` +4.7 ps
   * - hold WNS
     - +5.9 ps (``shift`` at FF, ``frc_ready``), +8.3 ps in ``func``
     - +9.1 ps
     - +7.9 ps
   * - skew over every sink, SS / TT / FF
     - 59.7 / 46.8 / 44.5 ps (pass)
     - 44.7 / 36.2 / 35.0 ps
     - 89.6 / 70.8 / 62.3 ps
   * - insertion at SS, ``clk`` / ``ctl_clk``
     - 309.7 / 319.9 ps
     - 304.9 / 321.5 ps
     - 316.6 / 317.3 ps
   * - tap, divider and mux, control subtree
     - 86.3, 101.0, 132.6 ps
     - 86.1, 102.5, 132.8 ps
     - 86.0, 102.6, 128.7 ps
   * - clock slew at TT
     - 43.3 ps
     - 44.3 ps
     - 44.5 ps
   * - stage balance
     - 77.0% to 93.6%
     - 78.7% to 93.6%
     - 79.1% to 93.4%
   * - SLVT share
     - 12.00%
     - 12.88%
     - 11.70%
   * - power (TT, workload), cell area
     - 30.83 mW, 11,880 um2
     - 31.44 mW, 12,182 um2
     - 31.18 mW, 12,090 um2
   * - cells after routing
     - 87,752
     - 91,160
     - 91,360
   * - macro power on the workload
     - 0.43 to 0.97 mW a macro, 7.74 mW in all
     - 7.74 mW in all
     - 7.74 mW in all (twin)
   * - IR drop VDD / VSS
     - 0.91% / 0.99%
     - 0.79% / 0.88%
     - 0.81% / 0.87%
   * - wire length
     - 388,939 um
     - 395,080 um
     - 386,690 um

The skew is now set by the reset registers at the south edge, the earliest
sinks (249.9 ps at SS), against the latest at 309.7 ps. Coverage is 99.9%
of lines and 97.2% of branches. Mutants are 28 of 30 (all) and 19 of 20
(control): the draw over all modules moved with the RTL's text and took
mutant 30 in the energy reduction's saturation test, which no bench run
reaches (verification plan, section "Mutants"). The proof against the RTL
settled 10,253 of 10,266 registers and left 13 compare points to 64 random
runs of 20,000 cycles, with no difference.

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - output (MD5, first 12 digits)
     - run 16 and its twin
   * - ``1_synth.v``, ``2_floorplan.odb`` to ``7_cts_shift.odb``,
       ``9_route.odb``, ``9_eco.odb``, ``9_eco_shift.odb``
     - equal byte for byte (``1_synth.v`` da26bb8f5fc1, ``7_cts.odb``
       2673319a02c5, ``9_eco.odb`` deafb4182c3d)
   * - ``8_route_global.odb``
     - not equal byte for byte, while the next stage's database is
   * - the routed ECO's and the closing rounds' databases, ``final.odb``,
       ``final.gds``
     - not equal byte for byte
   * - extracted SPEF of every ECO stage without the date line
     - equal (the second closing round's 1112d835e8ff)
   * - ``final.v``
     - equal (470af7122827)
   * - LEF and Liberty views rebuilt in the clone
     - equal to the twin's committed ones (``rebuilt``, 4 of 4)

``signoff run signoff/rxf_unit.toml -j 8 --release`` then ran in the
clone on 8c65c65, the commit with this record: SIGNOFF PASS, 29 passed,
with ``record`` comparing the figures just written. Not run on run 16:
``make -j6 eco-report``. The DRC deck ran on 61 of the
die's 304 windows, as ``signoff`` chose them.
