Replica-exchange force unit: integration notes
===============================================

``rxf_unit`` is a hard macro, and the accelerator's top level places 64
copies of it. This note is the block's side of the contract with the top
level: where it may stand, how it is clocked, reset, scanned and powered,
and what its ports need. The ports and their behaviour are in the interface
document, and the budgets behind the timing in the specification.

Every figure below comes from the views of one run, in the table at the
end, which ``make integration-figures`` writes. They are those of run 18,
release 1.6's run, whose views are committed.

Outline and pins
----------------

The outline is the die of the block, 182.088 x 152.55 um, and the LEF
abstract (``views/rxf_unit.lef``) gives it with every signal pin on the
edge it faces. The position stream enters on the west edge and the force
stream leaves on the east edge, both on M4. The control port, the clock
and the resets are on the south edge and the test ports on the north edge,
both on M5. Pins are 24 nm wide and stand 192 nm apart, so each wire leaves
its pin straight outward on the pin's own layer. The table at the end
gives the count per edge and layer.

The abstract blocks M1 to M7 over the whole outline. On M8 it blocks only
the block's own supply straps, so the top level may route on M8 between
them. M9 carries the supply pins.

Placement
---------

Only R0, MX, MY and R180 are allowed (``SYMMETRY X Y`` in the LEF). A
quarter turn would put the M4 pins on the north and south edges, across
their layer's direction, and the M9 straps across theirs.

Keep the top level's standard cells 2 um from the outline, as the block
does around its own macros, so that every pin can be reached on its layer.
Two copies must either abut on an edge without pins or stand at least
14 um apart, because a row shorter than that between them gets no tap cell.
Facing east and west edges hold 130 pins each, which also need that
channel to route.

Each copy must be placed so that its M4 and M5 pins lie on the top level's
tracks and its M9 straps under the top level's straps of the same rail
(see "Power"). The mirrored orientations move the straps: in R0 and MX the
VSS straps start 6.36 um and the VDD straps 16.36 um from the copy's
origin in x, every 20 um; in MY and R180 they start 14.128 um (VSS) and
4.128 um (VDD) from it, modulo 20 um.

Clock
-----

``clk`` enters on the south edge at its western end (M5, 22.8 um from the
southwest corner), where the chip's clock spine ends. A mirrored copy has
the pin at the corner that the mirror gives it, and the spine must end
there.

The block's registers see ``clk`` after the insertion delay of its own
tree. The top level balances its registers that talk to the block to the
mean arrival at the block's registers, given per corner in the table,
because the port budgets count from that arrival. Note that the table's
arrivals include the ``BUFx4_ASAP7_75t_L`` that the block's constraints
put in front of ``clk`` (about 25 ps), so counted from the pin they are
that much smaller. The Liberty views carry
the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
``clk`` pin, which a clock tree builder at the top level can read, and the
table compares them with the flow's own clock report.

``ctl_clk`` is ``clk`` divided by two inside the block and clocks the
AXI4-Lite port and ``ctl_irq``. ``ctl_phase`` is high in the ``clk`` cycle
that ends on a rising edge of ``ctl_clk``. The top level either times its
AXI master from a clock that it divides the same way, or launches each
transfer from ``clk`` in a cycle in which ``ctl_phase`` is high. In the
Liberty views the control port's setup and hold checks are arcs to
``clk``, counted from the ``clk`` edges that are ``ctl_clk`` edges, and
only ``ctl_clk`` registers capture the control inputs, so paths into the
control port take a multicycle of two ``clk`` cycles for setup at the top
level.

Paths out of the control port take no multicycle. The outputs
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid``, the response fields and ``ctl_irq`` are masked by
``ctl_out_enable`` and ``ctl_data_enable``, which are ``clk`` registers
and change on the ``clk`` edge between two ``ctl_clk`` edges, after a
control reset. Such a change has one ``clk`` cycle to reach the AXI
master before the next ``ctl_clk`` edge, and the views' clock-to-output
arcs, related to ``clk``, include it. The block meets the 800 ps output
budget for both kinds of path, as its own constraints time both, so the
top level must time the control outputs as single-cycle ``clk`` paths.
With a multicycle of two it would read the masks' paths one ``clk`` cycle
too optimistically.

Resets
------

``rst_n`` and ``ctl_rst_n`` are synchronous to ``clk`` and active low, so
``clk`` must run while they are low. Each must be held low for at least 4
``clk`` cycles. At power-up both are held low together, and they may be
released in either order. While both are low ``ctl_clk`` stops.

The control port accepts its first address at the edges given in the
interface document, section "Resets". After ``rst_n`` rises the block clears its force banks
in 128 cycles and holds ``pos_ready`` low until then. Either reset may
later be asserted alone, and the control port keeps working through a core
reset.

Scan
----

