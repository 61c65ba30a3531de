=================================
Hand-off views and release 1.0
=================================

The block is handed to the chip top as a hard block. ``make views`` builds the hand-off views from the routed
database, ``make acceptance`` reads them as the chip top would, and the release run is ``make signoff`` from a clean
clone, which ends with the sign-off command's release bars. The layout is that of commit 7777543 throughout (final
DEF checksum 645bdeb53611).

Timing views
============

The first timing model, written by the router's model writer from the functional constraints, carried the register
port, the reset pins and the clock pins, but no arc at all on the 552 stream and path-loss ports. Their registers run
on the block clock, which starts at the PLL's output pin inside the block, and the writer relates a port only to a
clock that enters at a port. The neighbours time those ports against ``clk_west`` and ``clk_east``, which leave the
block as outputs.

scripts/block_model.tcl now measures each such port in the block itself, with one corner loaded: zero budgets
against the forwarded clock, no uncertainty, the input slew and the output load swept, and the forwarded clocks
loaded as the specification gives. scripts/merge_block_lib.py turns the slacks into setup, hold and clock-to-output
tables related to ``clk_west`` or ``clk_east``, and joins them with the functional model and the shift model's
``clk_scan`` arcs (``when`` on ``test_mode`` keeps each mode's arcs apart). scripts/write_handoff_sdc.py writes the
SDC that the top reads with these views.

A test top with the views and the hand-off SDC then gave the block's own port slacks to within 5 ps on the inputs,
but three faults showed on the way (slack in ps at SS, view against block):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - port and check
     - view
     - block
     - cause and fix
   * - ``up_rx_data[27]`` setup
     - 47.2
     - 86.0
     - the forwarded clock's source latency had an early and a late value, so the top's launch and capture of one
       clock differed by 48 ps. One value now, since the arcs already hold the spread.
   * - ``up_tx_data[1]`` setup
     - 96.0
     - 145.7
     - the model's output pin carries the wire inside the block (15.95 fF here, up to 18 fF), which the top adds
       to the load. Each output's table now counts from its pin's capacitance.
   * - ``reg_ack`` setup
     - 2253.0
     - 2239.5
     - the model writer's arc from ``clk_reg`` was 574.4 ps against the block's 602.8 ps. The register port is now
       measured like the streams, against ``clk_reg`` at its pin.

An ideal ``clk_reg`` in the top also took the model's clock tree away again (``-106.99 clock network delay
(ideal)`` at the capturing pin), so the hand-off SDC propagates the block's clocks.

