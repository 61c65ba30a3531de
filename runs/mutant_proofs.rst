==============
Mutant proofs
==============

The sign-off mutant draw left two survivors, which the closing sign-off record argues change nothing at the
ports. ``make mutant_proofs`` now proves both equal to the RTL by induction, with each proof built from the RTL as
it stands and a copy in which a script changes exactly the mutated line. The runs below used the RTL at ccc0c06. On
the RTL of f8a7c0b, after the configuration engine's change, the three proofs passed again in 238, 399 and 3 s. The
script now keeps case tables as logic and can cut an SRAM at its pins, for the proofs of release 1.1 on the patched
copy (Release 1.1: the Link Disable ECO, Checks of the release form). With that script the three passed in 233, 423
and 3 s.

The survivors
=============

.. list-table::
   :header-rows: 1

   * - proof
     - place
     - change in the copy
     - scope
   * - ``down_pipe_126``
     - rtl/down_pipe.sv:126, as drawn
     - ``cmp_valid <= 1'b1;`` in place of ``cmp_valid <= compare_next;`` (line 128)
     - ``down_pipe`` with ``window_array``
   * - ``down_pipe_126_reset``
     - the same, as the closing record reads it
     - ``cmp_valid <= compare_next;`` in place of ``cmp_valid <= 1'b0;`` (line 126)
     - ``down_pipe`` with ``window_array``
   * - ``window_walk_246``
     - rtl/window_walk.sv:246
     - ``assign done = 1'b1 && w1_last;``
     - ``window_walk``

The draw names the first mutant "``compare_next`` stuck at 1 in ``cmp_valid <= 1'b0;``". In the netlist that the
draw mutates, the register's input is one AND gate of ``core_rst_n`` and ``compare_next``, and the mutant sets
``compare_next`` to 1 at that gate, so ``cmp_valid`` is high in every cycle out of reset. The closing record
describes a different change, ``compare_next`` loaded while reset is asserted. Both are proved.

Claim and assumptions
=====================

Each proof compares the outputs of its scope in every cycle after the first reset edge, for every sequence of
inputs, with these assumptions:

- Both copies power up in the same state, whatever that state is.
- The core reset is held low for the first five clock edges and is free after them, so later resets of any length
  are covered. Five is the shortest core reset in functional mode. Each assertion of ``rst_n``, and each clearing of the PLL
  enable, clears the three lock flops of ``clock_reset`` and the core ``reset_sync``, and release takes three edges
  through the lock flops and two through the synchronizer.
- ``scan_en`` is held at 0, as in functional mode and in the sign-off mutant check.
- Out-of-range reads of the bridge tables, which the RTL leaves undefined, read as zero in both copies.
- Where the scope holds an SRAM, its read data is an input that both copies share and its inputs are compared as
  outputs. Equal inputs in every cycle give equal read data, so the proof holds for every content of the memory.
- Each library clock gate is read as a load enable on ``clk``, since its latch holds the enable through the high
  phase. The script stops if a gated clock reaches anything but a register clock or if a register is on another
  clock.

The scope of the first two proofs is ``down_pipe`` and ``window_array`` joined as in ``stirling_vse``
(tests/down_compare.sv). Its outputs are every signal that leaves the pair, and all its inputs are free, including
the stall buffer's head. The rest of the block is the same in both copies and sees the same outputs, so the ports of
``stirling_vse`` agree too. The scope holds no SRAM.

Method
======

The script reads each copy with Yosys (read_slang, flattened), builds a miter and proves it with SymbiYosys
(smtbmc on z3, induction over 4 steps). The induction holds every register pair equal except the ones that a
stale or extra compare can load (``cmp_valid``, ``dn_valid4``, ``dn_res_valid``, the hit copies, ``dn_sec_eq_q``,
``dn_child_match_q``, the ``dn_res_*`` registers and ``tlp_path``), and for those it proves:

.. list-table::
   :header-rows: 1

   * - when, in the RTL copy
     - then
   * - ``cmp_valid``, ``dn_valid4`` or ``dn_res_valid`` is high
     - the same flag is high in the mutant copy
   * - ``dn_valid4`` is high
     - the hit copies, ``dn_sec_eq_q`` and ``dn_child_match_q`` agree
   * - ``dn_res_valid`` is high
     - every ``dn_res_*`` register agrees
   * - ``tlp_forward`` is high
     - ``tlp_path`` agrees

Four steps carry each header's alignment with its compare and resolve, so no invariant states it. For
``window_walk`` every register pair is held equal, with ``w1_last`` implying ``w1_valid``. Where a proof fails, a
bounded run on the ports alone from a start of zeros tells a real difference from invariants that are too weak.

Results
=======

.. list-table::
   :header-rows: 1

   * - proof
     - register pairs
     - result
     - time (s)
   * - ``down_pipe_126``
     - 688
     - PASS
     - 231
   * - ``down_pipe_126_reset``
     - 688
     - PASS
     - 355
   * - ``window_walk_246``
     - 52
     - PASS
     - 3

