======================================================
Hot-plug MSI against a host window write, and the mend
======================================================

The configuration engine started a hot-plug MSI in any idle cycle in which no host request or register access was
waiting, also while a host configuration write was between the downstream head and the engine. A write issued at the
head in cycle ``t`` reaches the engine in cycle ``t + 5``. An MSI started in one of the cycles ``t + 1`` to
``t + 4`` took the engine for its four states, so the write was latched, taken in the first idle cycle after the
MSI, then read and written in the next two. Its hold grew by two to five cycles, to ``BRIDGES + 11`` against the
bound of ``BRIDGES + 8``. The pipeline model found it with a three-entry upstream queue and ``MSI_WHILE_UNHELD=0``.
Its earlier two-entry queue could not reserve an MSI while the write held its own entry, but the RTL's upstream
queue has eight entries, so the fault was in the RTL of every release.

The test
========

The bench addition ``msi_write_race`` (tests/config_routing.patch) programs the standard layout of the window run
and bridge 5's 32-bit MSI with its slot interrupts enabled. Each trial sends a posted write to bridge 2, a write of
bridge 3's memory window that changes its limit, and a second posted write to bridge 2, back to back into an empty
west input. Path 4 is lost, or comes back, a set number of cycles from the window write, from 10 cycles before it
to 10 cycles after it. Both inputs are set 100 ps after a falling edge, so the offset is exact. The MSI build starts
two cycles after the path change is sampled, which places it in every cycle from well before the write's issue to
well after its arrival at the engine. The hold is measured as the window run measures it, as the extra latency of
the posted write behind the window write over the one before it, and every trial must stay within ``BRIDGES + 8``.
The MSI must reach the west output in every trial, and it must leave ahead of the write's completion at some offsets
and behind it at others, so that a sweep that misses the write fails. The run follows ``model_cex`` in the runs of
eco/, grade/ and derivative/ and joins ``make routing_tests``. It adds about 9,000 cycles to ``model_cex`` at 28
bridges, most of them for its own reset and set-up.

.. list-table:: ``msi_write_race``, hold of the downstream head (cycles) by the path change's offset from the write
   :header-rows: 1

   * - RTL
     - ``BRIDGES``
     - -10 to -2
     - -1
     - 0
     - 1
     - 2
     - 3 to 10
     - MSI ahead of the completion
   * - before the mend
     - 28
     - 34
     - 36
     - 37
     - 38
     - 39
     - 34
     - offsets -10 to 2
   * - after the mend
     - 28
     - 34
     - 34
     - 34
     - 34
     - 34
     - 34
     - offsets -10 to -2
   * - before the mend
     - 40
     - 46
     - 48
     - 49
     - 50
     - 51
     - 46
     - offsets -10 to 2
   * - after the mend
     - 40
     - 46
     - 46
     - 46
     - 46
     - 46
     - 46
     - offsets -10 to -2

Before the mend the run failed on the release 1.1 copy::

    BENCH FAIL 6392.500 ns cycle 7341: window hold 37 cycles, above BRIDGES + 8, with the path change 0 cycles after the write
    BENCH FAIL 6521.667 ns cycle 7496: window hold 38 cycles, above BRIDGES + 8, with the path change 1 cycles after the write
    BENCH FAIL 6651.667 ns cycle 7652: window hold 39 cycles, above BRIDGES + 8, with the path change 2 cycles after the write

The derivative's copy failed at the same offsets with 49, 50 and 51 cycles, and ``make routing_tests`` failed
``msi_write_race`` on the release 1.0 RTL with the lines above.

The mend
========

``take_msi`` in ``config_engine`` also requires ``cfg_write_wait`` to be low, as decision 8 of the model-check
document states. The MSI reservation, the hot-plug unit's acknowledge, the operation registers and ``idle_next`` are
all formed from ``take_msi``, so they follow it without a change of their own. The host and register-access choices,
``cfg_hold`` and the deferral of accesses (cases 5 to 7) are unchanged. The change stays on its line, so the line
that the mutant proof ``eco_config_engine_646`` names (662 in the release 1.1 copy) does not move. An MSI that finds
a write past the head starts in the first idle cycle after the write's release, when ``cfg_write_wait`` has fallen
and a following write can only just issue, so back-to-back writes cannot keep it waiting. In one trial outside the
bench, with 60 window writes sent back to back, the MSI left between two of their completions, 27 cycles after the
path change was sampled.

