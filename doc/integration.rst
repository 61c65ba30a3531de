=================
Integration notes
=================

Stirling-VSE is handed to the chip top as a hard block with its own PLL. It makes its block clock from the 100 MHz
reference, forwards that clock to its two stream neighbours, and takes the PLL's supply pair from bumps of its own.
The top places the block, connects its pins by abutment or short routes at the edges named below, and lands its
bumps on the block's M9 straps, without changing the outline or the pins.

Unless a section names another run, its figures come from the sign-off run on the release 1.0 layout with final DEF
checksum a06c1aec6c43, which the tree builds from commit a0836a0 on, with the sign-off configuration of that commit.
That run ended in ``SIGNOFF PASS`` with 29 checks passed, and its figures are recorded in runs/signoff.csv. The
fakeram and fakeregfile views are typical only, so every figure that rests on them is marked as an estimate.
Coordinates are block coordinates in um, with the origin at the south-west corner of the die.

Release 1.1
===========

Release 1.1 gives Link Disable its effect (interface specification, Hot-plug and Routing). It is a layout of its own,
made by the release flow from the patched RTL in the release 1.0 outline with the 1.0 pin table (Release 1.1: Link
Disable in the specification). Its figures below come from the layout with final DEF checksum 01d2c82bed40, which
the tree builds from commit a0836a0 on, and the views written from it. For the top:

- The outline, every pin (name, layer, shape and place), the pin order, the M9 straps, the bumps and feed points and
  the supply pins are those of release 1.0, and the macros are placed as in release 1.0. The release's sign-off
  configuration holds outline, pins and pin order to the 1.0 layout, the 1.1 abstract equals the 1.0 abstract, and
  the abstract check holds the 1.1 layout to it. The cells and wiring inside the block are the layout's own.
- The Liberty views, the SDC files, the netlist, the SPEF and the chain lists are written from the 1.1 layout. The SDC
  files differ from those of release 1.0 only in the clock arrivals. In functional mode ``clk_west`` reaches its pin
  at 300.0 to 351.7 ps and ``clk_east`` at 248.6 to 293.9 ps at SS, 238.8 to 279.4 and 197.4 to 233.4 ps at TT, and
  203.3 to 237.2 and 168.4 to 198.4 ps at FF, so ``clk_west`` arrives up to 15.7 ps later than in release 1.0 and
  ``clk_east`` up to 26.8 ps earlier. In shift mode ``clk_scan`` reaches the register that the tester's budgets count
  from up to 37.1 ps later.
- The block's own port timing on the sign-off extraction (scripts/port_timing.tcl) meets every budget at SS and FF
  in both modes. In functional mode the least slacks at the pins are +24.1 ps setup (west inputs, SS) and +26.5 ps
  hold (register inputs, FF), +43.1 ps for path loss and +45.4 ps for the streams (east outputs, FF). The acceptance
  check accepts the views with the limits of Acceptance tolerance. The views read up to 13.5 ps below the block on
  the register port's outputs, and in shift mode 24.6 ps below the block on the stream and scan outputs, both at SS.
- The chains are stitched on the 1.1 placement. The 16 chains hold 22,564 scan flops, 1,411 on each of chains 0 to 14
  and 1,399 on chain 15, so a load takes 1,411 shift cycles (14.11 us at 100 MHz). Chain 1, not chain 0 as in release
  1.0, is the one that changes clock domain. It starts with the 12 ``clk_ref`` and 116 ``clk_reg`` flops, with the
  lockup latches ``scan_lockup_1_0`` and ``scan_lockup_1_1``, and ends with 1,283 ``clk`` flops. Every chain has an
  odd number of inversions, so a bit leaves its chain inverted, and the scan shift check passes on every chain. Test
  patterns of release 1.0 do not apply and are generated from the 1.1 chain list and netlist.
- Firmware writes dword 0x70 of a bridge only while the bridge is inactive, and writes it again whenever it
  activates a bridge for another device, which clears a Link Disable left from the bridge's last use. The block does
  not reset the device behind a disabled link.

The 1.0 views stay in handoff/release_1.0/, and handoff/ holds those of 1.1. Figures in the sections below are those
of release 1.0 unless a section names release 1.1.

Release 2.0: the 1.3 GHz grade
==============================

Release 2.0 is the release 1.1 function laid out again for a 769.2 ps ``clk`` (Release 2.0: the 1.3 GHz grade in
the specification, runs/grade_1300.rst). Its figures below come from its sign-off run on the layout with final DEF
checksum 12403b70949b, which the tree builds from commit a0836a0 on, and the own checks on that layout. It drops into
the release 1.0 slot, so for the top:

- The outline, every signal pin (name, layer, shape and place), the pin order and the four M9 supply pins are those
  of release 1.0. The grade's sign-off holds outline, pins and pin order to the 1.0 layout, the hand-off pin check
  holds every pin of the grade's layout, the supply straps included, to the 1.0 abstract, and the acceptance check
  reads the grade's views at the 1.0 abstract. The grade's own abstract has the same pins and outline. Its
  obstructions also name the SLVT implant layers (SLVTN and SLVTP), and the inside of the block (macro places, cells
  and wiring) is new.
- Firmware brings the block up at 1.3 GHz. After ``rst_n`` the divider is 12, so the block first runs at 1.2 GHz.
  Firmware clears the PLL enable, writes the divider as 13 and sets the enable, reads ``PLL_CTRL`` back, and then
  writes ``MON_LIMIT`` from the divider it read (26 counts at 13, 24 at 12), which is 0.2% of the expected count of
  13,312. ``MON_LIMIT`` returns to 24 at every core reset, every PLL disable included, so firmware writes it again
  after each enable. A divider written while the PLL is enabled is not taken.
