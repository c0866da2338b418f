Trial 1: first placement of the full design
===========================================

The first run of the whole flow on the full RTL (two pipelines, ten macros)
from synthesis through detailed placement, at 4 threads. Synthesis took
57 s, global placement with scan stitching 468 s, the rest under a minute
each.

.. image:: trial1_place.png

The picture shows the two lanes, pipeline 0 north and pipeline 1 south,
with the position banks at the west end, the tables in the middle of the
north and south edges and the force banks at the east end.

Figures from ``reports/6_place_timing.txt`` and ``2_floorplan_size.txt``::

   setup WNS -343.9 ps
   setup TNS -428954.5 ps
   setup violating endpoints 2379
   cells 77219 (plus 3452 taps and end caps)
   cell area 10812.5 um2, macro area 3972.7 um2
   utilization 58.9 %
   SLVT share 6.4 % of cells
   core_um 173.502 144.720
   utilization 0.529      (floorplan)

Worst slack per pair-pipeline stage, pipeline 0 (pipeline 1 is within
50 ps)::

   s2   -148.3   s1_atom_position -> s2_top           (difference, shift, round)
   s4   -106.1   s3_square_low -> s4_hit               (r2 sum and range)
   s6   -163.1   s5_t -> s6_force_low                  (slope times t, low part)
   s7   -173.8   s6_t_high -> s7_force
   s8   -183.6   s7_ds -> s8_product_low               (fr times ds, low part)
   s9   -257.5   s8_ds_high -> s9_force
   s10  -306.1   u_frc_a.u_macro/rdata_out -> s10_accumulator
   s11  -328.2   u_frc_a.u_macro/rdata_out -> s11_forward
   u_frc_a -343.9 u_frc_a.u_macro/rdata_out -> u_frc_a.u_macro/wdata_in

Cause. The stages that were estimated at 700 to 860 ps per cone in the
unit's own mapping come out 150 to 330 ps longer in the flat synthesis
with one global ABC delay target, and no timing repair runs after
placement yet. The worst paths start at a force bank's read data, whose
240 ps clock-to-output ABC does not see, and end at the other bank's write
pins across the channel between the two banks.

Next. Timing repair after placement with SLVT allowed, a synthesis delay
target that includes the macro output delay on the accumulate cones, and
the clock tree. The scan-enable input, which the flow's SDC leaves free so
that shift paths get hold repair, was the worst path of an earlier
placement (-713 ps through a 10,000-load buffer tree). The flow now bounds
the paths from it by their shift-mode budget instead of the functional
period.

Not checked: hold (ideal clocks), routing, the stage-balance rule on a
routed database.
