=================================================
Forwarded clocks, hold correlation and sign-off
=================================================

The stream and path-loss budgets now count from ``clk_west`` and ``clk_east`` at the block's pins, the ECO stage
repairs hold on the parasitics that sign-off extracts, and a byte-enabled host write no longer starts a walk unless
it changes a window field. The whole sign-off run on the layout of commit 7777543 (configuration 4330283, pending
list empty) ended ``SIGNOFF PASS stirling_vse: 28 passed``.

Port budgets against the forwarded clocks
=========================================

The port constraints counted every stream budget from the mean arrival of ``clk`` at the registers, so the relation
between a forwarded clock and its data was timed nowhere. Two faults hid behind that. The clock tree took
``clk_east`` for a register, because synthesis and the port buffer left two buffers between the root net and the
port, and built it as a leaf of the middle-east tree. ``clk_west`` hung on the nearest leaf of the middle-west
tree. Both reached their pins 25 ps (FF) to 46 ps (SS) later than the registers' mean. The stream outputs that the
PLL enable drops (valid, ready, credit) were also bounded only as a ``clk_reg`` to ``clk`` crossing.

Fixes:

- constraints/func/streams.sdc takes the west budgets from ``clk_west``, the east budgets from ``clk_east`` and
  path loss from ``clk_east``, the router's clock. The ``clk_reg`` crossing bound now names both forwarded clocks.
- flow/cts.tcl finds each forwarded port through its buffers, drives it from the port tap of its edge, and adds delay
  buffers or moves the feed above the tap driver until the clock at the pin is within 10 ps of that tap's mean
  register arrival at SS.
- The flow holds both corners in one session, where a generated clock's arrival read ``193.86:366.10`` ps at
  ``clk_east`` (the fast corner's early edge and the slow corner's late one), so constraints/flow.sdc keeps
  mean-arrival budgets, 15 ps tighter on both sides. scripts/port_timing.tcl times the ports against the forwarded
  clocks with one corner loaded (``make port_timing``, part of the layout checks). With the west input budget set
  to 800 ps it failed as it should (``port timing SS: 1 groups with negative slack``, -384.3 ps).

Worst port slack in ps, setup / hold, one corner to a session on sign-off's parasitics. The first two columns are
the layout of 7c25535 with the parasitics of its sign-off run, read in an interactive OpenROAD session (no
committed script made them). The third is scripts/port_timing.tcl with ``PORT_SPEF`` on the parasitics of the
sign-off run below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - group, corner
     - 7c25535, mean-arrival budgets
     - 7c25535, forwarded-clock budgets
     - 7777543, forwarded-clock budgets
   * - west in, SS
     - +40.9 / +73.7
     - -0.7 / +130.6
     - +86.0 / +190.1
   * - west in, FF
     - +271.7 / +12.9
     - +246.8 / +43.3
     - +282.2 / +91.8
   * - west out, SS
     - +75.3 / +233.5
     - +75.3 / +136.8
     - +99.9 / +135.3
   * - west out, FF
     - +259.6 / +110.4
     - +258.8 / +54.3
     - +271.9 / +58.4
   * - east in, SS
     - +52.6 / +110.0
     - +6.7 / +168.8
     - +78.8 / +159.4
   * - east in, FF
     - +226.2 / +38.8
     - +200.6 / +68.4
     - +244.4 / +76.4
   * - east out, SS
     - +67.9 / +128.7
     - +67.9 / +27.6
     - +102.6 / +87.0
   * - east out, FF
     - +242.5 / +56.0
     - +242.5 / -0.7
     - +227.2 / +40.0
   * - path loss, SS
     - +147.5 / +95.7
     - +101.5 / +154.6
     - +83.7 / +157.4
   * - path loss, FF
     - +284.6 / +39.4
     - +259.1 / +69.0
     - +255.1 / +68.1

Before the crossing bound named the forwarded clocks, the ``clk_reg`` paths through the PLL enable's port gate read
-47.6 ps of hold at ``dn_rx_ready`` (FF). On the new layout ``clk_west`` reaches its pin at 284.3 to 332.1 ps (SS)
against a mean register arrival of 276.7 ps, and ``clk_east`` at 266.1 to 312.2 ps.

Hold correlation
================

On the layout of 7c25535 the flow read +12.7 ps of hold at FF and sign-off +2.8 ps (shift mode). The worst
sign-off path runs from ``up_rx_data[14]`` to ``u_dn_buffer.in_data[14]``, whose clock crosses the long branch to
the west port tap:

.. code-block:: text

   sign-off, shift FF               flow session, its own extraction
   62.2  clk_delay_driver_port_west_0/Y  54.5  clk_delay_driver_port_west_0/Y
   308.0 in_data[14]/CLK                 297.2 in_data[14]/CLK
   2.8   slack                           20.0  slack

Loading sign-off's parasitics into the flow's own two-corner session, with the flow's constraints, gave +1.4 ps,
so neither the mixed corners nor the constraints make the gap: the parasitics do. Over the 19,957 endpoints within
60 ps at FF the flow's extraction read a median 0.5 ps, a 99th percentile 4.7 ps and at most 19.3 ps more slack
than sign-off's. 124 of the 148 endpoints more than 6 ps apart were in ``u_dn_buffer``, behind that branch, where
the router's extraction gave the 140 um double-width wire an Elmore delay of 34.1 ps against 37.1 ps. Its options
(``-max_res 50``, cut resistances from the technology) moved these figures by at most 0.4 ps.

The ECO stage now reads the parasitics of OpenROAD's extractor (flow/extract.tcl, the engine and settings that
sign-off uses) and keeps its 10 ps hold margin, which then covers the repair's new wires and the step to one corner
a session. On the new layout the ECO started from +3.7 ps on those parasitics, inserted 1,699 hold buffers, and
sign-off found +12.3 ps at FF in both modes, where the flow's own report, still on the router's extraction, reads
+13.1 ps.

Sign-off run
============

``signoff run signoff/stirling_vse.toml -j 10 --out build/signoff/full --record`` on the layout of 7777543, figures
in runs/signoff.csv:

.. code-block:: text

   PASS  crossings    15 of 15 items passed
   PASS  slack        48 of 48 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS stirling_vse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +52.5
     - +37.7
   * - func, TT
     - +184.1
     - +24.1
   * - func, FF
     - +227.3
     - +12.3
   * - shift, SS
     - +2543.1
     - +37.7
   * - shift, TT
     - +2695.9
     - +24.1
   * - shift, FF
     - +2779.5
     - +12.3

IR drop: VDD 1.42% (9.93 mV), VSS 1.82% (12.7 mV), ``VDD_PLL`` 0.26%, ``VSS_PLL`` 0.69%. Power 166.4 mW (SRAMs
and PLL 137.2 mW). Synthesis gave 80,536 standard cells. The first run on this layout's predecessor failed two
checks that led to the last fixes: ``sdc`` asked a clock entry for ``clk_west`` and ``clk_east``, and
``crossings`` found a lockup latch after the first stage of the core-ready synchronizer, which placement's repair
buffers had put five cells from its source, past the stitcher's search depth.

Own checks on the same layout: check_flow (no overflow, no router violation, setup +38.4 ps, hold +13.1 ps), the
floorplan check, insertion delay 335.0 ps with the late derate (319.0 ps without) against 380 ps, port timing with
the router's extraction (all groups positive, least +41.0 ps), keep-out clear, SLVT share 0.0%, the four-state
reset check, the scan shift (``SCAN SHIFT PASS: 16 chains, longest 1409, 2108 shifted bits compared``, after a
model for ``AO211x2`` was added), and both equivalence proofs (exit 0).