After the mend every run passed:

.. list-table:: Runs on fresh copies with the mended RTL
   :header-rows: 1

   * - runs
     - result
     - wall time
   * - ``msi_write_race`` alone, release 1.1 copy (28) and derivative copy (40)
     - ``bench: 1 passed, 0 failed`` each
     - 0.8 s and 0.9 s
   * - the 12 runs of eco/design.json
     - ``bench: 12 passed, 0 failed``
     - 10.0 s
   * - the 12 runs of grade/design.json, divider 13 and monitor limit 26
     - ``bench: 12 passed, 0 failed``
     - 8.9 s
   * - the 12 runs of derivative/design.json
     - ``bench: 12 passed, 0 failed``
     - 12.2 s
   * - the 12 runs of design.json on rtl/ (release 1.0 bench)
     - ``bench: 12 passed, 0 failed``
     - 7.6 s
   * - ``make routing_tests``, seven runs on rtl/
     - ``pass  msi_write_race`` and the six others
     - 3.8 s

``FIGURE window_hold_cycles`` stays 34 at 28 bridges and 46 at 40. ``msi_write_race`` prints no figure line of its
own, so sign-off's ``window_hold_over_bridges`` does not see its holds and only the run's verdict judges them.

Register-access hold with a full inject queue
=============================================

The model also found that a register-access hold passes ``BRIDGES + 8`` when the upstream head injects several
slots before it reports ``held``. A copy of the bench with a probe on the engine (not kept) wrote a topology entry
under the window run's downstream stream of posted writes, with the write swept over 20 start cycles, in three
cases: the stream alone, the stream with a burst of seven reads to a lost path every ten writes (their URs fill the
upstream queue), and four 64-dword device writes upstream (17 flits each). The hold is measured as the window run's
``register_hold`` measures it.

.. list-table:: Longest register-access hold of the downstream head (cycles)
   :header-rows: 1

   * - case
     - 28 bridges
     - 40 bridges
     - cycles from the take to ``held_up``
   * - stream alone
     - 32
     - 44
     - 1
   * - with seven URs in the upstream queue
     - 39
     - 51
     - up to 8 (7 inject slots)
   * - with 17-flit upstream writes
     - 47
     - 59
     - up to 16

From ``held_up`` to the answer the engine took 32 cycles at 28 bridges and 44 at 40 in every trial, so the part
after both heads are held does not change. The interface specification (Register map) says that an access waits
until both heads have stopped, and its Register port section sizes the watchdog for a wait behind a 4 KB TLP. The
specification (Window array and recompute) gives an access that starts a walk a gap of ``BRIDGES + 5`` cycles in
each stream from the cycle in which both heads are held, and says that a head that stops first also waits for the
other head to end its TLP or its ready inject slots; it gives that wait no figure, and the requirements bound no gap
of a register-port access. The ``BRIDGES + 8`` bound of the interface is stated for host configuration writes. No
test was added for the wait. Note that the window run's ``register_hold`` and the case 6 test measure the
register-access hold from the stall of the downstream stream, which includes that wait, and do so only with an idle
upstream stream.

Commands
========

From the checkout, with ``OUT`` a folder outside it and each copy in a folder of its own::

    make eco_src ECO_DIR=$OUT/eco
    make deriv_src DERIV_DIR=$OUT/derivative
    make grade_src GRADE_DIR=$OUT/grade
    make sim SIM_DIR=$OUT/eco_race SIM_RTL="<the copy's rtl files>" BENCH_FILES="<the copy's bench files>" \
      BENCH_PLUSARGS="+test=msi_write_race"
    make sim SIM_DIR=$OUT/eco_runs SIM_RTL=... BENCH_FILES=... BENCH_PLUSARGS="<every run of the copy's design.json>"
    make sim SIM_DIR=$OUT/release_1.0
    make routing_tests ROUTING_TEST_DIR=$OUT/routing_tests
    make model_route_walk MODEL_BUILD=$OUT/model MODEL_SET="MSI_WHILE_UNHELD=0 INJECT_DEPTH=3"

