Run 17: ECO 1 on release 1.4, release 1.5
=========================================

Run 17 makes ECO 1 (``LOG_PEEK`` at 0x028 and ``ID`` revision 2) on
release 1.4's final routed database and is the release run of release 1.5.
In a clean clone of the working checkout, from an emptied build folder,
``make -j6 final`` rebuilt release 1.4 on dc044e9, every stage from
synthesis on at the flow's 12 threads. The clone then took the ECO's
commits, which change no input of release 1.4's stages, and ``make
signoff`` ran the ECO and both sign-off configurations. Its twin is the
build folder of the working checkout, where the ECO was developed on run
16's twin database.

.. image:: run17_layout.png

The picture is the ECO's final placement, as its final stage drew it. It
differs from run 16's in nine cells.

The change
----------

``eco/rtl.patch`` adds one case item to the register block's read mux,
``ADDR_LOG_PEEK`` (word 0x00A), with the value of the ``SWAP_LOG`` item,
and sets ``BLOCK_ID`` to 0x52584602. The log's pop decode reads
``ADDR_SWAP_LOG`` only, so a ``LOG_PEEK`` read leaves the log as it is.
``eco/model.patch`` and ``eco/tb.patch`` give the model the same read and
the bench its new cases (verification plan, section "ECO 1 bench").

How the patch was found
-----------------------

No tool computes a functional patch, so ``eco/find_patch.py`` finds it in
release 1.4's ``final.v``, from register names only. It reads the kit's
cell functions and simulates the read mux's cone (4,133 nets) on 16,384
patterns: every word address four times, then words 0, 8 and 10 at random,
with random register states and log counts that are 0 in a quarter of the
patterns. Before it plans anything it checks the release netlist: every
``rdata`` bit reads 0 at word 10, ``ID`` revision 1 at word 0, and the log
entry at the head at word 8.

Synthesis had merged the log's head mux with the address decode, so no
net carries the head entry alone, and a gate for each of the 27 entry bits
would have cost 27 to 54 cells. Words 8 and 10 differ only in word bit 1
(``read_address[3]``), so the plan instead makes the read mux see word 8
where the address is word 10. The register's output net gets an alias that
is 0 at words 8 and 10, and every load that reaches only the ``rdata``
registers moves to it. A gate whose output also reaches the log's pointer,
count or the clock gates of the log's registers is cloned, and only the
clone moves to the alias. Loads whose move changes no ``rdata`` pattern are
left where they are, cloned buffers are bypassed and equal clones merged.
The ``ID`` bits 0 and 1 get a gate each at their register's D pin, on
the existing decode of word 0. The check then simulates the patched mux on
the same patterns against the patched read value. ``make eco-selftest``
leaves one needed pin out and must see the check fail, which it does
(``rdata[22]`` on 1,529 of 16,384 patterns).

