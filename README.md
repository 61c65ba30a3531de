# Stirling-VSE

Stirling-VSE is the PCIe virtual switch emulator of a USB4 dock controller. It shows the host one virtual PCIe
switch hierarchy of 28 bridges over 16 tunnel paths, carries one 128-bit flit a cycle in each direction between the
host-side adapter (west) and the router's downstream side (east), answers configuration requests from SRAM, remaps
requester and completer IDs, and handles hot-plug and Link Disable with Unsupported Request and MSI. It is one flat
ASAP7 block from a ring PLL (a black box with views written here), with 26 SRAMs and about 81,000 cells, at 1.2 GHz
in releases 1.0 and 1.1 and at 1.3 GHz in release 2.0, a speed grade that drops into the 1.0 slot of the chip top.
Release 3.0 is a derivative with 40 bridges, 28 SRAMs and about 102,900 cells at 1.2 GHz in an outline of its own.

![floorplan of the release 1.0 layout](doc/images/layout.png)

The release 1.0 layout (282.42 x 141.21 um) without its wiring, drawn by `make layout_picture`
(scripts/layout_picture.py) from the final DEF a06c1aec6c43 that the tree builds from commit a0836a0 on: standard
cells over their rows, the SRAMs and register files with their pin edges dark, the ring PLL with its keep-out
hatched, and the signal pins as ticks coloured by port group. doc/images/layout_1_1.png, doc/images/layout_2_0.png
(SLVT cells marked) and doc/images/layout_3_0.png (SLVT clock buffers marked) are the same pictures of releases 1.1,
2.0 and 3.0.

## Status

**Not signed off.** The requirements sign the design off on one `make signoff` from a clean checkout that rebuilds
every level to GDS and gives `SIGNOFF PASS` at every level with the project's own scripts passing. No such run was
made on the current layouts. In the project's checkout the sign-off command was run on each release's current layout
with `--record`, which writes the run's figures to runs/signoff.csv instead of comparing them, and then on releases
1.0, 1.1 and 2.0 with the release bars (`--release`), which compare them with that record. The derivative's run with
the release bars was not made on its layout; it takes about an hour on its own.

| release | configuration | final DEF (sha1) | run with `--record` in the checkout | run with `--release` in the checkout |
|---|---|---|---|---|
| 1.0 | signoff/stirling_vse.toml | a06c1aec6c43 | `SIGNOFF PASS stirling_vse: 29 passed` (not applicable: frozen, antenna, levels, faults, record) | `SIGNOFF PASS stirling_vse: 30 passed` (not applicable: frozen, antenna, levels, faults) |
| 1.1 | signoff/stirling_vse_eco.toml | 01d2c82bed40 | `SIGNOFF PASS stirling_vse_eco: 30 passed` (not applicable: antenna, levels, faults, record) | `SIGNOFF PASS stirling_vse_eco: 31 passed` (not applicable: antenna, levels, faults) |
| 2.0 | signoff/stirling_vse_1300.toml | 12403b70949b | `SIGNOFF PASS stirling_vse_1300: 30 passed` (not applicable: antenna, levels, faults, record) | `SIGNOFF PASS stirling_vse_1300: 31 passed` (not applicable: antenna, levels, faults) |
| 3.0 | signoff/stirling_vse_40.toml | 1b02120fa9a8 | `SIGNOFF PASS stirling_vse_40: 29 passed` (not applicable: frozen, antenna, levels, faults, record) | not run |

The layouts are those that the tree builds from commit a0836a0 on, with the RTL of the MSI mend below. The own checks
of each release (flow, floorplan, insertion, port timing, keep-out, SLVT share on the final layout, abstract pins,
reset X check, scan shift), its hand-off views with their acceptance and, for 1.0 and 3.0, the edited views that the
acceptance must refuse, and its two equivalence proofs passed on the same layouts in the checkout. `make ci` from a
clean clone of commit 81b8a5e, in an empty environment, passed and rebuilt the four final DEFs exactly
(tools/README.rst).

