=========================
The 40-bridge derivative
=========================

Release 3.0 is the release 1.1 RTL with ``BRIDGES`` 40 (``make deriv_src``), laid out at 833.3 ps in an outline of
its own (Release 3.0: the 40-bridge derivative in the specification). Every run below used four threads. Setup and
hold are at SS and FF, from the flow's own reports where the row says flow, and from the sign-off command where it
says sign-off. The flow's constraints are 15 ps tighter than sign-off's on the stream and path-loss ports, and carry
shift mode's early side on every functional pin.

Synthesis and outline
=====================

The first synthesis gave 102,808 cells, 28,015 registers and 28,919 um2 with macros (bridge count record), under the
110,000 cells that one sign-off level fits. At 566 rows the floorplan starts at 62.03% (cells 16,586.8 um2, macros
12,554.9 um2, 8,318 taps 242.6 um2), die 314.28 x 157.14 um. The outline was fixed there before the first
placement and is held as a goal on ``die_area_um2``.

Placement by class
==================

Placement in this flow has no setup repair, so its figures come before repair. The classes within 20 ps of a miss
(run A, placement parasitics):

::

    u_config_engine.g_bank -> u_config_engine.result_q           -46.9 ps    5 endpoints   20-bank merge
    u_config_engine.op_bank -> u_config_engine.result_q          -32.7 ps    3 endpoints   20-bank merge
    u_dn_inject.issue_pointer -> u_dn_buffer.credit_owed         -23.9 ps    3 endpoints
    u_window_array.dn_hit_copy -> u_window_array.dn_res_disabled -22.3 ps    1 endpoint    resolve
    u_config_engine.g_bank -> u_config_engine.msi_addr_hi        -21.6 ps    1 endpoint    20-bank merge
    u_config_engine.idle -> u_config_engine.merged_q             -20.3 ps    7 endpoints   20-bank merge
    u_window_array.dn_hit_copy -> u_window_array.dn_res_path     -16.8 ps    4 endpoints   resolve
    u_up_pipe.cmp_addr -> u_window_array.up_own_q                -14.5 ps   13 endpoints   compare
    u_down_pipe.cmp_addr -> u_window_array.dn_hit_copy           -12.3 ps   17 endpoints   compare
    u_window_array.u_walk -> u_window_array.u_walk                +2.8 ps    6 endpoints   walk

Release 1.0's placement had resolve at -17.9 ps and the walk at -7.9 ps, and closed at +52.5 ps. After the tree
step's repair the derivative stood at +18.8 ps of setup and +14.6 ps of hold, so no class needed an RTL change and
the resolve split of the specification was not made. On the final layout (run C, sign-off extraction, flow
constraints) the four classes read: the engine merge +32.4 ps (``state`` to the bank address) and +41.8 ps (into
``old_q`` and ``merged_q``), resolve +38.6 ps (``up_hit_copy`` to ``up_res_path``), compare +38.2 ps (upstream into
``up_own_q``) and +39.5 ps (downstream into ``dn_hit_copy``), and the walk above +45 ps. The worst paths of the
layout are the stream inputs.

Global routing had no overflow. Its tightest gcells lay in the middle of the die, at (174.4, 53.6) um and (163.0,
88.9) um, 2.2% to 2.6% of the die being above what detailed routing can fill, and not over the PLL column (x =
79.67 to 129.67 um), so the array was given no region (design review, D-3).

Hold repair and the stream inputs
=================================

Run A's ECO stage repaired hold on the sign-off extraction (worst -16.3 ps, at the monitor's gate synchronizer) with
2,608 buffers, and left setup at -20.4 ps on one endpoint. On the final extraction:

::

    dn_rx_valid -> u_up_buffer.in_valid     -8.7 ps   1 endpoint   (flow constraints, SS)
    dn_rx_data -> u_up_buffer.in_data      +16.4 ps  20 endpoints

``dn_rx_valid`` feeds the up buffers' input register and the 14 clock-gate enables of its write side through one
stem. The enables' shift-mode hold stood at +7.2 ps, under the repair's 10 ps margin, and the repair, which may
break setup, padded the shared stem and the register's own input with three more buffers: 180 ps of buffering at
SS against +34.8 ps of setup before the stage. Run B lets the ECO stage's hold repair keep setup
(``hold_keeps_setup``): setup +16.6 ps and hold +7.2 ps on the final extraction, every internal class above +32 ps.

Insertion delay
===============

Run B missed the specification's 380 ps insertion limit:

::

    insertion: without derate min 272.5 ps, mean 335.1 ps, max 380.0 ps, skew 107.5 ps
    insertion: with the late derate max 399.0 ps, limit 380 ps
    insertion: 399.0 ps derated, 380.0 ps without, at u_dn_buffer.u_sram_high.u_macro/rclk
    MISS 38 clock pins over 380.0 ps with the late derate, the latest at 399.0 ps

The latest pins were the down buffers' register files (their driver hangs on the west port tap at x = 4.5 um) and
window-array registers under the middle taps, about 362 ps without derate. The whole tree stood about 35 ps behind
release 1.0's (335.0 ps derated): the trunk's branches run up to 180 um on the larger die, with 37 ps of wire
between the trunk root and the south-west branch at SS, and 24% more registers deepen each tap's tree. The west port
tap has no delay buffer ahead of it, so the port-tap balance of release 2.0 has nothing to take out.

Run C gives the block clock's buffers and inverters their SLVT cell in the ECO stage, on the sign-off extraction
and before the hold repair (``clock_slvt``). The footprint and pins are the same, so nothing moves or is routed
again. 1,276 cells were swapped (1.0% of the standard cells), the clock gates and the clock mux kept theirs.

