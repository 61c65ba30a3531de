================================
Release 1.1: the Link Disable ECO
================================

Release 1.1 gives Link Disable its effect as an ECO on the routed release 1.0 database (final DEF checksum
9d3a1d98fd3d, the 1.0 layout with its pins fixed from the pin table). The RTL change is eco/rtl.patch, which
``make eco_src`` applies to a copy. The copy is synthesized with the release script, scripts/eco_patch.py computes the
functional patch of the 1.0 routed netlist from that synthesis, and flow/functional_eco.tcl applies it to the routed
database. Two rounds of flow/functional_eco_repair.tcl then repair setup and hold on the sign-off extraction
(flow/extract.tcl), and flow/finish.tcl fills the rows as in the release.

How the patch is found
======================

The generator evaluates the 1.0 routed netlist and the patched synthesis on random bit-parallel patterns, with every
register, macro output and input port a shared variable. A register, clock-gate enable, macro input or output whose
next state differs is an endpoint of the patch, and the 14 endpoints that read a new register are proved changed or
unchanged. The patched synthesis's logic of each endpoint is copied back from the endpoint until it meets a net that
the 1.0 netlist already has. Each such cut is proved equal, by exhaustive simulation up to 18 inputs and by SAT
above, and near-constant signatures are never cut. The copied cells keep the synthesis's masters, new registers keep
their synthesis names, and 1.0 cells left without a load are removed. The generator checks its own result on all
24,751 endpoints with 32,794 patterns, and the equivalence checker proves the patched netlist equal to the patched
synthesis.

The form of the RTL change decided the size of the patch
========================================================

