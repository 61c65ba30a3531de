=====================================
Clock tree, hold at FF and port skew
=====================================

The first routed layouts of the 28-bridge RTL missed hold at FF by about 5 ps, reached 390 ps of insertion delay
with the late derate, held the port registers up to 66 ps off the mean clock arrival and left two clock pins at
63 ps of slew at TT. The flow was changed in the tree, the corners it repairs, the flow constraints and the
floorplan. Every run below is the full flow from the same synthesis (snapshot 705a26d, 80,597 cells), at four
threads.

Corners
=======

The flow read only the slow libraries and stood a 50 ps hold margin in for the fast corner. It now defines the
slow and fast corners and reads each corner's cell libraries, the fakeram and fakeregfile views (typical only) and
the PLL's SS and FF views. Setup repair is decided at SS, hold is repaired at both with a 15 ps margin, and each
stage reports hold at each corner. In one call with setup, hold repair stopped after a few hundred cells once
making room for them cost setup slack, and left the input registers 70 ps short (RSZ-9487). Hold is therefore
repaired in a call of its own that may take setup slack, and setup is repaired again after it, after the tree and
again on the global routes.

The test-clock muxes' select pins inferred gating hold checks from ``test_mode``, which the flow leaves free for
scan, at -4.5 ns. A false path from ``test_mode`` to the three muxes' inputs, with its reason, removes them, and
the stages' hold figure now covers every endpoint.

Tree
====

One tap over the whole north or south SRAM row served registers at both ends of the row, up to 90 ps behind the
middle band. The regions are now the north row, the middle band and the south row, each in west, centre and east
thirds, and a region of fewer than 100 registers joins the middle region of its third. The 641 registers on port
paths (found from the data ports through the timer) get port taps of their own on the side of the die they face,
with gate copies per 20 um sector. A gate's stray registers join a group only within 30 um: joined from afar, an
ICGx8DC drove nine registers spread over 100 um at 61 ps of slew at TT.

The trunk runs on M6 and M7 (about 40% less resistance per um than M5) from a BUFx24 root. After the trees are
built, the taps are balanced at SS on the registers' mean arrival: a region's tap that is early against the
latest region gets BUFx4 delay buffers before its driver, one a round, as long as its latest register stays under
the latest of the tree as built, and the port taps aim at the mean of all registers. Trees and gates aim at 60 ps
of slew at SS.

The trunk's drivers had the names of the nets that they drive (``clk_tap_middle_centre`` was both). A parasitics
file names instances and nets in one map, so the timer read the node names of those nets as pins of the buffers
and dropped their parasitics: sign-off's parasitics check failed on every branch, tap and delay net (41 nets). The
drivers are now named ``clk_branch_driver_*``, ``clk_tap_driver_*`` and ``clk_delay_driver_*``.

Pins and routing
================

The floorplan now moves each SRAM pair east by less than one M5 pitch, so that both pin columns stand between M5
tracks. Without the M5 obstructions over the register files' pin columns the router still dropped V4 vias on the
tracks beside the pins (69 violations, all at the upstream stall buffer), so the obstructions stay, now over every
dense column.

The global-route overflow is horizontal, most of it on M6 (358 of 407 gcell edges after the first pass), in the
middle band west of the centre, where the cell density is the lowest of the band. It follows the wire demand of
the east-west buses there, not placement. A target density of 0.62 and strips at 50% density in front of the SRAM
pin channels were tried and did not clear it faster (4 and 19 extra rounds against 5), so both were dropped; the
route still ends without overflow.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - before (HEAD flow)
     - after
   * - setup WNS / TNS at SS, routed
     - +21.1 ps / 0
     - +11.0 ps / 0
   * - hold at SS / FF, routed
     - +35.3 ps / -23.2 ps (53 ends)
     - +34.4 ps / +3.6 ps
   * - insertion delay, plain / late derate
     - 351.8 ps / 369.4 ps
     - 325.9 ps / 342.2 ps
   * - clk arrivals at SS, min / mean / max
     - 204.8 / 284.9 / 340.9 ps
     - 251.0 / 292.8 / 314.0 ps
   * - port registers off the mean, worst of SS, TT, FF
     - -66.1 ps (east outputs), +51.8 ps (west inputs)
     - -4.1 ps, +18.5 ps
   * - clock pin slew at TT
     - 59.2 ps
     - 40.9 ps
   * - extra global-route rounds, overflow at the end
     - 5, 0
     - 10, 0
   * - router violations
     - 6
     - 0
   * - keep-out report
     - clear
     - clear
   * - runtime, floorplan to GDS
     - 3 min 47 s
     - about 6 min

Port registers off the mean arrival of ``clk`` (own script, the sign-off rule of 5% of the period):

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - TT
     - FF
   * - west inputs (``u_dn_buffer``)
     - +0.4 to +18.5 ps
     - +3.9 to +16.5 ps
     - +5.1 to +14.3 ps
   * - east inputs (``u_up_buffer``)
     - -2.5 to +5.6 ps
     - -1.1 to +7.5 ps
     - -0.9 to +7.6 ps
   * - east outputs (``u_down_pipe``)
     - -4.1 to +7.3 ps
     - -3.6 to +7.1 ps
     - -3.3 to +7.4 ps
   * - west outputs (``u_up_pipe``)
     - +0.1 to +13.2 ps
     - -0.5 to +10.4 ps
     - -1.8 to +9.3 ps
   * - path loss (``u_hotplug``)
     - +3.6 to +5.8 ps
     - +2.6 to +4.1 ps
     - +1.1 to +2.5 ps
   * - core reset to the ready outputs
     - +5.1 ps
     - +3.1 ps
     - +1.5 ps
   * - register port (``clk_reg``)
     - -1.1 to +1.3 ps
     - -0.7 to +1.2 ps
     - -0.8 to +1.1 ps

The sign-off command's parasitics and clocks checks (``--only parasitics,clocks``) passed on the final layout:

::

    PASS  parasitics   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
          port_skew/func/SS/clk: 0.021894 ns (at most 0.041665), u_dn_buffer.in_data[87]; 0 of 553 port registers over
          port_skew/func/FF/clk: 0.017517 ns (at most 0.041665), u_dn_buffer.in_data[38]; 0 of 553 port registers over
          slew/func/TT: 40.636 ps (at most 60), u_up_pipe.cmp_addr[55]; 0 of 22491 pins over

Its timing sessions of that run read functional setup at +16.5 ps (SS) and hold at +36.0 ps (SS) and +6.3 ps (FF).

Not checked
===========

No whole sign-off run was made. Shift mode still misses output hold on the register-port read data against
``clk_scan`` (-101 ps at SS, ``reg_rdata[30]``), which the flow's constraints do not time. The global-route
overflow still needs ten or more extra rounds. The insertion delay and the tap balance rest on the fakeram and
fakeregfile typical views with their 10% derate.