Every flip-flop is in one of eight chains from ``scan_in[i]`` to
``scan_out[i]``. In run 18, two chains have 1,273 flip-flops and six
have 1,274, with three lockup latches. In functional mode ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

For shift, ``test_mode`` and ``scan_en`` are held at 1 and the chains shift
on ``clk`` at 100 MHz. ``test_mode`` clocks the control domain from
``clk``, so every chain shifts on the one clock. Every port then has 4 ns of
the 10 ns period outside the block, as the ``shift`` SDC states.

Power
-----

``VDD`` and ``VSS`` are pins on M9, nine straps each, 1.6 um wide, running
north to south and 20 um apart per rail, so a VSS and a VDD strap
alternate every 10 um. The top level's M9 grid must land on them with the
same pitch, since it feeds the block only there.

The static IR-drop limit of 3% per rail covers the block and the top level
together, because the two drops add. The block's own drop was computed
with every M9 strap held at the supply along its full length, at the
workload's power in the typical corner. What remains of the 3% for the
top level's grid, bumps and straps down to the block's M9 pins is in the
table.

Timing
------

The port budgets of the specification (section "Timing budgets") are the
block's side of the contract: an input may arrive up to its budget after
the mean clock arrival at the block's registers, and an output leaves its
budget before the next one. Every port's budget counts from that mean
arrival of its own clock (``clk`` or ``ctl_clk``) at that corner, never
from the ``clk`` pin. For example, at run 15's tree stage ``ctl_phase``
left its pin 441.7 ps after the ``clk`` edge at the pin at SS, its register
being clocked at 285.0 ps. Counted from the mean register arrival (about
300 ps) it meets its 800 ps budget, while counted from the pin it would
miss by 271.7 ps, since the insertion delay alone takes more than the
200 ps that the budget leaves in the cycle. The integration SDC of each mode states them
as plain delays on ``clk`` and ``ctl_clk`` at the block's pins. Input
delays there include the arrival at the block's registers and output
delays have it taken off, at the slow corner for ``-max`` and at the fast
corner for ``-min``, so the file needs no part of the sign-off tools. At
those two corners it gives the same port slack as the block's own
constraints.

The Liberty views are written one corner per session, each with that
corner's parasitics, from the functional constraints without a driving
cell, so every arc counts from the ``clk`` pin itself. They hold no
derate, so the top level applies its own. Each view has only the latest
clock-to-output of its corner, so hold at the top level is judged with the
FF view, whose latest arrival is later than its earliest by the spread
within that corner.

Views and how to rebuild them
-----------------------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout, filled
     - ``build/rxf_unit/views/rxf_unit.gds``
     - no
   * - LEF abstract
     - ``views/rxf_unit.lef``
     - yes
   * - Liberty, SS, TT and FF
     - ``views/rxf_unit_SS.lib`` and so on
     - yes
   * - netlist
     - ``build/rxf_unit/views/rxf_unit.v``
     - no
   * - parasitics, SS, TT and FF
     - ``build/rxf_unit/views/rxf_unit_SS.spef`` and so on
     - no
   * - constraints, ``func`` and ``shift``
     - ``build/rxf_unit/views/rxf_unit_func.sdc`` and ``rxf_unit_shift.sdc``
     - no

The views are made from the final database of the flow and the parasitics
that sign-off extracts from it. The LEF and the Liberty views come first,
because the whole sign-off run holds the committed ones equal to them, and
the figures come last, because they read the sign-off and clock reports:

.. code-block:: sh

   make final
   make -j3 views-update
   git add views && git commit
   make signoff
   make -j3 views
   make integration-figures VIEWS_RUN_NAME="run 18"
   git add doc/integration_figures.rst

``make -j3 views`` builds every view in ``build/rxf_unit/views/``, checks
the integration SDC against the modes' own constraints, and writes the
report below (``build/rxf_unit/views/report.txt``).

Release 1.6
-----------

Release 1.6 is a new layout of the RTL (interface document, section
"Revisions": ``ID`` 0x52584603). It keeps release 1.5's ports and
``LOG_PEEK``, and mends the force stream after a drain held by
``frc_ready`` and the timing of the status bits. It is built by the same
flow scripts, floorplan, pin constraints and supply grid as release 1.4,
and its LEF abstract is byte for byte release 1.4's and release 1.5's (the
outline, every pin's name, order, layer and shape, and the obstructions),
so a copy of release 1.6 replaces a copy of release 1.5 without a change to
the top level's floorplan or routing. The clock tree, the placement and
the routing are new, so the Liberty arcs move. The table compares the worst
figure of each port group in the two releases' views (``make
views-compare``). The largest move is the control port's clock-to-output
at FF, 44.2 ps earlier, which the top level's hold on those paths must
take, so the top level times the new views again.

.. include:: integration_release_figures.rst

Figures
-------

.. include:: integration_figures.rst
