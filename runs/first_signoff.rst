=================
First sign-off run
=================

The whole sign-off command ran once on the routed 28-bridge layout of commit 74d2b54 (``signoff run
signoff/stirling_vse.toml``, build/signoff/full), in both modes at SS, TT and FF. Functional setup met at every
corner (+34.8 ps worst), hold missed at TT and FF on one input clock gate, and the layout, netlist, simulation,
mutant and equivalence checks passed. The figures line and verdict:

::

    figures: bench_bridges=28 bench_downstream_flits_per_cycle=1 bench_upstream_flits_per_cycle=1
      bench_downstream_latency_cycles=7 bench_upstream_latency_cycles=7 bench_window_hold_cycles=34 synth_cells=81190
      die_area_um2=40033 core_area_um2=38218 cell_area_um2=16459 wire_length_um=8.1999e+05 power_mw=166.52
      setup_slack_ns=0.034788 hold_slack_ns=-0.08122 window_hold_over_bridges=6
    SIGNOFF FAIL stirling_vse (not signed off): 22 passed; failed: structure, crossings, ir, drc, slack, electrical,
      record; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the checks:

::

    PASS  lock, size, placement, design, bench, coverage, grid, lvs, parasitics, corners, equiv, rtl, macros,
          power, sdc, clocks, gatesim (24 of 24)
    FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_15_0, scan_lockup_15_1
    FAIL  crossings    fail synchroniser/u_freq_monitor.gate_q: u_freq_monitor.gate_q reaches scan_out[15], which is no flip-flop
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_ref, clk_scan
    FAIL  slack        fail hold/func/FF: -0.011011 ns, up_rx_valid to u_dn_buffer.u_in_gate.u_cell_1561/ENA; 70 of 48068 endpoints
                       fail output_hold/shift/FF: -0.08122 ns, u_reg_port.rdata_q[17] to reg_rdata[17]; 34 of 320 endpoints
                       fail hold/shift/FF: -0.019152 ns, up_rx_valid to u_dn_buffer.u_in_gate.u_cell_1561/ENA; 141 of 48086 endpoints
    FAIL  ir           fail drop/VDD: 7.0357 % (at most 2), 49.2 mV at u_up_buffer.u_sram_low.u_macro (271.672, 19.104)
                       fail drop/VSS: 4.4247 % (at most 2), 31 mV at u_dn_buffer.u_sram_high.u_macro (11.408, 18.72)
    FAIL  drc          fail rule/M6.W.2: 295 of 'Max. vertical width of M6 : 640nm' at (110.80, 75.11) ...
    ERROR record       runs/signoff.csv has no row for stirling_vse: run once with --record, and commit it

``VDD_PLL`` dropped 0.22 % (1.51 mV), well inside its 2 % (read from ir/VDD_PLL.log of the same run).

What followed:

- structure and crossings: the last scan chain ended on the frequency monitor's gate register in the ``clk_ref``
  domain, so its lockup latches sat at the chain's end and that register reached ``scan_out[15]``. The stitch now
  takes the smallest domain first, so every chain ends on a block-clock register, and the lockup latches are listed
  under ``[[allow]]`` (6c42d92). The sign-off command's structure and crossings checks alone then passed on the
6c42d92 layout (7 of 7 and 15 of 15).
- electrical: 67 of the 69 ports of the earlier timing run now have buffers (74d2b54). ``clk_ref`` stays unbuffered
  towards the PLL, as the requirements state, and ``clk_scan`` waits for the clock-tree stage to trace through a
  buffer.
- slack: the flow's own FF hold on the 6c42d92 layout is +3.0 ps; the shift-mode port hold needs the flow to repair
  against the tester's output delays.
- ir: the worst points are the stall buffers' register files in the south corners, far from the nearest bumps'
  single feed points.
- drc: the M6 shapes at the M5/M6 strap crossings break the maximum width.
- record: the next whole run is to be made with ``--record`` on the layout that the next changes give.

Each open item stands in signoff/pending with its figure.
