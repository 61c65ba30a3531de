================
Placement timing
================

The first placement of the full design (32 bridges, 81,393 cells) missed 833.3 ps at SS by 136 ps, TNS -3.9 ns.
The worst paths ran from the broadcast address registers into the window array: one register drove about 100 loads
a bit, and synthesis had built each 44-bit magnitude compare as a chain of twelve OA331 gates.

::

    u_up_pipe.cmp_addr[21] -> u_window_array.up_own_q[1]
      INVx8 (fanout 21) -> INVx4 (18) -> OA22 -> OA331 x 9 -> OAI21 x 3 -> AO331     arrives 781 ps at synthesis

Resolve (child clearing, priority encode and attribute muxes) took about 20 gate levels, and one register drove
the address and write data of every configuration bank along the north row.

Fixes, each judged at placement with the same flow:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - cells
     - WNS (ps)
     - TNS (ns)
     - worst group after it
   * - 0
     - baseline (same tree as the fixes)
     - 80,844
     - -199.1
     - -18.6
     - down compare, resolve, up compare, configuration read
   * - 1
     - bit-level compare trees, log-prefix resolve, child lookup in the compare stage, per-bank merge
     - 91,000
     - -135.8
     - -13.0
     - resolve, remap table
   * - 2
     - per-bridge masked address, copied hit registers, one-hot remap select
     - 95,672
     - -193.2
     - -18.8
     - up compare (the die grew and the broadcast slowed)
   * - 3
     - 8-bit chunked compares merged as a tree in place of bit-level trees, masks removed
     - 87,250
     - -103.1
     - -1.35
     - resolve, stall buffer
   * - 4
     - resolve by a tournament of pairs, late order select in the walk
     - 86,551
     - -86.3
     - -3.26
     - stall buffer, configuration read
   * - 5
     - completer ID and topology reads from the previous cycle's window read, four hit copies
     - 86,770
     - -45.5
     - -0.27
     - stall buffer to the inject queue
   * - 6
     - inject queue's stamp test as a compare tree
     - 86,333
     - -35.2
     - -1.25
     - stall buffer (92 endpoints)

Rounds 1 and 2 were backed out in part: the bit-level trees and per-bridge masks added 14,000 cells, the die grew,
and the broadcast wire got longer than the logic it saved.

With ``BRIDGES`` set to 28 (see the bridge-count record) the same RTL placed at -99.7 ps, TNS -2.45 ns, 96
endpoints, mostly from the stall buffer's issue decision into its output data selects and counters, and from the
upstream pipe's late UR write into every downstream inject entry's enable. The stall buffer now decodes non-posted
at its input register, keeps a registered copy of its output occupancy, and steps its counters by late enables; the
inject queue loads every free entry each cycle so that a late write only moves a pointer; down_pipe compares the
header bus with every path's secondary bus in parallel. Placement then gave -20.5 ps on one endpoint
(``dn_inject`` issue pointer to the downstream head's ``head_eop``), left to the timing repair after the clock
tree.
Functional checks after each round: unit benches, a cycle-by-cycle comparison of each changed unit with its earlier
version, and the project testbench, whose logs did not change.
