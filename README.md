# Stirling-VSE

Stirling-VSE is the PCIe virtual switch emulator of a USB4 dock controller. It shows the host one virtual PCIe
switch hierarchy of 28 bridges over 16 tunnel paths, carries one 128-bit flit a cycle in each direction between the
host-side adapter (west) and the router's downstream side (east), answers configuration requests from SRAM, remaps
requester and completer IDs, and handles hot-plug and Link Disable with Unsupported Request and MSI. It is one flat
ASAP7 block at 1.2 GHz from a ring PLL (a black box with views written here), with 26 SRAMs and about 80,500 cells.

![floorplan of the release 1.1 layout](doc/images/layout_1_1.png)

The release 1.1 layout (282.42 x 141.21 um) without its wiring, drawn by `make layout_picture`
(scripts/layout_picture.py) from the final DEF of the ECO layout of commit 845596b: standard cells over their rows, the 592 cells of the Link
Disable ECO in red, the SRAMs and register files with their pin edges dark, the ring PLL with its keep-out hatched,
and the signal pins as ticks coloured by port group. doc/images/layout.png is the same picture of release 1.0.

**Release 1.1 is signed off.** Release 1.1 is the Link Disable ECO on the routed 1.0 database. `make signoff
THREADS=4 SIGNOFF_JOBS=10` on a clean clone of commit 6cc3195 rebuilt both releases from an empty build folder and
passed every own check on each. The 1.0 configuration ended in `SIGNOFF PASS stirling_vse: 29 passed`, and the ECO
configuration (signoff/stirling_vse_eco.toml, same locked limits) in `SIGNOFF PASS stirling_vse_eco: 30 passed`, both
with the release bars and an empty pending list (not applicable: lock, since a clone cannot reach the locked limits,
and antenna, levels, faults, and frozen for 1.0). The 1.1 half was started again once in that clone and its sign-off
run once more alone, as runs/eco_link_disable.rst (Release run) tells. The clean build gave the same ECO layout as
the project's checkout (final DEF checksum 462f1ad93b10), where the ECO run with the lock compared ended in `SIGNOFF
PASS stirling_vse_eco: 31 passed` on commit 4017df7. The ECO's frozen figures are 812 cells added, 98 removed, 40
moved and 6,604 nets rerouted, with no change of outline, pins or pin order.

**Release 1.0** signed off the layout of commit 7777543 (final DEF checksum 645bdeb53611) with the configuration,
checks and views of commit 7e740b9 (runs/handoff_release.rst). The flow now places every pin from a committed table,
fixed, and rebuilds that layout with only the pins' status changed from PLACED to FIXED (final DEF checksum
9d3a1d98fd3d, runs/pins_fixed.rst). That layout passed the clean-clone run above, and a run of the 1.0 configuration
on it in the project's checkout ended in `SIGNOFF PASS stirling_vse: 30 passed` with the lock compared.

## Targets

Release 1.0 figures come from its release run on the layout of commit 7777543 (runs/handoff_release.rst), which the
flow rebuilds with its pins fixed (final DEF checksum 9d3a1d98fd3d, runs/pins_fixed.rst); the clean-clone run of
commit 6cc3195 gave the same figures. Release 1.1 figures come from the clean-clone run of commit 6cc3195 on the ECO
layout with final DEF checksum 462f1ad93b10, the same layout as the ECO runs in the project's checkout
(runs/eco_link_disable.rst).

| target | limit | release 1.0 | release 1.1 (ECO) |
|---|---|---|---|
| bridges | 12 to 40, nearest 80,000 cells | 28 (80,536 cells at synthesis) | 28 (592 cells added by the patch) |
| throughput, each direction | 1.0 flit a cycle | 1.000 and 1.000 | 1.000 and 1.000 |
| edge-to-edge latency | at most 9 cycles | 7 and 7 | 7 and 7 |
| window hold | at most BRIDGES + 8 = 36 | 34 | 34 |
| setup, 5% OCV, 25 ps uncertainty | slack >= 0 | +52.5 ps at SS (TT +184.1, FF +227.3); shift +2543.1 at SS; TNS 0 | +10.5 ps at SS (TT +179.6, FF +222.9, the FF one at output ports); shift +2543.1 / +2695.9 / +2779.5 (outputs); TNS 0 |
| hold, 8 ps uncertainty | slack >= 0 | +37.7 / +24.1 / +12.3 ps at SS / TT / FF | +37.3 / +24.4 / +12.3 ps at SS / TT / FF, in func and shift alike |
| stream and path-loss ports | 333, 417 and 375 ps from clk_west or clk_east at the pin | least slack +78.8 ps setup (SS), +40.0 ps hold (FF) | +69.9 ps setup (SS, east inputs), +41.0 ps hold (FF, east outputs) |
| hand-off views | accepted by a test top at the outline | abstract, GDS, ports and SDC equal; port slacks within tolerance | the same; abstract equal to 1.0's |
| outline, pins, pin order | unchanged after hand-off | frozen at RTL freeze | 0 changes against the 1.0 layout (sign-off frozen) |
| ECO size | goals of the ECO configuration | | 812 cells added, 98 removed, 40 moved, 6,604 nets rerouted (at most 1,200, 150, 200 and 8,000) |
| clock insertion from the PLL output | at most 380 ps | 335.0 ps with the late derate | 334.7 ps with the late derate |
| starting utilization | 62% | 62.05% | (layout of 1.0) |
| SLVT share | at most 32% | 0.0% of cells | 0.0% of cells |
| signal layers | M1 to M7 | M2 to M7 routed | M2 to M7 routed |
| keep-out and PLL area | no cell within 5 um, no M1 to M6 shape over the PLL | clear | clear |
| router violations | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | 0 | 0 |
| static IR drop | 2% on each net | VDD 1.42%, VSS 1.82%, VDD_PLL 0.19%, VSS_PLL 0.23% | VDD 1.42%, VSS 1.82%, VDD_PLL 0.19%, VSS_PLL 0.23% |
| power | | 166.4 mW (SRAMs and PLL 137.2 mW) | 166.5 mW (SRAMs and PLL 137.2 mW) |
| coverage | | 98.2% lines, 96.9% branches | 98.2% lines, 97.1% branches (patched testbench) |
| mutants | sign-off's bars | 30/30 and 19/20 | 96.7% and 90.0% (29/30 and 18/20) |

## Release 1.1: the Link Disable ECO

The Link Disable bit of a leaf bridge now takes its link down (doc/interface.rst, Hot-plug and Routing; plan and
review in doc/specification.rst and doc/design_review.rst, LD-1 to LD-10). The release 1.0 RTL, testbench, flow and
database stay as they were, and `make` still rebuilds 1.0. eco/rtl.patch and eco/tb.patch are applied to a copy
(`make eco_src`); the copy is synthesized (`make eco_synth`) and proved equal to the patched RTL; the functional
patch of the routed 1.0 netlist is found by scripts/eco_patch.py and proved equal to the patched synthesis
(`make eco_patch`); and the ECO stages (flow/functional_eco.tcl, flow/functional_eco_repair.tcl, `make eco_gds`)
apply it to the routed 1.0 database, route the touched nets and repair setup and hold in two rounds on the sign-off
extraction. signoff/stirling_vse_eco.toml signs the ECO off with the same locked limits, holds the outline, pins and
pin order to the 1.0 database (`[frozen]`) and bounds the cells added, removed and moved and the nets rerouted.
`make eco_views eco_acceptance eco_own_checks eco_equivalence eco_signoff` run the hand-off views, their acceptance,
the own checks, the equivalence proofs and the sign-off on the ECO layout.

## Closed and open

Closed: the specification and interface documents (doc/), the review tables with every finding and its test, the
two protocol models (make model, doc/model_check.rst), the RTL, the reference model and the self-checking testbench
(twelve runs, the patched one with the link_disable run), coverage, the mutant draws, constraints by mode,
synthesis, the floorplan and power grid with the pins fixed from a committed pin table (flow/pins.csv, written once
from the 1.0 abstract), scan with 16 chains and the scan shift check, the clock tree with its trunk and port taps,
routing, the ECO stages, the GDS, the equivalence proofs, the hand-off views of both releases and their acceptance,
and every check of the sign-off command with its release bars.

Open or thin:
- A mutant of the new logic survives the draw of release 1.1: config_engine.sv:646 with `op_kind == KIND_CONFIG`
  stuck at 1 in the Link Disable write. No test can show it, and `make eco_mutant_proofs` proves it equal to the
  patched RTL at the engine's ports (runs/eco_link_disable.rst). That target runs outside CI.
- The ECO's patch stage did not repeat exactly once: two runs of one patch on one database differed after the first
  detailed route (runs/eco_link_disable.rst). The clean-clone release run then gave the signed-off ECO layout
  exactly, but a later build may still differ within the router's variation. `make` rebuilds release 1.0 exactly.
- The patch generator's own detection missed two read-data registers, which its rounds around the equivalence
  proof caught; the patch rests on that proof.
- The ECO's repair moved the Liberty arcs of many pins (doc/integration.rst, Release 1.1), by up to 54.7 ps of setup
  on the path-loss inputs in functional mode; the block's own port timing still meets every budget.
- Link Disable on bridge 0 and on a bridge with children is stored only, and the device behind a disabled link is
  not reset: both are stated in the interface as departures from the PCI Express Base Specification (LD-2, LD-5).
- The VSS drop is 1.82% against 2% in release 1.0. Hold at FF has +12.3 ps in both releases.
- The flow's later reports of release 1.0 (route, final) use the router's own extraction; the ECO judges its final
  setup and hold on sign-off's extractor.
- The sign-off analysis adds the specified SRAM power to what the SRAMs' Liberty gives, so the grid is sized for
  134 mW of SRAM power where the specification's figures alone give 37.8 mW.
- The scan shift check runs without delays, so lockup-latch timing rests on shift-mode timing in sign-off.
- Outputs whose budgets count from a register inside the block are pessimistic in the timing views by up to 13.1 ps
  (register port, functional) and 32.3 ps (shift), within the acceptance's allowance (doc/integration.rst).
- The measured register-port and shift arcs hold the delay of the BUFx4 that the block's constraints put on
  `clk_reg` and `clk_scan` (up to 2.6 and 6.4 ps at SS, `make clock_port_driver`). A top that times its own tree to
  the pin counts its driver again, and reads those outputs' hold better by that much (doc/integration.rst).
- The abstract carries no antenna figures and no symmetry, so the top places the block unrotated.
- The proofs of the surviving mutants (`make mutant_proofs`, and `make eco_mutant_proofs` for the patched copy) run
  outside CI.

## Hand-off

`make views` builds the hand-off views of the 1.0 layout into build/views, and `make eco_views` those of the 1.1
layout into build/eco/views: the GDS with the kit's cells merged, the abstract LEF, the Liberty views at SS, TT and
FF, the final netlist with its 16 scan chains and the chain lists, the SPEF per corner, the SDC per mode, and the
PLL's own views. handoff/ holds the committed small views (abstract, Liberty, SDC, chain list) of release 1.1, and
handoff/release_1.0/ those of 1.0; sign-off's rebuilt check holds each set equal to the built one. The 1.1 abstract
equals the 1.0 one. doc/integration.rst is written for the chip-top team and says what changed in 1.1.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the lock comparison; the sign-off command's function checks of release 1.0 (design, testbench, coverage,
mutants) and of the patched release 1.1 copy (design, testbench, coverage) beside the flow to GDS; the 1.0 hand-off
views, their acceptance and the edited views that the acceptance must refuse; the early sign-off run on the placed
design; the flow and floorplan checks; the insertion-delay, port-timing, keep-out and SLVT reports; the four-state
reset check; the scan shift check; the two equivalence proofs of 1.0; and the ECO's synthesis and functional patch,
with its proof and the edited patch that both of its checks must refuse. The ECO layout, its views and checks, the
1.1 mutants and both sign-off runs are left to `make signoff`, which rebuilds both releases from a clean build, runs
every own check and the equivalence proofs on each, and runs the sign-off command on each with the release bars (use
`make signoff THREADS=4 SIGNOFF_JOBS=10`: the flow repeats exactly at four threads). `make model` runs the protocol
models (outside CI, needs rumur). Run times on one machine are in tools/README.rst.

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, KLayout,
Verilator and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.0) |
| eco/ | the release 1.1 RTL and testbench patches, the patched copy's design description, and the ECO's make rules |
| tb/, model/ | testbench and reference model; protocol models (Murphi) |
| views/ | ring_pll LEF, Liberty and model; SRAM models |
| handoff/ | the committed hand-off views of release 1.1, and of 1.0 under release_1.0/ |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | floorplan, pin table, power grid, scan, placement, clock tree, routing, finishing and ECO stages |
| scripts/ | own checks, reports, pictures and the ECO patch generator |
| signoff/ | sign-off configurations of both releases, their shared settings, the locked limits and the open items |
| doc/ | specification, interface, review table, model checks, integration notes |
| runs/ | run table and run records |
| tests/ | model-check and acceptance cases, kit-cell models, the reset check and the acceptance test top |
| tools/ | tool-specific scripts and notes |
