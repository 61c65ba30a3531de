================================================================
Register accesses under host configuration streams, and new runs
================================================================

A register-port access to the configuration engine could be held off by host configuration requests sent back to
back until the register port's watchdog ended it with ``reg_error``. The engine defers an access to a host write
between the downstream head and the engine, and a topology or window write also to a host read there, while the
downstream stall buffer issued the next request as soon as the last one was released. In a stream with no idle
cycle one request was past the head whenever the engine was idle, so the access was never taken. The fault was in
the RTL of every release.

The test
========

The bench addition ``config_stream`` (tests/config_routing.patch) programs the routing layout of ``config_race``
with a memory window on bridge 6 (dword 0x20 = 0x86F08600). It then sends 400 one-flit Type 1 configuration reads of
bus 1, devices 1 to 6 in turn, each as soon as a credit allows, and 200 cycles later writes ``TOPOLOGY[11]``, bridge
6's window dword or ``LOCAL_SECONDARY[11]`` from the register port. The same three writes follow under 400 Type 1
writes of dword 15. Each access must be acknowledged without ``reg_error`` while the stream still arrives, every
request is answered as the reference model predicts, and the register reads back its new value afterwards.

.. list-table:: ``config_stream``, acknowledge after raising ``reg_req`` (``clk_reg`` cycles)
   :header-rows: 1

   * - access
     - stream
     - RTL before the mend, 28 and 40 bridges
     - after the mend, 28 bridges
     - after the mend, 40 bridges
   * - ``TOPOLOGY[11]``, bridge 6's window dword
     - reads
     - 66, ``reg_error``
     - 11
     - 13
   * - ``LOCAL_SECONDARY[11]``
     - reads
     - 6
     - 6
     - 6
   * - all three
     - writes
     - 66, ``reg_error``
     - 11, 11, 6
     - 13, 13, 6

The mend
========

``config_engine`` gives the downstream stall buffer ``cfg_hold``, a registered copy of "an access waits", and the
stall buffer starts no configuration request while it is high. A configuration flag is decoded at the buffer's input
and carried with the flit, as the non-posted class is, so the issue decision gains no decode. A request that starts
in the cycle of the access's arrival still goes first, as one that started earlier does. The first form, with the
combinational "an access waits", let an access that arrived in the cycle a host write was issued take the head
first, and ``model_cex`` failed its case 5 sweep (``the write adds 67 cycles (67 against 0) with the access 11 cycles
ahead``). With the registered form the sweep adds at most 34 cycles at 28 bridges and 46 at 40.

The mutant draw of release 1.0 on the mended RTL left one survivor that no run showed, ``config_engine.sv:228``
(``'!host_after_acc' stuck at 1``), which serves a host request that became pending while the engine was busy ahead
of an access that was waiting before it. The bench addition ``arrival_order`` sweeps a register write of
``CONFIG[0][15]`` against a host read of that dword, the read 0 to 24 cycles behind, with the engine idle and again
while it clears its memories after a core reset, and requires the same answer at each delay. It passes on the RTL at
28 and 40 bridges and fails with the mutant at delays 8 to 12 at both counts. The locked testbench itself is
unchanged, so the draw of release 1.0 keeps the survivor.

The layouts
===========

Each release was laid out again by its flow from synthesis, one run per release.