- ``clk_west`` and ``clk_east`` run at 769.2 ps, so the neighbours' interface registers and the router's
  ``path_lost`` registers must close at 1.3 GHz against the same budgets in picoseconds (west 333, east 417, path
  loss 375 ps). Their own timing and crossings are outside this block and were not checked here. The forwarded
  clocks reach their pins at 251.0 to 295.4 ps (``clk_west``) and 274.5 to 321.9 ps (``clk_east``) at SS, 206.6 to
  242.9 and 215.9 to 253.1 ps at TT, and 181.4 to 212.6 and 182.5 to 213.2 ps at FF (scripts/port_timing.tcl on the
  grade's layout with the sign-off extraction).
- The PLL's views model any divider and give no lock time or jitter that depends on it, so its lock and jitter at
  divider 13 rest on the PLL's own characterisation, which this hand-off does not carry.
- The Liberty views, the SDC files, the netlist, the SPEF and the chain list are the grade's own, in
  handoff/release_2.0/. The SDC files set ``clk_west`` and ``clk_east`` to 769.2 ps. In functional mode the least
  port slacks of the block at its pins are +43.0 ps setup (west outputs, SS) and +30.8 ps hold (register inputs, FF).
  In shift mode the views' scan outputs read up to 49.1 ps below the block's hold at SS, where the view still has
  81.8 ps of slack, so the grade's acceptance allows them 50 ps (Acceptance tolerance).
- 0.9% of the standard cells (944) are SLVT cells, so the top's netlist read, LVS and GDS merge need the kit's
  SLVT library views beside the LVT and RVT ones.
- The chains are stitched on the grade's own placement: 16 chains, the longest 1,411 flops. Test patterns of release
  1.0 or 1.1 do not apply and must be generated from the grade's chain list and netlist.
- The supply current rises with the clock. Sign-off's power check gives 176.3 mW at 1.3 GHz against 166.5 mW for
  release 1.0 at 1.2 GHz, and the block's own static drop is VDD 1.52%, VSS 1.27%, VDD_PLL 0.19% and VSS_PLL 0.23%
  with its feed points under the bumps. The chip's share of the drop, from the bumps through the package, is outside
  the block and was not checked here.

handoff/release_2.0/ holds the grade's views. Figures in the sections below are those of release 1.0 unless a
section names another release.

Release 3.0: the 40-bridge derivative
=====================================

Release 3.0 is the release 1.1 function at 40 bridges and 1.2 GHz in an outline of its own, for a chip top that gives
it a slot of its own (Release 3.0: the 40-bridge derivative in the specification, runs/derivative_40.rst). Its views
are in handoff/release_3.0/, and the figures below come from its sign-off run with ``--record`` (``SIGNOFF PASS``)
on the layout with final DEF checksum 1b02120fa9a8, which the tree builds from commit a0836a0 on, and the own checks
on that layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 0 to 314.28 by 0 to 157.14, 49,386.0 um2
   * - core
     - 2.16 to 312.12 by 2.16 to 154.98, 566 rows of 0.27 um
   * - ``ring_pll`` (``u_pll``)
     - 84.672 to 124.672 by 2.16 to 42.16, R0, its south side on the core edge
   * - PLL keep-out
     - 79.672 to 129.672 by 2.16 to 47.16, free of cells
   * - macros
     - 28 ``fakeram7_256x32`` (20 configuration banks in the north row, 8 remap banks in the south row), 4
       ``fakeregfile_128x64`` (the two stall-buffer pairs at the ends of the south row) and ``ring_pll``
   * - signal and supply layers
     - as release 1.0

- Pins. The 677 signal pins have the names, layers, shapes, edges and order of release 1.0, placed by the same rules
  on the new edges (derivative/pins.csv, written by scripts/derive_pin_table.py). The west pins stand between y =
  52.42 and 104.74 and the east pins between y = 52.42 and 93.29, within the middle third of the 157.14 um edges. The
  north pins keep their share of the width, and ``clk_ref`` (M5) stands at x = 78.672 to 78.696, 0.99 um west of the
  keep-out. The abstract and the final DEF give every pin's exact place.
- Bumps. ``VDD`` bumps stand at x = 11.41 + 40k (k = 0 to 7) and ``VSS`` bumps at x = 31.41 + 40k (k = 0 to 6), in
  rows at y = 12.5, 52.5, 92.5 and 132.5, each over four M9 straps of its net as in release 1.0 (32 and 28 bumps).
  An eighth ``VSS`` column would put its pad past the die's east edge. The PLL pair's bumps move with the macro, to x
  = 91.67 (``VDD_PLL``, straps at 86.67 and 96.67) and 116.67 (``VSS_PLL``, straps at 111.67 and 121.67), y = 32.16.
  The feed points are in signoff/stirling_vse_40.bumps.toml.
- Supply current. Sign-off's power check gives 199.6 mW with the workload at 833.3 ps, 166.3 mW of it in the macros
  (the specification's figures added to their Liberty power) and 17.3 mW in the clock. The block's own static drop
  is ``VDD`` 1.19%, ``VSS`` 1.45%, ``VDD_PLL`` 0.19% and ``VSS_PLL`` 0.23% with its feed points under the bumps. The
  package's share is outside the block and was not checked here.
- Firmware. The ID register reads 40 bridges. The configuration space of bridge ``b`` is at 0x8000 + 0x200 x ``b``,
  up to 0xCFFF, in bank ``b/2`` of 20, and the topology and window registers run to 0x1000 + 4 x 40. A configuration
  write that moves windows holds the streams for up to 46 cycles (the bound is 48), and the longest core access
  still ends within the register port's 320 ns watchdog while the TLPs in the streams have no idle cycles between
  their flits. Firmware otherwise runs as for release 1.1, with the PLL divider left at 12.
- Forwarded clocks. ``clk_west`` and ``clk_east`` run at 833.3 ps and reach their pins at 276.2 to 322.1 ps and
  260.1 to 304.9 ps at SS, 230.7 to 268.7 and 213.7 to 250.2 ps at TT, and 206.9 to 240.8 and 189.6 to 222.1 ps at FF
  (scripts/port_timing.tcl on the sign-off extraction). The least port slacks at the pins are +20.4 ps setup (west
  inputs, SS) and +33.3 ps hold (register inputs, FF), +60.9 ps for path loss and +55.4 ps for the streams (east
  outputs, FF).
- Timing views. The Liberty views, SDC files, netlist, SPEF and chain list are the derivative's own. The views are
  accepted by a test top at the derivative's abstract, which refuses the edited views as for release 1.0. In shift
  mode the view's scan outputs read up to 27.2 ps below the block's at SS, on the pessimistic side, within the 36 ps
  that the acceptance allows there, as for releases 1.0 and 1.1.
- Threshold voltage. The SLVT cells are buffers and inverters of the block clock's tree (874, 0.7% of the standard
  cells), so the top's netlist read, LVS and GDS merge need the kit's SLVT views.
- Scan. 16 chains, the longest 1,751 flops (17.5 us a load at 100 MHz). Test patterns are generated from the
  derivative's chain list and netlist.

Outline
=======

The outline is a 2:1 rectangle, long east to west. It was fixed at RTL freeze from the first synthesis (see
Floorplan in the specification). The pin places given below are those of the release 1.0 layout (final DEF checksum
a06c1aec6c43).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - value
   * - die
     - 0 to 282.42 by 0 to 141.21, 39,880.5 um2
   * - core
     - 2.16 to 280.26 by 2.16 to 139.05, 507 rows of 0.27 um
   * - ``ring_pll`` (``u_pll``)
     - 74.304 to 114.304 by 2.16 to 42.16, R0, its south side on the core edge
   * - PLL keep-out
     - 69.304 to 119.304 by 2.16 to 47.16, free of cells
   * - signal layers
     - M1 to M7, with M1 to M6 obstructed over the PLL
   * - supply layers
     - M1 and M2 rails, M5 and M6 straps, an M8 and M9 mesh, and the supply pins on M9

Pins
====

The block has 681 pins. The 677 signal pins stand on the four edges, and the four supply pins are M9 straps over the
block (see Bumps and feed points). Each signal pin is a small rectangle at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - layer
     - edges
     - shape (um, across the edge by into the block)
     - least pitch (um)
   * - M4
     - west, east
     - 0.024 by 0.084
     - 0.096
   * - M6
     - west, east
     - 0.032 by 0.069
     - 0.128
   * - M5
     - north, south
     - 0.024 by 0.084
     - 0.096
   * - M7
     - north
     - 0.032 by 0.069
     - 0.128

The bits of a bus are shared between the two layers of their edge and do not stand in bit order, because each pin
was placed next to its logic. The tables give the span of each group, and the abstract and the final DEF give every
pin's exact place. Every span below is measured between pin centres.

West edge, 265 pins between y = 47.12 and 94.10 (the middle third), to the host-side PCIe adapter:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - pins
     - dir
     - M4
     - M6
     - y
   * - ``up_rx_data[127:0]``
     - in
     - 74
     - 54
     - 47.120 to 54.160
   * - ``up_rx_sop``
     - in
     -
     - 1
     - 50.832
   * - ``up_rx_eop``
     - in
     -
     - 1
     - 51.088
   * - ``up_rx_valid``
     - in
     - 1
     -
     - 54.252
   * - ``up_rx_credit``
     - out
     -
     - 1
     - 56.208
   * - ``up_tx_valid``
     - out
     - 1
     -
     - 59.724
   * - ``up_tx_data[127:0]``
     - out
     - 79
     - 49
     - 60.048 to 91.792
   * - ``up_rx_ready``
     - out
     -
     - 1
     - 68.752
   * - ``clk_west``
     - out
     - 1
     -
     - 81.420
   * - ``up_tx_sop``
     - out
     - 1
     -
     - 92.268
   * - ``up_tx_eop``
     - out
     -
     - 1
     - 94.096

East edge, 273 pins between y = 47.12 and 83.82, to the router's downstream adapters and PCIe controllers:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - pins
     - dir
     - M4
     - M6
     - y
   * - ``dn_rx_data[127:0]``
     - in
     - 73
     - 55
     - 47.120 to 54.060
   * - ``dn_tx_data[127:0]``
     - out
     - 71
     - 57
     - 54.156 to 72.204
   * - ``dn_tx_sop``
     - out
     - 1
     -
     - 59.340
   * - ``dn_tx_eop``
     - out
     - 1
     -
     - 59.916
   * - ``dn_tx_path[3:0]``
     - out
     - 3
     - 1
     - 60.204 to 60.972
   * - ``dn_rx_path[3:0]``
     - in
     - 4
     -
     - 61.740 to 62.700
   * - ``dn_rx_sop``
     - in
     - 1
     -
     - 62.412
   * - ``dn_rx_valid``
     - in
     - 1
     -
     - 62.796
   * - ``dn_rx_eop``
     - in
     - 1
     -
     - 62.988
   * - ``dn_tx_valid``
     - out
     -
     - 1
     - 70.544
   * - ``dn_rx_ready``
     - out
     - 1
     -
     - 71.628
   * - ``dn_rx_credit``
     - out
     -
     - 1
     - 71.824
   * - ``clk_east``
     - out
     - 1
     -
     - 83.820

North edge, 138 pins. The scan pins stand in pairs along the whole edge (their places are listed under Test mode
and scan chains), and the rest between x = 136.21 and 182.61:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - pins
     - dir
     - M5
     - M7
     - x
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - 9.852 to 270.588
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - 11.868 to 272.556
   * - ``scan_en``
     - in
     -
     - 1
     - 136.208
   * - ``path_lost[15:0]``
     - in
     - 8
     - 8
     - 160.528 to 165.900
   * - ``clk_scan``
     - in
     - 1
     -
     - 164.748
   * - ``clk_reg``
     - in
     - 1
     -
     - 164.844
   * - ``reg_rdata[31:0]``
     - out
     - 16
     - 16
     - 166.416 to 182.604
   * - ``test_mode``
     - in
     - 1
     -
     - 169.740
   * - ``reg_wdata[31:0]``
     - in
     - 16
     - 16
     - 172.560 to 181.836
   * - ``rst_n``
     - in
     -
     - 1
     - 172.944
   * - ``reg_addr[15:0]``
     - in
     - 10
     - 6
     - 174.096 to 180.876
   * - ``rst_reg_n``
     - in
     - 1
     -
     - 175.980
   * - ``reg_req``
     - in
     - 1
     -
     - 180.300
   * - ``reg_write``
     - in
     - 1
     -
     - 181.164
   * - ``reg_error``
     - out
     - 1
     -
     - 182.028
   * - ``reg_ack``
     - out
     - 1
     -
     - 182.508

The south edge has one pin, ``clk_ref`` (in, M5), at x = 68.316, 0.99 um west of the PLL keep-out.

Forwarded clocks
================

``clk_west`` and ``clk_east`` carry the block clock ``clk`` out to the host-side adapter and to the router. Each has
a driver beside its pin, fed from the clock tap of its edge that also clocks that edge's port registers. The
neighbours' interface registers for the stream ports must run on these clocks, and the router's registers that drive
``path_lost`` on ``clk_east``. Both clocks stop while the PLL is disabled or ``rst_n`` is low, and in
shift mode they carry ``clk_scan``.

The table gives the rising edge at each pin after the edge at the PLL's output, early and late under the 5% derates
of the constraints, and the mean arrival of ``clk`` at the block's registers. The figures come from
scripts/port_timing.tcl (``make port_timing``) on the release 1.0 layout with the router's extraction, one corner to
a session.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``clk_west`` (ps)
     - ``clk_east`` (ps)
     - ``clk`` at the registers, mean (ps)
   * - SS
     - 272.9 to 323.9
     - 263.1 to 309.3
     - 280.9
   * - TT
     - 216.2 to 255.7
     - 206.5 to 242.2
     - 219.9
   * - FF
     - 183.6 to 217.2
     - 174.4 to 204.5
     - 186.3

On the sign-off extraction (the hand-off SPEF) the same script reads ``clk_west`` at 284.3 to 336.4 ps and
``clk_east`` at 273.3 to 320.7 ps at SS, 10 to 13 ps later, and these are the arrivals that the hand-off SDC files
carry. Every stream and path-loss port is launched and sampled on the rising edge.

The block's outputs carry no back pressure, so the router's credit loop must be sized for the edge-to-edge latency,
which is 7 cycles and at most 9 (see Credits, ready and latency in the interface specification). The testbench
measured 7 cycles in both directions in the sign-off run. A sender starts with no credits and clears its count while
ready is low. It must take a stop of its forwarded clock (the PLL disabled, or ``rst_n``) as the end of its credits,
because ready is low for at least two cycles when the clock starts again.

Port budgets
============

The stream and path-loss budgets count from the edge of the forwarded clock at the block's pin. For an input the
budget is the latest arrival after that edge, and for an output it is the time that the receiver needs before the next
edge. Hold is checked with an external delay of zero, so an input must not change before the edge at the pin, and an
output does not change before it. A neighbour's own clock insertion, from the block's pin to its registers, therefore
counts against the budget of every input and against the hold margin of every output.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 16

   * - ports
     - clock
     - counted from
     - budget
   * - ``up_*``, in and out
     - ``clk_west``
     - the edge of ``clk_west`` at the block's pin
     - 333 ps
   * - ``dn_*``, in and out
     - ``clk_east``
     - the edge of ``clk_east`` at the block's pin
     - 417 ps
   * - ``path_lost[15:0]``
     - ``clk_east``
     - the edge of ``clk_east`` at the block's pin
     - 375 ps
   * - ``reg_*``, in and out
     - ``clk_reg``
     - the mean arrival of ``clk_reg`` at the block's registers
     - 2.25 ns
   * - every functional and scan pin, shift mode
     - ``clk_scan``
     - the mean arrival of ``clk_scan`` at the block's registers
     - 2 ns

The ``path_lost`` pins stand on the north edge while ``clk_east`` leaves on the east edge, so the router's wires to
them cross to the north edge inside the 375 ps.

``clk_reg`` is the register port's own 200 MHz clock, asynchronous to the others, and its constraints take the
register nearest the mean arrival as the reference. In the sign-off run the mean arrival of ``clk_reg`` at its 88
port registers is 116.3 ps after the edge at the ``clk_reg`` pin at SS, 83.9 ps at TT and 65.7 ps at FF, so at SS a
register-port input may arrive up to 2,366 ps after the edge at the pin. In the same run ``clk_scan`` reaches its
port registers at a mean of 368.0, 292.0 and 248.5 ps.

The least slack of each port group, in ps, setup and hold, from the same port timing run as the arrivals above:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - group
     - SS
     - TT
     - FF
   * - west in
     - +52.9 / +163.8
     - +191.3 / +112.3
     - +266.0 / +79.6
   * - west out
     - +83.6 / +156.7
     - +195.1 / +101.6
     - +255.5 / +70.4
   * - east in
     - +75.3 / +148.1
     - +179.8 / +97.5
     - +238.2 / +66.3
   * - east out
     - +58.0 / +128.6
     - +158.8 / +82.8
     - +214.5 / +52.7
   * - path loss in
     - +100.2 / +136.5
     - +209.7 / +88.5
     - +269.9 / +57.8

On the sign-off extraction the same script gives figures within 15.7 ps of these at SS and FF (``make acceptance``
runs it there). The largest difference is the west outputs' hold at SS (+141.0 ps there), and the least hold at FF
is then +46.5 ps at the east outputs. The setup and hold figures already include the 25 ps and 8 ps uncertainties.

PLL reference and supply pair
=============================

``ring_pll`` stands on the south edge a third of the way from the west corner. Its LEF, Liberty and model are
written by the block team from the PLL's figures (40 x 40 um, pins on M7 along the north side, M1 to M6 obstructed
over the whole macro, 2.5 mW). Its signal pins are 0.032 um wide and reach 0.5 um into the macro from its north
edge, at y = 41.66 to 42.16. Only the supply pair reaches the top.

