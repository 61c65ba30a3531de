=============
Design review
=============

Before design work the plan was checked against the requirements by working concrete cases through it, and each
fault below was shown with a failing case. A second review of the interfaces added R2-1 to R2-6. The design takes in
every fix. The runs named are those of the testbench (see Verification in the specification), and the layout items
are reports of the first full layout pass.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - reads to a lost path at one a cycle, with the upstream buffer backed up by a window hold, fill the upstream
       inject queue faster than it drains, because each entry took its stamp only at the queue head
     - high
     - eight entries a queue, stamped when written and issued back to back once passed. The downstream head waits
       for room in the upstream queue, never the reverse, and a failing upstream request that finds the downstream
       queue full is dropped and counted.
     - hotplug run, with exactly one completion per read and an assertion that no queue overflows, and the TLP
       ordering model's deadlock check
   * - DR-2
     - the first enumeration read is a Type 0 read on bus 1 with every bus register at 0, no bridge claims it, and
       the host sees no switch
     - high
     - every Type 0 request from the west is for bridge 0, and a Type 0 write sets its bus number. Type 1 requests
       go through the array.
     - config run
   * - DR-3
     - the host sets a leaf's secondary bus and reads the device behind it at once, before firmware has written any
       remap entry, and the device's completion fails the source check
     - high
     - a leaf's secondary-bus write sets its path's secondary bus in hardware within the same hold, and the table
       holds only exceptions
     - enumeration run
   * - DR-4
     - after a chained device is unplugged, a new device needs a parent index above its own, which the index-order
       walk refused
     - medium
     - firmware writes a visiting order, and the walk keeps a visited mask and flags a bridge whose parent came
       later
     - window run, with a child below its parent's index, a bad order and the hold figure
   * - DR-5
     - an MSI with an address above 4 GB needs two flits, but the head left one slot per injected TLP
     - medium
     - each inject entry carries its flit count, and the head leaves that many slots
     - hotplug run
   * - DR-6
     - a register-port reset during a long core write lets the next read take the old acknowledge, and a core reset
       leaves the port waiting for an acknowledge that never comes
     - high
     - four-phase level handshake, a core that acts only on a request seen low since its reset, ``reg_error`` at
       once while the core is down, and a 64-cycle watchdog
     - resets run
   * - DR-7
     - lock drops during a long write, the core resets, buffered flits and their credits are lost, and the sender
       ends up with more credits than the buffer holds
     - high
     - the core leaves reset only after the first lock and a later loss only sets a sticky bit. The ready outputs
       show the core's reset, so senders clear their credits.
     - lock run
   * - DR-8
     - in test mode the PLL cannot lock within a pattern, so the lock-qualified reset holds the core at capture, and
       outputs forced low by asynchronous-reset flops contradict full scan
     - medium
     - ``test_mode`` disables the PLL and takes each reset from its pin after its synchronizer, and the forced-low
       outputs are scan flops followed by a reset gate
     - scan shift simulation with one capture cycle and the PLL model unlocked, and the floorplan and scan check
   * - DR-9
     - at a 1 ps precision the PLL model's periods step by 0.24%, more than the 0.2% threshold, so 0.1% and 0.3%
       offsets cannot be told apart
     - medium
     - 1 ns / 1 fs timescale and a PLL model that schedules each edge from accumulated real time
     - monitor run at +0.1%, -0.1%, +0.3% and -0.3%
   * - DR-10
     - fed from the south edge, each PLL supply net crosses 40 um of M9 to pins on the north side, about 5% drop
     - medium
     - a grid of its own over the macro's north half, feed points on at least two M9 straps a net near the pins,
       and via arrays of at least 16 cuts
     - first layout pass, sign-off IR on ``VDD_PLL`` and ``VSS_PLL`` with the bump feed points and the PLL-rail
       report
   * - DR-11
     - M6 and M8 both run east to west, so without M7 straps the mesh reaches the cell grid only where straps happen
       to overlap
     - medium
     - M8 straps drop to M5 straps at their crossings through stacks with small M6 and M7 pads
     - first layout pass, grid check and sign-off IR
   * - DR-12
     - PLL pins on M5 leave M5 shapes inside the macro, which the keep-out target forbids
     - medium
     - all PLL pins on M7 along its north side, and ``clk_ref`` climbs to M7 north of the macro
     - first layout pass, keep-out report
   * - DR-13
     - ASAP7 has no clock mux cell, and an AO22 takes 40 to 55 ps against 25 planned. The port budgets left out
       setup, OCV and the port registers' clock spread.
     - low
     - 50 ps for the mux (350 ps of 380 in all), and about 400 ps (west) and 320 ps (east) from pin to first flop
     - first layout pass, insertion-delay report at SS and the port budgets in sign-off timing
   * - R2-1
     - only header bus numbers were translated, so a device behind a physical bridge below a leaf was unreachable
     - high
     - only the leaf's own secondary bus is translated, and buses below pass unchanged
     - enumeration run
   * - R2-2
     - the stream ports were timed on a clock that never leaves the block
     - high
     - forwarded clock outputs ``clk_west`` and ``clk_east`` beside the stream pins, on which the neighbours'
       interface registers run
     - sign-off timing on the layout, and the integration notes
   * - R2-3
     - the inject queue's space test admitted a request when the queue was full
     - high
     - reservations, issue only while free entries exceed reservations, and an MSI keeps the last entry for the head
     - hotplug run and the assertion that no queue overflows
   * - R2-4
     - remap exceptions were not reversed downstream, so completions to a remapped bus reached the wrong bus
     - high
     - reverse table in flops, updated under the routing hold
     - remap run
   * - R2-5
     - a stale lock released the core reset before a restarted PLL had locked
     - medium
     - lock synchronizer and release state cleared asynchronously while ``rst_n`` or the enable is low
     - lock run
   * - R2-6
     - after a register-port reset an old core access could acknowledge a new write
     - high
     - busy level from the core, and the port starts no access until busy and acknowledge read low
     - resets run

