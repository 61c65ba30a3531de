============================
Pins fixed from the abstract
============================

Release 1.0 hands the block to the chip top with its outline and pins frozen. The floorplan still placed 644 of the
677 signal pins with the pin placer, inside the edge regions of the specification, and only ``clk_ref`` and the 32
scan pins at set places. The pin placer follows the netlist, so a netlist change could move a pin that the top has
connected, and only ``make handoff_pins`` at the end of the flow would have noticed.

scripts/pin_table.py now writes flow/pins.csv from the committed abstract (handoff/stirling_vse.lef): one row a
signal pin, with its layer, edge and rectangle in database units. The floorplan creates every signal pin from its
row with that exact rectangle and the status FIXED, and no pin placer runs. It stops with an error when a row names
no port of the netlist, a port has no row, a pin has two rows, the layer is not a routing layer or the rectangle is
not on its edge of the die. ``make pin_table`` writes the table again, which is needed only when a new abstract is
handed off. The supply pins are still made by the power grid.

Rebuild of release 1.0
======================

The flow ran from the floorplan to the GDS (``make gds THREADS=4``, 6 min 47 s) on the release netlist
(1_synth.v, sha1 e8dbdf1423d3), without synthesis. Every stage's DEF differs from the release build in exactly the
644 pins that the pin placer had placed, whose status is now FIXED:

.. code-block:: text

   90190c90190
   <         + PLACED ( 282378 83820 ) N ;
   ---
   >         + FIXED ( 282378 83820 ) N ;

With ``+ PLACED`` turned into ``+ FIXED`` in the PINS section of the release DEFs, the checksums are equal at every
stage, so the pin rectangles, outline, rows, components, blockages, supply and signal wiring are unchanged byte for
byte:

.. code-block:: text

   awk '/^PINS /{p=1} /^END PINS/{p=0} {if (p) sub(/\+ PLACED \(/, "+ FIXED (")} {print}' 6_final.def | sha1sum

.. list-table:: DEF checksums (sha1, first 12 digits)
   :header-rows: 1

   * - stage
     - release 1.0
     - pins fixed
     - release 1.0, pin status FIXED
   * - 2_floorplan
     - 37aa66ff1cba
     - 56dae46728b3
     - 56dae46728b3
   * - 3_place
     - f78dd1a2a6f1
     - 86a873e5c504
     - 86a873e5c504
   * - 4_cts
     - 2bf2edfc7dff
     - 92bfe3468a38
     - 92bfe3468a38
   * - 5_route
     - ac86ffc9fa62
     - b59d73a536ad
     - b59d73a536ad
   * - 5_eco
     - 00e20a27b07a
     - a27ace67548b
     - a27ace67548b
   * - 6_final
     - 645bdeb53611
     - 9d3a1d98fd3d
     - 9d3a1d98fd3d

The flow's reports of every stage are equal to the release build's (final WNS +38.4 ps, hold +23.5 ps at SS and
+13.1 ps at FF, no router violations after the ECO stage). The GDS differs only in its creation dates: with the
dates of its library and structure records cleared, both GDS files have the checksum 91a242aa791b. The routed SPEF
differs only in its ``*DATE`` line. The abstract written from the new layout (``make build/views/stirling_vse.lef``)
is byte for byte the committed one.

Checks
======

``make handoff_pins`` passes on the new final DEF (``abstract check: passed, 681 pins, 750 pin shapes``), and
``make check_floorplan`` passes on the new placement (``ok   677 signal pins on their edges and layers``,
``check_floorplan: passed``).

A copy of the table with ``clk_ref`` moved east by one M5 track (48 nm) was run through the whole flow into a folder
of its own. It reached the GDS, and ``make handoff_pins`` on its final DEF failed:

.. code-block:: text

   FAULT pin clk_ref: ('M5', 68352, 0, 68376, 84) missing from the LEF
   FAULT pin clk_ref: ('M5', 68304, 0, 68328, 84) not in the DEF
   abstract check: 2 faults

That one track changed the whole placement: WNS after placement was -52.5 ps against -17.9 ps, and +31.7 ps against
+38.4 ps at the end. A table without the row of ``path_lost[3]``, and one that names ``path_loss[3]``, each stopped
the floorplan with its message (``ports without a row in the pin table (1): path_lost[3]``, ``pin path_loss[3] of the pin table is
not a port of the netlist``).

Not run on the new layout: the sign-off command, the hand-off views other than the abstract, the acceptance, the
equivalence proofs and the other own checks. The layout is the release layout apart from the pin status, which no
view carries.
