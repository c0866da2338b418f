Run 6: share selects, grid with M7 straps, synthesis with ``-nofsm``
===================================================================

The first run from synthesis of the RTL with the share selects (a1caa59,
the change after the freeze that the specification records under "RTL
freeze"), synthesis that keeps the RTL's state encoding (35d2e41), the grid
with M7 straps (ad0e5d0) and the flow changes of 2d270b7: a 48 nm gap
between the stacked position banks, the default rule on the net from the
``clk`` pin to the first trunk buffer, setup repair at global route
whenever its estimate misses, and ``final`` from the ECO stage. It ran as
``make signoff`` with ``signoff run ... -j 12 --record`` at 12 threads
(384e2cf) in an emptied build folder.

The gap removes the M4 spacing markers of runs 3 and 4. With the banks
abutted, the first read-data pin of a bank (48 nm from its edge) lay
within the 72 nm that M4 keeps from wide metal of the other bank's
obstruction.

Stage figures, from the stage reports and logs (slow corner SS unless
named; the flow's own estimates, not sign-off's)::

   synthesis            77,737 cells, 13,845 um2 (run 4: 78,206)
   global placement     1,137 s
   detailed placement   setup WNS -23.4 ps, 53 failing endpoints after
                        repair, worst at pipe[1].u_pipe.u_frc_a.u_macro
                        wdata_in[63] (run 4: -41.6 ps, 357 endpoints,
                        worst at s10_accumulator)
   clock tree           setup WNS -28.7 ps, TNS -1.6 ns (run 4: -41.8 ps,
                        -6.0 ns); 90,481 cells, SLVT 9.6%; registers'
                        insertion 383.1 ps, spread 88.4 ps, control
                        subtree 150.1 ps (placement estimate of the
                        clock wires)
   shift hold repair    FF hold +9.2 ps, 199 hold buffers, 90,680 cells

The early sign-off (lock, placement, exceptions, constrained, sdc) and the
floorplan and scan check pass on its placed database, with the bank gap.

A first shift hold repair of this run took a 40 ps margin over the whole
``shift`` mode, to cover the 30 ps that run 4's control-to-core paths lost
from this stage to extraction. Nearly every scan path lay under it: 7,381
endpoints, 13,248 hold buffers and 103,729 cells, over the ceiling of
100,000. The stage was run again with the 10 ps margin of the other
stages (adf7bf5), from the same tree.

Global route, from its log::

   routed estimate      setup WNS -60.2 ps, TNS -40.2 ns, 1,936 failing
                        endpoints (run 4: -82.0 ps, -38.5 ns), worst at
                        u_swap.working_labels[6]; FF hold on the flow's
                        two-corner session -68.5 ps (the divided clock's
                        slow latency at the fast corner, which sign-off
                        does not see)
   overflow             0 on M2 to M7 (M2 48.0%, M3 39.2%), 526,319 um

Its setup repair, under incremental global routing, ran for 30 minutes on
the 1,936 endpoints without finishing a logged iteration and then stopped
with GRT-0228: an edge usage of 65535 against a limit of 3,300, the
router's edge-usage underflow during repair (OpenROAD's own issue "grt:
routing congestion with 3D edge usage underflow" reports the same from
incremental routing in repair_timing). No 8_route_global.odb was written,
so detailed routing, the ECO stage, the sign-off run and the own checks
did not run. The stage databases up to ``7_cts_shift.odb`` are saved.

The global-route stage now repairs slew, capacitance and hold only, and
leaves setup to the ECO stage on the extracted routed wires (7d5db42).
With that change the stage ran again on run 6's ``7_cts_shift.odb``, in a
folder of its own, and wrote its database::

   routed estimate      setup WNS -60.2 ps, TNS -40.3 ns after the hold
                        repair; 987 hold buffers, 91,668 cells, SLVT 9.5%
   overflow             0; no antenna violation
   clock tree           registers' insertion 377.7 ps, spread 87.7 ps,
                        control subtree 156.5 ps (global-route estimate)

Detailed routing did not run on it before this record.

The stage-balance script ran on the tree's database (``7_cts_shift.odb``,
placement estimate, not the routed database it is meant for). Its clone
list shows the share selects at 40 loads each, 240 per pipeline, and
``s9_b`` at 369 and 371 (run 4: 610). It failed on ``s9_first``, which the
share selects left without a load and synthesis dropped; commit 2ce0a79
removes it. On that database every pipeline logic stage
uses 86.3% to 95.2% of the period; the longest paths of stages 10 and 11
now run from ``s9_force_high`` and ``s9_force_low`` into the accumulator
and forward registers (-14.7 ps), no longer from ``s9_b`` into the shares.

Placed layout (signal layers and cells, the supply straps hidden):

.. image:: run6_place.png