.. list-table::
   :header-rows: 1
   :widths: 16 8 36 40

   * - macro pin
     - dir
     - place
     - connects to
   * - ``ref_clk``
     - in
     - x = 88.512
     - the ``clk_ref`` pin, without a buffer
   * - ``enable``
     - in
     - x = 89.792
     - ``pll_control``, forced low in ``test_mode``
   * - ``divider[5:0]``
     - in
     - x = 91.072 to 97.472, 1.28 apart
     - ``pll_control``
   * - ``lock``
     - out
     - x = 98.752
     - the lock synchronizers in ``clk`` and ``clk_reg``
   * - ``clk_out``
     - out
     - x = 100.032
     - the test-clock mux of ``clk``
   * - ``VDD_PLL``
     - supply
     - four M7 strips, x = 76.032 to 82.720, y = 22.16 to 42.16
     - the block's ``VDD_PLL`` pin through M8
   * - ``VSS_PLL``
     - supply
     - four M7 strips, x = 105.856 to 112.544, y = 22.16 to 42.16
     - the block's ``VSS_PLL`` pin through M8

``clk_ref`` runs from its south pin north through the keep-out on M5 and steps up to M7 north of the macro to reach
the reference pin. The top must deliver a 100 MHz reference whose jitter, together with the PLL's, stays within the
25 ps setup uncertainty of the block clock. In shift mode the tester holds ``clk_ref`` low.

