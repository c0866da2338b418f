Run 8: one clock tree with the gates as leaf drivers, and a swap-only ECO
=========================================================================

Run 8 starts from an emptied build folder on the fixed outline (89cea11),
with the swap-log change under "RTL freeze" in the specification, the new
clock tree and margins (edf5520) and the threshold-voltage ECO after
detailed routing.

Causes on run 7's routed database
---------------------------------

We read the worst path of each failing group on run 7's ``9_route.odb``
with sign-off's SS parasitics (``read_spef`` of
``parasitics/SS.spef``), before any change. The flow's own extraction of
the same database gives the same worst slack (-59.7 ps) and TNS. Launch
and capture are the clock network delays of the two ends; the last columns
count the path's LVT and SLVT cells.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - slack (ps)
     - launch (ps)
     - capture (ps)
     - LVT / SLVT
     - startpoint
   * - ``s1_difference``
     - -59.7
     - 359.8
     - 262.6
     - 2 / 26
     - ``u_pos_b`` macro (``rd_out``)
   * - ``s11_share_b``
     - -50.9
     - 380.2
     - 254.0
     - 2 / 32
     - ``g_share[1].from_b``
   * - ``s10_share_a``
     - -46.0
     - 380.2
     - 258.7
     - 2 / 32
     - ``g_share[1].from_b``
   * - ``s2_top``
     - -45.5
     - 333.8
     - 286.2
     - 14 / 13
     - ``s1_shift``
   * - ``s10_accumulator``
     - -41.5
     - 322.8
     - 298.1
     - 2 / 25
     - ``u_frc_a`` macro (``rd_out``)
   * - ``s11_forward``
     - -42.1
     - 381.5
     - 301.8
     - 16 / 15
     - ``s10_accumulator``
   * - ``u_energy.high``
     - -32.5
     - 300.0
     - 282.1
     - 30 / 4
     - ``u_energy.low``

Every worst path was launched later than it was captured, by 18 to
126 ps. The capturing registers sat behind split clock gates, which the
tree builder had put on a tree of their own (clock-gate sinks count as
sinks with an insertion delay), two buffer levels below each gate and
arriving at about 250 to 300 ps. It then delayed the tree of the ungated
registers to match, with four delay buffers and a root buffer at its top
(``delaybuf_23`` to ``delaybuf_26``, 85 ps), and overshot: the ungated
registers came at 300 to 380 ps. The position bank's clock gate hangs on
a leaf net of that later tree, so ``u_pos_b`` was clocked at 359.8 ps.

The data paths are long but not the cause. Into ``s1_difference`` the
position read (239.8 ps) feeds a 25-cell carry chain of ``OA211``,
``AO221`` and ``AND2`` cells (685 ps), already SLVT throughout. The share,
accumulator and difference paths are SLVT too, which is why the SLVT share
stayed at 10%: ``repair_timing`` swaps only cells on violating paths, and
those paths had nothing left to swap, while their misses came from the
clock. ``s2_top``, ``s11_forward`` and the energy sum still have LVT cells.

Global route's GRT-0228 in run 6 reads "Horizontal edge usage exceeds the
maximum allowed. (121, 203) usage=65535 limit=3300". The usage of 65535 is
-1 in the router's 16-bit count: a rip-up during ``repair_timing -setup``
under ``global_route -start_incremental`` took off a segment that had not
been counted. The message names the g-cell edge and no net. On run 7's
routed database the resizer's own swap move (``repair_timing -sequence
vt_swap``) stopped with a segmentation fault in the global router's
database callback (``GRouteDbCbk::instItermsDirty``, ``addDirtyNet``),
while ``replace_cell`` on the same database ran clean.

What changed
------------

* Clock tree (attempt 5, a different structure): one tree for every sink
  (``-no_insertion_delay``), every register clock gate split to at most
  16 registers, sized to ``ICGx3`` SLVT and driving its registers
  directly, the gates' output nets left to no buffering
  (``set_cts_config -skip_nets``). Position bank and table gates hang one
  level above their leaf. On run 7's placement the tree's estimate gave
  252 to 346 ps at the registers (run 7 at the same point: 297 to
  381 ps) and 251 to 276 ps at the macros (336 to 408 ps), with the gated
  registers 33 ps after the ungated ones (median 319 against 286 ps).