``make mutant_proofs`` took 9 min 49 s on one core. It exits nonzero on any other result, a time-out (1200 s for
each run) included.

The same three proofs also pass with the core reset held for a single edge (``--reset-edges 1``, in 463, 507 and
7 s), so the result does not rest on the five-edge minimum.

Bad inputs
==========

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``cmp_valid <= 1'b0;`` in place of ``cmp_valid <= compare_next;``
     - Induction fails, and the bounded run finds ``drop_event`` raised by the copy at step 9, for a header that
       the RTL compares.
   * - ``assign done = w1_valid || w1_last;``
     - Induction fails, and the bounded run finds ``done`` differing at step 6.
   * - ``cmp_valid <= 1'b1;`` in place of ``cmp_valid <= 1'b0;``
     - PASS in 160 s, since an extra compare during reset changes nothing at the ports.

The two failing changes were run with ``--line``, ``--before`` and ``--after`` on the script and stay out of the
make target.

Not covered
===========

With ``scan_en`` free the drawn mutant does reach the ports: a bounded run from a start of zeros finds ``tx_path``
differing at step 10 while ``tx_valid`` is low, because the open clock gates load ``s6_path`` from the resolve
registers that the mutant reloads in every cycle. That takes ``scan_en`` high, which functional operation never
does. The equivalence tool was tried first and ended with no answer (notes in tools/).

Release 3.0, the 40-bridge derivative
=====================================

The derivative's function run (``make deriv_function``: the locked testbench with the release 1.1 test patch on
the copy at 40 bridges) passed its bench, coverage (98.2% of lines, 97.1% of branches) and mutant bars: 28 of 30
mutants caught overall (93.3%, two others proved equivalent by the check) and 18 of 20 in control logic (90.0%). Four
survived.

.. list-table::
   :header-rows: 1

   * - survivor
     - drawn before
     - result
   * - down_pipe.sv:127, ``compare_next`` stuck at 1
     - in release 1.0 and 1.1
     - proved equal at ``down_pipe``'s ports on the copy, as drawn (1,243 s) and with the reset form (2,973 s),
       induction over four steps with 962 register pairs
   * - window_walk.sv:246, ``w1_valid`` stuck at 1 in ``done``
     - in release 1.0 and 1.1
     - proved equal at the walk's ports (4 s)
   * - window_array.sv:361, bit 3 of ``parent[12]`` inverted where bridge 12 is decoded as a child of bridge 27
     - new at 40 bridges
     - not equal: the bounded run finds ``bridge_leaf[27]`` differing at step 7, after bridge 12 is written with
       parent 27 and bridge 27 made active. The bench addition ``leaf_parent`` fails on it (below).
   * - id_remap.sv:210, ``commit_old[8]`` stuck at 0 for global bus 221
     - new at 40 bridges
     - not equal: the bounded run (270 cycles, past the 256-cycle bank clear) finds ``rev_valid`` differing at step
       266, after an entry that holds bus 221 is replaced and bus 221 is looked up. The bench addition
       ``remap_replace`` fails on it (below).

``make deriv_mutant_proofs`` (outside CI, about 72 minutes) runs the three proofs that pass, each with a two-hour
limit. The last two survivors were misses of the locked testbench: no run built a topology in which bridge 12 hangs
under bridge 19 or 27 and bridge 27 is then read as a leaf, and no run replaced a remap entry whose old global bus
is 221 and then routed a request to that bus. Both reach the block's ports, since the leaf flag steers routing, the
slot's hot-plug state and the secondary-bus write, and a stale reverse entry rewrites a forwarded TLP's bus. Their
proof cases stay in scripts/mutant_proof.py by name (``deriv_window_array_361``, ``deriv_id_remap_210``) and fail
(exit 1).

Two bench additions in tests/config_routing.patch now show them. derivative/design.json runs them behind two of
its twelve runs (``+test=bridges +next=leaf_parent`` and ``+test=remap +next=remap_replace``), and ``make
routing_tests`` runs them on the release 1.0 RTL. Each states the outcome of every request that it sends, reads it
at the ports by the request's tag and fails where they differ, beside the scoreboards that compare every TLP with
the reference model.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks at the ports
   * - ``leaf_parent``
     - Bridges 19 and 27 hang under bridge 0 with paths 2 and 3, their own buses and memory windows, and bridge 12
       (device 0, path 5) is placed under bridge 27, then under bridge 19, then made inactive. In each state both
       bridges get a memory read and a write in their window outside bridge 12's and a Type 1 read of their
       secondary bus, and their dwords 0x70 and 0x78 are read through the register port. A leaf forwards all three
       on its path, the Type 1 read as Type 0, and reads its link and presence as up. A bridge with children
       answers the read with a UR, drops the write, has the engine answer the Type 1 read as bridge 12 and reads
       both bits as stored (Stirling-VSE interface, Routing and Hot-plug). Bridges 19 and 27 differ in bit 3.
   * - ``remap_replace``
     - Remap entry (9, 5) of the leaf bridge 5 (buses 0xD0 to 0xDF) is moved through the global buses 0xD1 to 0xDF
       in turn and invalidated, and entry (9, 6) is set to 0xDD and invalidated. After each write a completion and
       a Type 1 read for the bus left leave on path 9 with that bus unchanged, a completion for the new bus takes
       the local bus, and a device write from the local bus reaches the host with the new bus (Stirling-VSE
       interface, Register map and Routing).

