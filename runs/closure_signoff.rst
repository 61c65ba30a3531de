=================
Closing sign-off
=================

The first whole run (first sign-off run) left hold on one input clock gate, shift-mode port hold, two clock-port
buffers, IR drop on VDD and VSS and one DRC rule. This record covers the fixes, two more whole runs of the sign-off
command and the RTL freeze.

Causes and fixes
================

IR drop. Each bump was one 1.6 um feed point on a single 1.6 um M9 strap, and sign-off adds the specified SRAM power
to what the SRAMs' Liberty gives (4.7 mW for each 256x32 and 7.6 mW for each 128x64, 134 mW in all). The flow's own
solve on the routed layout, with sign-off's instance powers, placed the worst drop at the stall-buffer register files
in the south corners. Modelling each bump over its 16 um pad brought VDD from 7.0% to 4.0%; four 2 um M9 straps under
each pad, to 3.3%; denser M8 (two 0.6 um straps of each net every 5.4 um, where one 1.6 um strap stood every 10.8 um),
to 1.7%.

M6.W.2. The M8 straps drop to M5 through stacks whose M6 pads are as tall as the M8 strap is wide, 1.574 um against the
deck's 0.640 um. The 0.6 um M8 straps give 0.534 um pads.

M7.W.3. The 0.6 um straps also made the stacks' M7 pads 0.592 um tall, and the deck then holds their width (0.192 um,
six times the 32 nm minimum) to no even multiple of the minimum: 2227 markers in the second run. Two columns of cuts
make the pads 0.112 um wide. The flow's own solve gave VDD 1.45% and VSS 1.94% with two columns, against 1.43% and
1.93% with three.

Hold at the input clock gate. Hold repair treats no clock-gate enable as an end, so the enables that
``up_rx_valid`` drives kept 8 ps at FF in the flow and missed by 11 ps at sign-off. The route stage now buffers each
enable that misses 20 ps at either corner, and a new stage (flow/eco.tcl) repairs the last misses on the extracted
wires of the routed database.

Shift-mode hold. The flow's SDC had no tester budgets on the functional pins, so shift mode's port paths were never
repaired. With the tester's early budgets added, the register port's outputs needed 110 ps at FF, because in shift
mode clk_scan reached the clk_reg and clk_ref trees through their muxes without the trunk, about 200 ps ahead of the
main tree. Delay buffers on the two muxes' test inputs (16 and 6 buffers) now bring those trees to the main tree's
mean arrival in shift mode, and functional timing is untouched.

Clock-port buffers. clk_scan now has one buffer ahead of its three test-clock muxes, and clk_ref one ahead of its mux;
the PLL's reference pin stays on the bare port net.

Routed-netlist proof. The routed netlist is now proved against the placed netlist, register by register with the
tree's clock-gate copies allowed and each library clock gate standing for its enable (seconds), and the placed
netlist against the RTL. Without the last setting the proof passed on bf072eb's layout but ended with no answer on
7c25535's, where 256 clock-gate copies found no partner. A copy of the routed netlist with one inverter turned into a
buffer is found not equivalent (exit 1).

Second run
==========

``signoff run signoff/stirling_vse.toml -j 8 --record`` on the layout of commit bf072eb, in both modes at SS, TT and
FF:

::

    figures: bench_bridges=28 bench_downstream_flits_per_cycle=1 bench_upstream_flits_per_cycle=1
      bench_downstream_latency_cycles=7 bench_upstream_latency_cycles=7 bench_window_hold_cycles=34 synth_cells=80117
      die_area_um2=39881 core_area_um2=38069 cell_area_um2=16641 wire_length_um=8.2951e+05 power_mw=166.23
      setup_slack_ns=0.032068 hold_slack_ns=0.006246 window_hold_over_bridges=6
    SIGNOFF FAIL stirling_vse (not signed off): 24 passed; failed: ir, drc, slack, electrical, record

Every slack, IR and port-buffer item passed; those checks failed only because signoff/pending still listed them. The
one real miss was M7.W.3 (above). IR drop: VDD 1.41%, VSS 1.86%, ``VDD_PLL`` 0.26%, ``VSS_PLL`` 0.69% (ir/NET.log).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +32.1
     - +40.0
   * - func, TT
     - +155.9
     - +18.0
   * - func, FF
     - +217.5
     - +6.2
   * - shift, SS
     - +2584.9
     - +39.4
   * - shift, TT
     - +2722.3
     - +18.0
   * - shift, FF
     - +2797.9
     - +6.2