* Setup and hold margins after the tree are 15 ps (were 0 and 10).
* ECO (``flow/eco.tcl``): the routed database is extracted, the LVT cells
  on every path under 10 ps at SS are swapped to SLVT in up to four
  rounds, within the 32% share, and cells on hold paths under the margin
  are swapped back, in ``func`` and then in ``shift``. Nothing is routed
  again. On run 7's routed database the swaps took TNS from -13.5 ns to
  -7.1 ns at an unchanged WNS of -59.7 ps (2,020 cells, SLVT share 12.1%).
* The outline is fixed at run 7's die, and the swap-log words keep their
  27 informative bits (89cea11). Synthesis now names the log flops as the
  RTL does: ``log_entry[0][8]`` takes ``step_entry[13]``.

Stage figures
-------------

From the stage reports and logs, at 12 threads, with other jobs on the
machine during placement (SS unless named; the flow's own estimates up to
detailed routing, then its extraction)::

   synthesis            77,471 cells, 13,809 um2 (run 7: 77,859)
   floorplan            fixed die 182.088 x 152.550 um, 52.9% utilization
   global placement     1,464 s; detailed placement 900 s
   detailed placement   setup WNS -54.7 ps, 48 endpoints under the margin
                        after repair (run 7: -56.4 ps, 944)
   clock tree           2,821 s; registers 251 to 342 ps (spread 90 ps),
                        macros 251 to 275 ps, control subtree 163 ps;
                        setup WNS -48.3 ps, TNS -2.1 ns (run 7: -54.8 ps,
                        -7.7 ns); 364 hold buffers; 89,830 cells
   shift hold repair    171 s; FF hold -23.2 ps before, +9.6 ps after,
                        747 hold buffers
   global route         1,052 s; setup WNS -49.3 ps placed, -72.9 ps
                        routed (run 7: -84.3 ps), 0 overflow, 523,257 um;
                        543 hold buffers; 91,123 cells
   detailed route       2,049 s; 0 violations
   ECO, func            188 s; extracted setup WNS -34.6 ps, TNS -2.7 ns
                        before the swaps and -34.6 ps, -1.6 ns after; 461
                        swaps in the first round, 10 in three more, 22
                        swapped back on hold; 449 cells SLVT by the ECO,
                        share 10.5%
   ECO, shift           148 s; no swap taken back; hold WNS -3.2 ps at SS
                        and -1.9 ps at FF on the extraction
   final                92 s

The ECO's swaps ended where the remaining paths had no LVT cell left. The
worst two groups after it, on the flow's extraction:

* ``s_axi_rdata`` and ``s_axi_rvalid`` (-34.6 ps): the response masks are
  launched by ``u_clock_reset.ctl_data_enable`` and ``ctl_out_enable``,
  ``clk`` registers behind a register clock gate (arrival 294.7 ps), and
  the port budget counts from the ``ctl_clk`` reference register
  ``u_axi_regs.arready`` (about 210 ps). The 170 ps that the budget leaves
  inside assumed the two at the same time. Moving that one gate's clock
  pin two tree levels up, tried on this run's tree database, took the
  worst setup slack through the mask registers from -50.0 ps to +16.5 ps
  on the placement estimate, and its hold at FF from -35.4 ps to -71.8 ps
  on the flow's two-corner estimate, which is pessimistic for the divided
  clock. That needs sign-off's single-corner hold before it is taken.
* ``pipe[0].u_pipe.s10_accumulator[1]`` (-19.4 ps): from the force bank's
  read data (read gate at 235.0 ps, two levels above its leaf) through a
  25-cell adder and saturation cone, all SLVT, to registers clocked at
  235.2 ps. Clock and VT have nothing left here; the cone's placement and
  structure do.

The ECO's database and the GDS
------------------------------

The first ECO wrote its database in the session that had run
``extract_parasitics``, and the extraction re-encodes the routed wires in
place: the detailed router's separate segments of a net came back as one
path, for example for ``_000042_``::

   9_route.odb   ROUTED M2 ( 137925 119493 ) ( 138429 * )
                 NEW M3 ( 137925 119493 ) ( * 120105 ) ...
   9_eco.odb     ROUTED M1 ( 137349 120105 ) VIA12 ( 137925 * ) VIA23 ...

Sign-off on that GDS failed routing, DRC and LVS, none of which had failed
on run 7's GDS from the detailed route::

   FAIL lvs    gds/wires: 11 wires, vias or pins of the database are missing
               from the GDS
   FAIL drc    V1.M2.EN.2: 21434, M3.S.6: 955, M2.S.6: 138, V1.S.3: 5,
               M4.S.2: 2
   FAIL routing  Corner_Spacing on M2 to M7: 5,316 in all

