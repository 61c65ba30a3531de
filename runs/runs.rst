====
Runs
====

Each row is one run of the flow on the full design, at SS unless the column says otherwise. Setup and hold are the
flow's own figures (estimated parasitics up to placement, extracted after routing); the sign-off columns come from
the sign-off command on that layout. A record in this folder gives the cause and fix behind each run that decided
something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``BRIDGES``
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - router DRC
     - die (um)
     - record
   * - first placement
     - 3475506
     - 32
     - placement
     - -136.4
     - -3.93
     - 
     - 
     - 
     - 290.0 x 145.0
     - placement timing
   * - compare and resolve trees
     - f8928bd
     - 32
     - placement
     - -35.2
     - -1.25
     - 
     - 
     - 
     - 292.7 x 146.3
     - placement timing
   * - first routed layout
     - f8928bd
     - 32
     - GDS
     - +15.0
     - 0
     - +24.9 (FF -5.1)
     - 0
     - 0
     - 292.7 x 146.3
     - first routed layout
   * - bridge count set
     - 6ea8cc7
     - 28
     - GDS
     - +21.1 (sign-off +22.9)
     - 0
     - +35.3 (shift mode -80.2)
     - 0
     - 6
     - 282.4 x 141.2
     - first routed layout
   * - stall buffer and inject paths
     - 6559417
     - 28
     - placement
     - -20.5
     - -0.02
     - 
     - 
     - 
     - 
     - placement timing
   * - port buffers, full sign-off run
     - 74d2b54
     - 28
     - GDS
     - +18.7 (placement -45.9)
     - 0 (placement -0.37)
     - +39.1 (FF -8.6)
     - 0
     - 0
     - 282.96 x 141.48
     - first sign-off run
   * - chains end on the block clock
     - 6c42d92
     - 28
     - GDS
     - +19.9 (placement -40.2)
     - 0 (placement -0.28)
     - +39.9 (FF +3.0)
     - 0
     - 0
     - 282.96 x 141.48
     - first sign-off run
   * - grid, hold, clock ports and ECO stage; second sign-off run
     - bf072eb
     - 28
     - GDS
     - +17.7 (placement -24.4)
     - 0 (placement -0.25)
     - +24.1 (FF +8.9)
     - 0
     - 0
     - 282.42 x 141.21
     - closing sign-off
   * - two-column grid stacks, outline frozen; third sign-off run
     - 7c25535
     - 28
     - GDS
     - +20.1 (placement -31.8)
     - 0 (placement -0.24)
     - +36.4 (FF +12.7)
     - 0
     - 0
     - 282.42 x 141.21
     - closing sign-off
   * - forwarded-clock budgets, ECO on sign-off's parasitics; fourth sign-off run
     - 25d8f79
     - 28
     - GDS
     - +38.4 (placement -17.9)
     - 0 (placement -0.06)
     - +23.5 (FF +13.1)
     - 0
     - 0
     - 282.42 x 141.21
     - forwarded clocks
   * - release 1.0: make signoff from a clean clone, hand-off views, acceptance, release bars
     - 25d8f79
     - 28
     - GDS
     - +38.4 (placement -17.9)
     - 0 (placement -0.06)
     - +23.5 (FF +13.1)
     - 0
     - 0
     - 282.42 x 141.21
     - hand-off and release
   * - pins fixed from the 1.0 abstract by a pin table; release netlist
     - 25d8f79
     - 28
     - GDS
     - +38.4 (placement -17.9)
     - 0 (placement -0.06)
     - +23.5 (FF +13.1)
     - 0
     - 0
     - 282.42 x 141.21
     - pins fixed
   * - release 1.1 ECO, first form of the change: patch of 1,568 cells routed on the 1.0 database
     - ECO
     - 28
     - ECO route
     - -886.2
     - -55.78
     - -12.6
     - 3,019 (incremental)
     - 22,871
     - 282.42 x 141.21
     - Link Disable ECO
   * - release 1.1 ECO, final form: patch of 592 cells, two repair rounds on the sign-off extraction
     - ECO
     - 28
     - GDS
     - +10.1 (sign-off extraction; router -7.4)
     - 0
     - +12.3 (FF)
     - not counted
     - 0
     - 282.42 x 141.21
     - Link Disable ECO
   * - grade run A: release 1.1 RTL synthesized at 769.2 ps, 1.0 floorplan, no SLVT
     - grade
     - 28
     - ECO stage
     - +10.0 (router; placement -53.4)
     - 0 (placement -3.39)
     - +9.8 (FF, router)
     - 0
     - 0
     - 282.42 x 141.21
     - the 1.3 GHz grade
   * - grade run B: SLVT in every repair (5.3% of cells)
     - grade
     - 28
     - GDS
     - +3.0 (sign-off extraction; router -8.5)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 282.42 x 141.21
     - the 1.3 GHz grade
   * - grade run C1: down buffers' pair centred between a VDD and a VSS bump column
     - grade
     - 28
     - GDS
     - +19.5 (sign-off; placement -94.3)
     - 0 (placement -4.28)
     - +11.3 (FF, sign-off)
     - 0
     - 0
     - 282.42 x 141.21
     - the 1.3 GHz grade
   * - grade run F: C1 and the west port tap balanced again on the sign-off extraction
     - grade
     - 28
     - GDS
     - +20.2 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - 0
     - 0
     - 282.42 x 141.21
     - the 1.3 GHz grade
   * - grade run G, release 2.0: F and the SLVT swap under 40 ps (2.0% of cells)
     - grade
     - 28
     - GDS
     - +41.0 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 282.42 x 141.21
     - the 1.3 GHz grade
   * - derivative run A: first layout at 40 bridges
     - derivative
     - 40
     - GDS
     - -8.7 (flow, sign-off extraction; placement -46.9)
     - -0.01
     - +7.3 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - the 40-bridge derivative
   * - derivative run B: A, the ECO stage's hold repair keeps setup
     - derivative
     - 40
     - GDS
     - +16.6 (flow, sign-off extraction)
     - 0
     - +7.2 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - the 40-bridge derivative
   * - derivative run C, release 3.0: B and the block clock's buffers in SLVT
     - derivative
     - 40
     - GDS
     - +30.0 (flow, sign-off extraction)
     - 0
     - +9.7 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - the 40-bridge derivative
   * - release 1.0, first form of the routing mend
     - uncommitted
     - 28
     - global route
     - +8.2 (global route)
     - 0
     - +8.3 (FF, global route)
     - 1 gcell
     - 
     - 282.42 x 141.21
     - routing faults
   * - release 1.0 after the routing mend
     - 06be82e
     - 28
     - GDS
     - +19.2 (flow)
     - 0
     - +9.1 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - routing faults
   * - release 1.1 as the Link Disable ECO on that database
     - 1.1 copy of 06be82e
     - 28
     - GDS
     - -67.8 (sign-off extraction)
     - -1.54
     - +10.3 (FF)
     - 
     - 0
     - 282.42 x 141.21
     - routing faults
   * - release 1.1 by the release flow
     - 1.1 copy of 08665bb
     - 28
     - GDS
     - +15.9 (flow)
     - 0
     - +10.9 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - routing faults
   * - grade after the routing mend, release 2.0
     - grade copy of 06be82e
     - 28
     - GDS
     - +30.7 (flow, sign-off extraction)
     - 0
     - +10.2 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - routing faults
   * - derivative after the routing mend
     - derivative copy of 06be82e
     - 40
     - GDS
     - +26.8 (flow, sign-off extraction)
     - 0
     - +10.3 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - routing faults
   * - derivative with the rst_n port buffer
     - derivative copy of fb71827
     - 40
     - GDS
     - +23.2 (flow, sign-off extraction)
     - 0
     - +3.8 (SS, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - routing faults
   * - derivative with the second hold round, release 3.0
     - derivative copy of fb71827
     - 40
     - GDS
     - +23.2 (flow, sign-off extraction)
     - 0
     - +7.4 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - routing faults
   * - 1.0 after the register-access mend
     - 43aa62d
     - 28
     - GDS
     - +22.9 (flow)
     - 0
     - +14.8 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - register access stream
   * - 1.1 after the register-access mend
     - 1.1 copy of 43aa62d
     - 28
     - GDS
     - +17.6 (flow)
     - 0
     - +8.3 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - register access stream
   * - 1.1 with the constraints read after the wires
     - 1.1 copy of 43aa62d
     - 28
     - ECO route
     - +18.3 (flow)
     - 0
     - +10.4 (FF, flow)
     - 0
     - 303
     - 282.42 x 141.21
     - register access stream
   * - grade after the register-access mend, release 2.0
     - grade copy of 43aa62d
     - 28
     - GDS
     - +37.2 (flow, sign-off extraction)
     - 0
     - +8.1 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - register access stream
   * - derivative after the register-access mend
     - derivative copy of 43aa62d
     - 40
     - GDS
     - +6.2 (flow, sign-off extraction)
     - 0
     - -16.2 (SS, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - register access stream
   * - derivative with the constraints read after the wires, release 3.0
     - derivative copy of 43aa62d
     - 40
     - GDS
     - +23.1 (flow, sign-off extraction)
     - 0
     - +10.4 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - register access stream
   * - 1.0 after the MSI mend, release 1.0
     - 479bc01
     - 28
     - GDS
     - +11.1 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - MSI write hold
   * - 1.1 after the MSI mend
     - 1.1 copy of 479bc01
     - 28
     - GDS
     - +12.0 (flow)
     - 0
     - +9.0 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - MSI write hold
   * - 1.1 with eco/flow.tcl, 35 ps setup margin, release 1.1
     - 1.1 copy of 479bc01
     - 28
     - GDS
     - +21.9 (flow)
     - 0
     - +2.5 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - MSI write hold
   * - grade after the MSI mend
     - grade copy of 479bc01
     - 28
     - global route
     - +8.1 (global route)
     - 0
     - +10.4 (FF, global route)
     - 2 gcells
     - 
     - 282.42 x 141.21
     - MSI write hold
   * - grade with M7 unadjusted
     - grade copy of 479bc01
     - 28
     - GDS
     - -7.1 (flow, sign-off extraction)
     - -0.078
     - +7.3 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - MSI write hold
   * - grade with the hold repair keeping setup, release 2.0
     - grade copy of 479bc01
     - 28
     - GDS
     - +1.9 (flow, sign-off extraction)
     - 0
     - +2.1 (FF, flow)
     - 0
     - 0
     - 282.42 x 141.21
     - MSI write hold
   * - derivative after the MSI mend
     - derivative copy of 479bc01
     - 40
     - global route
     - +7.2 (global route)
     - 0
     - +12.4 (FF, global route)
     - 1 gcell
     - 
     - 314.28 x 157.14
     - MSI write hold
   * - derivative with M7 unadjusted, release 3.0
     - derivative copy of 479bc01
     - 40
     - GDS
     - +6.2 (flow, sign-off extraction)
     - 0
     - +8.2 (FF, flow)
     - 0
     - 0
     - 314.28 x 157.14
     - MSI write hold

The release run rebuilt the layout of the fourth sign-off run exactly (final DEF checksum 645bdeb53611), so its flow
figures are those of that row. The run with fixed pins rebuilt it again from the floorplan, equal but for the status
of 644 pins (final DEF checksum 9d3a1d98fd3d). The two ECO rows start from that layout, and their RTL column names
the patched copy of eco/rtl.patch; the record gives every form of the change between them. The release run of 1.1 from a
clean clone of commit 6cc3195 rebuilt the final form exactly (final DEF checksum 462f1ad93b10) and signed off both
releases (record, Release run). The mutant proofs record covers a check outside the flow, the proofs that the two survivors of the sign-off mutant
draw leave the ports unchanged.

The grade's rows are the 1.3 GHz layouts of the release 1.1 RTL (RTL column: the grade's copy), each at 769.2 ps;
their sign-off figures come from the sign-off command's timing group on that layout. Run G's layout is the one
that the flow of commit 8d39c93 built (final DEF checksum 81ad6e08658c).

The derivative's rows are layouts of the release 1.1 RTL at ``BRIDGES`` 40 (RTL column: the derivative's copy) at
833.3 ps in its own outline. Run C's layout is the one that derivative/flow.tcl built at commit 703a3cd (final DEF
checksum df415e856bac).