The plan (``build/rxf_unit_eco1/reports/1_eco_plan.txt``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - gate
     - cell
     - what it does
   * - ``eco1_word_8_10_gate``
     - NOR3x1
     - 1 at words 8 and 10, from the decodes of word bits 9 to 4 and 3 to
       2 that synthesis made and from word bit 0
   * - ``eco1_read_word1_n0_gate``
     - OR2x2
     - the alias: the inverted word bit 1 as the read mux sees it, 1 at
       word 10
   * - ``eco1_clone0``
     - NAND2x1
     - copy, on the alias, of a NAND2 of word bits 1 and 0 that also
       reaches clock-gate enables
   * - ``eco1_clone2``
     - OR4x1 (SLVT)
     - one copy, on the alias, of two equal OR4 gates that also reach
       ``log_head`` and its copies
   * - ``eco1_clone4``, ``eco1_clone5``
     - AND5x1, INVx1
     - copies, on the alias, of an AND5 and its inverter that also reach
       ``log_count``
   * - ``eco1_id_select_inv``
     - INVx1
     - word 0's decode in the polarity that ``rdata[1]`` needs
   * - ``eco1_rdata0_id``
     - AND2x2
     - ``rdata[0]`` is 0 at word 0
   * - ``eco1_rdata1_id``
     - OR2x2
     - ``rdata[1]`` is 1 at word 0

Eleven pins move: seven read-mux loads to ``eco1_clone2``, two to
``eco1_clone5``, and the D pins of ``rdata[0]`` and ``rdata[1]``. The
first plan, tried in the twin, had 11 gates and 45 moved pins, because it
moved every read-mux load of the register and kept a cloned buffer and two
equal clones. Its database passed every sign-off check but ``record``
(no row for the ECO yet), and the plan was then cut down to this one.

Placement and routing
---------------------

``eco/eco1.tcl`` opens the release's database with the flow's extraction,
takes the fill out, adds the gates and moves the pins. Each gate starts at
the centre of the placed cells on its nets, and ``detailed_placement``
runs with every other cell locked; no gate landed more than 0.2 um from its
start. The 24 touched nets lose their wires and are routed again in one
incremental global and detailed route: the 9 new nets, the 12 nets that
gain a gate input and the 3 nets that only lose a moved pin. The detailed
route ended with 0 violations and 0 antenna violations after 7 min 20 s
at 12 threads. The final stage of release 1.4 (``flow/final.tcl``) then
fills the rows again and writes the final database, netlist, GDS and
picture.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO's final database with
release 1.4's ``final.odb``:

.. list-table::
   :header-rows: 1

   * - kept
     - changes
   * - ports, pins (shapes), pin order, outline
     - 0
   * - clock tree (its cells, places and sinks)
     - 0
   * - placement (no cell of the release moved or removed)
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - goal (from the plan)
   * - ``cells_added``
     - 9
     - at most 9
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
     - 0
   * - ``nets_rerouted``
     - 24
     - at most 33, the plan's 24 nets and one neighbour a gate

The fill cells that the gates displaced are not counted; ``placement``
holds every other cell of the release where it was.

Timing before and after
-----------------------

The changed paths, one mode and corner a session on the flow's extraction
(``make -j4 eco1-paths``), in ps, release 1.4's ``9_eco_close2`` before
and the ECO's ``1_eco`` after:

.. list-table::
   :header-rows: 1

   * - endpoints (``func``)
     - setup SS before / after
     - hold SS before / after
     - setup FF before / after
     - hold FF before / after
   * - ``rdata`` registers
     - 439.9 / 429.7
     - 106.7 / 106.6
     - 666.7 / 666.0
     - 51.2 / 51.1
   * - ``log_head``, ``log_count``
     - 415.9 / 415.3
     - 74.0 / 73.8
     - 654.4 / 654.1
     - 33.7 / 33.6
   * - ``read_address``
     - 1032.9 / 1033.0
     - 45.4 / 45.4
     - 1096.2 / 1096.2
     - 15.1 / 15.1
   * - ``s_axi_rdata`` ports
     - 10.4 / 10.4
     - 38.3 / 38.4
     - 58.6 / 58.6
     - 36.1 / 36.1

The worst ``rdata`` setup path now ends at ``rdata[1]``, through the ID
gate, with 430 ps to spare in the 2 ns control cycle. Sign-off's slack
check, before (run 16) and after (run 17), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, run 16 / run 17
     - hold, run 16 / run 17
   * - ``func``, SS
     - +10.1 / +10.1
     - +23.2 / +23.2
   * - ``func``, TT
     - +45.2 / +45.2
     - +17.5 / +17.5
   * - ``func``, FF
     - +60.4 / +60.5
     - +8.3 / +8.3
   * - ``shift``, SS
     - +4736.6 / +4736.6
     - +21.9 / +21.9
   * - ``shift``, TT
     - +4789.4 / +4789.4
     - +14.6 / +14.4
   * - ``shift``, FF
     - +4818.0 / +4818.0
     - +5.9 / +5.9

Both runs' worst setup path is ``ctl_rst_n`` into its first register
(+10.1 ps), and their worst hold path is ``frc_ready`` in ``shift`` at FF
(+5.9 ps). The paths that the ECO changed, into the ``rdata`` registers,
keep 430 ps of setup at SS and 51 ps of hold at FF.

Sign-off and own checks
-----------------------

In the clone, ``make signoff SIGNOFF_FLAGS='-j 10 --record'`` gave:

* ``signoff/rxf_unit.toml`` on the rebuilt release 1.4: SIGNOFF PASS, 28
  checks, with every figure equal to run 16's but the bench's run time.
  Its own checks and their self-tests passed.
* ``signoff/rxf_unit_eco1.toml`` on the ECO: SIGNOFF PASS, 29 checks, with
  ``frozen``, ``equiv`` against the synthesis of the patched RTL, ``rtl``
  against the patched RTL (10,252 of 10,266 registers proved, 0
  differences over 64 random runs), the patched bench and its gate
  simulations, and the ECO's goals. Its figures equal the twin's ECO. The
  record now holds both configurations' rows.
* The own checks on the ECO's database: utilization and SLVT share
  (12.00%), insertion and skew (309.7 ps, 59.7 / 46.8 / 44.5 ps), stage
  balance (77.0% to 93.6%), macro power (7.74 mW), scan shift through the
  8 chains of the ECO's netlist, the four-state reset on the patched
  synthesis, 176 random-start reset runs of the patched bench, the plan's
  self-test and the LEF pins against release 1.4's.

``signoff run --release`` then passed on b9fe74a for both configurations,
with the record compared (29 and 30 checks), and ``make -j3 views`` built
both releases' views, reports and self-tests.

``lock`` has nothing to compare in the clone, which has no locked limits
beside it; ``signoff lock`` and the ECO configuration's ``--only lock``
pass in the working checkout.

What failed or went unchecked
-----------------------------

* The first plan, in the twin, had 11 gates and 45 moved pins. It passed
  every sign-off check but ``record``, which had no row for the ECO yet
  (setup +9.7 ps at SS, hold +6.1 ps), and was cut down to the plan above
  before the release run.
* The clone's first ``make signoff`` stopped at once, because the sign-off
  target named the ECO's folder before ``eco/eco.mk`` had set it
  (a75a5a6 reads the ECO's rules first). Nothing had run.
* The twin's first own checks on the ECO failed utilization and the scan
  shift simulation: its copy of the release database had been made by hand,
  without the floorplan size report and the chain list. The stage that
  copies the database now copies both (0faea4d), and both checks passed.
* The plan's check simulates 16,384 patterns; the proof is sign-off's
  ``equiv`` against the resynthesised patched RTL, which passed.
* Not run: ``make -j6 eco1-report`` and ``make -j6 eco-report``; the
  sign-off slack check and ``make eco1-paths`` stand for the ECO's timing.
  A pop and a push on one edge with a log that is not full is placed by no
  bench case.