``VDD_PLL`` and ``VSS_PLL`` are a separate supply pair at 0.7 V. The block's pins for them are the pair's own M9
straps over the macro's north half, where M8 and M9 carry no ``VDD`` or ``VSS``. Each net has four straps 1.6 um
wide, at x centres 10 um apart, interleaved with the other net's.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - pin
     - M9 strap centres, x
     - y
   * - ``VDD_PLL``
     - 76.304, 86.304, 96.304, 106.304
     - 22.16 to 42.16
   * - ``VSS_PLL``
     - 81.304, 91.304, 101.304, 111.304
     - 22.16 to 42.16

The top must not tie these nets to ``VDD`` and ``VSS`` inside the block's outline. The PLL's lock time sets the
minimum length of ``rst_n`` (see Resets), and firmware programs the divider and enable through the register port
after every ``rst_n``.

Bumps and feed points
=====================

The block is fed from the chip's bumps, which stand on a 40 um grid with ``VDD`` and ``VSS`` 20 um apart and have
16 um pads. The ``VDD`` and ``VSS`` pins are M9 straps 2 um wide running the height of the core (y = 2.15 to
139.06), in groups of four 4.5 um apart under each bump column. The straps that cross the PLL pair's region are cut
between y = 21.2 and 43.2. Sign-off analyses the block with ideal sources at feed points on the straps under each
pad, which scripts/bump_sources.py writes into the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 38 26 24

   * - net
     - bump centres
     - straps under a pad
     - feed points
   * - ``VDD``
     - x = 11.41 + 40k (k = 0 to 6), in rows at y = 12.5, 52.5, 92.5 and 132.5, 28 bumps
     - four, at 2.25 and 6.75 um either side of the bump centre
     - four on each strap, at 2 and 6 um either side of the bump centre, 448 in all
   * - ``VSS``
     - x = 31.41 + 40k (k = 0 to 6), in the same rows, 28 bumps
     - as ``VDD``
     - as ``VDD``, 448 in all
   * - ``VDD_PLL``
     - x = 81.30, y = 32.16, over the macro's north half at its west end
     - two, at x = 76.30 and 86.30
     - four on each strap, at 2 and 6 um either side of y = 32.16, 8 in all
   * - ``VSS_PLL``
     - x = 106.30, y = 32.16, over the macro's north half at its east end
     - two, at x = 101.30 and 111.30
     - as ``VDD_PLL``, 8 in all

