Run 5: the grid with M7 straps, partial sign-off
================================================

The flow of run 4 (9545755, RTL a5e3af6, synthesis without ``-nofsm``)
with the grid of commit ad0e5d0: M7 straps of 0.544 um at a 21.6 um pitch
cross the M6 and M8 straps, and each layer joins only the next one, in
place of the via stacks from M5 to M8. It was built in a build folder of
its own beside run 4 and went to GDS without the ECO stage (global
placement 1,568 s, detailed routing 3,407 s).

Figures from the stage reports::

   global route, SS        setup WNS -81.7 ps (run 4: -82.0 ps)
   detailed route          2 router markers (the two u_pos_b pin markers
                           of run 4)
   cells                   93,801, SLVT 11.2%

A part of the sign-off ran on its final database (``--only
grid,routing,drc,power,ir,lvs``), and the early sign-off and the
floorplan check on its placed database::

   PASS  grid, lvs, power
   PASS  ir        static drop 1.02% on VDD and 1.07% on VSS (run 4:
                   10.0% and 3.3%)
   OPEN  routing   the same 2 M4 and 3 M5 markers as run 4
   PASS  drc       no M6.W.2 (run 4: 39); the deck ran on 61 of the
                   die's 304 windows, as in run 4, and 19,858 markers
                   in 17 rules that stock blocks break too are not
                   judged by the check
   PASS  early sign-off (4 checks) and the floorplan and scan check

Not run on it: timing, the other sign-off checks and the own checks. Run
4 stays the run of record for those.