Release 1.1: Link Disable
=========================

The Link Disable change (Release 1.1: Link Disable in the specification) was reviewed from its interface change and
its plan alone, before the ECO was made. The review took its cases from the PCI Express Base Specification's rules for
a disabled link and from the block's pipeline and hold timing. The fixes went into the interface, the plan and the
RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - LD-1
     - the host disables bridge 3's link and frees the buffer that its device was writing by DMA, but the device's
       next memory write still passes the upstream source check and lands in freed memory
     - high
     - the upstream source check fails a TLP whose source is a leaf with Link Disable set
     - link_disable run (DMA write and read from the disabled device)
   * - LD-2
     - Link Disable on a downstream port with a chained switch below it takes nothing down, while the PCI Express
       Base Specification takes the whole hierarchy below a disabled link down
     - medium
     - none in the block. The interface states that Link Disable of a bridge with children is stored only, as a
       departure from the PCI Express Base Specification, and that software disables the leaves below.
     - interface, Hot-plug
   * - LD-3
     - a topology write that activates bridge 4 as a leaf on a lost path sets DLL state changed or not depending on
       the state of path 0, which the bridge never used
     - medium
     - changes are judged through the bridge's current path: a path change counts where Link Disable is clear,
       and a Link Disable change where the path is up, so a topology write sets no changed bit
     - link_disable run (activation on a lost path)
   * - LD-4
     - a bridge reused for another device keeps the Link Disable of its last use, and every request to the new device
       gets a UR
     - medium
     - firmware writes dword 0x70 whenever it activates a bridge again, which clears Link Disable (interface,
       Hot-plug)
     - link_disable run (register-port write of dword 0x70)
   * - LD-5
     - the device behind a disabled link is never reset and firmware gets no event of the disable
     - medium
     - none in the block. The interface states that the device is not reset and that firmware reads Link Disable
       through the register port, and with LD-1 no TLP of the device reaches the host meanwhile.
     - interface, Hot-plug
   * - LD-6
     - the plan left out scan for the new flops, the clock tree leaves that they load, the nets of moved cells, and
       the own checks on the ECO layout, so full scan could be lost silently
     - medium
     - new flops are scan flops stitched into the nearest chain, clock pins join the nearest leaf net, moved cells'
       nets are routed again, and every own check runs on the ECO layout
     - scan shift, insertion delay and the other own checks on the ECO layout
   * - LD-7
     - moving a leaf to a lost path changes presence detect state without setting presence detect changed
     - low
     - none, as in release 1.0: a topology write sets neither changed bit, which the interface now states
     - interface, Hot-plug
   * - LD-8
     - a register-port write of dword 0x70 with an old value clears the host's Link Disable
     - low
     - the interface has firmware write dword 0x70 only while the bridge is inactive
     - interface, Hot-plug
   * - LD-9
     - the plan called the 28-to-1 select of stage 6 no longer than the 16-to-1 path select, but it has one more
       level
     - low
     - the select missed setup on the first ECO layout, so the bit now travels with the resolved bridge's other
       attributes into stage 5 and stage 6 reads a register
     - sign-off timing of the ECO layout
   * - LD-10
     - the ECO netlist was to be proved equal only to the patched synthesis, so a fault of that synthesis would pass
     - low
     - a second proof takes the patched synthesis to the patched RTL
     - ECO equivalence proofs