.. list-table:: Final layouts (DEF checksums sha1, first 12 digits) and the flow's own figures
   :header-rows: 1

   * - release
     - cells at synthesis
     - final DEF before
     - final DEF now
     - flow setup / hold (ps)
   * - 1.0
     - 81,012
     - 753f1e09693d
     - c3e5c253df57
     - +22.9 / +14.8 (router's extraction)
   * - 1.1
     - 81,479
     - d88306f11c53
     - 14ea50d8b41a
     - +17.6 / +8.3 (router's extraction)
   * - 2.0
     - 81,200
     - 5ede8ae38502
     - 080625302fdb
     - +37.2 / +8.1 (sign-off extraction, flow constraints)
   * - 3.0
     - 102,633
     - c4c7921dd886
     - 1a57f0885901, then 5de9b43dd320
     - +6.2 / -16.2, then +23.1 / +10.4 (sign-off extraction, flow constraints)

The derivative's first layout missed hold on sign-off's extraction by 16.2 ps in shift mode at the slow corner, on
the register-port inputs (``reg_wdata[23]`` to ``u_reg_port.wdata_q[23]``), while the router's extraction in the ECO
stage read +5.1 ps, so the second hold round did not run. The constraints take each port budget from a reference pin
at the mean clock arrival, chosen when they are read. The ECO stage read them before the routed wires, so the pin
was chosen on cell delays alone. For ``clk_scan`` it chose ``u_up_pipe.s3_data[122]``, 405 ps on the wires, where
the final check chose ``u_window_array.g_bridge[27].pref_limit_hi_q[11]`` at 384 ps. Sign-off reads the wires
first. With the flow setting ``eco_reference_on_wires``, which the derivative sets, the ECO stage and the flow's
extracted check read the wires first too, and the repair met hold (table above).

The same order for every release was tried first. Releases 1.0 and 2.0 then routed clean, but the 1.1 ECO route
ended with 303 router violations where its 1,832 hold buffers crowded the die near (116, 64) um. Releases 1.0, 1.1
and 2.0 therefore keep the earlier order and the layouts above, and the grade's extracted check reads the
constraints as its ECO stage did. Read with the wires first, that check gives the grade's layout -1.5 ps of hold on
the east stream inputs at FF, on the flow's stream budgets, which are 15 ps tighter than sign-off's; sign-off's
figures are below.

The new 1.1 layout placed ``CKINVDCx14_ASAP7_75t_R``, which the kit-cell models of the scan shift check lacked; the
model was added. Release 1.1's clock insertion is now 345.2 ps with the late derate (379.1 ps before).

Hand-off views and acceptance
=============================

The views of all four releases were written again and passed acceptance. In shift mode they read at most 34.3 ps
below the block (1.1's scan outputs' setup at SS, 28.0 ps on 3.0), so 1.1 and 3.0 take the 36 ps allowance of the
other releases again instead of 48 ps. The register port's views read up to 19.4 ps below the block (1.1, SS), within
its 22 ps. The derivative's 8 edited views were still refused.

Sign-off
========

Each release's layout was judged in the project's checkout by one run with ``--record``, which writes the run's
figures to runs/signoff.csv instead of comparing them, one run at a time. No run with ``--release`` and no
``make signoff`` from a clean clone was made on these layouts. The first run of release 1.0 failed its rebuilt check,
since its hand-off views had been copied into handoff/ (release 1.1's folder) instead of handoff/release_1.0; the
second failed the lock check, since the first form of ``arrival_order`` had been put into the locked testbench. Both
were stopped or ended, the views and the testbench were put right, and the runs below are the ones that followed.

.. list-table:: Sign-off runs with ``--record`` in the project's checkout
   :header-rows: 1

   * - release
     - verdict
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - static IR drop
     - power (mW, estimate)
   * - 1.0
     - ``SIGNOFF PASS stirling_vse: 29 passed`` (not applicable: frozen, antenna, levels, faults, record)
     - +31.2 / +159.7 / +217.2
     - +39.0 / +24.2 / +13.2
     - VDD 1.43%, VSS 1.77%, VDD_PLL 0.19%, VSS_PLL 0.23%
     - 167.8
   * - 1.1
     - ``SIGNOFF PASS stirling_vse_eco: 30 passed`` (not applicable: antenna, levels, faults, record)
     - +25.6 / +173.9 / +232.1
     - +37.7 / +24.8 / +11.0
     - VDD 1.43%, VSS 1.75%, VDD_PLL 0.19%, VSS_PLL 0.23%
     - 166.7
   * - 2.0 (769.2 ps)
     - ``SIGNOFF PASS stirling_vse_1300: 30 passed`` (not applicable: antenna, levels, faults, record)
     - +33.1 / +119.3 / +166.7
     - +24.2 / +14.3 / +9.3
     - VDD 1.52%, VSS 1.26%, VDD_PLL 0.19%, VSS_PLL 0.23%
     - 176.5
   * - 3.0
     - ``SIGNOFF PASS stirling_vse_40: 29 passed`` (not applicable: frozen, antenna, levels, faults, record)
     - +30.1 / +162.3 / +208.1
     - +36.5 / +23.9 / +10.4
     - VDD 1.16%, VSS 1.39%, VDD_PLL 0.19%, VSS_PLL 0.23%
     - 201.8

Setup and hold are those of functional mode; in shift mode the least hold is +13.2 ps (1.0, FF), +8.0 ps (1.1, FF),
+7.3 ps (2.0, FF) and +10.4 ps (3.0, FF). The mutant draws left ``config_engine.sv:228`` (all) and
``window_walk.sv:246`` (control) in 1.0, ``window_walk.sv:246`` and ``config_engine.sv:662`` (control) in 1.1 and
2.0, and ``window_array.sv:361`` (all), ``window_walk.sv:246`` and ``id_remap.sv:210`` (control) in 3.0. ``make
mutant_proofs`` (three proofs), ``make eco_mutant_proofs`` (five, with the Link Disable write's proof moved to line
662) and ``make deriv_mutant_proofs`` (three) passed on the current RTL. The released testbench is locked, so 1.0's
survivor at line 228 stays in its draw; ``arrival_order`` kills it in the bench additions.

Not run: the Link Disable ECO stages on the new 1.0 layout, the protocol models (unchanged, and without host reads),
and ``make clock_port_driver`` through its make rule (its script was run once by hand on the 1.0 and 1.1 layouts).