The RTL of every release carries four mends of the configuration path, each shown by a bench addition in
tests/config_routing.patch that fails on the RTL before the mend and passes after it at 28 and 40 bridges:
- A host configuration read that raced a register-port topology or window write is answered wholly on the state on
  which it was routed (`config_race`).
- A bridge that names itself as parent is no child of itself (`self_parent`).
- From the cycle after a register-port access reaches the configuration engine, the downstream head starts no host
  configuration request until the engine takes the access, so host configuration requests sent back to back no
  longer keep an access waiting until the register port's watchdog ends it (`config_stream`,
  runs/register_access_stream.rst).
- A hot-plug MSI starts only while no host configuration write is between the downstream head and its release, so
  the write's hold stays within `BRIDGES + 8` cycles (`msi_write_race`, runs/msi_write_hold.rst). Before the mend
  an MSI started in the four cycles before the write reached the engine stretched the hold to `BRIDGES + 11`.

Three more bench additions close gaps that mutant draws showed. `arrival_order` holds a host read and a register
write to their order of arrival while the engine is busy (release 1.0's draw). `leaf_parent` reads a bridge as a
leaf and as a bridge with children at the ports, and `remap_replace` moves a remap entry through the global buses
and checks that the old bus's reverse entry is gone (the derivative's draw, runs/mutant_proofs.rst). `make
routing_tests` runs all seven on the release 1.0 RTL. The patched run lists of 1.1 and 2.0 run five of them
(`config_race`, `self_parent`, `config_stream`, `arrival_order`, `msi_write_race`) behind five of their twelve runs,
and the derivative's list runs all seven behind seven of its twelve. The released testbench, which the sign-off
limits lock, is unchanged.

Release 1.1 is laid out by the release flow from the patched copy, in the 1.0 outline with the 1.0 pin table and the
ECO-stage settings of eco/flow.tcl, and its abstract equals 1.0's. The Link Disable ECO stages that built the 1.1
layout on the routed 1.0 database stay in the tree as `make eco_patch_gds`, outside the build and CI; they run at
commit 73826f5, where they built the ECO layout 462f1ad93b10.

## Targets

Figures come from the sign-off runs above on the layouts named there, which the tree builds from commit a0836a0 on,
the port slacks from scripts/port_timing.tcl, and the insertion, utilization and SLVT share from each release's own
checks on the same layouts. The rows marked as estimates rest on the SRAM and register-file views, which are typical
only (Stirling-VSE specification, Memories).