The acceptance then compared shift mode too. The shift model's own arcs against ``clk_scan`` were up to 19.6 ps
optimistic (the register outputs' hold at SS) and up to 11.4 ps on the inputs, so every pin that the tester drives
or samples is now measured against ``clk_scan`` at its pin as well. The first comparison after that still read the
register outputs' setup 9.9 ps optimistic, because the hand-off shift SDC set none of the tester's loads, which the
block's own shift constraints give (4 and 8 fF). With the loads, every shift output group reads the same
pessimism, 21.6 ps at SS and 11.8 ps at FF (32.3 ps on the scan outputs' hold at SS): the clock path that the
launching registers share with the register the tester's budgets count from, which the block's timing credits.

Acceptance
==========

scripts/acceptance.tcl and its Python parts read the technology LEF, the abstract and each Liberty view into a
fresh session with the block placed at the origin of a die equal to its outline, and compare the abstract and the
GDS with the final DEF, the netlist's ports with the Liberty pins, and each port group's slack with the block's own
timing on the views' SPEF, in both modes. Outputs whose budgets count from a register inside the block stay below
the block: the register port by 13.1 ps (SS) and 6.8 ps (FF) in functional mode, and the stream and scan outputs by
up to 32.3 ps in shift mode, where every budget counts from the mean arrival of ``clk_scan``. The block's timing
credits the clock path that the launching registers share with that register, which no view at the pins can carry.
The check allows those outputs 16 ps (functional) and 36 ps (shift) of pessimism, and every group 8 ps either way.

.. code-block:: text

   func mode:
   register_out   SS     setup     2239.5    2226.4      -13.1  ok
   path_lost_in   SS     setup       83.7      88.4       +4.7  ok
   tolerance 8 ps, register_out down to -16 ps, 0 faults
   shift mode:
   scan_out       SS     hold       126.4      94.1      -32.3  ok
   path_lost_in   SS     setup     7614.5    7618.4       +3.9  ok
   tolerance 8 ps, east_out down to -36 ps, scan_out down to -36 ps, west_out down to -36 ps, 0 faults
   acceptance: PASS

``make acceptance_cases`` edits one view at a time and passed only because the check refused all eight (a pin moved
by 0.144 um, ``reg_ack`` dropped from the SS Liberty, ``path_lost`` dropped from the netlist, an SDC line naming a
pin that does not exist, no GDS, an unknown LEF statement, a port group left untimed, and the west inputs' setup
made 20 ps longer).

PLL supply feed points
======================

The sign-off configuration fed each net of the PLL pair at all four of its M9 straps, 30 um apart, while one 16 um
pad over the net's end of the macro reaches two. The feed points are now four on each of the two straps under each
pad. The sign-off IR check alone on the same layout gave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - net
     - four straps
     - two straps under the pad
     - limit
   * - ``VDD_PLL``
     - 0.26% (1.84 mV)
     - 0.19% (1.33 mV)
     - 2%
   * - ``VSS_PLL``
     - 0.69% (4.82 mV)
     - 0.23% (1.59 mV)
     - 2%

The drop fell because the pads now stand over the ends of the macro that hold each net's pins.

Release run
===========

``make signoff THREADS=4 SIGNOFF_JOBS=10`` on a clean clone of commit 7e740b9, with no build folder, took 37 min 34 s
on one machine of 15 cores (largest process 16.5 GB), while ``make ci`` ran on another clean clone for most of that
time. It rebuilt the layout exactly (final DEF checksum 645bdeb53611), built the views, whose committed copies in
handoff/ equal them (sign-off's rebuilt check, 7 of 7), and passed every own check, the two equivalence proofs
included (exit 0, the placed netlist against the RTL and the routed netlist against the placed one):

.. code-block:: text

   acceptance: PASS
   check_floorplan: passed
   insertion_delay: passed
   keepout_report: passed
   RESET X CHECK PASS: 2000 block cycles, 128 credit pulses
   SCAN SHIFT PASS: 16 chains, longest 1409, 2108 shifted bits compared, 22530 captured bits known, 11285 changed by the capture
   SIGNOFF PASS stirling_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   pll_ir: pass, VDD_PLL 0.19% (1.33 mV), limit 2%
   pll_ir: pass, VSS_PLL 0.23% (1.59 mV), limit 2%

The sign-off run there had the release bars (``--release``) and an empty signoff/pending. The clone stands where
no locked limits are within reach, so its lock check had nothing to compare. A second run with the release bars,
``signoff run signoff/stirling_vse.toml --release -j 10`` in the project's own checkout on the same layout and
views, compared the locked limits too and ended ``SIGNOFF PASS stirling_vse: 30 passed; not applicable: frozen, antenna, levels, faults``. An earlier release run of the same kind, on
commit bc5d094 before the shift-mode views were measured at the pins, had passed the same way (36 min 3 s on an
otherwise idle machine).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps unless named)
     - SS
     - TT
     - FF
   * - setup, func (registers / output ports)
     - +52.5 / +99.9
     - +187.5 / +184.1
     - +244.4 / +227.3
   * - setup, shift (registers / output ports)
     - +4379.3 / +2543.1
     - +4576.6 / +2695.9
     - +4668.0 / +2779.5
   * - hold, func and shift
     - +37.7
     - +24.1
     - +12.3
   * - IR drop, VDD / VSS
     - 1.42% / 1.82%
     -
     -
   * - IR drop, VDD_PLL / VSS_PLL
     - 0.19% / 0.23%
     -
     -
   * - power (workload, TT)
     -
     - 166.4 mW
     -

Every release run's main figures lie within the recorded ones of runs/signoff.csv (record check, 22 of 22), which
were not written again. The mutant draw caught 30 of 30 overall and 19 of 20 in control logic in the clean clones
(survivor rtl/window_walk.sv:246). A run in this checkout drew differently and caught 29 of 30 and 19 of 20
(survivors rtl/down_pipe.sv:126 and rtl/window_walk.sv:246). Both survivors are proved equal to the RTL with
``scan_en`` held low (runs/mutant_proofs.rst).

Not checked or not applicable: no ``[[fault]]`` is listed, so sign-off planted no project fault; nothing is frozen
in the configuration; ASAP7 has no antenna rules; the block has no hardened sub-block. The DRC deck ran on 87 of the
die's 435 windows, as in every run. The scan shift check runs without delays.