In the lowest row the bumps at x = 91.41 (``VDD``) and 111.41 (``VSS``) stand over the PLL's south half, and the pad
of the one at 71.41 (``VSS``) reaches over its west edge. The PLL pair's pads reach from y = 24.16 to 40.16, between
the pads of the lowest two rows of the core grid.

The top's bump map must put a bump of the right net at every one of these places, with a pad that reaches every
strap that the model feeds. A bump moved or left out changes the block's IR drop and needs a new analysis. The bound
in the specification (Power grid), with feed points on two straps within 10 um of an M8 strap, is 10.0 mV (1.4%) for
each net of the pair.

IR-drop share
=============

The block's analysis is static, at 0.7 V, with the workload's activity at TT and ideal sources at the feed points.
The figures come from the sign-off run, with the PLL pair's feed points under its two bumps (see Bumps and feed
points). It adds 1.5 mW on each 256x32, 1.2 mW on each 128x64 and 2.5 mW on the PLL to what the macros' Liberty
views give. Because the SRAM views are typical only, every figure in this section is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 14 18

   * - net
     - block's own drop
     - worst place
     - limit
     - left for the chip
   * - ``VDD``
     - 9.94 mV, 1.42%
     - at the upstream stall buffers, (271.1, 19.1)
     - 14 mV, 2%
     - 4.06 mV, 0.58%
   * - ``VSS``
     - 12.00 mV, 1.71%
     - beside the downstream stall buffers, (5.6, 34.0)
     - 14 mV, 2%
     - 2.00 mV, 0.29%
   * - ``VDD_PLL``
     - 1.33 mV, 0.19%
     - PLL, (79.4, 32.2)
     - 14 mV, 2%
     - 12.67 mV, 1.81%
   * - ``VSS_PLL``
     - 1.59 mV, 0.23%
     - PLL, (109.2, 32.2)
     - 14 mV, 2%
     - 12.41 mV, 1.77%