| target | limit | release 1.0 | release 1.1 (Link Disable) | release 2.0 (1.3 GHz grade) | release 3.0 (40 bridges) |
|---|---|---|---|---|---|
| bridges | 12 to 40, nearest 80,000 cells; 40 for release 3.0 | 28 (80,946 cells at synthesis) | 28 (80,853 cells at synthesis) | 28 (81,407 cells at synthesis) | 40 (102,913 cells at synthesis; outline 314.28 x 157.14 um) |
| throughput, each direction | 1.0 flit a cycle | 1.000 and 1.000 | 1.000 and 1.000 | 1.000 and 1.000 | 1.000 and 1.000 |
| edge-to-edge latency | at most 9 cycles | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 |
| window hold | at most BRIDGES + 8 (36, and 48 at 40 bridges) | 34 | 34 | 34 | 46 (bound 48) |
| setup, 5% OCV, 25 ps uncertainty (estimate) | slack >= 0 | +21.5 ps at SS (TT +168.9, FF +219.4); shift +2671.6 at SS; TNS 0 | +24.2 ps at SS (TT +141.9, FF +198.8); shift +2601.6 at SS; TNS 0 | +34.6 ps at SS (TT +147.2, FF +188.2) at 769.2 ps; shift +2516.6 at SS; TNS 0 | +20.4 ps at SS (TT +151.3, FF +215.3); shift +2649.3 at SS; TNS 0 |
| hold, 8 ps uncertainty (estimate) | slack >= 0 | +39.2 / +23.2 / +11.3 ps at SS / TT / FF; least in shift mode +11.3 (FF) | +39.6 / +21.8 / +9.7 ps at SS / TT / FF; least in shift mode +9.7 (FF) | +27.5 / +17.4 / +3.1 ps at SS / TT / FF; least in shift mode +3.1 (FF) | +37.2 / +23.2 / +8.2 ps at SS / TT / FF; least in shift mode +8.1 (SS) |
| stream and path-loss ports (estimate) | 333, 417 and 375 ps from clk_west or clk_east at the pin | +52.9 ps setup (SS, west inputs), +52.7 ps hold (FF, east outputs), path loss +57.8 ps; register inputs +40.7 ps hold (FF) | +34.0 ps setup (SS, west inputs), +49.2 ps hold (FF, east inputs), path loss +41.3 ps; register inputs +26.5 ps hold (FF) | +43.0 ps setup (SS, west outputs), +35.9 ps hold (FF, east outputs), path loss +60.9 ps; register inputs +30.8 ps hold (FF) | +20.4 ps setup (SS, west inputs), +55.4 ps hold (FF, east outputs), path loss +60.9 ps; register inputs +33.3 ps hold (FF) |
| hand-off views | accepted by a test top at the outline | abstract, GDS, ports and SDC equal; port slacks within tolerance | the same; abstract equal to 1.0's | accepted at the 1.0 abstract; abstract equal to 1.0's in outline, signal and power pins | accepted at its own abstract |
| outline, pins, pin order | unchanged after hand-off | frozen at RTL freeze | 0 changes against the 1.0 layout (sign-off frozen) | 0 changes against the 1.0 layout (sign-off frozen) | own outline fixed at the first synthesis; pins in the 1.0 order, edges and layers |
| clock insertion from the PLL output | at most 380 ps | 360.8 ps with the late derate | 330.9 ps with the late derate | 336.3 ps with the late derate | 338.9 ps with the late derate |
| starting utilization | 62% | 62.14% | 62.12% | 62.25% | 62.15% |
| SLVT share | at most 32% | 0.0% of cells | 0.0% of cells | 0.9% of cells (944, on paths within 40 ps of a miss) | 0.7% of cells (874 clock buffers and inverters) |
| signal layers | M1 to M7 | M2 to M7 routed | M2 to M7 routed | M2 to M7 routed | M2 to M7 routed |
| keep-out and PLL area | no cell within 5 um, no M1 to M6 shape over the PLL | clear | clear | clear | clear |
| router violations | 0 | 0 | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | 0 | 0 | 0 | 0 |
| static IR drop (estimate) | 2% on each net | VDD 1.42%, VSS 1.71%, VDD_PLL 0.19%, VSS_PLL 0.23% | VDD 1.42%, VSS 1.78%, VDD_PLL 0.19%, VSS_PLL 0.23% | VDD 1.52%, VSS 1.27%, VDD_PLL 0.19%, VSS_PLL 0.23% (own bar 1.8%) | VDD 1.19%, VSS 1.45%, VDD_PLL 0.19%, VSS_PLL 0.23% (own bar 1.8%) |
| power (estimate) |  | 166.5 mW (SRAMs and PLL 137.2 mW, leakage 3.4 mW) | 167.2 mW (SRAMs and PLL 137.2 mW, leakage 3.4 mW) | 176.3 mW (SRAMs and PLL 144.5 mW, leakage 3.4 mW) at 1.3 GHz | 199.6 mW (SRAMs and PLL 166.3 mW, leakage 4.2 mW) |
| coverage |  | 97.3% lines, 94.1% branches | 98.2% lines, 97.1% branches | 98.2% lines, 97.1% branches | 98.2% lines, 97.2% branches |
| mutants | sign-off's bars | 96.7% and 95.0% | 96.7% and 90.0% | 96.7% and 90.0% | 96.7% and 95.0% |

