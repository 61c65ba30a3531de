# Stirling-VSE

Stirling-VSE is the PCIe virtual switch emulator of a USB4 dock controller. It shows the host one virtual PCIe
switch hierarchy of 28 bridges over 16 tunnel paths, carries one 128-bit flit a cycle in each direction between the
host-side adapter (west) and the router's downstream side (east), answers configuration requests from SRAM, remaps
requester and completer IDs, and handles hot-plug with Unsupported Request and MSI. It is one flat ASAP7 block at
1.2 GHz from a ring PLL (a black box with views written here), with 26 SRAMs and about 80,500 cells.

![floorplan of the release 1.0 layout](doc/images/layout.png)

The release 1.0 layout (282.42 x 141.21 um, the layout of commit 7777543, final DEF checksum 645bdeb53611) without
its wiring, drawn by `make layout_picture` (scripts/layout_picture.py): standard cells over their rows, the SRAMs
and register files with their pin edges dark, the ring PLL with its keep-out hatched, and the signal pins as ticks
coloured by port group, as the legend gives.

**Release 1.0, signed off.** Release 1.0 signs off the layout of commit 7777543 (final DEF checksum 645bdeb53611)
with the configuration, checks and hand-off views of commit 7e740b9. `make signoff` on a clean clone of 7e740b9,
with an empty build folder, rebuilt that same layout, built the hand-off views (equal to the committed ones), passed
every own check, including the acceptance of the views as the chip top reads them, and ended with the sign-off
command's release bars in `SIGNOFF PASS stirling_vse: 29 passed` in both modes at SS, TT and FF, with
signoff/pending empty. The clone could not reach the locked limits, so its lock check had nothing to compare; a
second release run in this checkout, on the same layout and views, compared them too. The run record is
runs/handoff_release.rst. Figures below come from the release run unless a row says otherwise, and later commits
change documents only.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| bridges | 12 to 40, nearest 80,000 cells | 28 (80,536 cells at synthesis) | runs/bridge_count.rst, sign-off figures |
| throughput, each direction | 1.0 flit a cycle | 1.000 and 1.000 | sign-off bench |
| edge-to-edge latency | at most 9 cycles | 7 and 7 | sign-off bench |
| window hold | at most BRIDGES + 8 = 36 | 34 | sign-off bench |
| setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +52.5 ps at SS (TT +184.1, FF +227.3, both at output ports); shift +2543.1 / +2695.9 / +2779.5 (at reg_ack); TNS 0 | sign-off slack |
| hold, 8 ps uncertainty | slack >= 0 | +37.7 / +24.1 / +12.3 ps at SS / TT / FF, in func and shift alike | sign-off slack |
| stream and path-loss ports | 333, 417 and 375 ps from clk_west or clk_east at the pin | least slack +78.8 ps setup (SS), +40.0 ps hold (FF) | scripts/port_timing.tcl on sign-off's parasitics of run 4 |
| hand-off views | accepted by a test top at the outline | abstract, GDS, ports and SDC equal; port slacks -13.1 to +4.7 ps (func) and -32.3 to +3.9 ps (shift) from the block's | make acceptance |
| clock insertion from the PLL output | at most 380 ps | 335.0 ps with the late derate (319.0 without) | scripts/insertion_delay.tcl |
| starting utilization | 62% | 62.05% | floorplan |
| SLVT share | at most 32% | 0.0% of cells | scripts/cell_report.py |
| signal layers | M1 to M7 | M2 to M7 routed | sign-off routing |
| keep-out and PLL area | no cell within 5 um, no M1 to M6 shape over the PLL | clear | scripts/keepout_report.tcl |
| router violations, overflow | 0 | 0, 0 | flow and sign-off routing |
| DRC | no class beyond a stock block's | 0 | sign-off drc |
| frequency monitor | flag at 0.3%, none at 0.1% | flags at +-0.3%, none at +-0.1% | testbench monitor |
| static IR drop | 2% on each net | VDD 1.42%, VSS 1.82%, VDD_PLL 0.19%, VSS_PLL 0.23% | sign-off ir, scripts/pll_ir_report.py |
| power | | 166.4 mW (SRAMs and PLL 137.2 mW) | sign-off power |

## RTL freeze

The RTL is frozen from commit 181f0a1 with the outline it fixes: a die of 282.42 x 141.21 um (2:1, 507 rows), a
starting utilization of 62.04% measured at the floorplan. flow/floorplan.tcl now keeps that outline instead of
sizing the die from the synthesized area. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. One has followed: 25d8f79 compares only the window fields when a configuration write
decides whether to start a walk, after a review of the partial host write (doc/interface.rst).