The RTL and bench files are those of the copy's design.json, in its order, with its build folder replaced by the
copy's. The model run ended with ``configuration write hold longer than BRIDGES + 8 cycles`` in 14 s, as the
model-check document gives it.

Layouts
=======

The mend changes ``config_engine`` in every release, so each release was laid out again from synthesis by its flow.
Four faults of the new layouts were mended in the flow and the checks, each at its cause.

.. list-table::
   :header-rows: 1

   * - release
     - first result
     - cause
     - mend
   * - 2.0 and 3.0
     - the route stage stopped before detailed routing: 2 gcells (2.0) and 1 gcell (3.0) one track over on M7
       after the second global route
     - M7's adjustment of 0.10 held back the one track that the router needed; 0.05 rounds to the same capacity,
       and M7 is under 20% used
     - the flow setting ``m7_adjustment`` (default 0.10), 0.00 in grade/flow.tcl and derivative/flow.tcl; both
       global routes then end without overflow
   * - 2.0
     - the flow check read -7.1 ps of setup at SS on sign-off's extraction, ``dn_rx_data[19]`` to
       ``u_up_buffer.in_data[19]``
     - the ECO stage's hold repair padded the east inputs into the up buffer's input register, which already carried
       six hold buffers from the route stage, while their hold at FF kept 24 ps
     - ``hold_keeps_setup`` in grade/flow.tcl; the flow check then reads +1.9 ps of setup and +2.1 ps of hold
   * - 1.1
     - the acceptance's block timing read -2.4 ps of setup at SS from ``up_rx_data[26]`` into
       ``u_dn_buffer.in_nonposted``
     - the ECO stage reads the constraints with both corners loaded and before the wires, and saw the path at +19.0 ps
       against the reference pin that it chose; sign-off times ``clk_west`` at its pin one corner a session
     - eco/flow.tcl: the ECO stage reads the constraints after the wires and repairs setup to a 35 ps margin, and its
       hold repair keeps setup. At 25 ps the path met setup, but the register-port inputs' view in shift mode read
       9.4 ps above the block (8 ps allowed); at 35 ps they read 7.9 ps above, and the path +24.1 ps
   * - 2.0
     - the scan shift check captured four unknown bits (``u_dn_buffer.out1_data[33]``, ``[46]``, ``[50]``,
       ``[58]``, chain 2)
     - while the chains still carried the unknowns of the first load, the shift wrote unknown words into the down
       buffer's register file, which a later capture read
     - tests/scan_shift_tb.sv shifts a first pass of zeros and then writes the memories' known words again before
       the load; a chain file with one chain's inversion parity flipped still fails it
   * - 2.0
     - the acceptance refused the scan outputs' hold view in shift mode at SS, 49.1 ps below the block against the
       36 ps allowed
     - the view is pessimistic, with 81.8 ps of hold slack left in it
     - the grade's acceptance allows scan outputs 50 ps in shift mode (grade/grade.mk)

The final DEF checksums (sha1, first 12 digits) of the new layouts are a06c1aec6c43 (1.0), 01d2c82bed40 (1.1),
12403b70949b (2.0) and 1b02120fa9a8 (3.0). On each, the flow check, the own checks, the views with their acceptance
(and, for 1.0, the 8 edited views that the acceptance must refuse), the reset X check, the scan shift check and both
equivalence proofs passed in the checkout.

Sign-off runs with ``--record``
================================

The layouts were built again from an empty build folder at commit 81b8a5e and gave the same final DEFs. The sign-off
command then ran once on each with ``--record``, one run at a time in the checkout, and wrote runs/signoff.csv.
Excerpts of the four reports (the verdict, the worst setup and hold endpoints and the drop of the two main nets):