## Release 1.1: Link Disable

The Link Disable bit of a leaf bridge takes its link down (doc/interface.rst, Hot-plug and Routing; plan and review
in doc/specification.rst and doc/design_review.rst, LD-1 to LD-10). The release 1.0 RTL and testbench stay as they
are, and `make` still builds 1.0 from them. eco/rtl.patch and eco/tb.patch, then the bench additions of
tests/config_routing.patch, are applied to a copy (`make eco_src`), and eco/eco.mk runs the release flow on the copy
in build/eco with release 1.0's settings, outline and pin table (`make eco_gds`). signoff/stirling_vse_eco.toml signs
it off with the same locked limits and holds the outline, pins and pin order to the 1.0 layout (`[frozen]`). `make
eco_views eco_acceptance eco_own_checks eco_equivalence eco_signoff` run the hand-off views, their acceptance, the
own checks, the equivalence proofs (placed netlist against the patched RTL, routed against placed) and the sign-off.

The Link Disable ECO on the routed 1.0 database stays in the tree for a change that must keep that database, outside
the build and CI: scripts/eco_patch.py finds the functional patch of the routed 1.0 netlist and proves it (`make
eco_patch eco_patch_case`), and flow/functional_eco.tcl and flow/functional_eco_repair.tcl apply and repair it (`make
eco_patch_gds`, in build/eco/patch_layout). At commit 73826f5 these stages built the ECO layout 462f1ad93b10, signed
off then. They were not run on the current 1.0 layout; on an earlier 1.0 layout (753f1e09693d) they ended 67.8 ps
short of setup at SS (runs/routing_faults.rst).

## Release 2.0: the 1.3 GHz grade

The grade is the release 1.1 RTL at `BRIDGES` 28, unchanged, laid out again for a 769.2 ps `clk` (plan in
doc/specification.rst, Release 2.0; review rows G-1 to G-9 in doc/design_review.rst). `make grade_src` copies the
RTL and bench and applies the patches of eco/, the bench additions and then grade/tb.patch, which makes the PLL
divider and the monitor limit run settings; grade/design.json runs all twelve runs at divider 13 and limit 26. The
constraints take the period from `VSE_CLK_PERIOD_PS`, which the grade's sign-off modes set, and grade/grade.mk runs
the release flow on the copy in build/grade with that period and the settings of grade/flow.tcl: the down buffers'
register-file pair centred between a VDD and a VSS bump column for the IR drop, no capacity held back on M7 in
global routing, and in the ECO stage, on sign-off's extraction, the port taps balanced again, the cells of paths
within 40 ps of a miss swapped to SLVT and a hold repair that keeps setup. `make
grade_gds`, `grade_views`, `grade_acceptance`, `grade_own_checks`, `grade_equivalence` and `grade_signoff` build and
check it; the grade's own IR check holds each net to 1.8%.

## Release 3.0: the 40-bridge derivative