The markers sat at the pins of every kind of cell across the die, where
the database written after the extraction had lost wires and line-end
extensions. The extraction now runs in a session of its own that writes
only the SPEF, and the swap rounds read it into the routed database as it
is (993a305).
The swaps and slacks came out the same, and ``final``, the views and the
sign-off run were made again on that database.

Sign-off
--------

``make signoff SIGNOFF='signoff run signoff/rxf_unit.toml -j 12 --record'``
on 38c42f9, on this run's ``final.odb``, ``final.gds`` and ``1_synth.v``::

   SIGNOFF OPEN rxf_unit (not signed off): 27 passed; open: slack, clocks;
   not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - run 7
     - run 8
   * - setup WNS, ``func``
     - -59.7 ps, 765 endpoints
     - -19.4 ps, 40 endpoints
   * - setup TNS
     - -12.7 ns
     - -0.55 ns
   * - hold WNS, every mode and corner
     - +0.1 ps
     - -2.9 ps (``shift`` SS), -2.1 ps (``shift`` FF); ``func`` +3.5 ps
   * - ``rtl``
     - 408 registers differ
     - pass
   * - clock insertion, registers and macros
     - 402.2 ps
     - 328.5 ps
   * - clock skew, SS / TT / FF
     - 120.4 / 100.0 / 90.4 ps
     - 95.2 / 77.0 / 69.1 ps
   * - control subtree
     - 154.3 ps
     - 162.9 ps
   * - cells after routing
     - 94,005
     - 91,123
   * - SLVT share
     - 10.00%
     - 10.54%
   * - power (TT, workload)
     - 31.30 mW
     - 31.62 mW
   * - IR drop, VDD / VSS
     - 0.91% / 1.01%
     - 0.80% / 0.94%

What stays open:

* slack: the 40 setup endpoints are all ``pipe[0].u_pipe.s10_accumulator[1]``
  (worst ``rdata_out[40]`` of ``u_frc_a`` to bit 18). The two hold misses
  are the scan inputs ``scan_in[0]`` into ``u_pos_in.entry[0][72]`` and
  ``scan_in[1]`` into ``u_scheduler.issue_atom_a[198]``, the first flops
  of their chains, which sit behind register clock gates about 70 ps after
  the mean arrival that the ports' budgets count from. The shift hold stage
  had left them above its 15 ps margin on the placement estimate.
* clocks: clock slew at TT is 68.8 ps against 60 ps on 17 of 9,946 clock
  pins, the registers of ``u_energy.high[0]`` behind one ``ICGx3`` copy
  that drives them with no buffer. SS and FF pass, and so does port skew.

The ``func`` response masks, which the flow's extraction put at -34.6 ps
against its own port reference, pass in sign-off at +40.2 ps.

``rtl`` now proves every port, output, clock, reset and all 1,030 macro
inputs, and 9,994 of 10,002 registers. The other 8 compare points
(``pipe[0].u_pipe.s6_energy_low[27]`` and ``[28]``,
``s6_force_low[27]`` and five more) rest on 20,000 random cycles, in which
no difference was found; run 7's 70 undecided registers and 18 undecided
table-macro inputs are decided. Figures went to ``runs/signoff.csv`` with
``--record``.

Own checks
----------

From ``make own-checks`` in the same ``make signoff``, on sign-off's SS
parasitics:

* utilization: 57.2% of the core less macros and halos, 91,123 cells,
  SLVT share 10.54% (limit 32%), starting utilization 52.9% on the fixed
  outline: pass.
* insertion and skew: fail, listed. Insertion 328.5 ps is within 350 ps,
  ``ctl_clk`` 356.3 ps, tap 85.8 ps and divider and mux 107.5 ps are within
  budget; skew 95.2 ps at SS (from ``pipe[0].u_pipe.s3_cross[0][16]`` at
  233.3 ps to ``pipe[1].u_pipe.s11_share_b[0][22]`` at 328.5 ps) and the
  control subtree 162.9 ps are over. The gate delay between gated and
  ungated registers (about 35 ps) comes on top of the builder's 50 to
  60 ps spread of leaf arrivals, and the control tree's gated registers
  arrive about 50 ps after its ungated ones.
* stage balance: pass; every pipeline logic stage uses 79.9% to 95.6% of
  the period.
* macro power: pass; 0.43 to 0.98 mW per macro, 7.74 mW in all.