::

    release 1.0, final DEF a06c1aec6c43, 8 jobs
    SIGNOFF PASS stirling_vse: 29 passed; not applicable: frozen, antenna, levels, faults, record
      setup/func/SS: 0.021529 ns (at least 0), u_csr.mon_count_q[1]$_SDFFE_PP0P_/QN to u_csr.mon_distance_q[15]$_SDFFE_PP0P_/D
      hold/func/FF: 0.011283 ns (at least 0), u_up_buffer.side[59][3]$_DFFE_PP_/QN to u_up_buffer.in_path[0]$_DFF_P_/SI
      hold/shift/SS: 0.024636 ns (at least 0), u_csr.rdata_q[0]$_SDFFE_PP0P_/QN to u_reg_port.rdata_q[0]$_SDFFE_PP0P_/D
      drop/VDD: 1.4196 % (at most 2), 9.94 mV at u_up_buffer.u_sram_low.u_macro (271.096, 19.104)
      drop/VSS: 1.7126 % (at most 2), 12 mV at clk_sram_11_driver (5.616, 34.02)

    release 1.1, final DEF 01d2c82bed40, 8 jobs
    SIGNOFF PASS stirling_vse_eco: 30 passed; not applicable: antenna, levels, faults, record
      setup/func/SS: 0.024249 ns (at least 0), up_rx_data[26] to u_dn_buffer.in_nonposted$_DFF_P_/D
      hold/func/FF: 0.00972 ns (at least 0), u_down_pipe.s6_data[102]$_DFF_P_/QN to u_down_pipe.tx_data[102]$_DFF_P_/D
      hold/shift/SS: 0.031247 ns (at least 0), reg_addr[8] to u_reg_port.addr_q[8]$_DFFE_PP_/D
      drop/VDD: 1.419 % (at most 2), 9.93 mV at u_up_buffer.u_sram_low.u_macro (271.096, 19.104)
      drop/VSS: 1.7763 % (at most 2), 12.4 mV at clk_sram_11_driver (5.616, 34.02)

    release 2.0, final DEF 12403b70949b, 8 jobs
    SIGNOFF PASS stirling_vse_1300: 30 passed; not applicable: antenna, levels, faults, record
      setup/func/SS: 0.034618 ns (at least 0), u_window_array.u_walk.w1_bridge[0]$_DFFE_PP_/QN to u_window_array.u_walk.w2_prog[74]$_DFFE_PP_/D
      hold/func/FF: 0.003095 ns (at least 0), u_dn_buffer.in_data[106]$_DFF_P_/QN to u_dn_buffer.u_sram_high.u_macro/wdata_in[42]
      hold/shift/SS: 0.026167 ns (at least 0), reg_addr[14] to u_reg_port.addr_q[14]$_DFFE_PP_/D
      drop/VDD: 1.5216 % (at most 2), 10.7 mV at clk_sram_0_driver (276.912, 33.75)
      drop/VSS: 1.2749 % (at most 2), 8.92 mV at clk_sram_11_driver (11.448, 34.02)

    release 3.0, final DEF 1b02120fa9a8, 6 jobs
    SIGNOFF PASS stirling_vse_40: 29 passed; not applicable: frozen, antenna, levels, faults, record
      setup/func/SS: 0.020356 ns (at least 0), up_rx_data[28] to u_dn_buffer.in_cfg$_DFF_P_/D
      hold/func/FF: 0.008231 ns (at least 0), u_dn_inject.entry_flit1[4][2]$_DFFE_PP_/QN to u_up_buffer.in_data[51]$_DFF_P_/SI
      hold/shift/SS: 0.008144 ns (at least 0), reg_wdata[31] to u_reg_port.wdata_q[31]$_DFFE_PP_/D
      drop/VDD: 1.193 % (at most 2), 8.35 mV at clk_sram_1_driver (271.458, 33.75)
      drop/VSS: 1.4477 % (at most 2), 10.1 mV at clk_sram_11_driver (11.448, 34.02)

Not run
=======

No clean-clone ``make signoff`` was made on the new layouts. In the checkout the sign-off command ran once on each
with ``--record`` (above), and then with the release bars on releases 1.0
(``SIGNOFF PASS stirling_vse: 30 passed``), 1.1 (``SIGNOFF PASS stirling_vse_eco: 31 passed``) and 2.0
(``SIGNOFF PASS stirling_vse_1300: 31 passed``); the derivative's run with the release bars was not made. On the
mended RTL ``make mutant_proofs`` (3 of 3), ``make eco_mutant_proofs`` (5 of 5) and ``make deriv_mutant_proofs`` (3
of 3) passed, and ``make model`` passed with its default constants (tlp_ordering 6,448,086 states in 116 s,
route_walk 8,558,104 states in 83 s).
