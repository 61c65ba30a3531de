# Stirling-VSE

Stirling-VSE is the PCIe virtual switch emulator of a USB4 dock controller. It shows the host one virtual PCIe
switch hierarchy of 28 bridges over 16 tunnel paths, carries one 128-bit flit a cycle in each direction between the
host-side adapter (west) and the router's downstream side (east), answers configuration requests from SRAM, remaps
requester and completer IDs, and handles hot-plug and Link Disable with Unsupported Request and MSI. It is one flat
ASAP7 block from a ring PLL (a black box with views written here), with 26 SRAMs and about 80,500 cells, at 1.2 GHz
in releases 1.0 and 1.1 and at 1.3 GHz in release 2.0, a speed grade that drops into the 1.0 slot of the chip top.
Release 3.0 is a derivative with 40 bridges, 28 SRAMs and about 102,800 cells at 1.2 GHz in an outline of its own.

![floorplan of the release 3.0 layout](doc/images/layout_3_0.png)

The release 3.0 layout (314.28 x 157.14 um) without its wiring, drawn by `make layout_picture`
(scripts/layout_picture.py) from the derivative's final DEF of commit 703a3cd (checksum df415e856bac): standard
cells over their rows, the 1,276 SLVT clock buffers in red, the SRAMs and register files with their pin edges dark,
the ring PLL with its keep-out hatched, and the signal pins as ticks coloured by port group.
doc/images/layout.png, doc/images/layout_1_1.png and doc/images/layout_2_0.png are the same pictures of releases
1.0, 1.1 and 2.0.

