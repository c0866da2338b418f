Run 4: tree and hold fixes, first whole sign-off run
====================================================

The whole flow from synthesis to GDS on RTL a5e3af6 (the frozen RTL) with
the flow of commit 9545755, at 4 threads and 8 for detailed routing. Synthesis took 291 s, global placement 1,191 s,
placement with repair 1,694 s, the tree with repair 2,484 s, shift hold
repair 154 s, global routing 1,875 s, detailed routing 3,754 s and final
80 s. The ECO stage was not run on it.

.. image:: run4_final.png

What changed against run 3, and why (each from a figure of run 3):

* The response field masks of the control port take four copies of the
  output enable (run 3: -18.0 ps at ``s_axi_rdata`` through a 34-load
  fan-out). Output setup now passes.
* Every data input has a buffer at its pin (``buffer_ports``; five inputs
  had none) and ``repair_design`` keeps a 20% slew margin (a net read
  337 ps extracted against the 320 ps limit). The electrical check now
  passes at every corner and mode.
* Clock gates with more than 30 registers are split by location before the
  tree is built (27 gates, 115 copies). On this placement the same tree
  without the split reached 384.7 ps with 77.2 ps of spread, with it
  367.1 ps and 61.6 ps.
* The register files' read clock gates hang two levels higher on the tree,
  as an SLVT cell (run 3: the read clock came 94 ps after the accumulate
  registers). After the tree the worst setup path is no longer a read.
* Hold is repaired a second time with the shift constraints, in a stage of
  its own (after the tree: -24.6 ps at FF before, +10.0 ps after, 166
  buffers).

Figures from the stage logs and ``reports/*_slack.txt``::

   placed, ideal clocks    setup WNS -41.6 ps, TNS -21.2 ns, 357 endpoints
   after the tree, SS      setup WNS -41.8 ps, TNS -6.0 ns, hold +1.1 ps
   after the tree, FF      hold -66.9 ps (output ports, the two-corner
                           artefact of the divided clock; sign-off, one
                           corner at a time, does not see it)
   global route, SS        setup WNS -82.0 ps, TNS -38.4 ns, hold +5.7 ps
   overflow                0 (M2 48.0%, M3 39.1%, M4 19.1%, M7 0.9%)
   router violations       2 (M4 spacing at the u_pos_b pins, as run 3)
   cells                   93,662 after repair (78,206 at synthesis,
                           178 input buffers, 8,879 + 166 + 575 hold
                           buffers), SLVT 11.2%

The global-route estimate lost 40.4 ps against the tree stage, under the
45 ps step that triggers setup repair there, so setup was not repaired
after the tree. Sign-off's extraction read -48.2 ps.

Sign-off, the whole ``signoff run signoff/rxf_unit.toml -j 6 --record``
on ``final.odb`` and ``final.gds``::

   PASS  lock, design, size, structure, placement, bench, coverage, grid,
         crossings, lvs, parasitics, corners, equiv, macros, power,
         exceptions, clocks, constrained, sdc, gatesim, mutants (21)
   N/A   antenna, rebuilt, frozen, levels, faults
   OPEN  slack     setup/func/SS -48.2 ps, 528 endpoints, worst from
                   pipe[1].u_pipe.s9_b to s11_share_b; hold/func/FF
                   -2.6 ps (2 endpoints), hold/shift/FF -20.2 ps (75)
   OPEN  routing   2 M4 spacing markers at the u_pos_b pins, 3 M5
                   rectangle-only markers on clk at its pin
   FAIL  ir        VDD 10.0%, VSS 3.3% (limit 3%)
   FAIL  drc       39 of M6.W.2 (the grid's M6 via landing pads)
   FAIL  rtl       1,556 u_axi_regs registers differ from the RTL: the
                   state machine write_state was re-encoded
   FAIL  electrical, goals, record: pending rows with nothing under them
                   (electrical and macro power now pass; the figures were
                   recorded)

   power 31.65 mW, wire 393,320 um, core 26,351 um2, cell area 12,270 um2

The project's own checks on the same layout (``make own-checks``, with
sign-off's SS parasitics)::

   utilization      58.3% of the core less macros and halos, SLVT 11.24%
   clock report     SS: insertion 386.9 ps (a write clock of a register
                    file; registers up to 363.8 ps), skew 95.9 ps, tap
                    83.4, divider and mux 117.7, control subtree 155.2,
                    ctl_clk 356.3 ps; FAIL on insertion, skew, subtree
   stage balance    every pipeline logic stage at 87.3% to 96.4% of the
                    period; PASS
   scan shift       8 chains through final.v; PASS
   four-state reset no unknown control output; PASS

Causes and next fixes. Setup: the slot-B tag ``s9_b`` drives 610 loads
into both accumulate stages (see the clone list of the stage report), and
no setup repair ran after global routing. IR and DRC: the grid's via
stacks from M5 to M8, described in the run-3 record; ``flow/pdn.tcl`` now
builds M7 straps that join M6 and M8, one layer at a time (run 5). RTL
proof: the re-encoded ``write_state`` got a third bit, a register that the
RTL does not have, and the proof failed on every register behind it.
Synthesis now keeps the state encoding (``-nofsm``). Clock: the
deepest gated branches set the insertion; removing the builder's three
balancing buffers ahead of the register tree (a probe on the tree
database) left the maximum at 357.6 ps and raised the skew to 94.7 ps.
