Run 7: the whole flow from the committed files, with the clock gates timed in shift
===================================================================================

The first run of ``make signoff`` from synthesis to the sign-off run on one set of
committed files: RTL 2ce0a79 (the share selects of a1caa59, less ``s9_first``), the
flow of e2b757b, whose ``final`` takes the detailed route (493baf5). It ran at 12 threads,
with ``signoff run ... -j 12 --record``.

What changed against run 6
--------------------------

* The flow's timing views time the registers behind clock gates. The kit's clock
  gates condition their CLK to GCLK arc on ``(ENA) + (!ENA * SE)``, and OpenSTA passes
  no edge through a gate whose SE is held at 1, as in ``shift``. On run 4's routed
  database, with sign-off's parasitics, the kit's views gave no path from
  ``u_axi_regs.write_data`` to ``u_scheduler.table_data``, and views without the
  condition gave -20.2 ps, sign-off's figure. The shift hold stage, global route and
  the ECO stages now read such views (``flow/icg_arcs.tcl``, copies written to the
  build folder). The shift hold stage found 741 endpoints under its margin and added
  1,419 hold buffers (run 6, with the kit's views: 199).
* The tree builder left the clock pin of one split gate copy unconnected
  (``_140936__split3``, 30 registers of ``pipe[1].u_pipe.s11_share_b[0]``); the stage
  stopped at its constraint check after 30 minutes of repair. The stage now connects
  such a copy to the clock net of the nearest gate of its enable (FLW-0053), and stops
  on any other open clock pin (b8bf58f).
* The ECO stages are out of the default flow. Tried on run 4's routed database in
  ``shift`` mode, the ECO's repair added 241 hold buffers and changed the pins of 2,736
  nets; its detailed route then ended its first pass with 1,978,028 markers, as a
  route of the whole block would, and was stopped after 50 minutes on three cores.

Stage figures
-------------

From the stage reports and logs (SS unless named; the flow's own estimates, not
sign-off's)::

   synthesis            77,859 cells, 13,831 um2 (run 6: 77,737)
   global placement     1,154 s; detailed placement 562 s
   detailed placement   setup WNS -56.4 ps, 944 failing endpoints after
                        repair, worst at pipe[0].u_pipe.s10_accumulator
                        (run 6: -23.4 ps, 53 endpoints)
   clock tree           1,798 s; setup WNS -54.8 ps, TNS -7.7 ns (run 6:
                        -28.7 ps, -1.6 ns); 339 hold buffers; 92,064 cells,
                        SLVT 10.2%; registers' insertion 380.6 ps, spread
                        83.3 ps, control subtree 151.6 ps (placement
                        estimate of the clock wires)
   shift hold repair    145 s; FF hold -29.3 ps before, +7.6 ps after,
                        741 endpoints, 1,419 hold buffers, 93,483 cells
   global route         1,016 s; setup WNS -56.3 ps placed, -84.3 ps
                        routed, TNS -57.4 ns; 521 hold buffers; 94,005
                        cells; 0 overflow (M2 47.7%, M3 39.1%), 529,626 um;
                        no antenna violation; insertion 401.6 ps, spread
                        113.4 ps (global-route estimate)
   detailed route       2,032 s; 0 violations left; setup WNS -84.3 ps on
                        the flow's estimate
   final                88 s (fill, views, GDS, picture)

The run's netlist differs from run 6's only by ``s9_first``, a register that had no
load and that synthesis had already dropped, yet synthesis gave 122 more cells and
placement came out 33 ps worse. Run 6's better figures came from a netlist of the
same logic; neither the cause of the spread nor a fix for it has been found.

Sign-off
--------

``signoff run signoff/rxf_unit.toml -j 12 --record``, the whole run, on this
run's ``final.odb``, ``final.gds`` and ``1_synth.v``::

   SIGNOFF FAIL rxf_unit (not signed off): 23 passed; failed: routing, ir,
   drc; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``routing``, ``ir`` and ``drc`` failed only because their pending rows had nothing
left under them: the router markers of runs 3 and 4 (the bank gap and the ``clk``
pin's default rule), the IR drop and the M6 width markers (the M7-strap grid) are
gone. The rows are removed, and the same command, run again on the same build with
``--out build/signoff/run7_final`` and ``-j 10``, ends::

   SIGNOFF OPEN rxf_unit (not signed off): 26 passed; open: rtl, slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Routing: 0 violations, opens or shorts. DRC: no marker in the judged rules, on the
61 of 304 windows that the deck ran on. IR drop: VDD 0.91%, VSS 1.01%. What stays
open:

* slack: setup -59.7 ps at SS in ``func``, 765 of 20,769 endpoints, 12.7 ns in
  all. Hold passes in every mode and corner, ``shift`` included (worst +0.1 ps);
  run 4 missed it by 20.2 ps there. Failing groups, worst slack and endpoints
  (from sign-off's ``func`` SS endpoint table)::

     -59.7   20  s1_difference     from the position bank's read data (u_pos_b)
     -50.9  134  s11_share_b       from the share selects g_share[].from_b
     -46.0  129  s10_share_a       from the share selects
     -45.5   13  s2_top            from s1_shift
     -42.1   85  s11_forward       from s10_accumulator
     -41.5  182  s10_accumulator   from the force bank's read data (u_frc_a)
     -32.5   39  u_energy.high     from u_energy.low
     -14.4   29  force bank wdata  from s10_accumulator

* rtl: 408 of 10,087 registers' next states differ from the RTL: bits 3 to 26 of
  all 16 ``u_axi_regs.log_entry`` words and 24 bits of ``u_axi_regs.rdata``; 70
  registers and 18 inputs of the table macros are undecided. Ports, outputs,
  clocks and resets are proved equal, and equiv passes. Run 4's 1,556 registers
  of the re-encoded ``write_state`` are gone with ``-nofsm``. The synthesis
  netlist has log-entry flops for bits 0 to 26 only, while bits 3 to 7 of an
  entry are zero in the RTL. Synthesis dropped those bits and numbered the 24
  above them from 3: the flop ``log_entry[0][k]`` takes ``step_entry[k+5]``
  (read from the D connections of bits 3, 8 and 20 in ``1_synth.v``), so the
  names no longer meet the RTL's and the proof pairs the wrong flops.

Figures written to ``runs/signoff.csv`` by ``--record``: setup slack -0.0597 ns,
hold slack +0.0001 ns, power 31.30 mW, cell area 12,287 um2, 77,849 synthesis
cells, wire length 390,340 um.

Own checks
----------

``make own-checks`` as part of ``make signoff``, on this run's ``final.odb`` and
sign-off's SS parasitics:

* utilization: 58.4% of the core less macros and halos, 94,005 cells, SLVT share
  10.00% (limit 32%): pass.
* insertion and skew: fail, listed. At SS the latest clock pin is
  ``pipe[1].u_pipe.u_frc_a.u_macro/wclk`` at 402.2 ps, skew 120.4 ps (with OCV
  159.8 ps), control subtree 154.3 ps; skew 100.0 ps at TT and 90.4 ps at FF.
  ``ctl_clk`` 359.2 ps, tap 85.1 ps, divider and mux 119.8 ps are within budget.
* stage balance: pass; every pipeline logic stage uses 84.8% to 97.7% of the
  period; the share selects have 40 loads each, ``s9_b`` 372.
* macro power: pass; 0.43 to 0.97 mW per macro, 7.74 mW in all, at an in-range
  share of 0.1685.
* scan shift simulation: pass on ``final.v``; eight chains of 1,242 and 1,243
  flops, three lockup latches, no shift, state or unload error.
* four-state reset simulation: pass on the synthesis netlist.
* self-tests of the reports, the gate simulations and the own-check runner: pass.

``make signoff`` ended non-zero, on sign-off's FAIL verdict alone: the own checks
reported no unlisted failure.