The eight rows before the last fourteen are the runs after the mend of the two routing faults (runs/routing_faults.rst),
whose layouts had the final DEF checksums 753f1e09693d (1.0), d88306f11c53 (1.1), 5ede8ae38502 (2.0) and
c4c7921dd886 (3.0).

The six rows before the last eight are the runs after the mend of the register-access wait
(runs/register_access_stream.rst). Their release layouts had the final DEF checksums c3e5c253df57 (1.0),
14ea50d8b41a (1.1), 080625302fdb (2.0) and 5de9b43dd320 (3.0). The 1.1 run with the constraints read after the
wires was stopped after its ECO route.

The last eight rows are the runs after the MSI mend (runs/msi_write_hold.rst). The global-route figures of the
grade's and the derivative's first runs were read from a repeat of the route stage with M7 at 0.05, which rounds to
the same capacity and gave the same overflow. Between the last two 1.1 rows, eco/flow.tcl was run with setup margins of
5 and 25 ps (the run record gives their results); neither layout is built by the tree. The layouts of the four releases that the tree builds are theirs: final DEF checksums
a06c1aec6c43 (1.0), 01d2c82bed40 (1.1), 12403b70949b (2.0) and 1b02120fa9a8 (3.0). Their sign-off figures are in
runs/signoff.csv.