Release 2.0: the 1.3 GHz grade
==============================

The plan of the 1.3 GHz grade (Release 2.0: the 1.3 GHz grade in the specification) was reviewed from the
requirements and the plan alone, against its budgets, before the layout was made. The fixes went into the
specification, the grade's test patch, the integration notes and the layout's own checks.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - the released bench brings the PLL up at divider 12, so the workload runs ``clk`` at 833.3 ps, sign-off's
       power check refuses it against the SDC's 769.2 ps, and the IR drop would rest on 1.2 GHz activity
     - high
     - a test patch of the grade's own makes the divider and the monitor limit run settings, and every run of the
       grade's bench uses divider 13 and limit 26
     - the grade's sign-off power and IR checks, and the workload run, which prints and checks a 769.231 ps period
       at divider 13
   * - G-2
     - no run writes divider 13, so the monitor is tested only around 12,288 counts, and the limit's reset value of
       24 is 0.2% of 12,288 and not of 13,312
     - medium
     - the grade's runs write divider 13 and a limit of 26, and the integration notes give firmware the same values
     - monitor run at divider 13 (13,312 counts expected), no flag at 0.1% and a flag at 0.3%, both signs
   * - G-3
     - sign-off also derates the clock paths below their common point, up to 18 ps within one tap and 20 to 25 ps
       across taps, which the stage and SRAM tables left out. Macro captures and clock-gate enables had no figure.
     - medium
     - both tables carry that term (about 570 ps a stage, about 425 ps after an SRAM read), with figures for paths
       captured by a macro and for clock-gate enables
     - the grade's sign-off slack check, and the worst paths of each class in the grade's run record (runs/grade_1300.rst, Paths by class)
   * - G-4
     - each ``rst_n`` of the reset runs brings the PLL up again at 12 with a limit of 24 and no check fails, since
       the expected count follows the divider and 0.1% and 0.3% fall on the same side of 24 as of 26
     - medium
     - the patch applies divider and limit at every bring-up, and after every core-reset release reads both back
       and measures the period. At 0.3% a limit of 43 does not flag and 36 does, so the written limit is used.
     - resets, lock and monitor runs, seen to fail on a bench that brings the PLL up at 12 after a block reset and
       on one that does not write the limit again
   * - G-5
     - the specification said that nothing outside the block changes, but the forwarded clocks go from 833.3 to
       769.2 ps and the supply current rises by about 6%
     - medium
     - the integration notes list the changes outside the block: forwarded clocks, Liberty and SDC, supply current,
       divider and limit for firmware, and PLL lock and jitter at divider 13 from the PLL's own views
     - acceptance check on the grade's Liberty, SDC, netlist and GDS at the 1.0 abstract. The neighbours' and the
       chip top's timing and IR are not checked here.
   * - G-6
     - the grade may hold SLVT cells, which a chip top set up for release 1.0 does not read, and its chains follow
       its own placement, so the 1.0 chain list and patterns no longer fit
     - low
     - the hand-off carries the grade's chain list and states that test patterns must be generated again. The
       integration notes name the SLVT views if the final layout has SLVT cells.
     - the acceptance check's port comparison of netlist and Liberty, and the SLVT share report on the final
       layout
   * - G-7
     - firmware writes 13 while the PLL runs, so the divider stays 12, and a limit of 26 then flags only from 0.22%
     - low
     - firmware disables the PLL, writes 13, enables it, reads the divider back and writes the limit from the divider
       that it read (24 at 12, 26 at 13)
     - lock run, with a case that writes the other divider with the PLL enabled and checks that the divider is kept
       and that the limit from the read-back divider is 0.2% of the count in force
   * - G-8
     - the grid is the part of the flow that the grade changes, and no named check compares the power pins, so a
       moved M9 strap would show only at the chip's bumps
     - low
     - the hand-off pin check (``scripts/check_abstract.py``) compares every pin of the final layout, power pins
       included, with the 1.0 abstract, and ``[frozen]`` holds outline, pins and pin order to the 1.0 database
     - that check in ``make signoff``, seen to fail once on a moved strap (runs/grade_1300.rst, Final layout and sign-off)
   * - G-9
     - the grid plan widened every M5 strap die-wide, taking 4 of the 112 M5 tracks in every 5.4 um across the
       middle band, while the drop arises at the register files of the south corners
     - low
     - the down buffers' register-file pair is centred under the boundary of a ``VDD`` and a ``VSS`` bump column,
       and M5 and M6 stay as in 1.0 unless the IR figures ask for more
     - the grade's sign-off IR check (each net at most 1.8%) and the router's overflow