## Closed and open

Closed: the specification and interface documents (doc/), the review table with every finding and its test, the two
protocol models (make model, doc/model_check.rst), the RTL, the reference model and the self-checking testbench
(twelve runs), coverage (98.2% of lines, 96.9% of branches), the mutant draw (100% overall and 95.0% in control
logic in the release run), constraints by mode, synthesis, the floorplan and power grid, scan with 16 chains and the scan shift check,
the clock tree with its trunk and port taps, routing, the ECO stage, the GDS, the equivalence of the placed netlist
to the RTL and of the routed netlist to the placed one, the hand-off views and their acceptance, and every check of
the sign-off command with its release bars. The block is flat,
so no flat timing across levels is needed, and the SDC sets no clock-path slew limit, so no clock-slew script is
needed either (sign-off's electrical check holds every pin to Liberty's slew limits).

Open or thin, with nothing on the pending list:
- Mutants survive the draws, within their bars: rtl/window_walk.sv:246 in every release run, and
  rtl/down_pipe.sv:126 in a run in this checkout, which drew differently. Both are proved equal to the RTL by induction
  (`make mutant_proofs`, outside CI, runs/mutant_proofs.rst), with `scan_en` held low, as the mutant check holds
  it. With `scan_en` free the down_pipe mutant does change `tx_path` while `tx_valid` is low.
- The VSS drop is 1.82% against 2%. Hold at FF has +12.3 ps.
- The flow's later reports (route, final) still use the router's own extraction, which reads long clock branches
  faster than sign-off; only the ECO's hold repair uses sign-off's extractor (tools/README.rst).
- The sign-off analysis adds the specified SRAM power to what the SRAMs' Liberty gives, so the grid is sized for
  134 mW of SRAM power where the specification's figures alone give 37.8 mW.
- The scan shift check runs without delays, so lockup-latch timing rests on shift-mode timing in sign-off.
- Outputs whose budgets count from a register inside the block are pessimistic in the timing views, since no view at
  the pins can credit the clock path the launching registers share with that register: the register port by up to
  13.1 ps in functional mode, the stream and scan outputs by up to 32.3 ps in shift mode. The acceptance check
  allows 16 and 36 ps there, and 8 ps either way elsewhere (doc/integration.rst, Acceptance tolerance).
- The pins are placed by the pin placer at each floorplan, as the layout of 7777543 has them. The flow rebuilds them
  exactly from the same netlist but does not hold them fixed. The layout checks (`make handoff_pins`, in CI) compare
  the final DEF's outline and pins with the committed abstract, so a change that moves a pin fails until the
  hand-off is renewed.
- The abstract carries no antenna figures and no symmetry, so the top places the block unrotated.

## Hand-off

`make views` builds the hand-off views of the final layout into build/views: the GDS with the kit's cells merged, the
abstract LEF, the Liberty views at SS, TT and FF, the final netlist with its 16 scan chains and the chain lists, the
SPEF per corner, the SDC per mode, and the PLL's own views. `make handoff` copies the small ones (abstract, Liberty,
SDC, chain list) into handoff/, where they are committed and sign-off's rebuilt check holds them equal to the built
ones. `make acceptance` reads the views as the chip top would. doc/integration.rst is written for the chip-top team.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the lock comparison, the sign-off command's function checks (design, testbench, coverage, mutants), the whole flow
to GDS (with the ECO stage on the routed database), the hand-off views, their acceptance and the edited views that
the acceptance must refuse, the early sign-off run on the placed design, the flow and floorplan checks, the
insertion-delay, port-timing, keep-out and SLVT reports, the four-state reset check, the scan shift check and the two
equivalence proofs. `make signoff` rebuilds from a clean build to GDS, builds the views, runs the acceptance and the
own checks and the full sign-off with the release bars, and reads the PLL-rail IR drop from it (use
`make signoff THREADS=4 SIGNOFF_JOBS=10`: the flow repeats exactly at four threads). `make model` runs the protocol
models (outside CI, needs rumur). Run times on one machine are in tools/README.rst.

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, KLayout,
Verilator and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench and reference model; protocol models (Murphi) |
| views/ | ring_pll LEF, Liberty and model; SRAM models |
| handoff/ | the committed hand-off views (abstract, Liberty, SDC, chain list), written by make views |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and finishing stages |
| scripts/ | own checks, reports and pictures |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, review table, model checks, integration notes |
| runs/ | run table and run records |
| tests/ | model-check and acceptance cases, kit-cell models, the reset check and the acceptance test top |
| tools/ | tool-specific scripts and notes |
