=================
Integration notes
=================

Stirling-VSE is handed to the chip top as a hard block with its own PLL. It makes its block clock from the 100 MHz
reference, forwards that clock to its two stream neighbours, and takes the PLL's supply pair from bumps of its own.
The top places the block, connects its pins by abutment or short routes at the edges named below, and feeds its
supplies from the bumps over it, without changing the outline or the pins.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - view
     - form
     - note
   * - layout
     - GDS
     - the routed block with the kit's cells merged. The SRAMs are the kit's fakeram and fakeregfile views, and the
       PLL is a black box whose layout the analog team supplies.
   * - abstract
     - LEF
     - outline, pins with their layers, obstructions on M1 to M7, and the supply pins ``VDD``, ``VSS``,
       ``VDD_PLL`` and ``VSS_PLL`` on M9
   * - timing
     - Liberty per corner
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written alone from the final layout and
       from constraints without a driving cell, so that no corner's clock-to-output leaks into another
   * - netlist
     - Verilog
     - the final netlist with its 16 scan chains stitched
   * - parasitics
     - SPEF per corner
     - from the final layout, for flat timing across the boundary
   * - constraints
     - SDC per mode
     - ``func`` and ``shift``, with the port budgets of the interface specification
   * - PLL views
     - LEF, Liberty per corner, behavioural model
     - written by the block team from the PLL figures (40 x 40 um, pins on M7 along the north side, M1 to M6
       obstructed, 2.5 mW), with the model's stimulus package for the testbench

Every figure that rests on the fakeram or fakeregfile views is an estimate, because those views are typical only.
The Makefile builds all of these views from a clean checkout.

Outline and pins
================

The outline is a 2:1 rectangle, long east to west, and is fixed at RTL freeze from the first synthesis (see
Floorplan in the specification). From then on the pins keep their edge, layer and order.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - pins
     - placement
   * - west
     - ``up_*`` and ``clk_west``, to the host-side PCIe adapter
     - middle third, M4 and M6
   * - east
     - ``dn_*`` and ``clk_east``, to the router's downstream adapters and PCIe controllers
     - middle third, M4 and M6
   * - north
     - register port, ``path_lost``, ``rst_n``, ``test_mode``, scan
     - M5 and M7
   * - south
     - ``clk_ref``
     - just west of the PLL keep-out

Forwarded clocks and the neighbours
===================================

``clk_west`` and ``clk_east`` carry the block clock to the host-side adapter and to the router. The neighbours'
interface registers for the stream ports must run on these clocks, and the router's registers that drive
``path_lost`` on ``clk_east``. They must sit close enough to the block that their paths fit the budgets (333 ps
west, 417 ps east, 375 ps for path loss, each taken from the forwarded clock's edge at the block's pin). The
neighbours cross into their own clocks behind those registers.

The block's outputs carry no back pressure. The router's credit loop must be sized for the edge-to-edge latency,
which is 7 cycles and at most 9. A sender starts with no credits, clears its count while ready is low, and treats a
stop of the forwarded clock (the PLL disabled, or ``rst_n``) as the end of its credits, because ready is low for at
least two cycles when the clock starts again.

PLL reference and supply
========================

``clk_ref`` enters on the south edge just west of the PLL keep-out and reaches the PLL's reference pin without a
buffer. The top must deliver a 100 MHz reference whose jitter, together with the PLL's, stays within the 25 ps setup
uncertainty of the block clock.

``VDD_PLL`` and ``VSS_PLL`` are a separate supply pair at 0.7 V. Their bumps land over the PLL's north half, the
``VDD_PLL`` bump over its west end and the ``VSS_PLL`` bump over its east end, where the macro's supply pins are,
and the block is signed off with their feed points on its own M9 straps there. The PLL draws 2.5 mW. The top must
not tie these nets to ``VDD`` and ``VSS`` inside the block's outline.

The PLL's lock time sets the minimum length of ``rst_n`` (see Resets in the interface specification). The testbench
model locks in 20 reference cycles, and the top must take the real figure from the PLL's datasheet. Firmware
programs the divider and enable through the register port after every ``rst_n``.

Bumps and feed points
=====================

The block is fed from the chip's bumps, which stand on a 40 um grid with VDD and VSS offset by 20 um. In block
coordinates the VDD bumps are centred at x = 11.41 + 40k um (k = 0 to 6) and the VSS bumps 20 um east of them, in
four rows at y = 12.5, 52.5, 92.5 and 132.5 um. Each bump's 16 um pad lies over four 2 um M9 straps of its net, and
the sign-off analysis models it as four feed points on each of those straps, at the coordinates given in the sign-off
configuration. The top's bump map must put VDD and VSS bumps at those places, with pads that reach all four straps,
and the PLL pair's bumps over the PLL's north half. A bump moved or left out changes the block's IR drop and needs a
new analysis. With these bumps the block's own drop is 1.43% on VDD and 1.78% on VSS.

IR-drop share
=============

The block's analysis starts at ideal sources on its feed points, so its 2% limit (14 mV at 0.7 V) covers only the
grid inside the block. The drops of the package, the bumps and any top-level grid add to it. The top must keep its
own drop to each bump within its share of the chip's budget, so that the two together stay within what the cells and
the PLL are specified for.

Resets, test and the register port
==================================

``rst_n`` and ``rst_reg_n`` are asynchronous, active low, and must be held for their minimum lengths. ``test_mode``
and ``scan_en`` are static in each mode, low in ``func`` and high in ``shift``. In ``shift`` mode ``clk_scan`` (100
MHz) clocks every flop, the PLL is disabled, and the 16 chains run from ``scan_in`` to ``scan_out``. The register
port runs on its own asynchronous 200 MHz ``clk_reg`` with a 2.25 ns budget on every pin.