No path had negative slack, so TNS was 0 in every mode and corner.

Third run
=========

After two columns of cuts in the grid's stacks (commit 7c25535) and with signoff/pending emptied (aad6bb5),
``signoff run signoff/stirling_vse.toml -j 10 --out build/signoff/full --record`` on that layout:

::

    figures: bench_bridges=28 bench_downstream_flits_per_cycle=1 bench_upstream_flits_per_cycle=1
      bench_downstream_latency_cycles=7 bench_upstream_latency_cycles=7 bench_window_hold_cycles=34
      synth_cells=80117 die_area_um2=39881 core_area_um2=38069 cell_area_um2=16544 wire_length_um=8.2716e+05
      power_mw=166.2 period_ns=10 setup_slack_ns=0.027479 hold_slack_ns=0.002836 timed_endpoints=96976
      exceptions=22 excepted_endpoints=17572 max_delays_ns=15.833 window_hold_over_bridges=6
    SIGNOFF PASS stirling_vse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, bench, placement, design, coverage (98.2% of lines, 96.9% of branches),
crossings, lvs, grid, equiv, rtl, electrical, parasitics, corners, slack, gatesim (24 of 24), macros, power, routing,
ir, drc (0 markers beyond a stock block's, on 87 of the die's 435 windows), mutants (96.7% overall, 95.0% in
control logic), constrained, exceptions, clocks, sdc and goals. runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +27.5
     - +40.4
   * - func, TT
     - +167.1
     - +23.3
   * - func, FF
     - +226.2
     - +7.3
   * - shift, SS
     - +2586.5
     - +40.4
   * - shift, TT
     - +2723.1
     - +18.1
   * - shift, FF
     - +2798.3
     - +2.8

TNS was 0 in every mode and corner. IR drop (ir/NET.log): VDD 1.43% (10.0 mV), VSS 1.78% (12.5 mV), ``VDD_PLL`` 0.26%
(1.84 mV), ``VSS_PLL`` 0.69% (4.82 mV); scripts/pll_ir_report.py reads the last two from the same logs. Power
166.2 mW, of which the SRAMs and the PLL take 137.2 mW.

The mutant check left two survivors, which the bars allow: rtl/down_pipe.sv:126 (``compare_next`` stuck at 1 in the
reset branch of ``cmp_valid``) and rtl/window_walk.sv:246 (``w1_valid`` stuck at 1 in ``done``). Neither changes
anything at the ports, so no test can catch them. ``w1_last`` is loaded and reset together with ``w1_valid`` and is
never high without it, which an induction proof on ``window_walk`` confirms. For the first, ``compare_next`` can be
high at no more than the first reset edge, since the stall buffer clears its head on that edge, and the core stays in
reset for at least five clock edges; a stale ``cmp_valid`` reloads only the hit copies, whose results no stage reads
before a new compare reloads them. Both mutants, applied by hand, passed all twelve runs and eight more random seeds
with output traces identical to the RTL's. The second is proved equivalent. For the first, the equivalence rests on
that reasoning and the traces, with no proof. Both were later proved equal to the RTL by induction (runs/mutant_proofs.rst),
which also found that the drawn mutant of the first sets ``cmp_valid`` in every cycle out of reset rather than
loading ``compare_next`` during reset, as described here. Both readings are proved.

A second draw of DRC windows (``signoff run signoff/stirling_vse.toml --only drc --seed 2``, on the same layout
rebuilt at fc1d224) also passed: 3 of 3 items on the 87 windows of that draw.

The margins are thin in two places: hold in shift mode at FF (+2.8 ps) and the VSS drop (1.78% against 2%).

Own checks on the same layout: check_flow (no overflow, no router violation, setup +20.1 ps, hold +12.7 ps), the
floorplan check, insertion delay 333.1 ps with the late derate (317.2 ps without) against 380 ps, keep-out clear, SLVT share 0.0%, the four-state reset check, the scan shift
(``SCAN SHIFT PASS: 16 chains, longest 1409, 2108 shifted bits compared, 22530 captured bits known``), the placed
netlist proved equal to the RTL and the routed netlist proved equal to the placed one (with the job of 7e699aa).