The reference model resets the visiting order to zeros, where the interface gives ``ORDER[i]`` the reset value
``i``, so both tests write every entry of the order before the topology. ``leaf_parent`` fails at fewer than 28
bridges, where bridge 27 does not exist.

Each mutant was applied by hand to a copy of the derivative's copy (40 bridges), at the drawn line only:

.. list-table::
   :header-rows: 1

   * - line in the copy
     - new test
     - run it follows, alone
     - the chained run
   * - window_array.sv:361, ``((b == 27 && c == 12) ? parent[c] ^ BIDX_W'(8) : parent[c]) == BIDX_W'(b)``
     - ``leaf_parent`` FAIL
     - ``bridges`` pass
     - FAIL
   * - window_array.sv:361, ``(c == 12 ? parent[c] ^ BIDX_W'(8) : parent[c]) == BIDX_W'(b)``, the inversion in
       every comparison of bridge 12
     - ``leaf_parent`` FAIL
     - ``bridges`` FAIL (its watchdog)
     - FAIL
   * - id_remap.sv:210, ``else if ((g == 221 ? 1'b0 : commit_old[8]) && commit_old[7:0] == 8'(g))``
     - ``remap_replace`` FAIL
     - ``remap`` pass
     - FAIL

The first form is the drawn one, since the released runs already catch the second. With it, bridge 27 forwards
its read, write and Type 1 read on path 3 while bridge 12 hangs under it, and answers them as a bridge with
children once bridge 12 hangs under bridge 19. With the third, the completion and the Type 1 read for bus 0xDD keep
the local bus 5 after entry (9, 5) moves to 0xDE, and the local bus 6 after entry (9, 6) is invalidated::

    BENCH FAIL 8009.167 ns cycle 9281: bridge 12 under bridge 27: read in the window of bridge 27: 1 TLPs with its
      tag at the east output, 0 at the west; east  path 3: cc92f4fa9000004000000a0f00000001, stated answered with a UR
    BENCH FAIL 7242.500 ns cycle 8361: entry (9, 5) moved to bus 0xde: completion for bus 0xdd: 1 TLPs with its tag
      at the east output, 0 at the west; east  path 9: f934fde705103500000000044a000001, stated forwarded on path 9
      with 0xdd

On the copies without a mutant every run passed:

.. list-table::
   :header-rows: 1

   * - copy
     - runs
     - result
   * - the derivative's (``make deriv_src``), 40 bridges
     - ``leaf_parent``, ``remap_replace``, and the twelve runs of derivative/design.json
     - 14 passed
   * - release 1.1's (``make eco_src``), 28 bridges
     - ``leaf_parent``, ``remap_replace``, ``+test=remap +next=remap_replace``, ``+test=bridges +next=leaf_parent``
     - 4 passed
   * - release 1.0 RTL, 28 bridges
     - ``make routing_tests``, the six bench additions
     - 6 passed

The copies were made with ``make deriv_src DERIV_DIR=...`` and ``make eco_src ECO_DIR=...`` in a folder outside
build/, and ``make routing_tests ROUTING_TEST_DIR=...`` ran there too. Each other run was ``make sim`` with
``SIM_DIR`` in that folder, ``SIM_RTL`` and ``BENCH_FILES`` set to the copy's files in the order of design.json,
and ``BENCH_PLUSARGS`` set to the runs. Alone, each new test simulates about 5 us and takes under a second. The
chained runs grow from about 71 to 76 us (``bridges``) and from 7 to 13 us (``remap``). Built in Verilator, the
derivative's copy passed both new tests and both chained runs, and the first and third mutant copies failed their
chained runs and passed the runs they follow. The mutant draw was not run again with the new tests.

Bad input on the derivative's copy: ``assign done = w1_valid || w1_last;`` makes the walk's induction fail, and the
bounded run finds ``done`` differing at step 6 (exit 1).

Release 1.1's proofs of config_engine.sv:646 do not carry over to 40 bridges. Both fail their induction on
``disable_q``, since their invariant that a topology access has a dword below ``BRIDGES`` no longer excludes dword 28
(Link Control) once there are 40 bridges. That mutant was not drawn for the derivative, so it is no survivor here,
but a later draw that picks it would need a new proof or stand as a survivor.
