# Stirling-VSE

Stirling-VSE is the PCIe virtual switch emulator of a USB4 dock controller. It shows the host one virtual PCIe
switch hierarchy of 28 bridges over 16 tunnel paths, carries one 128-bit flit a cycle in each direction between the
host-side adapter (west) and the router's downstream side (east), answers configuration requests from SRAM, remaps
requester and completer IDs, and handles hot-plug with Unsupported Request and MSI. It is one flat ASAP7 block at
1.2 GHz from a ring PLL (a black box with views written here), with 26 SRAMs and about 81,000 cells.

![routed layout](doc/images/layout.png)

The routed layout (282.96 x 141.48 um; made by scripts/layout_picture.tcl from the final DEF of commit 74d2b54).

**Status: not signed off.** The design is placed, routed and streamed to GDS at full size. The first whole run of
the sign-off command (on the layout of commit 74d2b54, runs/first_signoff.rst) passed the testbench, coverage, gate
simulation, mutants, equivalence, the RTL check, routing, LVS, the grid, power, clocks and functional setup at every
corner (+34.8 ps), and failed hold on one input clock gate, shift-mode port hold, two clock-port buffers, IR drop on
VDD and VSS, one DRC rule and the record check (no figures recorded yet). Its structure and crossings misses were
fixed in 6c42d92 and those checks pass on that layout.
Each miss stands in signoff/pending with its figure. Figures below come from commit 74d2b54 unless a row says
otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| bridges | 12 to 40, nearest 80,000 cells | 28 (81,217 cells at synthesis) | runs/bridge_count.rst |
| throughput, each direction | 1.0 flit a cycle | 1.000 and 1.000 | testbench workload |
| edge-to-edge latency | at most 9 cycles | 7 and 7 | testbench workload |
| window hold | at most BRIDGES + 8 = 36 | 34 | testbench window |
| setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 | +18.7 ps (flow, extracted) | 74d2b54 route |
| hold at FF, 8 ps uncertainty | slack >= 0 | -11.0 ps, 70 endpoints (sign-off); flow's own +3.0 ps at 6c42d92 | runs/first_signoff.rst |
| clock insertion from the PLL output | at most 380 ps | 334.6 ps with the late derate (318.6 without) | 6c42d92 route |
| starting utilization | 62% | 61.9% | 74d2b54 floorplan |
| SLVT share | at most 32% | 0% of cells at synthesis (LVT 8.5%, RVT 91.5%) | scripts/cell_report.py on 74d2b54 |
| signal layers | M1 to M7 | M2 to M7 routed | flow/route.tcl |
| keep-out and PLL area | no cell within 5 um, no M1 to M6 shape over the PLL | clear | scripts/keepout_report.tcl |
| router violations, overflow | 0 | 0, 0 | 74d2b54 and 6c42d92 route |
| DRC | no class beyond a stock block's | 295 markers of M6.W.2 | runs/first_signoff.rst |
| frequency monitor | flag at 0.3%, none at 0.1% | flags at +-0.3%, none at +-0.1% | testbench monitor |
| static IR drop | 2% on VDD, VSS, VDD_PLL, VSS_PLL | VDD 7.04%, VSS 4.42%, VDD_PLL 0.22%, VSS_PLL within 2% | runs/first_signoff.rst |

## Closed and open

Closed: the specification and interface documents (doc/), the review table with every finding and its test, the two
protocol models (make model, doc/model_check.rst), the RTL, the reference model and the self-checking testbench
(twelve runs, all passing in both simulators and in sign-off's bench check), coverage above 90%, the mutant draw
(29 of 30 caught over all modules and 19 of 20 in control logic, in a run of the mutant check on 79dca9f),
constraints by mode, synthesis, the designed floorplan and power grid, scan swap and 16 chains, the clock tree with
its trunk and port taps, routing and the GDS, the equivalence of the placed netlist to the RTL, and the flow's own
checks. The block is flat, so no flat timing across levels is needed.

Open, each listed with its figure in signoff/pending: hold at FF on the downstream input clock gate, shift-mode hold
on the register-port outputs, buffers on the clk_ref and clk_scan ports, IR drop on VDD and VSS, the M6 maximum-width
rule at the grid's strap crossings, and the proof of the routed netlist (the placed netlist is proved). The fixes for
the scan-chain end and the lockup latches (6c42d92) wait for the next sign-off run. The outline is not frozen yet.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the lock comparison, the sign-off command's function checks (design, testbench, mutants), the whole flow
to GDS, the early sign-off run on the placed design, the flow and floorplan checks, the insertion-delay and
keep-out reports, the four-state reset check and the equivalence check. `make signoff` rebuilds from a clean build
to GDS and runs the full sign-off; `make model` runs the protocol models (outside CI, needs rumur).

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, KLayout,
Verilator and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench and reference model; protocol models (Murphi) |
| views/ | ring_pll LEF, Liberty and model; SRAM models |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and finishing stages |
| scripts/ | own checks, reports and pictures |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, review table, model checks, integration notes |
| runs/ | run table and run records |
| tests/ | model-check cases, kit-cell models and the reset check |
| tools/ | tool-specific scripts and notes |
