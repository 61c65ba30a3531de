============================
Bridge count from synthesis
============================

The plan sizes the block at about 80,000 cells with ``BRIDGES`` = 32 and lets the first synthesis set
``BRIDGES`` anywhere from 12 to 40 (even) to come nearest that figure. Every count below is from synthesis at SS
with LVT and RVT cells (``make synth``), macros included, before scan insertion.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``BRIDGES``
     - cells
     - flops
     - cell area (um2)
   * - first synthesis
     - 3475506 with the register-port watchdog edit
     - 32
     - 81,393
     - 23,954
     - 13,465
   * - after the placement timing fixes
     - f8928bd
     - 32
     - 86,333
     - 
     - 
   * - the same RTL
     - f8928bd
     - 28
     - 80,597
     - 
     - 
   * - release 1.1 (the Link Disable patch on the released RTL)
     - 342a07f with eco/rtl.patch
     - 28
     - 80,854
     - 22,571
     - 23,294
   * - release 3.0, the derivative's first synthesis (``make deriv_synth``)
     - 342a07f with eco/rtl.patch, ``BRIDGES`` 40
     - 40
     - 102,808
     - 28,015
     - 28,919

The first synthesis put the window compares in ripple chains and left placed setup slack at -199 ps. The timing
fixes recorded in the placement timing record (log-depth compare trees, copied hit registers, resolve by prefix and
tournament, per-bank merge in the configuration engine) added 5,489 cells at 32 bridges. Each bridge adds about 1,430
cells (its window registers and compares in both directions, half a configuration bank's logic), so 26 bridges would
give about 77,730 cells and 30 about 83,470. An earlier version of this record gave the 1,430 cells as the figure for a
pair of bridges, which the plan of the 40-bridge derivative took over.

28 bridges comes nearest 80,000, so ``BRIDGES`` is 28 from commit 6ea8cc7 on: 14 configuration banks, 8 remap
banks and 4 stall-buffer halves, 26 SRAMs. The hold bound becomes 36 cycles (planned hold 34).

Release 3.0 sets ``BRIDGES`` to 40 on a copy of the release 1.1 RTL. Its first synthesis at 833.3 ps gave 102,808
cells, 21,954 more than release 1.1 at 28 bridges, or about 1,830 a bridge. That is more than the 1,430 a bridge
measured from 28 to 32. The count grows faster than linearly, since some logic grows with the square of the bridge
count (each bridge's child clear looks at every other bridge) and bridge numbers above 32 take a sixth select bit. The
figure stays under the 110,000 cells that one sign-off level fits on this machine, so the derivative goes on at 40.
The cell area is the synthesis report's, macros included.