**Release 3.0 is signed off.** Release 3.0 is the release 1.1 function with `BRIDGES` 40
(signoff/stirling_vse_40.toml, locked limits signoff/stirling_vse_40.limits.toml), laid out in its own 2:1 outline
at 62.03% starting utilization (runs/derivative_40.rst). A clean clone in an empty environment passed `make ci` on
commit ddc6ce7 (37 min 2 s), which rebuilt the derivative's final DEF df415e856bac. In that clone, brought to commit
6268e80 (documents only), `make deriv_views deriv_acceptance deriv_acceptance_cases`, `deriv_own_checks` and
`deriv_equivalence` passed (the test top accepted the views at the derivative's abstract and refused all 8 edited
views), and `make deriv_signoff` with the release bars ended in `SIGNOFF PASS stirling_vse_40: 29 passed` (not
applicable: lock, frozen, antenna, levels, faults) in 92 min 7 s at four jobs, the machine's memory peaking at 30.8
GB. In the project's checkout the run with `--record` on the files of commit 703a3cd had ended in `SIGNOFF PASS
stirling_vse_40: 29 passed` and written its figures to runs/signoff.csv. The one `make signoff` from a clean clone
that rebuilds and signs off all four releases in turn was not run: with the derivative's sign-off at about 90 minutes
that run takes about four hours.

**Release 2.0 is signed off.** Release 2.0 is the 1.3 GHz grade of the release 1.1 function
(signoff/stirling_vse_1300.toml, locked limits signoff/stirling_vse_1300.limits.toml), a layout of its own in the 1.0
outline with the 1.0 pins, pin order and power pins (runs/grade_1300.rst). In a clean clone of commit 917a6f1 with an
empty build folder, `make gds` rebuilt release 1.0 (final DEF 9d3a1d98fd3d), `make grade_release_build` built the
grade (final DEF 81ad6e08658c) with its views, acceptance, own checks and proofs, all passing, and `make eco_gds`
rebuilt the release 1.1 ECO layout (final DEF 462f1ad93b10, the signed-off one). With the clone brought to commit
5b96206, which adds only the grade's row to runs/signoff.csv and a tools note, `make grade_signoff` with the release
bars ended in `SIGNOFF PASS stirling_vse_1300: 30 passed` (not applicable: lock, antenna, levels, faults) in 27 min
45 s, and the grade's IR report held every net under 1.8%. In the project's checkout, on the same layout, a run with
the release bars and the lock compared passed 30 checks and failed only the record check, since runs/signoff.csv had
no row for the grade yet, and the run that then wrote the row with `--record` ended in `SIGNOFF PASS
stirling_vse_1300: 30 passed`. In the same clone, at commit 5b96206, release 1.0's views, acceptance and
`make full_signoff` ended in `SIGNOFF PASS stirling_vse: 29 passed`, and the ECO's views, acceptance and `make
eco_signoff` in `SIGNOFF PASS stirling_vse_eco: 30 passed`, both with the release bars (not applicable: lock,
antenna, levels, faults, and frozen for 1.0), the sign-off runs taking turns under the lock.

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
(runs/eco_link_disable.rst). Release 2.0 figures come from the
sign-off runs in the project's checkout on the grade's final layout (DEF checksum 81ad6e08658c, commit 8d39c93),
the port slacks from scripts/port_timing.tcl on sign-off's extraction, and the insertion and SLVT share from the own
checks on the same layout. Release 3.0 figures come from the derivative's sign-off run with `--record` in the
project's checkout on its final layout (DEF checksum df415e856bac, commit 703a3cd), the port slacks from
scripts/port_timing.tcl on sign-off's extraction, and the insertion and SLVT share from its own checks. The rows
marked as estimates rest on the SRAM and register-file views, which are typical only (Stirling-VSE specification,
Memories).

| target | limit | release 1.0 | release 1.1 (ECO) | release 2.0 (1.3 GHz grade) | release 3.0 (40 bridges) |
|---|---|---|---|---|---|
| bridges | 12 to 40, nearest 80,000 cells; 40 for release 3.0 | 28 (80,536 cells at synthesis) | 28 (592 cells added by the patch) | 28 (81,403 cells at synthesis) | 40 (102,808 cells at synthesis; outline 314.28 x 157.14 um) |
| throughput, each direction | 1.0 flit a cycle | 1.000 and 1.000 | 1.000 and 1.000 | 1.000 and 1.000 | 1.000 and 1.000 |
| edge-to-edge latency | at most 9 cycles | 7 and 7 | 7 and 7 | 7 and 7 | 7 and 7 |
| window hold | at most BRIDGES + 8 (36, and 48 at 40 bridges) | 34 | 34 | 34 | 46 (bound 48) |
| setup, 5% OCV, 25 ps uncertainty (estimate) | slack >= 0 | +52.5 ps at SS (TT +184.1, FF +227.3); shift +2543.1 at SS; TNS 0 | +10.5 ps at SS (TT +179.6, FF +222.9, the FF one at output ports); shift +2543.1 / +2695.9 / +2779.5 (outputs); TNS 0 | +41.0 ps at SS (TT +137.0, FF +173.5) at 769.2 ps; TNS 0 | +38.2 ps at SS (TT +169.6, FF +227.6); shift +2665.3 at SS; TNS 0 |
| hold, 8 ps uncertainty (estimate) | slack >= 0 | +37.7 / +24.1 / +12.3 ps at SS / TT / FF | +37.3 / +24.4 / +12.3 ps at SS / TT / FF, in func and shift alike | +26.8 / +15.5 / +8.1 ps at SS / TT / FF | +36.6 / +22.7 / +9.8 ps at SS / TT / FF |
| stream and path-loss ports (estimate) | 333, 417 and 375 ps from clk_west or clk_east at the pin | least slack +78.8 ps setup (SS), +40.0 ps hold (FF) | +69.9 ps setup (SS, east inputs), +41.0 ps hold (FF, east outputs) | +61.6 ps setup (SS, east inputs), +45.0 ps hold (FF, east outputs) | +65.9 ps setup (SS, east outputs), +44.1 ps hold (FF, east outputs); register inputs +40.3 ps hold (FF) |
| hand-off views | accepted by a test top at the outline | abstract, GDS, ports and SDC equal; port slacks within tolerance | the same; abstract equal to 1.0's | accepted at the 1.0 abstract; abstract equal to 1.0's in outline, signal and power pins | accepted at its own abstract |
| outline, pins, pin order | unchanged after hand-off | frozen at RTL freeze | 0 changes against the 1.0 layout (sign-off frozen) | 0 changes against the 1.0 layout (sign-off frozen) | own outline fixed at the first synthesis; pins in the 1.0 order, edges and layers |
| ECO size | goals of the ECO configuration | | 812 cells added, 98 removed, 40 moved, 6,604 nets rerouted (at most 1,200, 150, 200 and 8,000) |  |  |
| clock insertion from the PLL output | at most 380 ps | 335.0 ps with the late derate | 334.7 ps with the late derate | 351.4 ps with the late derate | 348.0 ps with the late derate |
| starting utilization | 62% | 62.05% | (layout of 1.0) | 62.20% | 62.03% |
| SLVT share | at most 32% | 0.0% of cells | 0.0% of cells | 2.0% of cells (2,054, on paths within 40 ps of a miss) | 1.0% of cells (1,276 clock buffers and inverters) |
| signal layers | M1 to M7 | M2 to M7 routed | M2 to M7 routed | M2 to M7 routed | M2 to M7 routed |
| keep-out and PLL area | no cell within 5 um, no M1 to M6 shape over the PLL | clear | clear | clear | clear |
| router violations | 0 | 0 | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | 0 | 0 | 0 | 0 |
| static IR drop (estimate) | 2% on each net | VDD 1.42%, VSS 1.82%, VDD_PLL 0.19%, VSS_PLL 0.23% | VDD 1.42%, VSS 1.82%, VDD_PLL 0.19%, VSS_PLL 0.23% | VDD 1.51%, VSS 1.38%, VDD_PLL 0.19%, VSS_PLL 0.23% (own bar 1.8%) | VDD 1.16%, VSS 1.46%, VDD_PLL 0.19%, VSS_PLL 0.23% (own bar 1.8%) |
| power (estimate) | | 166.4 mW (SRAMs and PLL 137.2 mW) | 166.5 mW (SRAMs and PLL 137.2 mW) | 176.9 mW (SRAMs and PLL 144.5 mW, leakage 3.4 mW) at 1.3 GHz | 202.7 mW (macros 166.3 mW, clock 20.3 mW, leakage 4.2 mW) |
| coverage | | 98.2% lines, 96.9% branches | 98.2% lines, 97.1% branches (patched testbench) | 98.2% lines, 97.1% branches (the grade's bench) | 98.2% lines, 97.1% branches |
| mutants | sign-off's bars | 30/30 and 19/20 | 96.7% and 90.0% (29/30 and 18/20) | 96.7% and 90.0% (the grade's bench) | 93.3% and 90.0% (two new survivors, runs/mutant_proofs.rst) |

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

## Release 2.0: the 1.3 GHz grade

The grade is the release 1.1 RTL at `BRIDGES` 28, unchanged, laid out again for a 769.2 ps `clk` (plan in
doc/specification.rst, Release 2.0; review rows G-1 to G-9 in doc/design_review.rst). `make grade_src` copies the
RTL and bench and applies the patches of eco/ and then grade/tb.patch, which makes the PLL divider and the monitor
limit run settings; grade/design.json runs all twelve runs at divider 13 and limit 26. The constraints take the
period from `VSE_CLK_PERIOD_PS`, which the grade's sign-off modes set, and grade/grade.mk runs the release flow on
the copy in build/grade with that period and the settings of grade/flow.tcl: the down buffers' register-file pair
centred between a VDD and a VSS bump column for the IR drop, and in the ECO stage, on sign-off's extraction, the
port taps balanced again and the cells of paths within 40 ps of a miss swapped to SLVT. `make grade_gds`,
`grade_views`, `grade_acceptance`, `grade_own_checks`, `grade_equivalence` and `grade_signoff` build and check it;
the grade's own IR check holds each net to 1.8%. Release 1.0 still rebuilds to final DEF 9d3a1d98fd3d.

## Release 3.0: the 40-bridge derivative

The derivative is the release 1.1 RTL with `BRIDGES` 40 as its only change, laid out at 1.2 GHz in an outline of
its own (plan in doc/specification.rst, Release 3.0; review rows D-1 to D-5 in doc/design_review.rst). `make
deriv_src` copies the RTL and bench, applies the patches of eco/ and sets the nine `BRIDGES` defaults to 40;
derivative/design.json runs the locked bench on the copy, whose figures read 40 bridges. Its first synthesis gave
102,808 cells (runs/bridge_count.rst), under the 110,000 that one sign-off level fits, and the outline was fixed from
it at 566 rows (62.03%), held as a goal on `die_area_um2`. derivative/derivative.mk runs the release flow on the copy
in build/derivative with the settings of derivative/flow.tcl (row count, both register-file pairs centred on a bump
column boundary, the ECO stage's hold repair keeping setup, and the block clock's buffers in SLVT) and the pin table
derivative/pins.csv, which scripts/derive_pin_table.py writes from flow/pins.csv by the 1.0 rules on the new edges.
No path class needed an RTL change. `make deriv_gds`, `deriv_views`, `deriv_acceptance`, `deriv_own_checks`,
`deriv_equivalence` and `deriv_signoff` build and check it, and `make deriv_mutant_proofs` (outside CI) proves the
survivors that can be proved. Releases 1.0, 1.1 and 2.0 still rebuild to final DEFs 9d3a1d98fd3d, 462f1ad93b10
and 81ad6e08658c.

## Closed and open

Closed: the specification and interface documents (doc/), the review tables with every finding and its test, the
two protocol models (make model, doc/model_check.rst), the RTL, the reference model and the self-checking testbench
(twelve runs, the patched one with the link_disable run), coverage, the mutant draws, constraints by mode,
synthesis, the floorplan and power grid with the pins fixed from a committed pin table (flow/pins.csv, written once
from the 1.0 abstract), scan with 16 chains and the scan shift check, the clock tree with its trunk and port taps,
routing, the ECO stages, the GDS, the equivalence proofs, the hand-off views of the three releases and their
acceptance, and every check of the sign-off command with its release bars. For the 1.3 GHz grade: its plan and
review (G-1 to G-9), its test patch and bench at divider 13, the period from one setting, its layout with its own
IR, clock and SLVT work, and its own checks. For the 40-bridge derivative: its copy and first synthesis, its plan and
review (D-1 to D-5), its outline, pin table and floorplan, its layout with the hold repair that keeps setup and the
SLVT clock tree, its views and their acceptance, its own checks and its sign-off with the release bars.

Open or thin:
- Release 3.0's verdict with the release bars comes from the derivative's make targets in a clean clone, not from
  one `make signoff`. The one `make signoff` from a clean clone with an empty build folder that rebuilds releases
  1.0, 1.1, 2.0 and 3.0 and signs each off with the release bars was not run: the derivative's sign-off alone took
  88 to 92 minutes at four jobs, and that run takes about four hours. `make ci` from a clean clone of commit ddc6ce7 in an empty environment passed in 37 min
  2 s and rebuilt the derivative's final DEF (df415e856bac), release 1.0's and the grade's exactly.
- Two mutants of the derivative's draw survive: window_array.sv:361 (a bit of bridge 12's parent inverted against
  bridge 27) and id_remap.sv:210 (the reverse entry of global bus 221 never cleared). Both differ at their modules'
  ports, and the locked testbench has no run that shows them (runs/mutant_proofs.rst). The mutant scores (93.3% and
  90.0%) pass sign-off's bars.
- The derivative's hold at FF is +9.8 ps. Its tree runs in SLVT buffers to meet the 380 ps insertion limit (348.0
  ps), which the chip top must support with the kit's SLVT views.
- Release 1.1's proofs of the mutant at config_engine.sv:646 do not hold at 40 bridges, since a topology access can
  then reach dword 28. That mutant was not drawn for the derivative.
- The verdicts of releases 1.0, 1.1 and 2.0 come from one clean clone, but from its make targets run in turn (`make gds`,
  `grade_release_build`, `eco_gds`, the views and acceptance of 1.0 and 1.1, and the three sign-off targets), not
  from one `make signoff`; the clone was brought from commit 917a6f1 to 5b96206 (the grade's record row) before its
  sign-off runs, and the own checks and proofs of 1.0 and 1.1 ran in the CI clone, not in this one. A first whole
  `make signoff` from a clean clone, run beside a sign-off run in the checkout, ran the machine out of memory; the
  sign-off runs now take turns under a lock.
- The grade's hold at FF has +8.1 ps, the least of the three releases, and its port registers stand 36.2 ps from the
  mean arrival at SS where 38.5 ps (5% of the period) is allowed. The ECO stage's port-tap balance only takes delay
  buffers out; the north tap's registers stay about 31 ps early.
- The grade's flow judges its final setup and hold on sign-off's extraction with the flow's constraints, whose
  stream budgets are 15 ps tighter and carry shift mode's early side, so its own figures (+27.1 and +6.2 ps) read
  below sign-off's.
- The south-east VDD drop of the grade (1.51%) stands where release 1.0 had its 1.42%, beside the up buffers'
  register files; moving the east row to centre them between bump columns overflowed global routing.
- For the grade's register-port outputs the timing views are pessimistic by up to 19.0 ps (the clock-path credit
  on the grade's layout), and its acceptance allows 22 ps there against 16 ps for 1.0 (grade/grade.mk).
- The chip top's side of the grade is not checked here: the neighbours' interface registers at 769.2 ps, the PLL's
  lock and jitter at divider 13, and the package's share of the IR drop (doc/integration.rst, Release 2.0).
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
PLL's own views. handoff/ holds the committed small views (abstract, Liberty, SDC, chain list) of release 1.1,
handoff/release_1.0/ those of 1.0, handoff/release_2.0/ those of the 1.3 GHz grade (`make grade_views
grade_handoff`) and handoff/release_3.0/ those of the 40-bridge derivative (`make deriv_views deriv_handoff`); sign-off's rebuilt check holds each set equal to the built one. The 1.1 abstract equals the 1.0
one, and the grade's has the same outline, signal pins and power pins. doc/integration.rst is written for the
chip-top team and says what changed in 1.1 and 2.0 and what the derivative's slot needs.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the lock comparison; the sign-off command's function checks of release 1.0 (design, testbench, coverage,
mutants) and of the patched release 1.1 copy (design, testbench, coverage) beside the flow to GDS; the 1.0 hand-off
views, their acceptance and the edited views that the acceptance must refuse; the early sign-off run on the placed
design; the flow and floorplan checks; the insertion-delay, port-timing, keep-out and SLVT reports; the four-state
reset check; the scan shift check; the two equivalence proofs of 1.0; and the ECO's synthesis and functional patch,
with its proof and the edited patch that both of its checks must refuse; and for the 1.3 GHz grade its function
checks (design, testbench, coverage), its flow to GDS, the flow check on sign-off's extraction and its early
sign-off run; and for the 40-bridge derivative its function checks (design, testbench, coverage), its flow to GDS
through detailed routing, the flow check on sign-off's extraction and its early sign-off run. The flows and function
checks run side by side at four threads each, and the later checks in two lines. The ECO layout, its views and
checks, the views, acceptance, own checks and proofs of the grade and the derivative, the mutants of 1.1, 2.0 and
3.0 and the four sign-off runs are left to `make signoff`, which rebuilds all four releases from a clean build,
runs every own check and the equivalence proofs on each, and runs the sign-off command on each with the release
bars, one run at a time and the derivative's last at four jobs (use `make signoff THREADS=4 SIGNOFF_JOBS=10`: the
flow repeats exactly at four threads). `make model` runs the protocol
models (outside CI, needs rumur). Run times on one machine are in tools/README.rst.

Needed on the machine: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD, KLayout,
Verilator and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.0) |
| eco/ | the release 1.1 RTL and testbench patches, the patched copy's design description, and the ECO's make rules |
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
| tests/ | model-check and acceptance cases, kit-cell models, the reset check and the acceptance test top |
| tools/ | tool-specific scripts and notes |