The derivative is the release 1.1 RTL with `BRIDGES` 40 as its only change, laid out at 1.2 GHz in an outline of
its own (plan in doc/specification.rst, Release 3.0; review rows D-1 to D-5 in doc/design_review.rst). `make
deriv_src` copies the RTL and bench, applies the patches of eco/ and the bench additions and sets the nine `BRIDGES`
defaults to 40; derivative/design.json runs the bench on the copy, whose figures read 40 bridges. Its first synthesis
gave 102,808 cells (runs/bridge_count.rst), under the 110,000 that one sign-off level fits, and the outline was fixed
from it at 566 rows, held as a goal on `die_area_um2`. derivative/derivative.mk runs the release flow on the copy in
build/derivative with the settings of derivative/flow.tcl (row count, both register-file pairs centred on a bump
column boundary, no capacity held back on M7 in global routing, the ECO stage's hold repair keeping setup and its
constraints read after the routed wires, and the block clock's buffers in SLVT) and the pin table
derivative/pins.csv, which scripts/derive_pin_table.py writes from flow/pins.csv by the 1.0 rules on the new edges.
`make deriv_gds`, `deriv_views`, `deriv_acceptance`, `deriv_own_checks`, `deriv_equivalence` and `deriv_signoff` build
and check it, and `make deriv_mutant_proofs` (outside CI) proves survivors of an earlier draw.

## Closed and open

Closed: the specification and interface documents (doc/), the review tables with every finding and its test, the
two protocol models (make model, doc/model_check.rst), the RTL with the four mends of the configuration path, the
reference model and the self-checking testbench (twelve runs; the patched one with the link_disable run and the seven
bench additions), coverage, the mutant draws, constraints by mode, synthesis, the floorplan and power grid with the pins
fixed from a committed pin table (flow/pins.csv, written once from the 1.0 abstract), scan with 16 chains and the
scan shift check, the clock tree with its trunk and port taps, routing, the port buffers given again after each
repair stage, the ECO stage with its second hold round where hold is still missed, the GDS, the equivalence
proofs, the hand-off views of the four releases and their acceptance, the SLVT share counted on each final layout,
and every check of the sign-off command on each of the four layouts. For the 1.3 GHz grade: its plan and review (G-1
to G-9), its test patch and bench at divider 13, the period from one setting, its layout with its own IR, clock and
SLVT work, and its own checks. For the 40-bridge derivative: its copy and first synthesis, its plan and review (D-1
to D-5), its outline, pin table and floorplan, its layout with the hold repair that keeps setup, the SLVT clock
tree and the ECO stage's constraints read after the wires, its views and their acceptance and its own checks.

Open or thin:
- Sign-off as the requirements define it, one `make signoff` from a clean checkout with `SIGNOFF PASS` at every
  level, was not run on these layouts. The verdicts above come from runs in the project's checkout, one at a time
  (1.0 took 28 minutes at eight jobs); release 3.0 has no run with the release bars. The clean-clone `make ci` of
  commit 81b8a5e runs sign-off's function checks and early runs only.
- The released testbench is locked, so the mutant draw of release 1.0 keeps the survivor config_engine.sv:228
  (`'!host_after_acc' stuck at 1`) that `arrival_order` in the bench additions kills at 28 and 40 bridges, and its
  coverage of 1.0 is 97.3% of lines and 94.1% of branches. It does not run `msi_write_race` either.
- The ECO stages of 1.1 and the derivative read the constraints after the routed wires, as sign-off does, so that the
  reference pins at the mean clock arrival are chosen on them; 1.0 and the grade choose them on cell delays. The
  ECO stage and the flow checks also time both corners in one session, where sign-off and the port-timing check take
  one corner a session: on 1.1 before its setup margin the stage read the west inputs into the down buffer at
  +19.0 ps where sign-off's reading was -2.4 ps. 1.1's ECO stage therefore repairs setup to 35 ps.
- The grade's own flow check, on the flow's stream budgets (15 ps tighter than sign-off's, with shift mode's early
  side), reads +1.9 ps of setup and +2.1 ps of hold on sign-off's extraction.
- The protocol models check host configuration reads and `cfg_hold` in the pipeline model only; tlp_ordering has no
  host configuration reads. The specification (Window array and recompute) counts a register access's gap of
  `BRIDGES + 5` cycles from the cycle in which both heads are held, and gives no figure for a head's wait, before
  that, for the other head to end its TLP or its ready inject slots, nor do the requirements bound it. In simulation
  the gap in the stream that stopped first reached 47 cycles at 28 bridges and 59 at 40 behind 17-flit writes
  (runs/msi_write_hold.rst). The model checks the register-access hold only with a two-entry queue.
- A host configuration read holds the downstream head 7 cycles, or up to 12 when a hot-plug MSI starts in the
  engine ahead of it, since an MSI may start while a read is between the head and the engine (interface
  specification, Window walk). No bench run of the project measures the read's hold with an MSI ahead of it.
- `msi_write_race` prints no figure, so sign-off's `window_hold_over_bridges` goal does not see its holds; only the
  run's verdict judges them.
- The locked reference model resets the visiting order to zeros, where the interface gives `ORDER[i]` the reset
  value `i`. `leaf_parent` and `remap_replace` write every order entry first.
- Hold margins at FF are thin: release 1.0 +11.3 ps (into a scan input of the up buffer), 1.1 +9.7 ps (the down
  pipe's output register), the grade +3.1 ps into the data pin of the down buffer's register file, whose view is
  typical only, and the derivative +8.2 ps at FF (a scan input
  of the up buffer) and +8.1 ps at SS in shift mode (the register port's write-data inputs).
- The static drop, an estimate on typical-only SRAM views, stands nearest its limit on VSS for release 1.0 (1.71% of
  2%) and 1.1 (1.78%), and on VDD for the grade (1.52% of its own 1.8% bar); the derivative's drop is VDD
  1.19% and VSS 1.45% against the same bar.
- The hand-off views are pessimistic by up to 22 ps on the register port's outputs, 36 ps on the stream and scan
  outputs in shift mode and, for the grade, 50 ps on the scan outputs' hold in shift mode (49.1 ps at SS, with
  81.8 ps of slack left in the view); the allowances are in scripts/acceptance.mk and grade/grade.mk. Release 1.1's
  register-port inputs in shift mode read 7.9 ps above the block at SS, against the acceptance's 8 ps.
- The mutant draws keep survivors that proofs cover: window_walk.sv:246 in 1.0, 1.1 and 2.0, and down_pipe.sv:127
  and config_engine.sv:662 (the Link Disable write) in 1.1 and 2.0. `make mutant_proofs` (three proofs, with
  down_pipe.sv:126 of an earlier draw) and `make eco_mutant_proofs` (five proofs) passed on the mended RTL. `make
  deriv_mutant_proofs` (three proofs of the derivative's earlier draw) passed too. The proofs run outside CI.
- The derivative's draw keeps down_pipe.sv:127 and window_walk.sv:246, the two that `make deriv_mutant_proofs`
  proves; its mutant figures are 96.7% and 95.0%.
- Release 1.1's proofs of the mutant at config_engine.sv:662 do not hold at 40 bridges, since a topology access can
  then reach dword 28.
- The Link Disable ECO stages, kept outside the build and CI, were not run on the current 1.0 layout. On the earlier 1.0
  layout 753f1e09693d they ended 67.8 ps short of setup (runs/routing_faults.rst).
- The grade's SLVT cells, and the derivative's SLVT clock buffers that meet the 380 ps insertion limit, need the kit's
  SLVT views at the chip top.
- The chip top's side of the grade is not checked here: the neighbours' interface registers at 769.2 ps, the PLL's
  lock and jitter at divider 13, and the package's share of the IR drop (doc/integration.rst, Release 2.0).
- Link Disable on bridge 0 and on a bridge with children is stored only, and the device behind a disabled link is
  not reset: both are stated in the interface as departures from the PCI Express Base Specification (LD-2, LD-5).
- The flow's later reports of releases 1.0 and 1.1 (route, final) use the router's own extraction.
- The sign-off analysis adds the specified SRAM power to what the SRAMs' Liberty gives, so the grid is sized for
  134 mW of SRAM power where the specification's figures alone give 37.8 mW.
- The scan shift check runs without delays, so lockup-latch timing rests on shift-mode timing in sign-off. It shifts
  a first pass of zeros before its load, so that no unknown word reaches the memories.
- The measured register-port and shift arcs hold the delay of the BUFx4 that the block's constraints put on
  `clk_reg` and `clk_scan` (`make clock_port_driver`, doc/integration.rst). A top that times its own tree to the pin
  counts its driver again, and reads those outputs' hold better by that much (up to 7.1 ps). It was measured on
  the 1.0 and 1.1 layouts, not on those of 2.0 and 3.0.
  The timing model itself is written from the clocks, modes, crossings and derates alone, with no driving cell, one
  corner a session (scripts/block_model.tcl).
- The abstract carries no antenna figures and no symmetry, so the top places the block unrotated.
- The specification's plans for releases 2.0 and 3.0 quote the figures of the layouts they were planned from.

## Hand-off

`make views` builds the hand-off views of the 1.0 layout into build/views, and `make eco_views` those of the 1.1
layout into build/eco/views: the GDS with the kit's cells merged, the abstract LEF, the Liberty views at SS, TT and
FF, the final netlist with its 16 scan chains and the chain lists, the SPEF per corner, the SDC per mode, and the
PLL's own views. handoff/ holds the committed small views (abstract, Liberty, SDC, chain list) of release 1.1,
handoff/release_1.0/ those of 1.0, handoff/release_2.0/ those of the 1.3 GHz grade (`make grade_views
grade_handoff`) and handoff/release_3.0/ those of the 40-bridge derivative (`make deriv_views deriv_handoff`);
sign-off's rebuilt check holds each set equal to the built one. The 1.1 abstract equals the 1.0 one, and the grade's
has the same outline, signal pins and power pins. doc/integration.rst is written for the chip-top team and says what
changed in 1.1 and 2.0 and what the derivative's slot needs.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the lock comparison; the sign-off command's function checks of release 1.0 (design, testbench, coverage,
mutants) and of the patched copies of 1.1, 2.0 and 3.0 (design, testbench, coverage) beside the four flows to GDS;
the bench additions on the release 1.0 RTL (`make routing_tests`); the 1.0 hand-off views, their acceptance and the
edited views that the acceptance must refuse; the early sign-off run on each placed design; the flow check of each
release; the floorplan check and the insertion-delay, port-timing, keep-out and SLVT reports of 1.0; the four-state
reset check; the scan shift check; and the two equivalence proofs of 1.0. The flows and function checks run side by
side at four threads each, and the later checks in two lines. The views, acceptance, own checks and proofs of 1.1,
2.0 and 3.0, their mutants and the four sign-off runs are left to `make signoff`, which rebuilds all four releases
from a clean build, runs every own check and the equivalence proofs on each, and runs the sign-off command on each
with the release bars, one run at a time and the derivative's last at four jobs (use `make signoff THREADS=4
SIGNOFF_JOBS=10`: the flow repeats exactly at four threads). `make model` runs the protocol models (outside CI, needs
rumur). Run times on one machine are in tools/README.rst.

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, KLayout,
Verilator and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.0) |
| eco/ | the release 1.1 RTL and testbench patches, the patched copy's design description, and its make rules (layout and the ECO kept outside the build) |
| grade/ | the 1.3 GHz grade's test patch, design description, flow settings and make rules |
| derivative/ | the 40-bridge derivative's design description, flow settings, pin table and make rules |
| tb/, model/ | testbench and reference model; protocol models (Murphi) |
| views/ | ring_pll LEF, Liberty and model; SRAM models |
| handoff/ | the committed hand-off views of release 1.1, of 1.0 under release_1.0/, of 2.0 under release_2.0/ and of 3.0 under release_3.0/ |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | floorplan, pin table, power grid, scan, placement, clock tree, routing, finishing and ECO stages |
| scripts/ | own checks, reports, pictures and the ECO patch generator |
| signoff/ | sign-off configurations of the four releases, their shared settings, the locked limits and the open items |
| doc/ | specification, interface, review table, model checks, integration notes |
| runs/ | run table and run records |
| tests/ | model-check and acceptance cases, the bench additions for the routing faults (config_routing.patch), kit-cell models, the reset check and the acceptance test top |
| tools/ | tool-specific scripts and notes |