Release 3.0: the 40-bridge derivative
=====================================

The plan of the derivative (Release 3.0: the 40-bridge derivative in the specification) was reviewed from the
requirements and the plan alone, across ordinary operation, limits and budgets, before the derivative was built. The
outline and macro sums, the north and south rows, the hold bound and the stall-buffer depth, the address map, the pin
counts per edge, the insertion delay and the latency held. The fixes went into the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - the plan set 49.3 against 40.3 mW, counting the PLL's 2.5 mW, which has its own pair. On VDD and VSS the macro
       power rises from 37.8 to 46.8 mW (24%) on a die planned 15% larger, about 8% more current density, so release
       1.0's VSS drop of 1.82% beside the down buffers would read about 1.96% on the same grid and placement, above
       the 1.8% planned
     - medium
     - the sum is corrected. Both register-file pairs are centred on a boundary between a VDD and a VSS bump column,
       as release 2.0 did for the down buffers (1.82% at 1.2 GHz to 1.38% at 1.3 GHz), and the grid below M9 is
       strengthened if the first routed IR figures leave a net less than 10% of the limit.
     - sign-off IR on each net, and the project's IR report at 1.8% (``scripts/pll_ir_report.py --limit 1.8``) on
       the derivative's routed database
   * - D-2
     - the plan scaled the worst path by a band 7% wider and one resolve level. At 40 bridges the broadcast drives 43%
       more compare inputs along an array about 22% longer, and each of resolve's three trees in series (child clear
       over 39 bridges, priority encoder over 40, 40:1 select of path and bus offset) gains a level, about 45 to 75 ps
       at SS against the +10.5 ps of setup of release 1.1
     - medium
     - the specification budgets the compare, resolve, engine merge and walk classes from the placed timing of
       release 1.0, on which release 1.1 is an ECO, plus these increments. If resolve cannot be closed in the layout,
       the winner is registered one-hot at stage 5 and its path and bus offset are selected in stage 6, which takes
       one tree out of stage 5 without a cycle.
     - the derivative's placed timing report by class, and sign-off setup at SS
   * - D-3
     - at a planned height of 151.2 um the north row (42 um), the PLL (40 um) and its keep-out (5 um) leave about
       64 um of band over the PLL column, not 67 um, and the array of 40 slices, about 120 um long, has its west end
       over that column when centred on the die
     - low
     - over the PLL column the array takes only the band's height less the halos (65.8 um from the keep-out to the
       north row at the fixed outline of 157.14 um), or it starts east of the column
     - the derivative's placement density and the congestion map at global route
   * - D-4
     - the rule checked a derivative RTL change against the 9-cycle latency only, but the hold has two cycles in hand
       (46 planned against 48). Splitting resolve, the walk's parent read and the compare keeps the latency at 9 and
       makes the hold 49, and a split parent read also needs a bypass from the bridge visited two cycles before.
     - low
     - every added stage counts against both bounds, and a split walk adds the bypass from two cycles before
     - the bench's window hold figure (at most ``BRIDGES + 8`` = 48) and latency figures (at most 9) on the
       derivative's bench
   * - D-5
     - the locked ceiling, twice the 89,200-cell estimate, is 178,400 cells, while one sign-off level fits about
       110,000 synthesized cells, so a first synthesis of 115,000 cells would pass the limit and then fail to sign
       off. ``BRIDGES`` is fixed at 40 and cannot absorb the excess.
     - low
     - the ceiling stays at twice the estimate, as for every level, and a first synthesis above 110,000 cells stops
       the derivative with a report. The first synthesis gave 102,808 cells, so the derivative goes on.
     - the cell count of the derivative's first synthesis (Release 3.0, Size and outline in the specification)