The first form of the change built what the interface asks for in the most direct way. Its patch could not be
routed, and each later form kept more of the released logic as it was:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 12 12 22

   * - form of the RTL change
     - cells added
     - cells removed
     - markers after routing
     - setup (ps)
     - worst path
   * - a flop of the link state per bridge and two path selects per bridge; stage 6 selects Link Disable by the
       resolved bridge number; the bus rewrite follows the new decision
     - 1,568
     - 259
     - 22,871
     - -886 (placed, unrepaired)
     - incremental global route overflowed by 3,019 above the lower SRAM row
   * - the bus rewrite keeps its path condition, since a header that is not forwarded is never captured
     - 1,430
     - 121
     -
     -
     - not routed
   * - DLL state changed from the existing path change select
     - 1,393
     - 97
     - 21,465
     - -878 (unrepaired)
     - overflow 2,560 at the same place
   * - a toggle flop from the engine and the status select for the addressed bridge, no path select per bridge
     - 671
     - 102
     - 0
     - -113 (after repair)
     - Link Disable flop, 28-to-1 select, stage 6 clock-gate enable
   * - Link Disable picked with the resolved bridge in stage 5
     - 636
     - 104
     - 13
     - -18.5 (after repair)
     - Link Disable flop, read data select, completion data
   * - Link Active read from the SRAM's copy of Link Disable; markers' nets routed again; area priced low in repair
     - 635
     - 93
     - 0
     - -107.3 (after repair)
     - copied decision cone into the stage 6 clock-gate enables, only sized by the repair on extracted wires
   * - the released decisions and path events kept as nets, with Link Disable gating behind them
     - 586
     - 92
     - 0
     - -15.1 after one round (router's extraction), +3.1 on the sign-off extraction
     - path select into DLL state changed, stage 6 clock-gate enables
   * - the same, with the two read-data registers that the proof found missing (the release form)
     - 592
     - 98
     - 0
     - +10.1 on the sign-off extraction after two rounds
     - stage 6 clock-gate enables

Setup figures of the table are the router's extraction at SS after the stage named, unless the row says otherwise.
The generator copies the logic of a changed endpoint up to the first nets that the 1.0 netlist shares, and where
synthesis had merged Link Disable deep into a decision, no such net was near the endpoint: the copy rebuilt whole
decision cones, eight levels deep, from synthesis cells sized for ideal wires. On extracted wires the repair only
resizes cells, so it could not win those paths back. With the released decisions kept as nets (``(* keep *)``) the
copy stops at them, and the change is two or three gates behind the released logic.

The release form
================

The generator ran in rounds around the proof. In the first round its patterns and proofs found 55 changed
endpoints, and the equivalence checker found ``u_config_engine.result_q[29]`` different in its patched netlist: Link
Active now reads the SRAM's copy of Link Disable, a read that no new register feeds and that the random patterns
never decoded. Named to the second round, that register was patched, and the proof then found
``u_config_engine.cpl_flit0[125]``, the same bit on the completion path. The third round's patch was proved equal
(``make eco_patch``, build/eco/patch/named.txt). The patched synthesis is proved equal to the patched RTL too.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - release form
   * - patch
     - 592 cells (30 flops), 592 nets, 98 cells removed, 333 cut points, 56 changed endpoints
   * - patch stage
     - 0 start cells moved by the placement of the new cells; the first bounded route left 22 markers beside the
       lower SRAM row's top corners, and two rounds of routing again the nets within 5 um (3,290 and 639 nets) left
       none
   * - first repair round
     - from -262.7 ps of setup on the sign-off extraction: 264 cells resized, 177 hold cells, no marker left
   * - second repair round
     - from +7.2 ps: 32 cells resized, 36 hold cells, no marker left
   * - final, sign-off extraction (flow/eco_timing.tcl)
     - setup +10.1 ps, hold +12.3 ps (FF), +31.0 ps (SS); the router's own extraction reads -7.4 ps of setup
   * - frozen against the 1.0 final DEF (sign-off)
     - pins, pin order and outline unchanged; 812 cells added (592 of the patch, 213 hold cells, 7 slew cells), 98
       removed, 203 resized, 40 moved, 6,604 nets rerouted

Checks of the release form
=========================

On the final ECO layout, in this checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - function checks of the patched copy (sign-off, build/signoff/eco_function)
     - bench 17 of 17 items, the link_disable run included; coverage 98.2% of lines and 97.1% of branches; mutants
       96.7% overall and 90.0% in control logic, with survivors down_pipe.sv:127 and window_walk.sv:246 (both
       proved harmless on release 1.0 and on the patched copy) and config_engine.sv:646 in the new logic, also
       proved harmless (see below)
   * - equivalence (``make eco_equivalence``)
     - the patched synthesis equal to the patched RTL (EQUIVALENT, mode replace with the synthesis hints), and the
       ECO netlist equal to the patched synthesis register by register (EQUIVALENT, mode strict)
   * - hand-off views and acceptance (``make eco_handoff eco_acceptance``)
     - acceptance PASS; the abstract equal to 1.0's; chains 9 and 10 of 1,427 and 1,421 flops
   * - own checks (``make eco_own_checks``)
     - flow check on the sign-off extraction: setup +10.1 ps, hold +12.3 ps, 0 router markers; port timing: no
       group negative at SS, TT or FF, least +69.9 ps of setup (SS, east inputs) and +41.0 ps of hold (FF, east
       outputs); insertion 334.7 ps with the late derate (limit 380); PLL keep-out clear; SLVT 0%; the 1.0
       abstract's outline and pins equal the ECO layout's; four-state reset check and scan shift through the 16
       chains pass
   * - sign-off
     - the whole run with ``--record`` passed 29 checks and failed the RTL check, whose reader ran past its time-out
       on a machine shared with two other sign-off runs. With ``patience = 2`` the RTL check alone passed, and the
       release run on commit 4017df7 ended in ``SIGNOFF PASS stirling_vse_eco: 31 passed`` (not applicable:
       antenna, levels, faults): setup +10.5 ps at SS, hold +12.3 ps at FF, IR drop VDD 1.42% and VSS 1.82%, power
       166.5 mW, DRC 0

The survivor in the new logic makes ``op_kind == KIND_CONFIG`` always true in the Link Disable write. In the netlist
that the draw mutates, the term is set in the unrolled condition of bridge 26 alone. Only a topology write also
reaches the engine's write state, and its dword is its own bridge index, which is below 28, so it never addresses the
Link Status dword (0x70, dword 28). ``make eco_mutant_proofs`` proves the mutant equal to the patched RTL at the ports
of ``config_engine`` by induction over 4 steps, with every register pair held equal and the configuration banks cut at
their pins (read data free and shared by both copies, bank inputs compared). The induction also proves that an
operation of the topology kind holds a dword below ``BRIDGES``. Without that fact it fails on a topology write of
dword 28 to bridge 26 that no reset state reaches. The same target proves release 1.0's survivors again on the patched
copy, with ``dn_res_disabled`` among the resolve registers that a stale compare may load. Every proof passed, and the
target took 22 min 39 s on a machine shared with a sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 34 46 10 10

   * - proof
     - change in the patched copy
     - result
     - time (s)
   * - ``eco_config_engine_646``, as drawn
     - ``(op_kind == KIND_CONFIG || b == 26)`` in the condition of line 646
     - PASS
     - 2
   * - ``eco_config_engine_646_every``
     - ``1'b1`` for the term, for every bridge
     - PASS
     - 2
   * - ``eco_down_pipe_127``
     - ``cmp_valid <= 1'b1;`` on line 129, as drawn
     - PASS
     - 646
   * - ``eco_down_pipe_127_reset``
     - ``cmp_valid <= compare_next;`` on line 127, as the closing record of 1.0 reads it
     - PASS
     - 670
   * - ``eco_window_walk_246``
     - ``assign done = 1'b1 && w1_last;``
     - PASS
     - 2

The two ``config_engine`` proofs also pass with the core reset held for a single edge. The proofs refuse bad inputs.
With the dword term of line 646 set to 1, so that any configuration write to a bridge's Link Status sets its Link
Disable, the induction failed on ``disable_q`` and a bounded run from reset found the ports differing at step 263,
after the banks are cleared. ``assign done = w1_valid || w1_last;`` failed on the patched copy as on release 1.0
(ports differing at step 6). On the patched down_pipe entry, ``cmp_valid <= 1'b0;`` on line 129 failed the
induction on ``cmp_valid`` and the bounded run found the ports differing at step 9 (12 min 12 s). The harness on the
patched copy joins ``down_pipe`` and ``window_array`` through the
patched wrapper (eco/tests.patch), and the release 1.0 proofs on rtl/ passed again in 233, 423 and 3 s.

What failed on the way, besides the forms above:

- The router's own ECO command (``update_netlist``, tools/README.rst) took the routed 1.0 database to the patched
  synthesis by undoing its scan: 22,530 registers changed kind and 31,214 cells went.
- On extracted wires the router's timing repair only resizes cells. A trial with placement estimates buffered and
  rebuilt logic but resized 33,783 cells of the 1.0 layout, so the repair stays on extracted wires, and the RTL's
  kept nets do the rest.
- A second repair round at the low area price of the first put 903 buffers on 19 endpoints that missed the 10 ps
  margin by a few ps. The second round now runs at the repair's own price and resized 32 cells instead.
- The bounded route left 1 to 13 markers beside the lower SRAM row's top corners in three layouts, and the router's
  own mending did not clear them. Routing again only the nets that the markers named, or those within 2 um, left 2;
  within 5 um and with another seed of the router, none.
- The patch stage did not repeat exactly: two runs of the same patch on the same 1.0 database read -272.3 and -274.3
  ps of setup after the first route, and the second needed the rounds of routing again where the first did not. The
  detailed route is the only step of the ECO that is known to vary; the 1.0 flow still repeats exactly.
- The generator's detection is by patterns, proofs of the endpoints that read new registers, and a sample of 200
  others. It missed the two read-data registers above, which the rounds around the proof caught, so the patch rests on
  the equivalence checker's proof and not on the patterns.

Release run
===========

``make signoff THREADS=4 SIGNOFF_JOBS=10`` ran on a clean clone of commit 6cc3195 with no build folder, on one
machine of 15 cores. It rebuilt release 1.0 exactly as before (final DEF checksum 9d3a1d98fd3d), passed every own
check of 1.0, and signed it off with the release bars:

.. code-block:: text

   acceptance: PASS
   flow_overflow: pass, overflow_gcells 0
   flow_drc: pass, drc_violations 0
   flow_setup: pass, wns_ps 38.4
   flow_hold: pass, hold_wns_ps 13.1
   check_floorplan: passed
   insertion_delay: passed
   keepout_report: passed
   RESET X CHECK PASS: 2000 block cycles, 128 credit pulses
   SCAN SHIFT PASS: 16 chains, longest 1409, 2108 shifted bits compared, 22530 captured bits known, 11285 changed by the capture
   SIGNOFF PASS stirling_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   pll_ir: pass, VDD_PLL 0.19% (1.33 mV), limit 2%
   pll_ir: pass, VSS_PLL 0.23% (1.59 mV), limit 2%

The 1.1 half did not end in that run. Its patch rounds were stopped from outside the run by a signal meant for
another job, and ``make signoff_1_1`` was started again in the same clone with the patch folder emptied. That run
proved the patch in round 3 as before, and the ECO stages rebuilt the ECO layout exactly as signed off in the
project's checkout (final DEF checksum 462f1ad93b10, the same as there), so the patch stage repeated this time. The
views, their acceptance, the own checks and both equivalence proofs passed. The sign-off run was then killed by the
kernel for memory at its coverage check, since a third run (the 1.0 configuration in the project's checkout) had
joined the two of the release run. ``make eco_signoff`` alone on the same build took 26 min 41 s:

.. code-block:: text

   acceptance: PASS
   flow_drc: pass, drc_violations 0
   flow_setup: pass, wns_ps 10.1
   flow_hold: pass, hold_wns_ps 12.3
   insertion_delay: passed
   keepout_report: passed
   RESET X CHECK PASS: 2000 block cycles, 128 credit pulses
   SCAN SHIFT PASS: 16 chains, longest 1427, 2624 shifted bits compared, 22560 captured bits known, 11237 changed by the capture
   SIGNOFF PASS stirling_vse_eco: 30 passed; not applicable: lock, antenna, levels, faults
   pll_ir: pass, VDD_PLL 0.19% (1.33 mV), limit 2%
   pll_ir: pass, VSS_PLL 0.23% (1.59 mV), limit 2%

The clone cannot reach the locked limits, so lock is not applicable there. In the project's checkout, on the same
two layouts and with the same configurations, the 1.0 run ended in ``SIGNOFF PASS stirling_vse: 30 passed`` (not
applicable: frozen, antenna, levels, faults) and the 1.1 run on commit 4017df7 in ``SIGNOFF PASS stirling_vse_eco:
31 passed``, both with the lock compared. The figures of both clean-clone runs equal those in the targets table of
the README: the rebuilt check passed 7 of 7 on each, so the committed views of both releases are the ones built.