The drops of the levels add. The cells and the PLL see the block's own drop plus the drop of the package, the bumps
and whatever the top puts above M9, so if the chip holds each net within 2% at the cells, its own share is the last
column. On ``VSS`` that leaves 2.00 mV for the package, the bumps and the top together.

The same run gives 166.5 mW for the block in the workload at TT, of which the SRAMs and the PLL take 137.2 mW (an
estimate). That is about 234 mA on ``VDD`` and ``VSS`` and 3.6 mA on the PLL pair at 0.7 V.

Resets
======

``rst_n`` and ``rst_reg_n`` are asynchronous and active low. Each is asserted at once and released through a
synchronizer in every clock domain that it reaches, so the top may assert and release them at any time, but must
hold each low for at least its minimum length (see Resets in the interface specification).

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - reset
     - resets
     - minimum length
   * - ``rst_n``
     - the ``clk`` and ``clk_ref`` logic and the PLL settings, so the PLL is disabled and ``clk``, ``clk_west`` and
       ``clk_east`` stop
     - 40 ns + ``T_lock``
   * - ``rst_reg_n``
     - the register port's handshake only, while the PLL and the traffic keep running
     - 4 ``clk_reg`` cycles, 20 ns

``T_lock`` is the PLL's lock time, which the top must take from the PLL's datasheet. The testbench's model locks
after 20 reference cycles, which makes ``rst_n`` 240 ns in simulation. The constraints bound the assertion inside
the block to 833.3 ps from the ``rst_n`` pin and 5 ns from the ``rst_reg_n`` pin to every register and gated output.
In ``test_mode`` each domain's reset is taken straight from its pin, so a reset then lasts exactly as long as the
pin is low.

After ``rst_n`` the PLL is disabled with a divider of 12. Firmware writes the divider and then sets the enable. The
core leaves reset at least four block clock cycles after the PLL locks. It raises ready and starts to return 128
credits on each input as it leaves reset, and clears its SRAMs during the 256 cycles that follow, while traffic
flows.

