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

The first synthesis put the window compares in ripple chains and left placed setup slack at -199 ps. The timing
fixes recorded in the placement timing record (log-depth compare trees, copied hit registers, resolve by prefix and
tournament, per-bank merge in the configuration engine) added 5,489 cells at 32 bridges. Each pair of bridges adds
about 1,430 cells (a bridge's window registers and compares in both directions, half a configuration bank's logic),
so 26 bridges would give about 79,160 cells and 30 about 83,470.

28 bridges comes nearest 80,000, so ``BRIDGES`` is 28 from commit 6ea8cc7 on: 14 configuration banks, 8 remap
banks and 4 stall-buffer halves, 26 SRAMs. The hold bound becomes 36 cycles (planned hold 34).
