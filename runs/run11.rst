Run 11: repeatability and the clock tree candidates
===================================================

Run 11 is release 1.2's flow (31c3efd) run twice side by side from
emptied build folders, at 12 threads, each pinned to 7 cores. We used it
for two things: to find the first stage whose output differs between two
runs on the same inputs, and to give the clock tree candidates one placed
database to start from. Copy B was stopped after the placement stage and
copy A after its global route.

Repeatability
-------------

Checksums of each stage's output (first 12 digits of the MD5):

.. list-table::
   :header-rows: 1

   * - stage output
     - copy A
     - copy B
   * - ``1_synth.v``
     - 52276528a3bd
     - equal
   * - ``2_floorplan.odb``
     - bc583f42c356
     - equal
   * - ``3_pdn.odb``
     - 292e93f03442
     - equal
   * - ``4_scan.odb``
     - 671828eb3501
     - equal
   * - ``5_place_global.odb``
     - 3bfbd8abc98b
     - equal
   * - ``6_place.odb``
     - 4b35b53035a2
     - b4d8146c270c

The two placement logs are equal line for line up to the mirroring::

   A: [INFO DPL-0020] Mirrored 20260 instances
   B: [INFO DPL-0020] Mirrored 20261 instances

We then ran the placement script twice more with a database written just
before ``optimize_mirroring``. Both pre-mirror databases were equal
(d48986c37d3f), and the mirroring in the same session gave 20,260 in one
and 20,261 in the other. Mirroring alone in a fresh session, on that
pre-mirror database, gave 20,261 and equal databases (b4d8146c270c) three
times, and a mirroring script of its own gave the same twice. On the
placed database of copy A, six fresh sessions (three with address
randomisation off) mirrored 4,239 cells each and wrote equal databases.
We first moved the mirroring into a session of its own. Started by make
from the release checkouts, that session then mirrored 20,260 cells on the
same pre-mirror database, twice, where the sessions started from the trial
folders had mirrored 20,261. So the mirroring's result follows the
process's memory layout, which the repair before it, the folder and the
environment all shift, and not only the database: a fault of the tool
(``tool:`` in the README). Release 1.2's rebuild differed in the same way
(20,260 in run 10, 20,261 in run 8).

The flow no longer mirrors, in the placement stage or after the tree's
repair, and gives up the 1.3% of wire length (HPWL 310,074 um to
306,151 um) that the mirroring took off. Run 12 and a twin of it in a
folder of another name check every later stage (``run12.rst``).

Clock tree candidates
---------------------

Release 1.2's skew was 125.2 ps at SS against 80 ps, from three causes: a
gate delay between gated and ungated registers, the builder's leaves
spread over 50 to 60 ps, and the routed ECO's early read clock. We tried
each candidate's clock tree stage on copy A's ``6_place.odb``. Some ran
only to the tree's report, before repair; the chosen tree and two others
ran the whole stage. The flow's report gives the registers and the macros'
read clocks, the project's clock report (``scripts/clock_report.tcl``)
every clock pin, write clocks included. Figures are at SS on the
placement estimate unless the column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 10 10 14 14

   * - candidate
     - registers (ps)
     - macros (ps)
     - skew SS
     - skew FF
     - control subtree
     - setup WNS after repair
   * - C0: release 1.2's tree
     - 251.1 to 341.6
     - 251.1 to 274.9
     - 90.5
     - 62.3
     - 163.4
     - -48.3 ps, TNS -2,145.6 ps
   * - C1: ungated registers behind tied-high gates, clusters of 30
       within 60 um
     - 277.0 to 376.4
     - 256.0 to 315.3
     - 120.4
     - 82.8
     - 127.8
     - not run
   * - C2: C1 with clusters of 16 within 40 um
     - 251.9 to 336.0
     - 251.6 to 306.7
     - 84.4
     - 61.6
     - 127.8
     - not run
   * - C3: C2 with the read gates beside their tree driver
     - 253.5 to 319.1
     - 289.2 to 340.1 (write clock)
     - 86.7
     - 62.9
     - 127.8
     - -93.5 ps with the read gates one level higher
   * - C5: C3 with the write gates beside their leaf buffer
     - 277.5 to 322.8
     - 283.2 to 329.3
     - 51.8
     - 76.8
     - 127.8
     - not run
   * - C6: read gates one level above the leaf, beside the macro
     - 270.9 to 339.1
     - 251.3 to 309.9
     - 87.8
     - 61.0
     - 127.8
     - -47.0 ps, TNS -1,533.7 ps
   * - C8: every macro gate beside its nearest leaf buffer (chosen)
     - 270.9 to 321.9
     - 275.3 to 307.1 (write clock)
     - 51.0
     - 47.4
     - 127.8
     - -51.3 ps, TNS -3,497.5 ps

The skew columns of C1, C2 and C3's FF figure come from the flow's report,
which leaves the write clocks out; the others from the project's report.
C0 reads 71.3 ps at TT, C6 68.5 ps and C8 47.2 ps. Insertion at SS was
341.6 ps for C0, 376.4 ps for C1, 336.0 ps for C2 and 321.9 ps for C8, and
``ctl_clk`` 360.5 ps for C0 and 321.3 ps for C8.

What each step showed:

* C1 removed the gate-delay term (the control subtree fell from 163.4 to
  127.8 ps), but with the gates as its only sinks the builder made 27 leaves
  for 789 gates, and the leaves arrived from 260 to 343 ps, late to the
  east.
* C2 sized the clusters from the leaf load. Clusters of 10, 12 and 8 gave
  102.0, 88.9 and 87.5 ps, and 16 within 40 um 84.4 ps. The east half of
  the tree still came 17 to 19 ps after the west, and the cause was the
  read gates hung on its upper nets: each adds a wire of tens of microns
  to its macro, and the east branch carried five of them.
* C3 moved those gates beside their driver, which kept the tree balanced
  (registers within 65.6 ps), but the gate then drives the long wire, and
  a read clock came last (329.3 ps at SS, 263.9 ps at FF). With the gates
  one level higher the read paths missed by 93.5 ps after repair.
* C5 and C8 put the write gates back beside their leaf buffer. C8 hangs
  every macro gate there, so no upper net carries a macro wire. Its
  registers span 51.0 ps and the macros sit inside that span.

C8 costs 3 ps of setup WNS and 1.35 ns of TNS against C0 at this stage.
Its worst path is the read of ``pipe[0].u_pipe.u_frc_a`` into
``s10_accumulator``, whose read clock (287.8 ps, late derate) now comes
after its capture (257.3 ps, early derate). Moving that read gate one level
up would gain about 60 ps and put its clock at 219 ps, 28 ps before the
earliest time that keeps the skew inside 80 ps, so the routed ECO now
looks for an earlier clock net nearby within that bound instead (tried on
C8's database: none qualified at this stage).
