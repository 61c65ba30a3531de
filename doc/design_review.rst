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

The Link Disable change of release 1.1 (see Release 1.1 in the specification) goes through the same review as the
plan, with the reviewers given the requirements, the plan and the interface specification as changed for it. Its
findings are entered here as R3-1 onwards, in a table of the form above, and none had been reported when this
section was written. The runs that cover them are those of the patched testbench, whose link_disable run follows
the hotplug run in one simulation.