Test mode and scan chains
=========================

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` from the PLL, ``clk_reg`` and ``clk_ref``
   * - shift
     - 1
     - 1
     - ``clk_scan`` at 100 MHz through the test-clock muxes of all three, with ``clk_ref`` held low

``test_mode`` and ``scan_en`` are straps, held for a whole test or for the whole of functional operation. In
``test_mode`` the PLL enable is forced low and the resets come from their pins. In shift mode the tester drives and
samples every pin on ``clk_scan`` with 2 ns in and out (see Port budgets), holds ``rst_n`` and ``rst_reg_n`` high,
and sees ``clk_scan`` on ``clk_west`` and ``clk_east``. Sign-off times the two modes func and shift, and capture
cycles (``test_mode`` high, ``scan_en`` low) are not timed as a mode of their own.

The 16 chains hold 22,534 scan flops. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, whose M5 pins stand
about 2 um apart. Only chain 0 changes clock domain. It starts with the ``clk_ref`` and ``clk_reg`` flops, and a
lockup latch (DLLx1, on the clock of the flop before it and open while that clock is low) stands at each change. Every
chain ends on a block-clock register. Each flop passes its inverted output to the next one's scan input, and every
chain has an odd number of inversions from ``scan_in`` to ``scan_out``, so a bit leaves its chain inverted. The 11
asynchronously reset flops of the reset synchronizers and the lock release have no scan twin and stay off the chains.

A load of the longest chain takes 1,409 shift cycles, 14.09 us at 100 MHz. The chains below come from
scripts/scan_chains.tcl on the release 1.0 layout, and the scan shift check on that layout passes
(``SCAN SHIFT PASS: 16 chains, longest 1409``).

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 30 28

   * - chain
     - ``scan_in`` x
     - ``scan_out`` x
     - flops
     - clock domains, from ``scan_in``
     - lockup latches
   * - 0
     - 9.852
     - 11.868
     - 1,409
     - ``clk_ref`` (12), ``clk_reg`` (116), ``clk`` (1,281)
     - ``scan_lockup_0_0`` after the ``clk_ref`` flops, ``scan_lockup_0_1`` after the ``clk_reg`` flops
   * - 1
     - 27.228
     - 29.244
     - 1,409
     - ``clk``
     - none
   * - 2
     - 44.604
     - 46.620
     - 1,409
     - ``clk``
     - none
   * - 3
     - 61.980
     - 63.996
     - 1,409
     - ``clk``
     - none
   * - 4
     - 79.356
     - 81.372
     - 1,409
     - ``clk``
     - none
   * - 5
     - 96.780
     - 98.748
     - 1,409
     - ``clk``
     - none
   * - 6
     - 114.156
     - 116.124
     - 1,409
     - ``clk``
     - none
   * - 7
     - 131.532
     - 133.500
     - 1,409
     - ``clk``
     - none
   * - 8
     - 148.908
     - 150.924
     - 1,409
     - ``clk``
     - none
   * - 9
     - 166.284
     - 168.300
     - 1,409
     - ``clk``
     - none
   * - 10
     - 183.660
     - 185.676
     - 1,409
     - ``clk``
     - none
   * - 11
     - 201.036
     - 203.052
     - 1,409
     - ``clk``
     - none
   * - 12
     - 218.412
     - 220.428
     - 1,409
     - ``clk``
     - none
   * - 13
     - 235.788
     - 237.804
     - 1,409
     - ``clk``
     - none
   * - 14
     - 253.212
     - 255.180
     - 1,409
     - ``clk``
     - none
   * - 15
     - 270.588
     - 272.556
     - 1,399
     - ``clk``
     - none

The chain list among the hand-off views (stirling_vse_chains.txt) gives the chain, its scan-in and scan-out port,
length, clock domains and lockup latches in a form that a test engineer can load.

What the top must not change
============================

The hand-off views describe the block as it stands, so the top must keep the following.

- The outline and orientation. The block is placed as in its abstract (R0), with the west edge towards the
  host-side adapter and its origin on the chip's bump grid, so that a ``VDD`` bump centre falls at (11.41, 12.5).
- Every pin, by name, layer, shape and place. The top connects the pins by abutment or short routes at their own
  edge.
- The M9 straps and the feed points. A bump of the right net lands at every place given under Bumps and feed points,
  with a pad that reaches the straps that the model feeds.
- The supply pairs. ``VDD_PLL`` and ``VSS_PLL`` are not tied to ``VDD`` and ``VSS`` inside the outline.
- The inside of the outline. The top adds no cells there, and no shapes on M1 to M9 apart from the bump connections
  to the M9 pins. This keeps the PLL keep-out free of cells and the area over the PLL free of M1 to M6 shapes.
- The reference path. ``clk_ref`` reaches the PLL from its south pin without a buffer, so the top's reference route
  ends at that pin.
- The forwarded clocks. The neighbours' interface registers and the router's ``path_lost`` drivers run on
  ``clk_west`` and ``clk_east``, and not on any other copy of the block clock, because the budgets count from the
  edges at those pins.

Hand-off views
==============

``make views`` builds the hand-off views from the routed database into build/views/, and ``make signoff``
builds them as well. Committed copies of the small views stand in handoff/. The GDS, the netlist and the SPEF are
built only.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - file
     - view
     - contents
   * - stirling_vse.gds
     - layout
     - the routed block with the kit's cells merged. The SRAMs are the kit's fakeram and fakeregfile views, and
       the PLL is a black box whose layout the analog team supplies.
   * - stirling_vse.lef
     - abstract
     - the outline, every signal pin with its layer and shape, the obstructions, and the ``VDD``, ``VSS``,
       ``VDD_PLL`` and ``VSS_PLL`` pins on M9 where the bumps land
   * - stirling_vse_ss.lib, stirling_vse_tt.lib, stirling_vse_ff.lib
     - timing
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written from the final layout. Every input has
       setup and hold and every output its clock-to-output against the clock that the top sees, and ``clk_west``
       and ``clk_east`` are modelled so that the top can time the neighbours' interface registers.
   * - stirling_vse.v
     - netlist
     - the final netlist with its 16 scan chains
   * - stirling_vse_ss.spef, stirling_vse_tt.spef, stirling_vse_ff.spef
     - parasitics
     - from the final layout. ASAP7 has one set of extraction rules, so the three files hold the same extraction
       under each corner's name.
   * - stirling_vse_func.sdc, stirling_vse_shift.sdc
     - constraints
     - one file a mode, as the top reads them with the abstract, with every budget and exception and its reason
   * - stirling_vse_chains.txt, stirling_vse_chain_cells.txt
     - chain lists
     - one line a chain (scan-in and scan-out port, length, inversion, clock domains in shift order, lockup
       latches), and one line a scan cell in shift order with its clock and polarity (built only)
   * - ring_pll.lef, ring_pll_ss.lib, ring_pll_tt.lib, ring_pll_ff.lib, ring_pll.sv
     - PLL views
     - written by the block team from the PLL's figures. The model takes its frequency offset and lock time from
       the testbench's package ``pll_stim_pkg``, which a simulation of the top must compile with it.

The SDC files are read after the Tcl variable ``vse_instance`` is set to the block's instance name (``u_vse``
here). ``vse_corner`` (``SS``, ``TT`` or ``FF``, default ``SS``) picks the clock arrivals of that corner, and
``vse_budgets`` set to 0 leaves out the port budgets where the neighbours' own registers stand in for them:

.. code-block:: tcl

   set vse_instance u_vse
   set vse_corner FF
   read_sdc build/views/stirling_vse_func.sdc

The functional file creates ``clk_reg`` and ``clk_ref`` on the block's input pins, and ``clk_west`` and
``clk_east`` as clocks on its output pins, each with the late arrival of the rising edge at that pin as its source
latency. That latency keeps the two forwarded clocks in their true phase. The stream and path-loss budgets count
from the forwarded clock at the pin, and the register port's from the arrival of ``clk_reg`` at the register that
the block's own budgets count from. The shift file creates ``clk_scan`` on its pin, and ``clk_west`` and
``clk_east`` as clocks generated from it through the block.

Each Liberty file joins three parts, all written from the routed layout with that corner alone loaded:

- the functional model of the block (``test_mode`` and ``scan_en`` low), with the clock tree's delay on the clock
  pins;
- the shift-mode checks and clock-to-output delays of every pin that the tester drives or samples, against
  ``clk_scan`` at its pin, which hold only while ``test_mode`` is high, and the shift model's arcs from
  ``clk_scan`` to the forwarded clocks;
- the stream and path-loss ports' checks and clock-to-output delays against ``clk_west`` or ``clk_east`` at the
  pin, and the register port's against ``clk_reg``, which hold only while ``test_mode`` is low. They are measured
  in the block with zero budgets and no uncertainty, over the input slew and the output load, so that the top's
  own budgets and uncertainty give the block's slack. An output's table counts from the capacitance of the model's
  pin, which is the wire inside the block. The register port is measured with ``clk_reg`` driven as the block's
  own constraints drive it (BUFx4), because the functional model's own register-port arcs fell up to 28 ps short
  of the block's timing.

The BUFx4 on ``clk_reg`` and ``clk_scan`` stays in those measured arcs. It delays the clock at its first load inside
the block by the amounts below: the late arrival at that load with the BUFx4 less the arrival without it, from ``make
clock_port_driver`` on the release 1.0 layout and ``make eco_clock_port_driver`` on the release 1.1 layout (final DEF
checksums a06c1aec6c43 and 01d2c82bed40). They were not measured on the layouts of releases 2.0 and 3.0. A top that
creates these clocks on the block's pins, as the hand-off SDC does, sees the block's own slack. A top that times its
own clock tree up to the pin counts its driver a second time, so it reads the hold of the register port's outputs (or
of every output in shift mode) better by that amount, and their setup and the inputs' hold worse by it. Hold at the
top should then keep that much margin on those outputs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_reg`` (functional), 1.0
     - 2.6 ps
     - 1.9 ps
     - 1.4 ps
   * - ``clk_reg`` (functional), 1.1
     - 4.1 ps
     - 2.8 ps
     - 2.1 ps
   * - ``clk_scan`` (shift), 1.0
     - 7.1 ps
     - 5.0 ps
     - 3.8 ps
   * - ``clk_scan`` (shift), 1.1
     - 6.5 ps
     - 4.6 ps
     - 3.5 ps

``test_mode`` and ``scan_en`` are straps and carry no arcs. The arcs already hold the block's own derates and clock
tree, so the top should not derate the block's instance again, and times the block's clocks as propagated (the SDC
files say so). The block clock starts inside the PLL, so no arc runs from ``clk_ref`` to the block clock.

Acceptance tolerance
--------------------

``make acceptance`` reads the technology LEF, the abstract and the Liberty views into a fresh session, places the
block at the origin of a die equal to its outline in a test top (tests/acceptance_top.v), and reads both SDC files
there. It fails unless the abstract's outline and every pin equal the final DEF's, the GDS's top cell has the same
box and a label on every pin, the netlist's ports equal the Liberty pins, and both SDC files read without an object
that matches nothing. It then times each port group at SS and FF in both modes in the test top, with the drivers
that the block's own constraints assume (tests/acceptance_env.sdc), and compares the worst setup and hold slack of
each group with the block's own timing of the same ports on the routed database and the views' SPEF.

The view's slack may be up to 8 ps above or below the block's. The hand-off budgets stand at the block's pins, so the
view leaves out the delay of the neighbour's driver into the port's wire inside the block, which the block's own
timing counts (5.3 ps at SS into the heaviest stream or path-loss pin, 3.4 fF, measured on an earlier layout), and
table interpolation in slew and load adds up to 2 ps. Outputs whose budgets count from a register inside the block may
also fall further below the block: the block's own timing credits the clock path that the launching registers share
with that register, which no view at the pins can carry. That allowance is 22 ps for the register port's outputs in
functional mode (13.2 ps measured at SS) and 36 ps for the stream and scan outputs in shift mode, where every budget
counts from the mean arrival of ``clk_scan`` (19.8 ps measured at SS). Both allowances hold for every release, except
that the grade's scan outputs may fall 50 ps below the block in shift mode (see Release 2.0). A view more optimistic
than the block by over 8 ps always fails.

On the release 1.0 layout the check passes with these differences (view minus block, in ps):

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - group
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - west inputs
     - +2.6
     - -3.8
     - +1.8
     - -0.7
     - +3.5
     - -0.5
     - +1.3
     - -1.2
   * - west outputs
     - +1.5
     - 0.0
     - +1.0
     - 0.0
     - -19.8
     - -19.8
     - -12.7
     - -12.7
   * - east inputs
     - +1.3
     - -1.1
     - +0.8
     - -0.8
     - +2.2
     - -0.3
     - +0.2
     - -1.3
   * - east outputs
     - -1.9
     - 0.0
     - 0.0
     - +0.1
     - -19.8
     - -19.8
     - -12.7
     - -12.7
   * - path loss
     - +2.7
     - -2.8
     - +2.0
     - -1.3
     - +3.6
     - -2.1
     - +1.4
     - -1.8
   * - register inputs
     - +2.6
     - -2.4
     - +1.1
     - -1.4
     - +3.4
     - -1.6
     - +0.7
     - -1.7
   * - register outputs
     - -13.1
     - -13.2
     - -7.0
     - -8.1
     - -3.7
     - -3.7
     - -2.7
     - -2.7
   * - scan inputs
     -
     -
     -
     -
     - +2.5
     - -2.6
     - +0.4
     - -2.2
   * - scan outputs
     -
     -
     -
     -
     - -19.8
     - -19.8
     - -12.7
     - -12.7

In shift mode the reset pins reach the outputs under their own bound alone, which the hand-off SDC leaves to the
top's reset distribution, so the block's side counts only clocked paths there.