::

    eco: 1276 buffers and inverters of the block clock made slvt
    insertion: without derate min 239.7 ps, mean 294.6 ps, max 331.4 ps, skew 91.6 ps
    insertion: with the late derate max 348.0 ps, limit 380 ps

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - other
   * - A
     - first layout, release settings with the derivative's rows and register-file places
     - -8.7 flow (sign-off extraction)
     - +7.3 flow
     - placement -46.9 ps, routed +10.8 / -6.5 ps on the router's extraction, 0 overflow, 0 DRC
   * - B
     - A, the ECO stage's hold repair keeps setup
     - +16.6 flow
     - +7.2 flow
     - insertion 399.0 ps, 38 pins over 380 ps
   * - C
     - B, the block clock's buffers in SLVT
     - +30.0 flow
     - +9.7 flow
     - insertion 348.0 ps, SLVT 1.0%

Final layout and own checks
===========================

derivative/flow.tcl holds run C's settings, and ``make deriv_gds`` rebuilds its layout exactly (final DEF checksum
df415e856bac, in the checkout from the floorplan on). ``make deriv_release_build`` then passed every own check on
it:

::

    flow_setup: pass, wns_ps 30.0                  (sign-off extraction, the flow's constraints)
    flow_hold: pass, hold_wns_ps 9.7
    ok   starting utilization 62.034%
    ok   16 scan chains hold all 28004 scan flops
    pin order: 677 signal pins where derivative/pins.csv puts them, fixed, with the edges, layers and order of flow/pins.csv
    insertion: with the late derate max 348.0 ps, limit 380 ps
    port timing SS: 0 groups with negative slack   (least +65.9 ps setup, east outputs)
    port timing FF: 0 groups with negative slack   (least +40.3 ps hold, register inputs; +44.1 ps east outputs)
    keepout: 0 cells within 5.0 um, 0 m1 to m6 shapes over the pll
    SLVT                 1276        1.0%
    SCAN SHIFT PASS: 16 chains, longest 1751, 2104 shifted bits compared, 28004 captured bits known
    acceptance: PASS

Both equivalence proofs passed: the placed netlist against the derivative's RTL copy, and the routed netlist against
the placed one.

Sign-off
========

The first whole sign-off run on this layout, with ``--record`` in the project's checkout on the files of commit
703a3cd, ended in ``SIGNOFF PASS stirling_vse_40: 29 passed`` (not applicable: frozen, antenna, levels,
faults, record) after 88 minutes at four jobs, and wrote the derivative's rows of runs/signoff.csv. The machine's used
memory peaked at 31.2 GB while it ran alone, and at 36.0 GB while a test of the CI's later checks ran beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +38.2
     - +169.6
     - +227.6
   * - hold, func (ps)
     - +36.6
     - +22.7
     - +9.8
   * - setup, shift (ps)
     - +2665.3
     - +2756.4
     - +2799.1

Port skew 35.2 ps (5% of the period, 41.7 ps, allowed), clock skew 91.8 ps, clock slew 44.6 ps. Power 202.7 mW with
the workload at 833.3 ps, 166.3 mW of it in the macros (the specification's figures added to their Liberty power),
20.3 mW in the clock and 4.2 mW of leakage. Placement utilization 72.3%, 127,433 placed cells (102,775 at
synthesis by sign-off's count). Coverage 98.2% of lines and 97.1% of branches, mutants 93.3% and 90.0%, router
violations 0, DRC 0.

The IR check gave the worst drop on VSS, and the project's IR report holds every net to 1.8%:

::

    pll_ir: pass, VDD 1.16% (8.15 mV), limit 1.8%
    pll_ir: pass, VSS 1.46% (10.20 mV), limit 1.8%
    pll_ir: pass, VDD_PLL 0.19% (1.33 mV), limit 1.8%
    pll_ir: pass, VSS_PLL 0.23% (1.59 mV), limit 1.8%

VSS leaves 27% of the 2% limit in hand, more than the 10% that the specification asks before closure, so the grid
below M9 kept the release 1.0 structure. With both register-file pairs centred on a bump column boundary, VDD fell
from release 1.0's 1.42% to 1.16% and VSS from 1.82% to 1.46%, at 24% more macro power on a 24% larger die.

Clean clone
===========

``make ci`` on a clean clone of commit ddc6ce7, in an empty environment (``env -i`` with ``PATH`` only), passed in 37
min 2 s and rebuilt the derivative's final DEF (df415e856bac), release 1.0's (9d3a1d98fd3d) and the grade's
(81ad6e08658c) exactly. In the same clone, brought to commit 6268e80 (documents only):

::

    make deriv_views deriv_acceptance deriv_acceptance_cases    acceptance: PASS; acceptance cases: 8 of 8 refused as expected
    make deriv_own_checks deriv_equivalence                     every own check passed, both proofs EQUIVALENT
    make deriv_signoff                                          SIGNOFF PASS stirling_vse_40: 29 passed; not applicable:
                                                                lock, frozen, antenna, levels, faults

The sign-off run used the release bars, took 92 min 7 s at four jobs, matched every recorded figure (record: 22 of 22
items passed), and the machine's used memory peaked at 30.8 GB, with the own checks and proofs running beside it for
its first 15 minutes.

Not run
=======

The single ``make signoff`` of all four releases from a clean clone was not run with this layout. The derivative's
sign-off alone took 88 to 92 minutes, so that run takes about four hours with the three others and their builds.
