Run 3: first pass to GDS
========================

The whole flow on commit 65cf6a6 (RTL 78d2e17), from synthesis to a routed,
filled and streamed layout, at 4 threads and 8 for detailed routing.
Synthesis took 205 s, global placement 1,041 s, detailed placement with
repair 600 s, the clock tree with repair at SS and FF 1,452 s, global
routing with hold repair 1,704 s and detailed routing 3,073 s (42 min for
the router itself).

.. image:: run3_final.png

Figures from ``reports/6_place_timing.txt``, ``7_cts_tree_repaired.txt``,
``8_route_global_tree.txt``, ``9_route_slack.txt`` and the router log::

   placed, ideal clocks    setup WNS -23.1 ps, TNS -0.97 ns, 175 endpoints
   after the tree, SS      setup WNS -101.7 ps, TNS -13.3 ns, hold -1.8 ps
   global route, SS        setup WNS -99.5 ps, TNS -49.8 ns, hold -13.3 ps
   global route, FF        setup WNS +33.7 ps, hold -32.1 ps
   overflow                0 (M2 46.9%, M3 38.3%, M4 17.6%, M5 10.6%)
   router violations       2 (M4 metal spacing at two position-bank pins)
   wire length             384,421 um, 817,211 vias
   cells                   90,453 after the tree and repair (79,186
                           placed), SLVT 11.1%

Clock tree at SS on the global-route estimate (ps)::

   pins      count    min    mean    max   spread
   clk        8225  288.7   336.8  370.5    81.8
   ctl_clk    1714  350.8   361.0  368.0    17.2
   macros       10  368.7   381.6  389.9    21.2
   divider tap 83.4, divider and mux 120.9, control subtree 163.7

Three trees were tried against the 350 ps insertion limit: LVT buffers on
the trial-1 placement (413 ps), SLVT buffers on the run-2 placement
(380 ps) and SLVT buffers here (369 ps after the tree, 370.5 ps at global
route). The trunk from the southwest pin to the core centre takes 83 to
103 ps of it, and the macro clock gates, hung on leaf nets of the register
tree, put the macro clock pins 20 to 40 ps after the registers' maximum.

Cause of the setup miss. After the tree the worst paths are the pipeline
multiply stages (s6 to s9) and the accumulate, each 60 to 100 ps short,
and the new AXI response mask: ``s_axi_rdata`` now depends on the
``clk``-domain output enable through the ``s_axi_rvalid`` gate and a
34-load fan-out, against the ``ctl_clk`` port budget of 800 ps. Those
paths were within a few picoseconds on ideal clocks, so the clock spread
(80 ps) and the macros' late clocks take the rest.

Routing. The first detailed route stopped with DRT-0255 at 20% of its
first pass. The macros' M4 pins lie on the technology LEF's M4 offset
(3 nm), while the platform's M4 tracks start at 12 nm, so 1,001 macro pins
were off track. The route stage now moves the M4 tracks and the block's
M4 pins by -9 nm before routing. The router then came down from 16,057
violations after its first pass to 24 after the third and 2 at the end.
Fill needs the fillers of each threshold voltage (DPL-0050 otherwise).

Sign-off. A part of the sign-off was run on the final database
(``--only placement,macros,grid,routing,antenna,size,corners,parasitics,
slack,clocks,electrical``). Read before the routing check had finished::

   PASS  size, placement, grid, macros, parasitics, corners
   N/A   antenna      the kit has no antenna rules
   FAIL  electrical   25 pins over the 320 ps slew limit at SS, worst
                      337 ps; 5 inputs with no buffer
   PASS  clocks       all 13 of its own items (the 350 ps insertion
                      limit is judged by the project's clock report)
   OPEN  slack        setup/func/SS -68.7 ps, 581 endpoints, worst from
                      u_frc_a read data to s10_accumulator;
                      output_setup/func/SS -18.0 ps at s_axi_rdata;
                      hold/func/FF -21.5 ps, hold/shift/FF -37.8 ps

The extracted setup figure is 31 ps better than the global-route
estimate.

Not run: the full ``signoff`` run, DRC and LVS, gate-level simulation,
power and IR drop, the scan shift simulation on the final netlist, and the
project's own reports on the routed database.

Full sign-off on the run-3 layout. A whole ``signoff`` run was made on
this layout during the work on run 4, with the RTL of a5e3af6 and the
run-4 synthesis netlist in place, so its ``rtl`` result compares an older
layout with newer RTL and is not counted. It passed 20 checks. Besides
the items above it found::

   FAIL  structure    three lockup latches, seven constant outputs and
                      34 unread inputs that the configuration did not list
   FAIL  ir           VDD 9.9% (69.5 mV at the pipeline-0 position bank),
                      VSS 3.1%, against 3%
   FAIL  drc          39 of M6.W.2 (M6 wider than 640 nm across its
                      direction), at via stacks from M5 to M8
   FAIL  goals        the pending row on macro power had nothing under it
   PASS  lvs, gatesim, power, crossings, equiv, macros, antenna (N/A)

The drop map showed the upper third of the core (y over about 100 um) at
7% to 10% and the rest at 1% to 2%. The grid joined M5 to M8 by via
stacks through M6 and M7. Where an M6 strap of the other net lay under an
M8 strap the stack was left out, which happened at the M8 straps at
y = 57, 117 and 137 um, so the upper third hung on one M8 strap. The
stacks that were made have M6 landing pads 1.6 um tall, the 39 M6.W.2
errors.
