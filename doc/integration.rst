Replica-exchange force unit: integration notes
===============================================

``rxf_unit`` is a hard macro for the accelerator's top level, which places
64 copies. This note lists what the top level must provide and what it
gets. The ports and their behaviour are in the interface document, and the
budgets and floorplan in the specification.

Clocks
------

The macro takes one clock, ``clk`` at 1.0 GHz, on its pin at the southwest
corner, where the chip's clock spine ends. ``ctl_clk`` (500 MHz) is made
inside the macro. The top level times the AXI4-Lite port against a clock
that it derives the same way, and ``ctl_phase`` tells it which ``clk``
edges are ``ctl_clk`` edges. A top level that clocks its AXI master from
``clk`` must launch a transfer only in a cycle in which ``ctl_phase`` is
high, so that the transfer is sampled on the next edge. No other clock
enters the macro, and no port is asynchronous.

The macro's clock tree is built to at most 350 ps of insertion delay from
the pin (420 ps through the divider) with at most 80 ps of skew, to match
the neighbouring units.

Resets
------

``rst_n`` and ``ctl_rst_n`` are synchronous to ``clk`` and active low, and
must be held for at least 4 ``clk`` cycles. Either can be asserted alone.
The control port keeps working through a core reset, and a core reset
clears the force banks in 128 cycles after release.

Test
----

In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` must be held
at 0. Scan shift runs at 100 MHz over eight chains from ``scan_in[i]`` to
``scan_out[i]`` with ``test_mode`` and ``scan_en`` at 1.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9. M8 and M9 carry
power only, and signals route on M1 to M7, so the top level may route over
the macro on M8 and M9 alone. The static IR-drop limit of 3% per rail
covers the macro and the top level together, so the macro's own share of
the drop is given in the sign-off results with the feed points that were
assumed.

Views
-----

The hand-off views are GDS, LEF, Liberty for each corner (each written in
an OpenROAD session with that corner alone, so that the fast view gets the
fast clock-to-output), the final netlist, SPEF for each corner and the SDC
of both modes. They come from the routed database, which the flow does not
reach yet, so none exists today. None of them is committed.
